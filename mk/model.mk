# protocol models of the release rule and the seam link (rumur)

MODEL_DIR := model/murphi
MODEL_BUILD := build/murphi
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# name, model file, constant overrides (NAME=VALUE, comma separated)
MODEL_RUNS := \
  seam_msgs:gce_seam_msgs: \
  seam_msgs_wide:gce_seam_msgs:TILE_COLS=3 \
  scoreboard_pipe:gce_scoreboard_pipe:

.PHONY: model
model:
	@command -v rumur >/dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	for run in $(MODEL_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; file=$${rest%%:*}; overrides=$${rest#*:}; \
	  cp $(MODEL_DIR)/$$file.m $(MODEL_BUILD)/$$name.m; \
	  for pair in $$(echo $$overrides | tr ',' ' '); do \
	    key=$${pair%%=*}; value=$${pair#*=}; \
	    grep -q "^  $$key: " $(MODEL_BUILD)/$$name.m || { echo "$$name: no constant $$key"; exit 1; }; \
	    sed -i "s/^  $$key: .*;/  $$key: $$value;/" $(MODEL_BUILD)/$$name.m; \
	  done; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering $(MODEL_BUILD)/$$name.m \
	    -o $(MODEL_BUILD)/$$name.c > $(MODEL_BUILD)/$$name.rumur.log 2>&1 || { echo "$$name: rumur failed"; exit 1; }; \
	  gcc $(MODEL_CFLAGS) $(MODEL_BUILD)/$$name.c -o $(MODEL_BUILD)/$$name -lpthread \
	    > $(MODEL_BUILD)/$$name.gcc.log 2>&1 || { echo "$$name: gcc failed"; exit 1; }; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$$name.log); \
	  if [ $$rc -eq 0 ]; then \
	    echo "$$name: pass, $$states, $$seconds s"; \
	  else \
	    echo "$$name: FAIL (exit $$rc, $$seconds s), see $(MODEL_BUILD)/$$name.log"; \
	    grep -E -m3 'failed|violated|deadlock|not hit|error' $(MODEL_BUILD)/$$name.log | sed 's/^/  /'; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
