Host bus timing
===============

The host bus runs on one edge of ``host_clk`` at 100 MHz (10 ns) with
LVCMOS18 on banks 2 and 3. The pin clock enters on W25 (LRC_GPLL0T_IN) and
goes through a deskew PLL, ``host_clock``, whose feedback is taken from the
clock net itself, so the bus registers see the clock at the phase of the pin.
``host_slave`` samples the inputs in flip-flops of the pins' I/O cells and
drives ``host_d``, ``host_ready`` and ``host_irq_n`` from I/O-cell
flip-flops. The flip-flops carry the ``syn_useioff`` attribute, which
nextpnr honours by packing them into the IOLOGIC as an input register (IREG)
or output register (OREG).

Nine address bits are the exception. A[15:14] and A[8:2] select a
completion entry, and they go straight from the pins to the address
register of the completion block RAM, which takes the entry at the same edge
that samples the request. The RAM's 5.05 ns array output is taken into the
block's own output register at the second edge, and the word reaches the
``host_d`` output register at the third edge, so a ring read still
completes at the fourth. Without a register there the array output, a port
multiplexer and the routing across the die to the pins sat in one cycle,
which held ``host_clk`` to 82 to 91 MHz in an early routed design. The
block's register leaves the word 0.78 to 0.84 ns after the edge, where a
fabric register beside the block left it after the array read and one
route (specification, "Memories"). A pin
whose input also feeds the fabric cannot keep its register in the I/O cell,
so these nine bits are sampled in fabric flip-flops, and their budget rests
on the PLL (below). The pin-level build of ``make -C tb/host iotiming``
places the rest in 52 IOLOGIC sites: 50 inputs, of which the 32 data lines
also hold their output register, and the two output-only pins.

Two rules follow from the packer. An I/O-cell flip-flop cannot feed the
fabric, so the bus logic keeps an inverted copy of ``host_ready`` (an equal
copy would be merged into the pin flip-flop by synthesis). And nextpnr
refuses the attribute when there is no pin, so the out-of-context build
clears it with the ``IO_REGISTERS`` parameter.

The tristate enable of ``host_d`` stays a single fabric flip-flop. It
switches on at the second edge of a read, two cycles before the host takes
the data, and off at the completing edge, a full cycle before the host may
drive again, so it needs no I/O register. This keeps ``host_d_oe`` one bit
wide.

Figures
-------

I/O cell, block RAM, slice and LUT figures come from the Project Trellis
timing database for speed grade 7, which is what nextpnr uses, and where the
database gives three values the largest is taken. nextpnr treats the global clock network
as ideal and reports no delay from the clock pin to the I/O cells, so that
figure is assumed. Every figure marked *assumed* must be checked against the
host's data sheet, the ECP5 data sheet and the board layout.

================================================== =============== ===================
Figure                                             Value           Source
================================================== =============== ===================
input buffer LVCMOS18, pad to PADDI                1.228-1.352 ns  Trellis, speed 7
output buffer LVCMOS18, PADDO to pad               1.520-1.794 ns  Trellis, speed 7
output enable LVCMOS18, PADDT to pad               1.798-2.095 ns  Trellis, speed 7
IREG setup and hold of DI                          0.378, 0.285 ns Trellis, speed 7
OREG clock to IOLDO                                1.109 ns        Trellis, speed 7
``host_d_oe`` flip-flop to the PIO enable, routed  4.02 ns         nextpnr, whole
                                                                   design routed,
                                                                   seed 1
block RAM address setup and hold                   0.189, 0.093 ns Trellis, speed 7
block RAM array output, clock to output            5.05 ns         Trellis, speed 7
slice flip-flop setup of DI, M and CE, of LSR      0, 0.356 ns     Trellis, speed 7
LUT4, any input to F                               0.208 ns        Trellis, speed 7
address pin (after the input buffer) to the        in each run     nextpnr, every
completion RAM and the fabric registers, routed,   record          routed seed of
with LUTs, worst against its limit                                 ``make pnr``
clock pin to I/O cells through the primary clock   1.5-2.5 ns      *assumed*
tree, after the input buffer
same with the deskew PLL on W25 (residual phase    -0.3 to +0.3 ns *assumed*
error and jitter)
host inputs valid at the card's pins after         1.0-4.0 ns      *assumed*, 4.0 as
``host_clk`` at the card's pin                                     in the pin plan
host setup and hold                                3.0, 1.0 ns     *assumed*, setup as
                                                                   in the pin plan
board delay from the card's pins to the host's     0.5-0.8 ns      *assumed*
pins
``host_clk`` at the host against ``host_clk`` at   -0.3 to +0.3 ns *assumed*
the card's pin
================================================== =============== ===================

Note that Trellis does not program the drive strength of 1.8 V pins, so
the output buffer figure is the default drive, whatever the LPF asks for.

Without the PLL the clock reaches the I/O cells 2.73 to 3.85 ns after the
card's clock pin (input buffer plus tree). With the PLL it reaches them
within 0.3 ns of the pin.

Budget
------

All times are from the rising edge of ``host_clk`` at the card's pin. A
positive margin meets the requirement.

============================================== ================ ================
Path                                           without PLL      with PLL
============================================== ================ ================
input setup: data at the IREG by 4.0 + 1.352   7.0 ns           3.97 ns
= 5.35 ns, needed by 10 + clock - 0.378
input hold: data at the IREG changes from      -1.91 ns         1.64 ns
1.0 + 1.228 = 2.23 ns, needed after clock +
0.285
output setup at the host: clock + 1.109 +      -0.85 ns         2.70 ns
1.794 + 0.8 + 0.3, needed by 10 - 3.0
output hold at the host: clock + 1.109 + 1.520 4.56 ns          1.53 ns
+ 0.5 - 0.3, needed after 1.0
setup of the nine address bits taken in the    7.38 ns less     4.348 ns less
fabric and by the completion RAM: data there   path and setup   path and setup
by 4.0 + 1.352 + path + setup, needed by 10 +
clock
hold of the same bits: data changes from 1.0   -1.71 ns or      1.84 ns
+ 1.228 ns plus the routing (zero taken),      more with the
needed after clock + 0.093                     routing
``host_d`` released after the completing edge: 1.03 ns          4.59 ns
clock + 4.02 + 2.095, before the host drives
at 10 + 1.0
============================================== ================ ================

Without the PLL the late clock makes the input registers sample after the
host has already changed its outputs (hold fails by 1.9 ns), and the
outputs reach the host 0.85 ns too late. An input delay cell could repair
the hold, but not the output path. The nine address bits sampled in the
fabric would also depend on a minimum routing delay of 1.7 ns, which nothing
guarantees. The deskew PLL is therefore instantiated. ``host_clock`` puts an
EHXPLLL behind W25 with CLKI_DIV 1, CLKFB_DIV 1 and CLKOP_DIV 6 (600 MHz
VCO, CLKOP_CPHASE 5), takes its feedback from the ``clk_host`` net, so that
the tree delay falls inside the loop, and holds the host-side reset while the
PLL is not locked. nextpnr places it on the lower-right PLL
(``X124/Y94/EHXPLL_LR``) and derives ``clk_host`` at 100 MHz from the pin's
constraint, and the whole design packs with it (``make synth pack``).

With the PLL every path with a fixed figure keeps at least 1.5 ns of
margin. The setup of the nine address bits depends on the routing. At the
edge that samples a request they reach the read address of the completion
RAM and their own fabric flip-flops (``a_pin_port`` and ``a_pin_entry``),
and nothing else. From the input buffer to the register the routing must
take at most

    10 - 0.3 - 4.0 - 1.352 - setup = 4.348 ns - setup,

which is the period less the early PLL clock, the host's assumed output
delay and the input buffer. The setup depends on the register input:

============================================ ======== =================
Register input                               Setup    Limit on the path
============================================ ======== =================
completion RAM read address (DP16KD ADB)     0.189 ns 4.159 ns
flip-flop data (DI or M) and clock enable    0 ns     4.348 ns
flip-flop local set and reset (LSR)          0.356 ns 3.992 ns
============================================ ======== =================

A path that passes LUTs on its way adds 0.208 ns for each, so a register
behind three LUTs and 3.3 ns of routing would be reached after 3.92 ns.
Every figure here rests on the assumed 4.0 ns host output delay, and the
limit moves with it one for one.

The request decode reads its 64-entry index tables on A[7:2] as an AND-OR
over the decoded index. Indexed directly, the constant tables become ROMs,
and synthesis moves the address register from in front of each ROM to
behind it, which would put up to three LUTs between the pins and the
decode registers.

The floorplan fixes the completion RAM at ``X120/Y46``, the block RAM site
nearest the nine pins in rows 44 to 50 (floorplan document, "Where the block
RAMs go"), so its routes stay short on every seed.

nextpnr does not time pin paths against these figures, so every routed seed
of ``make pnr`` measures them. ``tb/host/pin_delays.py``, run by
``nextpnr-ecp5 --run`` on the seed's routed JSON, lists the routing delay of
every path from the nine pins (after the input buffer) to its register, with
the number of LUTs it passes, in ``seedN.pin_delays.txt``.
``scripts/check_host_pins.py`` adds the LUT delays and compares each path
with its limit. It fails the target when a path exceeds its limit, when one
of the nine bits or its route to the RAM is missing, when another address
bit reaches the fabric, or when a line of the list cannot be read. The worst
path and its margin are printed for each seed and appear in the seed table
of ``scripts/report_pnr.py``, so the figure of each routing is kept in its
run record (``runs/pnr-<commit>/``). ``make -C tb/host pin-delays
ROUTED=...`` lists the paths of any routed JSON.

nextpnr treats both clock trees as ideal and does not time paths between
pins and registers against the figures above, so apart from the address
bits no run checks this budget. In simulation the host side runs on the
PLL output, as in the device and in the synthesized netlist. The PLL model lines CLKOP up with
CLKI when CLKOP is fed back at the input frequency (CLKI_DIV equal to
CLKFB_DIV), which is the host PLL's case. The core PLL multiplies by three
and keeps the model's free-running output, because with the core clock
aligned to the oscillator the board controller's test of a synthesizer
reload requested in the first cycle after a core reset samples the
transmit reset while it is briefly released.

The turn-on of ``host_d`` at the second edge of a read and the read data at
the third edge are sampled by the host at the fourth edge, so both have more
than a cycle of margin.

Bus logic
---------

Inside the device the bus logic runs on ``clk_host`` from the I/O
registers. Counting from the edge that samples a request (edge 1), a
request passes these cycles:

================ ========================================= ==========================================
Cycle            From, to                                  Logic
================ ========================================= ==========================================
edge 1 to edge 2 address, strobe and data I/O registers to decode of the address with the strobes,
                 the read selects, stage two, the bus      up to six LUTs in synthesis; the bus error
                 state, ``host_ready``, the host-side      terms at most four (``error_port_index``),
                 registers, the bus error terms and the    the others at most three
                 port value register
edge 2 to edge 3 read selects and their source registers   one AND-OR of eight sources, four LUTs
                 to the ``host_d`` output registers
edge 2 to edge 3 bus error terms to the ``BUS_ERRORS``     the error AND and the counter enable
                 counter
edge 2 to edge 3 stage two and the hold to the packed      pairing compare and entry multiplexer
                 entry register
edge 3 to edge 4 push register to the five queues' write   the injection marks of a port entry,
                 stages by their RAMs                      one LUT
================ ========================================= ==========================================

Every decode starts with the route from an address I/O register to the bus
logic. The placer keeps the bus logic near the completion RAM, which the
floorplan fixes at the right end of block RAM row 46, and the route from
the address pins in rows 35 to 50 took 1.3 to 4.1 ns in the routed runs of
release 1.0. With the 0.5 ns clock
to output of the I/O register that leaves about 5.5 ns of the 10 ns cycle,
room for four LUTs and their local routing.

Writing the decode as flat ANDs did not by itself keep it that short. ABC
maps every cone of a module for the depth of the deepest one and lets the
shallower cones grow to it where that saves LUTs, so in synthesis the
dropped-write flag for ``BUS_ERRORS`` came out six LUTs deep behind the
address registers, and the routed design put seven LUTs there. The range
compares of the port register classes also turned into carry chains in the
middle of the decode. We now take the register classes from 64-entry tables
indexed by A[7:2], and we register the error decode in parts behind the
address registers: the write and double-strobe acceptances, A[21], the
descriptor range, the port register range, the port indices that take
writes, the global range and the global indices that take writes. The port
indices that take writes (``error_port_index``), read as an AND-OR over the
decoded index, are four LUTs deep, and the other parts at most three
(``make -C tb/host depth`` checks both figures). At edge 3 the parts meet
in the enable of the counter. This is the same edge at which the counter
moved before, because the old flag was itself a register in front of the
counter. A read of ``BUS_ERRORS`` right behind a dropped write is sampled
at the same edge 3 at the earliest, so it sees the new count.

The read value is an AND-OR of a select per source in front of the
``host_d`` output registers. It used to have 19 sources, with the three
port values of each of the four ports as sources of their own, and came
out five LUTs deep. The port values are now picked one cycle earlier, in a
16-bit register fed from A[15:14] and A[4:2] of the sampled address, so the
AND-OR has eight sources and four LUTs. The pick samples ``COMP_PRODUCER``,
``COMP_CONSUMER`` and ``FREED_SLOTS`` at edge 2 of the read, one edge
before the other sources. A consumer write moves ``COMP_CONSUMER`` at the
edge that samples a read right behind it, so that read still returns the
written value. The producer and freed-slot copies follow the core
asynchronously, so a value one host cycle older is as good as any.

Since the completion memory is written on ``clk_host`` as well, a ring
read that samples its entry at the edge that writes it is answered from the
written word. The nine sampled entry bits are compared with the address
written at that edge, and a match puts the word into ``answer_value`` and
selects it instead of the RAM at edge 2. The compare and its AND with the
ring range take up to six LUTs behind the address registers and end at the read
selects and ``answer_value``, so the AND-OR in front of ``host_d`` keeps its
eight sources and four LUTs.

The read selects, stage two's FIFO flag and the host-side register writes
still take up to six LUTs of decode behind the address registers in
synthesis. On the pin-level build (``make -C tb/host iotiming``, seed 1)
the worst ``host_clk`` path is now the write enable of ``IRQ_ENABLE``, from
the ``A[20]`` I/O register through five LUTs (7.20 ns). In the routed runs
of the whole design (runs/pnr-7d9f297) the worst ``host_clk`` paths start
at the write acceptance, the core-down release, the completion RAM output
and the read decode, 8.69 to 9.36 ns on the four seeds; no bus error term
is among them. The write enables of ``IRQ_ENABLE`` and ``COMP_CONSUMER``
are the next to split, and they must keep their effect at edge 2.

Bus budget
----------

A one-segment message with full 256-byte segments costs the host 2
descriptor writes, 64 data writes, one doorbell and one completion read.
The read takes four edges (three wait states), so a message occupies

    2 + 64 + 1 + 4 = 71 bus cycles.

At 70 % efficiency the bus carries 70 M transfers per second, which is
70 M / 71 = 0.986 M messages, or 252.4 MB/s (2.02 Gb/s) of payload. That is
above the 250 MB/s needed for 2 Gb/s, with 1 % to spare. The host must leave
one idle cycle after the read before its next write (the turnaround of
``host_d``), so a message spans 72 cycles with no other idle time. That
cycle is one of the 30 % idle cycles that the efficiency figure allows, so
the budget holds as long as the host idles at least once per message, which
at 70 % it does about 30 times.

The testbench runs 64 such messages back to back. It measures 72.0 host
cycles per message at full rate and 100.0 to 101.4 cycles with 30 % random
idle cycles, which is 252 to 256 MB/s depending on the idle pattern. The
card never holds ``host_ready`` low during these runs, because the 64-bit
packing halves the entries that cross to the 75 MHz core.
