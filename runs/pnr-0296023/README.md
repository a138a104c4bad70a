# Placement and routing of 0296023

Commit 0296023, seeds 1 to 4 side by side (`make pnr SEEDS="1 2 3 4"`,
`--placer static --router router2`, the floorplan of
`constraints/floorplan.py`). On top of release 1.1 the netlist carries the
two reset fixes: `sync_pulse` takes the source's toggle for three cycles
after a reset of its destination, and the MDIO request fields have no
reset. Seeds 1, 2 and 4 meet every clock with nextpnr exit status 0 and no
hold violation. Seed 3 misses clk_core.

The host address pin check (`scripts/check_host_pins.py`) was added to
`make pnr` after this routing and ran on its four routed netlists with the
same target. It fails on seeds 2 and 3, so the design of this run does not
close, and the next run moves the index tables behind the address
registers.

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_core | 75 | 77.98 | 78.86 | 73.57 | 78.46 |
| host_clk | 100 | 108.10 | 101.04 | 101.54 | 103.26 |
| clk_tx | 125 | 153.63 | 151.65 | 141.94 | 142.27 |
| clk_rx[0] | 125 | 166.09 | 138.47 | 155.13 | 148.74 |
| clk_rx[1] | 125 | 153.87 | 165.34 | 157.80 | 163.93 |
| clk_rx[2] | 125 | 159.41 | 177.05 | 168.78 | 168.61 |
| clk_rx[3] | 125 | 135.74 | 152.81 | 140.63 | 168.52 |
| clk_osc | 25 | 143.18 | 138.45 | 141.44 | 131.94 |
| hold violations | | 0 | 0 | 0 | 0 |
| nextpnr exit status | | 0 | 0 | 1 | 0 |
| address pin margin (ns) | | 0.389 | -0.069 | -0.308 | 0.713 |

Utilization is 58,026 logic cells, 40,903 flip-flops, 143 block RAMs and
1,203 LUT RAM write slices on every seed. All four seeds pass 24 of 24
crossing pairs, and the DELAYG check finds all 20 receive inputs.

## Host address pins

```
seed 1: host address pins: ok, worst host_a[7] -> host.read_core_LUT4_Z_B_TRELLIS_FF_Q_1 TRELLIS_FF.LSR, 2 LUTs, 3.603 ns against 3.992 ns, margin 0.389 ns
seed 2: host address pins: FAIL, worst host_a[7] -> host.read_core_LUT4_Z_B_TRELLIS_FF_Q TRELLIS_FF.DI, 3 LUTs, 4.417 ns against 4.348 ns, margin -0.069 ns
seed 3: host address pins: FAIL, worst host_a[3] -> host.read_core_LUT4_Z_B_TRELLIS_FF_Q TRELLIS_FF.DI, 3 LUTs, 4.656 ns against 4.348 ns, margin -0.308 ns
seed 4: host address pins: ok, worst host_a[3] -> host.read_core_LUT4_Z_B_TRELLIS_FF_Q TRELLIS_FF.DI, 3 LUTs, 3.635 ns against 4.348 ns, margin 0.713 ns
```

The routes from the nine pins to the completion RAM at X120/Y46 take 1.66
to 2.44 ns and leave at least 1.7 ns. The failing paths are not routes to
the RAM. Yosys turns three of the host slave's 64-entry index tables
(`port_core_write_map`, `port_core_read_map`, `global_core_map`) into ROMs
and merges the address register in front of them into the ROM
(`memory_dff`: "merged address FF to cell"). The mapped ROM then reads
A[7:2] straight from the pins through up to three LUTs into the register
behind it, which the budget of doc/host_timing.rst does not allow for.

## Worst paths

| seed | clock | path | delay | routing |
|---|---|---|---|---|
| 1 | clk_core | port 2's freed-slot flag into the pool's free-list head | 12.82 ns | 10.59 ns |
| 2 | clk_core | port 0's pool write queue into the ring's first command | 12.68 ns | 10.77 ns |
| 3 | clk_core | port 0's pool write issue into the ring's first command | 13.59 ns | 11.68 ns |
| 1 to 4 | host_clk | the read decode and the `A[19]` decode into the `host_d` output and read-decode registers | 9.25 to 9.90 ns | |
