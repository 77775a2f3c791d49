.. ---------------------------------------------------------------------------
.. signoff_2.rst  second whole sign-off run, on run R2
.. ---------------------------------------------------------------------------

==========================================
Run Record: Second Sign-off of the Chip
==========================================

1 Runs
======

``make signoff-full`` started ``signoff run signoff/oboe_vtx.toml -j 8 --out
build/signoff_full --record`` on run R2 (``route_2.rst``): the netlist of the
frozen RTL, the routed ``6_final.odb`` and the sealed, filled
``6_final.gds`` of commit 6a5dd61. ``make signoff-shift`` ran the shift-mode
configuration with ``--only power,ir`` beside it. The pending list named the
checks that S1 had not passed or not reported.

2 Shift-mode Power and Drop
===========================

The twelfth bench run, ``shift_power``, keeps clk at 10 ns and test mode from
its first edge to its last, and the power check now accepts it. The drop
passes in shift mode, so the stand-in script is no longer needed for it::

   PASS  power        3 of 3 items passed, 470 s
           note: activity is counted from 61535 to 71775 ns of the run's 71775
   PASS  ir           2 of 2 items passed, 1136 s
   figures: power_mw=88.362

The figures give 88.4 mW in the window (30.9 mW of it in the pads, whose own
current the drop leaves out) and a worst drop of 3.50 mV, 0.29%, against the
specification's 1.6% at the simulated power.

3 Verdicts
==========

The lines below are those that the whole run had printed when this record
was written, in the order they finished.

.. table:: Verdict lines of S2

   =======  ============  ====================================================
   Verdict  Check         Items
   =======  ============  ====================================================
   PASS     lock          2 of 2
   N/A      frozen        the configuration freezes nothing
   N/A      rebuilt       no [[rebuilt]] view is listed
   PASS     design        14 of 14
   PASS     size          2 of 2
   PASS     bench         17 of 17 (twelve runs, 74 s)
   PASS     coverage      3 of 3
   PASS     structure     6 of 6
   PASS     equiv         6 of 6, with scan_en = 0 and test_mode = 0
   PASS     antenna       1 of 1
   PASS     placement     3 of 3
   PASS     gatesim       24 of 24
   PASS     grid          11 of 11
   FAIL     crossings     14 of 15
   PASS     mutants       2 of 2
   PASS     power         5 of 5 (functional workload)
   =======  ============  ====================================================

4 Crossings
===========

The crossings check takes an input as asynchronous when it has a false path.
The func constraints' false path from the link pins to the scan inputs of
the chain heads therefore made all 24 link data pins asynchronous, and their
48 paths into the link capture registers unlisted crossings::

   fail unlisted/func: 48 crossings with no [[crossing]] entry: link_data[9] (asynchronous) to u_core.u_link_rx.second_data[9] (link_clk).

The exception now runs through the link pads' core pins to the scan inputs,
and leaves the link pins out of its start. A timing session on the final
database showed that no path from ``link_data[5]`` to a chain head's scan
input remains, while the link capture D paths keep their timing (+1.09 ns at
the slow corner). The whole run had read the earlier constraints and was not
repeated.

5 Timing Read So Far
====================

The timing sessions of the shift and capture modes had written their reports
when this record was written; the func sessions had not. The worst slacks
read from those reports are given below.

.. table:: Worst slack in the reports of S2 (ns)

   =========  =====================  ==========  ==========================================
   Mode       Corner                 Setup       Hold
   =========  =====================  ==========  ==========================================
   shift      slow_1p08V_125C        +8.558      +0.617
   capture    slow_1p08V_125C        +17.289     -5.557 (link capture D), -3.410 (removal)
   capture    typ_1p20V_25C          +20.455     -2.241 (removal)
   =========  =====================  ==========  ==========================================

Capture mode misses hold where S1 did: on the D pins of the falling-edge link
capture registers, from link pins that may change at the falling edge that
these registers take about 5 ns later through the group tree, and as removal
on ``rst_n`` into the falling-edge reset synchronizer and the divider's
falling-edge registers::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_core.u_clk_rst.u_fall_sync.q$_DFF_NN0_
             (removal check against rising-edge clock clk')
                                          -3.4102   slack (VIOLATED)

The removal misses are what the ECO's test-pin step puts delay cells ahead
of (``eco_1.rst``); the D pins need the RTL change named in
``signoff/pending``. The same report shows ``u_group_gate2`` (an
``sg13g2_slgcp_1``) driving 324 fF with a slew of 1.67 ns at the slow corner,
which the clock tree step leaves as the tree builder made it.

6 Not Reported
==============

The run was still going when the session ended, about 85 minutes after it
started, and stopped with it. The func timing sessions had not started, and
the checks that rest on timing (corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions) had not printed a verdict, nor had
macros, routing, the functional drop, rtl, DRC and LVS. ``runs/signoff.csv``
was therefore not written. The next whole run judges the corrected func
constraints as well.
