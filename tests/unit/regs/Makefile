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

# both resets at minimum length together, from random starts
POWERUP_CLOCKS := +core_period=889+core_phase=0 \
                  +core_period=889+core_phase=600 \
                  +core_period=613+core_phase=77 \
                  +core_period=2300+core_phase=1100
POWERUP_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16

.PHONY: all regs powerup wrappers yosys formal formal-bmc formal-bad clean

all: regs powerup wrappers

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

powerup: $(OUT)/regs/Vregs_tb
	@set -e; for clock in $(POWERUP_CLOCKS); do \
	  args="+test=powerup$$(echo $$clock | sed 's/+/ +/g')"; \
	  failed=""; \
	  for seed in $(POWERUP_SEEDS); do \
	    log=$(OUT)/regs/powerup$$(echo $$clock | tr -cs '0-9' '_')seed$$seed.log; \
	    $(OUT)/regs/Vregs_tb $$args +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1 || true; \
	    tail -n 5 $$log | grep -q "BENCH PASS" || failed="$$failed $$seed"; \
	  done; \
	  if [ -z "$$failed" ]; then echo "PASS regs $$args (seeds $(POWERUP_SEEDS))"; \
	  else echo "FAIL regs $$args, seeds$$failed (see $(OUT)/regs/powerup*.log)"; exit 1; fi; \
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
	rm -rf $(OUT)/formal/crossing_prove $(OUT)/formal/fault_prove $(OUT)/formal/fault_reach
	cd ../../formal && TMPDIR=/tmp sby -f -d $(OUT)/formal/crossing_prove crossing.sby prove > $(OUT)/formal/prove.log 2>&1; \
	tail -n 1 $(OUT)/formal/prove.log; grep -q "DONE (PASS" $(OUT)/formal/prove.log
	cd ../../formal && TMPDIR=/tmp sby -f -d $(OUT)/formal/fault_prove fault.sby prove > $(OUT)/formal/fault_prove.log 2>&1; \
	tail -n 1 $(OUT)/formal/fault_prove.log; grep -q "DONE (PASS" $(OUT)/formal/fault_prove.log
	@# the claim that no fault is ever recorded must fail
	cd ../../formal && TMPDIR=/tmp sby -f -d $(OUT)/formal/fault_reach fault.sby reach > $(OUT)/formal/fault_reach.log 2>&1; \
	grep "failed assertion" $(OUT)/formal/fault_reach.log; grep -q "DONE (FAIL" $(OUT)/formal/fault_reach.log

formal-bmc:
	mkdir -p $(OUT)/formal
	rm -rf $(OUT)/formal/crossing_bmc $(OUT)/formal/fault_bmc
	cd ../../formal && TMPDIR=/tmp sby -f -d $(OUT)/formal/crossing_bmc crossing.sby bmc > $(OUT)/formal/bmc.log 2>&1; \
	tail -n 1 $(OUT)/formal/bmc.log; grep -q "DONE (PASS" $(OUT)/formal/bmc.log
	cd ../../formal && TMPDIR=/tmp sby -f -d $(OUT)/formal/fault_bmc fault.sby bmc > $(OUT)/formal/fault_bmc.log 2>&1; \
	tail -n 1 $(OUT)/formal/fault_bmc.log; grep -q "DONE (PASS" $(OUT)/formal/fault_bmc.log

# the fault crossing opens as soon as the fabric reset ends; the proof must fail
FORMAL_BAD := $(OUT)/formal/bad
formal-bad:
	rm -rf $(FORMAL_BAD)
	mkdir -p $(FORMAL_BAD)/rtl $(FORMAL_BAD)/tests
	cp $(ROOT)/rtl/gce_sync.sv $(ROOT)/rtl/gce_snap_send.sv $(ROOT)/rtl/gce_snap_core.sv $(FORMAL_BAD)/rtl
	cp -r ../../formal $(FORMAL_BAD)/tests/formal
	sed -i 's/fault_ready <= settle\[SETTLE-1\] & !fault_req_seen;/fault_ready <= !fault_req_seen;/' $(FORMAL_BAD)/rtl/gce_snap_send.sv
	if cmp -s $(ROOT)/rtl/gce_snap_send.sv $(FORMAL_BAD)/rtl/gce_snap_send.sv; then echo "formal-bad: nothing changed"; exit 1; fi
	cd $(FORMAL_BAD)/tests/formal && TMPDIR=/tmp sby -f -d $(FORMAL_BAD)/prove fault.sby prove > $(FORMAL_BAD)/prove.log 2>&1; \
	grep "failed assertion" $(FORMAL_BAD)/prove.log; grep -q "DONE (FAIL" $(FORMAL_BAD)/prove.log

clean:
	rm -rf $(OUT)
