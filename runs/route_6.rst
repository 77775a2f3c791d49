.. ---------------------------------------------------------------------------
.. route_6.rst  run R10, the touch repair, and sign-off timing on it
.. ---------------------------------------------------------------------------

=====================================================
Run Record: Tenth Chip, Touch Repair and Timing Closed
=====================================================

1 Run
=====

The machine was replaced again between sessions, and every build folder
was lost. R10 is ``make route`` and then ``make gds`` from an empty build
folder on eight threads: the flow of commit 9bb912e from synthesis to
detailed routing, and of commit a1cc865 from the clock trim on. Between
the two commits only the touch stage and its scan split session changed
(``flow/scan_split.tcl``, ``flow/touch_repair.tcl``, ``flow/touch.mk``,
and the split command in the Makefile), so the trim and ECO stages ran
the inputs of 9bb912e.

.. table:: Stage times of R10 (log end times, 22 December)

   ==========================  ========  =========================================
   Stage                       Ended     Note
   ==========================  ========  =========================================
   synthesis                   00:41     71,057 logic cells, as at 16e691b
   floorplan, placement        00:46     global placement 3 min
   scan, clock tree            00:57
   global route                01:03     5.3 min, 0 overflow, 12.25% of resources
   detailed route              01:30     27 min, 0 violations
   clock trim, two rounds      01:46     57 and 6 delay cells, as in R9
   ECO, slow and fast passes   02:13     22 min for the fast pass
   touch: split and repair     02:21     section 2
   touch: hold passes          02:40
   final, GDS                  02:48     6_final.gds with seal ring and fill
   ==========================  ========  =========================================

Everything up to the ECO repeats R9 (``route_5.rst``) figure for figure on
this faster machine: 12.25% of the global route resources, the trim's
group spreads (2.482-3.324, 2.621-3.243, 2.400-3.557 and 2.360-3.147 ns
routed) and its 57 delay cells, and the ECO's 860 long-net buffers and
before/after figures. The whole flow took 2 hours 8 minutes, against more
than five hours for R9.

2 Touch Repair
==============

S9a and S9c had left 22 slew and 7 load misses at the slow corner and 13
register clock pins over 150 ps at the typical corner. The ECO's
repair_design buffers from placement estimates and did not see them: the
nets were routed round macro rows. ``flow/touch_repair.tcl`` (commit
a1cc865), sourced by the scan split session, reads the routed extraction
(slow corner at 1.12 times the capacitance, typical unscaled) and edits
before the session's own legalisation and routing:

- a driver over its slew or load limit, or one whose own slew is at least
  40% of its worst load's, gets a buf_8 beside it that takes every load;
- other load-pin slew misses would get a buf_4 beside the loads (none in
  R10);
- register and macro clock pins over 0.14 ns at the typical corner get a
  clock buf_8 beside them, eight pins a buffer at most.

On R10's ECO database it logged (``5_5_scan_split.log``)::

   [INFO FLW-0396] u_core.u_twiddle_mem.u_sram.addr\[7\]_sg13g2_buf_1_X_A: 1 pins up to 1.436 ns, driver u_core.u_twiddle_mem.u_sram._24405_/X at 1.074 ns
   [INFO FLW-0393] touch repair: 20 driver buffers, 0 load buffers, 13 clock buffers, 0 left
   [INFO FLW-0382] 4 clock nets freed of scan inputs

The session's detailed route went from 14 to 0 violations. The touch
stage's hold passes then read, under the flow constraints::

   [INFO FLW-0304] before    slow  setup WNS   -0.171 TNS    -1.219  hold WNS    0.011 TNS     0.000 ns
   [INFO FLW-0304] after     fast  setup WNS    2.468 TNS     0.000  hold WNS    0.070 TNS     0.000 ns

(the slow setup figure includes the flow constraints' test-multiplexer
paths, which no mode has). The fast pass added 122 cells, routed 260 nets
again with 0 router violations, and left 0 antenna nets after one repair
round (9 diodes).

3 Sign-off Timing and Routing on R10 (S10)
==========================================

S10 ran ``signoff run signoff/oboe_vtx.toml --only timing,routing -j 4``
from the checkout of commit 672d701 on R10's final database, from 02:50
for 27 minutes. It is not a whole run and wrote no ``runs/signoff.csv``.

.. table:: S10 verdicts

   =======  ============  ====================================================
   Verdict  Check         Items
   =======  ============  ====================================================
   OPEN     routing       5 of 6: top_layer counts the 66 pad ports (below)
   PASS     parasitics    3 of 3
   FAIL     electrical    28 of 29: only its stale pending row
   FAIL     slack         57 of 58: only its stale pending row
   PASS     corners       15 of 15
   PASS     constrained   26 of 26
   PASS     exceptions    3 of 3
   FAIL     clocks        30 of 31: only its stale pending row
   PASS     sdc           34 of 34
   =======  ============  ====================================================

Slack, electrical and clocks pass on every item and fail only because the
pending list still named them, so their rows were removed (commit
427a265). Timing closes at both corners in every mode:

.. table:: Worst slack of R10 by mode and corner, setup / hold (ns), S10's reports

   =========  ================  ================  ================
   Mode       slow              typical           fast
   =========  ================  ================  ================
   func       +0.202 / +0.097   +1.944 / +0.098   +2.468 / +0.070
   shift      +2.621 / +0.071   +3.473 / +0.098   +3.901 / +0.078
   capture    +2.621 / +0.071   +3.473 / +0.098   +3.901 / +0.070
   =========  ================  ================  ================

The worst setup check is a recovery check of the synchronised soft reset
(func, slow corner, clock path lines left out)::

   Startpoint: u_core.u_clk_rst.u_core_sync.q$_DFF_PN0_
   Endpoint: u_core.u_out_stream.sample3[8]$_DFFE_PN0P_
             (recovery check against rising-edge clock clk)
        3   70.6408    0.4544    0.6330    5.2025 ^ u_core.u_clk_rst.u_core_sync.q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        1    3.4166    0.0591    0.7772    5.9798 ^ hold38392/X (sg13g2_dlygate4sd3_1)
        ...
        8   65.3920    0.2156    0.3577   14.5817 ^ place28402/X (sg13g2_buf_2)
                       0.2159    0.0057   14.5874 ^ u_core.u_out_stream.sample3[8]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)
                                          14.7898   data required time
                                           0.2024   slack (MET)

Eight hold delay cells on that reset path take 5.6 ns of it. The worst
hold check is at the fast corner in func, 0.070 ns, from
``u_out_stream.s5_high[16]`` to ``s6_scaled[12]`` through three gates.
The out_data output setup miss of S9c (-1.314 ns) is gone: the scan split
took the 2.84 mm scan link off ``sample_fall``'s output.

The routing check's checker, opens, shorts and inside items pass. Its
top_layer item counts ports::

   fail top_layer: 66 nets above Metal5: clk on TopMetal2 at 2262.000 3808.000 um, link_clk on TopMetal2 at 105.000 2233.000 um, ...

A probe of R10's floorplan database shows each of these nets with no
wire, only the port pin on the bond pad (``clk``: TopMetal2, 2227 to 2297
by 3773 to 3843 um), the bond pad's pin and the pad cell's pin. Every
signal port of the padded chip is its bond pad, so the row is now a
'tool:' row, and ``scripts/check_top_layer.py`` stands in: it reads
every wire and via of every signal and clock net and fails on any shape
above Metal5, and on a port pin above it that is not on its own bond pad.
On R10's final database::

   check_top_layer: 101765 wired signal nets, 2683926 wire shapes, 66 port pins above Metal5 on their bond pads, 90 bond pads
   PASS check_top_layer: no signal wire above Metal5

It failed on R10's floorplan database (no signal wire) and on a copy of
R10's routed database with one TopMetal1 segment added to the net
``core_sym_strobe`` (2 findings).

4 Own Checks on R10's Final Database
====================================

.. table:: Own checks on R10's final database (make targets of commit 672d701)

   =================  ======  ==================================================
   Check              Result  Figures
   =================  ======  ==================================================
   check_scan         PASS    8 chains, 25.01-25.02% of flops per shift edge
   check_floorplan    PASS    54.92% over the L at global placement (57.32%
                              in the final database, not judged)
   check_top_layer    PASS    no signal wire above Metal5
   check_hold         PASS    hold buffers 2.06% of the cell area
   check_clocks       FAIL    shift skew 0.508 / 0.442 / 0.486 / 0.511 ns (pass);
                              SRAM lead 0.722 to 1.820 ns (21 findings);
                              link_clk insertion 1.522 ns (limit 1.5 ns)
   chain_sim          PASS    22,710 bits, no mismatch, on the final netlist
   check_shift_ir     PASS    VDD 0.414%, VSS 0.451% (0.518% and 0.564% at 1.25 x)
   x_check            PASS    no X or Z on the control outputs in 400 cycles
   =================  ======  ==================================================

The SRAM lead misses are not a matter of each macro's own clock delay:
the facing flops of one macro spread by up to 0.69 ns
(``u_coef_mem.u_bank1``: 0.757 to 1.371 ns of lead), more than the
0.4 ns window. Meeting it needs the facing flops' own skew reduced at the
clock tree stage, which this run did not change.

5 Whole Sign-off Run on R10 (S11)
=================================

A whole run (``make signoff-full NUM_CORES=8 SIGNOFF_CORES=3``, checkout
of commit 427a265) started on R10's views at 03:16. By 04:20 it had passed
lock, design, size, structure, equiv, placement, coverage, crossings,
bench and power, and printed N/A for frozen and rebuilt. Its main process
held 27 to 29 GB, and the machine's total use stood at about 38 GB, so
this time the kernel did not kill it. The DRC decks then ran one at a time
on a single thread each (the extra rules, density and the tiled main
rules), with the Magic extraction for LVS beside them, and the density
deck had been in AFil.g2 since 04:00. At about 04:40 the session ended
and stopped the run. It left no verdict, and drc and lvs were not judged.
The build folders were then lost with the machine.

6 Next
======

- SRAM lead: the facing flops of each macro need their own spread under
  0.4 ns before any macro clock delay can place them all in the 1.0 to
  1.4 ns window. A trim of the facing flops' clock pins on the routed
  extraction (delay cells ahead of the early ones, as the group trim does
  for leaf buffers), followed by the ECO's hold repair, is the next flow
  step; it has not been written or tried.
- link_clk insertion: 22 ps over the 1.5 ns at one falling-edge capture
  register; not traced further in this run.
- DRC and LVS need a whole run or a deck group run with the machine to
  themselves for some hours.
