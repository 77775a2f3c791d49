.. ---------------------------------------------------------------------------
.. design_review.rst  review findings, their fixes and covering runs
.. ---------------------------------------------------------------------------

==============================
Oboe-VTX Design Review
==============================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Findings O1 to O5 concern ordinary operation, L1 to L5 limits, errors
and mode changes, and B1 to B5 budgets. C1 to C3 came from the same review of
later architecture changes. C4 came from the layout of run R4, and its fix has
not had that review. The fixes are in the Oboe-VTX Specification and
the Oboe-VTX Interface Specification.

Each finding is listed below with the run or step that covers it. Lower-case
names are the testbench runs of the document Testbench vectors, each checked
bit-exactly against the reference model.

==== ========================================================= ======== ======================================================= =============================================
ID   Failing case                                              Severity Fix                                                     Covered by
==== ========================================================= ======== ======================================================= =============================================
O1   Band plan 998 leaves 444 positions unwritten, which still High     Pair combining writes zero at every position outside    multiband
     hold symbol k-2 and go out below 138 kHz and in US1.               the band table.
O2   A packed run for one bank loses about 341 of 1,024 words  Medium   Updates use any cycle without a precoder read, through  coefset
     at a fixed write slot, and runs of one bank at a time              a holding register per line, and runs go tone by tone
     mix old and new rows in one tone.                                  across the four lines.
O3   A strobe one cycle off makes a symbol of 22,079 or        Medium   A strobe near the expected detection keeps the timer,   strobe
     22,081 cycles, so a sample is lost or repeated.                    and one outside realigns it by whole samples (C2).
O4   Folding an octant needs 513 angles, and a cosine of 1.0   Low      Rows hold angles 1 to 512, and angle 0 and its          workload
     has no signed 16-bit code.                                         quadrant multiples bypass the multiplier.
O5   The power workload ran 1,600 tones, about 9% below the    Low      The workload runs 1,760 tones on all four lines with    Sign-off power and static drop on workload
     full load.                                                         updates in every gap.
L1   Group clocks from a Johnson counter give two groups a     High     Each group clock is a latch-based gate on clk, enabled  Scan chain simulation on the netlist, shift
     rising edge at every scan_en change.                               by a 2-bit slot counter in shift.
L2   A strobe 1,000 cycles early or a burst over 496 cycles    High     The streamer owns its buffer from the boundary, and a   strobe, burst_late
     late corrupts a symbol, and a missing burst never ends.            late transform or burst is abandoned with a sticky
                                                                        status bit.
L3   The first sync symbol comes after 5.67 M cycles, and a    Medium   SUPERFRAME sets the position from the next boundary,    sync, ring
     twiddle load takes about 185,000 cycles per run.                   the ring takes auto-increment frames, and the
                                                                        simulations run the ring at 13 ns.
L4   A link soft reset in mid-burst can leave the core         Medium   One FIFO reset from either domain, released through     reset_link, reset_core, reset_chip
     reading stale pointers, and a core reset with link_clk             each side's synchronizer, and no word before both
     stopped never reaches the write side.                              sides are released.
L5   The core soft-reset bit resets the handshake of the       Medium   Registers, ring handshake and soft-reset bits are reset reset_link, reset_core, reset_chip
     write that set it.                                                 by rst_n only, and a soft reset waits for the
                                                                        acknowledge.
B1   At 52% a 260 um channel would be 82% full between pin     High     Channels of 400 um, and 70 um gaps between columns for  Placement and global route of the floorplan
     rows of 350 pins, with Metal5 running east-west only.              the north-south wires.
B2   Paths between shift groups are timed in 10 ns, because    Medium   A two-cycle multicycle path between shift clocks, and a Sign-off timing in shift, scan script
     the scan D setup has no scan_en condition.                         scan script that keeps every chain in one group.
B3   Macro input hold is 1.00 to 1.22 ns, and a clock lead of  Medium   A lead of 1.0 to 1.4 ns with a slew of at most 0.2 ns,  Sign-off hold at both corners, hold buffer
     0.8 ns leaves -0.07 to +0.02 ns.                                   and delay cells for the rest.                           area script
B4   The unit estimates came to 34,100 cells, and the lane     Low      The counting rule is stated, and the planned size is    First synthesis
     rule could not bring them down.                                    restated from the measured count.
B5   The pad's fall delay comes out of the 3 ns hold side of   Note     Contiguous link pads with link_clk in the middle,       Sign-off port timing of the link
     the link window.                                                   capture flip-flops beside them, insertion of at most
                                                                        1.5 ns.
C1   A burst started at the strobe can reach the precoder      High     The first word comes 16 to 32 cycles after the strobe,  strobe, burst_late
     before the boundary and be dropped.                                and the burst deadline moves to cycle 7,120.
C2   Realigning at the next sample edge leaves the timer up to Medium   The timer moves by the nearest whole number of samples, strobe, and the steady strobes of every run
     four cycles off, so a steady framer realigns again.                and the window is four cycles either side.
C3   A capture pulse advanced the slot counter, so the next    Medium   The slot counter is cleared in every clk cycle with     Slot counter clear in the RTL, scan chain
     unload began on group 1.                                           scan_en low.                                            simulation on the netlist
C4   With 400 um channels, 54 to 63% of each fft_line was      High     Channels of 600 um (0.47 mm2), sized for the logic      Placement spill count, sign-off timing and
     placed above the buffer 1 row, and nets between the                after scan, trees and repair at the placer's density    electrical checks of the next run
     halves ran round the macros (2.66 mm of wire for 0.44 mm           of 0.60.
     between the pins).
==== ========================================================= ======== ======================================================= =============================================

The fixes in C1 and C2 replace the burst deadline of cycle 7,080 and the
two-cycle strobe window of the first plan.

2 Coverage
==========

The covering runs check the cases below.

=========== ===================================================================================================
Finding     What the run checks
=========== ===================================================================================================
C1          The strobe run starts bursts 16 and 32 cycles after strobes detected at window offsets -4 and +4,
            the edges of the start window. The burst_late run ends bursts just before and just after cycle
            7,120.
C2          The strobe run keeps the timer at offsets +4 and -4, realigns it at +5 and -5, and takes one
            strobe 1,000 cycles early. In every run the strobes of a steady framer keep the timer once it
            is aligned.
C3          The RTL clears the slot counter in every cycle with scan_en low. The scan chain simulation on the
            netlist shifts, captures and shifts again, and the scan stage that provides it is being built.
O2          The coefset run sends a full coefficient set within two symbols, then bursts on the new set.
L4, L5      The reset_link, reset_core and reset_chip runs reset the chip in mid-burst and check the first
            words and ring accesses after the release.
B1          Placement and a global route of the floorplan, with no overflow and 9.6% of the tracks used, as
            recorded in the run record First Placements of the Full Design.
C4          A placement of the 600 um floorplan (trial P5) kept every cell of fft_line0 to fft_line2 in its
            channel and left 27% of fft_line3 above the buffer 1 row. A placement blockage over the middle
            band east of column 3 put every fft_line in its channel (trial P6), but in run R7 it crowded
            the middle band, global route detoured clock nets round the buffer 1 row and group 2's
            latency reached 15.5 ns, so it was removed. Timing and the electrical checks wait for the
            next run.
B4          The first synthesis exceeded the planned size with three lanes, and the planned size is restated
            from the measured count (Oboe-VTX Specification, section 2.2).
=========== ===================================================================================================

Every testbench run named passes on the RTL. The scan chain simulation, the
scan script and the sign-off steps named wait for the stages after placement.
