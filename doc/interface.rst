Message outbox: ports, registers and formats
============================================

This is what the host, the PHYs and the far end see of the outbox. Every
number that a testbench needs is given here once. Byte order on the wire is
network order (most significant byte first). Host words are little-endian:
byte lane 0 of ``host_d`` (bits 7:0) is the lowest byte address.

Host bus
--------

The host bus is synchronous to ``host_clk`` (100 MHz). Every input is
sampled and every output is driven on the rising edge. The interface is
1.8 V LVCMOS on banks 2 and 3.

============== ===== =====================================================
Signal         Dir   Meaning
============== ===== =====================================================
host_clk       in    bus clock, 100 MHz
host_rst_n     in    host reset, active low, asynchronous assertion
host_a[21:2]   in    word address
host_d[31:0]   inout write data from the host, read data from the card
host_be_n[3:0] in    byte enables for writes, active low; ignored on reads
host_cs_n      in    chip select, active low
host_we_n      in    write strobe, active low
host_rd_n      in    read strobe, active low
host_ready     out   transfer acknowledge, active high
host_irq_n     out   interrupt, active low, level
============== ===== =====================================================

A cycle with ``host_cs_n`` and ``host_we_n`` low is a write request, and one
with ``host_cs_n`` and ``host_rd_n`` low is a read request. A request with
both strobes low is ignored and counted as a protocol error. The host holds
address, byte enables, strobes and write data until the request completes.

Writes are posted. A write completes at the first rising edge at which
``host_ready`` is high. While the card can accept writes, ``host_ready``
stays high, so back-to-back writes complete one per cycle.

A read completes at the first rising edge, from the third edge of the
request on, at which ``host_ready`` is high. The card drives ``host_ready``
low at the second edge of a read and keeps it low until the read data is on
``host_d``. It then drives ``host_ready`` high for exactly one cycle with
the data. The host must not look at ``host_ready`` on the first two edges of
a read, because the card's registered outputs cannot answer earlier. Reads
of host-side registers and of the completion ring complete at the fourth
edge (three wait states), except that a read of state behind logic in
reset waits longer, as "Resets and the bus" says. Reads of core-side
registers wait until the ports have acted on every earlier write, and
complete when they return (specification, "Host bus", gives the edges on an idle card).

The card drives ``host_d`` only from the second edge of a read until the
edge at which the read completes, and releases it in the following cycle.
The host must therefore leave one idle cycle after a read before it drives
``host_d`` for a write. A read may follow a read with no idle cycle. The
idle cycle is needed only before a write.

Example: a write at edge 10, then a read of the completion ring presented at
edge 11. The card samples the read at edge 11, drives ``host_ready`` low
from edge 12, and drives data with ``host_ready`` high from edge 13, so the
host takes the data at edge 14.

Resets and the bus
~~~~~~~~~~~~~~~~~~

While ``host_rst_n`` is low, and while the PLL that the card puts on
``host_clk`` reports no lock (from power-up until it first locks, and
whenever it loses lock), the card is in host reset. For three cycles after
both are good again it holds ``host_ready`` low, so a write presented then
waits and a read completes later than usual. After a host reset every port
flushes, and each ring then walks its 2,048 slot-map words to free the
slots of every entry being filled and zeroes its completion ring, and the
card then zeroes all four completion rings once more on its host side (512
host cycles). The card accepts no write until all of this is done, which
keeps ``host_ready`` low for the flush time of the slowest port plus about
8,200 core cycles and 512 host cycles (115 us). Host-side and core registers are read as usual meanwhile. A read of
``COMP_PRODUCER``, ``FREED_SLOTS`` or a completion ring waits with
``host_ready`` low until the card takes writes again, because the host
copies of the producer indices and freed-slot counts are held in reset and
the rings are being zeroed, and then completes with the value of that
moment. ``FREED_SLOTS`` restarts from zero at that point and counts only
the slots freed after it, so the frees of the cleanup itself are not
counted. Every slot is then free, so the host starts its own count of
slots taken from zero too. ``GLOBAL_STATUS`` bit 2 shows when writes are
taken again.

The host side sees the core in reset from the moment a core reset begins
until one core cycle and three host cycles after it ends. Meanwhile the
card takes no write, and it answers at the fourth edge, as usual, only
reads of the host-side registers that a core reset leaves alone: ``ID``,
``GLOBAL_STATUS``, ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``BUS_ERRORS``.
Every other access waits with ``host_ready`` low. A read of
``COMP_CONSUMER`` completes, and a core register read goes on to the
core, once the host side sees the core out of reset. A read of
``COMP_PRODUCER``, ``FREED_SLOTS`` or a completion ring completes once the
card takes writes again. Each returns the value of that moment, with the
edges of any delayed read. A core register read
that the reset catches on its way to the core is lost with the host
queues and is sent again once the core is back. It then waits only for
writes taken after the reset, because the reset empties the queues. The rings sweep their
slot maps and clean up as after a host reset, and every write, host-side
registers included, waits until about 10,250 core cycles and 512 host
cycles (142 us) after the core reset ended and then completes once. The
clock and reset plan ("Return after a core reset") derives the figure.
``GLOBAL_STATUS`` bit 2 rises when the card takes writes again, and ``FREED_SLOTS`` restarts from zero
as after a host reset. ``COMP_CONSUMER`` is cleared by a host reset and by
a core reset.

None of these waits counts in ``BUS_ERRORS``. A write that the card took
at the edge at which a reset began, before the host side could see it, is
lost with the posted writes that the reset discards, and is not counted
either.

Two 32-bit writes pair into one 64-bit entry when they go to the two halves
of one 64-bit word and no other write or read to the core comes between
them. Accesses to host-side registers between the halves do not break the
pair. A partner that comes within 15 cycles in which the card can take
writes pairs with the held half. After 16 such cycles the half goes on
alone. The pool merges a lone half into its word, so the bytes that arrive
are the same either way. Writes to registers ignore the byte enables.

Address map
-----------

Addresses below are byte addresses. ``p`` is the port (0 to 3), ``e`` the
ring entry (0 to 127) and ``s`` the segment (0 to 15).

======================== ========== ======================================
Range                    Access     Contents
======================== ========== ======================================
0x000000 - 0x1FFFFF      write      data apertures; A[20:19] = p,
                                    A[18:12] = e, A[11:8] = s,
                                    A[7:2] = word within the segment
0x200000 + p x 0x4000    write      descriptor ring, 8 bytes per entry,
  + 0x0000 - 0x03FF                 entry e at offset e x 8
0x200000 + p x 0x4000    read       completion ring, 4 bytes per entry,
  + 0x1000 - 0x11FF                 entry e at offset e x 4
0x200000 + p x 0x4000    read/write port registers
  + 0x2000 - 0x20FF
0x210000 - 0x2100FF      read/write global registers
======================== ========== ======================================

Writes to a read-only range or register, or to an unmapped address (an
offset that the register tables do not list included), are dropped and
counted in ``BUS_ERRORS``. Reads of a write-only range or register
(``DOORBELL``) and of an unmapped address return zero at the fourth edge.

Port registers
--------------

Offsets are from the port's register base (0x202000 + p x 0x4000). "Host"
registers live in the ``host_clk`` domain and answer with three wait
states. "Core" registers live in ``clk_core`` and answer once every
earlier write has reached its port.

====== ================ ====== ====== =====================================
Offset Name             Access Domain Contents
====== ================ ====== ====== =====================================
0x00   DOORBELL         W      core   [7:0] new tail index, modulo 256
0x04   TAIL             R      core   [7:0] tail index last accepted
0x08   COMP_PRODUCER    R      host   [7:0] completion producer index
0x0C   COMP_CONSUMER    R/W    host   [7:0] completion consumer index
0x10   FREED_SLOTS      R      host   [15:0] slots freed since the card
                                      last took writes again after a
                                      host or core reset, modulo 65536
0x14   CONTROL          R/W    core   [0] port enable (reset 0);
                                      [1] write 1 to inject a double-bit
                                      error into the next data word, all
                                      eight bytes enabled, that the host
                                      writes to this port; [2] the same
                                      for a single-bit error. If both are
                                      pending, the next full word takes
                                      the double-bit error and the
                                      single-bit request is dropped. Bits
                                      1 and 2 read as zero, and every
                                      write also sets the enable from
                                      bit 0
0x18   STATUS           R      core   [1:0] port state (0 down, 1 flushing,
                                      2 up); [2] link good;
                                      [3] receive clock alive;
                                      [4] transmit clock good
                                      (synthesizer loaded and locked,
                                      and clk_tx running);
                                      [15:8] the causes present in the
                                      cycle the port last left the up
                                      state, one bit each, so several can
                                      be set (bit 8 receive clock lost, 9
                                      link silent, 10 PHY interrupt, 11
                                      lock lost or clk_tx stopped, 12
                                      disabled by host or host reset)
0x1C   TIMEOUT          R/W    core   [15:0] retransmit timeout in us
                                      (reset 100; a value below 4 is
                                      written as 4)
0x20   RETRY_LIMIT      R/W    core   [3:0] replays before failure
                                      (reset 7)
0x24   LOCAL_MAC_LOW    R/W    core   [31:0] source MAC bits 31:0
0x28   LOCAL_MAC_HIGH   R/W    core   [15:0] source MAC bits 47:32
0x2C   PEER_MAC_LOW     R/W    core   [31:0] far-end MAC bits 31:0
0x30   PEER_MAC_HIGH    R/W    core   [15:0] far-end MAC bits 47:32
0x34   NODE_IDS         R/W    core   [15:0] source node; [31:16]
                                      destination node base (bits 3:0
                                      ignored)
0x38   EPOCH            R/W    core   [15:0] current epoch; the next
                                      port-up uses the value plus one;
                                      not cleared by any reset
0x40   FRAMES_SENT      R      core   data frames, new and replayed,
                                      written whole into the TX FIFO
0x44   FRAMES_REPLAYED  R      core   replayed data frames among them
0x48   SYNCS_SENT       R      core   sync frames written into the TX FIFO
0x4C   ACKS_ACCEPTED    R      core   acks and keepalives used by the
                                      window engine
0x50   ACKS_DROPPED     R      core   acks and keepalives that reached the
                                      window engine and were dropped
                                      (stale epoch, class, destination not
                                      open, outside the window)
0x54   TIMEOUTS         R      core   timer expiries of data, sync and
                                      unreachable destinations
0x58   FAILED_MESSAGES  R      core   completions with a status other
                                      than ok
0x5C   WRITES_DROPPED   R      core   data and descriptor write entries
                                      (after pairing) to card-owned entries
0x60   NO_SLOT_DROPS    R      core   data write entries refused on an
                                      empty free list
0x64   BAD_DESCRIPTORS  R      core   entries refused at the doorbell
                                      (bad descriptor or no slot), and
                                      doorbells ignored for their range
0x68   ECC_CORRECTED    R      core   pool words read by the builder with
                                      a corrected single-bit error
0x6C   ECC_UNCORRECTED  R      core   pool words read by the builder with
                                      an uncorrectable error
0x70   LINK_DOWNS       R      core   changes from up to flushing
0x74   TX_FRAMES        R      core   frames ended by the MAC, aborted
                                      ones included
0x78   TX_ABORTS        R      core   frames ended with an inverted FCS
0x7C   RX_FRAMES        R      core   frames received with a good FCS
                                      and at least 64 bytes long, of any
                                      type and address
0x80   RX_CRC_ERRORS    R      core   frames received with a bad FCS,
                                      with RX_ER, or shorter than 64
                                      bytes (runts, see "Frames")
0x84   RX_ACK_OVERRUNS  R      core   acks lost to a full ack FIFO
====== ================ ====== ====== =====================================

Every counter is 32 bits, is cleared by a core reset and by nothing else,
and wraps. The specification ("Counters") says when each one moves. The
destination MAC of destination ``d`` is ``PEER_MAC`` with bits 3:0
replaced by ``d``, and its node number is the destination node base with
bits 3:0 replaced by ``d``.

Source and destination settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``LOCAL_MAC_LOW``, ``LOCAL_MAC_HIGH``, ``PEER_MAC_LOW``, ``PEER_MAC_HIGH``,
``NODE_IDS`` and ``EPOCH`` reach the port only while it is down (``STATUS``
state 0). A write to one of them takes effect at once while the port is
down, and otherwise it is held and takes effect when the port is next down.
A read returns the value last written, also while the write is held. When
no ``EPOCH`` write is held, ``EPOCH`` reads the port's current epoch, which
each port-up advances. The builder and the ack checks therefore never see
one of these values change while the port is flushing or up, and a port
that comes up uses the values held for it.

A write that takes effect at once reaches the port before any later
register read is answered and before any later ``CONTROL`` write reaches
the port, so a port enabled behind its settings comes up with them. A held
``EPOCH`` write sets the port's epoch when the port is next down, and the
port-up after that uses the written value plus one.

A write to a down port takes effect before the port next comes up,
whether the port is enabled or not and however long it has been down.
The one exception is a write that reaches the core registers in the last
six core cycles (80 ns) before a port-up. Port control tells the core
registers eight core cycles ahead that the port is about to come up, and
a write that arrives after that is held until the port is next down, as
if it had come just after the port-up. ``STATUS`` shows the port down
during those eight cycles. For example, a port enabled at power-on that
waits for its link takes a ``PEER_MAC`` write at once, and when the link
comes up the port's sync frames already carry the new address.

Global registers
----------------

====== ================ ====== ====== =====================================
Offset Name             Access Domain Contents
====== ================ ====== ====== =====================================
0x00   ID               R      host   0x4F420001
0x04   GLOBAL_STATUS    R      host   [0] core clock locked; [1]
                                      synthesizer locked; [2] core ready
                                      (out of reset and initialized)
0x08   IRQ_STATUS       R/W1C  host   [3:0] completion pending per port
                                      (level, producer not equal to
                                      consumer, not cleared by writing);
                                      [7:4] port state changed per port
                                      (sticky); [8] core reset occurred
                                      (sticky); [9] synthesizer lock lost
                                      (sticky); [10] transmit clock
                                      stopped (sticky)
0x0C   IRQ_ENABLE       R/W    host   same bits as IRQ_STATUS (reset 0)
0x10   BUS_ERRORS       R      host   dropped or malformed bus requests
0x14   SCRATCH          R/W    core   [31:0] free for software
0x18   SYNTH_CONTROL    R/W    core   [0] write 1 to reload the
                                      synthesizer image, which takes all
                                      four ports down until lock returns;
                                      [1] loader busy, from a board reset
                                      or a reload write until the
                                      lock-detect has been high for
                                      100 us
0x1C   MDIO             R/W    core   write: [31] start, [30] read,
                                      [29:25] PHY address, [24:20]
                                      register, [15:0] write data (a start
                                      while busy is ignored); read: [31]
                                      busy, [15:0] data of the last read
====== ================ ====== ====== =====================================

``host_irq_n`` is low while ``IRQ_STATUS & IRQ_ENABLE`` is non-zero. A core
reset leaves ``ID``, ``GLOBAL_STATUS``, ``IRQ_STATUS``, ``IRQ_ENABLE`` and
``BUS_ERRORS`` alone, so they are read as usual while it lasts. Writes to
them, like every other access, wait for the core as "Resets and the bus"
describes.

Descriptor
----------

A descriptor is one 64-bit word, written as two 32-bit bus writes in
either order (bits 31:0 at offset 0, bits 63:32 at offset 4).

======= ==================== =============================================
Bits    Field                Values
======= ==================== =============================================
15:0    tag                  message tag, returned in the completion
19:16   destination          0 to 15 on this port
23:20   class                0 (other values are a bad descriptor)
28:24   segment count        1 to 16 (other values are a bad descriptor)
31:29   reserved             written as zero, ignored
40:32   last segment length  1 to 256 bytes (other values are a bad
                             descriptor)
47:41   reserved             written as zero, ignored
53:48   mailbox              0 to 63
55:54   letter               0 to 3
63:56   reserved             written as zero, ignored
======= ==================== =============================================

Every segment but the last carries 256 bytes. The data of segment ``s`` of
entry ``e`` is written to its aperture at offsets 0 to its length minus one.

Completion
----------

A completion is one 32-bit word at completion entry ``e`` for descriptor
entry ``e``.

======= ============ ======================================================
Bits    Field        Values
======= ============ ======================================================
3:0     status       0 ok, 1 retries exhausted, 2 link down, 3 pool error,
                     4 no slot, 5 bad descriptor
7:4     reserved     zero
23:8    tag          the descriptor's tag
30:24   index        ring entry e
31      phase        1 on the first pass through the ring after a reset of
                     the ring indices, 0 on the second, and so on
======= ============ ======================================================

The phase bit of the completion written when the producer index moves from
``i`` to ``i + 1`` is the inverse of bit 7 of ``i``. The card writes each
completion word once, at one ``host_clk`` edge, and ``COMP_PRODUCER`` moves
from ``i`` to ``i + 1`` at that same edge. Every read returns an entry
whole, never part of the old word and part of the new one. A read whose
request the card samples at or after the edge that writes the entry
returns the new word, and one sampled before it returns the old word. The
host may therefore trust every entry below the ``COMP_PRODUCER`` value it
has read, and a host that polls the phase bit may use the first read that
shows the new phase. After a reset of the ring indices the card writes zero
to all 128 completion entries before it accepts the first write.

When a descriptor's segments end with different statuses, the completion
carries the first error in this order: pool error, link down, retries
exhausted. A descriptor refused at the doorbell carries no slot if one of
its data writes found the free list empty, and otherwise bad descriptor.

Frames
------

Every frame is Ethernet II with EtherType 0x88B5, a 16-byte outbox header,
and for data frames up to four segments. The MAC adds preamble, start
delimiter, padding to 60 bytes and the FCS.

========= ========= =========================================================
Offset    Size      Field
========= ========= =========================================================
0         6         destination MAC
6         6         source MAC
12        2         EtherType 0x88B5
14        1         version (bits 7:4, value 1) and type (bits 3:0)
15        1         class (bits 7:4) and segment count or ack flags (3:0)
16        2         epoch
18        2         source node
20        2         destination node
22        2         sequence (data, sync) or cumulative ack (ack)
24        2         window base (data, sync), zero in an ack
26        4         zero (data, sync) or selective-ack bitmap (ack)
30                  segments (data frames only)
========= ========= =========================================================

Types are 1 data, 2 sync and 3 ack. A keepalive is an ack.

Each segment of a data frame is an 8-byte header followed by its data,
with no padding between segments:

======= ====== ===========================================================
Offset  Size   Field
======= ====== ===========================================================
0       2      message tag
2       1      segment index (bits 7:4) and segment count minus one (3:0)
3       1      length minus one
4       1      mailbox (bits 5:0) and letter (bits 7:6)
5       1      ring entry (bits 6:0)
6       2      zero
8       len    data
======= ====== ===========================================================

A frame with four full segments is 14 + 16 + 4 x (8 + 256) = 1,086 bytes
before the FCS, 1,090 with it, and 1,110 byte times with preamble, start
delimiter and the 12-byte gap.

A data frame's window base is the sender's oldest unacknowledged sequence
for that destination when the frame is built. The far end never waits for
a sequence below it.

A sync frame has type 2, no segments, the port's new epoch, the starting
sequence (always 0) and a window base equal to it.

An ack frame is sent by the far end node of one destination. Its source
node identifies the destination, its destination node is the card's source
node and its epoch is the epoch being answered. Ack flags (byte 15, bits
3:0): bit 0 marks the answer to a sync, bit 1 marks a keepalive. The
cumulative ack is the next sequence the far end expects. Bit ``i`` of the
bitmap (bit 0 is the least significant bit of byte 29) reports sequence
cumulative + 1 + i as received.

An ack has 30 bytes before its FCS, so the far end pads it to the Ethernet
minimum of 64 bytes with the FCS, as the card pads its own frames. The card
treats every received frame shorter than 64 bytes with its FCS as a runt.
A runt is counted in ``RX_CRC_ERRORS`` whatever its FCS, and it is never
taken as an ack. For example, an ack of 60 bytes with a good FCS adds one
to ``RX_CRC_ERRORS`` and is dropped, while the same ack padded to 64 bytes
is counted in ``RX_FRAMES`` and used. The padding bytes and any length
above 64 bytes are not checked.

The card accepts an ack only if it is not a runt, its FCS is good, its
destination MAC is the port's local MAC, its EtherType, version and type
match, its destination node is the card's source node and its source node
lies in the port's destination range. The window base field and ack flag
bits 3:2 are not checked. Frames that fail
these checks count only in ``RX_FRAMES`` or ``RX_CRC_ERRORS``. The
parser passes on only whether the class field is zero, and the window
engine needs class 0, so an ack of any other class is dropped and counted
in ``ACKS_DROPPED``.
A sync answer opens a destination only when its epoch is the port's current
epoch and its cumulative ack is the starting sequence. Any other ack is
used only when the destination is open, its epoch is current and its
cumulative ack lies from base to next inclusive (modulo 65536). Everything
else is dropped and counted in ``ACKS_DROPPED``.

Far end
-------

The far end keeps, per source node and class, the epoch and the next
expected sequence, and a 32-frame receive bitmap. It resets this state on a
sync and answers with a sync-marked ack. It delivers a data frame's
segments to its accept exactly once: a frame below the cumulative point or
already held is discarded and acked again. It sends an ack for every data
frame received, and a keepalive for every destination at least every 50 us
while its link is up. Frames of another epoch are dropped. A data frame's
window base moves the far end's cumulative point up to it when the base
lies ahead of the cumulative point by less than half the sequence space
(modulo 65536).

Requests that meet
------------------

Requests from the host, the line and the card's own timers can meet on one
address or resource. The table gives the outcome of each such meeting, or
says that the order is free, and names the test that shows it. "Unit" tests
are those of ``tb/<unit>``, and the others are tests of the top-level
testbench.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Requests
     - Outcome
     - Shown by
   * - A doorbell behind data writes to the same port
     - The doorbell travels behind the writes through the port's own queue
       and command stream. The ring moves the tail only once the pool
       has accepted every earlier write, and the pool applies a write before
       any later read of the same word, so doorbell processing and the
       builder see all the data. The doorbell does not wait for writes to
       other ports, which cross in their own ports' queues.
     - ring unit, "doorbell takes effect after the writes ahead of it";
       host unit, ``doorbell_order``
   * - The two halves of one pool word, paired
     - They become one entry with both halves' byte enables. With all eight
       enabled the pool writes the word whole, without reading it.
     - host unit, ``packing``; ``r2_halves``
   * - The two halves of one pool word, not paired (the partner comes
       after the held half has gone on alone, after another core access, or
       interleaved with another port)
     - Each half is its own entry with its own byte enables, and the pool
       merges it into the word by a read-modify-write, so the word holds
       both halves whichever came first. Two writes to the same bytes leave
       the later one in bus order. ``WRITES_DROPPED`` and ``NO_SLOT_DROPS``
       count each entry once.
     - pool unit, half-word writes two per word and partial writes one to
       eight cycles after a write to the same word; ``r2_halves``
   * - A pool error and the completion of its message
     - A message's pool-error completion can be written before its aborted
       frame has left the line, because the engine gives the frame up once
       the builder has read it.
     - none
   * - A read of a pool word racing its write
     - The host cannot read pool words. A read of a data aperture returns
       zero at the fourth edge and waits for nothing. Inside the port, the
       builder's read of a word returns every write to that word that the
       pool accepted at the same edge or earlier, and the builder reads only
       slots of submitted entries, whose writes came before the doorbell.
     - pool unit, random traffic with reads checked against every write;
       ring unit, "doorbell takes effect after the writes ahead of it"
   * - Writes to a card-owned entry
     - A data or descriptor write to an entry from head to tail - 1 is
       dropped. It takes no slot, leaves the pool and the descriptor as they
       were, and counts once per entry in ``WRITES_DROPPED``. Ownership is
       decided when the ring accepts the write, against the tail of every
       earlier doorbell and the head of that cycle.
     - ring unit, "writes to card-owned entries dropped and counted";
       ``r9_owned_writes``
   * - Descriptor writes while the entry's doorbell is processed
     - A descriptor write ahead of the doorbell in bus order is in the
       descriptor memory before the tail moves. One behind it finds the
       entry card-owned and is dropped and counted, because the ring takes
       no command while a doorbell is in its path. Doorbell processing and
       the builder therefore read the descriptor written before the
       doorbell, however late they read it.
     - ring unit, "writes to card-owned entries dropped and counted" and
       "descriptor words in either order, data before the descriptor";
       ``r9_owned_writes``
   * - A doorbell beyond 128 entries, or behind the tail
     - A doorbell whose new tail would put more than 128 entries in the
       card, or that lies behind the tail, is ignored. ``TAIL`` keeps its
       value and ``BAD_DESCRIPTORS`` counts one. A doorbell equal to the
       tail does nothing and counts nothing. Doorbells that follow each
       other move the tail in bus order, and the entries are processed one
       at a time in ring order.
     - ring unit, "doorbells beyond the ring or behind the tail are
       ignored" (129 and 200 ahead, one behind)
   * - An ack and a timeout for one destination
     - Both are events of the same pipeline, which takes an ack ahead of a
       timeout in the same cycle and holds either while the destination is
       in its stages. If the ack moves the base, the timer is restarted (or
       stopped when the window empties) and the pending expiry is withdrawn
       and not counted. If the ack only sets selective-ack bits, the expiry
       follows it and its replay skips those frames. If the expiry went
       first, the replay is queued with the selective-ack bits of that
       moment, the retry count goes up and the timer is held. The ack then
       moves the base and clears the retry count, and any queued replay of a
       frame it covered is dropped before the builder takes it. The timer
       stays held until the builder takes the replayed frame at the new base,
       or until the replay ends without one, and restarts then.
     - engine unit, "timer restarts when the base advances" and "one loss
       in a busy window, selective acks above it"; ``r1_busy_loss``
   * - A flush and an ack
     - From the cycle after the port leaves the up state the engine takes no
       ack from the ack FIFO. The two acks at most that it has already taken
       pass the pipeline ahead of the flush and act normally. Acks still in
       the FIFO are discarded with it when the receive side is reset at the
       end of the flush, and the next port-up uses a new epoch, so no ack of
       the old session acts later.
     - engine unit, "flush in the middle of a burst of acks";
       ``r6_link_loss``
   * - A host reset and an access in its first cycle
     - ``host_ready`` is low until three cycles after ``host_rst_n`` rises
       and then until every ring is clean, so a write presented in the
       first cycle waits and then completes once. A read of a host-side
       register presented then completes at its sixth edge instead of its
       fourth. A read of ``COMP_PRODUCER``, ``FREED_SLOTS`` or a completion
       ring waits until the card takes writes again.
     - ``reset_host``; host unit, ``host_reset``
   * - A core reset and an access in the first cycle after it
     - The host side sees the core in reset for one more core cycle and
       three host cycles. A write presented in the first cycle waits with
       ``host_ready`` low until the rings are clean and then completes once.
       A core register read waits until the host side sees the core out of
       reset and returns the register's value after the reset. Reads of
       ``ID``, ``GLOBAL_STATUS``, ``IRQ_STATUS``, ``IRQ_ENABLE`` and
       ``BUS_ERRORS`` complete at the fourth edge. No wait counts in
       ``BUS_ERRORS``.
     - ``reset_core``; host unit, ``core_reset``
   * - A port TX or RX reset and a transfer in the first cycle after it
     - The TX FIFO takes a word from the builder in the first core cycle
       after its write side leaves reset. The receiver waits for an idle
       line after its reset ends, so a frame already on the line is ignored
       and an ack whose preamble starts in the first cycle after the reset
       is received.
     - MAC unit, "tx_reset" and "rx_reset" phases; ``reset_port``
   * - A completion landing while the host clears the interrupt
     - Completion pending is computed on ``host_clk`` as producer not equal
       to consumer, and writing ``IRQ_STATUS`` does not clear it. A
       completion that lands during the service leaves the bit set after the
       consumer write. For the sticky bits, an event in the cycle of the
       write that clears it wins.
     - ``r3_irq_clear``; host unit, ``host_registers`` and ``interrupts``
   * - A read of a completion entry at the edge the card writes it
     - The completion memory is written and read on ``host_clk``. A read
       sampled at the edge that writes its entry returns the new word whole
       (the card takes it from the write, not from the RAM), one sampled
       earlier the old word, and it completes at the fourth edge like every
       ring read. ``COMP_PRODUCER`` moves past the entry at the same edge,
       so no read sampled once ``COMP_PRODUCER`` covers an entry returns its
       old word.
     - host unit, ``torn_reads`` in Icarus (1,800 back-to-back reads
       around 200 writes, the core clock's phase shifted by up to 6.6 ns
       before each, 53 reads sampled at the edge of the write) and
       ``completion_reads``
   * - A counter read right behind the writes that move it
     - The read is passed to the register file only when every port has
       been handed every write taken before the read, has an empty command
       path and has issued the counter events of its
       commands, and no command was handed to a port in the two cycles
       before. A read right behind the writes therefore counts every
       ``WRITES_DROPPED`` and ``NO_SLOT_DROPS`` of the writes ahead of it,
       and ``TAIL`` shows every doorbell ahead of it. Doorbell processing
       decides after the doorbell has left the command path, so a
       ``BAD_DESCRIPTORS`` read right behind a doorbell can come before the
       refusal is counted. A read after the entries have completed shows
       every refusal.
     - ``r9_owned_writes``, ``r9_credit_overrun`` (exact count right behind
       the writes); host unit, ``read_after_write``
   * - A ``TIMEOUT`` write while frames are in flight
     - The new value applies at once to every running timer of the port,
       measured from that timer's last restart. A lower value can expire
       timers at their next scan, and a higher one extends them. Stopped
       timers are not affected. A new ``RETRY_LIMIT`` likewise applies at
       the next expiry.
     - none
   * - Source, destination or epoch settings written while the port is
       up or flushing, or in the last six core cycles before a port-up
     - The write is held and a read returns it. The port keeps the old
       values until it is next down, takes the held ones then, and the
       port-up after that uses them ("Source and destination settings").
       Several writes held for one register leave the last one. A write
       to a down port at any other time reaches it before its next
       port-up, also when the port is enabled.
     - host unit, ``held_settings``; ``settings``
   * - Host-side register reads and posted writes
     - Reads of host-side registers and of the completion rings are
       answered from ``host_clk`` state and are not ordered behind writes
       still on their way to the core. A core register read or write takes
       effect only after every write taken before it has reached its port.
     - host unit, ``read_after_write``
   * - A port write behind a core register write
     - Writes to a port cross in that port's queue and do not wait for an
       earlier core register write, so a doorbell or data write can reach
       its ring before a settings or ``CONTROL`` write ahead of it takes
       effect. No core register changes how a ring takes a write, and
       settings take effect at the next port-up, so the outcome is the
       same in either order. The error-injection bits of ``CONTROL`` are
       the exception, and they are applied on the host side as the write
       is taken, so they mark the next full data word that the host writes
       to that port after the ``CONTROL`` write.
     - host unit, ``injection``
   * - Writes to two ports
     - Each port's writes keep bus order in its own queue, and the order
       between ports is free. An idle port's doorbell never waits for
       another port's writes once it is taken.
     - ``cross_latency``, ``cross_latency_short``
