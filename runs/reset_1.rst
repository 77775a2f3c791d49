.. ---------------------------------------------------------------------------
.. reset_1.rst  reset-edge mends, flow R16 and sign-off S16
.. ---------------------------------------------------------------------------

=============================================
Run Record: Reset Edges, Runs R16 and S16
=============================================

1 Faults
========

Three faults lay at the edges of a reset, against the Oboe-VTX Interface
Specification, section 8, and the rule that no port accepts a transfer
while the logic behind it is in reset. They were found on the RTL of commit
871840f and mended in commit aeb923a.

.. table:: Reset-edge faults and their mends

   =====================  ==========================================  ==========================================
   Fault                  Cause                                       Mend
   =====================  ==========================================  ==========================================
   A strobe high across   ``u_strobe_sync`` and ``strobe_previous``   Both reset high (``sync_2ff`` gains
   a release of ``rst_n`` reset low, so a level held through the      ``RESET_VALUE``), so the strobe must be
   or the core soft       reset rose from 0 after the release and     sampled low after the release before a
   reset set              fired ``strobe_rise``                       rise counts
   ``strobe_realign``
   A ring frame high      ``rst_n`` left the decoder in the state of  ``frame_armed`` holds the decoder idle
   across ``rst_n`` was   a frame about to start, so the next edge    until ``ring_frame`` has been sampled low
   decoded as a frame     with ``ring_frame`` high was edge 0         after the reset
   A falling ``rst_n``    The registers behind the coefficient        Those registers are cleared at a clock
   could cut or corrupt   banks' and twiddle table's enables, write   edge from the synchronized reset, and the
   a kept row             enables, addresses and data were cleared    table's core-reset gate reads a
                          asynchronously, so the pins moved inside a  registered copy of the reset
                          cycle
   =====================  ==========================================  ==========================================

The third mend touches ``precoder`` (``rd_en``, ``rd_addr``),
``coef_update`` (``hold_valid``), ``fft_seq`` (``eng_tw_en``,
``eng_tw_addr``), ``regs`` (``tw_req``, ``tw_we``, ``tw_addr``,
``tw_wdata``) and ``twiddle_mem`` (``ring_busy``, ``core_running``). A
twiddle request still pending at a reset keeps ``config_clk`` running, so
its synchronous clear takes effect. A request made just before the reset
can still complete its access at the next edge, with its own address and
data, which is a whole write and not a corrupted one. The line buffers are
left as they were, since their contents are dropped by the valid bits at
every reset and never streamed again (Interface Specification, section 8).

Every synchronizer of the RTL was read for the same hazard. The others
carry toggles or reset releases whose two sides reset together, so a level
held across a reset is never an event. The link has no frame signal of its
own. A coefficient run opens only on a header word, so a run cut by a reset
is not taken up again, while the point words of a burst in progress at a
release open the first symbol's burst, as the Interface Specification,
section 3.2, defines. Such a burst is incomplete and is abandoned at symbol
cycle 7,120. That case is listed here and was not changed.

2 Checks
========

The testbench gained four phases at the end of existing runs, and the
project gained a structural check, because a zero-delay simulation cannot
show the third fault.

.. table:: New checks, on the RTL before and after the mend

   ==========================  ===========  ==============================  ==============================
   Check                       Where        871840f                         aeb923a
   ==========================  ===========  ==============================  ==============================
   Strobe rises just after     reset_chip,  STATUS 0x8, passes              STATUS 0x8, passes
   the release                 reset_core
   Strobe held across          reset_chip   STATUS 0x8, fails               STATUS 0, passes
   ``rst_n``
   Strobe held across the      reset_core   STATUS 0x8, fails               STATUS 0, passes
   core soft reset
   Ring frame held across      ring         CONTROL 3, GAIN 0xFFFF, clocks  CONTROL 0, GAIN 0x1000, clocks
   ``rst_n``                                stopped, fails                  run, passes
   ``check_memory_reset.py``   make         21 drivers with an              0 drivers, passes
                               signoff, CI  asynchronous clear, fails
   ==========================  ===========  ==============================  ==============================

``scripts/check_memory_reset.py`` elaborates the core with Yosys in the
functional mode (``test_mode`` and ``scan_en`` tied low), follows every
data, address, enable and mask pin of the four coefficient banks and the
twiddle table back through the combinational logic, and fails on a
register with an asynchronous clear, set or load, or on an input port. On
871840f it lists ``rd_en``, ``rd_addr`` and ``hold_valid`` at each bank and
nine drivers at the table, ``rst_core_n`` among them. A strobe check that
rises in the first cycles after a release was also tried against an RTL
copy that ignores strobes early in a symbol, and it failed there as it
should.

The mutant check on aeb923a (``--only mutants``, 4 threads) caught 27 of
30 and 16 of 20. Its new survivor 6 (``twiddle_mem.sv`` line 49,
``ring_skip`` stuck at 0) leaves a TWIDDLE request made inside a core soft
reset unacknowledged, which stalls the ring. A fifth phase at the end of
reset_core (commit f7930b6) reads and writes a TWIDDLE row inside the soft
reset, reads ID, then releases and reads the row's configured value. A
hand-applied copy of the mutant fails it.
