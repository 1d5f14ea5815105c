# Murphi models of the descriptor table (run outside CI)

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODELS := desc_protocol desc_pipeline
MODEL_FAULTS := $(basename $(notdir $(wildcard tests/faults/desc_*.patch)))

.PHONY: model model-faults

model: $(MODELS:%=$(MODEL_BUILD)/%.log) model-faults

model-faults: $(MODEL_FAULTS:%=$(MODEL_BUILD)/faults/%.log)

# the log is kept only when the checker has explored every state
$(MODEL_BUILD)/%.log: model/%.m
	mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $@.tmp 2>&1 || { grep -v ' thread ' $@.tmp | tail -60; exit 1; }
	grep -q 'No error found' $@.tmp
	mv $@.tmp $@
	grep -A2 'State Space Explored' $@ | tail -1

# each broken copy must stop with the message named in its patch; patch
# refuses to write through the build folder's link, so it writes to stdout
$(MODEL_BUILD)/faults/%.log: tests/faults/%.patch $(MODELS:%=model/%.m)
	mkdir -p $(@D)
	patch -s -o - $$(sed -n 's|^--- a/||p' $<) $< > $(@D)/$*.m
	rumur --threads $(MODEL_THREADS) --output $(@D)/$*.c $(@D)/$*.m
	cc -O2 -mcx16 -o $(@D)/$* $(@D)/$*.c -lpthread
	@if timeout $(MODEL_TIMEOUT) $(@D)/$* > $@.tmp 2>&1; then echo "$*: the broken model passed"; exit 1; fi
	@grep -qF "$$(sed -n '1s/[^"]*"\(.*\)".*/\1/p' $<)" $@.tmp || { echo "$*: stopped for another reason"; grep -v ' thread ' $@.tmp | tail -20; exit 1; }
	mv $@.tmp $@
	@echo "$*: fails as intended"
