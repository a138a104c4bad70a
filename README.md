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
fabric (`scripts/check_host_pins.py`, doc/host_timing.rst, "Budget"). `.ci/run` installs what
the checks use and runs `make test`. Build products go
to `build/`, and a stage reruns only when the content of its inputs changes.

## Status

Release 1.1 is commit 4c2eef3. Its RTL, constraints and scripts are those
of commit 5dbc1ac, whose routing meets every clock
and hold on the committed seed 1 and on seed 2 (runs/pnr-5dbc1ac); seeds 3
and 4 miss and are reported there. The commits after 5dbc1ac change
documents and run records only. The release checks ran on a clean worktree
of 5dbc1ac (runs/release-1.1), in their parts and side by side rather than
as the one `make release` command: `make pnr` in the main checkout, and
`make -C tb/top full`, `make model` and the checks of `tb/release` in the
worktree.

The commits after the release add the second traffic class to the
reference model (flows, a class-aware far end, class-1 acks and counters,
and the timed mode with class mixes, 2.019 Gb/s at 1 % loss with a quarter
of the messages in class 1; refmodel/README.md) and to both Murphi models
(thirteen configurations pass and 55 planted faults are shown;
murphi/README.md). The RTL and the top-level bench are release 1.1's. The
CI set (`.ci/run`) passed on the last of these commits in a clean clone.

Release 1.1 replaces the shared host crossing by one queue per port and
one for core registers, which closes the 2 us latency behind short
messages on another port, reads the TX FIFO and the completion memory
through the block RAM's own output register, puts a DELAYG on every RGMII
receive input and closes the receive budget on data-sheet figures, and
fixes the faults that release 1.0 listed: runt acks, the error-injection
word, settings to a down port, the core's return after a reset, and two
pipeline-model faults.

### Met

| requirement | figure | source |
|---|---|---|
| every clock on the device, hold included, on the committed seed and at least one of three others | seeds 1 and 2 of 5dbc1ac meet every clock with nextpnr exit 0 and no hold violation: clk_core 76.83 and 76.30 MHz (75), host_clk 107.54 and 105.73 MHz (100), clk_tx 140.45 and 143.64 MHz (125), receive clocks 134.17 to 175.69 MHz (125), clk_osc 141.14 and 156.15 MHz (25); seed 3 misses clk_core (72.39 MHz) and seed 4 clk_rx[1] (122.14 MHz) | runs/pnr-5dbc1ac |
| whole function at full size: four ports, 16 destinations each, 32-frame windows, 192-slot SECDED pools, 128-entry rings, host slave with per-port queues, clocks and resets | integrated and simulated end to end against the reference model: all 55 tests and scripts of the short set pass, the full set passes 64 of 64 with no known failure | `tb/top`, runs/release-1.1 |
| utilization | 58,188 logic cells (70 %), 40,916 flip-flops, 143 block RAMs (69 %), 1,203 LUT RAM slices, 2 PLLs, 132 I/O | runs/pnr-5dbc1ac |
| every crossing synchronized and bounded in the routed delays | 24 of 24 clock pairs within their bound on all four seeds; the five host queues are listed in the clock and reset plan | runs/pnr-5dbc1ac, doc/clocks_resets.rst |
| pin and bank plan | 132 pins, three voltage sides, clock pins on PCLKT and PLL inputs, checked against the Trellis database | doc/pin_plan.rst, `make pins` |
| 2 us from doorbell to first frame on an idle port | 1.52 to 1.59 us on every port, 1 and 16 segments, 100 % and 70 % bus (`latency`); 1.52 to 1.53 us behind one to eight entries rung on another port (`cross_latency`); 1.52 to 1.54 us behind 8 to 100 one-byte messages rung one by one on another port (`cross_latency_short`, 2.014 to 8.546 us in release 1.0); 1.46 to 1.58 us behind a flood of lone half-word writes to another port (`queue_lone_halves`); 1.53 to 1.54 us while another port is down with the host writing to it (`queue_port_down`); 1.63 us worst case behind any traffic on other ports once the doorbell is taken, by the specification's derivation; a stream of unpaired halves to another port can hold the doorbell on the bus first (1.55 us from the doorbell presented, measured once) | runs/release-1.1, doc/specification.rst |
| goodput at 1 % frame loss, four ports, 16 destinations each | 2.019 Gb/s (one-segment messages), 2.225 Gb/s (16 segments) in the reference model's timed mode | runs/goodput |
| 70 % host bus with one-segment messages | 2.038 Gb/s of one-segment messages with the bus held to 70 % (`r12_bus_rate`, 16,000 messages per port) | runs/release-1.1 |
| back-to-back 1 KB frames on one port | 64 frames 8,880.0 ns apart, 922.5 Mb/s of segment data (`r14_line_rate`) | runs/release-1.1 |
| recovery within 1 ms of a silent link, a stopped receive or transmit clock, a lost lock or a PHY interrupt | completions in order with link down inside the budget (`r6_link_loss`, `tx_clock_stop`, `synth_lock_loss`, `phy_irq`, `synth_reload`) | tb/top/README.md |
| no transfer accepted while the logic behind it is in reset, every access completed once | writes and reads of state in reset wait with host_ready low and complete once (`reset_core`, `reset_host`, `reset_core_release`, `queue_core_reset_read`, `queue_resets`, host unit bench); the core takes writes again 141.8 us after a core reset (`reset_core_timing`), as the interface now derives | tb/top/README.md, doc/interface.rst |
| completion entries read whole | every read of an entry being written returns the old or the new word (`torn_completion`, host unit test `torn_reads`) | runs/host-queues |
| counters, interrupts, MDIO, synthesizer reload, settings | every port counter against the reference model's and the PHY models' counts (`statistics`), every `IRQ_STATUS` cause (`interrupts`, `irq_tx_clock`) and no bit 10 from a core reset after clk_tx stops (`core_reset_tx_stopped`), every PHY address (`mdio`), settings reach a down port before its next port-up, enabled or not (`settings`), acks under 64 bytes counted as runts (`ack_length`) | tb/top/README.md |
| Murphi models of the protocol and the window engine pipeline | eight configurations pass (36,256 to 3,959,376 states, 1 to 136 s each); twelve counterexamples run as top-level scripts; all planted faults of `make -C murphi faults` are shown, `fault-stale-new-frame` and `fault-line-overrun` included | runs/model, murphi/README.md |
| line coverage of the RTL by the top-level bench | 99.1 % of 2,970 lines, target 90 % | runs/release-1.1 |
| smoke test on the synthesized netlist | 65 of 65 checks on the synthesized netlist of 5dbc1ac | runs/release-1.1 |
| four-state run, bitstream | no unknown control output after reset, both planted copies caught; seed 1 of 5dbc1ac packs into 2,259,199 bytes | runs/release-1.1 |
| out-of-context timing, a third over the clock | the MAC 182.85 to 196.00 MHz on four seeds (clk_tx 125, target 166; runs/mac-outreg), the host slave 148.32 to 170.15 MHz on four seeds (host_clk 100, target 133; runs/host-queues), the ring 118.32 to 128.55 MHz on four seeds of 5dbc1ac (clk_core 75, target 100; runs/release-1.1); window engine 127.3 to 134.4 MHz, whole port 104.8 to 106.9 MHz, builder 134.4 to 147.0 MHz, pool 120.9 to 133.9 MHz from release 1.0, not rerun | runs/mac-outreg, host-queues, release-1.1, engine, port, builder, pool |
| RGMII timing budgets | TX skew 0.40 ns at the PHY against its 0.50 ns; RX 0.88 ns of setup and 0.48 ns of hold margin at a 45 % duty cycle with the DELAYG on all 20 inputs, checked in every routed netlist, on quoted data-sheet figures whose speed grade 7 values are open (known issue 2) | doc/rgmii_timing.rst |

### Open

The host and RGMII budgets rest partly on assumed or quoted figures, two
of the four routed seeds miss a clock, and the second traffic class is not
built. The list below gives every open item with its reason.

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
5. **Host decode depth.** `make -C tb/host depth`, which is not part of
   `make test`, fails: synthesis puts four LUT levels in front of the
   `error_port_index` register, where doc/host_timing.rst allows three for
   each bus error term. Its `host_d` check passes at four levels. The host
   slave reaches 149.03 to 157.70 MHz out of context against its 133 MHz
   target, and host_clk 106.86 to 115.07 MHz on the four routed seeds of
   7d9f297.
6. **Window check in the cycle after a take.** In that cycle the engine's
   `open_space` still belongs to the destination held before, so the
   packer's `dest_can_open` is the only window check. The pipeline model
   with the packer's check removed found no failure at its size.
7. **Statistics test limits.** `ACKS_DROPPED` is checked as a range in
   the pool-error window, `NO_SLOT_DROPS` and `RX_ACK_OVERRUNS` only at
   zero (r6 and r9 cover non-zero no-slot drops), and the counts come
   from the reference model's far end and the host's completions, not
   from its card model.
8. **Collision model.** `torn_completion` shows the old-or-new rule with a
   bench model that tears a read within 1 ns of a write to the same entry;
   the window is a choice of the bench, not a device figure. With the
   completion memory read through the block's output register, the bench
   writes the torn word into the DP16KD model's read latch.
9. **PHY addresses** are not given in the documents; the bench puts port
   p's PHY at address p + 1.
10. **Estimates exceeded.** The design has 143 block RAMs against the
    requirements' estimate of 140, because each port's host queue takes
    three (92-bit entries) where the shared crossing of release 1.0 took
    three for all four ports; the window engine's frame table also takes
    three (78-bit entries) against the estimate's two. Synthesis gives
    40,570 LUT4s against the 53,600 LUTs of the estimate.
11. **Second traffic class** (the later change) is not built in the RTL.
    The reference model and the Murphi models have it, and
    `model_class1_register.script`, the case of the pipeline model's class
    counterexample, is a listed known failure until the host driver can
    ring class 1 (`submit_class`) and the RTL has the class.
12. **A held access** waits for as long as the core stays in reset, which
    is what the architecture asks; a host with a bus time-out must read
    `GLOBAL_STATUS` before it touches the card after a lost core lock.
13. **Floorplan patterns.** `constraints/floorplan.py` fixes every block RAM
    by its hierarchy name; a netlist whose RAMs it cannot match stops the
    run with an error rather than placing them freely. Region constraints
    got through neither placer of nextpnr 0.11 (runs/floorplan,
    runs/floorplan-bram).
14. **Queue tests.** `queue_port_down` passes on the shared crossing of
    release 1.0 as well, because that ring already took commands during a
    flush, so it guards the rule of design review C3 rather than telling
    the two designs apart; `queue_lone_halves` and `cross_latency_short`
    do (11.5 to 12.6 us and up to 8.546 us on the shared crossing). The
    queue tests read internal signals, so they do not run on the
    synthesized netlist, and the host reset that a lost host PLL lock
    causes is not among the resets of `queue_resets`.
15. **A port that the host keeps writing.** In `queue_port_down` port 0
    stayed in its flush for as long as the host went on writing to it, and
    went down 0.9 us after the stream stopped (68.0 us after the PHY
    interrupt). Every completion arrived within the 1 ms budget, but a
    host that never stops writing to a port that has lost its link can
    keep that port from going down and coming back up.
16. **Register writes and port writes.** A port's writes do not wait for a
    core register write taken before them (interface document, "Requests
    that meet"), so a doorbell can reach its ring before a settings or
    `CONTROL` write ahead of it takes effect. No register changes how a
    ring takes a write and settings act at the next port-up, so the
    outcome is the same, but software that relies on bus order across the
    two must read a core register in between.
17. **Events during a core reset.** A transmit clock that stops while
    the core is in reset, or in the first core cycle after it, sets no
    `IRQ_STATUS` bit 10, and a synthesizer lock lost while the core is in
    reset sets no bit 9, because the core sees the lock low on both sides
    of the reset. Bit 8 is set in both cases, port control still takes the
    ports down, and `GLOBAL_STATUS` shows the lock.
18. **Command signals in the specification.** The host slave's signal
    table in the specification ("Unit interfaces") has no row for
    `cmd_inject`, the error-injection marks that travel with each port
    command.
