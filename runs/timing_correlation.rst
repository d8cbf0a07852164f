Flow and sign-off timing
========================

The flow's final timing (``make timing_final``) and ``signoff run`` read the same routed ``ddp_chip``, the
same SDC and the same Liberty, yet the third pass gave a setup WNS of -1.33 ns on 10 endpoints in the flow
and -2.12 ns on 147 endpoints at sign-off. The flow now extracts and times each corner as the sign-off
does, and the two agree within 0.5 ps in every mode and corner.

Cause
-----

The flow extracted once with ``IHP_rcx_patterns.rules`` and read that SPEF at the slow and the fast corner
alike. The sign-off extracts with the same rules file at nominal and writes one SPEF for each corner, with
the capacitance unit scaled to 1.12 pF at the slow corner, 1 pF at the typical corner and 0.88 pF at the
fast corner. Resistance is not scaled. The flow therefore timed both corners at the nominal capacitance,
where sign-off takes 12% more at the slow corner and 12% less at the fast one.

The other settings were checked and found equal, so they account for none of the difference:

* Liberty. Both read the platform's standard cells. The pads come from the platform in the flow and from the
  kit at sign-off, and the two files have the same timing tables (the kit's adds ``dont_use`` flags, a
  2x2 template and ``sg13g2_IOPadAnalog``). The banks' views are the kit's in both, with the fast corner at
  -55 C (``fast_1p32V_m55C``) beside the cells' -40 C. The sign-off's copy of the 512x64 view differs only
  in the unit of one pin's ``max_capacitance``.
* Via resistance. The sign-off sets each cut to the tech LEF's value (20 ohm, ``Cont`` 22, ``TopVia1`` 4,
  ``TopVia2`` 2.2) where ``setRC.tcl`` leaves a tenth of it in the database. The extractor does not read
  these values. The SPEF with the LEF's cuts, the one with ``setRC.tcl``'s and one with 1,000 ohm on every
  cut are the same file.
* Constraints. Derates (5% early and late) and uncertainty (0.05 ns hold, 0.25 ns setup) come from
  ``constraints/ddp_chip.sdc`` in both, with propagated clocks, one corner and one mode a session.

Fix
---

* ``extract_corner_parasitics`` in ``flow/backend.tcl`` extracts as the sign-off does and writes the SPEF of
  one corner. ``flow/finish.tcl`` calls it for ``slow``, ``typ`` and ``fast`` and writes
  ``6_final_slow.spef``, ``6_final_typ.spef`` and ``6_final_fast.spef``. ``6_final.spef`` is no longer
  written.
* ``flow/timing.tcl`` reads the SPEF of its own corner for the final stage and stops if it is missing. It
  enables recovery, removal and clock gating checks, and adds a table of the worst slack, TNS and
  failing endpoints for each kind of check (``setup``, ``hold``, ``recovery``, ``removal``,
  ``output_setup``, ``output_hold``). A check at an output port counts as an output check, so these rows
  line up with the sign-off's items.
* ``TIMING_VIEWS`` in ``flow/backend.mk`` holds the four modes at the slow, typical and fast corners,
  12 sessions of about 18 s each.

Results
-------

Both sides read ``build/ddp_chip/6_final.odb`` of the main build (the build of the frozen RTL with the closure placement scripts not yet applied), whose ``make finish``
wrote the three SPEFs with ``extract_corner_parasitics``. The sign-off figures come from
``signoff run signoff/ddp_chip.toml --only slack --out build/h_timing/so_final -j 4
-D final=build/ddp_chip/6_final``, and its three SPEFs equal the flow's byte for byte, apart from the date
line. The flow figures come from ``make BUILD=build/h_timing/final timing_final`` on a copy of the database
and SPEFs. The same two runs on the routed database before the ECO stage (``5_2_route.odb``) gave the same
figures, because that build's ECO stage was not run (its ``5_3_eco.odb`` is a copy of the routed
database, made by hand while the ECO script was being written).

The column "flow before" is the single extraction of the old ``flow/finish.tcl`` on ``5_2_route.odb``, timed by
the new ``flow/timing.tcl``. It equals the final report of the third pass (``runs/third_pass.rst``), so
the changes to the timing script move no figure by themselves.

At the slow corner in ``func``, with hold at the fast corner:

=====================  ============  ==============  ========
figure                 flow before   flow now        sign-off
=====================  ============  ==============  ========
setup WNS (ns)         -1.326        -2.118          -2.118
setup TNS (ns)         -3.04         -29.76          -29.76
setup endpoints        10            147             147
recovery WNS (ns)      +0.507        -0.021          -0.021
hold WNS, fast (ns)    +0.045        +0.005          +0.005
=====================  ============  ==============  ========

Each cell below gives sign-off / flow. Setup is the check on registers. Hold includes no output check,
since those pass by 2.6 ns or more everywhere.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - setup TNS (ns)
     - setup endpoints
     - hold WNS (ns)
     - hold TNS (ns)
     - hold endpoints
   * - func, bist
     - slow
     - -2.118 / -2.118
     - -29.76 / -29.760
     - 147 / 147
     - +0.177 / +0.177
     - 0 / 0
     - 0 / 0
   * - func, bist
     - typ
     - +1.576 / +1.576
     - 0 / 0
     - 0 / 0
     - +0.091 / +0.091
     - 0 / 0
     - 0 / 0
   * - func, bist
     - fast
     - +3.030 / +3.030
     - 0 / 0
     - 0 / 0
     - +0.005 / +0.005
     - 0 / 0
     - 0 / 0
   * - shift, capture
     - slow
     - +18.184 / +18.184
     - 0 / 0
     - 0 / 0
     - -1.006 / -1.006
     - -32.52 / -32.517
     - 63 / 63
   * - shift, capture
     - typ
     - +18.877 / +18.877
     - 0 / 0
     - 0 / 0
     - -0.677 / -0.677
     - -24.60 / -24.597
     - 77 / 77
   * - shift, capture
     - fast
     - +19.210 / +19.210
     - 0 / 0
     - 0 / 0
     - -0.503 / -0.503
     - -21.16 / -21.162
     - 81 / 81

``func`` and ``bist`` give the same figures, and so do ``shift`` and ``capture``, so each row stands for
two modes. The hold TNS is that of ``shift``, and ``capture`` differs from it by 0.01 ns at most. The
recovery (-0.021 ns on 7 endpoints at the slow corner in ``func`` and ``bist``), removal and output checks
agree as well. Every difference lies under 0.5 ps, within the rounding of the two reports. Both sides
count 17,048 setup endpoints in ``func`` and 17,042 in ``bist``.

What is left
------------

* The first lines of a flow report give the worst of all late checks and of all early checks. In
  ``shift`` and ``capture`` the late figure is recovery (+11.49 ns at the slow corner), while sign-off's
  setup item reads +18.18 ns. The table by check is the one to compare.
* Pulse width is judged by the sign-off alone (2.19 ns of margin at the slow corner in ``func``). The flow
  reports no pulse-width slack.
* The flow does not check that every loaded net is annotated. It reads the same SPEF as the sign-off,
  which does.
* The bank views at the typical corner are the kit's own, so no figure here rests on typical-only models.
