FLOW_BUILD := build/flow
FLOW_THREADS ?= 8
FLOW_STAMP := sh flow/common/stamp.sh
FLOW_ENV = FLOW_THREADS=$(FLOW_THREADS) TMPDIR=/tmp
FLOW_OPENROAD = openroad -no_splash -exit -threads $(FLOW_THREADS)

flow_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
FLOW_RTL_gce_slot ?= $(call flow_files,gce_slot)
FLOW_RTL_gce_top ?= $(call flow_files,gce_top)

FLOW_SESSION := flow/common/platform.tcl flow/common/session.tcl
# a stage's script: the block's own stage_NAME.tcl where it has one (the top's clock tree), else the common one
flow_script = $(firstword $(wildcard flow/$(1)/stage_$(2).tcl) flow/common/$(2).tcl)
FLOW_SYNTH_INPUTS = flow/common/synth.tcl flow/common/platform.tcl flow/$(1)/setup.tcl $(FLOW_RTL_$(1))
FLOW_FLOORPLAN_INPUTS = $(FLOW_SESSION) flow/common/floorplan.tcl flow/common/scan.tcl flow/$(1)/floorplan.tcl
FLOW_PDN_INPUTS = $(FLOW_SESSION) $(call flow_script,$(1),pdn) flow/$(1)/pdn.tcl $(wildcard flow/$(1)/regions.tcl)
FLOW_PLACE_INPUTS = $(FLOW_SESSION) flow/common/place.tcl flow/common/scan.tcl flow/common/report.tcl sdc/$(1)_func.sdc
FLOW_CTS_INPUTS = $(FLOW_SESSION) $(call flow_script,$(1),cts) $(wildcard flow/$(1)/gate_steps.tcl) flow/common/balance.tcl flow/$(1)/clock.tcl flow/common/report.tcl sdc/$(1)_func.sdc
FLOW_GRT_INPUTS = $(FLOW_SESSION) $(call flow_script,$(1),grt) $(wildcard flow/$(1)/gate_steps.tcl) $(if $(wildcard flow/$(1)/stage_grt.tcl),flow/common/balance.tcl) flow/$(1)/clock.tcl flow/$(1)/route.tcl flow/common/report.tcl sdc/$(1)_func.sdc
FLOW_ROUTE_INPUTS = $(FLOW_SESSION) $(call flow_script,$(1),route) flow/$(1)/clock.tcl
FLOW_FINAL_INPUTS = $(FLOW_SESSION) $(call flow_script,$(1),final) $(wildcard flow/$(1)/final_corner.tcl) flow/common/report.tcl sdc/$(1)_func.sdc
FLOW_ECO_INPUTS = $(FLOW_SESSION) $(FLOW_ECO_SCRIPT_$(1)) flow/$(1)/clock.tcl sdc/$(1)_func.sdc signoff/$(1).toml

# the ECO on each routed level, and its sessions, one corner each: the slot's hold ECO
# (delay cells, then the detailed route again), the top's setup ECO by threshold voltage
# (same outlines, so no new routing)
FLOW_ECO_SCRIPT_gce_slot := flow/common/eco_hold.tcl
FLOW_ECO_STEPS_gce_slot := select setup apply
FLOW_ECO_SCRIPT_gce_top := flow/common/eco_vt.tcl
FLOW_ECO_STEPS_gce_top := setup hold_ff hold_tt hold_ss

# the database that each level's ECO takes: the slot's detailed route, and the top's
# port-register clock ECO on its detailed route (flow/gce_top/eco_clock.tcl)
FLOW_PRE_ECO_gce_slot := 7_route
FLOW_PRE_ECO_gce_top := 7_clock
FLOW_CLOCK_ECO_INPUTS = $(FLOW_SESSION) flow/gce_top/eco_clock.tcl flow/gce_top/clock.tcl sdc/gce_top_func.sdc signoff/gce_top.toml

# the stage that the final stage takes: each level's ECO on its routed database
FLOW_PRE_FINAL_gce_slot := 8_eco
FLOW_PRE_FINAL_gce_top := 8_eco
# corners that the final stage reports in sessions of their own, beside the slow one
FLOW_FINAL_CORNERS_gce_top := ff
FLOW_GDS_INPUTS = scripts/gds.sh

# the top reads the slot's views from its own flow
FLOW_VIEWS_gce_top := $(FLOW_BUILD)/gce_slot/abstract.key
FLOW_VIEW_FILES_gce_top := $(FLOW_BUILD)/gce_slot/abstract/gce_slot.lef $(FLOW_BUILD)/gce_slot/abstract/gce_slot_ff.lib \
  $(FLOW_BUILD)/gce_slot/abstract/gce_slot_tt.lib
FLOW_ABSTRACT_STAGE ?= final

# the top's stream takes in the slot's
FLOW_GDS_KEYS_gce_top := $(FLOW_BUILD)/gce_slot/gds.key
FLOW_GDS_FILES_gce_top := $(FLOW_BUILD)/gce_slot/final.gds

# each stage runs again only when the hash of its inputs changes: a stage's key
# covers its own scripts and the key of the stage before it
define flow_block
$(FLOW_BUILD)/$(1)/1_synth.key: flow-force
	@$(FLOW_STAMP) $$@ $(call FLOW_SYNTH_INPUTS,$(1))

$(FLOW_BUILD)/$(1)/1_synth.v: $(FLOW_BUILD)/$(1)/1_synth.key
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	FLOW_BLOCK=$(1) FLOW_OUT=$(FLOW_BUILD)/$(1) FLOW_RTL="$(FLOW_RTL_$(1))" $(FLOW_ENV) \
	  yosys -q -l $(FLOW_BUILD)/$(1)/logs/1_synth.log -c flow/common/synth.tcl
	sh scripts/synth_summary.sh $(FLOW_BUILD)/$(1)

# the floorplan keys on the synthesized netlist itself, so that an RTL change that leaves a
# block's netlist as it was (a file that the block lists but does not use) stops here
$(FLOW_BUILD)/$(1)/2_floorplan.key: $(FLOW_BUILD)/$(1)/1_synth.v $(FLOW_VIEWS_$(1)) flow-force
	@$(FLOW_STAMP) $$@ $(FLOW_BUILD)/$(1)/1_synth.v $(FLOW_BUILD)/$(1)/sync_flops.txt $(FLOW_VIEWS_$(1)) $(call FLOW_FLOORPLAN_INPUTS,$(1))

$(FLOW_BUILD)/$(1)/3_pdn.key: $(FLOW_BUILD)/$(1)/2_floorplan.key flow-force
	@$(FLOW_STAMP) $$@ $(FLOW_BUILD)/$(1)/2_floorplan.key $(call FLOW_PDN_INPUTS,$(1))

$(FLOW_BUILD)/$(1)/4_place.key: $(FLOW_BUILD)/$(1)/3_pdn.key flow-force
	@$(FLOW_STAMP) $$@ $(FLOW_BUILD)/$(1)/3_pdn.key $(call FLOW_PLACE_INPUTS,$(1))

$(FLOW_BUILD)/$(1)/5_cts.key: $(FLOW_BUILD)/$(1)/4_place.key flow-force
	@$(FLOW_STAMP) $$@ $(FLOW_BUILD)/$(1)/4_place.key $(call FLOW_CTS_INPUTS,$(1))

$(FLOW_BUILD)/$(1)/6_grt.key: $(FLOW_BUILD)/$(1)/5_cts.key flow-force
	@$(FLOW_STAMP) $$@ $(FLOW_BUILD)/$(1)/5_cts.key $(call FLOW_GRT_INPUTS,$(1))

$(FLOW_BUILD)/$(1)/7_route.key: $(FLOW_BUILD)/$(1)/6_grt.key flow-force
	@$(FLOW_STAMP) $$@ $(FLOW_BUILD)/$(1)/6_grt.key $(call FLOW_ROUTE_INPUTS,$(1))

$(FLOW_BUILD)/$(1)/8_eco.key: $(FLOW_BUILD)/$(1)/$(FLOW_PRE_ECO_$(1)).key flow-force
	@$(FLOW_STAMP) $$@ $(FLOW_BUILD)/$(1)/$(FLOW_PRE_ECO_$(1)).key $(call FLOW_ECO_INPUTS,$(1))

$(FLOW_BUILD)/$(1)/final.key: $(FLOW_BUILD)/$(1)/$(FLOW_PRE_FINAL_$(1)).key flow-force
	@$(FLOW_STAMP) $$@ $(FLOW_BUILD)/$(1)/$(FLOW_PRE_FINAL_$(1)).key $(call FLOW_FINAL_INPUTS,$(1))

$(FLOW_BUILD)/$(1)/gds.key: $(FLOW_BUILD)/$(1)/final.key $(FLOW_GDS_KEYS_$(1)) flow-force
	@$(FLOW_STAMP) $$@ $(FLOW_BUILD)/$(1)/final.key $(FLOW_GDS_KEYS_$(1)) $(FLOW_GDS_INPUTS)

$(FLOW_BUILD)/$(1)/5_cts.odb: $(FLOW_BUILD)/$(1)/5_cts.key | $(FLOW_BUILD)/$(1)/4_place.odb
$(FLOW_BUILD)/$(1)/6_grt.odb: $(FLOW_BUILD)/$(1)/6_grt.key | $(FLOW_BUILD)/$(1)/5_cts.odb
$(FLOW_BUILD)/$(1)/7_route.odb: $(FLOW_BUILD)/$(1)/7_route.key | $(FLOW_BUILD)/$(1)/6_grt.odb

# each ECO reads sign-off's own parasitics of the routed database: its parasitics
# check, run on a copy of the block's configuration that names the routed database
$(FLOW_BUILD)/$(1)/8_eco.odb: $(FLOW_BUILD)/$(1)/8_eco.key | $(FLOW_BUILD)/$(1)/$(FLOW_PRE_ECO_$(1)).odb
	rm -rf $(FLOW_BUILD)/$(1)/eco
	mkdir -p $(FLOW_BUILD)/$(1)/eco $(FLOW_BUILD)/$(1)/logs
	sed -e 's|^odb = .*|odb = "$(FLOW_BUILD)/$(1)/$(FLOW_PRE_ECO_$(1)).odb"|' signoff/$(1).toml > $(FLOW_BUILD)/$(1)/eco/$(1)_routed.toml
	signoff run $(FLOW_BUILD)/$(1)/eco/$(1)_routed.toml --only parasitics -j $(SIGNOFF_JOBS) --out $(FLOW_BUILD)/$(1)/eco/signoff
	for step in $(FLOW_ECO_STEPS_$(1)); do \
	  FLOW_BLOCK=$(1) FLOW_OUT=$(FLOW_BUILD)/$(1) FLOW_ECO_STEP=$$$$step FLOW_ECO_SOURCE=$(FLOW_PRE_ECO_$(1)) $(FLOW_ENV) \
	    $(FLOW_OPENROAD) -log $(FLOW_BUILD)/$(1)/logs/8_eco_$$$$step.log $(FLOW_ECO_SCRIPT_$(1)) > /dev/null || exit 1; \
	done

$(FLOW_BUILD)/$(1)/final.odb: $(FLOW_BUILD)/$(1)/final.key | $(FLOW_BUILD)/$(1)/$(FLOW_PRE_FINAL_$(1)).odb
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	FLOW_BLOCK=$(1) FLOW_OUT=$(FLOW_BUILD)/$(1) FLOW_FINAL_SOURCE=$(FLOW_PRE_FINAL_$(1)) $(FLOW_ENV) \
	  $(FLOW_OPENROAD) -log $(FLOW_BUILD)/$(1)/logs/final.log $(call flow_script,$(1),final) > /dev/null
	for corner in $(FLOW_FINAL_CORNERS_$(1)); do \
	  FLOW_BLOCK=$(1) FLOW_OUT=$(FLOW_BUILD)/$(1) FLOW_CORNER=$$$$corner $(FLOW_ENV) \
	    $(FLOW_OPENROAD) -log $(FLOW_BUILD)/$(1)/logs/final_$$$$corner.log flow/$(1)/final_corner.tcl > /dev/null || exit 1; \
	done

$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/gds.key | $(FLOW_BUILD)/$(1)/final.odb $(FLOW_GDS_FILES_$(1))
	sh scripts/gds.sh $(1) $(FLOW_BUILD)/$(1) $(FLOW_GDS_FILES_$(1))

$(FLOW_BUILD)/$(1)/2_floorplan.odb: $(FLOW_BUILD)/$(1)/2_floorplan.key | $(FLOW_BUILD)/$(1)/1_synth.v $(FLOW_VIEW_FILES_$(1))
$(FLOW_BUILD)/$(1)/3_pdn.odb: $(FLOW_BUILD)/$(1)/3_pdn.key | $(FLOW_BUILD)/$(1)/2_floorplan.odb
$(FLOW_BUILD)/$(1)/4_place.odb: $(FLOW_BUILD)/$(1)/4_place.key | $(FLOW_BUILD)/$(1)/3_pdn.odb

# the stage's log file is written only when its session ends; its standard output,
# kept beside it, shows a long stage's progress (the global router's rounds) while it
# runs (record r29)
$(FLOW_BUILD)/$(1)/%.odb:
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	FLOW_BLOCK=$(1) FLOW_OUT=$(FLOW_BUILD)/$(1) $(FLOW_ENV) \
	  $(FLOW_OPENROAD) -log $(FLOW_BUILD)/$(1)/logs/$$*.log $$(call flow_script,$(1),$$(word 2,$$(subst _, ,$$*))) \
	  > $(FLOW_BUILD)/$(1)/logs/$$*.out

# floorplan and scan targets of the placed block; the bad-input run must fail
flow-check-$(1): $(FLOW_BUILD)/$(1)/4_place.odb
	CHECK_SETUP=flow/$(1)/setup.tcl CHECK_ODB=$$< CHECK_FLOORPLAN=$(FLOW_BUILD)/$(1)/2_floorplan.odb CHECK_LIMITS=signoff/$(1).limits.toml \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/$(1)/reports/check_floorplan.txt 2>&1; \
	  status=$$$$?; grep -E "^(ok|FAIL|PENDING|record|check_floorplan)" $(FLOW_BUILD)/$(1)/reports/check_floorplan.txt; exit $$$$status

flow-synth-$(1): $(FLOW_BUILD)/$(1)/1_synth.v
flow-floorplan-$(1): $(FLOW_BUILD)/$(1)/2_floorplan.odb
flow-pdn-$(1): $(FLOW_BUILD)/$(1)/3_pdn.odb
flow-place-$(1): $(FLOW_BUILD)/$(1)/4_place.odb
flow-cts-$(1): $(FLOW_BUILD)/$(1)/5_cts.odb
flow-grt-$(1): $(FLOW_BUILD)/$(1)/6_grt.odb
flow-route-$(1): $(FLOW_BUILD)/$(1)/7_route.odb
flow-final-$(1): $(FLOW_BUILD)/$(1)/final.odb
flow-gds-$(1): $(FLOW_BUILD)/$(1)/final.gds
.PHONY: flow-synth-$(1) flow-floorplan-$(1) flow-pdn-$(1) flow-place-$(1) flow-cts-$(1) flow-grt-$(1) flow-route-$(1) flow-final-$(1) flow-gds-$(1)
endef

$(foreach block,gce_slot gce_top,$(eval $(call flow_block,$(block))))

# the top's port-register clock ECO on its detailed route, in rounds: each round takes
# sign-off's own parasitics of the database before it (its parasitics check, on a copy of
# the configuration that names that database), moves what lies outside the window and
# routes again; a round that finds nothing to move keeps the database as it is, and the
# last round's database is the stage's; the number of rounds is the script's own
# (eco_rounds), so that it counts in the stage's key
$(FLOW_BUILD)/gce_top/7_clock.key: $(FLOW_BUILD)/gce_top/7_route.key flow-force
	@$(FLOW_STAMP) $@ $(FLOW_BUILD)/gce_top/7_route.key $(FLOW_CLOCK_ECO_INPUTS)

$(FLOW_BUILD)/gce_top/7_clock.odb: $(FLOW_BUILD)/gce_top/7_clock.key | $(FLOW_BUILD)/gce_top/7_route.odb
	rm -rf $(FLOW_BUILD)/gce_top/clock_eco $(FLOW_BUILD)/gce_top/7_clock_*.odb
	mkdir -p $(FLOW_BUILD)/gce_top/clock_eco $(FLOW_BUILD)/gce_top/logs $(FLOW_BUILD)/gce_top/reports
	rounds=$$(sed -n 's/^set eco_rounds \([0-9]*\)$$/\1/p' flow/gce_top/eco_clock.tcl); \
	test -n "$$rounds" || { echo "clock eco: no eco_rounds in flow/gce_top/eco_clock.tcl"; exit 1; }; \
	src=7_route; \
	for round in $$(seq 1 $$rounds); do \
	  dir=$(FLOW_BUILD)/gce_top/clock_eco/round$$round; \
	  mkdir -p $$dir; \
	  sed -e "s|^odb = .*|odb = \"$(FLOW_BUILD)/gce_top/$$src.odb\"|" signoff/gce_top.toml > $$dir/gce_top_routed.toml; \
	  signoff run $$dir/gce_top_routed.toml --only parasitics -j $(SIGNOFF_JOBS) --out $$dir/signoff || exit 1; \
	  FLOW_BLOCK=gce_top FLOW_OUT=$(FLOW_BUILD)/gce_top FLOW_CLOCK_ECO_SOURCE=$$src FLOW_CLOCK_ECO_ROUND=$$round $(FLOW_ENV) \
	    $(FLOW_OPENROAD) -log $(FLOW_BUILD)/gce_top/logs/7_clock_$$round.log flow/gce_top/eco_clock.tcl \
	    > $(FLOW_BUILD)/gce_top/logs/7_clock_$$round.out || exit 1; \
	  src=7_clock_$$round; \
	  test -f $(FLOW_BUILD)/gce_top/$$src.odb || { echo "clock eco, round $$round: no $(FLOW_BUILD)/gce_top/$$src.odb written"; exit 1; }; \
	done; \
	mv $(FLOW_BUILD)/gce_top/$$src.odb $(FLOW_BUILD)/gce_top/7_clock.odb

# views of a level for the level above and for hand-off: LEF, and one Liberty model
# per corner, each corner in a session of its own
define flow_abstract
$(FLOW_BUILD)/$(1)/abstract.key: $(FLOW_BUILD)/$(1)/$(FLOW_ABSTRACT_STAGE).key flow-force
	@$(FLOW_STAMP) $$@ $$< $(FLOW_SESSION) flow/common/abstract.tcl sdc/$(1)_func.sdc

$(FLOW_BUILD)/$(1)/abstract/$(1).lef: $(FLOW_BUILD)/$(1)/abstract.key | $(FLOW_BUILD)/$(1)/$(FLOW_ABSTRACT_STAGE).odb
	FLOW_BLOCK=$(1) FLOW_OUT=$(FLOW_BUILD)/$(1) FLOW_STAGE=$(FLOW_ABSTRACT_STAGE) FLOW_CORNER=ss FLOW_LEF=1 $(FLOW_ENV) \
	  $(FLOW_OPENROAD) -log $(FLOW_BUILD)/$(1)/logs/abstract_ss.log flow/common/abstract.tcl > /dev/null

$(FLOW_BUILD)/$(1)/abstract/$(1)_%.lib: $(FLOW_BUILD)/$(1)/abstract.key | $(FLOW_BUILD)/$(1)/$(FLOW_ABSTRACT_STAGE).odb
	FLOW_BLOCK=$(1) FLOW_OUT=$(FLOW_BUILD)/$(1) FLOW_STAGE=$(FLOW_ABSTRACT_STAGE) FLOW_CORNER=$$* FLOW_LEF=0 $(FLOW_ENV) \
	  $(FLOW_OPENROAD) -log $(FLOW_BUILD)/$(1)/logs/abstract_$$*.log flow/common/abstract.tcl > /dev/null

flow-abstract-$(1): $(FLOW_BUILD)/$(1)/abstract/$(1).lef $(FLOW_BUILD)/$(1)/abstract/$(1)_ff.lib \
  $(FLOW_BUILD)/$(1)/abstract/$(1)_tt.lib
.PHONY: flow-abstract-$(1)
endef

$(foreach block,gce_slot gce_top,$(eval $(call flow_abstract,$(block))))

# a pin moved to the wrong edge with supply pins and straps lost on one side, settings with
# a wrong top layer and a utilization target off the floorplan's, and an sram moved onto
# another must each fail
FLOW_BAD := $(FLOW_BUILD)/gce_slot/bad
FLOW_BAD_CHECK = CHECK_FLOORPLAN=$(FLOW_BUILD)/gce_slot/2_floorplan.odb CHECK_LIMITS=signoff/gce_slot.limits.toml \
  openroad -no_splash -exit scripts/check_floorplan.tcl
flow-check-bad: $(FLOW_BUILD)/gce_slot/4_place.odb
	@mkdir -p $(FLOW_BAD)
	cp $(FLOW_BUILD)/gce_slot/sync_flops.txt $(FLOW_BAD)/
	FLOW_PLACED=$(FLOW_BUILD)/gce_slot/4_place.odb FLOW_OUT=$(FLOW_BAD) openroad -no_splash -exit scripts/make_bad_floorplan.tcl > $(FLOW_BAD)/make_bad.log 2>&1
	sed -e 's/^set max_route_layer M6$$/set max_route_layer M7/' -e 's/^set utilization_target .*/set utilization_target 70.0/' \
	  flow/gce_slot/setup.tcl > $(FLOW_BAD)/setup.tcl
	if CHECK_SETUP=flow/gce_slot/setup.tcl CHECK_ODB=$(FLOW_BAD)/moved_pin.odb $(FLOW_BAD_CHECK) > $(FLOW_BAD)/moved_pin.txt 2>&1; then exit 1; fi
	grep "FAIL: pin seam_in_data" $(FLOW_BAD)/moved_pin.txt
	grep "FAIL: VDD pin at .* has no VDD pin where a turned copy puts it" $(FLOW_BAD)/moved_pin.txt
	grep "FAIL: VDD strap on M5 at .* has no VDD strap where a turned copy puts it" $(FLOW_BAD)/moved_pin.txt
	if CHECK_SETUP=$(FLOW_BAD)/setup.tcl CHECK_ODB=$(FLOW_BUILD)/gce_slot/4_place.odb $(FLOW_BAD_CHECK) > $(FLOW_BAD)/bad_settings.txt 2>&1; then exit 1; fi
	grep "FAIL: flow routes up to M7" $(FLOW_BAD)/bad_settings.txt
	grep "FAIL: starting utilization .*, planned 70.0%" $(FLOW_BAD)/bad_settings.txt
	if CHECK_SETUP=flow/gce_slot/setup.tcl CHECK_ODB=$(FLOW_BAD)/moved_macro.odb $(FLOW_BAD_CHECK) > $(FLOW_BAD)/moved_macro.txt 2>&1; then exit 1; fi
	grep "FAIL: macro .* overlaps" $(FLOW_BAD)/moved_macro.txt

# trial global route of the placed top, with the spine's use of its east-west tracks
$(FLOW_BUILD)/gce_top/congestion.key: $(FLOW_BUILD)/gce_top/4_place.key flow-force
	@$(FLOW_STAMP) $@ $< $(FLOW_SESSION) flow/common/congestion.tcl flow/gce_top/congestion.tcl

$(FLOW_BUILD)/gce_top/reports/spine_congestion.txt: $(FLOW_BUILD)/gce_top/congestion.key | $(FLOW_BUILD)/gce_top/4_place.odb
	FLOW_BLOCK=gce_top FLOW_OUT=$(FLOW_BUILD)/gce_top $(FLOW_ENV) \
	  $(FLOW_OPENROAD) -log $(FLOW_BUILD)/gce_top/logs/congestion.log flow/common/congestion.tcl > /dev/null

flow-congestion-gce_top: $(FLOW_BUILD)/gce_top/reports/spine_congestion.txt
	cat $<

# small pictures of the placed levels and of the top's congestion
FLOW_PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef \
  $(FLOW_BUILD)/gce_slot/abstract/gce_slot.lef

$(FLOW_BUILD)/pictures/%_place.png: $(FLOW_BUILD)/%/4_place.odb
	@mkdir -p $(FLOW_BUILD)/pictures
	PICTURE_ODB=$< PICTURE_DEF=$(FLOW_BUILD)/$*/4_place.def openroad -no_splash -exit scripts/write_def.tcl > /dev/null
	$(PYTHON_EXE) scripts/picture.py $(FLOW_BUILD)/$*/4_place.def $@ 800 $(FLOW_PICTURE_LEFS)

# the top's placed units, each a colour: landing buffers, packers, decoder heads, the
# gather's slices, the scoreboard and the register block
FLOW_PICTURE_UNITS := landing:u_xbar[.]g_land:e07b00 packer:u_gather[.]g_pack:2e9e3e \
  head:g_decoder.*u_spine:8e44ad gather:u_gather[.]g_output:d62728 scoreboard:u_scoreboard:17becf \
  registers:u_regs:8c564b

$(FLOW_BUILD)/pictures/gce_top_units.png: $(FLOW_BUILD)/gce_top/4_place.odb scripts/picture.py
	@mkdir -p $(FLOW_BUILD)/pictures
	PICTURE_ODB=$< PICTURE_DEF=$(FLOW_BUILD)/gce_top/4_place.def openroad -no_splash -exit scripts/write_def.tcl > /dev/null
	PICTURE_UNITS="$(FLOW_PICTURE_UNITS)" $(PYTHON_EXE) scripts/picture.py $(FLOW_BUILD)/gce_top/4_place.def $@ 800 $(FLOW_PICTURE_LEFS)

$(FLOW_BUILD)/pictures/gce_top_congestion.png: $(FLOW_BUILD)/gce_top/reports/spine_congestion.txt
	@mkdir -p $(FLOW_BUILD)/pictures
	$(PYTHON_EXE) scripts/congestion_picture.py $(FLOW_BUILD)/gce_top/reports/congestion_map.txt $@ 1

$(FLOW_BUILD)/pictures/%_final.png: $(FLOW_BUILD)/%/final.gds scripts/gds_picture.py
	@mkdir -p $(FLOW_BUILD)/pictures
	$(PYTHON_EXE) scripts/gds_picture.py $< $@ 800

flow-pictures-final: $(FLOW_BUILD)/pictures/gce_slot_final.png $(FLOW_BUILD)/pictures/gce_top_final.png

flow-pictures: $(FLOW_BUILD)/pictures/gce_slot_place.png $(FLOW_BUILD)/pictures/gce_top_place.png $(FLOW_BUILD)/pictures/gce_top_units.png \
  $(FLOW_BUILD)/pictures/gce_top_congestion.png

# short excerpts of the placed levels and the spine for the run records
$(FLOW_BUILD)/excerpts/slot_place.txt: flow-check-gce_slot
	@mkdir -p $(FLOW_BUILD)/excerpts
	sh flow/common/excerpt.sh place $(FLOW_BUILD)/gce_slot > $@

$(FLOW_BUILD)/excerpts/top_place.txt: flow-check-gce_top
	@mkdir -p $(FLOW_BUILD)/excerpts
	sh flow/common/excerpt.sh place $(FLOW_BUILD)/gce_top > $@

$(FLOW_BUILD)/excerpts/top_spine.txt: $(FLOW_BUILD)/gce_top/reports/spine_congestion.txt
	@mkdir -p $(FLOW_BUILD)/excerpts
	sh flow/common/excerpt.sh spine $(FLOW_BUILD)/gce_top > $@

flow-excerpts: $(FLOW_BUILD)/excerpts/slot_place.txt $(FLOW_BUILD)/excerpts/top_place.txt \
  $(FLOW_BUILD)/excerpts/top_spine.txt

# continuous integration: the slot through global placement, held to its floorplan and scan plan
flow-ci: flow-place-gce_slot flow-check-gce_slot flow-check-bad

# the whole flow as far as it goes
flow: flow-place-gce_slot flow-check-gce_slot flow-place-gce_top flow-check-gce_top flow-congestion-gce_top flow-pictures flow-excerpts

.PHONY: flow-force flow-pictures-final flow-check-bad flow-congestion-gce_top flow-pictures flow-excerpts flow-ci flow
flow-force:
