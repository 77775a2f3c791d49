.. ---------------------------------------------------------------------------
.. spec.rst  architecture, budgets, floorplan and sign-off targets
.. ---------------------------------------------------------------------------

======================
Oboe-VTX Specification
======================

1 Design
========

Oboe-VTX is a four-line vectored VDSL2 transmitter for profile 8b in IHP
SG13G2. It receives frequency-domain points for four lines from the framer over
a 24-bit DDR link, cancels far-end crosstalk with a per-tone precoder, turns
each line's tones into a real symbol of 4,096 samples with an inverse
transform, adds the cyclic extension and the raised-cosine window, and drives
two 14-bit DDR buses toward the line drivers. The core clock of 88.32 MHz is
five times the sample rate of 17.664 MHz. A symbol lasts 22,080 core cycles
(4,416 samples), so each line sends 4,000 symbols a second, and a sync symbol
follows every 256 data symbols.

The chip is one flat level, ``oboe_vtx``. Its top module holds the pad ring,
the test multiplexers of the scan pins and the core ``oboe_vtx_core``
(instance ``u_core``). There are no hardened partitions, and flat synthesis
keeps the instance names below as name prefixes.

The latency is one symbol by construction. The burst of symbol k arrives after
boundary k and is precoded into the transform buffer of each line as it
arrives. The four transforms run in lockstep once the burst is complete, and
symbol k is streamed out of that buffer from boundary k+1 while the other
buffer of each line receives symbol k+1. Ports, formats and arithmetic are
given in the Oboe-VTX Interface Specification.

The RTL is frozen at commit 61fe174. A later change to the RTL needs a
reason from a sign-off report, a review finding or a failing test, and is
recorded with that reason in the next table.

.. table:: RTL changes after the freeze

   ===============  ==========================================  ==========================================
   Unit             Change                                      Reason
   ===============  ==========================================  ==========================================
   ``link_rx``      The link capture registers keep their       Capture-mode hold of -5.557 ns at their
                    value in test mode                          D pins in the second sign-off run (S2)
   ``fft_line``     Line, bank and operand clock gates of       Functional power (section 12)
                    release 1.1 (section 12.3)
   ``precoder``     Datapath, lane and collect clock gates of   Functional power (section 12)
                    release 1.1
   ``coef_update``  A clock gate on each holding register of    Functional power (section 12)
                    release 1.1
   ``regs``         The configuration clock gate of release     Functional power (section 12)
                    1.1
   ``out_stream``   Word and result clock gates of each lane    Functional power (section 12)
                    of release 1.1
   ``sym_timer``    The strobe synchronizer and the previous    A strobe high across a reset release
                    level reset high                            taken as a rising edge, setting
                                                                ``strobe_realign``
   ``ring_if``      The frame decoder stays idle after          The rest of a frame cut by ``rst_n``
                    ``rst_n`` until ``ring_frame`` is sampled   decoded as a new command, which could
                    low                                         write any register
   ``precoder``     ``rd_en`` and ``rd_addr`` cleared           An asynchronous clear inside a cycle
                    synchronously                               could cut or corrupt a write to a row
                                                                that ``rst_n`` keeps, found by
                                                                ``scripts/check_memory_reset.py``
   ``coef_update``  ``hold_valid`` cleared synchronously        As for ``precoder`` above
   ``fft_seq``      ``eng_tw_en`` and ``eng_tw_addr`` cleared   As for ``precoder`` above
                    synchronously
   ``regs``         ``tw_req``, ``tw_we``, ``tw_addr`` and      As for ``precoder`` above
                    ``tw_wdata`` cleared synchronously
   ``twiddle_mem``  Ring handshake cleared synchronously, and   As for ``precoder`` above
                    the core-reset gate of the table
                    registered
   ===============  ==========================================  ==========================================

2 Units
=======

2.1 Unit table
--------------

The core contains the units below.

===================== ========================= ============= ================================================================
Unit                  Instance                  Clock         Function
===================== ========================= ============= ================================================================
``link_rx``           ``u_link_rx``             link_clk, clk DDR capture of 26 bits, FIFO of eight two-word entries, idle removal
``sym_timer``         ``u_sym_timer``           clk           Strobe synchronizer, symbol counter, superframe position
``precoder``          ``u_precoder``            clk           Burst and run parsing, pilots, cross-products in lanes
``coef_mem``          ``u_coef_mem``            clk           Four 2048x64 banks, read slot and update writes
``fft_seq``           ``u_fft_seq``             clk           Pass control, in-place addressing, twiddle fetch and broadcast
``fft_line`` x4       ``u_fft_line0`` to ``3``  clk           Butterfly datapath with one pipelined complex multiplier
``line_mem`` x4       ``u_line_mem0`` to ``3``  clk           Two 1024x64 buffers with role swap and port muxing
``twiddle_mem``       ``u_twiddle_mem``         clk           512x32 twiddle macro, engine first and ring in free cycles
``out_stream``        ``u_out_stream``          clk           Cyclic extension, window, overlap-add, gain, saturation
``out_ddr``           ``u_out_ddr``             sample_clk    DDR output registers and forwarded clocks
``ring_if``, ``regs`` ``u_ring_if``, ``u_regs`` ring_clk, clk Ring frames, handshake into clk, registers, band tables
``clk_rst``           ``u_clk_rst``             all           Group clock gates, slot counter, test muxes, reset synchronizers
===================== ========================= ============= ================================================================

The sizing parameter is ``PRECODER_LANES``, the number of complex multiply
lanes of the precoder. Three or four lanes are accepted. With three lanes the
twelve complex products of a tone take four cycles, which is the rate at which
the link delivers tones.

SRAMs, clock gates, clock multiplexers and synchronizers are instantiated only
through the wrappers ``sram_2048x64``, ``sram_1024x64``, ``sram_512x32``,
``clock_gate``, ``clock_mux``, ``clock_or`` and ``sync_2ff``. Inside each SRAM
wrapper the macro instance is ``u_macro``.

2.2 Measured
------------

The first complete synthesis, of the RTL of commit 91f3dbb, gave 68,629 logic
cells with the inserted buffers removed, and 1.042 mm2 of cell area.
Pipelining the long paths found at placement (commit 3b8eac7) and the scan
and reset changes of commit 61fe174 raised the figures to 70,798 logic cells,
11,148 flip-flops and 1.0972 mm2 for the frozen RTL, from which the outline of
section 9.1 is derived.

The counts of the frozen RTL are shown by unit in the next table, beside the
estimates of the plan. The flow synthesizes the design flat and names each
cell after the wire that it drives, so the cells that drive a unit's outputs
are counted as core glue.

================================= ============== ============== ============
Unit                              Plan (cells)   Cells          Flip-flops
================================= ============== ============== ============
``link_rx``                       1,500          2,269          545
``sym_timer``                     300            198            45
``precoder``                      5,500          13,860         1,773
``coef_mem``                      600            361            256
``fft_seq``                       800            1,114          156
``fft_line``, each of four        4,700          about 9,360    1,276
``line_mem``, each of four        200            about 580      135
``twiddle_mem``                   150            54             36
``out_stream``                    2,800          7,767          1,751
``out_ddr``                       200            144            58
``regs``                          1,300          3,172          728
``ring_if``                       (in regs)      554            136
``clk_rst``                       150            50             20
Core glue                         \-             1,427          0
Top level outside the core        \-             75             0
**Total**                         **32,900**     **70,798**     **11,148**
================================= ============== ============== ============

The sizing rule sets ``PRECODER_LANES`` to the value whose count comes nearest
to the planned 33,000 cells, and keeps three lanes if three already exceed it.
``PRECODER_LANES`` is therefore 3, the smallest accepted value, and the planned
size is restated as the measured count of about 71,000 logic cells (70,798
in the table above, 71,057 after the precoder's pick registers were kept).
The specification's limits plan 142,000 logic cells, twice the restated
size, and sign-off accepts up to 1.5 times that figure (213,000). The
release run counts 71,055 logic cells and 11,153 flip-flops.

The excess lies in the datapaths. The complex multiplier of a transform line
alone takes about 4,400 cells, nearly the whole of the line's estimate. The
precoder forms twelve 12 x 10 complex products per tone, and the streamer
keeps a tail store of 1,024 flip-flops (16 samples of 16 bits for each line).
The cell area is only about 17% above the plan's 0.94 mm2, because the cells
are small. They average 15.5 um2, against the 28.4 um2 assumed in the plan.

2.3 Latencies
-------------

The latencies of the RTL of commit aeb923a are listed below, in ``clk``
cycles, as measured by a probe of internal signals in the testbench's ten
functional runs.

=============================================================== =====================
Path                                                            Cycles
=============================================================== =====================
``sym_strobe`` pin edge to detection                            2
Link pins to the precoder                                       4 to 5
Fourth point word of a tone to ``pc_write``                     9
``burst_done`` to the end of the transform                      14,451
Symbol cycle 5n to line A of sample n (``sample_clk`` rising)   16
Line A to line B (``sample_clk`` falling)                       2.5
Data change to the ``out_clk`` edge that follows it             1.5
=============================================================== =====================

The transform runs three passes of 2,062 cycles (pair combining, the radix-4
pass of stride 512 and the radix-2 pass) and four radix-4 passes of 2,066
cycles. Each pass is 2,048 cycles of buffer access and a drain of 14 or 18
cycles. The link figure is 4 for a word that follows an idle word in the same
``link_clk`` cycle and 5 for the others, with the ``link_clk`` edges 0.2
cycles after the ``clk`` rising edges, as the testbench drives them. The
strobe figure holds when the first synchronizer flip-flop takes the new level
at the first edge, and the Interface Specification allows one cycle more.

3 Memories
==========

3.1 Macros
----------

The thirteen macros are listed below with their access rates.

============== ===== ==================================== ============================================ ============================================
Macro          Count Cell                                 Use                                          Accesses
============== ===== ==================================== ============================================ ============================================
Coefficients   4     ``RM_IHPSG13_1P_2048x64_c2_bm_bist`` Row t of bank l holds line l's coefficients  One read per 4 cycles during bursts and sync
                                                          for tone t. Rows 0 to 31 hold the pilot      symbols (two on sync symbols), update writes
                                                          sequences, because tones below 32 are never  in any other cycle
                                                          downstream.
Line buffers   8     ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` Two per line, one transforming while the     One access per cycle while transforming, one
                                                          other streams                                read per 20 cycles while streaming
Twiddles       1     ``RM_IHPSG13_1P_512x32_c2_bm_bist``  Angles 1 to 512 of the 4,096-point circle,   At most three reads per 4 cycles, shared by
                                                          loaded over the ring                         the four lines
============== ===== ==================================== ============================================ ============================================

The read paths bind. At the slow corner the clock-to-output time is 9.1 ns for
the 2048x64 macro, 7.3 ns for the 1024x64 macro and 6.4 ns for the 512x32
macro, against a period of 11.322 ns. Every macro output is therefore
registered in the first flip-flop after the pin, with no logic in between, and
that flip-flop is placed beside the pin edge. Read data issued in cycle n is in
the wrapper's output register after edge n+1. The wrappers tie ``A_DLY`` high
and the BIST pins low, and hold ``A_MEN`` low in test mode.

3.2 Word layouts
----------------

The coefficient word and the twiddle row are visible at the ports and are
defined in the Oboe-VTX Interface Specification, sections 3.4 and 7.4. The
line buffer word is internal. Word w (0 to 1023) holds transform position w in
bits [31:0] and position w+1024 in bits [63:32]. A point is stored as
{re[15:0], im[15:0]} with the real part in the upper half. The precoder writes
tone t at position t, all four lines of a tone in one write. After the last
pass, position p holds z[m] as the Interface Specification's section 7.5 maps
it, so a word holds (z[m], z[m+2]) for m mod 4 in {0, 1}. Two word reads
therefore cover eight consecutive samples, and the streamer reads once every
20 cycles.

4 Cycle and Link Budgets
========================

4.1 Cycle budget
----------------

A burst delivers one tone (four points) every 4 cycles, paced by the link. A
transform is one pass that combines tone pairs k and 2048-k into a 2,048-point
complex sequence, five radix-4 passes and one radix-2 pass. Each pass reads and
rewrites all 1,024 words of a single-port buffer in 2,048 cycles. The first
burst word arrives 16 to 32 cycles after the strobe, and the boundary
follows the strobe, so the budget counts the start window from the boundary.
The symbol budget is shown in the next table.

=================================================== ============
Item                                                Cycles
=================================================== ============
Start window, latest first word after the boundary  32
Link capture, FIFO and precoder latency             40
Burst of 1,760 active tones at 4 cycles a tone      7,040
Rounding to the burst deadline                      8
**Burst deadline**                                  **7,120**
Seven passes of 2,048 cycles                        14,336
Pipeline drain after each pass (7 x 24)             168
**Last pass finished by**                           **21,624**
Margin to 22,080                                    456 (2.1%)
=================================================== ============

The band table therefore accepts at most 1,760 active tones per symbol, which
covers the 1,600 or so of band plan 998. The pair-combining pass writes zero at
every position outside the band table, so tones that no burst writes never
carry samples of an older symbol. The streamer takes its buffer at every
boundary whatever the engine's state, and a burst open at cycle 7,120 is
abandoned. A symbol without active tones still runs its transform, on zeros.
The outcomes are given in the Oboe-VTX Interface Specification, section 9.

The RTL's latencies (section 2.3) lie inside these allowances. Its link path
and precoder take about 14 of the 40 cycles, and its transform takes 14,451 of
the 14,504 cycles allowed for the passes and their drains.

4.2 Link budget
---------------

The link delivers one 24-bit word per core cycle, or 22,080 words per symbol.
A full coefficient set is 8,192 words of 64 bits and must arrive within two
symbols. Packed back to back after one header per run, it takes
8,192 x 64 / 24 / 2 = 10,923 link words per symbol. The link load is shown in
the next table.

============================================ ============== =========
Traffic                                      Words/symbol   Share
============================================ ============== =========
Burst of 1,760 tones                         7,040          31.9%
Coefficient set within two symbols           10,923         49.5%
Run headers                                  a few          0.0%
**Total**                                    **17,963**     **81.4%**
============================================ ============== =========

A header for every coefficient word would take four link words per
coefficient word, or 16,384 words per symbol, and the link would overflow.
Updates are therefore sent in runs, ordered tone by tone across the four lines.
A run delivers 0.375 coefficient words per cycle, which is 0.094 writes per
cycle on each bank. The precoder reads a bank at most once in 4 cycles (twice
on sync symbols). An update write waits in a holding register of its line for
a cycle without a read, so the link needs no back-pressure.

A twiddle table load over the ring takes 16 + 512 x 32 = 16,400 ring cycles
(1.64 ms at 10 MHz). The throughput is 88.32 MHz / 22,080 = 4,000 symbols per
second per line, measured by the testbench at the output buses.

5 Clocks and Modes
==================

The modes are ``func`` (test_mode 0), ``shift`` (test_mode 1, scan_en 1) and
``capture`` (test_mode 1, scan_en 0). The clocks have the names below in every
constraint file.

==================================== =========================================================== =========== =======
Clock                                Source                                                      Period (ns) Mode
==================================== =========================================================== =========== =======
``clk``                              Pad ``clk``, 88.32 MHz                                      11.322      func
``link_clk``                         Pad ``link_clk``, forwarded by the framer, asynchronous     22.644      func
``ring_clk``                         Pad ``ring_clk``, asynchronous                              100.0       func
``sample_clk``                       Divide-by-5 of ``clk``, 50% duty, on ``u_sample_or`` X      56.612      func
``sample_clk_fwd``                   ``sample_clk`` 1.5 cycles later, on ``u_fwd_or`` X          56.612      func
``out_clk0``, ``out_clk1``           Generated on the output ports from ``sample_clk_fwd``       56.612      func
``clk``                              Pad ``clk``, driven by the tester at 100 MHz                10.0        shift
``shift_clk0`` to ``shift_clk3``     One ``clk`` pulse in four on group g's gate output,         40.0        shift
                                     rising at 0, 10, 20 and 30 ns
``clk``                              Pad ``clk``, one capture pulse for all groups               40.0        capture
==================================== =========================================================== =========== =======

Uncertainty is 0.34 ns for setup and 0.05 ns for hold on every clock in every
mode. ``sample_clk`` rises on the ``clk`` edge that ends sample phase 0 (the
cycle in which the symbol cycle is a multiple of 5) and falls 2.5 cycles
later. It is the OR of a rising-edge divider flop and a falling-edge helper
flop, and the divider counts in step with the symbol counter through a phase
counter that never jumps. The forwarded clock (``fwd_clk`` in the RTL) is the
same waveform 1.5 ``clk`` cycles later. Its constraint name
``sample_clk_fwd`` places it under the specification's ``sample_clk`` limits.

``ring_clk`` is specified at 100 ns and must not run faster in use. A ring
read returns its first word only if the request crosses into ``clk`` and back
within the 16 turnaround bits, and the RTL's reads fail below a period of
about 10 ns. The testbench runs the ring at 13 ns in every run except
workload, to shorten the runs. That period is a simulation setting and no
part of this specification.

The clock structure has the instance names below inside ``u_clk_rst``, where
the constraints find the clocks.

=============================== ======================== ===================================================
Instance                        Cell (``u_cell``)        Function
=============================== ======================== ===================================================
``u_group_gate0`` to ``3``      ``sg13g2_slgcp_1``       Group clock ``gclk[g]`` on GCLK, SCE tied low
``u_sample_or``                 ``sg13g2_or2_2``         ``sample_clk`` on X
``u_fwd_or``                    ``sg13g2_or2_2``         ``sample_clk_fwd`` on X
``u_link_mux``                  ``sg13g2_mux2_2``        ``link_clk`` or ``gclk[0]`` (S = test_mode)
``u_ring_mux``                  ``sg13g2_mux2_2``        ``ring_clk`` or ``gclk[3]``
``u_sample_mux``                ``sg13g2_mux2_2``        ``sample_clk`` or ``gclk[2]``
=============================== ======================== ===================================================

6 Shift Groups and Scan
=======================

Every scan flip-flop but the two of the shift slot counter belongs to one of
four shift groups, and each group is clocked through its own clock gate at
the root of the tree. The slot counter is left off the chains, because it
runs on the ungated ``clk`` and picks the group that each shift pulse
reaches. The gate enable is
high unless test_mode and scan_en are both high. In shift it is high for group
g when a 2-bit slot counter equals g. The slot counter runs on the ungated
``clk``. It is cleared by ``rst_n``, cleared synchronously in every ``clk``
cycle with scan_en low, and incremented in every cycle with scan_en high.
The first ``clk`` pulse after scan_en rises therefore reaches group 0, and
pulse 4i+g reaches group g, whatever number of capture pulses came before.

Because the gates are latch based, all four group clocks are low while ``clk``
is low, and scan_en can change between patterns without an edge on any group.
In capture every pulse reaches all four groups. In functional mode the four
gates and their subtrees form one tree balanced from the ``clk`` pad, so the
10 ns offsets hold in shift. The test multiplexers replace ``link_clk`` by
``gclk[0]``, ``ring_clk`` by ``gclk[3]`` and ``sample_clk`` by ``gclk[2]`` in
test mode.

Group membership follows the lines, as the next table shows.

======= ==========================================================================================
Group   Contents
======= ==========================================================================================
0       Line 0 units (``fft_line0``, ``line_mem0``, coefficient bank 0, stream lane 0),
        ``link_rx`` (both sides, since ``gclk[0]`` replaces ``link_clk``), ``sym_timer``
1       Line 1 units, ``precoder`` with its coefficient update logic
2       Line 2 units, ``fft_seq``, ``twiddle_mem``, the sample clock divider and ``out_ddr``
        (``gclk[2]`` replaces ``sample_clk``)
3       Line 3 units, ``regs``, ``ring_if`` (``gclk[3]`` replaces ``ring_clk``), shared logic
        of ``out_stream``
======= ==========================================================================================

The table gives the groups before the balance. The groups hold equal
flip-flop counts within 1%, so that no shift edge clocks more than 27% of the
scan flip-flops. The scan step moves flip-flops of the shared units between
groups to finish the balance, which it may do because the groups are
identical in functional mode. In the release run it moved 353 flip-flops of
``precoder`` to group 0 and 485 to group 2, and spread the shared logic of
``out_stream`` over all four groups, which then hold 2,788, 2,788, 2,787 and
2,788 flip-flops. There are eight chains, two per group, of equal length within
2%. Chain c belongs to group c/2, and falling-edge flip-flops are placed at the
head of their chain. The pin map is given in the Oboe-VTX Interface
Specification, section 10. Each chain's scan input passes an AND gate with
test_mode ahead of the head flip-flop. The scan input's setup check has no
scan-enable condition either, so without the gate the link word would be
timed into the chain heads in functional mode.

In shift the timer sees 10 ns from group g to group g+1, because the scan
flip-flop's D setup check has no scan-enable condition. The shift constraints
give paths between different shift clocks a two-cycle multicycle path, with
the written reason that scan_en deselects every D input and holds the macros
and the gate enables, and that no chain crosses a group. The scan script
checks that every flip-flop is a scan flip-flop and that every chain stays in
one group. Skew among the flip-flops of one group is at most 0.6 ns in shift.

7 Resets
========

``rst_n`` is asynchronous and active low. It is synchronized into each domain
by ``sync_2ff`` (asynchronous assertion, synchronous release), together with
the two soft-reset bits of the CONTROL register. The resulting resets are
listed below.

=============== ================================= ================= ============================================================
Reset           Asserted by                       Released on       Resets
=============== ================================= ================= ============================================================
``rst_regs_n``  ``rst_n``                         clk rising        ``regs``, clk side of the ring handshake
``rst_core_n``  ``rst_n``, core soft reset        clk rising        Every other clk unit, the rising half of ``out_ddr``, the
                                                                    rising-edge divider flops
``rst_fall_n``  ``rst_n``, core soft reset        clk falling       The falling-edge divider flops
``rst_link_n``  ``rst_n``, link soft reset        link_clk rising   Link side of the FIFO reset
``rst_ring_n``  ``rst_n``                         ring_clk rising   Ring side of ``ring_if``
FIFO reset      ``rst_core_n`` or ``rst_link_n``  both sides        Both sides of the link FIFO, and the control bits of the link
                                                                    capture registers
=============== ================================= ================= ============================================================

The falling-edge divider flops have a synchronizer of their own, released on
the falling edge, because a release from the rising-edge tree would leave
their recovery check half a cycle across the whole core reset tree. The FIFO
reset is asserted asynchronously on both sides and released through each
side's synchronizer. Neither side accepts a word until both are released,
which a two-way handshake through synchronizers confirms. A soft reset is
applied only after the acknowledge of the ring write that set it has reached
the ring side, because the bit would otherwise reset the handshake that wrote
it. In test mode every synchronizer, ``rst_fall_n`` included, is bypassed and
``rst_n`` drives the flip-flops directly.

The registers below have no reset. Each is either hidden until it holds a
value of its own or written before it is read.

================ ================================ ================================================================
Unit             Registers                        After a reset
================ ================================ ================================================================
``out_ddr``      Falling-edge half of each bus    Masked at the pins until the second ``sample_clk`` rising edge
                                                  after the release, so the pins stay zero
``out_stream``   Tail store (1,024 flip-flops)    Read as zero until its first full capture
``fft_line``     The whole datapath               Loaded by each pass before it is used
Other units      Wide data registers              Written before they are read
================ ================================ ================================================================

The outcome of each reset at the ports is given in the Oboe-VTX Interface
Specification, section 8.

8 Pads
======

The chip has 90 pads, 66 for signals and 24 for supplies. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The side counts are
shown below.

======= ===================================================== ============ ============ =======
Side    Signal pads                                           Core supply  I/O supply   Total
======= ===================================================== ============ ============ =======
West    27: ``link_clk`` in the middle of the link bits       VDD VSS VDD  2+2          34
South   30: ``out_clk0/1``, ``out_data0/1``                   VSS VDD VSS  2+2          37
North   9: clock, reset, strobe, test pins, ring              VDD VSS VDD  1+1          14
East    none                                                  VSS VDD VSS  1+1          5
======= ===================================================== ============ ============ =======

Pad instances are named ``u_pad_<port>`` for 1-bit ports and
``u_pad_<port>_<bit>`` for bus bits. Supply pads are ``u_pad_vdd_<side><n>``,
``u_pad_vss_<side><n>``, ``u_pad_iovdd_<side><n>`` and
``u_pad_iovss_<side><n>``, with side in w, s, n, e and n counted from 0. The 27
link pads are contiguous so that the capture flip-flops and the short
``link_clk`` tree can sit beside them.

9 Floorplan
===========

9.1 Outline
-----------

The core is L-shaped. Its northeast corner, a third of each side, is a
placement blockage and a routing blockage on every layer, kept for the analog
temperature sensor and supply monitor. The outline was fixed at RTL freeze
from the synthesized netlist of the frozen RTL at 52% utilization over the L,
counting macros and standard cells. The thirteen macros take the area shown
below, from the LEF sizes of the kit.

====================== ====================== ============ ======= ==============
Macro                  Size (um)              Area (mm2)   Count   Total (mm2)
====================== ====================== ============ ======= ==============
2048x64                784.48 x 626.70        0.4916       4       1.9665
1024x64                784.48 x 336.46        0.2639       8       2.1116
512x32                 416.64 x 191.34        0.0797       1       0.0797
**Total**                                                  13      **4.1578**
====================== ====================== ============ ======= ==============

Synthesis of the frozen RTL gives 1.0972 mm2 of standard cells (section 2.2),
so the L must hold (4.1578 + 1.0972) / 0.52 = 10.106 mm2. The L is 8/9 of its
bounding box, which is therefore 11.369 mm2. At the plan's aspect ratio of 0.9
the box is 3,554.40 um wide on the 0.48 um site grid and 3,201.66 um tall on
the 3.78 um row grid. The width holds the four buffer columns with 70 um
between them and 60 um margins (3,468 um), and the height holds the columns
with their 600 um channels, the middle band and the coefficient stack
(3,146 um). ``make outline`` prints this derivation from the synthesis
report, with the first plan's 400 um channels and so a height of 2,946 um. The main sizes follow in the next
table.

============================================== ======================================
Item                                           Size
============================================== ======================================
Core bounding box                              3,554.40 x 3,201.66 um (11.380 mm2)
Keep-out corner (northeast third)              1,184.64 x 1,065.96 um (1.263 mm2)
L                                              10.117 mm2
Utilization over the L after synthesis         51.9%
Core origin on the die                         355.20, 355.32 um
Die                                            4,265 x 3,913 um
============================================== ======================================

The floorplan puts the corner of the keep-out on the site and row grid, at
x 2,369.76 um and y 2,135.70 um in core coordinates. The die adds on each side
a 35 um gap, the 180 um pad, the 70 um bond pad and a 70 um margin for the
seal ring, 355 um in all before rounding to the grid. The plan's estimate of
about 4.1 x 3.75 mm left out the bond pads. Between the corner cells the west
pad row is 3,273 um long and holds 34 pads of 80 um (2,720 um), and the south
row is 3,625 um long and holds 37 pads (2,960 um).

Placement adds the scan flip-flops, the tie cells of the flip-flops without
reset and the placer's buffers, about 3 points of utilization in all (54.92%
at global placement in the release run). The floorplan check accepts 51% to 56% at global placement.
A higher figure means that the logic has grown and the outline must be
derived again.

9.2 Placement
-------------

The macros are placed from the data flow. The standard cells have no region
constraints, and the timing-driven placer draws each unit toward the macros
and pads that it connects to. The regions are shown in the next table.

================================ ==========================================================================
Region                           Contents
================================ ==========================================================================
South band, y 60 to 1,334 um     Four columns, one per line from west to east. Each stacks the line's
                                 buffer 0 (mirrored, pins up), a 600 um channel with ``fft_line``,
                                 ``line_mem`` and the stream lane, and buffer 1 (pins down).
South strip below the columns    ``out_ddr`` beside the south pads, bus 0 under columns 0 and 1, bus 1
                                 under columns 2 and 3
Middle band above the columns    ``fft_seq``, the twiddle macro (pins down) and ``sym_timer`` at the
                                 centre, with the group clock gates and the slot counter at the balance
                                 point of the tree
West, upper half                 Coefficient macros in a 2x2 stack, pins facing a 200 um channel that
                                 holds ``coef_mem``, part of ``precoder`` and the link FIFO at its west
                                 end
West edge                        Link capture flip-flops beside their pads, on a ``link_clk`` tree along
                                 the edge
Middle band east of the stack    ``regs`` and ``ring_if``, below the keep-out corner
================================ ==========================================================================

A column stacks 336.46 + 600 + 336.46 = 1,273 um. Its channel is
784.48 x 600 um (0.471 mm2) and holds ``fft_line`` (about 9,300 cells),
``line_mem`` (about 580) and a quarter of ``out_stream`` (about 1,900), some
11,800 cells or 0.18 mm2 at the synthesis of commit 3b8eac7 (9,330 to 9,402
cells of ``fft_line`` and about 1,930 of a quarter of ``out_stream`` in the
release run's synthesis). Scan, the clock
trees and repair bring that to about 0.24 mm2, which the placer spreads at a
density of 0.60 over 0.40 mm2. In a 400 um channel (0.314 mm2) more than half
of each ``fft_line`` was placed above the buffer 1 row, and its nets to the
other half ran round the macros. The 70 um gaps carry the north-south wires, because
Metal5 over the macros runs east-west only.

The coefficient stack is 2 x 784.48 + 70 = 1,639 um wide and
2 x 626.70 + 200 = 1,453 um tall, and it is placed about 60 um below the north
edge. The lower pair is mirrored with pins up and the upper pair has pins
down. The channel (0.33 mm2) was sized for ``precoder`` and ``coef_mem``,
14,360 cells or 0.22 mm2 in the release run's synthesis, which would fill
about 65% of it before the link receiver and about 78% with it. After scan,
the trees and repair the precoder no longer fits. In the release run 6,552
of its 15,599 placed cells lie in the channel, 4,942 below it in the middle
band and 4,068 west of the stack (the placement spill report), while
``coef_mem`` and the link FIFO stay in the channel. That placement routes
without overflow and meets timing, so the floorplan was kept (Oboe-VTX
Design Review, finding F4). Above the columns 1,867 um remain, so the stack
leaves about 350 um for the middle band. East of the stack the band is
about 800 um tall, up to the notch, and its east part holds ``regs`` and
``ring_if``. The north edge west of the notch is 2,370 um long, 627 um of it
east of the stack, and the ring pads sit on it above the stack.

Only Metal5 crosses the macros, which block Metal1 to Metal4, so the buses run
in the channels. The precoder sends each line only its 32-bit point stream
south, from its output registers.

9.3 Macro clock lead
--------------------

The macro clock pins are tapped from the trunk so that they receive the clock
1.0 to 1.4 ns ahead of the flip-flops that face them at the slow corner, with a
clock slew of at most 0.2 ns at the macro. The lead adds to the read paths,
where the 2048x64 macro leaves 11.322 - 0.34 - 9.1 = 1.88 ns for wire and the
facing flip-flop's setup before the lead is counted.

The lead also covers most of the macro input hold. At real slews the
slow-corner hold of ``A_DIN`` and ``A_BM`` is 1.00 to 1.09 ns, and 1.22 ns at
the end of the table. The hold slack is the lead derated by 10% plus the
0.345 ns clock-to-output of the launching flip-flop, less the 0.05 ns
uncertainty and the hold. The next table works it through.

================ ================= ================= =================
Lead (ns)        Hold 1.00 ns      Hold 1.09 ns      Hold 1.22 ns
================ ================= ================= =================
0.8 (rejected)   +0.015            -0.075            -0.205
1.0              +0.195            +0.105            -0.025
1.4              +0.555            +0.465            +0.335
================ ================= ================= =================

At the fast corner the lead shrinks to about half. What remains of the hold
there, and at the end of the table, is repaired with delay cells, which would
take about 2.7% of the cell area if every macro input needed one. Hold buffers
must stay below 10% of the standard-cell area.

9.4 Link and output timing
--------------------------

The link data are valid 3 ns either side of each ``link_clk`` edge, which is an
input delay of 3.0 ns minimum and 11.322 - 3.0 = 8.322 ns maximum from the
opposite edge. The input pad's fall delay (0.83 ns against 0.14 ns rising)
comes out of the 3 ns hold side, so the window closes only while the
``link_clk`` insertion from the pad output to the capture flip-flops, the
test multiplexer included, stays under about 1.8 ns at the slow corner. It
is held to 1.5 ns, with the capture flip-flops beside their pads, and the
release run reaches 1.181 to 1.496 ns.

The output stage launches line A on the rising edge of the 50% ``sample_clk``
and line B on its falling edge, so each bus changes every 2.5 cycles
(28.305 ns). The forwarded clock edges lie 1.5 cycles after each change, which
gives 16.983 ns (17.0 ns) of setup and 28.305 - 16.983 = 11.322 ns (11.3 ns)
of hold at the receiver, against 12 ns and 0 ns required.

10 Power Grid and Drop
======================

The power grid uses Metal1 rails, Metal5 straps over the macros that cross
their Metal4 supply pins, and TopMetal1 and TopMetal2 straps at a pitch of
75.6 um. A core ring on TopMetal1 and TopMetal2 joins the straps to the twelve
core supply pads, three on each side. Signals use Metal1 to Metal5 only. The
keep-out corner contains no grid.

The static drop limit is 2% per rail at 1.25 times the power of the full-load
workload in functional mode, and at 1.25 times the power of the shift
simulation in shift mode. A static drop scales with current, so both are
checked as 2% / 1.25 = 1.6% at the simulated power. The functional workload is
the full load that the design accepts: all four lines, 1,760 active tones and
coefficient updates in every gap. The shift workload shifts random data
through every chain at 25 MHz per group on the final netlist.

11 Sign-off
===========

The level ``oboe_vtx`` is signed off by the ``signoff`` command at the slow
(1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners in
the modes ``func``, ``shift`` and ``capture``. Power, static drop and clock
slew are judged at the typical corner. The command checks the testbench on the RTL and the netlists,
coverage and mutants, equivalence, structure and clock-domain crossings,
setup and hold with extracted parasitics and 5% OCV, port budgets, slew,
capacitance and fanout, placement, routing, antennas, the grid, functional
power and static drop, DRC and LVS. It also holds two goals, the throughput
of 4,000 symbols per second per line, which the workload run prints, and a
die area of at most 16,690,000 um2, which the outline of section 9.1 meets
with 16,688,945 um2.

The project's own scripts cover the targets that the command does not measure,
as listed below.

======================================================================== ==================================================================
Target                                                                   Checked by
======================================================================== ==================================================================
Shift through every chain on the final netlist                           Scan chain simulation (load, capture, unload, shift-capture-shift)
No control output unknown after reset                                    Four-state reset simulation
Every flip-flop but the slot counter on a chain, chains within a group   Scan script
Eight chains within 2% in length                                         Scan script
At most 27% of scan flip-flops per shift edge                            Scan script
Skew within a shift group at most 0.6 ns                                 Shift skew script on the final database
Hold buffers below 10% of standard-cell area                             Hold buffer area script
51% to 56% over the L, keep-out, pad sides, macro orientation, layers    Floorplan check, also in CI on the globally placed design
Static drop in shift at most 1.6%                                        The command's shift power and drop run, and the shift drop script
======================================================================== ==================================================================

Every script of the table runs in ``make signoff`` on the final database and
netlist, and each passed in the release run.

CI (``make ci``) runs on every landing. It runs the model's self-checks, the
command's lock, design, bench, coverage and mutant checks on the RTL, the flow
through global placement with its constraint, grid and floorplan checks
(``make ci-flow``), and the command's early run on the globally placed design.
The Makefile builds every stage to the GDS, and ``make signoff`` runs the flow,
the whole sign-off run and the project's scripts from an empty build folder.

12 Power and Clock Gating
=========================

12.1 Power of release 1.0
-------------------------

Release 1.0 clocks every one of its 11,153 flip-flops on every ``clk`` cycle,
and gates only the four shift groups and the streamer's tail store. Its
whole sign-off run measured 137.2 mW on the full-load workload at the
typical corner, which the specification's power goal of 110.0 mW requires to
fall by 20%. Summed by cell, the power divides as the next table shows.

=========================================== ==========
Kind                                        Power (mW)
=========================================== ==========
Clock tree buffers                          54.5
Flip-flops (35.5 mW internal, mostly CLK)   36.3
SRAM macros (13)                            24.0
Pads                                        12.3
Other buffers and delay cells               6.3
Remaining logic                             3.8
**Total**                                   **137.2**
=========================================== ==========

The clock network is therefore about two thirds of the chip's power. Of the
tree's 54.5 mW, 2,480 ``sg13g2_buf_16`` take 40.5 mW, one for every 4.5
flip-flops, and the 1,376 delay cells and 1,600 ``sg13g2_buf_2`` of the
balance and trim stages take another 10 mW. The run record of release 1.1
gives the same figures by unit.

12.2 Clock tree sizing
----------------------

The tree builder, given no buffer list, characterizes ``sg13g2_buf_16``
alone and puts one on every leaf cluster. A cluster holds at most eight
sinks within 60 um (Liberty's fanout limit of 8), or about 50 fF with its
wire, which an ``sg13g2_buf_4`` drives at about 0.1 ns of slew at the slow
corner against the specification's clock-pin limit of 0.15 ns. Its internal
energy and input capacitance are a quarter of the ``buf_16``'s. The tree is
therefore built with ``buf_4`` leaves, ``buf_4`` and ``buf_8`` on the
branches and a ``buf_16`` root, which the builder also places at the
branch points of each net's top levels. Placement estimates of
the clock stage on the release 1.0 database give the tree 29.9 mW against
48.6 mW for the stock choice, with the same common latency (4.76 ns) and
shift group skew and fewer SRAM lead misses before the trim. A ``buf_8`` root
saved another 2 mW but nearly doubled the SRAM
lead misses, and is not used. These figures are estimates at the typical
corner with default data activity.

12.3 Gated register groups
--------------------------

Each gate is an instance of the clock-gate wrapper (``sg13g2_slgcp_1``, SCE
tied low) on the clock that its registers used before, so every register
stays in its shift group. Its enable is set in every cycle in which a
register behind it can change, and comes from registers through at most a
few gates. The enable fractions below were counted by a probe of the
workload run over four whole symbols. The saving assumes 4.5 uW for each
flip-flop that a cycle's clock reaches (3.2 uW at the clock pin and 1.3 uW
of leaf tree and balance cells) and is an estimate.

========================================================== ======== ============================================================== ====== ======= ============
Gate                                                       Clock    Enable                                                         Flops  Enabled Saving (mW)
========================================================== ======== ============================================================== ====== ======= ============
``u_fft_line0..3.u_line_gate``                             gclk[l]  ``line_active``, set by ``eng_en`` or ``transform_late``,      5,132  65%     8.1
                                                                    held 16 cycles after the last access
``u_precoder.u_datapath_gate``, ``u_sum_gate``,            gclk[1]  ``datapath_active`` or ``generating``, held 16 cycles          1,260  32%     3.9
``gen_lane[0..2].u_lane_gate``                                      after a burst, read or slot
``u_precoder.u_collect_gate``                              gclk[1]  burst state not closed, or ``boundary``                        72     73%     0.1
``u_coef_update.gen_hold[0..3].u_hold_gate``               gclk[1]  a complete update word of a run for line l                     300    14%     1.2
``u_regs.u_config_gate``                                   gclk[3]  access start or in progress, band table check, table commit    715    1%      3.2
``u_out_stream.g_lane[0..3].u_word_gate``                  lane     ``load_low``, ``load_held0/1`` or ``pick_held0/1``             384    10%     1.6
``u_out_stream.g_lane[0..3].u_result_gate``                lane     a result for lane l                                            56     20%     0.2
``u_out_stream.g_lane[0..3].u_tail_gate`` (release 1.0)    lane     ``tail_shift``                                                 1,024  0.1%    \-
**Total, new gates**                                                                                                               7,919          **18.3**
========================================================== ======== ============================================================== ====== ======= ============

The whole sign-off run S16 on the gated design's final database (flow run
R16) measured 82.6 mW on the full-load workload at the typical corner,
against 137.2 mW for release 1.0 and the goal's 110.0 mW. It is an
estimate, since it rests on the typical corner and a run without cell
delays.

Inside each line the four bank registers and the operand sets have gates
of their own (``gen_bank[0..3].u_bank_gate`` and ``u_operand_gate``), since
they load in about one cycle in nine of a pass. Their enables are
``line_active`` and the registered load flags, and their saving is not
estimated apart from the line gate's.

The precoder's datapath has five gates with one enable, so that the scan
step can balance the shift groups by moving whole gates (section 12.4).
The following register groups stay on their group clock:

- ``link_rx`` on ``link_clk``, whose insertion is held to 1.5 ns, and its
  read side (43 flip-flops enabled 30% of the cycles).
- ``ring_if`` on ``ring_clk``, every synchronizer, and ``sym_timer``'s
  counters, which advance every cycle.
- The SRAM wrappers' read registers, which face the macros and set the
  clock lead. Gating them needs a read one cycle ahead and proof that the
  macro's output holds between reads.
- The streamer's shared pipeline (busy in 80% of the cycles) and the
  coefficient update's run decoder, whose header can arrive in any cycle.

Every SRAM enable (``A_MEN``) is already active only on an access: a read or
write of the bank for the coefficient memory (11.5% of the cycles), an
engine access, precoder write or streamer read for the line buffers (39%),
and an engine fetch or ring access for the twiddle table (20%). The macro
clocks still run every cycle.

12.4 Gates in the tree and in test
----------------------------------

Each gate is held where the placer put it while the tree builder makes a
subtree below it, and is then moved beside that subtree's root buffer.
The balance step measures the depth from each gate's CLK pin to its
registers (0.7 to 2.5 ns) and taps the pin from its group's tree like an
SRAM clock pin, with a lead equal to that depth, so that gated and ungated
registers of a group meet at one common latency. The SRAM lead trims
measure every facing register, gated or not. An enable launched at the
common latency reaches a gate clocked up to 2.5 ns earlier, and sign-off
times it as a clock gating check at both corners. On the clock stage of a
trial the least setup margin at a gate was 3.8 ns and the least hold
margin 1.2 ns at the slow corner.

In shift every enable is forced high by ``shift_mode`` (test_mode and
scan_en), so each gate passes its group's shift pulses. In capture a gate
follows its functional enable. The scan step may move a whole gate of a
shared unit, with every register behind it, to another group's clock when
that narrows the imbalance, and then moves single registers as before.
