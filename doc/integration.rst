.. ---------------------------------------------------------------------------
.. integration.rst  hand-off views, supplies, pads, clocks and build targets
.. ---------------------------------------------------------------------------

=============================
Oboe-VTX Integration Notes
=============================

1 Design
========

Oboe-VTX is delivered as one flat level, ``oboe_vtx``, that already holds its
pad ring of 90 pads and the seal ring. The core is L-shaped, and its northeast
corner is left empty for the analog temperature sensor and supply monitor,
which chip integration places there. Ports, formats and register behaviour are
given in the Oboe-VTX Interface Specification, and the architecture, floorplan
and budgets in the Oboe-VTX Specification.

2 Hand-off Views
================

``make handoff`` writes the views below from the final database into
``build/handoff/``, after a whole sign-off run that ends without a failure
outside the pending list. The Liberty models are written for the slow
(1.08 V, 125 C) and fast corners, each in an OpenROAD session of its own, and
the constraints for each mode. No hand-off set has been built yet, since no
sign-off run has ended that way.

=============== =========================================================================
View            Contents
=============== =========================================================================
GDS             Full chip with the pad ring, seal ring and fill
LEF             Abstract of the die with its pads and the keep-out corner
Liberty         Timing model of ``oboe_vtx`` at its pins, one file per corner
Netlist         Final netlist with scan chains, pads and macros
SPEF            Parasitics extracted from the final layout, one file per corner
SDC             Constraints for the modes ``func``, ``shift`` and ``capture``
Scan chains     Order and length of the eight chains, written by the scan step
=============== =========================================================================

The hold and static drop results of the functional and shift modes are kept in
the run records with the figures of each sign-off run.

3 Supplies
==========

The supplies are listed below.

============ ========== ============================================================
Supply       Nominal    Pads
============ ========== ============================================================
VDD, VSS     1.20 V     Six of each, three core supply pads on every side
IOVDD, IOVSS 3.3 V      Six of each in pairs, two pairs on the south and on the
                        west, one pair on the north and on the east
============ ========== ============================================================

The core grid is fed from the twelve core supply pads through a core ring and
straps on TopMetal1 and TopMetal2. The static drop budget is 1.6% of VDD at the simulated power
of each mode, and Oboe-VTX uses all of it. The grid does not enter the keep-out
corner, so the analog block brings its own supply connections. If it drew from
this grid instead, its drop would add to that of the core and the budget would
have to be shared.

4 Pads and Sides
================

Every port has its own pad, as listed below. Pad instances are named
``u_pad_<port>`` or ``u_pad_<port>_<bit>``.

======= ===== ======================================================================
Side    Pads  Signals
======= ===== ======================================================================
West    34    ``link_clk``, ``link_data[23:0]``, ``link_ctl[1:0]``, contiguous with
              ``link_clk`` in the middle
South   37    ``out_clk0``, ``out_clk1``, ``out_data0[13:0]``, ``out_data1[13:0]``
North   14    ``clk``, ``rst_n``, ``sym_strobe``, ``test_mode``, ``scan_en``,
              ``ring_clk``, ``ring_frame``, ``ring_in``, ``ring_out``
East    5     Supplies only
======= ===== ======================================================================

The link and output buses are timed at the pins against a board driver of the
strength of ``sg13g2_buf_4`` and a 10 pF load. The link pins need data valid
3 ns either side of each ``link_clk`` edge, and the output buses give 12 ns of
setup to their forwarded clock. The board routes each bus with its clock to keep
these margins.

5 Clocks
========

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

``sym_strobe`` comes from the framer once per symbol and is asynchronous. The
framer starts each burst 16 to 32 ``clk`` cycles after the strobe's rising
edge. The ring controller must not clock the ring faster than 10 MHz, because
a read word that does not return from the core in time is sent as zeros.

6 Test Pins
===========

In test mode the eight scan chains take their inputs on ``link_data[7:0]``
and drive their outputs on ``out_data0[3:0]`` (chains 0 to 3) and
``out_data1[3:0]`` (chains 4 to 7). Chain c belongs to shift group c/2. The
tester drives ``clk`` at 100 MHz with ``test_mode`` high, and ``scan_en``
selects shift or capture. The full map is given in the Oboe-VTX Interface
Specification, section 10.

7 Keep-out Corner
=================

The northeast corner of the core, a third of each side, is a placement
blockage and a routing blockage on every layer, including the power grid. The
core is 3,554.40 x 3,201.66 um, and its origin lies at (355.20, 355.32) um on
the die of 4,265 x 3,913 um. The corner spans x 2,369.76 to 3,554.40 um and
y 2,135.70 to 3,201.66 um in core coordinates (1,184.64 x 1,065.96 um). No
Oboe-VTX signal enters it, and the analog block brings its own supply and
signal connections. The outline is fixed at RTL freeze, and its
derivation is given in the Oboe-VTX Specification, section 9.1.

8 Build
=======

The flow runs from the repository root with ``make``. The targets are listed
below.

=================== ===========================================================================
Target              Result
=================== ===========================================================================
``synth``           Flat synthesis at the slow corner, with the cell count by unit
``outline``         Core and die outline derived from the synthesized area
``floorplan``       Die, pad ring, notch keep-out, scan flip-flops, macros and power grid
``global_place``    Timing-driven global placement
``place``           Legal placement (the default target)
``place-report``    Timing of the placed design and its picture
``check-floorplan`` Floorplan check of the globally placed design
``route-trial``     Global route of the placed design for congestion only
``scan``            Eight scan chains stitched by placement on the placed design
``check-scan``      Chain check: groups, lengths, edge share, heads and pins
``chain-sim``       Load, capture and unload through every chain on the netlist
``cts``             Clock trees, group balance, SRAM lead and repair
``global_route``    Global route with antenna repair
``route``           Detailed route and fill cells
``final``           Final database, its extraction and the routed picture
``gds``             GDS with the kit's layouts, seal ring and metal fill
``check-clocks``    Shift group skew, SRAM clock lead, link_clk insertion
``check-hold``      Hold buffer area
``check-shift-ir``  Shift-mode static drop by the project's own script
``x-check``         Four-state reset simulation
``signoff-full``    The whole sign-off run, recorded in ``runs/signoff.csv``
``signoff-shift``   Shift-mode power and drop by the sign-off command
``signoff``         Everything above from a clean checkout, with one verdict line each
``handoff``         The hand-off views of section 2
``ci-flow``         Flow through global placement, then the constraint, grid and floorplan checks
``ci``              Every check run on a landing, ``ci-flow`` among them
``clean-flow``      Removes the flow's results, reports, logs and stamps
=================== ===========================================================================

Each stage runs again only when the hash of its inputs changes (files, flow
settings and tool versions), so a fresh checkout reruns nothing that it does
not change. Results go under ``build/flow/``.

9 Status
========

Sign-off has not passed. The RTL is frozen at commit 61fe174 and passes the
testbench, coverage and mutant checks of the sign-off command. Run R2 takes
it to a routed, filled and sealed GDS, and its final netlist passes the
chain simulation. Hold in capture mode, the shift group skew and the SRAM
clock lead are still missed, and the sign-off run on R2 had not finished.
The logic cell count lies above the specification's ceiling (Oboe-VTX
Specification, section 2.2). Until the design signs off, every open item
stays on the sign-off pending list with its figure.
