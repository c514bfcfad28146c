# Beverley-GCE: RTL checks, protocol models, flow and sign-off

SHELL := /bin/bash
SIGNOFF_JOBS ?= 4

.PHONY: all test ci ci-checks unit-top bench model signoff-function signoff-early signoff signoff-runs own-checks handoff

all: flow

include tb/bench.mk
include mk/model.mk
include mk/flow.mk
include mk/own.mk
include mk/checks.mk

# landing checks: RTL function at both levels, the slot through global placement,
# early constraint checks on both levels, floorplan and scan targets; the top's early
# check reads the placed slot's views, so that no routing runs here
test: ci

ci:
	$(MAKE) ci-checks FLOW_ABSTRACT_STAGE=4_place

ci-checks: signoff-function unit-top flow-ci signoff-early

# the top's control on stub slots: release loop, credits, snapshots and faults
unit-top:
	$(MAKE) -C tests/unit/top BUILD=$(abspath build/top/unit)

signoff-function:
	signoff run signoff/gce_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/top-function
	signoff run signoff/gce_slot.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/ci/slot-function

signoff-early: flow-place-gce_slot flow-abstract-gce_slot flow-synth-gce_top
	signoff run signoff/gce_slot.toml --early build/flow/gce_slot/4_place.odb -j $(SIGNOFF_JOBS) --out build/ci/slot-early
	signoff run signoff/gce_top.toml --early build/flow/gce_top/1_synth.v -j $(SIGNOFF_JOBS) --out build/ci/top-early

# sign-off: each level to GDS and the command on it (slot first, since the top's levels
# check reads the slot's run and the top's flow the slot's views), then the project's own
# checks, each to its end even where an earlier one fails (a failure in the top's flow
# does not stop the slot's sign-off). The target fails if any of them does. The recipe calls make,
# so 'make -n signoff' runs it too.
signoff:
	@status=0; \
	{ $(MAKE) flow-gds-gce_slot flow-abstract-gce_slot && signoff run signoff/gce_slot.toml -j $(SIGNOFF_JOBS); } || status=1; \
	{ $(MAKE) flow-gds-gce_top && signoff run signoff/gce_top.toml -j $(SIGNOFF_JOBS); } || status=1; \
	$(MAKE) scan-shift-slot scan-shift-top SCAN_STAGE=final || status=1; \
	$(MAKE) fourstate || status=1; \
	$(MAKE) own-targets || status=1; \
	exit $$status

signoff-runs: flow-gds-gce_slot flow-abstract-gce_slot flow-gds-gce_top
	signoff run signoff/gce_slot.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/gce_top.toml -j $(SIGNOFF_JOBS)

own-checks: signoff-runs
	$(MAKE) scan-shift-slot scan-shift-top SCAN_STAGE=final
	$(MAKE) fourstate
	$(MAKE) own-targets

include mk/handoff.mk
