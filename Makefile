# Beverley-GCE: RTL checks, protocol models, flow and sign-off

SHELL := /bin/bash
SIGNOFF_JOBS ?= 4

.PHONY: all test ci bench model signoff-function signoff-early clean-ci

all: flow

include tb/bench.mk
include mk/model.mk
include mk/flow.mk
include mk/checks.mk

# landing checks: RTL function at both levels, the slot through global placement,
# early constraint checks on both levels, floorplan and scan targets
test: ci

ci: signoff-function flow-ci signoff-early

signoff-function:
	signoff run signoff/gce_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/ci/top-function
	signoff run signoff/gce_slot.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/ci/slot-function

signoff-early: flow-place-gce_slot flow-abstract-gce_slot flow-synth-gce_top
	signoff run signoff/gce_slot.toml --early build/flow/gce_slot/4_place.odb -j $(SIGNOFF_JOBS) --out build/ci/slot-early
	signoff run signoff/gce_top.toml --early build/flow/gce_top/1_synth.v -j $(SIGNOFF_JOBS) --out build/ci/top-early
