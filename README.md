# Message outbox

A line card function for a LFE5U-85F (speed grade 7, CABGA554). The host
writes RapidIO-style messages over a 32-bit, 100 MHz synchronous bus: a
descriptor and up to 16 segments of up to 256 bytes into a ring entry, then
a doorbell. The outbox packs segments into sequenced frames of up to 1 KB and
delivers them over four RGMII gigabit ports to 64 destinations, 16 per port,
with a 32-frame window per destination, go-back-N replay that skips
selectively acknowledged frames, a retransmit pool of 192 slots per port
protected by SECDED, and one completion per message in submission order.

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | units, window and epoch rules, flush, budgets, unit interfaces |
| [doc/interface.rst](doc/interface.rst) | host bus protocol, address and register maps, descriptor, completion and frame formats |
| [doc/pin_plan.rst](doc/pin_plan.rst) | pins, banks, I/O standards and clock pins |
| [doc/clocks_resets.rst](doc/clocks_resets.rst) | clocks, crossings and the reset plan |
| [doc/floorplan.rst](doc/floorplan.rst) | fixed block RAM sites and reset copies for placement |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and covering tests |
| [doc/rgmii_timing.rst](doc/rgmii_timing.rst), [doc/host_timing.rst](doc/host_timing.rst) | external interface timing budgets |
| [runs/](runs/) | run records with figures, commands and commits |

## Building and testing

The tools are Yosys (with `read_slang`), nextpnr-ecp5 and ecppack, Verilator,
Icarus Verilog, g++ and Python 3. rumur (Debian package) is needed only for
`make model`.

```
make test        # the CI set: lint, pin check, routed-report self-test, unit and top-level
                 # tests, reference model, synthesis, packing, planted faults
make model       # Murphi models of the protocol and the window engine pipeline
make pnr         # full placement and routing on four seeds side by side
make release     # all of the above plus the full-length simulations
```

`make pnr` fixes the block RAMs and the busiest reset copies with
`constraints/floorplan.py` (`PNR_PREPLACE=` runs without it), and
`scripts/report_pnr.py` then checks every clock of every seed, hold and
nextpnr's exit status against the release criterion. Each routed seed is
also checked for the setup of the host address bits that are sampled in the
fabric (`scripts/check_host_pins.py`, doc/host_timing.rst, "Budget"), and a
seed over that budget misses like a seed over a clock. Each seed's routing
is a stage of its own, and the checks after it always run. `.ci/run`
installs what the checks use and runs `make test`. Build products go
to `build/`, and a stage reruns only when the content of its inputs changes.

## Status

The last release is 1.1, commit 4c2eef3 (runs/release-1.1). The commits
after it fix two faults of crossings between domains that are reset
apart, move the host slave's index tables behind the address registers,
and make every routed seed measure the host address bits against their
budget:

- A core reset alone no longer raises the transmit-clock-stopped interrupt
  (`IRQ_STATUS` bit 10) or an early 1 us tick, and a core reset just after
  an MDIO request no longer writes zero to PHY 0.
- `make pnr` checks the setup of the nine fabric-sampled host address bits
  on every seed and fails when one is over its limit. On 0296023 it failed
  on two seeds, because synthesis had moved the address registers behind
  ROMs made of the index tables (runs/pnr-0296023).

The RTL, constraints and scripts of the figures below are those of commit
7d9f297, whose routing meets every clock and hold and the address pin
budget on all four seeds (runs/pnr-7d9f297). The commits after 7d9f297
change documents, tests, run records and one comment in the host slave;
the synthesized netlists of the host slave alone and of the whole design
stay the same byte for byte. The checks that the change touches ran on a clean worktree of afa5efb, which has the RTL of 7d9f297
and its tests (runs/checks-7d9f297): the full top-level set, coverage, the
netlist smoke test, the four-state run, the bitstream and the host slave
out of context. The Murphi models, the reference model and their faults do
not read the RTL and were not run again.

The reference model and both Murphi models have the second traffic class
(refmodel/README.md, murphi/README.md); the RTL and the top-level bench do
not.

### Met

| requirement | figure | source |
|---|---|---|
| every clock on the device, hold included, on the committed seed and at least one of three others | all four seeds of 7d9f297 meet every clock with nextpnr exit 0 and no hold violation: clk_core 75.72 to 78.60 MHz (75), host_clk 106.86 to 115.07 MHz (100), clk_tx 135.21 to 150.58 MHz (125), receive clocks 132.87 to 180.15 MHz (125), clk_osc 129.20 to 142.45 MHz (25) | runs/pnr-7d9f297 |
| whole function at full size: four ports, 16 destinations each, 32-frame windows, 192-slot SECDED pools, 128-entry rings, host slave with per-port queues, clocks and resets | integrated and simulated end to end against the reference model: the full set passes 65 tests and scripts, with `model_class1_register.script` the one listed known failure (the second class is not in the RTL) | `tb/top`, runs/checks-7d9f297 |
| utilization | 57,983 logic cells (69 %), 40,900 flip-flops, 143 block RAMs (69 %), 1,203 LUT RAM slices, 2 PLLs, 132 I/O | runs/pnr-7d9f297 |
| every crossing synchronized and bounded in the routed delays | 24 of 24 clock pairs within their bound on all four seeds; every crossing listed in the clock and reset plan with what a reset of either side does to it | runs/pnr-7d9f297, doc/clocks_resets.rst |
| host bus budget of the nine address bits sampled in the fabric, on the routed design | every seed of `make pnr` measures them: 1.855 to 2.660 ns of setup margin, the worst a route to the completion RAM, on the assumed 4.0 ns host output delay | runs/pnr-7d9f297, doc/host_timing.rst |
| pin and bank plan | 132 pins, three voltage sides, clock pins on PCLKT and PLL inputs, checked against the Trellis database | doc/pin_plan.rst, `make pins` |
| 2 us from doorbell to first frame on an idle port | 1.52 to 1.59 us on every port, 1 and 16 segments, 100 % and 70 % bus (`latency`, 49 doorbells); 1.52 to 1.53 us behind one to eight entries rung on another port (`cross_latency`); 1.52 to 1.54 us behind 8 to 100 one-byte messages rung one by one on another port (`cross_latency_short`); 1.46 to 1.58 us behind a flood of lone half-word writes to another port (`queue_lone_halves`); 1.53 to 1.54 us while another port is down with the host writing to it (`queue_port_down`); 1.63 us worst case behind any traffic on other ports once the doorbell is taken, by the specification's derivation; a stream of unpaired halves to another port can hold the doorbell on the bus first (1.55 us from the doorbell presented, measured once) | runs/checks-7d9f297, doc/specification.rst |
| goodput at 1 % frame loss, four ports, 16 destinations each | 2.019 Gb/s (one-segment messages), 2.225 Gb/s (16 segments) in the reference model's timed mode | runs/goodput |
| 70 % host bus with one-segment messages | 2.038 Gb/s of one-segment messages with the bus held to 70 % (`r12_bus_rate`, 16,000 messages per port) | runs/checks-7d9f297 |
| back-to-back 1 KB frames on one port | 64 frames 8,880.0 ns apart, 922.5 Mb/s of segment data (`r14_line_rate`) | runs/checks-7d9f297 |
| recovery within 1 ms of a silent link, a stopped receive or transmit clock, a lost lock or a PHY interrupt | completions in order with link down inside the budget (`r6_link_loss`, `tx_clock_stop`, `synth_lock_loss`, `phy_irq`, `synth_reload`) | tb/top/README.md |
| no transfer accepted while the logic behind it is in reset, every access completed once | writes and reads of state in reset wait with host_ready low and complete once (`reset_core`, `reset_host`, `reset_core_release`, `queue_core_reset_read`, `queue_resets`, host unit bench); the core takes writes again 141.8 us after a core reset (`reset_core_timing`), as the interface now derives | tb/top/README.md, doc/interface.rst |
| completion entries read whole | every read of an entry being written returns the old or the new word (`torn_completion`, host unit test `torn_reads`) | runs/host-queues |
| counters, interrupts, MDIO, synthesizer reload, settings | every port counter against the reference model's and the PHY models' counts (`statistics`), every `IRQ_STATUS` cause (`interrupts`, `irq_tx_clock`) and no bit 10 from a core reset after clk_tx stops (`core_reset_tx_stopped`), every PHY address (`mdio`), a core reset at 41 points in the first 200 ns of an MDIO write sends the requested frame or none (board controller unit test), settings reach a down port before its next port-up, enabled or not (`settings`), acks under 64 bytes counted as runts (`ack_length`) | tb/top/README.md, tb/board |
| Murphi models of the protocol and the window engine pipeline | at release 1.1: eight configurations pass (36,256 to 3,959,376 states, 1 to 136 s each); twelve counterexamples run as top-level scripts; all planted faults of `make -C murphi faults` are shown, `fault-stale-new-frame` and `fault-line-overrun` included. With the second class, thirteen configurations pass and 55 planted faults are shown (murphi/README.md) | runs/model, murphi/README.md |
| line coverage of the RTL by the top-level bench | 99.1 % of 2,974 lines, target 90 % | runs/checks-7d9f297 |
| smoke test on the synthesized netlist | 65 of 65 checks on the synthesized netlist of 7d9f297 (40,378 LUT4, 40,984 flip-flops, 143 DP16KD) | runs/checks-7d9f297 |
| four-state run, bitstream | no unknown control output after reset, both planted copies caught; seed 1 of 7d9f297 packs into 2,259,199 bytes | runs/checks-7d9f297 |
| out-of-context timing, a third over the clock | the host slave 149.03 to 157.70 MHz on four seeds of 7d9f297 (host_clk 100, target 133) and the core registers 127.98 to 129.60 MHz (clk_core 75, target 100; runs/pnr-7d9f297), the MAC 182.85 to 196.00 MHz on four seeds (clk_tx 125, target 166; runs/mac-outreg), the ring 118.32 to 128.55 MHz on four seeds of 5dbc1ac (clk_core 75, target 100; runs/release-1.1); window engine 127.3 to 134.4 MHz, whole port 104.8 to 106.9 MHz, builder 134.4 to 147.0 MHz, pool 120.9 to 133.9 MHz from release 1.0, not rerun | runs/pnr-7d9f297, mac-outreg, release-1.1, engine, port, builder, pool |
| RGMII timing budgets | TX skew 0.40 ns at the PHY against its 0.50 ns; RX 0.88 ns of setup and 0.48 ns of hold margin at a 45 % duty cycle with the DELAYG on all 20 inputs, checked in every routed netlist, on quoted data-sheet figures whose speed grade 7 values are open (known issue 2) | doc/rgmii_timing.rst |

### Open

The host and RGMII budgets rest partly on assumed or quoted figures, the
committed seed meets clk_core by under 1 %, and the second traffic class
is not built in the RTL. The list below gives every open item with its
reason.

## Known issues

Each entry says what is missing or failing and why. Entries come from
failing tests, routed runs, unit run records and reviews of the design.

1. **Host I/O budget on assumed figures.** doc/host_timing.rst rests on an
   assumed host output delay and on the deskew PLL. nextpnr does not time
   pins against board figures, so only the setup of the nine address bits
   sampled in the fabric is measured, on every routed seed of `make pnr`.
2. **RGMII receive budget on quoted figures.** `mac_rx` is the data
   sheet's centred DDRX1 input, with a DELAYG in SCLK_CENTERED mode on each
   RXD and RX_CTL input, and doc/rgmii_timing.rst closes its budget with
   0.88 ns of setup and 0.48 ns of hold margin at a 45 % duty cycle. The
   input's tSU and tHO (0.52 ns) are quoted from sources that show no speed
   grade, so their grade 7 values are open (hold closes for tHO up to
   1.00 ns). nextpnr times neither the delay nor the capture against RXC,
   its 39 taps are taken to be the setting the figures were measured with,
   and the PHY's delays and skew are assumed.
3. **Bus budget margin.** A one-segment message costs 71 bus cycles; with
   the idle cycle after a read it is 72, over the 71.7 that 2 Gb/s allows
   at 70 %, unless the host reads completions in bursts of two or more.
4. **Routed margin.** The worst paths of every clock are 80 to 90 %
   routing. On 7d9f297 all four seeds meet, but clk_core keeps only 0.96 %
   on the committed seed 1 (75.72 MHz), in a path from port 2's ring to
   its pool's free list that is 10.77 ns of routing. In the seven routed
   runs since release 1.0's closure (runs/pnr-badbd50 to pnr-7d9f297)
   each of clk_core, host_clk, clk_tx and clk_rx missed on some seed by up
   to 12 %, in paths that differ from seed to seed. On e81299e nextpnr
   aborted in placement on every seed, which we put down to nets kept in
   the Gray decode.
5. **Window check in the cycle after a take.** In that cycle the engine's
   `open_space` still belongs to the destination held before, so the
   packer's `dest_can_open` is the only window check. The pipeline model
   with the packer's check removed found no failure at its size.
6. **Statistics test limits.** `ACKS_DROPPED` is checked as a range in
   the pool-error window, `NO_SLOT_DROPS` and `RX_ACK_OVERRUNS` only at
   zero (r6 and r9 cover non-zero no-slot drops), and the counts come
   from the reference model's far end and the host's completions, not
   from its card model.
7. **Collision model.** `torn_completion` shows the old-or-new rule with a
   bench model that tears a read within 1 ns of a write to the same entry;
   the window is a choice of the bench, not a device figure. With the
   completion memory read through the block's output register, the bench
   writes the torn word into the DP16KD model's read latch.
8. **PHY addresses** are not given in the documents; the bench puts port
   p's PHY at address p + 1.
9. **Estimates exceeded.** The design has 143 block RAMs against the
   requirements' estimate of 140, because each port's host queue takes
   three (92-bit entries) where the shared crossing of release 1.0 took
   three for all four ports; the window engine's frame table also takes
   three (78-bit entries) against the estimate's two. Synthesis gives
   40,378 LUT4s against the 53,600 LUTs of the estimate (7d9f297).
10. **Second traffic class** (the later change) is not built in the RTL.
    The reference model and the Murphi models have it, and
    `model_class1_register.script`, the case of the pipeline model's class
    counterexample, is a listed known failure until the host driver can
    ring class 1 (`submit_class`) and the RTL has the class.
11. **A held access** waits for as long as the core stays in reset, which
    is what the architecture asks; a host with a bus time-out must read
    `GLOBAL_STATUS` before it touches the card after a lost core lock.
12. **Floorplan patterns.** `constraints/floorplan.py` fixes every block RAM
    by its hierarchy name; a netlist whose RAMs it cannot match stops the
    run with an error rather than placing them freely. Region constraints
    got through neither placer of nextpnr 0.11 (runs/floorplan,
    runs/floorplan-bram).
13. **Queue tests.** `queue_port_down` passes on the shared crossing of
    release 1.0 as well, because that ring already took commands during a
    flush, so it guards the rule of design review C3 rather than telling
    the two designs apart; `queue_lone_halves` and `cross_latency_short`
    do (11.5 to 12.6 us and up to 8.546 us on the shared crossing). The
    queue tests read internal signals, so they do not run on the
    synthesized netlist, and the host reset that a lost host PLL lock
    causes is not among the resets of `queue_resets`.
14. **A port that the host keeps writing.** In `queue_port_down` port 0
    stayed in its flush for as long as the host went on writing to it, and
    went down 0.9 us after the stream stopped (68.0 us after the PHY
    interrupt). Every completion arrived within the 1 ms budget, but a
    host that never stops writing to a port that has lost its link can
    keep that port from going down and coming back up.
15. **Register writes and port writes.** A port's writes do not wait for a
    core register write taken before them (interface document, "Requests
    that meet"), so a doorbell can reach its ring before a settings or
    `CONTROL` write ahead of it takes effect. No register changes how a
    ring takes a write and settings act at the next port-up, so the
    outcome is the same, but software that relies on bus order across the
    two must read a core register in between.
16. **Events during a core reset.** A transmit clock that stops while
    the core is in reset, or in the first core cycle after it, sets no
    `IRQ_STATUS` bit 10, and a synthesizer lock lost while the core is in
    reset sets no bit 9, because the core sees the lock low on both sides
    of the reset. Bit 8 is set in both cases, port control still takes the
    ports down, and `GLOBAL_STATUS` shows the lock.
17. **Command signals in the specification.** The host slave's signal
    table in the specification ("Unit interfaces") has no row for
    `cmd_inject`, the error-injection marks that travel with each port
    command.
