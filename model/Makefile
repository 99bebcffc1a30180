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

MODELS := dmx_messages dmx_slice_pipeline

# Earlier rules, each with the property it must break
ORIGINAL := dmx_messages:ORIGINAL_CONFLICT:deadlock \
            dmx_messages:ORIGINAL_RELEASE:data \
            dmx_messages:ORIGINAL_RESERVE:deadlock \
            dmx_messages:ORIGINAL_BIRSP_BEHIND_RWD:deadlock \
            dmx_messages:ORIGINAL_BIRSP_FIFO:deadlock \
            dmx_slice_pipeline:ORIGINAL_RELEASE:data \
            dmx_slice_pipeline:ORIGINAL_RESERVE:deadlock \
            dmx_slice_pipeline:ORIGINAL_BIRSP_BEHIND_RWD:deadlock \
            dmx_slice_pipeline:ORIGINAL_SNOOP_PRIORITY:deadlock

.PHONY: all check original clean $(addprefix run-,$(MODELS))

all: check original

# ----------------------------------------------------------------------------
# Amended design: every model must pass
# ----------------------------------------------------------------------------

check: $(addprefix run-,$(MODELS))

$(addprefix run-,$(MODELS)): run-%: %.m
	@mkdir -p $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection off --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -v "thread [0-9]*:" $(BUILD)/$*.log | tail -60; \
	  echo "FAIL $* (exit $$status, $$((end - start)) s)"; exit 1; \
	fi; \
	echo "PASS $* $$(grep -oE '^[[:space:]]+[0-9]+ states,' $(BUILD)/$*.log | tr -dc 0-9) states, $$((end - start)) s"

# ----------------------------------------------------------------------------
# Earlier rules: every variant must fail on its own property
# ----------------------------------------------------------------------------

original: $(addsuffix .m,$(MODELS))
	@mkdir -p $(BUILD)
	@for item in $(ORIGINAL); do \
	  model=$${item%%:*}; rest=$${item#*:}; flag=$${rest%%:*}; property=$${rest#*:}; \
	  name=$${model}_$$(echo $$flag | tr A-Z a-z); \
	  sed "s/^\( *$$flag *\): false;/\1: true;/" $$model.m > $(BUILD)/$$name.m; \
	  grep -q "$$flag *: true;" $(BUILD)/$$name.m || { echo "FAIL $$name: no constant $$flag"; exit 1; }; \
	  $(RUMUR) --quiet --threads $(THREADS) --deadlock-detection off \
	    --output $(BUILD)/$$name.c $(BUILD)/$$name.m || exit 1; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  timeout $(TIME_LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; status=$$?; \
	  end=$$(date +%s); \
	  if [ $$status -eq 124 ] || ! grep -qE "(\"|: )$$property:" $(BUILD)/$$name.log; then \
	    echo "FAIL $$name: expected a $$property counterexample (exit $$status, $$((end - start)) s)"; exit 1; \
	  fi; \
	  echo "PASS $$name fails on $$property, $$(grep -oE '^[[:space:]]+[0-9]+ states,' $(BUILD)/$$name.log | tr -dc 0-9) states, $$((end - start)) s"; \
	done

clean:
	rm -rf $(BUILD)
