# A release made in metal alone starts from the routed layout of an earlier
# release (eco/base.mk names its commit). make base builds that release from
# its commit in this repository's history, in build/base, with its own
# Makefile, and make adopt-base takes its kit and levels as this build's,
# each marked with a file named base. Their stamps are then kept (Makefile,
# stamp), so no stage of theirs is redone from this checkout, and the top's
# final files come from the metal change alone.

include eco/base.mk

BASE_BUILD := $(BUILD)/base
BASE_SOURCE := $(BASE_BUILD)/source
BASE_OUT := $(BASE_SOURCE)/build

.PHONY: base adopt-base synth-change build-metal

base: $(BASE_BUILD)/built
$(BASE_BUILD)/built: eco/base.mk
	rm -rf $(BASE_BUILD)
	mkdir -p $(BASE_SOURCE)
	git archive $(METAL_BASE_COMMIT) | tar -x -C $(BASE_SOURCE)
	$(MAKE) -C $(BASE_SOURCE) --no-print-directory THREADS=$(THREADS) LEVEL=fmc_slice finish views
	$(MAKE) -C $(BASE_SOURCE) --no-print-directory THREADS=$(THREADS) LEVEL=burrow_fmc finish
	echo $(METAL_BASE_COMMIT) > $@

adopt-base: $(BASE_BUILD)/built
	rm -rf $(KIT_DIR) $(BUILD)/fmc_slice $(BUILD)/burrow_fmc
	cp -a $(BASE_OUT)/kit $(BASE_OUT)/fmc_slice $(BASE_OUT)/burrow_fmc $(BUILD)/
	for folder in $(KIT_DIR) $(BUILD)/fmc_slice $(BUILD)/burrow_fmc; do echo $(METAL_BASE_COMMIT) > $$folder/base; done
	@echo "base: release at $(METAL_BASE_COMMIT) adopted, both levels"

# The changed RTL synthesized on its own, for sign-off's equivalence check
# against the metal change.
CHANGE_SYNTH_DIR := $(BUILD)/burrow_fmc_change
synth-change:
	$(MAKE) --no-print-directory LEVEL=burrow_fmc OUT_DIR=$(CHANGE_SYNTH_DIR) synth

build-metal: adopt-base
	$(MAKE) --no-print-directory metal-change METAL_BASE=$(BASE_OUT) METAL_OUT=$(BUILD)/burrow_fmc
	$(MAKE) --no-print-directory metal-gds METAL_BASE=$(BASE_OUT) METAL_OUT=$(BUILD)/burrow_fmc
	$(MAKE) --no-print-directory synth-change

# The partition of a metal release is the base's own: its final DEF, GDS and
# netlists equal the base's, digest for digest.
PARTITION_FINAL_FILES := fmc_slice.def fmc_slice.gds fmc_slice.v fmc_slice.pg.v
.PHONY: check-partition-base
check-partition-base:
	@failed=0; \
	for file in $(PARTITION_FINAL_FILES); do \
	  base=$(BASE_OUT)/fmc_slice/final/$$file; ours=$(BUILD)/fmc_slice/final/$$file; \
	  if [ ! -f $$base ] || [ ! -f $$ours ]; then echo "partition base: FAIL $$file missing"; failed=1; \
	  elif cmp -s $$base $$ours; then echo "partition base: $$file equals the base's ($$(sha256sum $$ours | cut -c1-16))"; \
	  else echo "partition base: FAIL $$file differs from the base's"; failed=1; fi; \
	done; \
	test $$failed = 0 && echo "partition base: pass, the partition is release $(METAL_BASE_COMMIT)'s" || exit 1
