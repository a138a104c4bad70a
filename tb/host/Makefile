# Host bus slave and core registers: lint, simulation, a planted failure and out-of-context timing
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/host
RTL   := $(addprefix $(ROOT)/,rtl/host/host_pkg.sv rtl/common/sync_bit.sv rtl/common/sync_reset.sv \
         rtl/common/sync_count.sv rtl/common/ram_sdp.sv rtl/common/async_fifo.sv \
         rtl/host/host_completions.sv rtl/host/host_port_dispatch.sv \
         rtl/host/host_register_dispatch.sv rtl/host/host_slave.sv rtl/host/event_counters.sv \
         rtl/host/core_regs.sv)
SLAVE := $(filter-out %/event_counters.sv %/core_regs.sv,$(RTL))
REGS  := $(addprefix $(ROOT)/,rtl/host/host_pkg.sv rtl/common/ram_sdp.sv rtl/host/event_counters.sv \
         rtl/host/core_regs.sv)
TB    := $(ROOT)/rtl/host/host_clock.sv $(ROOT)/tb/prims/EHXPLLL.sv $(ROOT)/tb/host/tb_host.sv
# the completion memory's block RAM, which synthesis keeps as the vendor cell
PRIMS := $(ROOT)/tb/prims/DP16KD.sv
DEVICE := --85k --package CABGA554 --speed 7
SEED  ?= 1
# nextpnr's placer for pnr, its default when empty
PLACER ?=

# Timing targets: a third above the clocks out of context, 110 MHz at the pins
HOST_MHZ ?= 133.3
CORE_MHZ ?= 100
PIN_MHZ  ?= 110

# The last (routed) figure of a clock in a nextpnr log must reach the target.
fmax_at_least = awk -v clock="$(2)" -v target="$(3)" '/Max frequency for clock/ && index($$0, clock) \
  { found = $$7 } END { if (found == "") { print "no figure for " clock; exit 1 } \
  if (found + 0 < target + 0) { print clock " at " found " MHz, below " target " MHz"; exit 1 } \
  print clock " at " found " MHz, target " target " MHz" }' $(1)

.PHONY: all lint icarus verilator plant ram synth depth pnr iotiming pin-delays clean

all: lint icarus verilator plant ram depth

lint:
	verilator --lint-only -Wall $(SLAVE) $(PRIMS) --top-module host_slave
	verilator --lint-only -Wall $(REGS) --top-module core_regs

$(BUILD)/tb_host.vvp: $(RTL) $(PRIMS) $(TB)
	mkdir -p $(BUILD)
	iverilog -g2012 -o $@ -s tb_host $(RTL) $(PRIMS) $(TB)

icarus: $(BUILD)/tb_host.vvp
	vvp -n $< | tee $(BUILD)/icarus.log

# Verilator splits a large fork-join wrongly, so the testbench keeps heavy
# work out of fork branches; INITIALDLY is waived because the stand-ins
# drive flip-flop-like signals from tasks. The model is compiled without
# optimisation, which builds it in a fraction of the time, and the run
# takes seconds either way.
$(BUILD)/obj_dir/tb_host: $(RTL) $(PRIMS) $(TB)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-TIMESCALEMOD -Wno-INITIALDLY --top-module tb_host \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir $(BUILD)/obj_dir -o tb_host $(RTL) $(PRIMS) $(TB)

# The torn-read test runs only in Icarus, so this target runs the Icarus
# build as well.
verilator: $(BUILD)/obj_dir/tb_host icarus
	$< | tee $(BUILD)/verilator.log

# a deliberately wrong expectation must make the testbench fail
plant: $(BUILD)/obj_dir/tb_host
	! $< +wrong_expectation > $(BUILD)/plant.log 2>&1
	grep -q "FAIL.*ID: read 4f420001, expected 4f420002" $(BUILD)/plant.log
	@echo "planted failure caught"

# The completion memory's ram_sdp on one clock against a reference memory,
# with the block's output register and with the fabric one, built from the
# RTL and from the netlist that synth_ecp5 makes of each. The block netlist
# must hold one DP16KD with both output registers and no flip-flop.
DATDIR     := $(shell yosys-config --datdir)
RAM_MODELS := $(DATDIR)/simcells.v $(DATDIR)/lattice/common_sim.vh $(DATDIR)/lattice/ccu2c_sim.vh $(PRIMS)
RAM_PARAMS_block      := -G WIDTH=36 -G BLOCK_OUTPUT_REG=1
RAM_PARAMS_registered := -G WIDTH=36 -G OUTPUT_REG=1
RAM_VFLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

$(BUILD)/ram/Vtb_completion_ram: $(ROOT)/rtl/common/ram_sdp.sv $(PRIMS) tb_completion_ram.sv
	mkdir -p $(BUILD)
	verilator $(RAM_VFLAGS) --top-module tb_completion_ram --Mdir $(BUILD)/ram -o Vtb_completion_ram $^ \
	  > $(BUILD)/ram_build.log

$(BUILD)/ram_netlist/ram_sdp_%.v: $(ROOT)/rtl/common/ram_sdp.sv
	mkdir -p $(BUILD)/ram_netlist
	yosys -q -l $(BUILD)/ram_netlist/$*.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	  read_slang $< --top ram_sdp $(RAM_PARAMS_$*); \
	  synth_ecp5 -top ram_sdp -nowidelut; rename ram_sdp ram_sdp_$*; \
	  tee -q -o $(BUILD)/ram_netlist/$*_stat.txt stat; write_verilog -noattr $@"
	grep -Eq "^ +1 +DP16KD$$" $(BUILD)/ram_netlist/$*_stat.txt
	! grep -Eq "PDPW16KD|TRELLIS_DPR16X4" $(BUILD)/ram_netlist/$*_stat.txt
	if [ $* = block ]; then \
	  ! grep -Eq "TRELLIS_FF" $(BUILD)/ram_netlist/$*_stat.txt && \
	  grep -q 'REGMODE_A("OUTREG")' $@ && grep -q 'REGMODE_B("OUTREG")' $@; \
	fi

$(BUILD)/ram_netlist/Vtb_completion_ram: tb_completion_ram.sv $(BUILD)/ram_netlist/ram_sdp_block.v \
                                         $(BUILD)/ram_netlist/ram_sdp_registered.v
	verilator $(RAM_VFLAGS) -Wno-TIMESCALEMOD +define+NETLIST -I$(DATDIR)/lattice --top-module tb_completion_ram \
	  --Mdir $(BUILD)/ram_netlist -o Vtb_completion_ram $(filter %.v,$^) $(RAM_MODELS) tb_completion_ram.sv \
	  > $(BUILD)/ram_netlist_build.log

ram: $(BUILD)/ram/Vtb_completion_ram $(BUILD)/ram_netlist/Vtb_completion_ram
	for build in ram ram_netlist; do \
	  $(BUILD)/$$build/Vtb_completion_ram > $(BUILD)/$$build.log 2>&1 || { cat $(BUILD)/$$build.log; exit 1; }; \
	  echo "$$build: $$(grep failures $(BUILD)/$$build.log)"; \
	done
	@for build in ram ram_netlist; do for name in block fabric; do \
	  if $(BUILD)/$$build/Vtb_completion_ram +break=$$name > $(BUILD)/$${build}_break_$$name.log 2>&1; then \
	    echo "$$build $$name: passed with a wrong expectation"; exit 1; \
	  elif grep -q "^FAIL $$name:" $(BUILD)/$${build}_break_$$name.log; then \
	    echo "$$build $$name: fails as it should"; \
	  else \
	    echo "$$build $$name: run failed without this check failing"; exit 1; \
	  fi; \
	done; done

synth: $(BUILD)/host_slave.json $(BUILD)/core_regs.json

$(BUILD)/host_slave.json: $(SLAVE)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/host_slave_synth.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	  read_slang $(SLAVE) --top host_slave -G IO_REGISTERS=0; \
	  synth_ecp5 -top host_slave -nowidelut -json $@; stat"

# LUT levels from the address registers into the bus error terms (four into
# error_port_index, three into the others, as doc/host_timing.rst states),
# and from any register into the host_d output registers
depth: $(BUILD)/host_slave.json
	python3 lut_depth.py $< --top host_slave --from '^a_pin_' --to '^error_port_index$$' --limit 4 --show 1
	python3 lut_depth.py $< --top host_slave --from '^a_pin_' --to '^error_(?!port_index$$)' --limit 3
	python3 lut_depth.py $< --top host_slave --from '.' --to '^d_out_pin' --limit 4 --show 3

$(BUILD)/core_regs.json: $(REGS)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/core_regs_synth.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	  read_slang $(REGS) --top core_regs; synth_ecp5 -top core_regs -nowidelut -json $@; stat"

pnr: synth
	nextpnr-ecp5 $(DEVICE) --out-of-context --seed $(SEED) $(if $(PLACER),--placer $(PLACER)) --json $(BUILD)/host_slave.json \
	  --pre-pack host_slave_ooc.py --report $(BUILD)/host_slave_pnr_$(SEED).json \
	  --log $(BUILD)/host_slave_pnr_$(SEED).log > /dev/null 2>&1
	nextpnr-ecp5 $(DEVICE) --out-of-context --seed $(SEED) $(if $(PLACER),--placer $(PLACER)) --json $(BUILD)/core_regs.json \
	  --freq 100 --report $(BUILD)/core_regs_pnr_$(SEED).json \
	  --log $(BUILD)/core_regs_pnr_$(SEED).log > /dev/null 2>&1
	grep "Max frequency" $(BUILD)/host_slave_pnr_$(SEED).log | tail -n 2
	grep "Max frequency" $(BUILD)/core_regs_pnr_$(SEED).log | tail -n 1
	$(call fmax_at_least,$(BUILD)/host_slave_pnr_$(SEED).log,clk_host,$(HOST_MHZ))
	$(call fmax_at_least,$(BUILD)/host_slave_pnr_$(SEED).log,clk_core,$(CORE_MHZ))
	$(call fmax_at_least,$(BUILD)/core_regs_pnr_$(SEED).log,clk_core,$(CORE_MHZ))

clean:
	rm -rf $(BUILD)/obj_dir $(BUILD)/*.vvp $(BUILD)/*.json $(BUILD)/ram $(BUILD)/ram_netlist

# Pin-level build with the board's host pins, to show the bus flip-flops
# packed into the I/O cells (52 IOLOGIC sites) and to time the paths from the
# fabric to the pins
iotiming: $(SLAVE) host_pins_probe.sv
	mkdir -p $(BUILD)/pins
	grep -E '"host_|FREQUENCY PORT "host_clk"' $(ROOT)/constraints/outbox.lpf > $(BUILD)/pins/host.lpf
	printf 'LOCATE COMP "clk_core" SITE "A2";\nIOBUF PORT "clk_core" IO_TYPE=LVCMOS33;\nFREQUENCY PORT "clk_core" 75 MHZ;\n' \
	  >> $(BUILD)/pins/host.lpf
	yosys -q -l $(BUILD)/pins/synth.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	  read_slang $(SLAVE) host_pins_probe.sv --top host_pins_probe; \
	  synth_ecp5 -top host_pins_probe -nowidelut -json $(BUILD)/pins/probe.json"
	nextpnr-ecp5 $(DEVICE) --seed $(SEED) --json $(BUILD)/pins/probe.json --lpf $(BUILD)/pins/host.lpf \
	  --report $(BUILD)/pins/report_$(SEED).json --log $(BUILD)/pins/nextpnr_$(SEED).log > /dev/null 2>&1
	test $$(grep -c "IOLOGIC component" $(BUILD)/pins/nextpnr_$(SEED).log) -eq 52
	grep -E "IOLOGIC: " $(BUILD)/pins/nextpnr_$(SEED).log
	grep -E "Max frequency" $(BUILD)/pins/nextpnr_$(SEED).log | tail -n 2
	$(call fmax_at_least,$(BUILD)/pins/nextpnr_$(SEED).log,host_clk,$(PIN_MHZ))

# Routed delays of a whole-design JSON (ROUTED=.../seedN.routed.json) from
# the address pins to the completion RAM and the fabric flip-flops, and from
# host_d_oe to the data pins
pin-delays:
	test -n "$(ROUTED)"
	nextpnr-ecp5 $(DEVICE) --json $(ROUTED) --run pin_delays.py 2>&1 | grep "^host_"
