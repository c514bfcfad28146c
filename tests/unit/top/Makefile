# unit bench of the core-domain control of gce_top, with stub slots
ROOT := $(abspath ../../..)
TESTS := rotate crop images late fault snapshot late_right credits wide short reset

RTL_DIR ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/top/unit
RTL := $(addprefix $(RTL_DIR)/, gce_pkg.sv gce_slice.sv gce_map.sv gce_request.sv \
  gce_scoreboard.sv gce_land.sv gce_xbar.sv gce_pack.sv gce_gather.sv gce_cfg_bcast.sv gce_top.sv)
# REGS=real takes the register block, reset and synchronizers from rtl/
ifeq ($(REGS),real)
STUBS := top_tb_pkg.sv stub_gce_clock_gate.sv stub_gce_slot.sv \
  $(addprefix $(RTL_DIR)/, gce_sync.sv gce_reset.sv gce_ahb_regs.sv gce_snap_send.sv gce_snap_core.sv gce_regs.sv)
else
STUBS := top_tb_pkg.sv stub_gce_clock_gate.sv stub_gce_sync.sv stub_gce_reset.sv \
  stub_gce_regs.sv stub_gce_slot.sv
endif
BENCH := tb_top_unit.sv

.PHONY: all clean $(TESTS)

all: $(TESTS)
	@grep -h "UNIT " $(addprefix $(BUILD)/,$(addsuffix .log,$(TESTS)))
	@! grep -L "UNIT PASS" $(addprefix $(BUILD)/,$(addsuffix .log,$(TESTS))) | grep .

$(BUILD)/Vtb_top_unit: $(RTL) $(STUBS) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_top_unit -Mdir $(BUILD)/obj $(RTL) $(STUBS) $(BENCH) \
	  -o $(BUILD)/Vtb_top_unit > $(BUILD)/build.log 2>&1 || (tail -30 $(BUILD)/build.log; false)

$(TESTS): $(BUILD)/Vtb_top_unit
	cd $(ROOT) && $(BUILD)/Vtb_top_unit +test=$@ $(ARGS) > $(BUILD)/$@.log 2>&1; tail -4 $(BUILD)/$@.log

clean:
	rm -rf $(BUILD)

# rough cell count of gce_top with the slots as black boxes (slow corner, RVT)
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH := $(ROOT)/build/top/synth
LIBS := AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120
TOP_RTL := $(addprefix $(RTL_DIR)/, gce_pkg.sv gce_sync.sv gce_reset.sv gce_clock_gate.sv \
  gce_ahb_regs.sv gce_snap_send.sv gce_snap_core.sv gce_regs.sv gce_slice.sv gce_map.sv \
  gce_request.sv gce_scoreboard.sv gce_land.sv gce_xbar.sv gce_pack.sv gce_gather.sv gce_cfg_bcast.sv gce_top.sv)

cells:
	mkdir -p $(SYNTH)/lib
	for l in $(LIBS); do zcat $(NLDM)/asap7sc7p5t_$$l.lib.gz > $(SYNTH)/lib/$$l.lib; done
	cp $(NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(SYNTH)/lib/SEQ.lib
	( for l in $(LIBS) SEQ; do echo "read_liberty -lib $(SYNTH)/lib/$$l.lib"; done; \
	  echo "read_slang -D SYNTHESIS --ignore-assertions --top gce_top $(filter-out %/gce_top.sv,$(TOP_RTL)) $(abspath bb_gce_slot.sv) $(RTL_DIR)/gce_top.sv"; \
	  echo "hierarchy -check -top gce_top"; \
	  echo "synth -top gce_top -flatten -noabc"; \
	  echo "clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8"; \
	  echo "dfflibmap -liberty $(SYNTH)/lib/SEQ.lib -dont_use DFFHQx4_ASAP7_75t_R"; \
	  echo "opt"; \
	  echo "abc -D 889 $(foreach l,$(LIBS) SEQ,-liberty $(SYNTH)/lib/$(l).lib)"; \
	  echo "opt_clean -purge"; \
	  echo "tee -o $(SYNTH)/stat.txt stat" ) > $(SYNTH)/count.ys
	cd $(SYNTH) && TMPDIR=/tmp yosys -q -l count.log count.ys
	@grep -E "cells$$|DFFHQN|ICGx" $(SYNTH)/stat.txt
