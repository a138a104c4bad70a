# Top-level testbench

The bench drives `outbox_top` in Verilator the way the card is used: a host
on the 100 MHz bus, four PHYs with their own receive clocks, the board's
synthesizer and the 25 MHz oscillator. The far end of every port and the
scoreboard are the C++ reference model, compiled into the simulator and
called through DPI (`refmodel/dpi/outbox_dpi.h`). Every submission and
every completion goes to the model, and every frame the card sends is
handed to the far end, which checks its bytes, accepts each segment once
and answers with acks and keepalives.

## Running

```
make -C tb/top smoke      # one short test
make -C tb/top ci         # the model self-checks and the short set, a few minutes
make -C tb/top full       # the short set plus long runs (R12 with 16,000 messages, smoke with the PHY reset)
make -C tb/top models     # the models against each other and against planted faults
```

Everything is built into `build/tb`, and each test leaves its log in
`build/tb/runs`. The runner closes with `N passed, N failed` and exits
non-zero if a test failed, crashed, timed out or was not built. One test
can be run by hand:

```
build/tb/top/tb_top +test=r1_busy_loss +phy_reset_ignored +seed=3 +verilator+seed+3 +trace_frames
```

| plusarg | effect |
|---|---|
| `+test=NAME` | the test to run (default `smoke`) |
| `+seed=N` | seed of the reference model; the runner passes the same seed to Verilator |
| `+phy_reset_ignored` | the PHY models ignore `phy_rst_n`; without it the ports come up only after the card's 10 ms PHY reset |
| `+limit_us=N` | simulated-time limit of the test (default 20,000 us) |
| `+trace_frames` | prints every frame on every port with its sequence, ack and bitmap |
| `+messages=N` | messages per port in `r12_bus_rate` |
| `+case=FILE` | command script for `model_case` |
| `+mdio_trace` | prints every rising MDC with the PHY models' decode state |

A test that fails on the design as it stands is listed, with its reason, in
`tests/known_failures.txt`, and `make test` judges the runner's results
against that list.

## Tests

| test | covers |
|---|---|
| `smoke` | short frames on all ports, one- and multi-segment messages, bus errors, all slots free at idle |
| `r1_idle_loss`, `r1_busy_loss` | R1: one replay for a loss on an idle destination, in a paced busy window and in a saturated one |
| `r2_halves` | R2: writes alternating between two ports, lone halves in both orders, descriptor words reversed or last |
| `r3_credit_read`, `r3_irq_clear` | R3: freed-slot reads right after descriptor writes while the pool fills and empties; completions landing during interrupt service |
| `r4_full_ring` | R4: 128 entries with one doorbell, twice, completed while the host waits |
| `r5_four_segment` | R5: sixteen-segment messages whose acks arrive back to back |
| `r6_link_loss` | R6 and R11: loss during a burst of acks and during a retire, silent link and stopped clock within 1 ms, pool capacity of exactly 192 |
| `r9_owned_writes`, `r9_credit_overrun`, `r9_flush_fill` | R9: each followed by the idle slot check |
| `r10_ecc` | R10: double-bit error gives an inverted FCS and a pool error without a replay; single-bit error corrected |
| `r12_bus_rate` | R12: one-segment messages with the bus held to 70 %, message rate reported and checked against 2 Gb/s |
| `r14_line_rate` | R14: 64 frames of 1 KB back to back on one port |
| `reset_host`, `reset_core`, `reset_port` | each reset alone in mid-traffic, an access right after it, epoch kept and advanced; status reads answered in the core reset, and a write, a core register read and a `COMP_PRODUCER` read issued in the reset or its cleanup held until the core or the card is back, then landing or answering once, never counted in `BUS_ERRORS` |
| `reset_core_release` | a `SCRATCH` write, a core register read and a `GLOBAL_STATUS` read sampled at each of the first five host edges after the core reset ends, one core reset each |
| `reset_core_timing` | a core reset in mid-traffic, traced step by step from the end of the core reset to core ready (PLL lock, pool free lists, ring sweep and cleanup walk, host copies, completion memory sweep); core ready within 142 + 2 us of the release, then a host reset of idle ports within 115 + 2 us, and traffic after each |
| `synth_lock_loss` | lost synthesizer lock: all ports down and back up with their settings, sticky interrupt bit |
| `latency` | doorbell to first preamble byte on an idle, open port, below 2 us, for one- and 16-segment messages on every port with the bus at 100 % and at 70 % |
| `cross_latency` | port 1's doorbell behind one to eight entries rung on port 0 and up to 264 writes after them: its first preamble byte within 2 us |
| `cross_latency_short` | port 1's doorbell behind 8, 32 and 100 one-byte and 32 64-byte messages, each rung alone on port 0 at the full bus rate: its first preamble byte within 2 us (a listed known failure) |
| `ack_class` | acks of class 1, 3 and 2 are dropped, counted in `ACKS_DROPPED` and retire nothing; the same ack with class 0 retires the frame |
| `ack_length` | acks of 60 and 63 bytes with a good FCS count in `RX_CRC_ERRORS`, not in `RX_FRAMES`, and retire nothing; the same ack at 64 bytes is counted in `RX_FRAMES` and `ACKS_ACCEPTED` and completes its message |
| `tx_clock_stop` | clk_tx stops while the synthesizer stays locked: every port goes down, completes what it held within 1 ms and frees its slots, and comes back up unaided when the clock returns |
| `tx_reset_mid_frame` | ten short clk_tx stops during long frames, so the TX reset ends while the builder is writing a frame |
| `statistics` | every port counter read over the bus and compared, as its change over a quiet-to-quiet window, with the far end's and the host's counts in the reference model (frames, syncs, losses, duplicates, aborts, acks and keepalives, completions by status) or with what the PHY models put on the line (received frames, corrupted FCS); windows of smoke traffic with a refused descriptor, a write to a card-owned entry, a single-bit pool error and corrupted acks, of a lost frame or a double-bit pool error, and of a port toggle; the rule of each counter is stated in the test |
| `mdio` | a clause 22 write and read of every PHY address through the `MDIO` register, a second start while busy ignored, busy for at least a frame, absent PHYs read as the pull-up, the data of the last read kept across a write, and the frames on the bus and the PHY registers checked against the starts |
| `interrupts` | every cause of `IRQ_STATUS` but bit 10 raised (completions, port state changes, core reset, lost lock), seen masked, alone enabled and with only the others enabled on `host_irq_n`, and cleared, the sticky bits by writing ones and completion pending only by `COMP_CONSUMER` |
| `irq_tx_clock` | bit 10: clk_tx stops while the synthesizer stays locked; the bit is set without bit 9, stays after the clock returns and clears by writing one |
| `core_reset_tx_stopped` | clk_tx stopped for 10 us and run again, bit 10 set with exactly one transmit-clock-stopped event in the core and on the host side, and cleared by writing 0x400; then the core PLL loses lock for 2 us with only bit 10 enabled: bit 8 is set, bit 10 stays clear, neither side sees an event and host_irq_n stays high; done once after one stop and once after two |
| `phy_irq` | a PHY interrupt on port 2 while its acks are held and the other ports carry traffic: its six messages complete with link down in ring order within 1 ms, the other ports never go down, the port stays down while the interrupt is asserted and comes back with its settings and carries traffic |
| `synth_reload` | a reload through `SYNTH_CONTROL` in mid-traffic: busy right after the write, all four ports down with the lock-lost cause, one load of seven words, every message completed in ring order (ok or link down), the ports back with their settings, the lock-lost and state-change bits set |
| `settings` | `LOCAL_MAC`, `PEER_MAC`, `NODE_IDS` and `EPOCH` written while the port is up read back at once, frames sent while it stays up keep the old values and their acks are used, and after the next port-down the port-up syncs and sends with the new values and the written epoch plus one; then settings written to the enabled port while a PHY interrupt has held it down for 150 us are in its first frames after the port-up |
| `torn_completion` | 300 completions polled back to back while they are written, with the core clock off by a seed-chosen 30 to 710 ppm so the phase of reads to writes drifts; with the bench's collision model every read must return the old or the new word whole, none of an entry that `COMP_PRODUCER` already covered may return other than the new word, and the core's writes of the completions caught between reads 60 ns apart must fall at 8 or more of ten 1 ns phases of host_clk |
| `queue_port_down` | a PHY interrupt takes port 0 down ten messages into a stream of 110 one-segment messages to it, with its acks held; port 1's doorbells 1, 20 and 50 us after the interrupt, while port 0 flushes or is down and its stream goes on: each first preamble byte within 2 us; every port-0 message completes with link down in ring order, port 1's ok, and register accesses complete with port 0 down and after it is back |
| `queue_lone_halves` | port 0 takes six 16-segment messages written as lone halves (low or high halves first) and 64 messages of one to four bytes whose one data word has no partner and is written eight times, the last with the message's bytes, each rung alone at the full bus rate; port 1's doorbells at four points of the flood: first preamble byte within 2 us; the far end checks every merged word, and the `TAIL` read after the flood shows how far port 0's queue ran behind |
| `queue_read_order` | eight rounds with acks held: a 16-segment message on the target port, one-segment messages on the others, each rung, then descriptor writes to every port's card-owned entry ending in a lone half on the target; the first read behind them (`TAIL`, then `WRITES_DROPPED` in the second four rounds) shows every doorbell and every dropped write of the round, and so do the reads of the other ports after it |
| `queue_core_reset_read` | a `TIMEOUT` read waits behind 100 one-byte messages on port 2 when the core reset starts, with a `SCRATCH` write behind it: the read returns the reset value once, the write lands once; a second reset with the same backlog and a `TIMEOUT` read sampled at the first host edge after the reset ends, which returns the reset value; then written values read back in order on every port, and traffic on all ports |
| `queue_resets` | with short and long messages queued on all four ports: a core reset and a host reset, each with the first data word of a port-1 message sampled at the first host edge after it and a `SCRATCH` write behind it, both landing once (the far end checks the message); then port 1 disabled and enabled in mid-traffic, with its data writes taken at the first host edge after its TX reset and after its RX reset ends, and the message completing ok |
| `model_case` | a command script from `tests/cases/model_*.txt` or `top_script_*.txt` (format in `tests/cases/top_model_cases.sv`) |

## Models

`host_bus` carries out the requests that tests queue through `tb_host`:
posted writes, reads that ignore `host_ready` on their first two edges,
the idle cycle after a read, resets, and pacing to `tb_host::efficiency`.
`host_bus_monitor` checks the card's side of the bus. Around a core or
host reset the tests set its `writes_held` flag, under which any write the
card takes is a violation, from the reset until the rings have at least
swept their slot maps (2,048 core cycles after the release), and its
`copies_held` flag, under which reads of `COMP_PRODUCER`, `COMP_CONSUMER`,
`FREED_SLOTS` and the completion rings may wait beyond the fourth edge
until the card takes writes again. Because Verilator
resolves strengths only among drivers in one module, `tb_top` puts the
host's drive on `host_d` with pull strength and the monitor's random
pattern with weak strength, so a cycle that the card does not drive shows
the pattern and a card that drives against the host wins and shows a value
the host did not write. Verilator has no X, so this net model finds
undriven and contended cycles, not unknown values.

`rgmii_phy` decodes the card's TX pins 2 ns after each TXC edge, which is
the PHY's internal delay (an assumed figure), and drives frames from the far
end centre-aligned on its own RXC at a random offset of up to 100 ppm. Its
knobs are in `tb_phys`: `rxc_running` (clock loss), `silent` (RXC runs, no
frames), `interrupt`, `corrupt_fcs`, `hold` (frames from the far end queue
up and then leave back to back) and `going_down` (set while a test takes
the port down, so a frame that the card's transmit reset cuts short is
counted rather than flagged). Loss goes through the reference model
(`ref_set_loss`, `ref_drop_next`, `ref_drop_nth`).

Every frame that reaches a PHY model with a good FCS must be a whole data or
sync frame as the interface document lays it out, in every test and also
while `going_down` is set or the PHY is in reset. A frame cut short by a
reset may only leave with a bad or inverted FCS. `frame_defect` in
`tb_frames` checks the layout independently of the reference model: length,
EtherType, version and type, segment headers and lengths, the zero fields and
the padding. Its violations show as "good FCS on a truncated or malformed
frame", and each PHY reports how many frames it checked.

Tests can also keep the frames a port sends (`keep_frames`, `kept`), put
frames of their own onto a PHY's receive line (`phy_send`), time the bus edge
that takes a write (`wait_write_taken`), and stop the synthesizer's clock
while its lock stays (`synth_running`). `tx_probe` counts, per port, the
releases of the TX reset and those that come while the builder is in the
middle of a frame in the TX FIFO. It looks into `outbox_port`, so the
Makefile builds it in (`TX_PROBE`) only when the RTL list holds that file,
and the netlist build leaves it out. The same define lets
`core_reset_tx_stopped` count the transmit-clock-stopped pulses that
`board_ctrl` hands to the core and that the host slave takes from its
crossing.

## Latency

`latency` rings three messages per case on an idle port. The first doorbell
follows the message's own writes while the host goes on writing the next
message to the same port at the same rate, the second doorbell comes alone
on a quiet bus, and the third follows its writes with the bus quiet after it.
The time runs from the host clock edge that takes the doorbell write to the
rise of TX_CTL, and the frame that starts then must be the message's data
frame. Every figure is printed on a `LATENCY` line.

On the design of commit 81fd930 (seed 1, all four ports) the figures are
below, in microseconds, all under the limit. On d81682a, before the ring
gave its slot-map port to doorbell processing for the whole check, the
busy-bus case reached 1.956 to 1.964 us for one segment and 2.038 to 2.042
us for 16 segments at 100 %.

| case | 1 segment, 100 % | 16 segments, 100 % | 1 segment, 70 % | 16 segments, 70 % |
|---|---|---|---|---|
| doorbell alone | 1.730 | 1.768 to 1.776 | 1.724 to 1.738 | 1.762 to 1.776 |
| behind its data, bus quiet after | 1.742 to 1.750 | 1.792 to 1.794 | 1.728 to 1.740 | 1.782 to 1.790 |
| behind its data, bus busy after | 1.740 to 1.750 | 1.782 to 1.790 | 1.732 to 1.738 | 1.782 to 1.792 |

`mdio_phys` is the management side of the four PHYs, with the PHY of port
`p` at address `p + 1` (the documents give no addresses, so this is the
bench's choice). It decodes clause 22 frames on MDC and MDIO, keeps 32
registers per PHY, answers reads 300 ns after the rising MDC, which is the
clause's limit, and records every frame on the bus, also to addresses
without a PHY. It checks the MDC period and phases, the preamble, the
turnaround and setup and hold of the master's bits, and reports in every
test.

The completion memory has a collision model in the RTL build. The device may
return a word mixed from old and new bits when the host clock reads an entry
within about the write's own edge, and the block RAM model returns old or
new only. With `collisions_modelled` set, a read edge within
`collision_window` (1 ns) of a core write to the same entry puts a word of
half old and half new bits into the memory's read latch. Only
`torn_completion` sets it, because the other tests' host driver trusts the
first read that shows the new phase.

`synth_model` counts the bits and words of the three-wire load and locks
after a settling time; `drop_lock` takes lock away for a while. The core
PLL model's `lose_lock` gives the core reset.
