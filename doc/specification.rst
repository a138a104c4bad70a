Message outbox: specification
=============================

The outbox takes messages that the host writes over its 32-bit bus and
delivers them reliably over four RGMII gigabit ports to 64 destinations,
16 on each port. The host writes a descriptor and the message's segments
into a ring entry and rings the port's doorbell. The port packs queued
segments into sequenced frames, keeps each frame's segments in the
retransmit pool until the far end acknowledges the frame, and writes one
completion per descriptor into the completion ring in submission order.
The ports, registers and byte formats are given in the interface document,
and this document describes how the card behaves behind them.

Units
-----

Everything below the host crossing runs on the 75 MHz core clock
(``clk_core``) on a 64-bit path. The four ports are copies of
``outbox_port`` and share only the host slave, the core registers and
``board_ctrl``. The clock and reset plan lists every clock and crossing.

======================== ===== ============ ==================================== ===========
Unit                     Count Clock        Modules                              Blocks each
======================== ===== ============ ==================================== ===========
host bus slave           1     host, core   ``host_slave``,                      13
                                            ``host_port_dispatch``,
                                            ``host_register_dispatch``,
                                            ``host_completions``,
                                            ``host_clock``
core registers           1     core         ``core_regs``, ``event_counters``    2
rings and segment packer 4     core         ``ring``, ``ring_writes``,           3
                                            ``ring_submit``, ``ring_packer``,
                                            ``ring_complete``
retransmit pool          4     core         ``pool``, ``pool_queue``,            24
                                            ``pool_free_list``
window engine            4     core         ``window_engine``,                   3
                                            ``window_engine_timer``,
                                            ``window_engine_offer``,
                                            ``window_engine_retire``
frame builder            4     core         ``frame_builder``                    0
RGMII MAC                4     tx, rx, core ``mac_tx``, ``mac_rx``               1
ack parser               4     rx, core     ``ack_parser``                       1
port control             4     core         ``port_ctrl``                        0
clocks, resets, loader,  1     osc, core    ``board_ctrl`` and its parts         0
watchdogs, MDIO
======================== ===== ============ ==================================== ===========

The host bus slave runs on the host clock after its deskew PLL
(``host_clock``), samples the bus in I/O-cell flip-flops and answers
host-side registers and the completion rings itself. The completion rings
of all four ports sit in one block RAM in the slave (``host_completions``),
which the rings' completion writes reach through a small crossing FIFO, so
the RAM is written and read on the host clock. Two 32-bit writes to the
halves of one 64-bit word are packed into one entry on the way in. Each
port's ring data, descriptor and doorbell writes then cross in bus order
through that port's own queue, and every core register access (a settings
write, a counter or ``TAIL`` read) through a fifth queue. On the core side
each port has its own dispatcher, which pops its queue in order into one
command stage and feeds its port stream through a two-entry output slice.
The register dispatcher passes an access to the core register file
through two registers, but only once every port has taken the writes that
the host put in front of it ("Host bus" below).

The core registers hold the port settings in flip-flops, with a read-back
copy in block RAM, and the 72 port counters (18 per port). Each counter is
an 8-bit flip-flop counter whose carry a scanner folds into a 24-bit upper
word in block RAM. Every signal between the core registers and a port
passes a register at the boundary, so the decode of a write never shares a
path with the route to a port. A setting, enable or ``EPOCH`` write
pulse reaches its port one core cycle after the edge at which the
register file takes the write (one cycle later than without the boundary
register), and ``TAIL``, ``STATUS``, ``EPOCH`` and the event pulses are one
cycle older when they are read or counted.

The source, destination and epoch settings go to a port only while the
register file may open it. A port is open when its registered status shows
it down and not starting. Port control raises its starting bit (bit 5 of
its status, which ``STATUS`` reads leave out) once the port may come up,
and goes up only after the bit has been high for eight core cycles, so no
port comes up before a value sent on an older status has arrived. The
register file registers the status, decides one cycle later and sends the
value through its output register, so the last value sent before the
starting bit is seen reaches the port six cycles before the port-up, and
the last ``EPOCH`` write pulse five. A write that reaches the register
file in those last six cycles is held until the port is next down. While
a port is open its source, destination and node settings follow the
written values, and a held ``EPOCH`` write goes out as a write pulse, one
port per cycle because the ports share its data. ``EPOCH`` reads the held
value until the port's register shows it.

The ring of each port holds the descriptor memory, the slot map (the pool
slot of each entry's segments), a valid summary and an outstanding-segment
count per entry.
Its command path takes data writes, descriptor writes and doorbells.
Doorbell processing checks each submitted entry and appends it to its
destination's queue. The segment packer serves the 16 queues in turn and
offers frames of up to four segments to the window engine. On a port busy
with another destination, a new message waits behind the frames already
opened on that port, six full frames (53 us) at most, and behind any
replays, which go first. The completion
writer retires entries in ring order as their counts reach zero and sends
each entry's completion word to the host slave. A two-entry register slice
(``command_slice`` in ``outbox_port``) sits between the dispatcher and the
ring's command path. Each part of the ring takes the core reset through a
register of its own, so the ring leaves reset one core cycle after the rest
of the port.

The retransmit pool keeps 192 slots of 32 words, each word 64 data bits and
8 SECDED check bits, and the port's free-slot list. Writes and the
builder's reads are issued in order into fixed-latency pipelines, and a
partial write is merged into its word by a read-modify-write.

The window engine keeps per destination the window state, a 32-entry slice
of the frame table, a timer and the replay jobs. Every event passes one
four-stage pipeline, described under "Window rules". It offers frames to
the builder, replays first and at most one frame ahead of the line, and its
retire walker frees the slots of every frame that the base has passed.

The frame builder takes one frame at a time from the window engine, reads
the descriptor of each segment and then the segment's pool words, and
writes the frame into the TX FIFO, four 9-bit lanes per core cycle.

The MAC sends each frame with preamble, padding to 60 bytes, FCS and a
12-byte gap. It starts a frame once the frame is complete in the TX FIFO or
64 words of it wait there. Its receive side checks the FCS of every frame.
The ack parser holds the header of every received frame, and pushes a frame
that passes the ack checks into the ack FIFO as two 36-bit words, which the
core side joins again.

Port control takes the port up when it is enabled and its clocks and PHY
are good, flushes it on any loss, and keeps the epoch. ``board_ctrl`` holds
the core PLL, the reset sequencer, the synthesizer loader, the clock
watchdogs, the PHY resets, the MDIO master, the LEDs and the 1 us tick.

Memories
~~~~~~~~

============== ========================== ========================== ========== ======
Unit           Memory                     Organization               Made of    Blocks
============== ========================== ========================== ========== ======
host slave     port queues, one per port  4 x 512 x 92               block RAM  12
host slave     register queue             16 x 117                   LUT RAM    0
host slave     completion rings of the    512 x 32                   block RAM  1
               four ports, written and
               read on host_clk
               through the block's own
               output register
core registers settings read-back copy    128 x 32                   block RAM  1
core registers counter upper words        128 x 24                   block RAM  1
core registers counter low bytes and      72 x 9                     flip-flops 0
               carries
ring           slot map, {valid, slot}    2048 x 9                   block RAM  1
ring           descriptors, byte lanes    128 x 64                   block RAM  2
ring           valid summary, {valid      128 x 10                   LUT RAM    0
               words, highest valid
               segment + 1}
ring           outstanding count and      128 x 9                    LUT RAM    0
               worst status
ring           queue links, heads, tails  128 x 12, 16 x 16, 16 x 7  LUT RAM    0
pool           slot words, three rows of  6,144 x 72                 block RAM  24
               eight 2048 x 9
pool           free-slot list             192 x 8                    LUT RAM    0
window engine  frame table, {count - 1,   512 x 78                   block RAM  3
               four references}
window engine  destination rows and their 16 x 68, 3 x 16 x 64       LUT RAM    0
               read copies
window engine  replay jobs                16 x 59                    LUT RAM    0
frame builder  pool answer buffer         16 x 64                    LUT RAM    0
MAC            TX FIFO, four 9-bit lanes, 512 x 36                   block RAM  1
               read through a fabric
               register
ack parser     ack FIFO, two words per    512 x 36                   block RAM  1
               ack
============== ========================== ========================== ========== ======

A port has 32 block RAMs, so the four ports take 128, and with the host
slave (13) and the core registers (2) the design has 143 of the device's
208. Synthesis of the whole design (``make synth``) gives exactly 143
DP16KD cells. A 36-bit memory such as the TX FIFO takes one block, with the
low half of a word written on DIA and read on DOA. Yosys does not infer the
block's own output register, so where a fast read clock needs it (the TX
FIFO on ``clk_tx`` and the completion rings on ``host_clk``) ``ram_sdp``
instantiates the DP16KD itself in the configuration that Yosys infers
(36-bit mode, the write enable on the byte enables, the low half on DOA)
with ``REGMODE_A`` and ``REGMODE_B`` set to ``OUTREG``, so no second port
convention comes in and the read keeps its two cycles. The RAM's 5.05 ns
array read then ends at the block's own register, and the word leaves it
0.78 to 0.84 ns after the second edge. Every other block RAM is inferred.

The block RAMs against the estimate of the requirements:

======================================== ============= =========== ===== ============
Unit                                     Estimate each Design each Count Design total
======================================== ============= =========== ===== ============
RGMII MAC (TX FIFO)                      1             1           4     4
ack parser (ack FIFO)                    1             1           4     4
segment packer and frame builder         2             0           4     0
window engine (frame table)              2             3           4     12
retransmit pool                          24            24          4     96
rings (slot map, descriptors)            4             3           4     12
host bus slave (queues, completion RAM)  2             13          1     13
clocks, statistics (core registers)      2             2           1     2
total                                    140                             143
======================================== ============= =========== ===== ============

The frame table needs three blocks because an entry of four 19-bit
references and a count is 78 bits wide, and each port queue needs three
because its entry is 92 bits. The per-port queues take 12 blocks where
the one shared crossing of release 1.0 took 3, so the design uses 3 more
than the estimate. The estimate gives each ring its own
completion memory, but the four rings' 128 entries of 32 bits fit one
512 x 32 block, which sits in the host slave by the data pins. The builder
keeps its buffer and tables in LUT RAM.

Host bus
--------

The signals, the address map and the registers are in the interface
document ("Host bus", "Address map", "Port registers", "Global
registers"). Edges below are counted from the edge at which the card
samples a request, edge 1.

A write completes at edge 1 when ``host_ready`` was high there. It is
decoded in the next cycle. A write to a host-side register (``COMP_CONSUMER``,
``IRQ_STATUS``, ``IRQ_ENABLE``) takes effect at edge 2. A write for the
core enters stage two at edge 2, the packer's output is registered in
the push register at edge 3, the queue's own write stage by its RAM takes
it at edge 4, and the RAM is written at edge 5. ``host_ready``
is a register, so the card cannot know in time which queue the next write
will enter. It therefore lowers ``host_ready`` when 9 or fewer entries are
free in any of the five queues (512 entries in a port queue, 16 in the
register queue), which covers every write that can still arrive once it
has done so: two bus edges, the sampled request, stage two, the packer's
hold and output register, one read, and the registered room flag. The
queue depths are derived below ("Queue depths").

The packer holds a data or descriptor write that may pair. The next write
to the other half of the same 64-bit word pairs with it into one entry with
both halves' byte enables. Any other entry for a queue pushes the held
half out alone ahead of it, and a held half also leaves alone after 16
cycles in which the card could take writes. A lone half carries its word in
both halves of the entry's data and only its own byte enables. Host-side
register accesses do not enter the packer, so they never break a pair.

A read of a host-side register or a completion ring drives ``host_d`` and
lowers ``host_ready`` at edge 2, puts the data and ``host_ready`` high on
the pins at edge 3, and completes at edge 4. For a completion ring the
block RAM takes the entry address (A[15:14] and A[8:2]) straight from the
pins at edge 1, the edge that samples the request, and presents the word
from its output register at edge 2. Those nine address bits are sampled in
fabric flip-flops rather than in the I/O cells, and their budget is in the
host bus timing document ("Budget"). ``host_d`` is released after edge 4
and ``host_ready`` returns high at edge 5, which is why the host leaves one
idle cycle after a read before a write. A read may follow a read with no
idle cycle. A read of state behind logic in reset waits after
edge 2 with ``host_ready`` low until that logic is back, and then completes
as a delayed read (interface document, "Resets and the bus").

A core register access is put into the register queue (stage two at
edge 3, the queue's RAM at edge 6) with the number of entries pushed so far into
each port queue, four 16-bit counts. Each port dispatcher counts the
commands it has handed to its port, and the register dispatcher pops the
access only when every port's handed count has reached the access's count
for that port, so no register access passes an earlier port write. A read
also waits until every port reports its command path idle, with no
command handed in the two cycles before, so the ports have finished those
commands with their counter events issued, and a counter or ``TAIL`` read
sees every earlier write. Nothing is pushed behind a read until its answer
is back. The counts are compared by the sign of their 16-bit difference.
An access can only wait for writes pushed before it, and those are at most
the 512 entries of the port's queue plus the few in its dispatcher, far
fewer than the 32,768 at which the difference would change sign.

The counts belong to the queues. A core reset or a host reset resets all
five queues together, the push counts with their write sides and the
handed counts with their read sides, so an access pushed after the reset
counts from zero on both sides. A read whose request the reset discarded
is pushed again once the core is back, with the counts of that moment, so
it never waits for a write that the reset discarded. The
register file answers two core cycles after the request, or five for a
counter. The answer crosses back as a toggle with the data held beside it.
One host edge after the toggle has passed its synchronizer the data is
taken into the read register, and at the next edge it is on the pins with
``host_ready``.

On an idle card every core register read but a counter's completes at
edge 27 or 28 (``TAIL``, ``STATUS``, ``EPOCH`` and the global core
registers answer like settings). The queue
entry written at edge 6 (50 ns) is first sampled by the core at an edge 0
to 13.3 ns later. Five core edges after that (two synchronizer flops, Gray
decode, RAM read, capture) it is in the queue's output buffer. The
registered ordering check, the dispatcher's two registers towards the
register file and one on the answer put the answer's toggle at the twelfth
core edge, 210 to 223 ns after edge 1. Edge 23 or 24 is the first host
edge to sample the toggle, and the read completes four edges later. A
counter answers three core cycles (40 ns) later, so a counter read
completes at edge 31 or 32. These figures are derived from the RTL, and no
test of the project checks them.

Each port dispatcher has one command stage followed by a two-entry
output slice whose registers drive its port stream. The port's ready
reaches only the slice, and the command stage passes its entry on whenever
the slice has room. A command that its port does not take waits in the
slice, and every entry behind it in that port's queue waits too, but no
other port's. The slice adds one core cycle to every command, and the
ordering check and the two registers on the way to the register file and
the one on the answer add two cycles to a register write and three to a
register read.

The ring's command path takes one command per cycle except in these
cycles:

========================================== ==============================
Cause                                      Cycles lost
========================================== ==============================
doorbell, until it has moved the tail      3, plus any wait for the pool
                                           to take the write ahead of it
first write to a segment (allocation)      1, and 1 more if the last
                                           slot-map write was an
                                           allocation and a clear waits
packer gathering a frame's slots           1 per segment, at most 4 per
                                           frame
free walk of a refused entry               at most 1 in 2 while it reads
pool write queue full                      as long as it is full
========================================== ==============================

The command path depends on neither the port's link nor its flush. While
the port is down or flushing it takes commands at the same rate, and a
doorbell then completes its entries with link down, as on a port that is
not up. The pool's write queue drains whatever the port's state, so every
refusal above lasts a few cycles.

Every one of these is paid for by a command the host sent to that port,
except the gathers, which are bounded by the frames the engine takes. A
message of one segment with ``d`` 64-bit words costs the ring at most
``d + 8`` cycles (its ``d + 2`` entries, 2 for the allocation, 3 for the
doorbell and 1 for the gather), while the bus takes ``2d + 3`` writes,
``1.5d + 2.25`` core cycles, to send it at the full rate. For ``d`` of 12
or more (96 bytes) the ring is the faster, and a stream of such messages
builds no queue. For example, a one-segment message of 256 bytes costs the
ring at most 40 cycles against 50 on the bus, and a 16-segment message
(514 entries) at most 565 against 770. Shorter messages rung one by one at
the full bus rate cost the ring up to 6 cycles more than the bus takes (a
one-byte message, 9 against 3.75), and those build a backlog, but only in
their own port's queue.

Queue depths
~~~~~~~~~~~~

A port queue must hold the largest backlog that messages build, so that
``host_ready``, which falls on any queue, does not fall for them. The
worst case is a burst of one-byte messages rung one by one to one port at
the full bus rate. Each is three entries (a lone data half, the packed
descriptor and the doorbell) that the bus delivers in 3.75 core cycles and
the ring takes in 9, so the backlog grows by ``3 (1 - 3.75 / 9) = 1.75``
entries per message. A ring has 128 entries, and the host cannot ring a
129th message until a completion frees an entry, which takes at least a
frame's round trip, long enough to drain the queue. The backlog is
therefore at most ``128 x 1.75 = 224`` entries, and with the 9 entries of
slack below the ``host_ready`` limit a port queue needs 233. It is 512
deep, the depth of one block RAM, which at 92 bits takes three blocks.
An unpaired half is an entry of its own, and the host may write data in
any order and as often as it likes, so single writes at the full bus rate
bring one port 100 M entries per second, more than its ring's one per core
cycle. A stream of unpaired halves to one port at the full bus rate
outruns its ring, so that port's queue fills and ``host_ready`` falls, for
every port, until it drains. No write is lost.

The register queue holds accesses that wait for earlier port writes. A
write there completes on the bus at once and a read holds the bus until
its answer. Writes that wait there are the register writes the host sends
while a port's backlog drains. The queue takes at least 7 of them before
``host_ready`` falls, and a longer run of register writes behind a
backlog holds ``host_ready`` low only until the backlog is gone, 224
entries in at most 672 core cycles (9 us).

Doorbell latency behind other ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The latency figures below count from the bus edge that takes the doorbell.
Once taken, an idle port's doorbell shares nothing with the other ports on
its way to the ring: its queue, dispatcher, ring and pool are its own. It
waits only for the writes of its own message ahead of it, which for a
one-segment message of under 96 bytes cost the ring at most 6 cycles
(80 ns) more than the bus took to send them. The worst case is therefore
the idle-port figure below plus 80 ns, 1.63 us, within the 2 us of the
requirements, whatever the other ports carry. Before it is taken, the
doorbell can wait on the bus. ``host_ready`` falls only for a queue within
9 entries of full, which a stream of unpaired halves to another port at the
full bus rate reaches ("Queue depths"). In simulation 8,192 single writes
at the full bus rate to the low halves of one port's data words made about
550 writes wait with ``host_ready`` low for about 5,000 host cycles, and a
256-byte message rung on an idle port in the middle of the stream had its
first frame 1.55 us after its doorbell was presented. The doorbell's wait
for ``host_ready`` behind such a stream rests on that measurement and is
not derived here. A read of core state also holds the bus until its answer,
which waits for every port's backlog to drain (at most 9 us behind a burst
of 128 one-byte messages).

Slot allocation
---------------

A ring entry is host-owned from its completion (or from reset) until its
doorbell, and card-owned from its doorbell until its completion. The host
fills a host-owned entry with data and descriptor writes in any order and
then writes the new tail to ``DOORBELL``.

The ring takes a slot from the pool's free list on the first data write to
each segment of a host-owned entry that has at least one byte enabled, and
records it in the slot map with its valid bit. Later writes to the same
segment use the recorded slot. The command path reads the slot-map word as
it accepts a write, two cycles before the write acts, so a two-entry
history of recent allocations covers the writes just ahead of it. A write
with no byte enabled takes no slot and writes nothing. Descriptor writes go
into the descriptor memory by byte lanes, so the two halves of a descriptor
may come in either order and as often as the host likes.

These writes are dropped:

* A data or descriptor write to a card-owned entry. It counts in
  ``WRITES_DROPPED``. Ownership is decided as the ring accepts the write,
  against the head of that cycle and the tail of every earlier doorbell.
* A data write that needs a slot while the free list is empty. It counts in
  ``NO_SLOT_DROPS`` and sets the entry's no-slot flag. A later write to the
  same segment takes a slot if one has come free, but the entry stays
  marked.

The doorbell moves the tail only after the pool has accepted every earlier
write, and the ring accepts no command while a doorbell is in its command
path. A doorbell that would put more than 128 entries in the card, or that
lies behind the tail, is ignored and counts in ``BAD_DESCRIPTORS``.

Doorbell processing takes the new entries one at a time in ring order. It
reads the descriptor and the entry's valid summary and refuses the entry
if its no-slot flag is set (status no slot), if the descriptor is not well
formed (class 0, 1 to 16 segments, last length 1 to 256), or if the valid
bits are not exactly those of segments 0 to count - 1 (status bad
descriptor). The summary holds the number of valid slot-map words of the
entry and its highest valid segment plus one. Both equal the segment count
exactly when segments 0 to count - 1 are valid and no other. The ring
updates the summary from every slot-map write, two cycles after it: an
allocation adds its segment, and a clear zeroes the entry's summary,
because clears come only while every valid word of the entry is being
cleared. The summary of the last allocation ahead of a doorbell is
written at least three cycles before doorbell processing reads it, so it
sees every one of them. A refused entry counts in ``BAD_DESCRIPTORS``. Its slots are
freed, its slot-map words cleared, and it completes in ring order with its
status. The no-slot flag is cleared whatever the outcome. An entry that
passes is refused with link down in the same way if the port is not up at
that moment. Otherwise its outstanding count is set to its segment count
and it joins its destination's queue.

The slots of an accepted entry are freed by the retire walker, one per
segment, when the frame that holds it is acked or fails, and by the packer
for segments that never reach a frame (an unreachable destination, or a
flush). The completion writer clears the entry's 16 slot-map words before
head moves past it, so its next use allocates afresh. ``FREED_SLOTS``
counts every free, and the host keeps its own count of slots taken, so
slots in use are its count less ``FREED_SLOTS``. Both counts start from
zero when the card takes writes again after a host or core reset, because
every slot is free at that point.

Window rules
------------

Each destination has a 16-bit ``base`` (oldest unacknowledged sequence),
``next`` (sequence of the next new frame), ``retired`` (oldest sequence
whose frame-table entry the retire walker has not yet finished), a 32-bit
selective-ack bitmap ``sack`` (bit ``i`` is sequence ``base + i``), a retry
count, a timer and a state: closed, syncing, open or unreachable. All
sequence arithmetic is modulo 65536.

A new frame may be opened for a destination only when it is open and
``next - retired < 32``. Using ``retired`` rather than ``base`` keeps a
frame-table entry from being reused before the retire walker has read the
references of the frame that held it.

Every event goes through one pipeline per port. Stage 1 arbitrates, in the
order pool error, sweep (flush or sync), ack, timeout, open, and the row is
read a cycle later. Stage 2 aligns the ack's bitmap to the base, stage 3
merges it and finds the lowest hole, then shifts the bitmap down to the new
base, and stage 4 writes the row back and hands work to the timers, the
replay jobs and the retire walker. An event whose destination is in the
pipeline waits in stage 1, so there is no bypass. Events for different
destinations enter one per cycle, and events for one destination every five
cycles.

An accepted ack with cumulative value ``c`` and bitmap ``b`` first moves
``base`` to ``c`` (frames from the old base up to ``c - 1`` are acked),
then sets ``sack`` bit ``c - base + 1 + i`` for every set bit ``i`` of
``b`` that lies below ``next``, and finally moves ``base`` past every
frame whose ``sack`` bit is set, up to the lowest hole. Each frame the
base passes is handed to the retire walker. An ack that moves nothing is
still accepted and counted. An ack is used only with the current epoch,
class 0, an open destination and ``c`` from ``base`` to ``next``
inclusive. Any other is dropped and counted.

The timer measures the age of the oldest unacknowledged frame that has
been sent. It is restarted when the builder takes the frame at ``base``
(new or replayed), restarted when ``base`` advances and frames remain, and
stopped when the window empties. When an expiry queues a replay, the timer
is held: it does not run, and a base advance does not restart it, until the
builder takes the frame at ``base`` or the replay ends without sending it.

The timers count the 1 us tick. A scanner visits one destination per core
cycle and compares the time since the last restart with ``TIMEOUT``, so an
expiry is seen between ``TIMEOUT - 1`` and ``TIMEOUT`` microseconds after
the restart, plus at most about 18 core cycles. ``TIMEOUT`` is read at
every comparison, so a new value applies at once to running timers.

Because the timer starts at the builder's take, the engine keeps the TX
FIFO short. It offers a frame only while fewer than two frames lie between
the builder's take and the end of their transmission. The MAC reports the
end of every frame it sends (``tx_frame_end``), sync frames and aborted
frames included. While the port's transmit side is in reset
(``tx_line_reset``) the builder's words are discarded and no end will come
for them, so the count is held at zero, and an end that finds the count at
zero belongs to a frame from before the reset and is ignored. A frame
therefore waits in the TX FIFO for about the line time of the frame ahead
of it at most, 8.88 us for a full frame, where without the limit it could
wait up to 17 us behind a full FIFO of 2 KB.

On expiry the retry count goes up by one. If it has not passed the retry
limit, every sequence from ``base`` up to the last frame already taken by
the builder as new, whose ``sack`` bit is clear, is queued for replay in
order. Frames opened but not yet sent wait for their first send instead of
going out as a replay and again as new, and an expiry that finds no frame
sent only restarts the timer and is not counted. If it has, every frame from ``base``
to ``next - 1`` goes to the retire walker, with status ok where its
``sack`` bit is set and retries exhausted where not, ``base`` moves to
``next``, the destination's queued replays are cancelled, and the
destination stays open. The retry count is cleared when ``base`` advances
through an ack, and when the window is given up. With ``RETRY_LIMIT`` at
its reset value of 7, a frame is sent at most eight times.

A replay job holds the window and its ``sack`` bits at the expiry and
walks them one sequence per cycle. Before the builder may take any frame,
new or replayed, the offer checks it against the destination's committed
row, so a frame that was acked or given up meanwhile is dropped and never
sent.

A frame in which the builder found an uncorrectable pool word leaves with
an inverted FCS, so the far end never sees it. The builder reports it, and
the engine marks the frame as given up: its ``sack`` bit is set, so it is
never replayed and the base can pass it, and the retire walker retires it
with pool error. The window base field of the next frame tells the far end
to stop waiting for it. Until such a frame is sent, the far end's
keepalives carry a cumulative value below the base and are dropped and
counted.

A sync-marked ack that reaches a destination that is already open is
treated as an ordinary ack.

The retire walker takes the frames from ``retired`` up to ``base``, oldest
first, lowest destination first. For each frame it reads the frame-table
entry, frees each slot (one per cycle) and sends one retire record per
descriptor with that descriptor's segments in the frame, so the ring's
count sees one update per descriptor and frame. It never frees a slot of
the frame that the builder is reading, and waits for the builder to finish
it. A frame costs the walker seven cycles plus one per segment. The record
carries pool error if the frame had one, otherwise ok if the frame was
acked, otherwise link down during a flush and retries exhausted outside
one. The ring keeps the worst status of each entry, in the order pool
error, link down, retries exhausted, ok.

Syncs and epochs
----------------

The port's 16-bit epoch is held in a register that no reset clears (its
value at configuration is 0) and is advanced by one at every port-up. The
host can read the current epoch and write the register, so the next
port-up uses the written value plus one. After a port-up every
destination is in the syncing state and is sent a sync frame with the new
epoch and starting sequence 0. Only an ack marked as a sync answer, with
the current epoch and cumulative value 0, opens a destination. Data is
sent to a destination only while it is open. Because the link keeps
order, a repeated sync reaches the far end before that epoch's first data
frame.

An unanswered sync is repeated after the timeout, whose timer starts when
the builder takes the sync. After the retry limit the destination becomes
unreachable: every segment queued for it, and every later submission to
it, completes with retries exhausted, and its sync is repeated every 16
timeouts until one is answered, which opens it again. Every expiry of an
unreachable destination counts in ``TIMEOUTS``.

The epoch is used live. The builder puts the current value in every frame
it takes, and the ack checks compare with it. The core registers therefore
hold an ``EPOCH`` write until the port is down (interface document, "Source
and destination settings"), so no ack of a session turns stale in mid
session.

Several of these rules replaced earlier ones that failed concrete cases
of the design review (R7 and S1 to S5): the timer restarts when the
builder takes the frame at base rather than when a replay is queued, only
a sync answer opens a destination, the epoch survives every reset, a frame
opens on ``retired`` rather than on ``base``, queued replays of a
destination are cancelled when its window is given up or flushed, the
walker waits for the builder, and a host reset frees the entries being
filled.

Port down and flush
-------------------

A port goes down when its receive clock stops, when 500 us pass without a
valid frame from the far end, on its PHY's interrupt, on loss of
synthesizer lock (all four ports, also during a reload through
``SYNTH_CONTROL``), when ``clk_tx`` stops (all four ports) or when the host
clears its enable bit. A host reset takes every port down as a cleared
enable does. Any frame that passes the ack parser's checks, including an
ack that the window rules drop, restarts the 500 us silence count, which
counts whole microseconds.

This includes an ack of a class other than 0. The requirement asks for
500 us without a valid frame from the far end, and the interface document
makes the class a window rule, not a parser check. Such an ack comes from
the right far end node over a working link, and once the second traffic
class is built its acks may be all that a port hears while class 0 is
idle. The engine still drops the ack and counts it in ``ACKS_DROPPED``.
The top-level test ``ack_class`` keeps a port up for 700 us with class 2
acks alone.

The flush then stops ack pops, the timer scanner and the packer, and
withdraws an open that the engine has not taken. The packer's offer and the
engine's ready are registers, so the engine can still take an offer in the
first cycle of the flush request, and that open then passes the pipeline
like one taken before. The engine lets the open and the two acks at most
that it has already taken pass its pipeline, sends one flush event per
destination, cancels every queued replay, new frame and sync, waits for
the builder to finish reading its frame, and fails every frame in flight
through the retire walker with status link down. Once the engine is done,
the packer frees the segments of submitted descriptors that are not yet in
a frame. Every submitted descriptor that
has not completed then completes in ring order with link down, or with pool
error where one of its frames had one. This holds even for a descriptor
whose segments were all acked while it waited behind an earlier one,
because the requirement is that a lost link completes every outstanding
descriptor with an error status. While a port is not up, every descriptor
submitted to it completes at once with link down. Entries that the host is
still filling keep their slots.

The port is down once the engine and the ring have both finished, and its
TX and RX sides are then held in reset, which also empties its TX and ack
FIFOs. Once it has been down for 100 us, port control releases its TX side
as soon as the transmit clock is good (synthesizer loaded and locked,
``clk_tx`` running). The release reaches the TX FIFO's write side about
ten core cycles later. The port comes back up, with its settings kept, no sooner
than 32 core cycles (427 ns) after the release, once it is enabled, its
receive clock runs and the PHY's interrupt is clear, and once these
conditions have held for eight core cycles with its starting bit shown
(see "Units"). It then releases its RX side, advances the epoch and syncs
every destination again. A port enabled long after its hold-down has its
TX side out of reset already and comes up eight core cycles after the
enable reaches it. After ``clk_tx`` has stopped for 150 us, the port comes
back about 2 us after the clock runs again (the watchdog's 1.2 us and the
start).

Reset of one clock domain alone
-------------------------------

Each clock domain has its own reset, and each can happen while the others
run. No port of the card accepts a transfer while the logic behind it is in
reset.

======== ==================== ============================== ==================
Reset    Started by           Clears                         Kept
======== ==================== ============================== ==================
board    ``board_rst_n`` low  all clk_osc state, the PHYs    epochs, host-side
                              and the synthesizer load, and  registers but the
                              through the PLL everything a   consumer indices
                              core reset clears
core     core PLL out of lock all clk_core state: port       epochs, host-side
         (and every board     settings, counters, rings,     registers but the
         reset)               pools, engines, port states;   consumer indices
                              every TX and RX side is held
host     ``host_rst_n`` low,  host-side registers, the       port settings,
         or the host clock    host queues, every submitted   counters, epochs,
         PLL out of lock      and unsubmitted message, the   the core's
                              ring indices and completions   freed-slot counts
port TX  port down (until     the port's TX MAC and both     everything else
         released), lost      sides of its TX FIFO
         synthesizer lock or
         stopped clk_tx
port RX  port down or stopped the port's RX MAC, ack parser  everything else
         receive clock        and both sides of its ack FIFO
======== ==================== ============================== ==================

Board. A board reset holds the 25 MHz domain, the core PLL and, for 10 ms
after it ends, the PHYs. The core domain is reset through the PLL's loss
of lock, so the host side sees a core reset as below, and the host must
set up the ports again. The loader waits 1 ms and loads the synthesizer
again, and no port comes up before it is locked.

Core. A loss of lock of the core PLL resets every clk_core register. The
port settings return to their reset values, so every port is disabled,
the counters restart at zero, and every message the card held is lost
without a completion. The epoch registers keep their values. While the
host side sees the core in reset (until one core cycle and three host
cycles after it ends), it holds every access with ``host_ready`` low except
reads of ``ID``, ``GLOBAL_STATUS``, ``IRQ_STATUS``, ``IRQ_ENABLE`` and
``BUS_ERRORS``, and counts none of the waits in ``BUS_ERRORS``. It sets the
sticky core-reset bit and clears its consumer indices and its copies of the
producer indices and freed-slot counts. Every TX and RX side is held in
reset, and the 25 MHz side carries on. When the core returns, each ring
sweeps its slot map (2,048 cycles), each pool refills its free list (192
cycles), and the rings clean up as after a host reset. The host side takes
writes again about 10,250 core cycles and 512 host cycles (142 us) after
the core reset ended (clock and reset plan, "Return after a core reset"),
and answers reads of ``COMP_PRODUCER``, ``FREED_SLOTS`` and the completion
rings from then on. A write or a read held during the reset completes then,
exactly once. The host must then set up the ports again.

Host. A host reset comes from ``host_rst_n`` or from a loss of lock of
the deskew PLL on the host clock, which holds the host side in reset until
it locks again. It resets the host side of the slave and both sides of the
five host queues, so every posted write not yet dispatched is lost. It takes
every port down, and each port flushes as for a port-down. Every submitted
message completes with link down, but the cleanup that follows zeroes those
completions, so the host sees none of them. Each ring walks its 2,048
slot-map words, freeing the slot of every valid word and clearing it (4
cycles per word, 8,192 cycles in all, and at least one more for each
valid word, which it frees and clears), clears its no-slot flags,
zeroes its 128 completion entries (one write every fourth cycle, 512
cycles, during the walk) and sets head and tail to zero. The host side
takes writes again only when every port has finished, its copies of the
core's counts have settled and it has zeroed the completion memory itself
(512 host cycles). Until then every write, and every read of
``COMP_PRODUCER``, ``FREED_SLOTS`` and the completion rings, waits with
``host_ready`` low. Port settings, counters and the
core's freed-slot counts are kept, but the host side takes each port's
count at that moment as its zero, so ``FREED_SLOTS`` restarts at zero and
the frees of the cleanup are not counted. Every enabled port comes back up
100 us and 32 core cycles after its flush, with a new epoch.

Port TX. A port's transmit side is reset while the port is down, and on
all four ports while the synthesizer is not loaded and locked or ``clk_tx``
has stopped. The reset holds the MAC and both sides of the TX FIFO, and the
builder's words are discarded meanwhile, so the builder can finish and a
flush can drain. A lost lock or a stopped ``clk_tx`` also takes every port
down, and the TX reset that it caused ends only after port control has held
the port down. A down port's TX side leaves reset when port control
releases it ("Port down and flush"), at least 32 core cycles before the
port goes up. The builder is idle then, because the flush waited for
it and nothing is offered while the port is down, so no TX reset ends while
a frame is being written into the FIFO. A TX reset that ended in mid-frame
would let the frame's tail leave with a good FCS, because the MAC cannot
tell a frame's start from its middle.

A disabled port's TX side also leaves reset after the hold-down and stays
out of reset for as long as the port stays disabled. It is not held until
the enable, because the release must come at least 32 core cycles before
the port-up, so that the TX FIFO's write side is out of reset before the
first frame is built, and waiting for the enable would add those 427 ns to
every port-up that follows one. Nothing is lost by the early release. A
down port is offered no frames, its TX FIFO is empty, and its pins show
what they show in reset (TXC running, TX_CTL and TXD low), which the board
testbench ``tb_port_start`` checks for 20 us on a disabled port.

Port RX. A port's receive side is reset while the port is down and while
its receive clock is stopped. The reset holds the RX MAC, the ack parser
and both sides of the ack FIFO, so acks in the FIFO are lost. After the
reset the receiver waits for an idle line, so a frame already on the line
is ignored.

Interrupts
----------

``host_irq_n`` is low while any bit of ``IRQ_STATUS`` is set with its
``IRQ_ENABLE`` bit. It is driven from a register, one host cycle after the
status changes.

Completion pending (bits 3:0) is a level computed on ``host_clk`` as the
host copy of the producer index not equal to ``COMP_CONSUMER``. The host
copy moves at the host edge at which the slave writes the completion word
into its memory. The ring sends the word in the cycle its head moves, and
the slave registers it, passes it in the port's turn (one core cycle in
four) through the crossing FIFO and writes it. In the host unit testbench
the index moved 128 to 183 ns after the ring's write (about 70 ns later than
with the memory written on the core clock). The bit therefore rises only
once the completion word can be read. Only a consumer write that catches up with the
producer clears it. Port state changed (bits 7:4) is set on every change of
a port's state, between down, up and flushing. Core reset (bit 8) is set
while the host side sees the core in reset, so it can be cleared only once
the core is back. Synthesizer lock lost (bit 9) is set when the
synthesizer's locked status falls. Transmit clock stopped (bit 10) is set
when the clock monitor finds ``clk_tx`` stopped while the synthesizer is
loaded and locked, the case that takes every port down with cause bit 11
and leaves bit 9 alone. The monitor needs about 2 us without a clock edge
(50 oscillator cycles) to decide, and the bit is set within 0.3 us of that
decision. A stop that comes with a lost lock sets bit 9 only. A clock
that runs again and stops again sets bit 10 again. Bits 10:4 are sticky and
cleared by writing ones, and an event in the cycle of that write wins over
the clear.
A host reset clears ``IRQ_ENABLE`` and the sticky bits. A core reset clears
``COMP_CONSUMER`` and sets bit 8.

Counters
--------

Each port has 18 counters of 32 bits, listed in the interface document.
They are cleared by a core reset only and wrap. Each counter counts one
pulse per event, and a scanner folds the carry of its low byte into the
upper word within 72 cycles, far inside the 256 events between carries.

================ ================================== ============================
Counter          Counts                             Moves
================ ================================== ============================
FRAMES_SENT      data frames, new and replayed,     one cycle after the builder
                 aborted ones included              writes the frame's end
                                                    marker into the TX FIFO,
                                                    also while the TX side is in
                                                    reset and the words are
                                                    discarded
FRAMES_REPLAYED  replayed data frames               with FRAMES_SENT
SYNCS_SENT       sync frames                        as FRAMES_SENT
ACKS_ACCEPTED    acks and keepalives used by the    when the ack leaves stage 4
                 engine, sync answers that open a
                 destination included
ACKS_DROPPED     acks and keepalives that reached   when the ack leaves stage 4
                 the engine and were dropped
TIMEOUTS         expiries that went through the     when the expiry leaves stage
                 pipeline, of open, syncing and     4
                 unreachable destinations
FAILED_MESSAGES  completions with a status other    one cycle after the
                 than ok                            completion writer moves head
WRITES_DROPPED   data and descriptor entries (after one cycle after the ring
                 pairing) to card-owned entries     accepts the entry
NO_SLOT_DROPS    data entries refused on an empty   when the entry reaches stage
                 free list                          2 of the ring's command path
BAD_DESCRIPTORS  entries refused at the doorbell    when doorbell processing
                 with bad descriptor or no slot,    decides, or when the
                 and doorbells ignored for their    doorbell leaves stage 2
                 range
ECC_CORRECTED    pool words returned to the builder with the answer
                 with a corrected error
ECC_UNCORRECTED  pool words returned to the builder with the answer
                 with an uncorrectable error
LINK_DOWNS       changes from up to flushing, for   one cycle after the change
                 any cause
TX_FRAMES        frames the MAC ended, data, sync   after the last FCS byte,
                 and aborted                        crossed from clk_tx. A frame
                                                    that ends within a few
                                                    clk_tx cycles of a TX reset
                                                    may go uncounted.
TX_ABORTS        frames the MAC ended with an       as TX_FRAMES
                 inverted FCS (pool error or FIFO
                 underrun)
RX_FRAMES        frames received with a good FCS,   after the last byte, crossed
                 no RX_ER and at least 64 bytes,    from clk_rx
                 of any type and address
RX_CRC_ERRORS    frames received with a bad FCS,    as RX_FRAMES
                 with RX_ER or under 64 bytes
RX_ACK_OVERRUNS  acks that passed every check but   as RX_FRAMES
                 found the ack FIFO full
================ ================================== ============================

A frame of 64 bytes or more that fails the ack parser's checks
(destination MAC, EtherType, version, type, destination node, source node
range) is counted in ``RX_FRAMES`` alone, and a shorter one in
``RX_CRC_ERRORS`` (interface document, "Frames"). Neither counts in
``ACKS_DROPPED``, which counts only acks that reached the window engine. A
card on a shared segment sees frames of other stations, and those are not
acks that it dropped. While a port is down its receive side is in reset,
so a frame that arrives then is counted nowhere, not even in
``RX_FRAMES`` or ``RX_CRC_ERRORS``.

Each event pulse passes a register at the boundary of the register file,
so the count includes it two core cycles after the edge that raised the
pulse. A counter read samples the count one core cycle after the read
reaches the register file. The read leaves the dispatcher only once every port's
command path is empty and the event pulses of its commands are out, so a
read right behind the writes that move ``WRITES_DROPPED`` or
``NO_SLOT_DROPS`` counts all of them. ``BAD_DESCRIPTORS`` is different,
because doorbell processing decides after the doorbell has left the command
path, so a read right behind a doorbell can come before the refusal
(interface document, "Requests that meet").

ECC
---

Every pool word is a (72,64) code: 64 data bits, 7 Hamming check bits and
an overall parity bit, with data bit ``i`` at the ``i``-th Hamming position
that is not a power of two. A full write (all eight byte enables) is
encoded as it comes. A partial write reads its word, corrects it, merges
its bytes and writes the word back encoded. An uncorrectable old word is
merged as it was read, so its bad bits become part of a valid word.

The builder's reads are decoded. A single-bit error is corrected in the
answer and counted in ``ECC_CORRECTED``. The RAM keeps the error, and a
replay reads and counts it again. An uncorrectable error counts in
``ECC_UNCORRECTED``. The builder then ends the frame with an abort marker
in the TX FIFO, and the MAC sends the frame with an inverted FCS and counts
it in ``TX_ABORTS``. One cycle after the builder has finished reading the
frame it reports the error to the window engine, which marks the frame as
given up with pool error (see "Window rules"). The frame is never replayed,
and its descriptors complete with pool error, which outranks every other
error status, also in a flush.

The MAC also ends a frame with an inverted FCS when the TX FIFO runs dry
in mid-frame, and drops the rest of that frame. That frame is counted in
``TX_ABORTS`` but is not a pool error. The far end never acks it, so it is
replayed after the timeout.

Writing 1 to ``CONTROL`` bit 1 (bit 2) marks the next full data word
(all eight bytes enabled) that the host writes to that port after the
``CONTROL`` write, because the bits are applied on the host side as the
write is taken. Bit 0 must be written as 1 with it, because every
``CONTROL`` write also sets the enable. A double error flips data bits 0
and 1 of the stored word, a single error data bit 0. Partial writes do not
take the mark.

Budgets
-------

The figures below fix the sizes of the design. Where the plan's own
arithmetic and the requirements differ, the requirement's figure is kept.

Host bus. At 100 MHz and 70 % efficiency the bus moves 70 M words per
second (280 MB/s). The goodput target of 2 Gb/s is 250 MB/s of segment
payload. A one-segment message of 256 bytes costs 2 cycles of descriptor,
64 of data, 1 of doorbell and 4 for the completion read (three wait
states, because inputs and outputs are registered), 71 cycles in all.
250 MB/s is 976,563 such messages per second, which needs 69.3 M cycles
against the 70 M available. The idle cycle that the host must leave after
a read before it drives a write adds one cycle per read burst. Paid after
every message it gives 72 cycles and 70.3 M, over the limit, so the budget
holds only when the host reads completions in bursts of two or more
(71.5 cycles, 69.8 M). The plan counted the completion read as two cycles
(69 per message), and the requirements count descriptors and payload only
(66 per message, 64.5 M). A 16-segment message costs 2 + 1,024 + 1 + 4 + 1
= 1,032 cycles for 4,096 bytes, 63.0 M cycles per second at 250 MB/s. The
top-level testbench's host reached 2.038 Gb/s over 12,000 one-segment
messages with the bus at 70 %.

Core path. The core moves 8 bytes per cycle at 75 MHz, 600 MB/s, which is
the host's 400 MB/s peak plus half again. Paired writes reach the core as
50 M entries per second at most. The dispatcher and the pools take one
entry per core cycle. A ring's command path does too, except in the cycles
listed under "Host bus", among them the packer's reads of a frame's slots
(up to 4 per frame), which go first so that writes behind a doorbell never
delay its frame.

Line. A frame with four full segments is 1,090 bytes with its FCS, and
1,110 byte times with preamble, start delimiter and gap, so it leaves
every 8.88 us and carries 922 Mb/s of segment data per port, 3.69 Gb/s on
four ports. The top-level test ``r14_line_rate`` measured 64 such frames
8,880.0 ns apart.

Builder. With the pool's read latency of 7 cycles, a full frame of 1,086
bytes takes the builder 277 core cycles, five more than its 272 FIFO
words, which is 294 MB/s against the line's 125 MB/s. The builder sends a
segment's first pool read in the cycle its descriptor answer arrives, which
hides the seventh cycle. Frames of four 1-byte segments still reach 198
MB/s. Because the builder runs at most one frame ahead of the line, it
must build each frame within the line time of the frame ahead of it, and a
full frame takes 277 cycles (3.69 us) against 8.88 us (666 cycles).

Pool. 192 slots of 256 bytes hold 48 full frames, 426 us of line time,
against a window of 32 frames (284 us). A read answers 7 cycles after its
request on an idle pool. Reads and full writes go one per cycle each at
the same time, the two halves of one word written back to back go at one
write per cycle, and the free list takes and frees one slot per cycle.

Ring. 128 one-segment messages packed four to a frame fill 32 frames, 284
us of line time. That is more than a timeout, two round trips and one
frame (100 + 40 + 9 us), so a lost frame does not idle a port while the
host keeps the ring full. Doorbell processing takes 6 core cycles for an
accepted entry, and the completion writer 20 cycles per entry, 12.5 M and
3.75 M entries per second per port, against the 0.24 M one-segment messages
per second that each port carries at 2 Gb/s in all.

Latency. On an idle port, a doorbell for a one-segment message of 256
bytes puts its first preamble byte on the pins 1.53 to 1.55 us after the
bus edge that takes the doorbell, within the 2 us of the requirements. The
stages, derived from the RTL with every queue empty:

==================================================== ============ ================
Stage                                                Cycles       Time
==================================================== ============ ================
bus write: pin register, stage two, push register,   4 host       40 ns
write stage, queue write
port queue (pointer synchronizer, Gray decode,       10 core      120 to 133 ns
RAM read, output buffer), dispatcher, its output     edges
slice and the command slice, to the ring's handshake
ring command path, to the tail update, behind the    4 core       53 ns
message's last data write
doorbell processing: descriptor and valid summary    6 core       80 ns
read, checks
packer: append register, choice, slot-map read,      9 core       120 ns
open handshake
window engine: pipeline, new-frame queue, offer      10 core      133 ns
check, builder take
builder: header, descriptor and first pool answer,   70 core      933 ns
then words up to the 66th
MAC: pointer synchronizer, Gray decode, used count,  7 tx edges   48 to 56 ns
threshold compare, transmit state, output cell
total                                                             1.53 to 1.55 us
==================================================== ============ ================

The core stages take 9 + 4 + 6 + 9 + 10 + 70 = 108 cycles (1,440 ns),
counted from the first core edge that samples the queue write, which comes
0 to 13.3 ns after it. The MAC's first edge comes 0 to 8 ns after the 66th
word is written and is followed by six transmit cycles (48 ns). The total
is therefore 40 + 1,440 + 48 = 1,528 ns plus up to 21 ns of clock phase,
1.53 to 1.55 us.

The doorbell reaches stage 2 of the ring's command path while the last
data write of the message is still in the pool write register, and it
moves the tail only once that write has been taken, which costs the fourth
cycle of that stage. While idle, the MAC already holds the first two words
of a frame in its own registers, so the threshold of 64 waiting words is
met when the builder has written 66. A frame shorter than that starts once
its end marker's frame count has crossed, which is earlier. That count is
decoded from Gray code over two ``clk_tx`` cycles, because in one cycle the
11-bit decode was the worst ``clk_tx`` path of every routed seed. The builder's stage
assumes that the pool answers its first read 7 cycles after the request
and is otherwise idle, and that the first read leaves in the cycle of the
descriptor answer, so the stage is as long as it was with the pool's
earlier latency of 6 cycles. The packer's stage holds one cycle in the
register that takes the entry from doorbell processing.

The top-level test ``latency`` measures this on every port with the bus at
100 % and at 70 %. With the bus quiet after the doorbell, one-segment
messages give 1.50 to 1.52 us and 16-segment messages 1.53 to 1.57 us.
When the host goes on writing the next message to the same port right
after the doorbell, the figures stay in that range, 1.50 to 1.52 us for one
segment and 1.56 us for 16 segments, the worst of the 48 doorbells being
1.566 us. The test ``cross_latency`` rings port 1 behind one to eight
entries rung on port 0 and up to 264 writes after them, and port 1's first
frame leaves 1.50 to 1.52 us after its doorbell. Behind one-segment
messages of under 96 bytes rung one by one on another port at the full bus
rate, which build a backlog in that port's queue, the idle port's first
frame leaves 1.518 to 1.530 us after its doorbell behind 8, 32 and 100
one-byte messages and 32 of 64 bytes (``cross_latency_short``), where the
shared crossing of release 1.0 took 2.014, 3.620, 8.546 and 1.884 us.

Recovery. Detection takes at most 500 us for a silent link (the silence is
counted in whole microseconds), about 2.1 us for a stopped receive clock
(2,067 ns measured from the stopped clock to the core's status), and a few
cycles for a PHY interrupt. The flush then drains the pipeline and the
builder's frame (at most 277 cycles), fails the frames in flight through
the retire walker (at most 192 frames, because each holds a slot, at 8
cycles each, 1,536 cycles), frees the unframed segments (under 800 cycles)
and writes up to 128 completions (20 cycles each, 2,560 cycles). Taken one
after the other that is about 5,200 core cycles (70 us), so every
outstanding descriptor has its completion within about 0.57 ms of a silent
link and 0.07 ms of a stopped clock. The top-level test ``r6_link_loss``
checks both cases against 1 ms.

Unit interfaces
---------------

Every unit below the host crossing runs on ``clk_core`` unless a signal is
marked otherwise. A stream is a ``valid``/``ready`` pair and moves a word at
every edge at which both are high. Resets are active high, asserted
asynchronously and released on the unit's own clock. Per-port arrays are
packed, port ``p`` in slice ``p``.

Host slave (``host_slave``) to the ports and registers:

=========================== ====== ======================================
Signal                      Dir    Meaning
=========================== ====== ======================================
cmd_valid[3:0]              out    stream per port
cmd_ready[3:0]              in
cmd_kind[1:0]               out    0 data write, 1 descriptor write,
                                   2 doorbell
cmd_entry[6:0]              out    ring entry
cmd_segment[3:0]            out    segment (data writes)
cmd_word[4:0]               out    64-bit word in the segment
cmd_data[63:0]              out    data, descriptor, or new tail in 7:0
cmd_be[7:0]                 out    byte enables, bit i for byte i
port_idle[3:0]              in     the port's command slice and command
                                   path are empty and the counter events
                                   of its commands are issued
                                   (``command_idle``, registered in the
                                   port)
reg_valid, reg_write        out    core register access, one at a time
reg_addr[21:2]              out    bus word address
reg_wdata[31:0]             out
reg_rvalid, reg_rdata[31:0] in     read answer, any later cycle
host_reset_core             out    host reset or core reset cleanup in
                                   progress (level)
host_reset_done[3:0]        in     each port finished its host-reset
                                   cleanup (level, high until
                                   host_reset_core falls)
comp_wr_valid[3:0]          in     completion write of each port
                                   (registered in the ring, at least four
                                   cycles apart)
comp_wr_entry[3:0][6:0]     in     ring entry of the write
comp_wr_data[3:0][31:0]     in     completion word, or zero while the
                                   ring clears its entries
comp_producer[3:0][7:0]     in     producer index (the ring's head); the
                                   slave passes it on to the host only
                                   with the write of the entry it covers
freed_slots[3:0][15:0]      in     freed-slot counts of the pools
port_state_change[3:0]      in     a port's state changed (pulse)
core_locked, synth_locked   in     lock levels from ``board_ctrl``
synth_lock_lost             in     the synthesizer's locked status fell
                                   (pulse)
tx_clock_stopped            in     the clock monitor found clk_tx stopped
                                   with the synthesizer loaded and locked
                                   (pulse from ``board_ctrl``)
=========================== ====== ======================================

A doorbell is queued in the same per-port stream as the data writes, so it
reaches the ring only after every earlier write to that port. In each port
the stream passes a two-entry register slice (``skid_buffer``, cleared by
``host_reset_core``) before it reaches the ring, which keeps the ring's
ready off the dispatcher's path.

The slave holds each port's completion write in a register and passes one
port's write per core cycle, in turn, into a 16-entry crossing FIFO (LUT
RAM) with the port's producer index. A ring sends at most one write in four
cycles, so a write never waits for more than one turn. On ``host_clk`` the
slave takes one word per cycle from the FIFO, faster than the core can fill
it, and writes it into the completion memory. The host's copy of the
producer index moves at the edge that writes the entry it covers, so no
crossing stands between the two. The freed-slot counts cross to
``host_clk`` as Gray counts.

A read and a write of one entry at the same edge are the one case that the
block RAM does not define. The slave registers every write's address and
word for one more edge and compares the address with the sampled read
address. On a match the read takes the written word, which goes to the pins
through the core answer register at the usual edges, instead of the RAM's
output. After a host or core reset the slave zeroes all 512 entries itself
(512 host cycles) once its copies of the core counts come out of reset, and
drops any completion word that arrives meanwhile, because such a word was
sent before the rings cleaned up. The bus opens only after this sweep, so
the rings read zero whether or not the rings' own zero writes got through
a crossing that was in reset. A core register read leaves the dispatcher only when
its command stage and output slice are empty, every bit of ``port_idle`` is high and no command was handed to a port in
the two cycles before, because ``port_idle`` is registered twice on its way.

Ring (``ring``, contains the segment packer) and pool (``pool``):

=========================== ====== ======================================
Signal                      Dir    Meaning
=========================== ====== ======================================
ready                       pool   free list refilled after a core
                                   reset (``pool_ready`` at the ring);
                                   the ring takes no command before it
slot_available              pool   free list not empty
slot_next[7:0]              pool   slot that a take would return
slot_take                   ring   pop the free list
free_valid, free_ready      to     one freed slot per edge, from the
free_slot[7:0]              pool   ring or the retire walker (merged in
                                   the port, which takes them in turn
                                   when both wait, the walker's through
                                   a two-entry register slice)
freed_slots[15:0]           pool   every free counted, to the host slave
pool_wr_valid, _ready       ring   pool write stream
pool_wr_slot[7:0]                  slot
pool_wr_word[4:0]                  word in the slot
pool_wr_data[63:0]                 data
pool_wr_be[7:0]                    byte enables; anything but all ones is
                                   merged with a read-modify-write
pool_rd_valid, _ready       build  pool read request stream
pool_rd_slot[7:0]
pool_rd_word[4:0]
pool_rd_data_valid          pool   answers in request order
pool_rd_data[63:0]
pool_rd_corrected           pool   single-bit error corrected
pool_rd_uncorrectable       pool   double-bit error found
=========================== ====== ======================================

Packer (in the ring) to the window engine:

=========================== ====== ======================================
Signal                      Dir    Meaning
=========================== ====== ======================================
dest_can_open[15:0]         engine open, ``next - retired < 32`` and no
                                   flush (a register, valid from the
                                   second cycle after ``open_done``)
open_queue_room             engine fewer than two new frames wait in
                                   the engine's queue besides the one
                                   offered to the builder (a register)
open_valid, open_ready      packer both registers, one open request in
                                   flight at a time
open_dest[3:0]
open_count[2:0]                    1 to 4 segments
open_refs[3:0][18:0]               reference ``r`` is {entry, segment,
                                   slot}, 7 + 4 + 8 bits
open_done                   engine the frame is in the table
dest_unreachable[15:0]      engine sync retry limit reached (a
                                   register); the packer fails the queued
                                   segments itself
=========================== ====== ======================================

Every signal between the ring and the engine leaves a register, because
the placer can put the two units far apart. The engine checks the window
space and its queue room again before it issues an open, so the registered
copies only steer the packer's choice, and the packer waits two cycles
after ``open_done`` before it chooses again. Doorbell processing hands an
accepted entry to the packer through a register, from which it joins its
destination's queue a cycle later.

Window engine (``window_engine``) to the frame builder and the ring:

=========================== ====== ======================================
Signal                      Dir    Meaning
=========================== ====== ======================================
tx_valid, tx_ready          engine frames to build, replays first; a
                                   replay or new frame that is no longer
                                   outstanding is dropped before it is
                                   offered
tx_sync                            sync frame (no segments)
tx_replay                          replayed data frame
tx_dest[3:0], tx_seq[15:0]
tx_base[15:0]                      window base for the header
tx_count[2:0]                      frame-table contents
tx_refs[3:0][18:0]
build_busy                  build  reading the pool for the frame taken
                                   last
build_error_valid           build  the frame taken last had an
                                   uncorrectable word
tx_frame_end                mac    the MAC ended a frame (pulse,
                                   ``tx_frame_event``)
tx_line_reset               mac    the TX FIFO's write side is in reset
                                   (level)
epoch[15:0]                 ctrl   current epoch
retire_valid, _ready        engine one descriptor's share of a frame,
                                   into a two-entry register slice in
                                   the ring
retire_entry[6:0]
retire_count[4:0]                  segments of that entry in the frame
retire_status[3:0]
ack_valid, ack_ready        parser ack records from the crossing FIFO
ack_record[71:0]                   see ``outbox_pkg::ack_record``
=========================== ====== ======================================

Frame builder to the ring and the MAC:

=========================== ====== ======================================
Signal                      Dir    Meaning
=========================== ====== ======================================
desc_rd_valid, _ready       build  descriptor read request
desc_rd_entry[6:0]
desc_rd_data_valid          ring   answer
desc_rd_data[63:0]
txf_valid, txf_ready        build  TX FIFO write stream, 36 bits
txf_data[35:0]                     four lanes of 9 bits, lane 0 (bits
                                   8:0) first on the wire
txf_in_reset                mac    the FIFO's write side is in reset;
                                   the port then takes and discards the
                                   builder's words
=========================== ====== ======================================

A TX FIFO lane is ``{flag, byte}``. With the flag clear the byte is frame
data. With the flag set the byte is a marker that ends the frame: 0x00 ends
it with a good FCS and 0x01 ends it with an inverted FCS. The lanes after a
marker in the same word are ignored, so every frame starts in lane 0.

Port control (``port_ctrl``):

=========================== ====== ======================================
Signal                      Dir    Meaning
=========================== ====== ======================================
port_up                     ctrl   destinations may sync and send
flush_req                   ctrl   level, from port-down to flush_done
engine_flush_done           engine pipeline, queues and walker drained,
                                   every frame in flight failed
ring_flush_done             ring   every submitted descriptor completed
tx_hold, rx_hold            ctrl   to the clock unit's reset generators;
                                   ``tx_hold`` falls when the transmit
                                   clock is good once the port has been
                                   down 100 us, and ``rx_hold`` as it
                                   goes up
synth_locked                board  transmit clock good
                                   (``tx_good_core``, synthesizer loaded
                                   and locked and ``clk_tx`` running)
rx_activity                 parser a frame passed the ack checks (pulse,
                                   crossed from the receive clock);
                                   restarts the silence count
status[15:0]                ctrl   ``STATUS`` bits, and in bit 5 the
                                   starting bit for the core registers
                                   (the port is down and may come up
                                   from the eighth cycle of the bit on)
=========================== ====== ======================================

``port_ctrl`` has four parameters: ``SILENCE_US`` (500), ``HOLD_DOWN_US``
(100), ``START_CYCLES`` (32), the least number of core cycles from the
fall of ``tx_hold`` to the port going up, and ``SETTLE_CYCLES`` (8), the
cycles for which the port shows its starting bit before it goes up. The
release takes about ten core cycles through the board's and the TX FIFO's
synchronizers, so the start waits three times that. The settle time covers
the three cycles that a settings value needs from the register file's
decision to the port, with margin.
