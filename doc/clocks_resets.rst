Clocks and resets
=================

The card runs on five kinds of clock. A free-running 25 MHz oscillator
drives the management logic in ``board_ctrl`` and, through the upper-left
PLL, the 75 MHz core clock. The host brings its own 100 MHz bus clock,
which passes a deskew PLL in the lower-right corner. The board's
synthesizer makes the 125 MHz transmit clock, and each PHY returns its own
125 MHz receive clock. No clock is made in logic: slow outputs such as MDC
and the synthesizer's serial clock are registers in the 25 MHz domain, and
slow logic runs on clock enables.

Clocks
------

============= ===================== ============== ========= ==================================
Clock         Source                Pin or cell    Frequency Drives
============= ===================== ============== ========= ==================================
clk_osc       oscillator            A2             25 MHz    reset sequencer, loader, clock
                                                             watchdogs, 1 us tick, PHY reset,
                                                             MDIO, core PLL reference
clk_core      ``core_pll`` in       EHXPLLL (ULC)  75 MHz    host write path after the crossing,
              ``board_ctrl``                                 rings, pools, packers, window
                                                             engines, port control, registers
host_clk      host bus, through     W25, EHXPLLL   100 MHz   host slave, completion ring reads
              ``host_clock``        (LR)
clk_tx        synthesizer           A12            125 MHz   four TX MACs
              (``synth_clk``)
clk_rx[p]     PHY p (``rgmii_rxc``) K4, N6, H3, H2 125 MHz   RX MAC and ack parser of port p
============= ===================== ============== ========= ==================================

The core PLL multiplies the oscillator by 3 with CLKOP as feedback
(CLKI_DIV 1, CLKFB_DIV 3, CLKOP_DIV 8, so the VCO runs at 600 MHz). Each
receive clock has its PHY's own phase and a frequency within the PHY's
tolerance of 125 MHz, so the four are unrelated to each other and to
clk_tx.

The host PLL (``host_clock``, instance ``host_deskew`` in ``outbox_top``)
takes the pin clock on W25 and gives it back at the same frequency
(CLKI_DIV 1, CLKFB_DIV 1, CLKOP_DIV 6, VCO 600 MHz). Its feedback is the
clock net itself, so the delay of the clock tree falls inside the loop and
the bus registers see the clock at the phase of the pin. The host bus
timing document gives the budget that needs it. nextpnr places the PLL on
the lower-right corner (``X124/Y94/EHXPLL_LR``). In the RTL the clock
behind the PLL is the net ``clk_host``, and these documents call its
domain host_clk. In simulation the bus runs on the pin clock and takes only
the lock from the PLL model, because the model starts CLKOP half a period
after CLKI.

Every clock has a FREQUENCY in ``constraints/outbox.lpf``, clk_core as the
net ``clk_core``, and nextpnr derives the host PLL's output from the 100
MHz of the ``host_clk`` pin. nextpnr times each domain on its own and
reports the paths between domains without failing on them. It has no
false-path or multicycle constraint (set_false_path does nothing), so the
crossings below are safe by construction and their routed delays are
checked against the bounds in the crossing table.

Slow rates made from clk_osc:

================= ============================= =======================
Signal            Made as                       Rate
================= ============================= =======================
tick_1us          clk_osc / 25, crossed to core 1 MHz, one core cycle
synth_sclk        4 clk_osc cycles per bit      6.25 MHz
mdc               10 clk_osc cycles per bit     2.5 MHz, only in frames
heartbeat LED     500,000 ticks per half period 1 Hz
================= ============================= =======================

Resets
------

Every reset is active high, asserted asynchronously and released on the
edge of its own clock through a ``sync_reset`` chain of three flip-flops.
The last of them is one register per copy (``COPIES``), and every copy is
released on the same edge, so that each can be placed by the logic it
resets.

=================== ========== ========================================= ===============================
Reset               Domain     Asserted by                               Released
=================== ========== ========================================= ===============================
osc_rst (internal)  clk_osc    board_rst_n low                           third clk_osc edge after
                                                                         board_rst_n rises
core_rst            clk_core   osc_rst, or the core PLL unlocked         20th clk_core edge after lock
                                                                         (3 to synchronize, 17 held)
tx_rst[p]           clk_tx     core_rst, port_tx_hold[p], synthesizer    third clk_tx edge after the
                               not loaded or not locked, clk_tx dead;    last cause goes
                               the last two keep it asserted until
                               port_tx_hold[p] has been seen in clk_osc
rx_rst[p]           clk_rx[p]  core_rst, port_rx_hold[p], clk_rx[p] dead third clk_rx[p] edge after the
                                                                         last cause goes
heartbeat dividers  clk_tx,    osc_rst only                              third edge of their own clock
                    clk_rx[p]
phy_rst_n[3:0]      pins       osc_rst                                   250,000 clk_osc cycles (10 ms)
                                                                         after osc_rst ends
host_rst            host_clk   host_rst_n low, or the host PLL unlocked  third host_clk edge after both
                                                                         causes go (``host_reset_sync``)
host_rst_at_core    clk_core   the same                                  third clk_core edge after both
                                                                         causes go
                                                                         (``host_reset_at_core_sync``)
host_reset_core     clk_core   host_rst_at_core or core_rst; the ports'  once every port has dropped and
(cleanup)                      reset cleanup                             raised host_reset_done
copies_rst          host_clk   host_rst, the core seen in reset, or the  third host_clk edge after the
                               cleanup in progress                       last cause goes
=================== ========== ========================================= ===============================

The TX and RX reset requests are ORs of registers in clk_core (the port's
hold, set asynchronously by core_rst) and clk_osc. For the RX side the
clk_osc term is the receive clock's alive status. For the TX side it is a
stop register per port (``tx_stop_osc``), set while the synthesizer is not
loaded and locked or clk_tx is dead, and cleared only once that port's
hold has been seen in clk_osc (``tx_hold_sync``). A TX reset caused by a
lost lock or a stopped clk_tx therefore ends only after port control has
held the port down. Neither request needs an edge of the clock it resets,
so a port whose clock has stopped is held in reset all the same. The
heartbeat dividers that the watchdogs sample are reset only from osc_rst,
never from the watchdog's verdict, so a clock that returns is always seen
again.

Power-on
~~~~~~~~

After board_rst_n rises, osc_rst ends within three oscillator cycles and
the PLL leaves reset. When the PLL reports lock, core_rst ends 20 core
cycles later, which the testbench measures. Each port, the host slave and
the core registers take their own copy of core_rst (``core_rst_copy`` in
``board_ctrl``), a kept flip-flop with the same set and the same input as
core_rst, so every copy equals core_rst in every cycle and the release
reaches each unit from a register the placer can put beside it. Inside a
port, ``outbox_port`` takes one more kept copy per unit (port control, ring,
pool, window engine, builder, and the core sides of the MAC and the ack
parser), and the ring and the window engine take a copy per sub-unit, so
each copy drives only the control state beside it. Each copy adds one core
cycle to the release, the same for every unit of a port. Data and pipeline
payload registers have no reset. The loader waits 1 ms for the
synthesizer to power up and then writes its seven-word image, 137 clk_osc
cycles (5.5 us) per word, about 38 us in all. It then waits for the
synthesizer's lock-detect to stay high for 100 us and raises
``synth_locked_core``. If lock does not come within 10 ms of the end of
the image, it writes the image again. The PHYs leave reset 10 ms after
osc_rst. Once a port has been down for 100 us, port control drops its TX
hold as soon as the transmit clock is good (``tx_good_core``). The port
comes up no sooner than 32 core cycles later, once it is enabled, its
receive clock is alive and its PHY interrupt is clear, and drops its RX
hold then.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

Each domain can be reset while the others run. The table gives what each
reset clears and what the domains around it see. The specification
("Reset of one clock domain alone") gives the card's behaviour in full,
and the interface document gives what the host bus does meanwhile.

============= ================================ ===========================================
Reset         Clears                           Seen by the other domains
============= ================================ ===========================================
board         the clk_osc logic, the core PLL  everything below follows, because the PLL
              (its RST input) and the PHYs     loses lock; the host side sees a core reset
core          every clk_core register: port    the host side holds off accesses, sets its
              settings, counters, rings,       sticky bit and resets its copies; all TX and
              pools, engines                   RX resets assert; clk_osc carries on
host          the host side of the slave and   every port goes down, flushes and cleans its
(or host PLL  both sides of the five host      ring; settings, counters and epochs stay
unlocked)     queues
port TX       one port's TX MAC and both       the builder's words are discarded until the
              sides of its TX FIFO             FIFO's write side leaves reset
port RX       one port's RX MAC, ack parser    no acks reach the engine; the receiver waits
              and both sides of its ack FIFO   for an idle line after the reset ends
============= ================================ ===========================================

A core reset reaches the host queues' read sides and a host reset their
write sides, and each queue passes its reset to the other side, so either
reset empties all five queues. The host side holds every queue in reset
while any one is, and the push counts that a register access carries are
cleared with the write sides and the handed counts with the read sides, so
an access taken after the reset waits only for port writes taken after it.

A host reset comes from ``host_rst_n`` or from a loss of lock of the host
PLL, whichever comes first, and is released only when both are good. It
resets the host side at once, and its copy on the core side
(``host_rst_at_core``) starts the ports' cleanup: every port goes down and
flushes, each ring frees the slots of its unsubmitted entries and zeroes
its completion entries, and ``host_reset_core`` stays high until every
port has finished. A core reset starts the same cleanup once the core is
back. The host copies of the producer indices and freed-slot counts are
held in reset (``copies_rst``) until the cleanup has ended, and the bus
takes writes again four host cycles after that, once the copies have
settled.

A board reset restarts everything above, including the PHY reset and a
full load of the synthesizer. An unlocked core PLL resets only the core
side of ``board_ctrl``: the status synchronizers read not-alive and
not-locked until their sources cross again, the LEDs go dark and every TX
and RX reset asserts through the hold registers. The 25 MHz side carries
on. A load in progress completes, and an MDIO frame in flight runs to its
end, with ``mdio_busy`` high from the reset until the engine is idle, so
its result is never taken for a later request.

The 1 us tick and the transmit-clock-stopped event cross in toggles
(``sync_pulse``) whose source is reset by osc_rst and whose destination is
reset by core_rst. For three core cycles after core_rst ends the
destination gives no pulse, and it takes the toggle that it samples at the
first of them as its starting value, so a toggle left set by earlier ticks
or stops is never taken for a new event. An event that reaches it during
the reset or at that first edge is lost. The first tick after a core
reset may therefore be missed, never early, and a transmit clock that
stops meanwhile sets no ``IRQ_STATUS`` bit 10, although port control still
sees it through ``tx_good_core``. A reset of the source clears its toggle,
which is safe only because osc_rst resets the core as well.

A lost synthesizer lock (low for 1 us) or a stopped transmit clock asserts
all four TX resets. A stopped receive clock asserts only its own port's RX
reset. Port control takes a port down on a lost lock or a stopped transmit
clock, both seen through ``tx_good_core``, and on a stopped receive clock.
A TX reset started by a lost lock or a stopped transmit clock ends only
after the port has been held down.

Return after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset the card takes writes again, and ``GLOBAL_STATUS`` bit 2
rises, about 10,250 core cycles and 512 host cycles (142 us) after
core_rst falls. Almost all of it is the rings' two passes over their slot
maps. The table follows one core reset in the top-level test
``reset_core_timing``, which loses the PLL lock for 2 us with all four
ports carrying traffic. Cycles are counted from the core edge at which
core_rst falls, and each port step is the time of the last port.

=================================================== ============ ========== =============================================
Step                                                Core cycles  Time       What sets it
=================================================== ============ ========== =============================================
core PLL locked again                               -20          -0.27 us   the PLL model's lock time, then the hold
core_rst falls                                      0            0          the 20th core edge after lock
host side sees the core (``core_down`` falls)       3            0.04 us    ``core_rst_host``, three host_clk flops
pools' free lists refilled                          193          2.57 us    192 slots, one per cycle
rings' slot-map sweep done (``MODE_INIT``)          2,051        27.35 us   2,048 words, one per cycle, behind the
                                                                            ring's reset copies
rings start the cleanup walk (``MODE_CLEAN``)       2,053        27.37 us   ``host_reset_core`` is still high from the
                                                                            reset, so the ring cleans up as after a host
                                                                            reset
cleanup walk done                                   10,248       136.63 us  2,048 words, four cycles each
``host_reset_core`` falls                           10,249       136.64 us  every port's ``host_reset_done``
host copies out of reset (``copies_rst`` falls)     10,252       136.69 us  ``cleanup_sync`` and ``copies_reset_sync``,
                                                                            three host cycles
completion memory zeroed, core ready                10,252 + 512 141.81 us  ``host_completions`` writes 512 entries, one
                                                    host cycles             per host cycle
=================================================== ============ ========== =============================================

The walk takes four cycles per word, not three. It reads each word through
the slot map's shared read port, whose turn register grants the request
one cycle after it is raised, then waits two cycles for the word. The
figure of 8,200 core cycles that the documents gave before counted three
cycles per word (6,150 for the walk), as the walk took before its read
request moved to a registered turn, and the 111 us of an earlier
four-state run fits that figure.
The four-state run of the release measured 144 us from the first
``GLOBAL_STATUS`` read that showed the core not ready. That read came right
after the lock returned, about 1.2 us before core_rst fell (24 oscillator
cycles to lock and the 20-cycle hold), and the run polls every 2 us, so
141.8 us after the release is 143 to 145 us on its scale.

After a core reset the cleanup walk finds every word already cleared by
the sweep and frees nothing, so its 8,195 cycles (109 us) are not needed.
A ring that skipped the walk after a core reset would be ready about 2,060
core cycles and 512 host cycles (33 us) after the release. The ring does
not do this, and the figures above are those of the RTL as it is.

``reset_core_timing`` fails if core ready comes more than 144 us (the
figure above plus 2 us for clock phase and a few cycles of pipeline) after
core_rst falls. It also measures a host reset with every port up and idle,
whose cleanup is the same walk behind each port's flush. That took
114.7 us from the rise of ``host_rst_n``, about 8,200 core cycles and 512
host cycles as the interface document states, and the test fails above
117 us. Seeds 1 and 2 gave 141.81 us and 114.65 to 114.66 us. With the
figures that the documents gave before (115 us and 87 us), both checks
fail.

Clock watchdogs
~~~~~~~~~~~~~~~

Each watched clock toggles bit 4 of its own counter, a heartbeat that
changes every 16 cycles (128 ns at 125 MHz). The watchdog synchronizes it
into clk_osc and declares the clock dead after 50 clk_osc cycles (2.0 us)
without a change. It declares it alive again after nine changes, each
within that window, about 1.2 us of running clock. The testbench measured
2,067 ns from a stopped receive clock to ``rx_clock_alive_core`` low and
1,160 ns from its restart to high. Any clock faster than 8 MHz counts as
running, so the watchdog finds stopped clocks, not wrong frequencies.

Crossings
---------

Every signal that crosses between clocks is listed here with its
synchronizer and the bound on its routed delay, from the launching flip-flop
to the first flip-flop of the destination. The bounds follow from four
rules.

A two-flop level synchronizer or toggle must arrive within one destination
period, so the crossing adds at most one cycle of latency. A multi-bit
value held still by a handshake (marked "held") is launched no later than
its flag and sampled at least two destination edges after the flag is
first caught, so one destination period is a safe bound there too. A Gray
count or FIFO pointer moves by at most one step per source cycle. It must
arrive within one source period, so that two steps are never in flight at
once and every sample is the old or the new value, and within one
destination period, so that the far side trails by the cycles the FIFO
depths and settle counts allow. Its bound is therefore the shorter of the
two periods. A reset request is bounded only on its release, by the
destination period. The periods are 40 ns (clk_osc), 13.3 ns (clk_core),
10 ns (host_clk) and 8 ns (clk_tx, clk_rx).

Block RAMs written on one clock and read on another carry no routed path
between the domains. Their rule is one of order: a word is read only after
the pointer or index that covers it has crossed, at least two read-side
edges after the write.

nextpnr prints the largest delay between each pair of domains ("Max delay
posedge A -> posedge B"), and its ``--report`` file lists that worst path
with its source and sink cells. A routed run checks the bounds by pair. When
the largest delay of a pair is below the smallest bound among that pair's
crossings, every crossing of the pair meets its bound. When it is not, the
reported path names the crossing to look at, and that crossing's own bound
decides. The column "OOC" gives the figure from the out-of-context run of
``board_ctrl``, which was made before the TX holds crossed into clk_osc and
before the transmit-clock-stopped event was added, so those two rows have
none. ``make pnr`` runs ``scripts/check_crossings.py`` on every seed's
report.

In the routed runs the only crossings over their bound have been releases
of ``core_rst``, which used to reach the FIFOs' reset synchronizers straight
from the one register that resets the whole core domain. The two runs made
before the host PLL had 2 of 24 pairs over on one seed and 5, 2, 0 and 1 on
four seeds, each the release into a transmit- or receive-side synchronizer
(9.8 to 13.8 ns against 8 ns). On the four seeds of d81682a, with the check
knowing clk_host, seed 4 had every pair within its bound, and on seeds 1 to
3 the one pair over was the release into the host crossing FIFO's
write-side synchronizer (10.18 to 11.63 ns against 10 ns). With the request
registers and reset copies described below, three routed runs of the MAC
changes (seed 1 of two earlier trees and seed 4 of the committed one) had all
24 pairs within their bound. The worst clk_core to clk_host pair was then
``core_down_sync`` of the host slave, which then took ``core_rst``
straight from ``board_ctrl`` (6.74 and 7.02 ns against 10 ns on two of
them). On the four seeds of a691040 (runs/pnr-a691040), which carries the
MAC changes, the registered ring-to-engine interface and the two-stage pool
decode, every pair was within its bound, the core reset into
``core_down_sync`` at 5.8 to 9.0 ns against 10 ns. The host slave now takes
the core reset through its own clk_core copy, ``core_rst_host``, set with
``core_rst`` and released one core cycle after it, which feeds
``core_down_sync`` and the host queues' read-side resets so that the placer can put
it by them.

The last column of each table says what a reset of one side does to the
crossing while the other side runs on. The clk_osc side is never reset
alone, because osc_rst also resets the core through ``core_reset``, and a
pin has no reset, so the ``board_ctrl`` column speaks of a core, TX or RX
reset. "Follows" means that the destination restarts from its
synchronizer's reset value and takes the source's value within two of its
own cycles after its reset ends. "Both clear" marks a crossing whose two
sides reset each other, so either reset restarts both and drops whatever
was in flight.

``board_ctrl``:

================= ========= ========================== ============================== ======= ======= ==========================
From              To        What                       Synchronizer                   Bound   OOC     In a reset of the
                                                                                                      other side
================= ========= ========================== ============================== ======= ======= ==========================
board_rst_n pin   clk_osc   board reset                ``osc_reset`` (sync_reset)     40 ns   \-      \-
osc_rst, PLL LOCK clk_core  core reset request         ``core_reset`` (sync_reset)    13.3 ns 2.30 ns asserted by osc_rst
                                                       and 16-cycle hold
PLL LOCK          clk_core  core_locked_core           ``core_lock_sync`` (sync_bit)  \-      \-      core reset: 0, follows
clk_osc           clk_core  1 us tick                  ``tick_sync`` (sync_pulse)     13.3 ns 2.30 ns core reset: no pulse for
                                                                                                      three cycles, first tick
                                                                                                      may be lost, never early
clk_osc           clk_core  transmit clock stopped     ``tx_stopped_sync``            13.3 ns not run core reset: no false
                            event                      (sync_pulse)                                   event, a stop during the
                                                                                                      reset is lost
clk_osc           clk_core  synthesizer loaded and     ``synth_locked_sync``          13.3 ns 2.30 ns core reset: 0, follows
                            locked                     (sync_bit)
clk_osc           clk_core  transmit clock good and    ``tx_good_sync``,              13.3 ns 2.30 ns core reset: 0, follows
                            receive clocks alive (five ``rx_alive_sync``
                            independent bits)
clk_osc           clk_core  loader busy and            ``loader_busy_to_core``,       13.3 ns 2.30 ns core reset: 0, follows, a
                            acknowledge                ``loader_ack_sync``                            load in progress runs on
clk_core          clk_osc   loader restart request     ``loader_request_sync``        40 ns   1.61 ns core reset: request drops,
                                                                                                      a load in progress runs on
clk_core          clk_osc   port TX holds (4 bits)     ``tx_hold_sync`` (sync_bit,    40 ns   not run core reset: all held
                                                       resets to 1)
clk_core          clk_osc   MDIO request, and read,    ``mdio.request_sync``,         40 ns   1.61 ns core reset: request drops,
                            PHY, register and write    fields held, not reset                         the fields stay, so a
                            data                                                                      request already caught
                                                                                                      runs as asked, to its end
clk_osc           clk_core  MDIO acknowledge, engaged, ``mdio.ack_sync``,             13.3 ns 2.30 ns core reset: busy until the
                            and read data              ``mdio.engaged_sync``                          engine is idle, the result
                                                       (resets to 1), data held                       is dropped
phy_int_n pins    clk_core  PHY interrupts             ``phy_irq_sync`` (sync_bit)    \-      \-      core reset: 0, follows
                            (independent)
synth_lock pin    clk_osc   lock-detect                ``synth_lock_sync``, 1 us /    \-      \-      \-
                                                       100 us filter
mdio pin          clk_osc   MDIO read data             ``mdio.input_sync``, sampled   \-      \-      \-
                                                       40 ns before MDC rises
clk_tx            clk_osc   heartbeat                  ``tx_monitor.heartbeat_sync``  40 ns   1.06 ns a TX reset leaves the
                                                                                                      divider running
clk_rx[p]         clk_osc   heartbeat                  ``heartbeat_sync`` in          40 ns   1.05 ns an RX reset leaves the
                                                       ``g_rx_monitor[p].rx_monitor``                 divider running
clk_osc           clk_tx,   heartbeat divider reset    ``watched_reset`` in each      8 ns    2.39 ns osc_rst only
                  clk_rx[p]                            monitor (sync_reset)
clk_core, clk_osc clk_tx    TX reset request of port p ``g_port_reset[p].tx_reset``   8 ns    2.28 ns asserted by a core reset
                                                       (sync_reset)
clk_core, clk_osc clk_rx[p] RX reset request of port p ``g_port_reset[p].rx_reset``   8 ns    2.39 ns asserted by a core reset
                                                       (sync_reset)
================= ========= ========================== ============================== ======= ======= ==========================

``host_slave`` (one instance; ``p`` is the port, ``i`` one of six events):

========== ======== ============================= ======================================= ======= =========================
From       To       What                          Synchronizer                            Bound   In a reset of the
                                                                                                  other side
========== ======== ============================= ======================================= ======= =========================
host_rst_n host_clk host reset (pin low or host   ``host_reset_sync`` (sync_reset)        10 ns   \-
                    PLL unlocked)
host_rst_n clk_core host reset, starts the ports' ``host_reset_at_core_sync``             13.3 ns core reset: untouched
                    cleanup                       (sync_reset)
clk_core   host_clk core in reset                 ``core_down_sync`` (sync_reset)         10 ns   host reset: untouched
                    (``core_rst_host``)
clk_core   host_clk cleanup in progress           ``cleanup_sync`` (sync_bit,             10 ns   either reset: 1 until the
                    (``host_reset_core``)         resets to 1)                                    ports' cleanup ends
clk_core   host_clk freed-slot count of port p,   ``port_counts[p].freed_sync``           10 ns   either reset: host count
                    16 bits                       (sync_count, Gray)                              held at 0 until the
                                                                                                  cleanup ends, then counts
                                                                                                  frees from there
clk_core   host_clk six events, a 2-bit count     ``event_counts[i].event_sync``          10 ns   both clear, no false
                    each: state changes of        (sync_count, Gray)                              event, one during the
                    ports 0 to 3 (i = 0 to 3),                                                    reset is lost
                    lock lost (4), transmit
                    clock stopped (5)
clk_core   host_clk core PLL and synthesizer      ``lock_sync`` (sync_bit)                10 ns   core reset: 0 until the
                    locked (independent bits)                                                     core is back; host reset:
                                                                                                  0, follows
host_clk   clk_core port queue p write pointer,   ``port_queues[p].queue.wr_ptr_sync``    10 ns   both clear
                    10 bits                       (Gray)
clk_core   host_clk port queue p read pointer,    ``port_queues[p].queue.fetch_ptr_sync`` 10 ns   both clear
                    10 bits                       (Gray)
host_clk   clk_core port queue p reset from the   ``port_queues[p].queue.rd_reset_sync``  13.3 ns resets the core side
                    host side                     (sync_reset)
clk_core   host_clk port queue p reset from the   ``port_queues[p].queue.wr_reset_sync``  10 ns   resets the host side,
                    core side                     (sync_reset)                                    which holds all five
                                                                                                  queues
host_clk   clk_core ring data, descriptor and     ``port_queues[p].queue.storage``, 512 x order   both clear, entries
                    doorbell writes of port p     92 in three DP16KD                              dropped
host_clk   clk_core register queue write          ``register_queue.wr_ptr_sync`` (Gray)   10 ns   both clear
                    pointer, 5 bits
clk_core   host_clk register queue read           ``register_queue.fetch_ptr_sync``       10 ns   both clear
                    pointer, 5 bits               (Gray)
host_clk   clk_core register queue reset from     ``register_queue.rd_reset_sync``        13.3 ns resets the core side
                    the host side                 (sync_reset)
clk_core   host_clk register queue reset from     ``register_queue.wr_reset_sync``        10 ns   resets the host side,
                    the core side                 (sync_reset)                                    which holds all five
                                                                                                  queues
host_clk   clk_core core register writes and      ``register_queue.storage``, 16 x 117    order   both clear, entries
                    read requests with the four   in LUT RAM                                      dropped
                    ports' push counts
clk_core   host_clk register read answer          ``answer_sync`` (toggle,                10 ns   both clear; core reset:
                                                  sync_bit)                                       the read is asked again;
                                                                                                  host reset: the answer is
                                                                                                  dropped
clk_core   host_clk register read data, 32 bits   held, launched with the toggle          10 ns   as the answer
clk_core   host_clk completion FIFO write         ``completions.crossing.wr_ptr_sync``    10 ns   both clear
                    pointer, 5 bits               (Gray)
host_clk   clk_core completion FIFO read          ``completions.crossing.fetch_ptr_sync`` 10 ns   both clear
                    pointer, 5 bits               (Gray)
clk_core   host_clk completion FIFO reset from    ``completions.crossing.rd_reset_sync``  10 ns   resets the host side
                    the core side                 (sync_reset)
host_clk   clk_core completion FIFO reset from    ``completions.crossing.wr_reset_sync``  13.3 ns resets the core side
                    the host side                 (sync_reset)
clk_core   host_clk completion words of the       ``completions.crossing.storage``, 16 x  order   both clear; the host side
                    four ports, each with its     49 in LUT RAM, into the 512 x 32                zeroes all 512 entries
                    port's producer index         DP16KD written and read on host_clk             and its producer copies
========== ======== ============================= ======================================= ======= =========================

Each port (``g_port[p].port``):

========= ========= =========================== ========================================= ======= =========================
From      To        What                        Synchronizer                              Bound   In a reset of the
                                                                                                  other side
========= ========= =========================== ========================================= ======= =========================
clk_core  clk_tx    TX FIFO write pointer, 10   ``mac_tx.frame_fifo.wr_ptr_sync`` (Gray)  8 ns    both clear
                    bits
clk_tx    clk_core  TX FIFO read pointer, 10    ``mac_tx.frame_fifo.fetch_ptr_sync``      8 ns    both clear
                    bits                        (Gray)
clk_core  clk_tx    TX FIFO reset from the core ``mac_tx.frame_fifo.rd_reset_sync``       8 ns    resets the TX side
                    side                        (sync_reset)
clk_tx    clk_core  TX FIFO reset from the TX   ``mac_tx.frame_fifo.wr_reset_sync``       13.3 ns resets the core side, so
                    side                        (sync_reset)                                      the builder's words are
                                                                                                  discarded
clk_core  clk_tx    frame bytes with end        ``mac_tx.frame_fifo.storage``, 512 x 36   order   both clear, words
                    markers                     in one DP16KD read through its output             dropped
                                                register
clk_core  clk_tx    complete frames written,    ``mac_tx.frame_count_sync`` (sync_count,  8 ns    both clear with the FIFO
                    11 bits                     Gray) decoded over two cycles
clk_tx    clk_core  frame sent, frame aborted   ``mac_tx.frame_cross``,                   8 ns    both clear with the FIFO,
                                                ``mac_tx.abort_cross`` (mac_event_cross,          no false event, one in
                                                4-bit Gray count)                                 flight is lost
clk_rx[p] clk_core  ack FIFO write pointer, 10  ``ack_parser.record_fifo.wr_ptr_sync``    8 ns    both clear
                    bits                        (Gray)
clk_core  clk_rx[p] ack FIFO read pointer, 10   ``ack_parser.record_fifo.fetch_ptr_sync`` 8 ns    both clear
                    bits                        (Gray)
clk_rx[p] clk_core  ack FIFO reset from the     ``ack_parser.record_fifo.rd_reset_sync``  13.3 ns resets the core side
                    receive side                (sync_reset)
clk_core  clk_rx[p] ack FIFO reset from the     ``ack_parser.record_fifo.wr_reset_sync``  8 ns    resets the receive side
                    core side                   (sync_reset)
clk_rx[p] clk_core  ack records, two 36-bit     ``ack_parser.record_fifo.storage``, 512   order   both clear, records
                    words each                  x 36 in one DP16KD                                dropped
clk_core  clk_rx[p] local MAC, source node and  ``ack_parser.config_sync`` (sync_bit)     8 ns    reset with the receive
                    node base (77 bits,                                                           side, which takes the
                    quasi-static)                                                                 settings again
clk_rx[p] clk_core  good frame, bad frame, ack  ``ack_parser.good_cross``,                8 ns    both clear with the FIFO,
                    overrun, accepted ack       ``ack_parser.bad_cross``,                         no false event, one in
                                                ``ack_parser.overrun_cross``,                     flight is lost
                                                ``ack_parser.activity_cross``
                                                (mac_event_cross)
========= ========= =========================== ========================================= ======= =========================

Each side of an ``async_fifo`` sends its reset to the other side's
synchronizer through a register of its own (``write_reset_request``,
``read_reset_request``), set by that side's reset and released on its own
clock. Its only load is the far synchronizer, next to which the placer puts
it, so the crossing is a short hop whatever drives the FIFO's resets. The
release takes one more edge of the source clock, so a side whose clock has
stopped holds both sides in reset. Each side's synchronizer gives separate
copies for the RAM port and its pointer, for the flags and for the user
(``WR_USER_RESETS``, ``RD_USER_RESETS``): three for the MAC's read side and
four for the ack parser's receive side. The ack FIFO also registers its RAM
write port (``WRITE_REG``) and publishes its write pointer a cycle later,
so the pointer never covers a word before the RAM holds it.

The ack parser's settings cross without a handshake. The receive side is
held in reset whenever the port is down, so settings written then have
settled long before it starts, and the constant top bit of the
synchronizer marks when they have arrived after the reset. The core
registers send ``LOCAL_MAC``, ``PEER_MAC``, ``NODE_IDS`` and ``EPOCH`` to a
port only while it is down and cannot come up before they arrive, and hold
a write made at any other time (interface document, "Source and
destination settings"), so the parser never sees a setting change while
its receive side runs.

``mac_event_cross`` counts events in its source domain and sends the count
through ``sync_count``. The destination gives one pulse per step of the
count, so events that come faster than one per destination cycle are
delayed, never lost, as long as fewer than 16 are outstanding. Every event
source here produces at most one event per frame.
