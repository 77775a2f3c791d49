.. ---------------------------------------------------------------------------
.. integration.rst  pads, supplies, board timing, sequences and hand-off views
.. ---------------------------------------------------------------------------

=============================
Oboe-VTX Integration Notes
=============================

1 Design
========

Oboe-VTX is delivered as one flat level, ``oboe_vtx``, that already holds its
pad ring of 90 pads and the seal ring. The core is L-shaped, and its northeast
corner is left empty for the analog temperature sensor and supply monitor,
which chip integration places there. Ports, formats and register behaviour
are given in the Oboe-VTX Interface Specification, and the architecture,
floorplan and budgets in the Oboe-VTX Specification.

Figures in these notes come from the release run of 1.0 at commit 40b7c74,
``make signoff -j2`` from a clean checkout and an empty build folder: the
flow run R14, the whole sign-off run S15 on its final database, and the
hand-off views that ``make handoff`` built from them.

2 Pads and Sides
================

Every signal port has its own pad. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``. Every pad cell is 80 um wide and carries a bond pad
of 70 x 70 um on TopMetal2. The sides are listed below.

======= ===== ========================================================== ============ ============
Side    Pads  Signals                                                    Core supply  I/O supply
======= ===== ========================================================== ============ ============
West    34    ``link_clk``, ``link_data[23:0]``, ``link_ctl[1:0]``,      VDD VSS VDD  2 + 2
              contiguous, with ``link_clk`` in the middle
South   37    ``out_clk0``, ``out_clk1``, ``out_data0[13:0]``,           VSS VDD VSS  2 + 2
              ``out_data1[13:0]``
North   14    ``clk``, ``rst_n``, ``sym_strobe``, ``test_mode``,         VDD VSS VDD  1 + 1
              ``scan_en``, ``ring_clk``, ``ring_frame``, ``ring_in``,
              ``ring_out``
East    5     Supplies only                                              VSS VDD VSS  1 + 1
======= ===== ========================================================== ============ ============

Pad instances are named ``u_pad_<port>`` for 1-bit ports and
``u_pad_<port>_<bit>`` for bus bits. Supply pads are ``u_pad_vdd_<side><n>``,
``u_pad_vss_<side><n>``, ``u_pad_iovdd_<side><n>`` and
``u_pad_iovss_<side><n>``, with side in w, s, n, e and n counted from 0. The
bond pads lie 70 um inside the die edge, which leaves the outer 70 um for the
seal ring.

3 Supplies and Power Grid
=========================

The chip has the supplies below.

============ ========== ===================================================
Supply       Nominal    Pads
============ ========== ===================================================
VDD, VSS     1.20 V     Six of each, three core supply pads on every side
IOVDD, IOVSS 3.3 V      Six of each, in pairs as the side table shows
============ ========== ===================================================

The core grid has Metal1 rails under the rows, TopMetal1 straps running
north-south and TopMetal2 straps running east-west, both at a pitch of
75.6 um. A core ring on TopMetal1 and TopMetal2 joins the straps to the twelve
core supply pads on TopMetal2. Metal5 straps cross each SRAM and climb to the
TopMetal1 straps. Each core supply pad is joined to the core ring by a link
across the pad side, on TopMetal2 for VDD and on TopMetal1 for VSS, and a
link that runs beside a strap of its own net abuts it. Signals use Metal1 to
Metal5 only.

The static drop limit is 1.6% of VDD at the simulated power, which is 2% at
1.25 times that power. S15 measured 137.2 mW on the functional full-load
workload at the typical corner, with a drop of 0.634% on VDD and 0.629% on
VSS. The shift-mode run on R14 measured 89.65 mW and 0.277% and 0.281%. The
Oboe-VTX Test and Scan Datasheet, section 6.4, gives both runs in full with
their drop maps. The grid
does not enter the keep-out corner, so the analog blocks bring their own
supply connections. If they drew from this grid instead, their drop would
add to that of the core, and the limit would have to be shared.

4 Outline and Keep-out Corner
=============================

The main sizes of the outline are listed below, in die coordinates unless
stated.

============================== ==============================================
Item                           Size or place (um)
============================== ==============================================
Die                            4,265 x 3,913
Core bounding box              3,554.40 x 3,201.66, origin at 355.20, 355.32
Keep-out corner                1,184.64 x 1,065.96, at the northeast of the core
Keep-out corner, core coords   x 2,369.76 to 3,554.40, y 2,135.70 to 3,201.66
Keep-out corner, die coords    x 2,724.96 to 3,909.60, y 2,491.02 to 3,556.98
============================== ==============================================

The corner is a placement blockage and a routing blockage on every layer
from Cont to TopMetal2. R14's final database holds no instance, row, supply
shape or signal wire inside it (check_floorplan on R14). In R14's GDS no
shape lies inside it but fill and the boundary marker layers of the cells
and the seal ring (189/4 and 39/4). The core ring runs past its north and east edges, outside the core
bounding box. The outline and its derivation are given in the Oboe-VTX
Specification, section 9.1.

The GDS carries metal, Activ and GatPoly fill over the whole die inside the
seal ring, the keep-out corner included. That fill must be removed from
the corner when the analog blocks are placed. Every fill square is placed
in the top cell as a cell named ``fill_*``, alone or in a regular array. In
R14's GDS 334,604 squares overlap the corner, on every fill layer. They
belong to 1,577 instances, of which 279 lie wholly inside the corner and
1,298 are arrays that cross its edge. Those arrays must be split at the edge
(with KLayout's Resolve Array, or Instance.explode in its Python API), so that only the squares
inside are deleted and the rest of the layout is kept.

5 Clocks and Board Timing
=========================

The chip takes its clocks from the sources below.

=============== ============ ===============================================================
Clock           Frequency    Source
=============== ============ ===============================================================
``clk``         88.32 MHz    Board reference at five times the sample rate, pad on the north
``link_clk``    44.16 MHz    Forwarded by the framer with the link data, asynchronous
``ring_clk``    10 MHz max.  Register ring controller, asynchronous
``out_clk0/1``  17.664 MHz   Generated in the chip from ``clk``, forwarded with each bus
``clk`` (test)  100 MHz      Tester, shift and capture only
=============== ============ ===============================================================

Every port is timed at its pin, driven by a board driver of the strength of
``sg13g2_buf_4`` and loaded with 10 pF. The 10 pF lies inside the delay
tables of the output pad (1 to 15 pF) but above the 2.1 pF limit of its
Liberty view, and sign-off carries it as a stated exception.

The windows at the pins are listed below.

======================= ================================================ =====================================
Interface               Board                                            Chip
======================= ================================================ =====================================
Link                    Drives data valid 3 ns before and after each     Captures on both edges
                        ``link_clk`` edge
Output buses            Captures on both edges of ``out_clk0/1`` and     Gives 17.0 ns of setup and 11.3 ns
                        needs 12 ns of setup and 0 ns of hold            of hold by design, and at least
                                                                         13.9 ns and 11.6 ns at the pins
                                                                         (release 1.0's layout, typical)
Register ring           Drives ``ring_frame`` and ``ring_in`` valid      Drives ``ring_out`` from the rising
                        40 ns after the rising edge of ``ring_clk``      edge, valid from 40 ns before the
                                                                         next rising edge until that edge
======================= ================================================ =====================================

The board routes each bus with its clock to keep these margins. S15 gives
``ring_out`` 51.3 ns of setup and 6.9 ns of hold margin on its window at
the slow corner. The
``link_clk`` input pad falls about 0.7 ns slower than it rises, and that
difference comes out of the 3 ns hold side of the link window. In the slow
timing model of the release (section 8), the link inputs ask for at most
0.33 ns of setup and 1.61 ns of hold at the pins, against the 3 ns that the
board gives on each side. S15 meets the link window at every corner.

6 Operating Sequences
=====================

6.1 Power-up and reset
----------------------

The memories are not cleared by any reset, so every power-up runs the
sequence below.

===== ========================================================================
Step  Action
===== ========================================================================
1     Apply the supplies and start ``clk``, ``link_clk`` and ``ring_clk`` with
      ``rst_n`` low, ``test_mode`` low and ``scan_en`` low.
2     Release ``rst_n``. The ring side accepts frames within three
      ``ring_clk`` cycles, and the link within 16 ``link_clk`` cycles.
      Link words before that are dropped.
3     Load the 512 TWIDDLE rows with their reference contents (Oboe-VTX
      Interface Specification, section 7.4). One frame takes 16,400
      ``ring_clk`` cycles, 1.64 ms at 10 MHz.
4     Load the four coefficient banks over the link in coefficient runs,
      rows 0 to 31 of each bank holding that line's pilot sequence.
5     Write the BAND registers and then BAND_COMMIT, and check that
      ``band_reject`` stays clear. Set GAIN and SUPERFRAME if the defaults do
      not suit.
6     Start the symbol strobe, then clear STATUS. Unless it falls inside
      the window, the first strobe realigns the timer and sets
      ``strobe_realign``, and ``transform_late`` too if it cuts a
      transform.
===== ========================================================================

Until a band table has been committed, every symbol is sent as zeros. The
outputs stay zero and the forwarded clocks low while the core is in reset.

6.2 Symbol strobe
-----------------

The framer raises ``sym_strobe`` once per symbol, every 22,080 ``clk``
cycles, and holds it high for at least four ``clk`` cycles. A strobe detected
within 4 cycles of the expected cycle keeps the timer. One outside that window
moves the timer by whole samples and sets ``strobe_realign``, and the sample
cadence and the forwarded clocks run on without a break. The first word of a
burst must reach the pins 16 to 32 ``clk`` cycles after the strobe's rising
edge. A burst not complete by symbol cycle 7,120 is abandoned and sets
``burst_late``.

6.3 Soft resets
---------------

CONTROL bit 0 resets the core and bit 1 the link. Software writes 1 and then
0. A bit takes effect once the acknowledge of its write has returned to the
ring side, and the reset is held while the bit is 1. The core soft reset
zeroes the outputs, drops link words and strobes, and makes TWIDDLE read 0
and ignore writes. It keeps the registers, band tables, STATUS and memory
contents. The link soft reset loses the words held in the link FIFO, so the
framer must start a new coefficient run with a header, and an open burst
completes with misplaced points or is abandoned. The full table is in the
Oboe-VTX Interface Specification, section 8.

7 Test
======

In test mode the eight scan chains take their inputs on ``link_data[7:0]``
and drive their outputs on ``out_data0[3:0]`` and ``out_data1[3:0]``. The
tester drives only ``clk``, at 100 MHz, with ``test_mode`` high, and
``scan_en`` selects shift or capture. In shift each of the four groups takes
every fourth pulse, so each chain shifts at 25 MHz. The memories are disabled
in test mode, and ``rst_n`` acts on the flip-flops directly. Test inputs may
change from the falling edge of ``clk`` to 10 ns after it, and outputs are
sampled 10 ns before the next rising edge.

The pin map is given in the Oboe-VTX Interface Specification, section 10.
The test sequence is given in the Oboe-VTX Test and Scan Datasheet, and
the chain order of the layout is in the scan chain map of the hand-off
set and, flip-flop by flip-flop, in ``doc/scan_chains.csv``.

8 Hand-off Views
================

``make handoff`` writes the views below into ``build/handoff/``. It starts
once a whole sign-off run has finished, whatever its verdict, and it reads
that run's database, GDS and parasitics. The README states whether that
run signed the chip off. Each
timing model is written in an OpenROAD session of its own, because with
several corners loaded the fast model takes the slow clock-to-output, and
the abstract in another. The set is written aside and moved into place whole, with a
``SHA256SUMS`` file. The target fails if any view is missing or empty, or if
the abstract or a timing model does not read back into OpenROAD.

=================================== ============ ==============================================================
File                                Kind         Use
=================================== ============ ==============================================================
``oboe_vtx.gds``                    Full layout  Tape-out and chip integration. Pad ring, seal ring and fill,
                                                 with the kit's SRAM, pad and cell layouts merged.
``oboe_vtx.lef``                    Abstract     Placement of the analog blocks. Die outline, the 66 signal and
                                                 4 supply pins on their bond pads, every layer blocked except
                                                 in the keep-out corner.
``oboe_vtx_<corner>.lib``           Abstract     Board and package timing at the pins, for the slow, typical
                                                 and fast corners.
``oboe_vtx.v``                      Full         Logic netlist of the final database with scan chains, pads and
                                                 SRAMs, for gate-level simulation and timing. Fill, tap,
                                                 decap, antenna and bond pad cells are left out.
``oboe_vtx_<corner>.spef``          Full         Parasitics of the final layout for each corner, with the
                                                 netlist.
``sdc/func.sdc``, ``shift.sdc``,    Full         Sign-off constraints of each mode, for the netlist with its
``capture.sdc``                                  parasitics.
``scan_chain_map.rst``              Full         Order, length and end flip-flops of the eight chains.
=================================== ============ ==============================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``, those of sign-off. Each timing model reads the kit's
standard cell, SRAM and pad Liberty of its own corner and the sign-off
parasitics of the same corner. The kit gives every cell, SRAM and pad at all
three corners, so no model rests on a typical-only view. The kit has no SRAM
view at -40 C, so the fast corner uses the SRAMs' -55 C view, as sign-off
does.

Sign-off extracts the layout once, with the kit's nominal extraction rules,
and writes the slow and fast parasitics as that extraction with its
capacitance scaled by 1.12 and 0.88. Resistance is not scaled. The slow and
fast parasitics, and the wire delays in the slow and fast timing models, are
therefore estimates of the RC corners. The typical parasitics are the
nominal extraction itself.

The timing models are written from the func constraints, without the board
driver, which would otherwise be counted into every arc. They hold the setup
and hold of the link and ring inputs, the recovery of ``rst_n``, the
``ring_out`` clock-to-output and the clock insertion of each clock pin. They
hold no arcs for ``out_data0/1`` and ``out_clk0/1``, because those are timed
against clocks generated inside the chip, which a timing model cannot
reference. The output buses are therefore timed from section 5 or from the
netlist with its parasitics and ``sdc/func.sdc``. Since release 1.1 the
hand-off set holds ``output_timing.txt``, which gives each bus's setup and
hold at its pins against its forwarded clock at the three corners, from the
final database, the whole run's parasitics and ``sdc/func.sdc``, one corner
a session. On release 1.0's database (rebuilt at commit 40b7c74, equal to
R14) with the typical parasitics of a power check, bus 0 has 14.02 ns of
setup and 11.65 ns of hold, and bus 1 13.95 ns and 11.70 ns, against 12 ns
and 0 ns required.

The hand-off set of release 1.0 was built by ``make handoff`` from the
release run (R14 and S15, commit 40b7c74) in 79 s, with the results below.

=================================== ============ ==============================
View                                Size         Session
=================================== ============ ==============================
Timing model, slow                  38 kB        about 25 s
Timing model, typical               38 kB        22 s
Timing model, fast                  38 kB        23 s
Abstract                            13 kB        15 s
GDS                                 227 MB       copied
Netlist                             48 MB        copied
Parasitics, each corner             107 MB       copied
=================================== ============ ==============================

The abstract read back at 4,265.00 x 3,913.00 um with 70 pins, and each
timing model with 74 pins and four checks on ``link_data[0]``. Each model's
session reports 994 drivers without parasitics. They are the 35 input
ports and the 31 pad outputs, which join their bond pads without a wire,
and 928 clock-tree dummy loads whose outputs drive nothing, so no arc of a
model misses a wire that the layout has. The checksums of the set are
listed in the run record of the release.

9 Build
=======

The release views are built from the repository root with the targets below.

=================== ===========================================================================
Target              Result
=================== ===========================================================================
``gds``             Flow from synthesis to the GDS with the kit's layouts, seal ring and fill
``final-netlist``   Logic netlist of the final database
``signoff-full``    The whole sign-off run, recorded in ``runs/signoff.csv``
``signoff-shift``   Shift-mode power and drop by the sign-off command
``signoff``         Everything above and the project's own checks, with one verdict line each
``handoff``         The hand-off views of section 8
=================== ===========================================================================

Each stage runs again only when the hash of its inputs changes (files, flow
settings and tool versions). Results go under ``build/``.

10 Known Weaknesses
===================

Sign-off has not passed. The whole run S15 of the release ended ``SIGNOFF
OPEN`` with 28 checks passed, DRC without a finding and LVS clean. The
items below are still open or thin.

* The routing check's top-layer item counts the 66 signal ports, each on
  its bond pad's TopMetal2 pin, and stays open as a fault of the command.
  The project's own check finds no signal wire above Metal5 on R14. A
  routing-only run of the sign-off command at version 1.6d on R13 reads
  the same 66 ports.
* ``oboe_vtx:drc:rule/TM2.bR``: in release 1.0 the two 10 um core rings
  stand 3 um apart on TopMetal2 along the north and south sides, over the
  core's whole width, where the kit's recommended rule TM2.bR asks 5 um
  beside a TopMetal2 line wider than 5 um over a run of more than 50 um.
  Sign-off's DRC check does not report it, and the kit's deck, run with
  its recommended rules, does not either, since its form of the rule
  passes a pair of two wide lines. The main branch draws the rings 5 um
  apart and judges the rule over the whole GDS (Run Record: Core Ring
  Spacing, R19 and S19).
* Hold has 0.037 ns of margin at the fast corner in S15, on scan hops into
  the facing flip-flops that the last SRAM lead round delays, and the
  link_clk capture insertion is 1.496 ns against its 1.5 ns budget.
* The extra rules of the kit were left out of the whole DRC run, as the
  release run leaves them out for a design of this size. Release 1.0's
  links from the core ring into the supply pads were drawn with lanes of up
  to 60 um, by the link script whose GDS at commit c4bc709 breaks the kit's
  slit rule (Slt.c, 30 um) at six pads on TopMetal1 and TopMetal2, and only
  its output pads' inputs carry diodes, while c4bc709's GDS breaks the
  antenna rule at the twiddle table's ``A_ADDR[7]`` (261 on Metal3 against
  200, counted with the gates inside the macro). Neither the kit's maximal
  deck nor the stricter antenna deck has been run on release 1.0's GDS. The
  main branch mends both (Run Record: Pad Link Width and Hardened-Block
  Diodes).
* Six mutants of the sign-off draw survive, and none shows at a port in
  specified use. Three (11, 94 and 104) show only with a ring clock period
  of 4.6 ns or less, far above 10 MHz. Mutant 20 changes only how often the
  link FIFO repeats its words during a capture episode in mid-burst. Mutant
  5 removes a register's reset, which matters only until the next ``clk``
  edge, and mutant 95 adds buffer reads whose words are never used.

The hand-off views carry weaknesses of their own, as listed below.

* The timing models leave the output buses unmodelled (section 8).
* The minimum clock insertion arcs of ``clk`` from its falling edge are
  negative in every model (-0.789 ns and -0.863 ns at the slow corner),
  which no clock tree gives. Only the maximum arcs, 4.31 to 4.99 ns at the
  slow corner, are to be used.
* The slow and fast parasitics are estimates of the RC corners (section 8).
* The abstract blocks each layer over the whole die outside the keep-out
  corner, so it shows no free routing over the chip.
