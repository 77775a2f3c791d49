.. ---------------------------------------------------------------------------
.. interface.rst  ports, link, registers and arithmetic at the pins
.. ---------------------------------------------------------------------------

================================
Oboe-VTX Interface Specification
================================

1 Design
========

Oboe-VTX transmits four vectored VDSL2 lines. The framer sends each symbol's
frequency-domain points, and coefficient updates in the gaps, over a 24-bit
DDR link. The chip precodes the points, transforms each line into 4,096 real
samples, adds the cyclic extension and the window, and sends the samples on
two 14-bit DDR buses, each carrying two lines. A symbol lasts 22,080 cycles of
the 88.32 MHz core clock (4,416 samples at 17.664 MHz). The burst of a symbol
arrives in one symbol period and its samples leave in the next. A register
ring of at most 10 MHz configures the chip and loads the twiddle table.

This document gives what is seen at the ports and registers. The architecture,
budgets and floorplan are given in the Oboe-VTX Specification.

2 Ports
=======

The chip has 66 signal ports. Timing is measured at the pins, with a board
driver of the strength of ``sg13g2_buf_4`` and a 10 pF load on each port.

===================== === ===== ==== ===================================================================
Port                  Dir Width Side Function and timing
===================== === ===== ==== ===================================================================
``link_clk``          in  1     W    Forwarded link clock, 44.16 MHz, asynchronous to ``clk``
``link_data[23:0]``   in  24    W    Link word data, one word per edge, valid 3 ns either side of each
                                     ``link_clk`` edge
``link_ctl[1:0]``     in  2     W    Link word type, timed as ``link_data``
``out_clk0``          out 1     S    Forwarded sample clock of bus 0, 17.664 MHz
``out_data0[13:0]``   out 14    S    Line 0 around the rising and line 1 around the falling edge of
                                     ``out_clk0``, valid at least 12 ns before and 0 ns after each edge
``out_clk1``          out 1     S    Forwarded sample clock of bus 1
``out_data1[13:0]``   out 14    S    Lines 2 and 3 on ``out_clk1``, timed as ``out_data0``
``clk``               in  1     N    Core clock, 88.32 MHz (tester clock in test mode)
``rst_n``             in  1     N    Asynchronous reset, active low, held low for at least one ``clk``
                                     cycle
``sym_strobe``        in  1     N    Symbol strobe, asynchronous, high, and low between strobes, for at
                                     least four ``clk`` cycles each
``test_mode``         in  1     N    Static, low in operation
``scan_en``           in  1     N    Static within a scan pattern, low in operation
``ring_clk``          in  1     N    Register ring clock, at most 10 MHz, duty cycle 25% to 75%,
                                     asynchronous to ``clk``
``ring_frame``        in  1     N    Frame, sampled on ``ring_clk`` rising, valid 40 ns after the edge
``ring_in``           in  1     N    Serial data in, timed as ``ring_frame``
``ring_out``          out 1     N    Serial data out, launched on ``ring_clk`` rising, valid from
                                     40 ns before the next rising edge until that edge
===================== === ===== ==== ===================================================================

In shift and capture every port has 10 ns of input and output delay on its
test clock. An input may change from the falling edge of that clock to 10 ns
after it, and an output is sampled 10 ns before the next rising edge.

3 Link
======

3.1 Words
---------

The link carries one 26-bit word {``link_ctl``, ``link_data``} on each edge of
``link_clk``. Words are taken in edge order, the rising edge first. The word
types are listed below.

=========== =============== =================================================
``ctl``     Type            Use
=========== =============== =================================================
0           Idle            Dropped before the core
1           Point           One complex point of a burst
2           Run header      Starts a coefficient run
3           Run payload     24 bits of a run's coefficient stream
=========== =============== =================================================

The words pass an asynchronous FIFO of eight entries into the core. An entry
holds the two words of one ``link_clk`` cycle, and a cycle with two idle words
takes no entry. The core takes at most one non-idle word per ``clk`` cycle.
The link and core rates are nominally equal, and idle words absorb any
difference between them. ``link_clk`` must lie within 180 ppm of half the
``clk`` frequency. Words that arrive while the FIFO is full are dropped
and set ``fifo_overflow``.

3.2 Point words and bursts
--------------------------

A point word carries a 12-bit two's complement point, the real part in
``data[23:12]`` and the imaginary part in ``data[11:0]``.

A burst holds the points of one data symbol, tone-major. For each active tone
in ascending order it carries lines 0, 1, 2 and 3, so it has exactly
4 x (active tone count) point words. The first point word that reaches the
precoder after a boundary opens the burst of that symbol, and the burst is
complete after its last point word. At the pins the first word of a burst must
arrive 16 to 32 ``clk`` cycles after the rising edge of ``sym_strobe``. The
boundary lies at most 12 cycles after that edge (section 4.2), so the first
word always follows it. A burst sent back to back from inside this window
completes by symbol cycle 7,112 even at 1,760 tones.

A sync symbol has no burst. With no active tone a data symbol needs no burst
either, but its transform still runs, on zeros (section 9). Point words that
find no open burst are dropped and set ``point_drop``, and a burst not
complete by symbol cycle 7,120 is abandoned (section 9).

3.3 Coefficient runs
--------------------

A run writes the coefficient words of n consecutive tones on all four lines.
The header word has the fields below.

=================== ========================================================
Field               Meaning
=================== ========================================================
``data[23]``        Must be 0. A header with this bit set opens no run.
``data[22:12]``     First tone t0 (0 to 2047)
``data[11:0]``      Tone count n (1 to 2048). A header with n = 0 opens no run.
=================== ========================================================

The payload words that follow carry 4n coefficient words of 64 bits, ordered
tone t0 lines 0 to 3, tone t0+1 lines 0 to 3, and so on, with the tone index
taken mod 2048. The coefficient words form one bit stream, LSB first.
Coefficient word i is stream bits [64i+63:64i] and goes to bank i mod 4, row
(t0 + floor(i/4)) mod 2048. Payload word j carries stream bits [24j+23:24j], so a run
takes ceil(256n / 24) payload words, the last one padded with zeros.

Every header word, including one that opens no run, ends the run in progress
and discards a coefficient word that it left incomplete. Payload words beyond
the end of a run, or with no run open, are dropped without a status bit.
Framers send runs in the gaps between bursts, so a burst never sees a tone
with old rows on some lines and new rows on others.

3.4 Coefficient word and pilot rows
-----------------------------------

Row t of bank l holds the coefficients that line l applies at tone t. Its
fields are shown below, where m_j is the j-th of the three other lines in
ascending order (for line 1 these are 0, 2 and 3).

=================== ===================================================================
Bits                Field
=================== ===================================================================
[63:60]             Exponent e, unsigned
[59:50], [49:40]    Coefficient c_0 for line m_0, real and imaginary, two's complement
[39:30], [29:20]    Coefficient c_1 for line m_1
[19:10], [9:0]      Coefficient c_2 for line m_2
=================== ===================================================================

Rows 0 to 31 of bank m hold line m's pilot sequence, because tones below 32
are never active. The pilot bits of tone t are in row r = (t >> 5) & 31 at
bits b1 = 2(t & 31) + 1 and b0 = 2(t & 31). A run with t0 below 32 writes
these rows like any other.

4 Symbol Timing
===============

4.1 Symbols and samples
-----------------------

The symbol counter runs from 0 to 22,079 on ``clk``. The boundary is the cycle
in which it reads 0. Sample n of a symbol starts in symbol cycle 5n, so a
symbol has 4,416 samples. After the core leaves reset the counter starts at 0
with a boundary.

4.2 Strobe
----------

``sym_strobe`` passes a two-flop synchronizer and a rising-edge detector, so
its rising edge is detected 2 or 3 cycles after the cycle in which it rises.
The detection is expected in symbol cycle 22,075, one sample before the
boundary. The offset d is the detection cycle less 22,075, taken into the
range -11,039 to 11,040.

If d is within -4 to 4 the timer is kept. Otherwise the counter is moved by
-5 x round(d / 5) cycles, the whole number of samples nearest to the offset,
and ``strobe_realign`` is set. The symbol in progress then ends 3 to 7 cycles
after the detection, and the sample cadence and the output clocks run on
without a break. A framer that raises the strobe every 22,080 cycles lands
within 2 cycles of the expected detection after a realignment, and within 3
with synchronizer uncertainty, which is inside the window. Whether the timer is
kept or realigned, the boundary lies 3 to 12 cycles after the strobe's rising
edge.

4.3 Superframe
--------------

The superframe position runs from 0 to 256 and advances at each boundary, with
256 followed by 0. The symbol at position 256 is the sync symbol, and the
others are data symbols. After the core leaves reset the position is 0. A
write to SUPERFRAME sets the position of the symbol that starts at the next
boundary.

On a sync symbol the precoder generates the active tones itself, one every
four cycles from symbol cycle 64, and uses each line's pilot point as its
input (section 7.2).

5 Output Buses
==============

Symbol k is streamed during the period of symbol k+1. At each sample of that
period, stream index n (0 to 4,415) gives one 14-bit two's complement sample
per line, computed as in section 7.6. Bus 0 carries line 0 (A) and line 1 (B),
and bus 1 carries line 2 (A) and line 3 (B).

Line A is launched on the rising edge of the internal sample clock and line B
on its falling edge, 2.5 ``clk`` cycles later. The forwarded clock edge follows
each data change by 1.5 ``clk`` cycles, the rising edge after line A and the
falling edge after line B. The receiver therefore captures line A on the rising
edge of ``out_clk0`` or ``out_clk1`` and line B on the falling edge, with
17.0 ns of setup and 11.3 ns of hold by design. The margins at the pins of
the built chip are given in the Oboe-VTX Integration Notes, section 5.

Line A of sample n is launched 16 ``clk`` cycles after the start of symbol
cycle 5n, so the ``out_clk`` rising edge that captures it follows 17.5 cycles
after.

6 Register Ring
===============

6.1 Frames
----------

A transaction is one frame, with ``ring_frame`` high throughout. Edge 0 is the
first rising edge of ``ring_clk`` at which ``ring_frame`` is sampled high after
being sampled low, and bit s of the frame is sampled at edge s. ``ring_in``
carries the command in bits 0 to 15, MSB first. Command bit 15 is 1 for a
write and 0 for a read, and bits [14:0] give the word address.

In a write frame, bits 16+32i to 47+32i carry data word i, MSB first, which is
written to the address plus i. The frame may end after any number of words,
and a word left incomplete when ``ring_frame`` falls is discarded.

In a read frame, bits 16 to 31 are the turnaround, during which ``ring_out``
is low. Bits 32+32i to 63+32i carry word i from the address plus i, MSB first,
for as long as ``ring_frame`` stays high. Word i is sampled in the core at a
free moment between the command's last bit and the launch of the word's first
bit. The chip launches each bit of ``ring_out`` on the rising edge before the
one at which it is sampled, and ``ring_out`` is low outside read data. After
the last data bit, ``ring_out`` may carry one more bit until the edge at which
``ring_frame`` is sampled low. Addresses wrap within 15 bits.

``ring_clk`` must not run faster than 10 MHz. A read word that has not
returned from the core when its first bit is due goes out as zeros, and at
10 MHz every read returns in time. ``ring_frame`` must be low for at least two
``ring_clk`` cycles between frames. A frame with fewer than 16 command bits is
ignored. Every write takes effect within 18 ``ring_clk`` cycles after its last
bit, whether or not a frame follows, so a read returns the result of all
earlier writes. Loading the 512 twiddle rows in one frame takes 16,400
``ring_clk`` cycles.

6.2 Registers
-------------

Registers are 32-bit words. Unmapped addresses read as 0 and ignore writes, and
so do the bits of a register outside its fields. The map is shown below.

================ ============= ======= ============ ==========================================================
Address          Name          Access  Reset        Fields
================ ============= ======= ============ ==========================================================
0x0000           ID            R       0x4F425658   Chip identifier ("OBVX")
0x0001           CONTROL       RW      0            [0] core soft reset, [1] link soft reset
0x0002           STATUS        R/W1C   0            Sticky status bits (section 6.3)
0x0003           SUPERFRAME    RW      0            Write [8:0]: position of the symbol after the next
                                                    boundary (0 to 256). Read [8:0]: current position.
0x0004           GAIN          RW      0x1000       [15:0] output gain, unsigned Q4.12
0x0005           BAND_COMMIT   RW      0            Write (any value): commit the shadow band table. Read
                                                    [10:0]: active tone count of the current symbol.
                                                    During a core reset it reads the count of the table
                                                    that the first symbol after the release will use.
0x0010-0x0017    BAND0-BAND7   RW      0            [31] enable, [26:16] last tone, [10:0] first tone
                                                    (shadow table)
0x1000-0x11FF    TWIDDLE       RW      not reset    Row r: [31:16] cosine, [15:0] sine (section 7.4)
================ ============= ======= ============ ==========================================================

A CONTROL bit takes effect once the acknowledge of its write has returned to
the ring side, and the reset is held while the bit is 1, so software writes 1
and then 0. The registers, the ring and the soft-reset bits are reset by
``rst_n`` only. A TWIDDLE access waits for a cycle in which the transform
engine does not read the table. The twiddle and coefficient memories are not
cleared by any reset and must be loaded after power-up.

6.3 Status bits
---------------

Each STATUS bit is set by its event and cleared by writing 1 to it. The bits
are listed below.

===== ==================== ======================================================================
Bit   Name                 Set when
===== ==================== ======================================================================
0     ``band_reject``      A band commit fails its check (section 6.4)
1     ``transform_late``   A boundary arrives while a transform is still running
2     ``burst_late``       A burst is abandoned at cycle 7,120
3     ``strobe_realign``   A strobe outside the window realigns the timer
4     ``point_drop``       A point word finds no open burst
5     ``update_overrun``   A coefficient word finds its line's holding register full
6     ``fifo_overflow``    Link words are dropped at a full FIFO
===== ==================== ======================================================================

6.4 Band table
--------------

The eight BAND registers form the shadow table. A write to BAND_COMMIT checks
it as follows:

* every enabled band has 32 <= first <= last <= 2047,
* taken in index order and skipping disabled bands, each band's first tone is
  above the previous band's last tone,
* the enabled bands hold at most 1,760 tones in total.

If the check passes, the shadow table is copied to the active table, which
takes effect at the next boundary. If it fails, the active table is kept, a
passed commit that still waits for its boundary stays in place, and
``band_reject`` is set. A tone is active when it lies in an enabled band of the
active table. After ``rst_n`` the active table is empty, so every symbol is
sent as zeros until a table is committed.

7 Arithmetic
============

7.1 Conventions
---------------

All values are two's complement unless stated. Intermediate arithmetic is
exact, and no value wraps. ``>>>`` is an arithmetic right shift, so
``(v + 2^(s-1)) >>> s`` rounds half up. ``sat16`` clamps to -32,768 to 32,767
and ``sat14`` to -8,192 to 8,191. A complex value x has parts x.re and x.im,
``conj(x) = (x.re, -x.im)`` and ``jx = (-x.im, x.re)``. Shifts, rounding and
saturation of a complex value act on each part.

7.2 Precoder
------------

For each active tone t and line l, the input x_m of line m is the point word
of that tone and line on a data symbol. On a sync symbol it is the pilot point
of line m, taken from bank m::

    row = bank m, row (t >> 5) & 31
    x_m.re = row[2*(t & 31) + 1] ? -1024 : +1024
    x_m.im = row[2*(t & 31)]     ? -1024 : +1024

With e and c_0 to c_2 from row t of bank l (section 3.4), the output is::

    acc_l = c_0 * x_m0 + c_1 * x_m1 + c_2 * x_m2          (complex, 24 bits)
    X_l[t] = sat16(16 * x_l + ((acc_l + 2^(4+e)) >>> (5+e)))

X_l[t] is the input of line l's transform at position t.

7.3 Pair combining
------------------

Every line's transform starts with this pass. Active(k) is true when tone k
is active in the symbol's band table. For k in 0 to 1,024, with partner
k' = 2048 - k::

    A = Active(k) ? X[k] : 0
    B = (k > 0 and Active(k')) ? X[k'] : 0
    S = A + conj(B)                                       (17 bits)
    D = A - conj(B)                                       (17 bits)
    P = rot(D, k)                                         (18 bits)
    Z[k]  = (S.re - P.im, S.im + P.re)                    (19 bits)
    Z[k'] = (S.re + P.im, P.re - S.im)                    for 0 < k < 1024

The pass stores ``sat16((v + 1) >>> 1)`` for each part v of Z at positions 0
to 2,047. Positions outside the active table therefore carry zero or their
partner's contribution, never an older symbol.

7.4 Rotation and twiddle table
------------------------------

``rot(x, a)`` rotates x by angle a on the 4,096-point circle, with a taken mod
4,096. Let q = a >> 10 and b = a & 1023.

If b = 0 the rotation is exact and the multiplier is bypassed. The result is
x, jx, -x or -jx for q = 0, 1, 2 or 3. Otherwise the base pair (c0, s0) comes
from the twiddle table. For b <= 512 it is (cos, sin) of row b - 1, and for
b > 512 it is row 1023 - b with the parts swapped (c0 = sin, s0 = cos). The
quadrant then gives (c, s) = (c0, s0), (-s0, c0), (-c0, -s0) or (s0, -c0) for
q = 0 to 3. Table entries are read as signed 16-bit values, and c and s are
held in 17 bits so that a negation never wraps::

    rot(x, a).re = (x.re * c - x.im * s + 2^14) >>> 15
    rot(x, a).im = (x.re * s + x.im * c + 2^14) >>> 15

Row r of the TWIDDLE window (0 to 511) holds angle r + 1. The reference
contents, which software loads, are::

    cos = min(32767, floor(32768 * cos(2*pi*(r+1)/4096) + 0.5))
    sin = min(32767, floor(32768 * sin(2*pi*(r+1)/4096) + 0.5))

Rotation uses whatever the table holds.

7.5 Radix passes and sample order
---------------------------------

Five radix-4 passes follow with strides s = 512, 128, 32, 8 and 2. Each
butterfly takes a, b, c and d at positions i0 + q*s (q = 0 to 3), where
i0 = base + j, base is a multiple of 4s and j runs from 0 to s - 1::

    y0 = a + b + c + d
    y1 = a + jb - c - jd
    y2 = a - b + c - d
    y3 = a - jb - c + jd
    t_q   = (y_q + 2) >>> 2                               (17 bits)
    out_0 = sat16(t_0)
    out_q = sat16(rot(t_q, q * j * 1024 / s))             for q = 1 to 3

A radix-2 pass with stride 1 ends the transform. For each pair of positions
2j and 2j+1 holding a and b, it stores ``sat16((a + b + 1) >>> 1)`` and
``sat16((a - b + 1) >>> 1)``.

Position p = 512 k1 + 128 k2 + 32 k3 + 8 k4 + 2 k5 + k6 (k1 to k5 in 0 to 3,
k6 in 0 to 1) then holds z[m], with m = k1 + 4 k2 + 16 k3 + 64 k4 + 256 k5 +
1024 k6. The samples x[n] of the symbol (n = 0 to 4,095) are x[2m] = z[m].re
and x[2m+1] = z[m].im. Before rounding, x is the real inverse transform of the
Hermitian extension H of X, scaled by 1/4,096. Here H[k] = X[k] for active
tones k, H[k] = 0 for the other k below 2048 and for k = 2048, and
H[4096-k] = conj(H[k])::

    x[n] = (1/4096) * sum over k of H[k] * exp(+j*2*pi*k*n/4096)

7.6 Window, gain and saturation
-------------------------------

Stream index n of symbol k reads its main sample from position
i = (n + 3776) mod 4096, so 320 samples of cyclic prefix precede the symbol.
The first 16 samples overlap the cyclic suffix of symbol k-1, with the window
w[n] = floor(32768 * 0.5 * (1 - cos(pi * (n + 0.5) / 16)) + 0.5) for n = 0 to
15::

    n < 16:  v = (w[n] * main + (32768 - w[n]) * tail[n] + 16384) >>> 15
    n >= 16: v = main
    out = sat14((v * GAIN + 2048) >>> 12)

tail[n] is x[n] of symbol k-1 (n = 0 to 15), kept while that symbol streamed.
A symbol sent as zeros has main = 0 for every sample. Its first 16 samples
still carry the tail of the symbol before it, and the tail it leaves is zero.
The tail is also zero after a core reset. When a realignment ends a period
before stream index 336, the tail that the next symbol uses is not specified.

8 Resets
========

The chip has one reset pin and two soft resets in the CONTROL register. Their
effect on each domain is listed below.

============================ ==================================== ==================================== ====================================
Reset                        Resets                               Keeps                                Ports while asserted
============================ ==================================== ==================================== ====================================
``rst_n``                    Everything                           Coefficient banks and twiddle table  Outputs zero, forwarded clocks low,
                                                                                                       link words and ring frames ignored
Core soft reset (CONTROL[0]) Timer, superframe position and       Registers, band tables, STATUS,      Outputs zero, forwarded clocks low,
                             pending load, precoder (burst, run,  ring, link capture data,             link words dropped, strobe ignored,
                             holding registers), transform and    coefficient banks and twiddle        TWIDDLE reads 0 and writes are
                             buffer valid bits, streamer tail,    table, a passed band commit that     ignored
                             output registers, both sides of the  waits for its boundary, which
                             link FIFO, link capture control      applies from the first symbol after
                             bits                                 the release
Link soft reset (CONTROL[1]) Link capture, both sides of the link Everything else, including an open   Link words dropped
                             FIFO                                 burst or run in the precoder
============================ ==================================== ==================================== ====================================

A falling ``rst_n`` or core soft reset never starts, changes or cuts an access
to the coefficient banks or the twiddle table between two clock edges, so
their contents survive a reset at any moment. The line buffers hold only the
symbols in flight, and these resets drop them by clearing the transform and
buffer valid bits, so no symbol from before the reset is streamed.

No port accepts a transfer while the logic behind it is in reset. A link word
is accepted only when both sides of the FIFO have left reset, which happens
within 16 ``link_clk`` cycles after the reset ends (``rst_n`` rising, or the
soft-reset bit taking effect as 0). Words before that are dropped whole and
set no status bit. If ``link_clk`` is stopped, the link side stays in reset
until it runs again. The ring side leaves reset within three ``ring_clk``
cycles after ``rst_n`` rises, and then accepts the first frame that starts
after ``ring_frame`` has been sampled low.

After the core leaves reset the timer starts at a boundary, the first symbol
period streams zeros, and the outputs stay zero until data is streamed. The
core leaves reset at the second or third ``clk`` rising edge after ``rst_n``
rises or the core soft-reset bit takes effect as 0, and the cycle that follows
is symbol cycle 0. A ``sym_strobe`` that is high when it is first sampled, at
the end of symbol cycle 0, is not a rising edge. The strobe counts again at
its next rising edge after it has been sampled low. The first strobe realigns
the timer and sets ``strobe_realign`` unless it happens to fall inside the
window. If that realignment ends a symbol whose transform is still running,
``transform_late`` is set too. This can happen even after ``rst_n``, while
the band table is empty, because a symbol without active tones transforms
zeros (section 9).

A link reset loses the words held in the FIFO. A burst that was open continues
with the words that follow, so it completes with misplaced points or is
abandoned at the deadline. A run that was open also continues, and the framer
must start a new run with a header.

9 Requests that Meet
====================

The outcome of every case in which requests meet on one address or resource is
given below. Where it says the order is free, either order may occur and a
testbench must accept both.

============================================== ============================================================================
Case                                           Outcome
============================================== ============================================================================
Coefficient read and update write on one bank  They never share a cycle. The precoder's read goes first and the update
                                               waits in its line's holding register. A coefficient word that finds the
                                               register still full is dropped and sets ``update_overrun``, which the link
                                               rate cannot cause.
Update of a row that a burst uses              The tone uses the row as it is in its read cycle. A tone's rows are read when
                                               its line 0 point word reaches the precoder, so an update whose last payload
                                               word comes 16 or more words before that point word on the link is used, and
                                               one after the tone's fourth point word is not. In between the order is free.
Twiddle read by the engine and ring access     The engine goes first and the ring access waits for a free cycle, at most
                                               three cycles. A write during a transform applies from its write cycle, so
                                               that symbol can use both values.
Boundary with an unfinished transform          The streamer takes the buffer. The transform is abandoned,
                                               ``transform_late`` is set and the symbol is sent as zeros. A
                                               symbol without active tones, data or sync, runs its transform
                                               on zeros from symbol cycle 65, so a boundary that cuts it sets
                                               ``transform_late`` as well.
Burst open at symbol cycle 7,120               The burst is abandoned, also on a data symbol with active tones whose burst
                                               has not started. Its later words are dropped with ``point_drop`` up to the
                                               next boundary, ``burst_late`` is set and the symbol is sent as zeros. A
                                               burst whose last word reaches the precoder before cycle 7,120 is complete.
                                               A burst whose last word is at the pins by symbol cycle 7,100 is complete,
                                               and one whose last word arrives after 7,120 is abandoned. In between the
                                               outcome is free. An abandoned burst's symbol runs no transform, so an early
                                               boundary sets no ``transform_late`` for it.
Boundary with a burst still open               This happens only after a realignment, which ``strobe_realign`` reports. The
                                               burst ends without a status bit of its own and the symbol is sent as zeros.
Strobe inside the window (-4 <= d <= 4)        The timer is kept and no status bit is set.
Strobe outside the window                      The counter moves by -5 x round(d / 5) and ``strobe_realign`` is set. The
                                               symbol in progress ends 3 to 7 cycles after the detection and is handled as
                                               any early boundary.
SUPERFRAME write                               The symbol after the next boundary takes the value, and a later write before
                                               that boundary replaces it. For a write that reaches the core in the cycle
                                               before a boundary, the order is free. A write during a core reset is lost.
Band commit during a symbol                    The symbol in progress keeps its table in every unit. The committed table
                                               applies from the next boundary, both to the burst length and to pair
                                               combining. A later commit that passes before that boundary replaces it, and
                                               for a commit in the cycle before a boundary the order is free.
Point word outside a burst                     The word is dropped and ``point_drop`` is set. This covers words after the
                                               burst is complete or abandoned, on a sync symbol and with no active tone.
Run words during a burst                       The updates are written in the cycles between precoder reads.
Status event and W1C clear in one cycle        The bit stays set.
GAIN write                                     The new gain applies from a sample a few cycles after the write reaches the
                                               core. The lines need not switch at the same sample.
============================================== ============================================================================

10 Test Mode
============

In test mode (``test_mode`` = 1) the scan chains use link and output pins, as
the next table shows. The other output bits keep their functional value. Group
clocks replace ``link_clk``, ``ring_clk`` and the sample clock, so the tester
drives only ``clk``.

======= ======= ===================== ======================
Chain   Group   Scan in               Scan out
======= ======= ===================== ======================
0       0       ``link_data[0]``      ``out_data0[0]``
1       0       ``link_data[1]``      ``out_data0[1]``
2       1       ``link_data[2]``      ``out_data0[2]``
3       1       ``link_data[3]``      ``out_data0[3]``
4       2       ``link_data[4]``      ``out_data1[0]``
5       2       ``link_data[5]``      ``out_data1[1]``
6       3       ``link_data[6]``      ``out_data1[2]``
7       3       ``link_data[7]``      ``out_data1[3]``
======= ======= ===================== ======================

In shift (``scan_en`` = 1) the tester drives ``clk`` at 100 MHz and each group
shifts on every fourth pulse. The first pulse after ``scan_en`` rises reaches
group 0, and pulse 4i+g reaches group g, so each chain shifts at 25 MHz. A
pattern holds ``scan_en`` high for a multiple of four pulses. In capture
(``scan_en`` = 0) every ``clk`` pulse reaches all groups. The memories are
disabled in test mode, and the reset synchronizers are bypassed, so ``rst_n``
acts on the flip-flops directly. The link capture registers keep their value
in test mode, so the link pins reach no register in capture. Each scan input
reaches its chain through an AND gate with ``test_mode``, so in functional
mode the link pins drive no scan input.
