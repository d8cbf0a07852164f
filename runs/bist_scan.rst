BIST and scan on the final netlist
==================================

Both runs are the project's own checks in ``make signoff_checks SIGNOFF_FINAL=build/p5/6_final``, on the
netlist written from the final database of closure pass p5 (``runs/closure.rst``), with the cells' Liberty
models and the banks' simulation models. Neither has been run on a released database: no release exists.

Scan shift
----------

``tests/scan_shift.py`` shifts a pattern through each of the four chains on rising edges of ``clk`` with
``test_mode`` and ``scan_en`` high, and checks every bit that comes out after the chain's length.

=======  ======  ============  =====
chain    length  bits checked  wrong
=======  ======  ============  =====
0        1,973   201           0
1        1,973   201           0
2        1,973   201           0
3        1,972   202           0
=======  ======  ============  =====

The chains differ by one flop. The run ends at 87 us of simulated time. Its bad inputs, a cut link and a
plain flop swapped into chain 1, fail as they must (``make own_bad_inputs``).

Memory BIST
-----------

``tests/bist_netlist.py`` starts BIST over SPI at 115 MHz, polls STATUS and reads the eleven
``BIST_RESULT`` registers. On the clean netlist BIST is done 48.8 us after the start, and every result
reads ``0x0``. With one bit of ``u_ch2.u_way1`` held stuck (macro 7 in the result order, address 100, bit
3), ``BIST_RESULT_7`` reads ``0x80000064``: the fail flag and address 100, and every other result stays
``0x0``. A run that expects a pass on the faulty netlist fails, as it must.
