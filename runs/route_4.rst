.. ---------------------------------------------------------------------------
.. route_4.rst  rebuild from the tree with the link fix and the clock trim
.. ---------------------------------------------------------------------------

=====================================================
Run Record: Fourth Chip, Link Tree and Group Trim
=====================================================

1 Runs
======

Run R4 is ``make gds`` from the clock tree to the sealed GDS, on eight
threads, with the RTL of commit 412a4d1 and the flow of commit 32e3fff.
Synthesis, floorplan, placement and scan are those of R3, whose stage
hashes did not change. The stage names below are those of the run table:
C8 the clock tree, G4 global route, T1 and T2 the two clock trim rounds, E4
the post-route ECO, R4 the final database.

The first start stopped in the tree stage's test-pin edit, because the
stage sources ``eco_test_edit.tcl`` inside a procedure, where its reset
memo was local (fixed in commit 4d10b24). The ECO's routing pass stopped
once with ODB-0373, when the antenna repair tried to put a diode on a
dont_touch clock net that the trim had rerouted (fixed in commit 32e3fff).
That pass was then run again by hand with the Makefile's own command, on
the slow pass's database, which the fix does not reach, and the stage was
stamped with the hash of the fixed files.

2 link_clk Tree
===============

R3's placer left the link-domain reset synchronizer of ``u_clk_rst`` at
(1,940, 2,018) um, 1.55 mm east of the link mux, beside the soft-reset logic
that drives its reset pin. The tree builder spans the bounding box of its
sinks, so the whole link tree deepened (538 sinks, path depth 5 to 6,
2.28 ns below the mux input). The tree stage now moves any register on the
mux output more than 1,000 um from the mux beside it::

   [INFO FLW-0203] link_clk register u_core.u_clk_rst.u_link_sync.q$_DFF_PN0_ moved from (1940.6, 2018.5) to (406.9, 2286.9) um
   [INFO FLW-0203] link_clk register u_core.u_clk_rst.u_link_sync.meta$_DFF_PN0_ moved from (1929.6, 2014.7) to (406.9, 2290.7) um

.. table:: link_clk insertion at the tree (ns, placement parasitics)

   ===========================  ==========  ==========
   Figure                       C7 (R3)     C8 (R4)
   ===========================  ==========  ==========
   from the port, min to max    2.42-3.05   1.45-1.60
   below the mux output, max    2.11        0.85
   below the mux input, mean    2.28        1.07
   ===========================  ==========  ==========

3 Group Trim
============

Global route G4 had no overflow (12.71% of the resources used), and
detailed routing left 0 markers with 45 diodes after 70 minutes. On the
routed extraction the four shift groups spread 0.98, 0.92, 1.25 and
1.16 ns below their gates, against 0.54 to 0.73 ns at the tree on placement
parasitics. ``flow/clock_trim.tcl`` measures every register's latency below
its gate in shift mode at the slow corner, puts delay cells ahead of the
highest tree cells whose registers all lie below the group's window of
0.45 ns, and routes the changed clock nets. A trial on a copy of R3's
routed database gave 0.52 to 0.69 ns after one round and 0.47 to 0.68 ns
after two (group 0 of R3 held its 2.3 ns link tree, which the trim does
not enter).

.. table:: Shift group skew of R4 on the routed extraction (ns, slow corner)

   =====  ===========  ===========  ===========
   Group  route        trim 1       trim 2
   =====  ===========  ===========  ===========
   0      0.976        0.502        0.502
   1      0.919        0.509        0.509
   2      1.251        0.555        0.479
   3      1.159        0.495        0.449
   =====  ===========  ===========  ===========

The first round put 95 delay cells at 66 tree pins and the second 3, each
with a detailed route of about 17 minutes and 0 markers.

4 ECO
=====

The tree stage had put 52 delay cells ahead of seven test-mode pins, and
the ECO 7 more at five. The slow pass read -2.250 ns of setup on the
trimmed chip at an output DDR register behind slew and capacitance misses,
which repair_design cleared (82 cells resized, 29 buffers); setup sizing
left one endpoint at -0.291 ns on placement estimates, and hold repair put
37 delay cells. The fast pass put 197 delay cells for hold and routed the
991 changed nets in two antenna rounds (80 diodes)::

     stage     corner  setup WNS  setup TNS   hold WNS   hold TNS
     before    fast        2.370      0.000     -0.190     -3.936
     estimate  fast        2.370      0.000      0.051      0.000
     after     fast        2.370      0.000     -0.047     -0.179

The antenna repair rerouted 61 clock nets, and a clock pin's arrival moved
by up to 0.136 ns. That is the source of the fast-corner hold residue
below. Hold cells take 2.26% of the standard-cell area.

5 Results on the Final Database
===============================

.. table:: One-corner slack of run R4 (ns, worst setup / worst hold, flow extraction)

   =========  ===============  ===============
   Mode       R4 slow          R4 fast
   =========  ===============  ===============
   func       +0.011 / +0.014  +2.370 / -0.047
   shift      +3.517 / +0.066  +4.205 / -0.047
   capture    +3.082 / -0.111  +3.663 / -0.047
   =========  ===============  ===============

Against R3 (-0.686 / -0.297 ns for func at the slow corner), func setup and
hold at the slow corner are met. The fast-corner hold misses are at scan
inputs (``g_lane[3].pair[16]/SCD``, ``u_buf0.rdata[51]/SCD``) and at
``opd_keep_q[0]/D``, all within 0.05 ns. The capture miss at the slow
corner is the removal check of the falling-edge link capture registers
``second_ctl[0]`` and ``second_ctl[1]`` (-0.111 ns), whose rst_n branch in
``u_link_rx`` took four delay cells at the tree and the ECO together.

.. table:: Project checks of run R4

   ======================  =======  ==================================================
   Check                   Verdict  Figures
   ======================  =======  ==================================================
   check_scan              PASS     8 chains, 25.01% to 25.02% per shift edge
   chain_sim (final)       PASS     22,490 shift pulses, 22,704 bits, no mismatch
   check_shift_ir          PASS     VDD 0.450%, VSS 0.372% at the shift activity
   check_hold_buffers      PASS     2,256 cells, 2.26% of the standard-cell area
   check_floorplan         PASS     54.89% over the L at global placement, 90 pads
   check_clocks, shift     PASS     group skew 0.502, 0.509, 0.479, 0.453 ns
   check_clocks, func      FAIL     SRAM lead 0.66 to 1.87 ns (21 findings);
                                    link_clk insertion 0.95 to 1.13 ns passes
   ======================  =======  ==================================================

The SRAM lead is the one clock target still open. The tree stage taps each
macro's clock 1.2 ns ahead of its group's mean, but the facing flops of
each macro now spread over 0.48 to 0.88 ns, more than the 0.4 ns band, so
no tap point meets 1.0 to 1.4 ns for all of them. The trim balances each
group as a whole, not the facing flops of a macro.

6 Sign-off Timing (S5)
======================

S5 is ``signoff run signoff/oboe_vtx.toml --only timing -j 4`` on R4's
final views (commit 067c7ff's configuration), alone on the machine but for
R4's own checks. Parasitics and corners pass; slack and electrical are
open on their pending rows, sdc passes, clocks is open, and constrained
and exceptions fail (``SIGNOFF FAIL``, 45 minutes)::

   fail setup/func/slow_1p08V_125C: -0.75589 ns (at least 0), u_core.u_fft_line2.coef_c[9]$_DFF_P_/Q
        to u_core.u_fft_line2.part_im[26]$_DFF_P_/D; 27 of 23756 endpoints miss, by 6.083 ns in all
   fail hold/func/slow_1p08V_125C: -0.10257 ns, ... to u_core.u_coef_mem.u_bank3.u_macro/A_DIN[29]; 14 endpoints
   fail hold/func/fast_1p32V_m40C: -0.018491 ns, ... to u_core.u_out_stream.g_lane[3].pair[16]$_DFFE_PP_/SCD
   fail removal/capture/fast_1p32V_m40C: -0.066758 ns (at least 0), rst_n to u_core.u_link_rx.second_ctl[0]$_DFFE_NN0N_/RESET_B
   fail hold/capture/slow_1p08V_125C: -0.043911 ns, ... to u_core.u_precoder.op_coef[0][39]$_DFF_P_/D
   fail slew/func/slow_1p08V_125C: 460 pins over; worst u_core.u_fft_line2.x_im[12]$_DFF_P_/D 7.498 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 209 pins over; worst u_core.u_fft_line2.x_im[8]$_DFF_P_/Q 694.8 fF (at most 300)

.. table:: Worst slack of S5 against R4's one-corner figures (ns, setup / hold)

   =========  ================  ================  ================  ================
   Mode       S5 slow           S5 fast           flow slow         flow fast
   =========  ================  ================  ================  ================
   func       -0.756 / -0.103   +2.377 / -0.018   +0.011 / +0.014   +2.370 / -0.047
   shift      +3.421 / +0.027   +4.238 / -0.018   +3.517 / +0.066   +4.205 / -0.047
   capture    +2.942 / -0.044   +3.759 / -0.067   +3.082 / -0.111   +3.663 / -0.047
   =========  ================  ================  ================  ================

Sign-off times the slow corner with 1.12 times the extracted capacitance
and the fast one with 0.88 times, where ``make corner-timing`` and the ECO
use the nominal extraction, so the flow's func setup of +0.011 ns is
-0.756 ns at sign-off. Against S4's reports on R3 (-1.522 / -0.400 ns for
func at the slow corner), setup improved by 0.77 ns and hold by 0.30 ns.
The worst slew and capacitance misses are on nets driven by single
registers of the transform engine. Whether the flow's repairs see the
specification's 300 fF limit has not been checked; that is the first
suspect. Next, the flow's repairs should use the sign-off RC scaling and
that limit.

The clock check finds 14 register clock pins with up to 760 ps of slew at
the typical corner (150 ps allowed), the worst at
``u_fft_line2.part_im[59]/CLK``. The clock trim's delay cells drive some
registers directly, which is the first suspect; it has not been traced.
The constrained check finds unbounded func paths from link_clk into the
scan inputs of four chain heads, and the exceptions check finds that the
shift-mode hold false path to the falling-edge link capture D pins
(``constraints/shift.sdc`` line 82) matches no path, probably since the
RTL change of commit 412a4d1. It also notes that the multicycle paths of
lines 110 and 111 of that file still need a proof or a testbench
assertion. Each is a row in ``signoff/pending``.
