# ============================================================================
# Makefile
# Murphi protocol model checks
# ============================================================================

BUILD      ?= $(CURDIR)/../build/model
THREADS    ?= 4
TIME_LIMIT ?= 300
RUMUR      ?= rumur
CC         ?= cc
CFLAGS     ?= -O2 -mcx16

# Unpacked states read faster, and the single-threaded liveness pass
# dominates the run time.
RUMUR_FLAGS := --quiet --threads $(THREADS) --deadlock-detection off --pack-state off

# Runs that must pass, each a model and the constants it sets to true
PASS := dmx_messages \
        dmx_slice_pipeline \
        dmx_slice_pipeline+TWO_REQUESTS

# Earlier rules, each with the property it must break
ORIGINAL := dmx_messages+ORIGINAL_CONFLICT:deadlock \
            dmx_messages+ORIGINAL_RELEASE:data \
            dmx_messages+ORIGINAL_RESERVE:deadlock \
            dmx_messages+ORIGINAL_BIRSP_BEHIND_RWD:deadlock \
            dmx_messages+ORIGINAL_BIRSP_FIFO:deadlock \
            dmx_messages+ORIGINAL_REQUEST_WAITERS:deadlock \
            dmx_slice_pipeline+ORIGINAL_RELEASE:data \
            dmx_slice_pipeline+ORIGINAL_RESERVE:deadlock \
            dmx_slice_pipeline+ORIGINAL_BIRSP_BEHIND_RWD:deadlock \
            dmx_slice_pipeline+ORIGINAL_SNOOP_PRIORITY+ORIGINAL_REQUEST_WAITERS:deadlock \
            dmx_slice_pipeline+TWO_REQUESTS+ORIGINAL_REQUEST_WAITERS:deadlock

.PHONY: all check original clean

all: check original

# ----------------------------------------------------------------------------
# Build and run one item: sets name and status, leaves the log
# ----------------------------------------------------------------------------

define build_and_run
model=$${item%%+*}; \
name=$$(echo $$item | tr + _ | tr A-Z a-z); \
cp $$model.m $(BUILD)/$$name.m; \
for flag in $$(echo $$item | tr + ' ' | cut -s -d' ' -f2-); do \
  sed -i "s/^\( *$$flag *\): false;/\1: true;/" $(BUILD)/$$name.m; \
  grep -q "^ *$$flag *: true;" $(BUILD)/$$name.m || { echo "FAIL $$name: no constant $$flag"; exit 1; }; \
done; \
$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$$name.c $(BUILD)/$$name.m || exit 1; \
$(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
start=$$(date +%s); \
timeout $(TIME_LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; status=$$?; \
end=$$(date +%s); \
states=$$(grep -oE '^[[:space:]]+[0-9]+ states,' $(BUILD)/$$name.log | tr -dc 0-9)
endef

# ----------------------------------------------------------------------------
# Amended design: every run must pass
# ----------------------------------------------------------------------------

check:
	@mkdir -p $(BUILD)
	@for item in $(PASS); do \
	  $(build_and_run); \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$$name.log; then \
	    grep -v "thread [0-9]*:" $(BUILD)/$$name.log | tail -60; \
	    echo "FAIL $$name (exit $$status, $$((end - start)) s)"; exit 1; \
	  fi; \
	  echo "PASS $$name $$states states, $$((end - start)) s"; \
	done

# ----------------------------------------------------------------------------
# Earlier rules: every variant must fail on its own property
# ----------------------------------------------------------------------------

original:
	@mkdir -p $(BUILD)
	@for entry in $(ORIGINAL); do \
	  item=$${entry%%:*}; property=$${entry#*:}; \
	  $(build_and_run); \
	  if [ $$status -eq 124 ] || ! grep -qE "(\"|: )$$property:" $(BUILD)/$$name.log; then \
	    echo "FAIL $$name: expected a $$property counterexample (exit $$status, $$((end - start)) s)"; exit 1; \
	  fi; \
	  echo "PASS $$name fails on $$property, $$states states, $$((end - start)) s"; \
	done

clean:
	rm -rf $(BUILD)
