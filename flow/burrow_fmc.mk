# burrow_fmc: the top level's own targets, beside the Makefile's stages,
# which build the top with LEVEL=burrow_fmc.

TOP_OUT_DIR := $(BUILD)/burrow_fmc
TOP_PARTITION_LEF = $(or $(PARTITION_VIEWS),$(BUILD)/fmc_slice/views)/fmc_slice.lef

.PHONY: top-synth top-floorplan top-place check-top-floorplan top-ir check-top-tracks

top-synth top-floorplan top-place: top-%:
	$(MAKE) LEVEL=burrow_fmc $*

# Outline, partition row and channels, table macros, pin edges, the M7
# reservation and the withdrawn macro, on the placed top.
check-top-floorplan: top-place
	@mkdir -p $(TOP_OUT_DIR)/logs
	OUT_DIR=$(TOP_OUT_DIR) EXTRA_LEFS=$(TOP_PARTITION_LEF) \
	    openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_top_floorplan.tcl \
	    > $(TOP_OUT_DIR)/logs/check_top_floorplan.log 2>&1 \
	    || { grep -E '^(FAIL|ok|top|       )' $(TOP_OUT_DIR)/logs/check_top_floorplan.log; exit 1; }
	grep -E '^(FAIL|ok|top)' $(TOP_OUT_DIR)/logs/check_top_floorplan.log

# Static IR drop of the latest top layout on bumps, against the top's share of
# the limit.
TOP_PARTITION_LIB_TT = $(or $(PARTITION_VIEWS),$(BUILD)/fmc_slice/views)/fmc_slice_TT.lib
top-ir:
	@mkdir -p $(TOP_OUT_DIR)/logs
	LEVEL=burrow_fmc OUT_DIR=$(TOP_OUT_DIR) EXTRA_LEFS=$(TOP_PARTITION_LEF) EXTRA_LIBS_TT=$(TOP_PARTITION_LIB_TT) \
	    $(LAYOUT) scripts/top_ir_drop.tcl > $(TOP_OUT_DIR)/logs/ir_drop.log 2>&1 \
	    || { grep -E '^(ir|Error)' $(TOP_OUT_DIR)/logs/ir_drop.log; exit 1; }
	grep '^ir' $(TOP_OUT_DIR)/logs/ir_drop.log


# No signal wire, via or patch of the routed top on a reserved M7 track.
.PHONY: check-top-tracks
check-top-tracks:
	python3 scripts/check_reserved_tracks.py $(TOP_OUT_DIR)/final/burrow_fmc.def \
	    --lef $$(head -1 $(KIT_DIR)/tech.lef.list) --layer M7 --every 3
