# targets of the specification that sign-off does not measure

OWN_BUILD := build/owncheck
OWN_THREADS ?= 4
OWN_STAGE ?= final
OWN_SLOT_RUN ?= build/signoff/gce_slot
OWN_TOP_RUN ?= build/signoff/gce_top
OWN_MODES ?= func shift
OWN_CORNERS ?= SS FF TT
OWN_LEVELS := gce_slot gce_top
OWN_STA = sta -no_splash -threads $(OWN_THREADS) -exit
OWN_OPENROAD = openroad -no_splash -exit -threads 1
OWN_ODBS = $(foreach level,$(OWN_LEVELS),$(FLOW_BUILD)/$(level)/$(OWN_STAGE).odb)
OWN_SUMMARY = grep -E "^(figure|FAIL|worst|channel |gce_|FLAT TIMING|CLOCK SLEW|SLVT|UTILIZATION|CHANNELS)"

.PHONY: own-targets own-targets-bad own-flat-timing own-flat-timing-placed own-flat-timing-bad \
  own-clock-slew own-clock-slew-bad own-slvt own-slvt-bad own-utilization own-utilization-bad \
  own-channels own-channels-bad

own-targets: own-flat-timing own-clock-slew own-slvt own-utilization own-channels

own-targets-bad: own-flat-timing-bad own-clock-slew-bad own-slvt-bad own-utilization-bad own-channels-bad

# flat timing of both levels from their sign-off runs, one session for each mode and corner
FLAT_RUNS = FLAT_SLOT_RUN=$(OWN_SLOT_RUN) FLAT_TOP_RUN=$(OWN_TOP_RUN)
own-flat-timing:
	@mkdir -p $(OWN_BUILD)/flat
	@status=0; for mode in $(OWN_MODES); do for corner in $(OWN_CORNERS); do \
	  $(FLAT_RUNS) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(OWN_BUILD)/flat \
	    $(OWN_STA) scripts/flat_timing.tcl > $(OWN_BUILD)/flat/$${mode}_$$corner.log 2>&1 || status=1; \
	  $(OWN_SUMMARY) $(OWN_BUILD)/flat/$${mode}_$$corner.log; \
	done; done; exit $$status

# netlists and placement-estimated parasitics of the placed levels, for the runs below
OWN_PLACE := $(OWN_BUILD)/place
$(OWN_PLACE)/%.v: $(FLOW_BUILD)/%/4_place.odb scripts/flat_views.tcl
	@mkdir -p $(OWN_PLACE)
	VIEW_CORNER=ss VIEW_ODB=$< VIEW_NETLIST=$@.partial VIEW_SPEF=$(OWN_PLACE)/$*.spef \
	  $(OWN_OPENROAD) scripts/flat_views.tcl > $(OWN_PLACE)/$*.log 2>&1
	mv $@.partial $@

FLAT_PLACED = FLAT_CORNER=SS FLAT_MODE=func FLAT_CLOCKS=ideal \
  FLAT_SLOT_NETLIST=$(OWN_PLACE)/gce_slot.v FLAT_TOP_NETLIST=$(OWN_PLACE)/gce_top.v

# the placed levels with ideal clocks, before any routed run exists
own-flat-timing-placed: $(OWN_PLACE)/gce_slot.v $(OWN_PLACE)/gce_top.v
	@mkdir -p $(OWN_BUILD)/flat_placed
	$(FLAT_PLACED) FLAT_SLOT_SPEF=$(OWN_PLACE)/gce_slot.spef FLAT_TOP_SPEF=$(OWN_PLACE)/gce_top.spef \
	  FLAT_OUT=$(OWN_BUILD)/flat_placed $(OWN_STA) scripts/flat_timing.tcl > $(OWN_BUILD)/flat_placed/run.log 2>&1; \
	  status=$$?; $(OWN_SUMMARY) $(OWN_BUILD)/flat_placed/run.log; exit $$status

# with no parasitics at all, and with the last slot copy's left out, the run must fail on them
own-flat-timing-bad: $(OWN_PLACE)/gce_slot.v $(OWN_PLACE)/gce_top.v
	@mkdir -p $(OWN_BUILD)/flat_bad
	if $(FLAT_PLACED) FLAT_SLOT_SPEF= FLAT_TOP_SPEF= FLAT_OUT=$(OWN_BUILD)/flat_bad/none \
	  $(OWN_STA) scripts/flat_timing.tcl > $(OWN_BUILD)/flat_bad/none.log 2>&1; then exit 1; fi
	grep "^FAIL: gce_top: .* drivers without parasitics" $(OWN_BUILD)/flat_bad/none.log
	grep "^FAIL: u_slot0: .* drivers without parasitics" $(OWN_BUILD)/flat_bad/none.log
	grep "^FLAT TIMING func_SS FAIL" $(OWN_BUILD)/flat_bad/none.log
	if $(FLAT_PLACED) FLAT_SLOT_SPEF=$(OWN_PLACE)/gce_slot.spef FLAT_TOP_SPEF=$(OWN_PLACE)/gce_top.spef \
	  FLAT_SLOT_COPIES="u_slot0 u_slot1 u_slot2 u_slot3 u_slot4 u_slot5 u_slot6" FLAT_OUT=$(OWN_BUILD)/flat_bad/seven \
	  $(OWN_STA) scripts/flat_timing.tcl > $(OWN_BUILD)/flat_bad/seven.log 2>&1; then exit 1; fi
	grep "^FAIL: u_slot7: .* drivers without parasitics" $(OWN_BUILD)/flat_bad/seven.log
	if grep "^FAIL: u_slot0: .* without parasitics" $(OWN_BUILD)/flat_bad/seven.log; then exit 1; fi

# slew at every clock pin of each level, from its sign-off run, at every mode and corner
own-clock-slew:
	@mkdir -p $(OWN_BUILD)/clock_slew
	@status=0; for level in $(OWN_LEVELS); do for mode in $(OWN_MODES); do for corner in $(OWN_CORNERS); do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  SLEW_RUN=$$( [ $$level = gce_slot ] && echo $(OWN_SLOT_RUN) || echo $(OWN_TOP_RUN) ) \
	  SLEW_BLOCK_LIBS=$$( [ $$level = gce_top ] && echo $(FLOW_BUILD)/gce_slot/abstract/gce_slot_$$lower.lib ) \
	  SLEW_LEVEL=$$level SLEW_MODE=$$mode SLEW_CORNER=$$corner SLEW_OUT=$(OWN_BUILD)/clock_slew \
	    $(OWN_STA) scripts/clock_slew.tcl > $(OWN_BUILD)/clock_slew/$${level}_$${mode}_$$corner.log 2>&1 || status=1; \
	  $(OWN_SUMMARY) $(OWN_BUILD)/clock_slew/$${level}_$${mode}_$$corner.log; \
	done; done; done; exit $$status

# a clock-path limit of 60 ps added to the slot's constraints; the unbuilt tree of the placed slot is far over it
own-clock-slew-bad: $(OWN_PLACE)/gce_slot.v
	@mkdir -p $(OWN_BUILD)/clock_slew_bad
	cp sdc/gce_slot_func.sdc $(OWN_BUILD)/clock_slew_bad/gce_slot_func.sdc
	echo "set_max_transition -clock_path 60.0 [all_clocks]" >> $(OWN_BUILD)/clock_slew_bad/gce_slot_func.sdc
	if SLEW_LEVEL=gce_slot SLEW_MODE=func SLEW_CORNER=SS SLEW_OUT=$(OWN_BUILD)/clock_slew_bad \
	  SLEW_NETLIST=$(OWN_PLACE)/gce_slot.v SLEW_SPEF=$(OWN_PLACE)/gce_slot.spef SLEW_SDC=$(OWN_BUILD)/clock_slew_bad/gce_slot_func.sdc \
	  $(OWN_STA) scripts/clock_slew.tcl > $(OWN_BUILD)/clock_slew_bad/run.log 2>&1; then exit 1; fi
	grep "^clock-path slew limit 60.0 ps on core_clk" $(OWN_BUILD)/clock_slew_bad/run.log
	grep -m1 "^FAIL: .* clock-path limit 60.0 ps" $(OWN_BUILD)/clock_slew_bad/run.log
	grep "^CLOCK SLEW gce_slot_func_SS FAIL" $(OWN_BUILD)/clock_slew_bad/run.log

# SLVT share of each level's standard cells
own-slvt: $(OWN_ODBS)
	@mkdir -p $(OWN_BUILD)/slvt
	@status=0; for odb in $^; do \
	  SLVT_ODB=$$odb $(OWN_OPENROAD) scripts/slvt_share.tcl > $(OWN_BUILD)/slvt/$$(basename $$(dirname $$odb)).log 2>&1 || status=1; \
	  $(OWN_SUMMARY) $(OWN_BUILD)/slvt/$$(basename $$(dirname $$odb)).log; \
	done; exit $$status

own-slvt-bad: $(FLOW_BUILD)/gce_slot/4_place.odb
	@mkdir -p $(OWN_BUILD)/slvt
	if SLVT_LIMIT=1.0 SLVT_ODB=$< $(OWN_OPENROAD) scripts/slvt_share.tcl > $(OWN_BUILD)/slvt/bad.log 2>&1; then exit 1; fi
	grep "^FAIL: gce_slot SLVT share .* is over 1.0%" $(OWN_BUILD)/slvt/bad.log

# starting utilization as the floorplan check measures it, then each level's utilization
OWN_FLOORPLAN_REPORT := $(OWN_BUILD)/utilization/check_floorplan_gce_slot.txt
$(OWN_FLOORPLAN_REPORT): $(FLOW_BUILD)/gce_slot/4_place.odb
	@mkdir -p $(OWN_BUILD)/utilization
	-CHECK_SETUP=flow/gce_slot/setup.tcl CHECK_ODB=$< CHECK_FLOORPLAN=$(FLOW_BUILD)/gce_slot/2_floorplan.odb \
	  CHECK_LIMITS=signoff/gce_slot.limits.toml $(OWN_OPENROAD) scripts/check_floorplan.tcl > $@ 2>&1

own-utilization: $(OWN_FLOORPLAN_REPORT) $(OWN_ODBS)
	UTIL_FLOORPLAN_REPORT=$(OWN_FLOORPLAN_REPORT) UTIL_ODBS="$(OWN_ODBS)" \
	  $(OWN_OPENROAD) scripts/utilization.tcl > $(OWN_BUILD)/utilization/run.log 2>&1; \
	  status=$$?; $(OWN_SUMMARY) $(OWN_BUILD)/utilization/run.log; exit $$status

own-utilization-bad: $(OWN_FLOORPLAN_REPORT)
	if UTIL_TARGET=70.0 UTIL_FLOORPLAN_REPORT=$(OWN_FLOORPLAN_REPORT) UTIL_ODBS="$(FLOW_BUILD)/gce_slot/4_place.odb" \
	  $(OWN_OPENROAD) scripts/utilization.tcl > $(OWN_BUILD)/utilization/bad.log 2>&1; then exit 1; fi
	grep "^FAIL: starting utilization of gce_slot .*, target 70.0%" $(OWN_BUILD)/utilization/bad.log

# plain channels between the slot columns of the top
own-channels: $(FLOW_BUILD)/gce_top/$(OWN_STAGE).odb
	@mkdir -p $(OWN_BUILD)/channels
	CHANNEL_ODB=$< $(OWN_OPENROAD) scripts/channels.tcl > $(OWN_BUILD)/channels/run.log 2>&1; \
	  status=$$?; $(OWN_SUMMARY) $(OWN_BUILD)/channels/run.log; exit $$status

# the third slot of the north row moved 3.456 um east, which widens its west channel past 8 um
own-channels-bad: $(FLOW_BUILD)/gce_top/4_place.odb
	@mkdir -p $(OWN_BUILD)/channels
	MOVE_ODB=$< MOVE_INSTANCE=u_slot2 MOVE_EAST_UM=3.456 MOVE_OUT=$(OWN_BUILD)/channels/moved_slot.odb \
	  $(OWN_OPENROAD) scripts/move_slot.tcl > $(OWN_BUILD)/channels/move.log 2>&1
	if CHANNEL_ODB=$(OWN_BUILD)/channels/moved_slot.odb $(OWN_OPENROAD) scripts/channels.tcl > $(OWN_BUILD)/channels/bad.log 2>&1; then exit 1; fi
	grep "^FAIL: channel between u_slot1 and u_slot2 is 10.368 um, over 8.0 um" $(OWN_BUILD)/channels/bad.log
