Design review
=============

The plan was reviewed against the requirements before design work began,
by working concrete cases through it and recomputing its budgets. A second
reading of the plan found five more cases (S1 to S5), and the Murphi models
and later work added the rows after them. Each row gives the failing case,
its severity, the fix, and the test or run that covers it. A cover marked
"open" has not yet run on the RTL; the known-issues list in the README
carries it. The top-level tests named here pass unless the row says
otherwise.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lone frame opened into an empty window never armed its timer, so
       one loss hung the destination. After a timeout the timer fired on
       every scan and the retry limit came in about 4 us.
     - high
     - The timer rules of the specification ("Window rules"), with the
       retry count cleared on base advance.
     - top tests ``r1_idle_loss`` and ``r1_busy_loss``; engine unit test
   * - R2
     - Interleaved half-word writes from two threads never paired, and a
       lone half zeroed its partner in the SECDED word. A descriptor written
       high word first allocated slots from a stale count.
     - high
     - Byte enables cross with each write, the pool merges a lone half by
       read-modify-write, and slots are allocated per segment on first
       write with the count checked at the doorbell.
     - top test ``r2_halves``; pool and host unit tests
   * - R3
     - A credit read answered in ``clk_host`` overtook a descriptor still in
       the crossing FIFO. A Gray count that moved by 16 at once was sampled
       wrongly. Clearing a completion latch lost a completion.
     - high
     - The host counts its own slots against a freed-slot counter that moves
       by at most one per core cycle, and the completion interrupt is
       producer not equal to consumer in ``clk_host``.
     - top tests ``r3_credit_read`` and ``r3_irq_clear``; host unit test
   * - R4
     - Six-bit indices on a 64-entry ring could not tell full from empty.
     - medium
     - Indices modulo 256 on a 128-entry ring, and a phase bit.
     - top test ``r4_full_ring``; ring unit test
   * - R5
     - Four segments of one descriptor in one frame decremented one count on
       consecutive cycles, and the read-modify-write lost updates.
     - medium
     - The retire walker sends one record per descriptor per frame, and the
       ring stalls or forwards a repeated entry.
     - pipeline model; top test ``r5_four_segment``; ring unit test
   * - R6
     - A flush raced an ack in stage 1 and the retire walker, and freed 80
       slots twice.
     - high
     - The flush is an event in the same pipeline and drains stages, walkers
       and queues before it fails frames through the retire walker.
     - pipeline model; top test ``r6_link_loss``; engine unit test
   * - R7
     - After a reboot the card sent an epoch or sequence the far end did not
       expect, and the port went silent.
     - high
     - A 16-bit epoch that no reset clears, a sync per destination after
       every port-up whose sync-marked answer gates data, and acks outside
       the window dropped and counted.
     - protocol model; top tests ``reset_core`` and
       ``model_stale_far_end.script``
   * - R8
     - A reset of one side of a crossing replayed stale FIFO entries, and a
       core reset zeroed the producer index under the host's consumer.
     - high
     - Both sides of every crossing reset together; the core reset is sticky
       and interrupting and resets the host's copies.
     - top tests ``reset_host``, ``reset_core`` and ``reset_port``; host
       unit tests ``host_reset`` and ``core_reset``; MAC unit test, phases
       ``tx_reset``, ``core_reset`` and ``rx_reset`` (one side of each FIFO
       reset in mid-frame)
   * - R9
     - A refused descriptor kept its slot map, a host reset leaked slots, and
       a flush freed slots of an entry being filled.
     - high
     - Per-segment allocation, valid bits cleared on free, writes to
       card-owned entries dropped, host reset releasing unsubmitted entries
       (see S5), and a flush that frees only submitted entries.
     - top tests ``r9_owned_writes``, ``r9_credit_overrun`` and
       ``r9_flush_fill``; ring unit test
   * - R10
     - A double-bit error found after cut-through started left with a good
       FCS.
     - medium
     - An end marker with abort in the TX FIFO, an inverted FCS, and the
       frame's segments failed with pool error and never replayed.
     - top test ``r10_ecc``; builder and MAC unit tests
   * - R11
     - A pulled cable left RXC running, and the PHY's link-fail time can far
       exceed 1 ms.
     - high
     - Keepalives every 50 us from the far end and a port-down after 500 us
       without a valid frame.
     - top test ``r6_link_loss`` (silent link and stopped receive clock);
       specification budget
   * - R12
     - One-segment messages with 16-byte descriptors and an index read per
       message needed more bus transfers than 70 % efficiency gives.
     - medium
     - 8-byte descriptors and a completion phase bit. The registered bus
       gives the completion read three wait states, 71 cycles per message
       against the 71.7 available (specification, "Budgets").
     - top test ``r12_bus_rate`` (2.038 Gb/s at 70 %); reference model
       timed run
   * - R13
     - A 92-bit crossing FIFO entry does not fit two block RAMs.
     - medium
     - Three block RAMs. The entry as built is 95 bits, still three blocks.
     - synthesis report
   * - R14
     - A 64-bit write does not fit one block RAM port, and an ack entry is
       wider than 36 bits.
     - medium
     - The builder writes 36 bits per core cycle, and an ack takes two
       36-bit words.
     - top test ``r14_line_rate``; MAC unit test
   * - R15
     - With 64 entries of one-segment messages, a lost frame idled a port
       once the timeout passed 84 us.
     - medium
     - 128 entries, a 100 us default timeout, and the ring span derived
       against timeout plus two round trips.
     - reference model timed run

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A busy retire walker let the packer reuse a frame-table entry before
       the walker had read the old frame's references, so the wrong slots
       were freed and a descriptor never completed.
     - high
     - A frame may open only while ``next - retired < 32``, where
       ``retired`` trails the base until the walker has read each entry.
     - pipeline model; engine unit test; ``model_retire_before_reuse.script``
   * - S2
     - A destination that never answered its sync kept entry 0 from
       completing, and the whole ring stopped behind it.
     - high
     - The retry limit applies to syncs. After it the destination is
       unreachable, its queued and later segments fail with retries
       exhausted, and slow syncs continue until one is answered.
     - protocol model; ring unit test; ``model_silent_destination.script``
   * - S3
     - A destination's retry timer ran while its replay waited behind
       another destination's, so it failed before its replay was sent, and
       the freed slots were reused while the builder still read them.
     - high
     - The timer restarts when the builder takes the frame at base, queued
       replays are cancelled on exhaustion, and the walker never frees a
       slot of the frame being built.
     - pipeline model; engine unit test;
       ``model_exhaustion_during_replay.script``
   * - S4
     - A core reset repeated an epoch, and a stale keepalive of the old
       session passed as the answer to the new sync.
     - high
     - Only a sync-marked ack opens a destination, and the epoch register is
       not cleared by any reset.
     - protocol model; ``model_stale_sync_answer.script`` and
       ``model_stale_far_end.script``
   * - S5
     - A host reset left the slots of entries being filled allocated, and
       their slot maps valid.
     - high
     - A host reset frees the slots of every unsubmitted entry and clears
       their valid bits before the bus accepts a write.
     - pipeline model; ring unit test; ``model_host_reset_filling.script``

Found by the models and in later work
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The retry count was kept after the retry limit gave frames up, so the
       next lost frame failed at its first timeout with no replay.
     - high
     - The retry count is cleared when the base moves through a give-up too.
     - protocol model; ``model_retry_after_failure.script``
   * - M2
     - A new frame waiting behind replays was replayed, acked and retired,
       and its stale request then read a freed slot.
     - high
     - The builder takes a frame only while it is still between base and
       next - 1.
     - pipeline model; ``model_new_frame_handoff.script``
   * - M3
     - The packer opened a second frame while the builder still held the
       first, overrunning the new-frame request.
     - medium
     - One new frame at a time between packer and builder.
     - pipeline model; ``model_replayed_before_first_send.script``
   * - M4
     - An ack restarted a timer held for a queued replay, which queued a
       second replay job for the destination.
     - medium
     - An ack does not restart a held timer; it is released when the builder
       takes the base frame or the job ends.
     - pipeline model; ``model_timer_held_for_replay.script``
   * - M5
     - A host read of a completion entry in the core cycle that wrote it
       could return a word of old and new bits, so the new phase bit with
       the old status, from the block RAM written on ``clk_core`` and read
       on ``host_clk``. The host cannot tell such a word from a good one.
     - high
     - The rings' completion writes cross through a 16-entry FIFO, and the
       completion RAM is written and read on ``host_clk``. The producer
       index moves at the edge that writes its entry, and a read sampled at
       that edge takes the written word through a bypass. The host side
       zeroes all 512 entries after every reset before the bus opens.
     - top test ``torn_completion`` (300 completions polled while written,
       core writes at 8 or more of 10 host_clk phases, with a bench model
       that tears a colliding read); host unit test ``torn_reads``
   * - M6
     - None found in the host deskew PLL. Cases tried: lock lost in the
       middle of a read. ``host_rst_n`` falls with the lock, the bus state
       returns to idle with ``host_ready`` low, and the read, still
       presented, is answered after the release with the delays of an
       access in the first cycle after a host reset. Lock not yet reached at
       power-up holds the host side in
       reset in the same way. The settings give a 600 MHz VCO, inside the
       device's 400 to 800 MHz, and zero phase (``CLKOP_CPHASE`` 5 with
       ``CLKOP_DIV`` 6). Note that a lost lock is a full host reset, so
       every port flushes.
     - none
     - None needed.
     - host unit tests ``host_clock`` and ``host_reset``; top test
       ``reset_host``; release record (netlist smoke test with the host PLL
       model)
   * - M7
     - None found in the hold-off of accesses to logic in reset. Cases
       tried: a core register read issued in a core reset of 10 ms waits with
       ``host_ready`` low for the whole reset, one core cycle and three host
       cycles, then crosses and returns the register's value after the reset.
       The specification sets no limit on such a wait. A write held through
       a core reset and then through a host reset in the cleanup keeps
       ``host_reset_core`` set. A port already done stays done with a clean
       ring, because no write was taken meanwhile, and the write lands once
       after all four ports are done. A core read caught in the crossing
       goes back from ``BUS_READ_CORE`` to ``BUS_READ_FIRST`` on
       ``fifo_wr_in_reset``, and ``read_fresh`` drops any answer to the lost
       request. A status read in a core reset answers at the fourth edge.
     - none
     - None needed.
     - top tests ``reset_core``, ``reset_core_release`` and ``reset_host``;
       host unit tests ``core_reset`` and ``host_reset``; host run record
   * - M8
     - None found in the limit of two frames between the builder's take and
       the MAC's end of frame. Cases tried: a frame aborted by the MAC ends
       its count like any other, because ``mac_tx`` raises ``frame_done``
       together with ``abort_done``. A TX reset with two frames counted
       clears the count through ``tx_line_reset``. Both counts of the
       end-of-frame crossing are cleared through the FIFO's reset requests,
       so no end from before the reset arrives after it, and one that found
       the count at zero would be ignored.
     - none
     - None needed.
     - engine unit test "two frames at most between take and end of
       transmission, across a transmit reset"; top tests ``r1_busy_loss``,
       ``r14_line_rate`` and ``tx_reset_mid_frame``
   * - M9
     - None found in a stopped ``clk_tx`` taking every port down. Cases
       tried: ``clk_tx`` stops while a port is up. ``tx_stop_osc`` is set at
       the oscillator edge at which ``tx_good_osc`` falls, port control sees
       the low (40 ns at least) through ``tx_good_core``, flushes and goes
       down, and the stop clears only once the port's ``tx_hold`` is seen in
       ``clk_osc``, so the TX reset never ends inside a frame. A stop of one
       oscillator cycle on a port that is down within its 100 us leaves the
       port down, because ``tx_hold`` is already high. On a port down for
       longer and waiting for its enable, ``tx_release`` falls with
       ``tx_good_core``, so ``tx_hold`` rises and covers the stop.
     - none
     - None needed.
     - top tests ``tx_clock_stop``, ``synth_lock_loss`` and
       ``tx_reset_mid_frame``; MAC unit test, phase ``tx_reset``; board unit
       bench
   * - M10
     - An idle port's doorbell behind another port's checks misses 2 us.
       Port 0 is rung for three one-segment entries and the host goes on at
       the full bus rate with the next messages for port 0, then rings port
       1, which is idle. For each entry, port 0's doorbell processing holds
       ``read_hold`` for its 16 slot-map checks, and the command path takes
       no command in those cycles and in the packer's gathers, so it takes
       at most 7 commands in each entry's 23 cycles. The host adds two
       entries every three core cycles, and about 8 of port 0's writes pile
       up per entry. The dispatcher hands entries over in bus order, so port
       1's doorbell leaves the crossing only after the 25 or so ahead of it,
       at least 25 core cycles (0.33 us) later than on a quiet bus, and its
       first preamble byte comes about 2.07 us after the doorbell. The
       alternating rule that ``read_hold`` replaced let the command path
       take every other check cycle and failed the same case from five
       entries. The shared crossing had the fault before, and the change
       brings it down from five entries to three.
     - medium
     - Fixed. Doorbell processing checks an entry against a valid summary
       per entry (valid slot-map words and highest valid segment plus one,
       kept in LUT RAM from the slot map's writes) instead of reading its
       16 slot-map words, so it no longer holds the command path. A busy
       port then takes its writes as fast as the bus brings them, and the
       bound for other traffic is derived in the specification ("Host
       bus"). Messages shorter than 96 bytes, rung one by one at the full
       bus rate, cost a port more cycles than the bus takes to send them,
       so a burst of them held an idle port's doorbell past 2 us in the
       shared crossing. Each port now has its own host queue (C3 below),
       so such a burst builds a backlog only in its own port's queue.
     - top test ``cross_latency`` (passes: 1.50 to 1.52 us with 1 to 8
       entries rung on port 0, with and without the 264 writes behind
       them, was 2.08, 2.29 and 3.08 us with 3, 4 and 8); ``latency``
       worst 1.566 us over 48 doorbells (was 1.794 us); top test
       ``cross_latency_short`` (passes with the per-port queues: 1.518 to
       1.530 us behind 8, 32 and 100 one-byte messages and 32 of 64 bytes,
       was 2.014, 3.620, 8.546 and 1.884 us with the shared crossing)
   * - M11
     - None found in the core reset copies. Cases tried: each copy and
       ``core_rst`` are set by ``core_rst_early`` and load
       ``!core_hold_count[4]`` at the same ``clk_core`` edge, so no cycle
       has them differ. ``core_rst_host`` is released one core cycle later
       on purpose and only delays ``core_down`` and the crossing's read side
       by that cycle. ``keep`` stops synthesis from merging the copies, and
       the routing record of 81fd930 no longer has the core reset on any
       seed's worst path. Each port, and the ring and window engine inside
       it, now takes a further kept copy per unit, released one cycle after
       ``core_rst`` and all at the same edge within a port.
     - none
     - None needed.
     - every top test of the short set (all run on the copies), including
       ``reset_core`` and ``reset_core_release``; four-state run of the
       release record; routing record of 5b4ea80, in which no reset net is
       on a seed's worst path. No bench compares the copies with
       ``core_rst`` cycle by cycle.
   * - M12
     - A flush whose sweep started in the cycle of its request issued a
       destination's flush event in the same cycle as the engine took the
       packer's offer for it, because the engine's ready is a register and
       still high then. The open reached stage 4 after the flush event, its
       frame stayed in the window, and the flush never completed.
     - high
     - The engine waits a cycle in ``FLUSH_WAIT_OPEN`` and then until the
       open it took has passed the pipeline, before the flush events. The
       RTL already did so; the pipeline model found the case when its
       handshake was brought to the RTL's.
     - pipeline model (planted as ``fault-flush-same-cycle``); ring unit
       test "open taken in the first cycle of a flush";
       ``model_open_at_flush.script`` (does not aim at the cycle)
   * - M13
     - None found in the registered open handshake and the line limit.
       Cases tried: an offer taken in the first cycle of a flush, a take
       with the window full one cycle earlier, an end of frame arriving
       after the line reset, an expiry finding no frame sent. Note that in
       the cycle after a take the engine's ``open_space`` still belongs to
       the destination held before, so there the packer's
       ``dest_can_open`` is the only window check. With the packer's check
       removed the model found no failure, because at its size no
       destination has more segments queued than its window holds.
     - none
     - None needed.
     - pipeline model, configurations pipeline-lossy, pipeline-timer and
       pipeline-line; engine unit test of the line limit
   * - M14
     - ``LOCAL_MAC``, ``PEER_MAC``, ``NODE_IDS`` and ``EPOCH`` written while
       a port was up reached its builder and ack parser at once, so frames
       in flight and acks crossing from ``clk_rx`` were judged against a
       mix of old and new values.
     - medium
     - The core registers send these settings to a port only while it is
       down and cannot come up before they arrive, and hold a write made at
       any other time until then. A read returns the value written.
     - top test ``settings``; host unit test ``held_settings``
   * - M15
     - A stopped ``clk_tx`` with the synthesizer locked took every port
       down but raised no interrupt cause of its own.
     - low
     - ``IRQ_STATUS`` bit 10, transmit clock stopped (sticky).
     - top tests ``irq_tx_clock`` and ``interrupts``; host unit test
   * - M16
     - The TX FIFO used a hand-made PDPW16KD with its output register, and
       Yosys's mapping of the inferred block RAMs and nextpnr's handling of
       PDPW16KD read the low half of a word from opposite ports.
     - high
     - Every block RAM is inferred as DP16KD, with the read register in
       the fabric where a fast read clock needs it.
     - MAC unit test ``ram`` (each configuration maps to one DP16KD and
       its netlist matches a reference memory); netlist smoke test of the
       release record
   * - M17
     - The reference model and the RTL disagreed on whether an ack of
       another class restarts the 500 us silence count and on where frames
       that fail the parser's checks are counted.
     - low
     - Specification ("Port down and flush", "Counters"): any ack the
       parser passes restarts the count before the class check drops it,
       and a parser reject counts in ``RX_FRAMES`` alone. The model follows
       the RTL.
     - top test ``ack_class``; reference model unit tests
       ``card_parser_rejects`` and ``card_other_class_keeps_link``
   * - C3
     - With one shared crossing, or with per-port queues and
       ``host_ready`` falling on any queue, a port whose command path
       refuses commands holds every port. Port 0 goes down on a PHY
       interrupt while the host goes on writing 256-byte messages to it;
       if the ring refused commands for the flush (about 70 us), port 0's
       queue would fill in about 10 us and a port-1 doorbell would be taken
       about 60 us late. A burst of 128 one-byte messages rung one by one
       builds about 224 entries of backlog, so a queue shallower than about
       233 entries would do the same.
     - high
     - Specification ("Host bus", "Queue depths", "Doorbell latency behind
       other ports"): one 512-entry queue per port and a 16-entry register
       queue, each port's dispatcher feeding only its own ring. The ring's
       command path depends on neither the link nor the flush, so it takes
       commands while the port is down or flushing and a doorbell then
       completes its entries with link down; every other refusal lasts a
       few cycles. ``host_ready`` falls with 9 or fewer entries free in any
       queue, which no stream of messages reaches (a stream of unpaired
       halves at the full bus rate does).
     - top tests ``queue_port_down`` (port 1 rung 1, 20 and 50 us after
       port 0 went down ten messages into a 110-message stream: first
       frames 1.530, 1.514 and 1.514 us after the doorbells, all 110 port-0
       messages complete with link down; the test also passes on the
       shared crossing, whose ring already took commands during the flush,
       so it guards the rule rather than telling the two apart),
       ``queue_lone_halves`` (port 1's first frames 1.450 to 1.564 us
       behind 6,866 writes to port 0 at the full bus rate, 6,656 of them
       lone halves; 11.5 to 12.6 us on the shared crossing) and
       ``cross_latency_short``; host unit test ``backpressure`` (port 0's
       queue at 505 of 512 entries, no overflow)
   * - C4
     - The read-ordering counts hang the bus after a core reset. The host
       writes 40 entries to port 2, 10 still wait, and a ``SCRATCH`` read
       carries the counts (0, 0, 40, 0). A core reset discards the 10
       writes, the held read is sent again and waits for writes that never
       come, and a read in the first cycle after the reset hangs the same
       way.
     - high
     - Specification ("Host bus"): the push counts and the handed counts
       are cleared with their queues' write and read sides, either reset
       resets all five queues, and a read that a reset discarded is pushed
       again with the counts of that moment.
     - top tests ``queue_core_reset_read`` (a ``TIMEOUT`` read held behind
       100 one-byte messages over a core reset answers once, 0.3 us after
       the release, with the reset value, and the ``SCRATCH`` write behind
       it lands once; a read sampled 8.0 ns after a second reset's release
       answers once) and ``queue_resets`` (core, host and port resets with
       every queue busy, a port-1 data write at the first edge after each
       completes once), ``queue_read_order`` (``TAIL`` and
       ``WRITES_DROPPED`` read right behind writes to all four ports see
       every one, 8 of 8 rounds); host unit tests ``core_reset`` and
       ``host_reset``
   * - M18
     - A core reset alone, after an odd number of ``clk_tx`` stops since the
       board reset, raised ``IRQ_STATUS`` bit 10 beside bit 8 and gave an
       early 1 us tick, because ``sync_pulse`` compared the source's toggle,
       left set, with its destination's reset value.
     - medium
     - For three cycles after its own reset the destination of
       ``sync_pulse`` takes the source's toggle as its starting value and
       gives no pulse (clock and reset plan, crossing tables).
     - top test ``core_reset_tx_stopped``; unit test ``tb_sync_pulse``
   * - M19
     - A core reset within about 80 ns of an MDIO write request, after the
       engine's synchronizer had caught it, cleared the held fields, and
       the engine wrote zero to register 0 of PHY address 0.
     - high
     - The held MDIO fields have no reset, so a caught request runs as
       the host asked.
     - board controller unit test, the MDIO sweep (41 lock losses from 0
       to 200 ns after a write request, 15 of them in the window)
   * - M20
     - Synthesis made ROMs of three of the host slave's index tables and
       moved the address registers behind them, so A[7:2] reached decode
       registers from the pins through three LUTs, over the host bus
       budget on two of four routed seeds.
     - medium
     - The tables are read as an AND-OR over the decoded index, and
       every routed seed of ``make pnr`` measures the nine fabric-sampled
       address bits against the budget (host bus timing, "Budget").
     - ``scripts/check_host_pins.py`` on every seed; runs/pnr-0296023
       (fails on seeds 2 and 3) and runs/pnr-7d9f297 (passes on all four)
