# Murphi models

MODEL_BUILD   ?= build/model
MODEL_THREADS := 4
MODEL_TIMEOUT ?= 300
MODEL_NAMES   := bank_commands tracker_pipeline

.PHONY: model model-tools $(MODEL_NAMES:%=model-%)
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODEL_NAMES:%=model-%)
	@echo "model: all models passed"

model-tools:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed (Debian package rumur)" >&2; exit 1; }
	@command -v cc >/dev/null 2>&1 || { echo "model: cc is not installed" >&2; exit 1; }
	@command -v timeout >/dev/null 2>&1 || { echo "model: timeout is not installed" >&2; exit 1; }

$(MODEL_BUILD)/%.c: model/%.m | model-tools
	@mkdir -p $(@D)
	@echo "model: generating $@"
	rumur --quiet --colour off --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	@echo "model: compiling $@"
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run a verifier with a progress line per million states. The run passes
# only on exit status 0 together with rumur's own summary of no error.
$(MODEL_NAMES:%=model-%): model-%: model-tools $(MODEL_BUILD)/%.verifier
	@echo "model: checking $* with $(MODEL_THREADS) threads, log in $(MODEL_BUILD)/$*.log"
	@rm -f $(MODEL_BUILD)/$*.status
	@{ timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$*.verifier 2>&1; echo $$? > $(MODEL_BUILD)/$*.status; } \
	  | tee $(MODEL_BUILD)/$*.log \
	  | awk '/states explored/ { if ($$3 - last >= 1000000) { print "model: $*:", $$3, "states"; last = $$3 }; next } { print }'
	@status=$$(cat $(MODEL_BUILD)/$*.status); \
	  if [ "$$status" = 124 ]; then echo "model: $* ran past $(MODEL_TIMEOUT) s" >&2; exit 1; fi; \
	  if [ "$$status" != 0 ]; then echo "model: $* failed with status $$status" >&2; exit 1; fi; \
	  grep -q "No error found" $(MODEL_BUILD)/$*.log || { echo "model: $* printed no summary" >&2; exit 1; }; \
	  echo "model: $* passed"
