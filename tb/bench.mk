# top-level testbench on Verilator, run from the repository root with the files
# and runs that designs/gce_top.json names

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 2
BENCH_PERIOD ?= 0.8889
BENCH_DESIGN := designs/gce_top.json
bench_field = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))$(1)))')
BENCH_RTL ?= $(call bench_field,["files"]) $(sort $(wildcard rtl/macro/*.sv))
BENCH_CELLS ?= tb/icg_cell_model.sv
BENCH_SOURCES ?= $(BENCH_CELLS) $(call bench_field,["bench"]["files"])
BENCH_BINARY = $(BENCH_DIR)/obj/Vgce_top_tb

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_DESIGN)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module gce_top_tb --Mdir $(BENCH_DIR)/obj -o Vgce_top_tb $(BENCH_RTL) $(BENCH_SOURCES) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# every run must end with BENCH PASS; Verilator's own closing lines start with "- "
bench: $(BENCH_BINARY)
	mkdir -p $(BENCH_DIR)/logs
	python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' \
	  > $(BENCH_DIR)/runs.txt
	@status=0; total=0; \
	while read -r args; do \
	  name=$$(echo $$args | sed 's/+//g; s/ /,/g'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/logs/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/logs/$$name.log | tail -1); \
	  figure=$$(grep '^FIGURE pixels' $(BENCH_DIR)/logs/$$name.log); \
	  printf '%-24s %-12s %6.1f s %s\n' "$$name" "$$last" $$(echo "$$end - $$start" | bc) "$$figure"; \
	  total=$$(echo "$$total + $$end - $$start" | bc); \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done < $(BENCH_DIR)/runs.txt; \
	printf 'all runs %.1f s\n' $$total; \
	exit $$status
