# Message outbox build and test entry points

BUILD   ?= build
STAGE   := python3 scripts/stage.py
PACKAGES := rtl/common/outbox_pkg.sv rtl/host/host_pkg.sv
RTL      := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/common/*.sv rtl/board/*.sv rtl/host/*.sv rtl/port/*.sv rtl/mac/*.sv rtl/top/*.sv)))
HEADERS := $(wildcard rtl/*/*.svh rtl/*/*.mem)
PRIMS   := $(sort $(wildcard tb/prims/*.sv))
LPF     := constraints/outbox.lpf
DEVICE  := --85k --package CABGA554 --speed 7
SEEDS   ?= 1 2 3 4
TB_PARALLEL ?= 4

.PHONY: test lint unit unit-common refmodel tb synth pack pins report-selftest faults model pnr release clean

# the CI set
test: lint pins report-selftest unit refmodel tb synth pack faults
	@echo "all CI stages passed"

report-selftest:
	python3 scripts/report_pnr.py --selftest
	python3 scripts/check_rx_delays.py --selftest
	python3 scripts/check_host_pins.py --selftest

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY --timescale 1ns/1ps -Irtl/board $(RTL) $(PRIMS) --top-module outbox_top

pins:
	python3 scripts/check_pins.py --selftest
	python3 scripts/check_pins.py --doc doc/pin_plan.rst $(LPF)

UNIT_TESTS := board:test mac:sim pool:verilator builder:verilator host:verilator ring:sim engine:sim

unit: unit-common $(foreach spec,$(UNIT_TESTS),unit-$(firstword $(subst :, ,$(spec))))

unit-common:
	mkdir -p $(BUILD)/common
	iverilog -g2012 -o $(BUILD)/common/tb_common.vvp rtl/common/outbox_pkg.sv rtl/common/sync_bit.sv \
	  rtl/common/sync_reset.sv rtl/common/ram_sdp.sv rtl/common/async_fifo.sv tb/common/tb_common.sv
	vvp -n $(BUILD)/common/tb_common.vvp
	iverilog -g2012 -o $(BUILD)/common/tb_sync_count.vvp rtl/common/sync_bit.sv rtl/common/sync_count.sv \
	  tb/common/tb_sync_count.sv
	vvp -n $(BUILD)/common/tb_sync_count.vvp
	iverilog -g2012 -o $(BUILD)/common/tb_sync_pulse.vvp rtl/common/sync_bit.sv rtl/common/sync_pulse.sv \
	  tb/common/tb_sync_pulse.sv
	vvp -n $(BUILD)/common/tb_sync_pulse.vvp

unit-%:
	$(MAKE) -C tb/$* $(lastword $(subst :, ,$(filter $*:%,$(UNIT_TESTS)))) BUILD=$(abspath $(BUILD))/$*

refmodel:
	$(MAKE) -C refmodel test

# top-level tests, judged against the known-failure list
tb:
	mkdir -p $(BUILD)/tb
	-$(MAKE) -C tb/top ci BUILD=$(abspath $(BUILD))/tb PARALLEL=$(TB_PARALLEL) > $(BUILD)/tb/ci.txt 2>&1
	python3 scripts/judge_tests.py $(BUILD)/tb/ci.txt tests/known_failures.txt

# synthesis of the whole design and packing for the device
$(BUILD)/synth/outbox_top.json: $(RTL) $(HEADERS)
	mkdir -p $(BUILD)/synth
	$(STAGE) --stamp $(BUILD)/synth/stamp --inputs $(RTL) $(HEADERS) --outputs $@ -- \
	  yosys -q -l $(BUILD)/synth/yosys.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	  read_slang -Irtl/board $(RTL) --top outbox_top; \
	  synth_ecp5 -top outbox_top -nowidelut -json $@; tee -o $(BUILD)/synth/stat.txt stat"

synth: $(BUILD)/synth/outbox_top.json
	python3 scripts/check_pins.py $(LPF) --json $<

pack: $(BUILD)/synth/outbox_top.json
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only --write $(BUILD)/pack/packed.json --log $(BUILD)/pack/nextpnr.log
	python3 scripts/report_util.py $(BUILD)/pack/nextpnr.log
	python3 scripts/check_rx_delays.py $(BUILD)/pack/packed.json

model:
	$(MAKE) -C murphi model

# planted faults, each of which a check must catch
faults:
	python3 scripts/plant_faults.py run

# full placement and routing on several seeds side by side. Each seed is a
# stage of its own, routed again only when the netlist, the LPF, the
# floorplan or its command changes; the checks after it always run.
PNR_PREPLACE ?= constraints/floorplan.py
PNR_INPUTS   := $(BUILD)/synth/outbox_top.json $(LPF) $(PNR_PREPLACE)
pnr: $(BUILD)/synth/outbox_top.json
	mkdir -p $(BUILD)/pnr
	for seed in $(SEEDS); do \
	  $(STAGE) --stamp $(BUILD)/pnr/seed$$seed.stamp --inputs $(PNR_INPUTS) \
	    --outputs $(BUILD)/pnr/seed$$seed.rc $(BUILD)/pnr/seed$$seed.log -- sh -c \
	    "nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --placer static --router router2 --seed $$seed \
	      $(if $(PNR_PREPLACE),--pre-place $(PNR_PREPLACE)) \
	      --textcfg $(BUILD)/pnr/seed$$seed.config --report $(BUILD)/pnr/seed$$seed.json \
	      --write $(BUILD)/pnr/seed$$seed.routed.json --log $(BUILD)/pnr/seed$$seed.log > /dev/null 2>&1; \
	    echo \$$? > $(BUILD)/pnr/seed$$seed.rc" & \
	done; wait
	python3 scripts/plot_placement.py $(BUILD)/pnr/seed$(firstword $(SEEDS)).routed.json $(BUILD)/pnr/placement.png
	status=0; for seed in $(SEEDS); do \
	  python3 scripts/check_crossings.py $(BUILD)/pnr/seed$$seed.json > $(BUILD)/pnr/seed$$seed.crossings.txt || status=1; \
	  tail -1 $(BUILD)/pnr/seed$$seed.crossings.txt; \
	  python3 scripts/check_rx_delays.py $(BUILD)/pnr/seed$$seed.routed.json --config $(BUILD)/pnr/seed$$seed.config \
	    > $(BUILD)/pnr/seed$$seed.rx_delays.txt || status=1; \
	  tail -1 $(BUILD)/pnr/seed$$seed.rx_delays.txt; \
	  nextpnr-ecp5 $(DEVICE) --json $(BUILD)/pnr/seed$$seed.routed.json --run tb/host/pin_delays.py \
	    > $(BUILD)/pnr/seed$$seed.pin_delays.txt 2> $(BUILD)/pnr/seed$$seed.pin_delays.log \
	    || { status=1; echo "seed $$seed: pin_delays.py failed, see seed$$seed.pin_delays.log"; }; \
	  python3 scripts/check_host_pins.py $(BUILD)/pnr/seed$$seed.pin_delays.txt \
	    > $(BUILD)/pnr/seed$$seed.host_pins.txt || status=1; \
	  tail -1 $(BUILD)/pnr/seed$$seed.host_pins.txt; \
	done; python3 scripts/report_pnr.py $(BUILD)/pnr $(SEEDS) || status=1; exit $$status

# the full set, judged against the known-failure list like the short set
release: test model pnr
	mkdir -p $(BUILD)/tbfull
	-$(MAKE) -C tb/top full BUILD=$(abspath $(BUILD))/tbfull > $(BUILD)/tbfull/full.txt 2>&1
	python3 scripts/judge_tests.py $(BUILD)/tbfull/full.txt tests/known_failures.txt
	$(MAKE) -C tb/release all

clean:
	rm -rf $(BUILD)/*
