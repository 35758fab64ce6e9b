HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD := $(abspath $(HERE)../build/model)

RUMUR := rumur
RUMUR_FLAGS := --quiet --deadlock-detection stuck --pack-state off
CC := cc
CFLAGS := -O2 -mcx16
TIME_LIMIT := 300

# full runs use 4 threads, variants one, so that the trace is the shortest
THREADS := 4
$(BUILD)/pipeline_%.c: THREADS := 1

MUTANTS := pipeline_window_short pipeline_window_first pipeline_no_port_watch \
           pipeline_no_buffer_snoop pipeline_no_same_cycle_clear

window_short_edit := awk '/^  WINDOW_CYCLES:/ { sub(/[0-9]+/, $$2 - 1) } 1'
window_first_edit := sed 's/^  SCOREBOARD_FIRST: 1;/  SCOREBOARD_FIRST: 0;/'
no_port_watch_edit := sed 's/^  PORT_WATCH: 1;/  PORT_WATCH: 0;/'
no_buffer_snoop_edit := sed 's/^  BUFFER_SNOOP: 1;/  BUFFER_SNOOP: 0;/'
no_same_cycle_clear_edit := sed 's/^  SAME_CYCLE_CLEAR: 1;/  SAME_CYCLE_CLEAR: 0;/'

window_short_expect := issued operand is the latest earlier write
window_first_expect := issued operand is the latest earlier write
no_port_watch_expect := issued operand is the latest earlier write
no_buffer_snoop_expect := issued operand is the latest earlier write
no_same_cycle_clear_expect := waiting entry has its source on the way

.PHONY: all messages pipeline mutants $(MUTANTS) clean
.SECONDARY:

all: messages pipeline

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: $(HERE)%.m | $(BUILD)
	cp $< $@

# each variant must differ from the model it is cut from
$(BUILD)/pipeline_%.m: $(HERE)pipeline.m | $(BUILD)
	$($*_edit) $< > $@
	! cmp -s $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

messages pipeline: %: $(BUILD)/%
	cd $(BUILD) && timeout $(TIME_LIMIT) ./$* > $*.log 2>&1; \
	status=$$?; \
	grep -E 'failed|error|No error found|states, ' $*.log; \
	exit $$status

mutants: $(MUTANTS)

$(MUTANTS): pipeline_%: $(BUILD)/pipeline_%
	cd $(BUILD) && timeout $(TIME_LIMIT) ./$@ > $@.log 2>&1; \
	status=$$?; \
	grep -E 'failed|states, ' $@.log; \
	if [ $$status -eq 1 ] && grep -qF '$($*_expect)' $@.log; then \
	  echo "$@ fails as expected"; \
	else \
	  echo "$@ was expected to fail with '$($*_expect)' (exit $$status)"; \
	  exit 1; \
	fi

clean:
	rm -rf $(BUILD)
