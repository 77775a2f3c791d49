.. ---------------------------------------------------------------------------
.. signoff_4.rst  fourth whole sign-off run, on run R3
.. ---------------------------------------------------------------------------

==========================================
Run Record: Fourth Sign-off of the Chip
==========================================

1 Runs
======

S4 ran ``signoff run`` on the views of run R3 (RTL of commit 412a4d1, flow
of commit b764f23) at 01:01, with ``-j 7 --record``, beside the clock tree,
routing and ECO of run R4. The views were copies of R3's ``1_2_yosys.v``,
``6_final.odb`` and ``6_final.gds`` in a scratch folder, named by a copy of
``signoff/oboe_vtx.toml`` whose only changes were those paths, the level
name ``oboe_vtx`` and ``patience = 4``, so that the rebuild of R4 in
``build/flow`` could not change them under the run. The configuration,
RTL, constraints and bench were those of commit 0dc703b.

At 02:49 the kernel killed the run's main process for want of memory::

   Out of memory: Killed process 8374 (python3) total-vm:33699532kB, anon-rss:29094172kB

The main process held 29 GB when it was killed. Beside it ran R4's detailed
route (5.8 GB), a trial of the clock trim (6.6 GB) and S4's own six DRC
decks (about 3 GB each), on a machine of 47 GB. Its DRC decks and layout
extraction ran on as orphans and were stopped by hand at 05:20, so the DRC,
LVS, routing, drop and timing checks gave no verdict, and
``runs/signoff.csv`` is not written. A whole run must have the machine to
itself, with no flow beside it.

2 Verdicts
==========

.. table:: Verdict lines of S4 before its main process was killed

   =======  ============  ====================================================
   Verdict  Check         Items
   =======  ============  ====================================================
   PASS     lock          2 of 2
   N/A      frozen        the configuration freezes nothing
   N/A      rebuilt       no [[rebuilt]] view is listed
   PASS     design        14 of 14
   PASS     bench         17 of 17 (twelve runs, 61 s)
   PASS     size          2 of 2
   PASS     structure     6 of 6
   PASS     coverage      3 of 3
   PASS     equiv         6 of 6, with scan_en = 0 and test_mode = 0
   PASS     placement     3 of 3
   PASS     gatesim       24 of 24
   PASS     crossings     15 of 15
   PASS     mutants       2 of 2 (the eight survivors of S3)
   FAIL     rtl           5 of 6
   PASS     power         5 of 5 (functional workload)
   PASS     antenna       1 of 1
   PASS     grid          11 of 11
   PASS     macros        15 of 15
   =======  ============  ====================================================

Crossings passes with the stale pending row removed. The rtl check, which
compares the final netlist with the RTL register by register, reported for
the first time::

   fail registers: 156 of 11237 registers' next states differ from the RTL:
     u_core.u_out_stream.g_lane[0].tail[1][0], ... and 151 more
   note: 28 registers of the RTL have no partner: u_core.u_fft_line1.part_re[0], ...
   note: 64 registers of the final netlist have no partner:
     u_core.u_out_stream.g_lane[0].tail[0][16], ...

Its list of open points holds 64 differing bits of the four lanes' tail
store, 64 unmatched ones, 28 bits 2 to 29 of the precoder's ``s0_slot``
(its exponent and point fields), six undecided bits of the output
streamer's window pipeline, and the 28 RTL bits of ``part_re``, ``part_im``,
``tree_re`` and ``tree_im`` that synthesis merged. The netlist names the
tail store, a 16 x 16 unpacked array, as one flat vector: its flip-flop
``tail[0][20]`` takes ``tail[0][36]``, so it holds word 1, bit 4. Registers
are therefore paired by name with the wrong RTL bits. No cause has been
found for the ``s0_slot`` bits. The bench passes on the same netlist
(gatesim 24 of 24) and equiv proves it equal to the synthesized one, but
that does not explain the rtl check's result, which stays open. Sign-off's
help suggests keeping flip-flop names through synthesis (splitnets and
renaming before the flip-flops are mapped); the flow's own ``autoname``
step, which names ABC's cells for the unit counts, is the first suspect.

3 Timing Reports Without a Verdict
==================================

The timing sessions of all nine mode and corner pairs had written their
reports before the main process was killed. The worst slack among the
paths of each report is given below, as the sign-off tool's own extraction
and STA read them. They carry no verdict, and the exceptions, constraint
and clock checks were not run.

.. table:: Worst slack in S4's timing reports on R3 (ns, setup / hold)

   =========  ================  ================  ================
   Mode       slow              typical           fast
   =========  ================  ================  ================
   func       -1.522 / -0.400   +1.773 / -0.111   +2.770 / -0.039
   shift      +3.713 / -0.036   +4.085 / +0.074   +4.313 / +0.031
   capture    +2.829 / -0.572   +3.448 / -0.319   +3.821 / -0.135
   =========  ================  ================  ================

These are worse than ``make corner-timing`` read on the same database
(func -0.686 / -0.297 ns at the slow corner), because sign-off times the
slow corner with 1.12 times the extracted capacitance and the fast one
with 0.88 times. The clock path of one recovery check into the
falling-edge reset synchronizer shows a second problem: the group 3 clock
gate (``sg13g2_slgcp_1``) drives 291 fF with 1.83 ns of slew and 1.35 ns
of delay.

4 DRC Decks Without a Verdict
=============================

Of the seven deck runs, three had finished when the orphans were stopped.
Two of the five rule sets report no error::

   Number of DRC errors for maximum rule set: 0

The kit's density deck took 102 minutes and lists 20 violations in its
report, which sign-off had not judged:

.. table:: Density violations in S4's density report on R3's GDS

   ==========  =====  ==============================================
   Rule        Count  Where
   ==========  =====  ==============================================
   AFil.g      1      global Activ density
   AFil.g2     1      one 800 um window (3,200-4,000, 1,600-2,400)
   M1.j        1      global Metal1 density
   M1Fil.h     8      800 um windows at x 2,000-4,000, y 1,600-3,600
   M2.j        1      global Metal2 density
   M2Fil.h     8      800 um windows at x 800-4,265, y 400-1,600
   ==========  =====  ==============================================

The fill of commit b89e825 is thus still short on Activ, Metal1 and
Metal2, over the whole die and in seventeen 800 um windows. Which cells or
macros lie under those windows has not been looked at. The other four rule
sets had run for 150 minutes without a result.

5 Next
======

A whole run needs the machine alone, about four hours and most of its
memory: start it first in a session, with nothing else running.
