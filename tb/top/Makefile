# Top-level testbench: make smoke | ci | full | models, built into build/tb

SHELL := /bin/bash
ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/tb
VERILATOR ?= verilator
JOBS  ?= 4
PARALLEL ?= 2
TEST_TIMEOUT ?= 1200

MODELS := tb_report.sv tb_rules.sv tb_frames.sv tb_phys.sv tb_host.sv host_bus.sv host_bus_monitor.sv \
          host_responder.sv rgmii_phy.sv synth_model.sv

BENCH  := tb_report.sv tb_rules.sv tb_frames.sv tb_phys.sv tb_map.sv tb_host.sv host_bus.sv host_bus_monitor.sv \
          rgmii_phy.sv synth_model.sv mdio_phys.sv host_driver.sv tb_top.sv
CASES  := $(wildcard $(ROOT)/tests/cases/top_*.sv)

PACKAGES := $(sort $(wildcard $(ROOT)/rtl/*/*_pkg.sv))
RTL      := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard $(ROOT)/rtl/common/*.sv $(ROOT)/rtl/board/*.sv \
            $(ROOT)/rtl/host/*.sv $(ROOT)/rtl/port/*.sv $(ROOT)/rtl/mac/*.sv $(ROOT)/rtl/top/*.sv)))
HEADERS  := $(wildcard $(ROOT)/rtl/*/*.svh)
PRIMS    := $(sort $(wildcard $(ROOT)/tb/prims/*.sv))

REFMODEL := $(ROOT)/refmodel
REF_SV   := $(REFMODEL)/dpi/outbox_dpi_pkg.sv
REF_CPP  := $(REFMODEL)/src/formats.cpp $(REFMODEL)/src/far_end.cpp $(REFMODEL)/src/scoreboard.cpp \
            $(REFMODEL)/dpi/outbox_dpi.cpp

VFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
          --timescale 1ps/1fs -j $(JOBS) --x-assign unique --x-initial unique

# Each entry is a test name and its plusargs. The PHY models ignore their
# reset pin in the short runs, because the card holds the PHYs in reset for
# 10 ms after power-on; the full set runs smoke with the reset obeyed.
FAST := +phy_reset_ignored
CI_TESTS := \
  smoke:$(FAST) \
  r1_idle_loss:$(FAST) \
  r1_busy_loss:$(FAST) \
  r2_halves:$(FAST) \
  r3_credit_read:$(FAST) \
  r3_irq_clear:$(FAST) \
  r4_full_ring:$(FAST) \
  r5_four_segment:$(FAST) \
  r6_link_loss:$(FAST) \
  r9_owned_writes:$(FAST) \
  r9_credit_overrun:$(FAST) \
  r9_flush_fill:$(FAST) \
  r10_ecc:$(FAST) \
  r14_line_rate:$(FAST) \
  r12_bus_rate:+messages=150:$(FAST) \
  reset_host:$(FAST) \
  reset_core:$(FAST) \
  reset_core_release:$(FAST) \
  reset_core_timing:$(FAST) \
  reset_port:$(FAST) \
  synth_lock_loss:$(FAST) \
  latency:$(FAST) \
  cross_latency:$(FAST) \
  cross_latency_short:$(FAST) \
  ack_class:$(FAST) \
  ack_length:$(FAST) \
  tx_clock_stop:$(FAST) \
  tx_reset_mid_frame:$(FAST) \
  statistics:$(FAST) \
  mdio:$(FAST) \
  interrupts:$(FAST) \
  irq_tx_clock:$(FAST) \
  core_reset_tx_stopped:$(FAST) \
  phy_irq:$(FAST) \
  synth_reload:$(FAST) \
  settings:$(FAST) \
  torn_completion:$(FAST) \
  queue_port_down:$(FAST) \
  queue_lone_halves:$(FAST) \
  queue_read_order:$(FAST) \
  queue_core_reset_read:$(FAST) \
  queue_resets:$(FAST)
SCRIPTS     := $(sort $(wildcard $(ROOT)/tests/cases/model_*.script $(ROOT)/tests/cases/top_script_*.txt))
MODEL_CASES := $(foreach script,$(SCRIPTS),model_case:$(FAST):+case=$(script))
FULL_TESTS := $(CI_TESTS) $(MODEL_CASES) \
  smoke:+limit_us=40000 \
  smoke:$(FAST):+seed=2 \
  smoke:$(FAST):+seed=3 \
  r12_bus_rate:$(FAST):+messages=4000:+limit_us=100000 \
  r6_link_loss:$(FAST):+seed=5 \
  latency:$(FAST):+seed=2 \
  tx_reset_mid_frame:$(FAST):+seed=2 \
  tx_reset_mid_frame:$(FAST):+seed=3

.PHONY: models build smoke ci full clean

$(BUILD)/models/tb_models: $(MODELS) tb_models.sv
	mkdir -p $(BUILD)/models
	rm -f $@
	$(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/models --top-module tb_models -o tb_models \
	  $(MODELS) tb_models.sv > $(BUILD)/models/build.log 2>&1 || { tail -40 $(BUILD)/models/build.log; exit 1; }

# the models checked against each other and against planted faults
models: $(BUILD)/models/tb_models
	cd $(BUILD)/models && timeout 300 ./tb_models +verilator+seed+1 | tee run.log; \
	  test $${PIPESTATUS[0]} -eq 0

# The bench's TX reset probe looks into outbox_port and its completion
# memory collision model into host_completions, so a build whose RTL list
# has neither file (the synthesized netlist) leaves them out.
PROBES = $(if $(filter %/outbox_port.sv,$(RTL)),+define+TX_PROBE) \
         $(if $(filter %/host_completions.sv,$(RTL)),+define+COMPLETION_PROBE)

$(BUILD)/top/tb_top: $(BENCH) $(CASES) $(RTL) $(HEADERS) $(PRIMS) $(REF_SV) $(REF_CPP) $(wildcard $(REFMODEL)/src/*.h)
	mkdir -p $(BUILD)/top
	rm -f $@
	$(VERILATOR) $(VFLAGS) $(PROBES) --Mdir $(BUILD)/top --top-module tb_top -o tb_top \
	  -I$(ROOT)/rtl/board -I$(ROOT)/tests/cases \
	  -CFLAGS "-std=c++17 -O1 -I$(REFMODEL)/src -I$(REFMODEL)/dpi" \
	  $(RTL) $(PRIMS) $(REF_SV) $(BENCH) $(REF_CPP) > $(BUILD)/top/build.log 2>&1 \
	  || { grep -m 40 -E "%Error|error:" $(BUILD)/top/build.log; echo "testbench build failed, see $(BUILD)/top/build.log"; exit 1; }

build: $(BUILD)/top/tb_top

# A build that fails leaves no binary, and every test that needs it fails.
smoke:
	-$(MAKE) build
	./run_tests.sh $(BUILD) $(TEST_TIMEOUT) 1 smoke:$(FAST)

ci:
	-$(MAKE) $(BUILD)/models/tb_models build
	./run_tests.sh $(BUILD) $(TEST_TIMEOUT) $(PARALLEL) models $(CI_TESTS) $(MODEL_CASES)

# The bus-rate run at full length takes about 40 minutes, so it runs in the
# full set alone and not under coverage.
LONG_TESTS := r12_bus_rate:$(FAST):+messages=16000:+limit_us=400000

full:
	-$(MAKE) $(BUILD)/models/tb_models build
	./run_tests.sh $(BUILD) $$(( $(TEST_TIMEOUT) * 10 )) $(PARALLEL) models $(LONG_TESTS) $(FULL_TESTS)

clean:
	rm -rf $(BUILD)
