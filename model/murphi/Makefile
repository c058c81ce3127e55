# Murphi models of record ownership and of the partition pipeline

RUMUR ?= rumur
CC ?= cc
BUILD := $(abspath ../../build/murphi)

# One thread to keep to the core budget. Deadlock is checked by the liveness
# property of each model instead, because a drained model has nothing left
# to do and rumur would call that a deadlock.
RUMUR_FLAGS := --threads 1 --deadlock-detection off --pack-state off
CFLAGS := -O2 -mcx16
TIME_LIMIT := 300

MODELS := coho_messages coho_pipeline

# Each switch is turned off alone, and the model must then report this error.
expect_coho_messages-PICK_UNOWNED_ONLY := prefetch read a row whose record is owned elsewhere
expect_coho_messages-LOOKUP_GRANT_STAGE := grant marked empty while bytes are queued
expect_coho_messages-REGISTER_LOOKUP := the record's weight is not the last one written
expect_coho_messages-PREFETCH_AFTER_UPDATE := backlog update reached a row whose bucket the table does not hold
expect_coho_pipeline-FORWARD_SAME_EDGE := flow-state read returned unknown data
expect_coho_pipeline-ADD_BEFORE_EMPTIED_TEST := an idle bucket holds bytes

SWITCH_RUNS := $(patsubst expect_%,%,$(filter expect_%,$(.VARIABLES)))

.SECONDARY:

.PHONY: model clean $(MODELS:%=pass-%) $(SWITCH_RUNS:%=fail-%)

model: $(MODELS:%=pass-%) $(SWITCH_RUNS:%=fail-%)

$(BUILD):
	mkdir -p $@

# verifiers
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# copies with one switch off
$(BUILD)/coho_messages-%.m: coho_messages.m | $(BUILD)
	sed 's/^\(  $* :\) true;/\1 false;/' $< > $@
	grep -q '^  $* : false;' $@

$(BUILD)/coho_pipeline-%.m: coho_pipeline.m | $(BUILD)
	sed 's/^\(  $* :\) true;/\1 false;/' $< > $@
	grep -q '^  $* : false;' $@

# runs
$(MODELS:%=pass-%): pass-%: $(BUILD)/%.verifier
	@echo "model $*"
	@status=0; /usr/bin/time -f '%e s' -o $(BUILD)/$*.time \
	  timeout $(TIME_LIMIT) $< > $(BUILD)/$*.out 2>&1 || status=$$?; \
	grep 'states,' $(BUILD)/$*.out; \
	echo "  run time $$(cat $(BUILD)/$*.time)"; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.out; then \
	  grep -A2 'error trace for\|not hit' $(BUILD)/$*.out; \
	  echo "MODEL FAIL $* (exit $$status, see $(BUILD)/$*.out)"; exit 1; \
	fi
	@echo "MODEL PASS $*"

$(SWITCH_RUNS:%=fail-%): fail-%: $(BUILD)/%.verifier
	@echo "model $* must fail"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.out 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF "$(expect_$*)" $(BUILD)/$*.out; then \
	  echo "MODEL FAIL $*: expected \"$(expect_$*)\" (exit $$status)"; exit 1; \
	fi
	@echo "MODEL PASS $* reports \"$(expect_$*)\" after $$(grep -c '^Rule' $(BUILD)/$*.out) steps"

clean:
	rm -rf $(BUILD)
