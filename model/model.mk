# ============================================================================
#  model.mk    Murphi model checks with rumur
# ============================================================================

# ----------------------------------------------------------------------------
#  Settings
# ----------------------------------------------------------------------------

MODEL_DIR     := model
MODEL_OUT     := $(BUILD)/model
RUMUR         ?= rumur
MODEL_THREADS ?= 2
MODEL_CC      ?= gcc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16
MODEL_LIMIT   ?= 300

MODELS        := xip_messages xip_messages_starve xip_pipeline

# Each variant turns one rule off and must fail. CLEAR_FIRST is not cut in
# the pipeline, because two lines in two ways never evict a valid line there.
MESSAGE_CUTS  := FILL_GUARD CLEAR_FIRST KEEP_WAKE FREE_AFTER_INVAL NEWEST_ONLY OLDER_ONLY
PIPELINE_CUTS := ARB_GUARD FWD_RETRY FILL_GUARD KEEP_WAKE OLDER_ONLY INV_STALE

.PHONY: model model-variants
.PRECIOUS: $(MODEL_OUT)/%.m $(MODEL_OUT)/%.c $(MODEL_OUT)/%.bin

# ----------------------------------------------------------------------------
#  Checked models
# ----------------------------------------------------------------------------

model: $(MODELS:%=$(MODEL_OUT)/%.log) model-variants

$(MODEL_OUT)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_OUT)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

# The message model once more, with port 1 writing the waiting fetch's line
# at every drain start
$(MODEL_OUT)/xip_messages_starve.m: $(MODEL_DIR)/xip_messages.m
	mkdir -p $(MODEL_OUT)
	sed "s/^\(  STARVE: *\)false;/\1true;/" $< > $@

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_OUT)/%.log: $(MODEL_OUT)/%.bin
	timeout $(MODEL_LIMIT) $< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -E "states, .* rules fired" $@

# ----------------------------------------------------------------------------
#  Rule variants
# ----------------------------------------------------------------------------

# The starvation variant turns the writer on with OLDER_ONLY cut, which
# gives back the counterexample of design review case C3. A variant passes
# only with a counterexample: a time-out or a run that ends without one
# fails.
model-variants:
	mkdir -p $(MODEL_OUT)/variants
	set -e; cd $(MODEL_OUT)/variants; \
	run() { \
	  $(RUMUR) --threads $(MODEL_THREADS) --output $$1.c $$1.m > /dev/null; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$1.bin $$1.c -lpthread; \
	  status=0; timeout $(MODEL_LIMIT) ./$$1.bin > $$1.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$$1: no failure found"; exit 1; fi; \
	  if [ $$status -eq 124 ]; then echo "$$1: timed out"; exit 1; fi; \
	  message=$$(grep -m1 -E 'failed|violated|deadlock|^\s+[a-z].*(older|collides|reads an|overrun)' $$1.log | sed 's/^\s*//'); \
	  if [ -z "$$message" ]; then echo "$$1: ended without a counterexample"; exit 1; fi; \
	  echo "$$1: $$message"; \
	}; \
	for cut in $(MESSAGE_CUTS); do \
	  sed "s/^\(  $$cut: *\)true;/\1false;/" $(CURDIR)/$(MODEL_DIR)/xip_messages.m > messages_$$cut.m; \
	  run messages_$$cut; \
	done; \
	sed -e "s/^\(  STARVE: *\)false;/\1true;/" -e "s/^\(  OLDER_ONLY: *\)true;/\1false;/" \
	  $(CURDIR)/$(MODEL_DIR)/xip_messages.m > messages_STARVE.m; \
	run messages_STARVE; \
	for cut in $(PIPELINE_CUTS); do \
	  sed "s/^\(  $$cut: *\)true;/\1false;/" $(CURDIR)/$(MODEL_DIR)/xip_pipeline.m > pipeline_$$cut.m; \
	  run pipeline_$$cut; \
	done
