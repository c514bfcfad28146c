ROOT := $(abspath ../../..)
OUT := $(ROOT)/build/regs/unit
VERILATOR ?= verilator
KIT_SEQ := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

REGS_RTL := $(addprefix $(ROOT)/rtl/,gce_pkg.sv gce_sync.sv gce_ahb_regs.sv gce_snap_send.sv gce_snap_core.sv gce_regs.sv)
WRAP_RTL := $(addprefix $(ROOT)/rtl/,gce_sync.sv gce_reset.sv gce_clock_gate.sv gce_sram_256x64.sv gce_sram_128x64.sv macro/fakeram_256x64.sv macro/fakeram7_128x64.sv)

REGS_RUNS := +test=all \
             +test=all+core_period=889+core_phase=400 \
             +test=resets+core_period=2300+core_phase=1100 \
             +test=resets+core_period=613+core_phase=77

.PHONY: all regs wrappers yosys formal formal-bmc clean

all: regs wrappers

$(OUT)/regs/Vregs_tb: $(REGS_RTL) regs_tb.sv
	mkdir -p $(OUT)/regs
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal --x-initial unique --top-module regs_tb \
	  --Mdir $(OUT)/regs -o Vregs_tb $(REGS_RTL) regs_tb.sv > $(OUT)/regs/build.log 2>&1

$(OUT)/wrappers/Vwrappers_tb: $(WRAP_RTL) wrappers_tb.sv
	mkdir -p $(OUT)/wrappers
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal --timescale 1ps/1ps --top-module wrappers_tb \
	  --Mdir $(OUT)/wrappers -o Vwrappers_tb $(WRAP_RTL) $(KIT_SEQ) wrappers_tb.sv > $(OUT)/wrappers/build.log 2>&1

regs: $(OUT)/regs/Vregs_tb
	@set -e; seed=1; for run in $(REGS_RUNS); do \
	  args=$$(echo $$run | sed 's/+/ +/g'); \
	  $(OUT)/regs/Vregs_tb $$args +verilator+rand+reset+2 +verilator+seed+$$seed > $(OUT)/regs/run$$seed.log 2>&1 || true; \
	  if tail -n 5 $(OUT)/regs/run$$seed.log | grep -q "BENCH PASS"; then echo "PASS regs $$args"; \
	  else echo "FAIL regs $$args (see $(OUT)/regs/run$$seed.log)"; exit 1; fi; \
	  seed=$$((seed + 1)); \
	done

wrappers: $(OUT)/wrappers/Vwrappers_tb
	@$(OUT)/wrappers/Vwrappers_tb > $(OUT)/wrappers/run.log 2>&1 || true; \
	if tail -n 5 $(OUT)/wrappers/run.log | grep -q "BENCH PASS"; then echo "PASS wrappers"; \
	else echo "FAIL wrappers (see $(OUT)/wrappers/run.log)"; exit 1; fi

yosys:
	mkdir -p $(OUT)/yosys
	cd $(ROOT) && TMPDIR=/tmp yosys -q -p "read_slang $(REGS_RTL); hierarchy -top gce_regs; synth -flatten; tee -o $(OUT)/yosys/stat.txt stat"
	grep -m1 "cells" $(OUT)/yosys/stat.txt

formal:
	mkdir -p $(OUT)/formal
	rm -rf $(OUT)/formal/crossing_prove
	cd ../../formal && TMPDIR=/tmp sby -f -d $(OUT)/formal/crossing_prove crossing.sby prove > $(OUT)/formal/prove.log 2>&1; \
	tail -n 1 $(OUT)/formal/prove.log; grep -q "DONE (PASS" $(OUT)/formal/prove.log

formal-bmc:
	mkdir -p $(OUT)/formal
	rm -rf $(OUT)/formal/crossing_bmc
	cd ../../formal && TMPDIR=/tmp sby -f -d $(OUT)/formal/crossing_bmc crossing.sby bmc > $(OUT)/formal/bmc.log 2>&1; \
	tail -n 1 $(OUT)/formal/bmc.log; grep -q "DONE (PASS" $(OUT)/formal/bmc.log

clean:
	rm -rf $(OUT)
