# slot front unit bench: make -C tests/unit/slot (or: make -C tests/unit/slot test)

ROOT := $(abspath ../../..)
OUT ?= $(ROOT)/build/slotfront/unit
JOBS ?= 2

# the SRAM wrappers and their macro models come from rtl/ once they exist
SRAM_RTL := $(wildcard $(ROOT)/rtl/gce_sram_256x64.sv $(ROOT)/rtl/gce_sram_128x64.sv)
ifeq ($(words $(SRAM_RTL)),2)
SRAMS := $(SRAM_RTL) $(wildcard $(ROOT)/rtl/macro/*.sv)
else
SRAMS := stub/gce_sram_256x64.sv stub/gce_sram_128x64.sv
endif

# the clock gate wrapper holds a kit cell: GATE=rtl takes the wrapper with the bench's cell model
GATE ?= stub
ifeq ($(GATE),rtl)
GATES := $(ROOT)/rtl/gce_clock_gate.sv $(ROOT)/tb/icg_cell_model.sv
else
GATES := stub/gce_clock_gate.sv
endif

RTL ?= $(ROOT)/rtl
SOURCES := $(RTL)/gce_pkg.sv $(SRAMS) $(GATES) stub/slot_pipe.sv \
  $(RTL)/slot_cfg.sv $(RTL)/slot_seam_store.sv $(RTL)/slot_loader.sv \
  $(RTL)/gce_slot.sv tb_slot.sv

RUNS := \
  seams:+test=seams \
  seams_backpressure:+test=seams+seam_ready=40+gap=20+pix_ready=50+dummy_pct=30 \
  rate:+test=rate \
  stall:+test=stall+hold=3000 \
  seamfull:+test=seamfull \
  done:+test=done+seam_ready=30+read_pct=60+dummy_pct=40 \
  random1:+test=random+seed=1+gap=10+seam_ready=70+pix_ready=60+dummy_pct=20+hold_jitter=400+seam_gap=30 \
  random2:+test=random+seed=2+gap=40+seam_ready=20+pix_ready=30+read_pct=50+dummy_pct=50+hold_jitter=50 \
  random3:+test=random+seed=3+count=100+seam_ready=90+hold_jitter=1500+pix_beats=40 \
  seamslow:+test=random+seed=4+count=30+seam_ready=3+dummy_pct=30 \
  reset1:+test=reset+seed=11+gap=10+seam_ready=50 \
  reset2:+test=reset+seed=12+seam_ready=10+dummy_pct=40 \
  reset3:+test=reset+seed=13+gap=30+hold_jitter=300

.PHONY: test build clean

test: build
	@set -e; fail=0; for run in $(RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | sed 's/+/ +/g'); \
	  $(OUT)/obj/Vtb_slot $$args > $(OUT)/$$name.log 2>&1 || true; \
	  if grep -q '^BENCH PASS' $(OUT)/$$name.log && ! grep -q 'BENCH FAIL' $(OUT)/$$name.log; then echo "PASS $$name"; \
	  else echo "FAIL $$name (see $(OUT)/$$name.log)"; fail=1; fi; \
	done; exit $$fail

build: $(OUT)/obj/Vtb_slot

$(OUT)/obj/Vtb_slot: $(SOURCES)
	mkdir -p $(OUT)
	verilator --binary --timing -j $(JOBS) --top-module tb_slot -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(OUT)/obj $(SOURCES) > $(OUT)/build.log 2>&1 || (tail -n 40 $(OUT)/build.log; exit 1)

clean:
	rm -rf $(OUT)

# elaboration in yosys (read_slang), port-to-port path check and a cell count at ASAP7 RVT SS
# PIPE=rtl takes the slot back end from rtl/ instead of a blackbox
PIPE ?= stub
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBS := AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120

.PHONY: synth

synth:
	mkdir -p $(OUT)/lib $(OUT)/scl
	for lib in $(LIBS); do zcat $(LIB_DIR)/asap7sc7p5t_$$lib.lib.gz > $(OUT)/lib/$$lib.lib; done
	cp $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(OUT)/lib/SEQ_RVT_SS.lib
	ROOT=$(ROOT) OUT=$(OUT) PIPE=$(PIPE) TMPDIR=/tmp yosys -q -l $(OUT)/synth.log -c synth/slot_front.tcl > /dev/null
	@if grep -q . $(OUT)/port_paths.txt; then echo "FAIL port paths:"; cat $(OUT)/port_paths.txt; exit 1; fi
	@echo "PASS no input-to-output port path"
	@grep -E "cells|Chip area" $(OUT)/cells.txt | head -3
