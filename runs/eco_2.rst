.. ---------------------------------------------------------------------------
.. eco_2.rst  ECO with sign-off's parasitics on R4 (E5) and runs S7
.. ---------------------------------------------------------------------------

===================================================
Run Record: ECO with Sign-off's Parasitics (E5, S7)
===================================================

1 Cause
=======

Sign-off's timing group on R4 (S5) missed func setup by 0.756 ns at the
slow corner, where the flow's own extraction read +0.011 ns, and found
460 pins over the slew limit and 209 over 300 fF. Three causes were
found on R4's databases:

- Sign-off scales the extracted capacitance by 1.12 at the slow corner
  and 0.88 at the fast one (its note: "IHP_rcx_patterns.rules is nominal
  only"). The flow used the nominal figure.
- Sign-off sets the tech LEF's cut resistances (20 ohms for Via1 to Via4)
  before it extracts. The flow's databases hold 2 ohms, a tenth, because
  the platform's RC script is sourced in sessions that write them.
- The worst nets run round a macro row. ``u_fft_line2.x_im[8]`` has 2.66 mm
  of routed wire for about 0.44 mm between its pins and 695 fF on its
  register's output (``runs/placement_2.rst``). The ECO's repair_design
  judges such nets on Steiner estimates, and a register that it sized up
  was given back its size, so none of them was mended.

2 Fix
=====

Commit c6af28e makes the ECO extract with the LEF's cut resistances and
read its corner's scaled SPEF: 1.12 in the slow pass, 0.88 in the fast
pass, and the test-mode pins on the trimmed SPEF scaled alike. Before
repair_design, each driver whose extracted slew at the slow corner exceeds
1.0 ns (``ECO_LONG_SLEW``) gets a ``sg13g2_buf_8`` beside it. The clock
trim became a stage of its own, so that an ECO change no longer reruns it.

3 Run E5
========

E5 reran the ECO and the final and GDS stages of R4 in ``build/flow``,
eight threads, with the flow of commit c6af28e. The trim's outputs were
R4's: its files had not changed since commit cedbfd8, which ran R4's trim,
and the new stage was stamped by hand with the hash of those files. The
shift-mode test-pin sessions started at 07:21, while the hold false path
of ``constraints/shift.sdc`` was being removed; that exception matches no
path, so their result does not depend on which copy they read.

The final stage was stopped at 08:44 to leave memory to S6, and run again
from the ECO's database at 08:53 with make told to take the ECO stamp as
it was (``-o``).

.. table:: ECO passes of E5 (slack in ns)

   ===========  ======  =========  =========  ========  =========
   Stage        Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
   ===========  ======  =========  =========  ========  =========
   before       slow    -2.594     -119.356   -0.242    -3.151
   estimate     slow    +0.056     0          +0.052    0
   before       fast    +2.393     0          -0.151    -5.988
   after        fast    +2.350     0          -0.048    -0.268
   ===========  ======  =========  =========  ========  =========

The slow pass put a buffer at 753 drivers, added 854 cells in all and
routed 2,068 nets again; the fast pass added 238 hold cells and 286
diodes. Detailed routing ended with 0 violations and 0 antenna nets after
two antenna rounds. The ECO warned::

   [WARNING FLW-0318] A clock sink moved by 0.8660 ns, more than ECO_CLOCK_DRIFT (0.010 ns).

The router drew 132 clock nets anew. One of them is group 0's trunk
below its clock gate, a ``sg13g2_slgcp_1``: its load fell from 215 to
150 fF, its slew from 1.35 to 0.94 ns, and the whole group came 0.37 ns
earlier at the slow corner (``wire33742/X`` at 2.133 ns against 2.511 ns
on R4).

.. table:: Own checks on E5's final database

   =================  ======  ==================================================
   Check              Result  Figures
   =================  ======  ==================================================
   check_scan         PASS    8 chains of 1,392 to 1,393 flops
   check_floorplan    PASS    54.89% over the L at global placement
   check_hold         PASS    hold buffers 2.31% of the cell area
   check_clocks       FAIL    shift skew 0.528 / 0.516 / 0.484 / 0.456 ns (pass);
                              SRAM lead 0.667 to 1.883 ns (21 findings)
   chain_sim          PASS    22,704 bits, no mismatch
   check_shift_ir     PASS    VDD 0.453%, VSS 0.367%
   =================  ======  ==================================================

4 Sign-off Runs S7
==================

A whole run cannot finish on this machine (``runs/signoff_6.rst``), so E5
was judged by two runs with ``--only`` from a checkout of commit dd896db
with copies of E5's views: S7b with ``timing,gatesim,equiv,structure,
crossings,size,lock,design`` (``-j 4``, 51 minutes) and S7a with
``decks,layout`` (``-j 6``). Neither is a sign-off run, and neither wrote
``runs/signoff.csv``. At 10:47, 95 minutes in, the kernel killed S7a's
main process at 26 GB, after its grid, power, ir and macros checks and
with its DRC decks and layout extraction running beside it::

   Out of memory: Killed process 5612 (python3) total-vm:28314528kB, anon-rss:26210504kB

So the main process grows that far without the rtl check too, and drc and
lvs again gave no verdict. R5's detailed route (4.2 GB) was killed a
minute earlier and was started again. S8, the decks group alone on the same views
(``-j 6``), was stopped by hand after 21 minutes: its main process had
grown to 8.8 GB while it compared the GDS with the database, before any
deck had started, and R5's routing ran beside it.

.. table:: Worst slack by mode and corner, setup / hold (ns)

   =========  ================  ================  ================
   Run        slow              typical           fast
   =========  ================  ================  ================
   R4 func    -0.756 / -0.103   +2.112 / +0.051   +2.377 / -0.018
   E5 func    +0.632 / -0.248   +2.124 / -0.088   +2.350 / -0.048
   R4 shift   +3.421 / +0.027   +3.938 / +0.060   +4.237 / -0.018
   E5 shift   +3.418 / +0.008   +3.937 / +0.011   +4.237 / -0.048
   R4 capt.   +2.942 / -0.044   +3.417 / -0.078   +3.759 / -0.067
   E5 capt.   +2.939 / -0.248   +3.417 / -0.115   +3.757 / -0.048
   =========  ================  ================  ================

Setup is met in every mode at every corner. Hold is worse: the worst
func path at the slow corner runs from group 0 (``sym_timer.symbol_cycle``)
to group 2 (``precoder.burst_abandon``), whose clocks now arrive 1.27 ns
apart, which is the moved group 0 trunk above. The capture removal at
``link_rx.second_ctl[0..1]`` is -0.244 ns at the slow corner.

Electrical: 245 pins over the slew limit and 114 over 300 fF at the slow
corner (R4: 460 and 209). The long-net step skipped every cell with a pin
on a clock net, registers included, so registers such as
``u_fft_line1.x_im[0]`` (663 fF) kept their long output nets; commit
51845cb skips only the tree's own cells. Clocks: 14 register clock pins
still have up to 732 ps of slew at the typical corner.

constrained and exceptions found nothing under their pending rows:
the removed shift-mode false path was the only fault of exceptions, and
the link pads' scan-input paths were bounded. That bound, one link_clk
period, broke sign-off's limit of one core period for set_max_delay (sdc
FAIL, also in the CI's early run), and an 11.322 ns bound fails on the
paths' test-mode delay cells, so commit 88cc1bf returns them to a false
path and constrained stays open.

.. table:: S7 verdicts on E5

   =======  ============  ====================================================
   Verdict  Check         Items
   =======  ============  ====================================================
   PASS     lock          2 of 2
   PASS     design        14 of 14
   PASS     size          2 of 2
   PASS     structure     6 of 6
   PASS     equiv         6 of 6
   PASS     crossings     15 of 15
   PASS     gatesim       24 of 24
   PASS     parasitics    3 of 3
   OPEN     electrical    13 of 28
   OPEN     slack         47 of 57
   PASS     corners       15 of 15
   FAIL     constrained   26 of 27 (the stale pending row)
   FAIL     exceptions    3 of 4 (the stale pending row)
   OPEN     clocks        27 of 30
   FAIL     sdc           33 of 34 (set_max_delay 22.644 ns)
   PASS     placement     3 of 3
   PASS     antenna       1 of 1
   PASS     grid          11 of 11
   PASS     power         5 of 5
   OPEN     routing       5 of 6 (66 pad nets on TopMetal2 at their bond pads)
   PASS     macros        15 of 15
   FAIL     ir            2 of 3 (the stale pending row; VDD 0.64%, VSS 0.66%)
   =======  ============  ====================================================

5 Worst Paths on E5
===================

The worst setup check in func at the slow corner is the recovery of the
synchronized core reset at an output-stream register, through six of the
ECO's hold cells on the reset tree (``setup.rpt`` of S7b, clock cells
left out)::

   u_core.u_clk_rst.u_core_sync.q$_DFF_PN0_/CLK      5.5157
   ...hold38974/X (sg13g2_dlygate4sd3_1)   1.3689    9.4754
   u_core.u_out_stream.sample1[0]$_DFFE_PN0P_/RESET_B   14.9903  data arrival time
   library recovery time                  -0.3171   15.6226  data required time
                                                     0.6323  slack (MET)

The worst hold check in func at the slow corner crosses from group 0 to
group 2 (``hold.rpt`` of S7b)::

   u_core.u_sym_timer.symbol_cycle[14]$_DFF_PN0_/CLK              4.7730
   u_core.u_precoder.burst_abandon$_DFF_PN0_/D                    5.4691  data arrival time
   u_core.u_precoder.burst_abandon$_DFF_PN0_/CLK                  6.0410
   library hold time                                  -0.2480     5.7169  data required time
                                                                 -0.2478  slack (VIOLATED)

The picture ``oboe_vtx_routed.png`` is E5's final database.

6 Group Gate Drivers (Trial C9)
===============================

A buf_16 beside each group gate takes its trunk. Inserted with
``insert_buffer -net``, it moved the gate's net name to the buffer's side,
and the tree balance stopped on the link mux's test clock input
(FLW-0211). With ``-load_pins`` the gate keeps its net (commit ad54377).
Trial C9 ran the tree stage alone on R5's scan database, four threads, in
a scratch folder:

.. table:: Tree stage of R5 and trial C9

   =========================  ============  ============
   Figure                     R5 (771c11b)  C9 (ad54377)
   =========================  ============  ============
   Common register latency    5.316 ns      4.696 ns
   Balance cells              46,238 um2    40,496 um2
   Hold cells                 1.95%         1.92%
   SRAM lead at the tree      1.10-1.41 ns  1.10-1.37 ns
   =========================  ============  ============

R5 was already past its tree stage without the drivers; the next run
takes them.
