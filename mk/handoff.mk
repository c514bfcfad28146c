# no flow or sign-off target or file is a prerequisite here: the flow's rules would restamp
# its keys and rebuild, so the recipe checks every input itself and builds none

HANDOFF := build/handoff
HANDOFF_VIEWS := build/handoff_views
HANDOFF_BAD := build/handoff_bad
HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD = openroad -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_ODBS := $(FLOW_BUILD)/gce_slot/final.odb $(FLOW_BUILD)/gce_top/final.odb
HANDOFF_SRAMS := fakeram.*

# the top's views, one corner a session; kept beside the hand-off and made again only when
# older than the routed top, the slot's views or the scripts
HANDOFF_TOP_VIEWS := $(foreach corner,ss tt ff,$(HANDOFF_VIEWS)/gce_top/gce_top_$(corner).lib) \
  $(HANDOFF_VIEWS)/gce_top/gce_top.lef $(HANDOFF_VIEWS)/gce_top/gce_top_full.lef
HANDOFF_TOP_VIEW_INPUTS := $(FLOW_BUILD)/gce_top/final.odb $(FLOW_BUILD)/gce_slot/abstract/gce_slot_ss.lib \
  $(FLOW_BUILD)/gce_slot/abstract/gce_slot_tt.lib $(FLOW_BUILD)/gce_slot/abstract/gce_slot_ff.lib \
  scripts/handoff/abstract.tcl $(FLOW_SESSION) sdc/gce_top_func.sdc
HANDOFF_TOP_VIEW_RUN = FLOW_BLOCK=gce_top FLOW_OUT=$(FLOW_BUILD)/gce_top FLOW_THREADS=$(HANDOFF_THREADS) TMPDIR=/tmp \
  HANDOFF_VIEWS=$(HANDOFF_VIEWS)/gce_top

# flat timing from own-flat-timing, taken as it stands when newer than both routed databases
HANDOFF_FLAT := $(OWN_BUILD)/flat
HANDOFF_FLAT_TAGS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode)_$(corner)))
HANDOFF_FLAT_REPORTS := $(foreach tag,$(HANDOFF_FLAT_TAGS),$(foreach kind,flat worst_setup worst_hold boundary_setup \
  boundary_hold boundary_setup_path boundary_hold_path,$(HANDOFF_FLAT)/$(kind)_$(tag).txt))

.PHONY: handoff handoff-bad

handoff:
	sh scripts/handoff/inputs.sh
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/gce_slot/ir $(HANDOFF)/gce_top/ir $(HANDOFF)/flat_timing $(HANDOFF_VIEWS)/gce_top

# databases, netlists, parasitics per corner and constraints per mode
	for level in gce_slot gce_top; do \
	  cp $(FLOW_BUILD)/$$level/final.odb $(HANDOFF)/$$level/$$level.odb; \
	  cp build/signoff/$$level/layout/final.v $(HANDOFF)/$$level/$$level.v; \
	  cp build/signoff/$$level/layout/final.pg.v $(HANDOFF)/$$level/$$level.pg.v; \
	  cp $(FLOW_BUILD)/$$level/final.v $(HANDOFF)/$$level/$${level}_physical.v; \
	  for corner in SS TT FF; do cp build/signoff/$$level/parasitics/$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef; done; \
	  cp sdc/$${level}_func.sdc sdc/$${level}_shift.sdc $(HANDOFF)/$$level/; \
	done

# abstracts and timing models
	cp $(FLOW_BUILD)/gce_slot/abstract/gce_slot.lef $(FLOW_BUILD)/gce_slot/abstract/gce_slot_full.lef \
	  $(FLOW_BUILD)/gce_slot/abstract/gce_slot_ss.lib $(FLOW_BUILD)/gce_slot/abstract/gce_slot_tt.lib \
	  $(FLOW_BUILD)/gce_slot/abstract/gce_slot_ff.lib $(HANDOFF)/gce_slot/
	if ! sh scripts/handoff/fresh.sh $(HANDOFF_TOP_VIEWS) -- $(HANDOFF_TOP_VIEW_INPUTS); then \
	  for corner in ss tt ff; do \
	    $(HANDOFF_TOP_VIEW_RUN) FLOW_CORNER=$$corner HANDOFF_LEF=$$([ $$corner = ss ] && echo 1 || echo 0) \
	      $(HANDOFF_OPENROAD) -log $(HANDOFF_VIEWS)/gce_top/abstract_$$corner.log scripts/handoff/abstract.tcl > /dev/null \
	      || { tail -20 $(HANDOFF_VIEWS)/gce_top/abstract_$$corner.log; exit 1; }; \
	  done; \
	fi
	@sh scripts/handoff/fresh.sh $(HANDOFF_TOP_VIEWS) -- $(HANDOFF_TOP_VIEW_INPUTS)
	cp $(HANDOFF_TOP_VIEWS) $(HANDOFF)/gce_top/

# streams: the top's holds the slot's stream, and only the srams may stay undefined
	$(PYTHON_EXE) scripts/handoff/gds.py check --stream $(FLOW_BUILD)/gce_slot/final.gds --top gce_slot \
	  --allow '$(HANDOFF_SRAMS)' --out $(HANDOFF)/gce_slot/gce_slot.gds > $(HANDOFF)/gds_check.txt \
	  || { cat $(HANDOFF)/gds_check.txt; exit 1; }
	$(PYTHON_EXE) scripts/handoff/gds.py check --stream $(FLOW_BUILD)/gce_top/final.gds --top gce_top \
	  --block gce_slot=$(FLOW_BUILD)/gce_slot/final.gds:8 --allow '$(HANDOFF_SRAMS)' --out $(HANDOFF)/gce_top/gce_top.gds \
	  >> $(HANDOFF)/gds_check.txt || { cat $(HANDOFF)/gds_check.txt; exit 1; }
	cat $(HANDOFF)/gds_check.txt

# pin plans, then the port budgets by interface from the constraints
	for level in gce_slot gce_top; do \
	  PINS_ODB=$(FLOW_BUILD)/$$level/final.odb PINS_CSV=$(HANDOFF)/$$level/$${level}_pins.csv \
	    $(HANDOFF_OPENROAD) scripts/handoff/pins.tcl > $(HANDOFF)/$$level/$${level}_pins.log 2>&1 \
	    || { cat $(HANDOFF)/$$level/$${level}_pins.log; exit 1; }; \
	  grep -v "^\[INFO" $(HANDOFF)/$$level/$${level}_pins.log; \
	  BUDGET_PINS=$(HANDOFF)/$$level/$${level}_pins.csv BUDGET_OUT=$(HANDOFF)/$$level/$${level}_budgets.txt \
	    BUDGET_SDCS="sdc/$${level}_func.sdc sdc/$${level}_shift.sdc" tclsh scripts/handoff/budgets.tcl || exit 1; \
	done

# static IR drop of each rail, with its map
	for level in gce_slot gce_top; do \
	  cp build/signoff/$$level/ir/VDD.log build/signoff/$$level/ir/VSS.log build/signoff/$$level/ir/VDD.voltage.csv \
	    build/signoff/$$level/ir/VSS.voltage.csv $(HANDOFF)/$$level/ir/; \
	  $(PYTHON_EXE) scripts/handoff/ir_map.py --ir build/signoff/$$level/ir --rails VDD VSS --limits signoff/$$level.limits.toml \
	    --out $(HANDOFF)/$$level/ir > $(HANDOFF)/$$level/ir/summary.txt || { cat $(HANDOFF)/$$level/ir/summary.txt; exit 1; }; \
	  cat $(HANDOFF)/$$level/ir/summary.txt; \
	done

# flat timing in all eight placed contexts, both modes, three corners
	@sh scripts/handoff/fresh.sh $(HANDOFF_FLAT_REPORTS) -- $(HANDOFF_ODBS) \
	  || $(MAKE) own-flat-timing OWN_THREADS=$(HANDOFF_THREADS) || true
	@sh scripts/handoff/fresh.sh $(HANDOFF_FLAT_REPORTS) -- $(HANDOFF_ODBS) \
	  || { echo "handoff: flat timing reports in $(HANDOFF_FLAT) are older than the routed databases"; exit 1; }
	sh scripts/handoff/flat.sh $(HANDOFF_FLAT) $(HANDOFF_FLAT_TAGS)
	cp -p $(HANDOFF_FLAT_REPORTS) $(HANDOFF)/flat_timing/
	grep -h "^FLAT TIMING" $(HANDOFF)/flat_timing/flat_*.txt

	sh scripts/handoff/readme.sh $(HANDOFF) > $(HANDOFF)/README.txt
	du -a -h $(HANDOFF) | sort -k2

# a slot stream that places a standard cell it does not define must fail the stream check
handoff-bad:
	mkdir -p $(HANDOFF_BAD)
	$(PYTHON_EXE) scripts/handoff/gds.py undefine --stream $(FLOW_BUILD)/gce_slot/final.gds --cell SDFHx1_ASAP7_75t_L \
	  --out $(HANDOFF_BAD)/undefined_cell.gds
	if $(PYTHON_EXE) scripts/handoff/gds.py check --stream $(HANDOFF_BAD)/undefined_cell.gds --top gce_slot \
	  --allow '$(HANDOFF_SRAMS)' > $(HANDOFF_BAD)/undefined_cell.txt 2>&1; then cat $(HANDOFF_BAD)/undefined_cell.txt; exit 1; fi
	grep "^FAIL: .* placements of SDFHx1_ASAP7_75t_L, which the stream does not define" $(HANDOFF_BAD)/undefined_cell.txt
	grep "^GDS FAIL" $(HANDOFF_BAD)/undefined_cell.txt
