# ------------------------------------------------------------------
# model.mk   Murphi protocol model checks
# ------------------------------------------------------------------

MODEL_DIR      := model/murphi
MODEL_OUT      := build/model
MODEL_RUMUR    := rumur
MODEL_CC       := cc
MODEL_CFLAGS   := -O3 -mcx16
MODEL_LDLIBS   := -lpthread
MODEL_THREADS  := 4
MODEL_TIMEOUT  := 600

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

# Each run is a copy of its model with some constants set (NAME=VALUE).
MODEL_PASS := messages_pixel messages_ring pipeline_contract

MODEL_SET_messages_pixel    :=
MODEL_SET_messages_ring     := PIXEL_SIDE=0 RING_SIDE=1 CORE_RESET_EDGES=10
MODEL_SET_pipeline_contract :=

# Known-bad runs must stop on the named assertion. They run on one thread so
# that the trace is the shortest one and the same every time.
MODEL_FAIL := pipeline_plan pipeline_flag messages_refill messages_toggle messages_short_reset \
              messages_pending messages_power_up

MODEL_SET_pipeline_plan        := FILL_DEPTH=2 CORE_RESET=false SAME_EDGE=false
MODEL_SET_pipeline_flag        := BLOCK_QUEUED=false
MODEL_SET_messages_refill      := REFILL_RULE=0
MODEL_SET_messages_toggle      := PIXEL_SIDE=0 RING_SIDE=1 CORE_RESET_EDGES=10 WRITE_PHASES=2 RING_FIRST=false
MODEL_SET_messages_short_reset := PIXEL_SIDE=0 RING_SIDE=1
MODEL_SET_messages_pending     := PIXEL_SIDE=0 RING_SIDE=1 CORE_RESET_EDGES=10 ACK_RESET=0 RING_FIRST=false
MODEL_SET_messages_power_up    := PIXEL_SIDE=0 RING_SIDE=1 CORE_RESET_EDGES=10 ACK_RESET=0

MODEL_EXPECT_pipeline_plan        := tap reads data older than its quad's acceptance
MODEL_EXPECT_pipeline_flag        := quad without bank conflicts delayed by fills for more than one cycle
MODEL_EXPECT_messages_refill      := beat overwrites a slot that a queued quad still reads
MODEL_EXPECT_messages_toggle      := core applies other data than posted
MODEL_EXPECT_messages_short_reset := snapshot register changes as the ring copies it
MODEL_EXPECT_messages_pending     := core applies a write whose request it saw in reset
MODEL_EXPECT_messages_power_up    := core applies a write that no ring write posted

MODEL_RUNS := $(MODEL_PASS) $(MODEL_FAIL)

.PHONY: model
model: $(MODEL_PASS:%=$(MODEL_OUT)/%.pass) $(MODEL_FAIL:%=$(MODEL_OUT)/%.fail)
	@for run in $(MODEL_RUNS); do \
	  log=$(MODEL_OUT)/$$run.log; \
	  printf '%-22s %-60s %s\n' "$$run" \
	    "$$(grep -hE '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $$log | sed 's/^[[:space:]]*//')" \
	    "$$(grep -h '^run time' $$log)"; \
	done

MODEL_STEPS := $(foreach run,$(MODEL_RUNS),$(addprefix $(MODEL_OUT)/$(run),.m .c .verifier))

.SECONDARY: $(MODEL_STEPS)

$(MODEL_OUT):
	mkdir -p $@

# ------------------------------------------------------------------
# Translate, compile, run
# ------------------------------------------------------------------

# A setting that matches no constant line stops the build.
define MODEL_CONFIGURE
	cp $< $@.tmp
	for setting in $(MODEL_SET_$(basename $(notdir $@))); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$name: *\)[^;]*;/\1$$value;/" $@.tmp; \
	  grep -q "^  $$name: *$$value;" $@.tmp || { echo "model: no constant $$name in $<"; exit 1; }; \
	done
	mv $@.tmp $@
endef

$(MODEL_OUT)/messages_%.m: $(MODEL_DIR)/tex_messages.m $(MODEL_DIR)/model.mk | $(MODEL_OUT)
	$(MODEL_CONFIGURE)

$(MODEL_OUT)/pipeline_%.m: $(MODEL_DIR)/tex_pipeline.m $(MODEL_DIR)/model.mk | $(MODEL_OUT)
	$(MODEL_CONFIGURE)

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(MODEL_RUMUR) --quiet --colour off \
	  --threads $(if $(filter $*,$(MODEL_FAIL)),1,$(MODEL_THREADS)) \
	  --output $@.tmp $<
	mv $@.tmp $@

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< $(MODEL_LDLIBS)

# A run passes only if the verifier exits cleanly after the whole state space.
$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.verifier
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_OUT)/$*.log 2>&1; status=$$?; \
	echo "run time $$(( $$(date +%s) - start )) s, exit $$status" >> $(MODEL_OUT)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$*.log \
	   || ! grep -q 'rules fired' $(MODEL_OUT)/$*.log; then \
	  grep -E 'Assertion failed|Invariant|error' $(MODEL_OUT)/$*.log | head -5; \
	  echo "model: $* failed (exit $$status), see $(MODEL_OUT)/$*.log"; exit 1; \
	fi
	@touch $@

# A known-bad run passes only if the verifier stops on its expected assertion.
$(MODEL_OUT)/%.fail: $(MODEL_OUT)/%.verifier
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_OUT)/$*.log 2>&1; status=$$?; \
	echo "run time $$(( $$(date +%s) - start )) s, exit $$status" >> $(MODEL_OUT)/$*.log; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] \
	   || ! grep -qF 'Assertion failed' $(MODEL_OUT)/$*.log \
	   || ! grep -qF "$(MODEL_EXPECT_$*)" $(MODEL_OUT)/$*.log; then \
	  echo "model: $* did not find its counterexample (exit $$status)," \
	       "see $(MODEL_OUT)/$*.log"; exit 1; \
	fi
	@touch $@
