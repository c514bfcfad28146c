# four-state reset simulation and scan shift simulation

CHECKS_BUILD := build/checks
SCAN_STAGE ?= 4_place
SCAN_SLOT_STAGE ?= $(SCAN_STAGE)
SCAN_MACROS := --macro-model rtl/macro/fakeram_256x64.sv --macro-model rtl/macro/fakeram7_128x64.sv
SCAN_SHIFT = python3 scripts/scan_shift/scan_shift.py $(SCAN_MACROS)
SCAN_JOBS ?= 4

# the top runs on verilator because icarus needs more than half an hour for its 10,025 shift cycles
SCAN_SLOT_SIMULATOR ?= icarus
SCAN_TOP_SIMULATOR ?= verilator

.PHONY: fourstate fourstate-bad scan-shift-slot scan-shift-top scan-shift-bad scan-shift-top-bad

fourstate:
	scripts/fourstate/run.sh . $(CHECKS_BUILD)/fourstate

# the stream slice's valid flop loses its reset; the run must fail on the pixel outputs
FOURSTATE_BAD := $(CHECKS_BUILD)/fourstate_bad
fourstate-bad:
	rm -rf $(FOURSTATE_BAD)
	mkdir -p $(FOURSTATE_BAD)
	cp -r rtl $(FOURSTATE_BAD)/rtl
	sed -i '/if (!rst_n) begin/,/end else begin/{/out_valid <= 1.b0;/d}' $(FOURSTATE_BAD)/rtl/gce_slice.sv
	if cmp -s rtl/gce_slice.sv $(FOURSTATE_BAD)/rtl/gce_slice.sv; then echo "fourstate-bad: no reset removed"; exit 1; fi
	if scripts/fourstate/run.sh $(FOURSTATE_BAD) $(FOURSTATE_BAD)/run > $(FOURSTATE_BAD)/run.log 2>&1; then \
	  echo "fourstate-bad: the run passed"; exit 1; fi
	grep "fourstate: rgba0_tvalid unknown" $(FOURSTATE_BAD)/run.log
	grep "^FOURSTATE FAIL" $(FOURSTATE_BAD)/run.log

scan-shift-slot:
	$(SCAN_SHIFT) --simulator $(SCAN_SLOT_SIMULATOR) --jobs $(SCAN_JOBS) --top gce_slot --chains 2 \
	  --out $(CHECKS_BUILD)/scan/gce_slot \
	  build/flow/gce_slot/$(SCAN_STAGE).odb

scan-shift-top:
	$(SCAN_SHIFT) --simulator $(SCAN_TOP_SIMULATOR) --jobs $(SCAN_JOBS) --top gce_top --chains 10 \
	  --out $(CHECKS_BUILD)/scan/gce_top \
	  build/flow/gce_top/$(SCAN_STAGE).odb build/flow/gce_slot/$(SCAN_SLOT_STAGE).odb

# the first scan input in the slot netlist is cut; the run must fail on that chain
SCAN_BAD := $(CHECKS_BUILD)/scan/bad
scan-shift-bad:
	rm -rf $(SCAN_BAD)
	mkdir -p $(SCAN_BAD)
	SCAN_ODB=build/flow/gce_slot/$(SCAN_STAGE).odb SCAN_NETLIST=$(SCAN_BAD)/gce_slot.v \
	  openroad -no_splash -exit -threads 1 scripts/scan_shift/write_netlist.tcl > $(SCAN_BAD)/write.log 2>&1
	sed '0,/\.SI([^)]*)/s//.SI()/' $(SCAN_BAD)/gce_slot.v > $(SCAN_BAD)/gce_slot_cut.v
	if cmp -s $(SCAN_BAD)/gce_slot.v $(SCAN_BAD)/gce_slot_cut.v; then echo "scan-shift-bad: nothing cut"; exit 1; fi
	if $(SCAN_SHIFT) --simulator $(SCAN_SLOT_SIMULATOR) --jobs $(SCAN_JOBS) --top gce_slot --chains 2 \
	  --out $(SCAN_BAD)/run $(SCAN_BAD)/gce_slot_cut.v > $(SCAN_BAD)/run.log 2>&1; then \
	  echo "scan-shift-bad: the run passed"; exit 1; fi
	grep "breaks after" $(SCAN_BAD)/run.log
	grep "pattern not seen" $(SCAN_BAD)/run.log
	grep "^SCAN SHIFT FAIL" $(SCAN_BAD)/run.log

# the first scan input of one slot copy (u_slot5) is cut; exactly the chain through it must fail
SCAN_TOP_BAD := $(CHECKS_BUILD)/scan/top_bad
scan-shift-top-bad:
	rm -rf $(SCAN_TOP_BAD)
	mkdir -p $(SCAN_TOP_BAD)
	SCAN_ODB=build/flow/gce_top/$(SCAN_STAGE).odb SCAN_NETLIST=$(SCAN_TOP_BAD)/gce_top.v \
	  openroad -no_splash -exit -threads 1 scripts/scan_shift/write_netlist.tcl > $(SCAN_TOP_BAD)/write_top.log 2>&1
	SCAN_ODB=build/flow/gce_slot/$(SCAN_SLOT_STAGE).odb SCAN_NETLIST=$(SCAN_TOP_BAD)/gce_slot.v \
	  openroad -no_splash -exit -threads 1 scripts/scan_shift/write_netlist.tcl > $(SCAN_TOP_BAD)/write_slot.log 2>&1
	sed 's/^module gce_slot (/module gce_slot_cut (/' $(SCAN_TOP_BAD)/gce_slot.v > $(SCAN_TOP_BAD)/gce_slot_copy.v
	sed '0,/\.SI([^)]*)/s//.SI()/' $(SCAN_TOP_BAD)/gce_slot_copy.v > $(SCAN_TOP_BAD)/gce_slot_cut.v
	sed 's/^\( *\)gce_slot u_slot5 (/\1gce_slot_cut u_slot5 (/' $(SCAN_TOP_BAD)/gce_top.v > $(SCAN_TOP_BAD)/gce_top_cut.v
	if cmp -s $(SCAN_TOP_BAD)/gce_slot_copy.v $(SCAN_TOP_BAD)/gce_slot_cut.v; then echo "scan-shift-top-bad: nothing cut"; exit 1; fi
	if cmp -s $(SCAN_TOP_BAD)/gce_top.v $(SCAN_TOP_BAD)/gce_top_cut.v; then echo "scan-shift-top-bad: u_slot5 not found"; exit 1; fi
	if $(SCAN_SHIFT) --simulator $(SCAN_TOP_SIMULATOR) --jobs $(SCAN_JOBS) --top gce_top --chains 10 \
	  --out $(SCAN_TOP_BAD)/run $(SCAN_TOP_BAD)/gce_top_cut.v $(SCAN_TOP_BAD)/gce_slot.v $(SCAN_TOP_BAD)/gce_slot_cut.v \
	  > $(SCAN_TOP_BAD)/run.log 2>&1; then \
	  echo "scan-shift-top-bad: the run passed"; exit 1; fi
	grep "inside u_slot5 (gce_slot_cut): breaks after" $(SCAN_TOP_BAD)/run.log
	test $$(grep -c "FAIL: chain [0-9]*: pattern not seen" $(SCAN_TOP_BAD)/run.log) -eq 1
	grep "^SCAN SHIFT FAIL" $(SCAN_TOP_BAD)/run.log
