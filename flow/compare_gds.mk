# GDS comparison for metal-only changes. make compare-gds BASE_GDS=A NEW_GDS=B
# fails when a layer other than metal or via differs between the two.

GDS_PYTHON ?= python3
COMPARE_GDS_THREADS ?= 4
COMPARE_GDS_TIMEOUT ?= 1200
COMPARE_GDS_ALLOW ?=

# $(1): base GDS, $(2): changed GDS. A run that times out has no verdict and fails.
define compare_gds
	(status=0; timeout $(COMPARE_GDS_TIMEOUT) $(GDS_PYTHON) scripts/compare_gds.py $(1) $(2) \
	    --layer-map $(PLATFORM_DIR)/KLayout --threads $(COMPARE_GDS_THREADS) \
	    $(if $(COMPARE_GDS_ALLOW),--allow "$(COMPARE_GDS_ALLOW)") || status=$$?; \
	if [ $$status = 124 ]; then echo "compare_gds: FAIL no verdict within $(COMPARE_GDS_TIMEOUT) s"; fi; \
	exit $$status)
endef

.PHONY: compare-gds compare-gds-selftest
compare-gds:
	@test -n "$(BASE_GDS)" -a -n "$(NEW_GDS)" || { echo "compare_gds: FAIL give BASE_GDS and NEW_GDS"; exit 1; }
	@$(call compare_gds,$(BASE_GDS),$(NEW_GDS))

# The comparison on three copies of a routed GDS: the GDS itself must pass,
# one logic cell moved by one site must fail on the base layers, and one box
# added on M3 must pass with M3 listed.
SELFTEST_GDS ?= $(BUILD)/burrow_fmc/final/burrow_fmc.gds
SELFTEST_DIR ?= $(BUILD)/gds-selftest
compare-gds-selftest:
	@test -f $(SELFTEST_GDS) || { echo "compare_gds selftest: FAIL no $(SELFTEST_GDS)"; exit 1; }
	@mkdir -p $(SELFTEST_DIR)
	$(GDS_PYTHON) tests/cases/gds_changes/make_changed.py $(SELFTEST_GDS) $(SELFTEST_DIR)/moved.gds --move 0.054 0
	$(GDS_PYTHON) tests/cases/gds_changes/make_changed.py $(SELFTEST_GDS) $(SELFTEST_DIR)/metal.gds --add 30/0
	@$(call compare_gds,$(SELFTEST_GDS),$(SELFTEST_GDS)) > $(SELFTEST_DIR)/self.log 2>&1 || true
	@$(call compare_gds,$(SELFTEST_GDS),$(SELFTEST_DIR)/moved.gds) > $(SELFTEST_DIR)/moved.log 2>&1 || true
	@$(call compare_gds,$(SELFTEST_GDS),$(SELFTEST_DIR)/metal.gds) > $(SELFTEST_DIR)/metal.log 2>&1 || true
	@cat $(SELFTEST_DIR)/self.log $(SELFTEST_DIR)/moved.log $(SELFTEST_DIR)/metal.log
	@failed=0; \
	grep -qx 'compare_gds: PASS no layer differs' $(SELFTEST_DIR)/self.log \
	    || { echo "compare_gds selftest: FAIL the GDS against itself"; failed=1; }; \
	grep -q '^7/0 .*Gate drawing .*NOT ALLOWED$$' $(SELFTEST_DIR)/moved.log \
	    && grep -q '^compare_gds: FAIL .*Gate drawing' $(SELFTEST_DIR)/moved.log \
	    || { echo "compare_gds selftest: FAIL the moved cell was not refused on its gate layer"; failed=1; }; \
	grep -q '^30/0 .*M3 drawing .* allowed$$' $(SELFTEST_DIR)/metal.log \
	    && grep -q '^compare_gds: PASS 1 layer differs' $(SELFTEST_DIR)/metal.log \
	    || { echo "compare_gds selftest: FAIL the added M3 box was not passed and listed"; failed=1; }; \
	test $$failed = 0 && echo "compare_gds selftest: pass"
