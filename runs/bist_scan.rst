BIST and scan on the final netlist
==================================

Both runs are the project's own checks in the release run (``make signoff`` at commit d3a50b6), on the
netlist written from the final database of release 1.0, closure pass p7 (``runs/closure.rst``), with the
cells' Liberty models and the banks' simulation models.

Scan shift
----------

``tests/scan_shift.py`` shifts a pattern through each of the four chains on rising edges of ``clk`` with
``test_mode`` and ``scan_en`` high, and checks every bit that comes out after the chain's length.

=======  ======  ============  =====
chain    length  bits checked  wrong
=======  ======  ============  =====
0        2,001   201           0
1        2,001   201           0
2        2,000   202           0
3        2,000   202           0
=======  ======  ============  =====

The chains differ by one flop. They are 27 or 28 flops longer than on p5, which was built from the RTL
before commit 1f8566c. Its bad inputs, a cut link and a plain flop swapped into chain 1, fail as they must
(``make own_bad_inputs``).

Memory BIST
-----------

``tests/bist_netlist.py`` starts BIST over SPI at 115 MHz, polls STATUS and reads the eleven
``BIST_RESULT`` registers. On the clean netlist BIST is done 48.8 us after the start, and every result
reads ``0x0``. With one bit of ``u_ch2.u_way1`` held stuck (macro 7 in the result order, address 100, bit
3), ``BIST_RESULT_7`` reads ``0x80000064``: the fail flag and address 100, and every other result stays
``0x0``. A run that expects a pass on the faulty netlist fails, as it must.
