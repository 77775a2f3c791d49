.. ---------------------------------------------------------------------------
.. route_8.rst  run R12 with the SRAM lead trim, and whole run S13
.. ---------------------------------------------------------------------------

====================================================
Run Record: Twelfth Chip, SRAM Lead Trim in the Flow
====================================================

1 Run R12
=========

The machine was replaced between sessions and the build folder was lost
again, with the deck run S12 on R11, which left no result. R12 is ``make
gds NUM_CORES=8`` from an empty build folder on a faster machine, flow of
commit 6f18644 up to the clock trim and of commit ccdc859 from there on.

The first attempt stopped in the trim stage::

   [ERROR FLW-0380] The SRAM trim needs TRIM_INPUT.

The SRAM rounds ran in a second shell line of the trim recipe, so the
database name that the group rounds left in a shell variable was gone. The
trial of the previous session had been run by hand and never met this.
Commit ccdc859 makes the SRAM trim a stage of its own (``sram_trim``, with
``flow/sram_trim.mk``) that starts from the last group round's database,
and the trim stage was run again from the routed database. Its figures
repeat those of the first attempt.

.. table:: R12 by stage

   ===============  ==========  ==================================================
   Stage            Ended       Figures
   ===============  ==========  ==================================================
   synthesis to     18:09       tree trim round 1: 1,540 clock pins balanced,
   clock tree                   3,897 cells added
   global route     18:15       12.25% usage, 0 overflow (as R10 and R11)
   detailed route   18:44       0 violations
   group trim       19:42       worst shift group skew 0.718, then 0.489 ns
   SRAM lead trim   19:58       round 1: 12 macro and 297 flop delay cells;
                                round 2: 17 flop delay cells; 0 router
                                violations
   ECO              20:33       slow pass 861 slew buffers, 1,100 cells; fast
                                pass 75 hold cells and 387 antenna diodes,
                                hold +0.008 ns at fast, 0 router violations
   touch            21:00       19 driver and 9 clock buffers, hold +0.068 ns
                                at fast
   final and GDS    21:08       filled and sealed GDS
   ===============  ==========  ==================================================

The ECO's fast pass warned that one clock sink moved by 0.767 ns after 84
clock wires were redrawn by the router (FLW-0318, limit 0.010 ns). The
sink was not named in the report, and the shift skew and SRAM lead below
are measured on the final database, after the move.

2 SRAM Lead Trim
================

The trim now centres a macro's facing-flop leads in the 1.05 to 1.35 ns
window when their spread fits the clock check's 0.4 ns, and aims each
macro's delay 0.1 ns short of the plan, since the routed delay cells came
out up to 0.1 ns longer than estimated in the trial on R11 (commit
6f18644). Its own report, on the trim's extraction in func at the slow
corner, reads:

.. table:: SRAM lead over the facing flops in R12's trim stage (ns)

   ================================  ==============  ==============  ==============
   Macro                             before          after round 1   after round 2
   ================================  ==============  ==============  ==============
   u_coef_mem.u_bank0                0.980 / 1.469   1.041 / 1.343   1.050 / 1.343
   u_coef_mem.u_bank1                0.764 / 1.389   1.062 / 1.387   1.074 / 1.387
   u_coef_mem.u_bank2                0.997 / 1.394   1.018 / 1.394   1.056 / 1.394
   u_coef_mem.u_bank3                0.764 / 1.381   1.055 / 1.380   1.060 / 1.380
   u_line_mem0.u_buf0                0.742 / 1.376   1.073 / 1.377   1.073 / 1.377
   u_line_mem0.u_buf1                0.843 / 1.477   1.053 / 1.356   1.053 / 1.356
   u_line_mem1.u_buf0                0.849 / 1.485   1.018 / 1.356   1.032 / 1.356
   u_line_mem1.u_buf1                0.774 / 1.410   0.917 / 1.288   0.971 / 1.288
   u_line_mem2.u_buf0                0.975 / 1.609   1.011 / 1.384   1.011 / 1.384
   u_line_mem2.u_buf1                0.847 / 1.442   0.984 / 1.313   0.984 / 1.313
   u_line_mem3.u_buf0                1.226 / 1.804   1.059 / 1.370   1.066 / 1.370
   u_line_mem3.u_buf1                0.942 / 1.520   1.069 / 1.396   1.092 / 1.396
   u_twiddle_mem.u_sram              0.883 / 1.547   1.081 / 1.391   1.081 / 1.391
   ================================  ==============  ==============  ==============

After round 2, 11 of the 13 macros lie inside 1.0 to 1.4 ns. The give-back
step tried three macros and gave nothing back. Read from the script, and
not probed, the likely cause is that a macro's trim cells step in about
0.3 ns (a dlygate4sd3 to a dlygate4sd1) or not at all (the last buf_4, which
is not in the step list), while the latest flops allowed only 0.007 to
0.062 ns. The same would explain the trial's unchanged second round.

3 Project Checks on R12
=======================

``scripts/check_clocks.tcl`` on R12's final database and SPEF, at the
slow corner without derates:

.. table:: Clock figures, R10 and R12 final databases (ns)

   ==========================  ================  ================  ==========
   Figure                      R10               R12               Limit
   ==========================  ================  ================  ==========
   shift group skew            0.442 to 0.511    0.461 to 0.513    0.6
   SRAM lead                   0.722 to 1.820    0.965 to 1.481    1.0 to 1.4
   findings                    21                9                 0
   macros fully inside         0 of 13           4 of 13
   link_clk capture insertion  1.522             1.486             1.5
   ==========================  ================  ================  ==========

The check still fails on the SRAM lead::

   FAIL  u_core.u_line_mem1.u_buf0.u_macro leads u_core.u_line_mem1.u_buf0.rdata[61]$_DFF_P_/CLK by 0.965 ns, at least 1.0 ns required
   FAIL  u_core.u_line_mem3.u_buf1.u_macro leads u_core.u_precoder.pc_tone[6]$_DFFE_PP_/CLK by 1.481 ns, at most 1.4 ns allowed
   check_clocks func: FAIL, 9 findings

Four findings are low by 0.007 to 0.035 ns and five high by 0.001 to
0.081 ns. The ECO and touch stages moved the leads by up to about 0.1 ns
after the trim (for example u_line_mem3.u_buf1 from 1.396 to 1.481 ns at
precoder flops that face several macros). The link_clk insertion now
passes, by 14 ps, without a change aimed at it.

The project's other scripts, run on R12's final database and netlist with
``make`` and the variables of ``make signoff`` (one by one, beside S13):

.. table:: Project checks on R12

   =====================  =======  ================================================
   Check                  Verdict  Figures
   =====================  =======  ================================================
   check_scan             PASS     8 chains, 1,393 to 1,394 flops
   chain_sim              PASS     22,506 shift pulses, 22,710 bits, no mismatch
   check_hold_buffers     PASS     2,053 hold cells, 33,525 um2, 2.04%
   check_floorplan        PASS     54.92% over the L at global placement, pads
                                   34 / 37 / 14 / 5, 11,153 of 11,153 scan flops
   check_top_layer        PASS     no signal wire above Metal5
   check_shift_ir         PASS     VDD 0.421%, VSS 0.463% (0.526% and 0.579% at
                                   1.25 x), limits 1.6% and 2.0%
   x_check                PASS     no X or Z on the control outputs in 400 cycles
   check_clocks           FAIL     SRAM lead, 9 findings (above)
   =====================  =======  ================================================

4 Whole Run S13
===============

S13 is ``make signoff-full`` (``signoff run signoff/oboe_vtx.toml -j 10
--record``) on R12's final views, started at 21:08 with the machine to
itself but for the project's own checks above. It printed:

.. table:: S13 verdicts before it was killed

   =======  ============  ====================================================
   Verdict  Check         Items
   =======  ============  ====================================================
   PASS     lock, design  2 of 2, 14 of 14
   PASS     size          2 of 2
   PASS     bench         17 of 17 (27 s)
   PASS     structure     6 of 6
   PASS     coverage      3 of 3
   PASS     equiv         6 of 6
   PASS     crossings     15 of 15
   PASS     antenna       1 of 1
   PASS     placement     3 of 3
   PASS     gatesim       24 of 24
   PASS     grid          11 of 11
   PASS     mutants       2 of 2 (27 of 30 and 17 of 20 caught)
   OPEN     routing       5 of 6, top_layer on the pending list ('tool:')
   FAIL     rtl           5 of 6
   PASS     power         5 of 5
   =======  ============  ====================================================

At about 21:57 the kernel killed the command's main process::

   Out of memory: Killed process 3889 (python3) total-vm:35591048kB, anon-rss:30622880kB

The main process held 30.6 GB while its four KLayout DRC decks and Magic's
extraction held another 17 GB, on a machine of 47 GB without swap. A 24 GB
swap file was added a minute too late to save it; the orphaned decks were
stopped, and the whole run was started again at 21:59 (S13b) with the swap
file in place.

S13's rtl check failed::

   fail registers: 610 of 11215 registers' next states differ from the RTL: u_core.u_fft_line0.part_im[10], ...
   note: 38 registers of the RTL have no partner: u_core.u_fft_line1.part_re[0], u_core.u_fft_line1.coef_diff[0], ...
   note: every difference comes through those registers

The rerun S13b passed the same check on the same views and configuration
(6 of 6 items, 567 s against S13's 2,320 s). The command's own ABC script
differs between the two runs: S13 ran ``&fraig -x -C 100; &sat -a -z -C
100`` and S13b ``-C 3000`` (``rtl/abc.log.cmd`` of each run), so S13's
verdict came from a conflict limit thirty times lower, on a machine whose
memory was full. The 38 unpaired registers are ones that synthesis removed
or merged (low sum bits of the partial products, sign-extension bits,
a Gray pointer's top bit); S13b still lists 28 of them in its point list,
and proves the registers that read them. A change to synthesis that keeps
these registers was tried on a synthesis of its own in a scratch folder:
107 more cells and 49 more flip-flops, and an rtl check on that netlist
passed. Since the layout passes as it is, the change was not taken.

S13b, the rerun (``make signoff-full``, started at 21:59), printed by
23:20:

.. table:: S13b verdicts so far

   =======  ============  ====================================================
   Verdict  Check         Items
   =======  ============  ====================================================
   PASS     lock, design  2 of 2, 14 of 14
   PASS     size, bench   2 of 2, 17 of 17 (runs 49 s in all beside S13b's
                          own checks)
   PASS     structure,    6 of 6, 3 of 3, 6 of 6, 15 of 15
            coverage,
            equiv,
            crossings
   PASS     placement     3 of 3
   PASS     gatesim       24 of 24
   PASS     rtl           6 of 6 (567 s)
   PASS     mutants       2 of 2
   PASS     antenna       1 of 1
   PASS     power         5 of 5
   PASS     parasitics    3 of 3
   PASS     electrical    28 of 28
   PASS     slack         57 of 57
   PASS     corners       15 of 15
   PASS     ir            2 of 2
   PASS     macros        15 of 15
   PASS     grid          11 of 11
   PASS     exceptions,   3 of 3, 26 of 26, 30 of 30, 34 of 34
            constrained,
            clocks, sdc
   OPEN     routing       5 of 6, top_layer on the pending list ('tool:')
   =======  ============  ====================================================

Timing is closed on R12 in every mode and corner. The worst paths of
S13b's own reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. table:: Worst slack in S13b (ns)

   =======  ==============  ==============  ==============  ==============
   Mode     setup, slow     hold, slow      setup, fast     hold, fast
   =======  ==============  ==============  ==============  ==============
   func     +0.195          +0.152          +2.452          +0.068
   shift    +2.648          +0.133          +3.901          +0.073
   capture  +2.648          +0.133          +3.900          +0.068
   =======  ==============  ==============  ==============  ==============

The worst setup path in func at the slow corner is a recovery check::

   Startpoint: u_core.u_clk_rst.u_core_sync.q$_DFF_PN0_
   Endpoint: u_core.u_out_stream.sample3[8]$_DFFE_PN0P_
             (recovery check against rising-edge clock clk)
                                 14.8451   data required time
                                -14.6507   data arrival time
                                  0.1945   slack (MET)

and the worst hold path in func at the fast corner is inside the output
stream::

   Startpoint: u_core.u_out_stream.s5_high[21]$_DFF_P_
   Endpoint: u_core.u_out_stream.s6_scaled[19]$_DFF_P_
                                  2.0060   data required time
                                 -2.0740   data arrival time
                                  0.0680   slack (MET)

The DRC decks had written their result databases by then, without a
verdict from the command. Read directly, the front-end and well decks list
no violation, and the back-end deck (``drc/back.lyrdb``) lists 1,486:

.. table:: Back-end deck findings on R12's GDS, read from its result database

   ==============  =====  ==================================================
   Rule            Count  Place
   ==============  =====  ==================================================
   Pad.fR_M2       627    at the pad cells of all four sides
   Pad.fR_M3, M4,  90     one at each of the 90 pad cells
   M5, TM1                each
   Pad.fR_TM2      126    at the pad cells of all four sides
   TV2.b           371    TopVia2 spacing where the core ring meets the
                          grid (x near 300, 1,700 and 3,900 um; y near
                          300, 1,900 and 3,500 um)
   TM2.b           2      TopMetal2 spacing at (324 to 338, 453.5) um
   ==============  =====  ==================================================

Pad.fR is the kit's recommended 7 um exit length of a pad's connection on
each metal, so the pad cells' own connections meet it nowhere; TV2.b is a
spacing of 1.06 um that the supply grid's TopVia2 arrays break. These
figures are this record's own reading of the deck's output, not the
command's verdict, and the causes were read from the places, not traced
in the layout.

S13b finished at 23:35 (``SIGNOFF FAIL oboe_vtx (not signed off): 26
passed; failed: lvs; open: routing, drc``), the first whole run of this
design to reach its verdict. Its remaining checks:

.. table:: S13b deck verdicts

   =======  ============  ====================================================
   Verdict  Check         Items
   =======  ============  ====================================================
   FAIL     lvs           26 of 27 (5,052 s); the one failure is the stale
                          pending row: "nothing fails under the pending row
                          oboe_vtx:lvs: remove the row"
   OPEN     drc           3 of 9 (5,379 s); gds/wires, gds/cells and deck
                          pass, six rules fail (below)
   PASS     goals         1 of 1
   N/A      levels,       no hardened block, no [[fault]], figures written to
            faults,       ``runs/signoff.csv``
            record
   =======  ============  ====================================================

.. table:: DRC rules that fail in S13b

   ========  =====  ========================================================
   Rule      Count  First places (um)
   ========  =====  ========================================================
   AFil.g2   2      Activ under 25% in the 800 um windows at (3200, 2000)
                    and (3600, 2000)
   M1Fil.h   5      Metal1 under 25% at (2400, 2400), (2400, 3200),
                    (2800, 2000) and two more
   M3Fil.h   6      Metal3 under 25% at (1200 to 2000, 1200) and three more
   M4Fil.h   1      Metal4 under 25% at (2400, 1200)
   TM2.b     1      TopMetal2 space at (331.20, 453.51)
   TV2.b     368    TopVia2 space at (3931.15, 1971.38) and 367 more
   ========  =====  ========================================================

The command does not count the 1,113 pad exit-length markers (Pad.fR_*)
that lie inside the kit's pad cells, where a bond pad meets its I/O cell,
so of the back-end deck's 1,486 raw findings above it counts 369 (TV2.b
368 and TM2.b 1, against 371 and 2 in the raw database), and it adds the
density deck's 14 windows, 383 findings in all. LVS is clean: the pending row was removed afterwards, and the run
was not repeated to show that verdict. ``runs/signoff.csv`` holds the
run's 19 figures (setup slack 0.19448 ns, hold slack 0.068006 ns, power
136.76 mW, cell area 1,643,800 um2, among them).

The shift-mode power and drop run (``make signoff-shift``, ``--only
power,ir`` with ``signoff/oboe_vtx_shift.toml``, 12 threads, 23:42 to
23:52) passed both: 89.529 mW on the chain simulation's activity, static
drop VDD 0.28% and VSS 0.28%.

A 24 GB swap file on the build disk held S13b's memory: 4 GB of it was in
use while the decks ran beside the 25 to 30 GB main process.

5 Next
======

- DRC: more fill in Activ, Metal1, Metal3 and Metal4 where the 800 um
  windows fall under 25% (the core's macro rows), the supply grid's
  TopVia2 arrays at the core ring spaced to 1.06 um, and the one TopMetal2
  spacing at (331, 453) um traced.

- SRAM lead: the ECO's hold cells and antenna diodes move the leads after
  the trim, so a last SRAM round belongs after the touch stage, on the
  final extraction, or the trim window needs more margin at the high end
  for the precoder flops that face several macros.
- The ECO's clock drift warning (0.767 ns) needs the sink named in the
  report before its cause can be traced.
