BIST and scan on the final netlist
==================================

Both runs are the project's own checks in the release 1.2 run (``make signoff`` on a clean clone of
commit cb05348, ``runs/power.rst``), on the netlist written from its final database, with the cells'
Liberty models and the banks' simulation models. They ran beside the run's ``signoff run``. Release 1.1's
closing run gave the same chain lengths and BIST figures (``runs/closure.rst``).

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

The chains differ by one flop; the 212 spare flops are on none of them (``make floorplan_check_final``
in the same run). The bad inputs, a cut link in chain 2 (90 wrong bits from edge 2,001) and a plain flop
swapped into chain 1 (100 wrong bits from edge 2,002), fail as they must (``make own_bad_inputs`` in the
same run).

Memory BIST
-----------

``tests/bist_netlist.py`` starts BIST over SPI at 115 MHz, polls STATUS and reads the eleven
``BIST_RESULT`` registers. On the clean netlist BIST is done 48.8 us after the start, and every result
reads ``0x0``. With one bit of ``u_ch2.u_way1`` held stuck (macro 7 in the result order, address 100, bit
3), ``BIST_RESULT_7`` reads ``0x80000064``: the fail flag and address 100, and every other result stays
``0x0``. A run that expects a pass on the faulty netlist fails, as it must, with two errors.
