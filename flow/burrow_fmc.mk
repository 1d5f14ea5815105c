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

# Metal change of the routed top. Spare cells of a routed base (METAL_BASE, a
# build folder with burrow_fmc/final and fmc_slice/views and final) take on
# the change of function in METAL_CHANGE, and only the changed nets are
# routed again. The result stands in METAL_OUT/final, named as the finish
# stage names its files, with its GDS. The wiring of every other net is
# compared with the base, and the changed paths are timed at SS and FF.
METAL_BASE ?= $(BUILD)
METAL_CHANGE ?= eco/release_1_2_1.tcl
METAL_OUT ?= $(BUILD)/burrow_fmc_metal
METAL_VIEWS = $(METAL_BASE)/fmc_slice/views
METAL_FINAL = $(METAL_OUT)/final/burrow_fmc
METAL_TIMING_CORNERS := SS FF

.PHONY: metal-change
metal-change: $(KIT_DIR)/macros.list
	@if [ "$(abspath $(METAL_OUT))" = "$(abspath $(METAL_BASE)/burrow_fmc)" ]; then \
	  echo "metal change: METAL_OUT is the base's own folder, whose DEF the wiring check reads"; exit 1; fi
	@mkdir -p $(METAL_OUT)/logs
	LEVEL=burrow_fmc OUT_DIR=$(METAL_OUT) METAL_HOOKS=$(METAL_HOOKS) METAL_BASE_DB=$(METAL_BASE)/burrow_fmc/final/burrow_fmc.odb \
	    METAL_CHANGE=$(METAL_CHANGE) EXTRA_LEFS=$(METAL_VIEWS)/fmc_slice.lef \
	    EXTRA_LIBS_SS=$(METAL_VIEWS)/fmc_slice_SS.lib EXTRA_LIBS_TT=$(METAL_VIEWS)/fmc_slice_TT.lib \
	    EXTRA_LIBS_FF=$(METAL_VIEWS)/fmc_slice_FF.lib \
	    /usr/bin/time -f 'metal_change %e s %M KB' -a -o $(METAL_OUT)/logs/times.log \
	    $(LAYOUT) flow/metal_change.tcl > $(METAL_OUT)/logs/metal_change.log 2>&1 \
	    || { tail -20 $(METAL_OUT)/logs/metal_change.log; exit 1; }
	$(CHECK_LAYOUT_LOG) $(METAL_OUT)/logs/metal_change.log
	grep -E '^(spare|next state|metal change):' $(METAL_OUT)/logs/metal_change.log
	python3 scripts/compare_wiring.py $(METAL_BASE)/burrow_fmc/final/burrow_fmc.def $(METAL_FINAL).def \
	    --changed $(METAL_OUT)/reports/metal_change.nets | tee $(METAL_OUT)/reports/metal_change.wiring.rpt
	python3 scripts/check_reserved_tracks.py $(METAL_FINAL).def \
	    --lef $$(head -1 $(KIT_DIR)/tech.lef.list) --layer M7 --every 3
	@rm -f $(METAL_OUT)/reports/metal_change.timing.rpt; \
	failed=0; \
	for corner in $(METAL_TIMING_CORNERS); do \
	  KIT_DIR=$(KIT_DIR) METAL_CORNER=$$corner METAL_NETLIST=$(METAL_FINAL).v METAL_SPEF=$(METAL_FINAL)_$$corner.spef \
	  METAL_SDC=constraints/burrow_fmc.func.sdc METAL_PARTITION_LIB=$(METAL_VIEWS)/fmc_slice_$$corner.lib \
	  METAL_REGISTERS=$(METAL_OUT)/reports/metal_change.registers METAL_SPARES=$(METAL_OUT)/reports/metal_change.spares \
	  sta -no_init -no_splash -threads $(THREADS) -exit scripts/metal_timing.tcl \
	      > $(METAL_OUT)/logs/metal_timing_$$corner.log 2>&1 || failed=1; \
	  grep '^metal timing:' $(METAL_OUT)/logs/metal_timing_$$corner.log | tee -a $(METAL_OUT)/reports/metal_change.timing.rpt \
	      || { echo "metal timing: FAIL $$corner, no result"; failed=1; }; \
	  grep -q '^metal timing: pass' $(METAL_OUT)/logs/metal_timing_$$corner.log || failed=1; \
	  base_spef=$(METAL_BASE)/burrow_fmc/final/burrow_fmc_$$corner.spef; \
	  if [ -f $$base_spef ]; then \
	    KIT_DIR=$(KIT_DIR) METAL_CORNER=$$corner METAL_ROLE=base METAL_NETLIST=$(METAL_BASE)/burrow_fmc/final/burrow_fmc.v \
	    METAL_SPEF=$$base_spef METAL_SDC=constraints/burrow_fmc.func.sdc METAL_PARTITION_LIB=$(METAL_VIEWS)/fmc_slice_$$corner.lib \
	    METAL_REGISTERS=$(METAL_OUT)/reports/metal_change.registers \
	    sta -no_init -no_splash -threads $(THREADS) -exit scripts/metal_timing.tcl \
	        > $(METAL_OUT)/logs/metal_timing_base_$$corner.log 2>&1 || failed=1; \
	    grep '^metal timing:' $(METAL_OUT)/logs/metal_timing_base_$$corner.log >> $(METAL_OUT)/reports/metal_change.timing.rpt; \
	  fi; \
	done; \
	exit $$failed

.PHONY: metal-gds
metal-gds: $(KIT_DIR)/macros.list
	klayout -zz -r flow/gds.py -rd def_=$(METAL_FINAL).def \
	    -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$$(cat $(KIT_DIR)/tech.lef.list $(KIT_DIR)/cells.lef.list $(KIT_DIR)/macros.lef.list) $(METAL_VIEWS)/fmc_slice.lef" \
	    -rd gds="$$(cat $(KIT_DIR)/cells.gds.list $(KIT_DIR)/macros.gds.list) $(METAL_BASE)/fmc_slice/final/fmc_slice.gds" \
	    -rd macros="$$(cat $(KIT_DIR)/macros.list)" -rd out=$(METAL_FINAL).gds > $(METAL_OUT)/logs/gds.log 2>&1 \
	    || { tail -20 $(METAL_OUT)/logs/gds.log; exit 1; }
	tail -1 $(METAL_OUT)/logs/gds.log

# The metal change's netlist proved against the RTL of the checkout in
# METAL_RTL_ROOT (this one by default), scan_en held at 0.
METAL_RTL_ROOT ?= .
METAL_RTL_FILES = $(addprefix $(METAL_RTL_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(METAL_RTL_ROOT)/design.json))

.PHONY: metal-equiv
metal-equiv: $(KIT_DIR)/macros.list
	@mkdir -p $(METAL_OUT)
	$(call prove_metal_change,$(METAL_FINAL).v,$(realpath $(METAL_OUT))/equiv,$(METAL_RTL_FILES),$(METAL_BASE)/burrow_fmc/synth/stages)
