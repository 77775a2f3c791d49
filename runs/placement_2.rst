.. ---------------------------------------------------------------------------
.. placement_2.rst  placement trial of the 600 um line columns
.. ---------------------------------------------------------------------------

=================================================
Run Record: Placement Trial of Wider Line Columns
=================================================

1 Cause
=======

Sign-off's worst setup, slew and capacitance misses on R4 (S5) sit on nets
of the transform engines. The worst traced one, ``u_fft_line2.x_im[8]``,
has its driver at (2,831, 1,128) um, below the buffer 1 row, and its loads
at y 1,556 to 1,571 um, above it. The router took it round the macros::

   [INFO GRT-0240] Net u_core.u_fft_line2.x_im\[8\] detailed route wire length: 2661.72um

for about 440 um between its pins, and the register's output carries
695 fF at the slow corner. Counting the cells of R4's ``3_place.odb`` by
height against the 400 um channel (y 752 to 1,153 um) gave the table
below: more than half of every ``fft_line`` lay above the channel.

.. table:: Cells of each transform engine in and above its channel

   =============  ==========  ============  ==========  ============
   Unit           R4 channel  R4 above      P5 channel  P5 above
   =============  ==========  ============  ==========  ============
   u_fft_line0    4,905       5,710 (54%)   10,615      0
   u_fft_line1    4,886       5,715 (54%)   10,601      0
   u_fft_line2    4,828       5,811 (55%)   10,639      0
   u_fft_line3    3,971       6,633 (63%)   7,689       2,915 (27%)
   =============  ==========  ============  ==========  ============

A column's logic after scan, the trees and repair is about 0.24 mm2, and
the placer spreads it at a density of 0.60 over 0.40 mm2, more than the
channel's 0.31 mm2.

2 Trials
========

P5 (a second checkout of commit 07b96c6 with ``column_channel`` 600 in
``flow/macros.tcl``, ``make place`` on four threads) synthesized, floorplanned
and placed the chip with 600 um channels (y 752 to 1,353 um). fft_line0 to
fft_line2 then lay wholly in their channels. fft_line3 left 27% above its
row, beside the out_stream logic that the placer put in channel 2.

A second trial also bound each line's ``fft_line``, ``line_mem`` and stream
lane to its channel with an inclusive region (``odb::dbRegion_create``).
Global placement diverged::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

with each region's overflow stuck at 1.09, so regions were dropped.

A global route of both placements (``global_route`` with the flow's layer
adjustments, placement views, slow corner) was used as a coarse measure.
Its figures include output-port paths that only the clock tree makes
meaningful, so they were not used to choose:

.. table:: Global route of R4's placement and of P5

   =====  =========  ================  ================
   Run    Wire (m)   drivers > 1.0 ns  drivers > 0.5 ns
   =====  =========  ================  ================
   R4     4.049      612               2,383
   P5     4.118      505               2,598
   =====  =========  ================  ================

A third trial, P6 (a checkout of commit 1d95be0 with a placement
blockage over the middle band east of column 3, from the buffer 1 row up
to the notch, made before global placement), placed every cell of all four
``fft_line`` units in their channels::

   SPILL u_fft_line3     10604 cells: below     0  channel 10604  above     0

The same blockage in the floorplan stopped the macro placer, which counts
blockages against the cells' area (MPL-0065), so it is made by a hook
ahead of global placement.

3 Decision
==========

The channels are 600 um from commit 65acce3 (review finding C4,
specification section 9.2), on the strength of the cell counts above, and
the east band blockage follows P6. Run R5 has the channels without the
blockage; the routed results decide whether the long nets are gone.
