.. ---------------------------------------------------------------------------
.. signoff_6.rst  sixth whole sign-off run, on run R4
.. ---------------------------------------------------------------------------

==========================================
Run Record: Sixth Sign-off of the Chip
==========================================

1 Run
=====

S6 ran ``signoff run signoff/oboe_vtx.toml -j 10 --record`` at 07:04 on
the views of run R4 (flow of commit 32e3fff), from a second checkout of
commit 07b96c6 whose ``build/flow/results`` held copies of R4's
``1_2_yosys.v``, ``6_final.odb`` and ``6_final.gds``, so that later flow
runs could not change them. It was started first in the session. Beside
it ran the ECO of run E5 (07:20 to 08:35, 7.3 GB), a placement trial and
a synthesis trial (under 4 GB each); the last of them was stopped at 08:44.

At 08:50, 106 minutes in, the kernel killed its main process::

   Out of memory: Killed process 6242 (python3) total-vm:34775912kB, anon-rss:29638768kB

The main process had grown to about 30 GB during the rtl check (it held
31 GB at 08:17, with only the ECO beside it) and kept that while its own
DRC decks (6.2, 4.4, 2.8, 2.5 and 2.4 GB), its layout extraction (2.2 GB)
and a timing session (1.9 GB) ran beside it. That is more than the
machine's 47 GB with nothing else running. S3 and S4 were killed in the
same way, at 29 to 30 GB. The orphaned decks were stopped by hand, so
drc, lvs, routing, grid, ir, macros, clocks, sdc, constrained and
exceptions gave no verdict, and ``runs/signoff.csv`` is not written.

A whole run therefore cannot finish on this machine. S7a, which left the
rtl check out, lost its main process the same way at 26 GB
(``runs/eco_2.rst``), so the rtl check is not the only cause. With
flip-flop names kept through synthesis (commit 65acce3), the rtl check of
the synthesized netlist took 454 s instead of over 90 minutes.

2 Verdicts
==========

.. table:: Verdict lines of S6 before its main process was killed

   =======  ============  ====================================================
   Verdict  Check         Items
   =======  ============  ====================================================
   PASS     lock          2 of 2
   PASS     design        14 of 14
   PASS     bench         17 of 17 (runs took 66 s, under load)
   PASS     size          2 of 2
   PASS     coverage      3 of 3
   PASS     structure     6 of 6
   PASS     equiv         6 of 6, with scan_en = 0 and test_mode = 0
   PASS     antenna       1 of 1
   PASS     gatesim       24 of 24
   PASS     placement     3 of 3
   PASS     mutants       2 of 2, seven survivors of the bench of 07b96c6
   PASS     power         5 of 5 (functional workload)
   PASS     crossings     15 of 15
   OPEN     rtl           5 of 6
   PASS     parasitics    3 of 3
   OPEN     electrical    10 of 28
   OPEN     slack         48 of 57
   PASS     corners       15 of 15
   =======  ============  ====================================================

The slack and electrical items repeat S5's figures on the same views
(``runs/route_4.rst``, section 6): func setup -0.756 ns at the slow
corner, hold -0.103 ns (slow) and -0.018 ns (fast), capture removal
-0.067 ns, 460 slew and 209 capacitance misses at the slow corner. The
rtl check on R4's final netlist reported::

   fail registers: 850 of 10763 registers' next states differ from the RTL:
     u_core.u_precoder.s0_slot[10], u_core.u_precoder.s0_slot[11], ...
   note: 496 registers of the RTL have no partner: u_core.u_fft_line1.part_re[0], ...
   note: 448 registers of the final netlist have no partner:
     u_core.u_out_stream.g_lane[0].tail[0][100], ...

The tail store, ``op_point`` and ``op_coef`` are memories that Yosys
widens, and ``memory_map`` names their flip-flops after the wide words, so
the check pairs them with the wrong RTL bits. Commit 65acce3 renames them
to the RTL's word and bit; the check on the new synthesized netlist then
reports only ``s0_slot[2..29]`` (section 3).

3 The s0_slot Bits
==================

The 28 bits that still differ are exactly those whose D inputs read the
precoder's ``line_pick``. That register resets to 1, and the kit's only
flip-flop resets to 0, so synthesis stores ``line_pick[0]`` inverted, and
it merged ``line_pick[1..3]`` into the flip-flops named ``coef_pick[1]``,
``coef_pick[2]`` and ``point_pick[2]``. Random simulation of the
synthesized netlist (4,000 vectors) shows the ``point_pick[8]`` flip-flop
with the same D input and reset as the ``line_pick[0]`` one, and the
``coef_pick[0]`` flip-flop with their complement. The ``s0_slot``
flip-flops themselves carry the right names and their D logic matches the
RTL's selection. Why the check does not pair the inverted, merged register
has not been found; equiv and gatesim pass on the same netlist.

4 Next
======

The layout and timing groups were judged on the ECO's database by runs
with ``--only`` (S7, ``runs/eco_2.rst``). The decks need a run of their
own, with nothing else in it.
