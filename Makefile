# Burrow-FMC build. LEVEL picks the design (fmc_slice or burrow_fmc); each
# stage leaves its database and DEF in build/LEVEL.

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

LEVEL ?= fmc_slice
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD := build
KIT_DIR := $(BUILD)/kit
OUT_DIR := $(BUILD)/$(LEVEL)
REAL_OUT_DIR = $(realpath $(BUILD))/$(LEVEL)
export LEVEL THREADS PLATFORM_DIR KIT_DIR OUT_DIR

# Speed grades. The block is signed off at 1.0 GHz (the sign-off of record)
# and at 1.1 GHz, on one layout. The constraints take the core clock's period
# in ps from CORE_PERIOD_PS; the flow closes the layout at the faster grade's.
# A check that judges one grade sets CORE_PERIOD_PS itself.
GRADES := 1000 1100
GRADE_PERIOD_1000 := 1000
GRADE_PERIOD_1100 := 909
FLOW_PERIOD_PS := $(GRADE_PERIOD_1100)
# A recipe that loops over the grades in the shell variable grade takes the
# grade's period from $(grade_period).
close_paren := )
grade_period = $$(case $$grade in $(foreach grade,$(GRADES),$(grade)$(close_paren) echo $(GRADE_PERIOD_$(grade));;) esac)
CORE_PERIOD_PS ?= $(FLOW_PERIOD_PS)
export CORE_PERIOD_PS

include tools/tools.mk
include tools/metal.mk
include tb/bench.mk
include model/model.mk
include tests/mutants/mutants.mk
include flow/base.mk
include flow/burrow_fmc.mk
include flow/handoff.mk
include flow/compare_gds.mk
include flow/view_arcs.mk
-include signoff/signoff.mk

# design files
DESIGN_JSON := $(if $(filter burrow_fmc,$(LEVEL)),design.json,designs/$(LEVEL).json)
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
RTL_PARAMS ?=
export RTL_FILES RTL_PARAMS

# The top takes the partition as a hardened block through its views.
# PARTITION_VIEW_TARGET=views-placed lets the top start from the placed
# partition, as CI does, which routes nothing.
PARTITION_VIEW_TARGET ?= views
ifeq ($(LEVEL),burrow_fmc)
PARTITION_VIEWS := $(BUILD)/fmc_slice/$(PARTITION_VIEW_TARGET)
BLACKBOXES := fmc_slice
EXTRA_LEFS := $(PARTITION_VIEWS)/fmc_slice.lef
EXTRA_LIBS := $(PARTITION_VIEWS)/fmc_slice_SS.lib
EXTRA_LIBS_SS := $(PARTITION_VIEWS)/fmc_slice_SS.lib
EXTRA_LIBS_TT := $(PARTITION_VIEWS)/fmc_slice_TT.lib
EXTRA_LIBS_FF := $(PARTITION_VIEWS)/fmc_slice_FF.lib
export BLACKBOXES EXTRA_LEFS EXTRA_LIBS EXTRA_LIBS_SS EXTRA_LIBS_TT EXTRA_LIBS_FF
# the top's GDS holds each partition's own layout
EXTRA_GDS := $(BUILD)/fmc_slice/final/fmc_slice.gds
else
# A partition run started from the top's make must not inherit its views.
BLACKBOXES :=
EXTRA_LEFS :=
EXTRA_LIBS :=
EXTRA_LIBS_SS :=
EXTRA_LIBS_TT :=
EXTRA_LIBS_FF :=
EXTRA_GDS :=
unexport BLACKBOXES EXTRA_LEFS EXTRA_LIBS EXTRA_LIBS_SS EXTRA_LIBS_TT EXTRA_LIBS_FF
endif
PARTITION_INPUTS := $(EXTRA_LEFS) $(EXTRA_LIBS_SS) $(EXTRA_LIBS_TT) $(EXTRA_LIBS_FF)

# A stamp holds the digest of a stage's inputs and is rewritten only when the
# digest changes, so a stage is redone when an input's content changes and
# never for its date alone. A level taken over from a base release (a file
# named base beside its stamps, flow/base.mk) keeps that release's stamps, so
# none of its stages is redone from this checkout.
define stamp
	@mkdir -p $(@D)
	@if [ -f $@ ] && [ -f $(@D)/../base ]; then exit 0; fi; \
	{ sha256sum $(1); echo "settings $(2)"; } > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1): stage name; the time and peak memory of each run go to logs/times.log
measure = /usr/bin/time -f '$(1) %e s %M KB' -a -o $(CURDIR)/$(OUT_DIR)/logs/times.log

.PHONY: FORCE help kit synth floorplan place cts route eco finish picture views views-placed equiv ci-flow early ci signoff-ci check-macros check-floorplan check-floorplan-final count-cells clean-level
FORCE:

help:
	@echo "make [LEVEL=fmc_slice|burrow_fmc] kit | synth | floorplan | place | cts | route | eco | finish | picture | views | views-placed | equiv"
	@echo "make check-macros | check-spares | check-floorplan | check-floorplan-final | clock-report | spare-clocks | spare-clocks-selftest | hold-cells | hold-margin | view-arcs | cell-kinds | power-groups | count-cells | handoff | trial-route-plain | ci-flow | early | ci"
	@echo "make compare-gds BASE_GDS=A NEW_GDS=B | compare-gds-selftest [SELFTEST_GDS=G]"
	@echo "make bench | bench-ports | bench-long | throughput | model | mutant-proofs"
	@echo "make metal-change | metal-gds | metal-equiv METAL_BASE=DIR [METAL_CHANGE=eco/FILE.tcl]"

# kit
KIT_LISTS := $(KIT_DIR)/macros.list
kit: $(KIT_LISTS)
$(KIT_DIR)/stamps/setup.sum: FORCE
	$(call stamp,flow/setup.tcl,$(PLATFORM_DIR))
$(KIT_LISTS): $(KIT_DIR)/stamps/setup.sum
	tclsh flow/setup.tcl $(PLATFORM_DIR) $(KIT_DIR)

# synthesis
SYNTH_NETLIST := $(OUT_DIR)/synth/$(LEVEL).v
synth: $(SYNTH_NETLIST)
$(OUT_DIR)/stamps/synth.sum: FORCE $(KIT_LISTS) $(PARTITION_INPUTS)
	$(call stamp,$(RTL_FILES) $(DESIGN_JSON) constraints/$(LEVEL).func.sdc tools/synth.tcl tools/tools.mk \
	    flow/settings.tcl $(wildcard $(KIT_DIR)/*.list) $(PARTITION_INPUTS),$(RTL_PARAMS) period $(CORE_PERIOD_PS))
$(SYNTH_NETLIST): $(OUT_DIR)/stamps/synth.sum
	@mkdir -p $(OUT_DIR)/synth $(OUT_DIR)/logs
	rm -rf $(OUT_DIR)/synth/stages
	SDC=constraints/$(LEVEL).func.sdc $(call measure,synth) $(SYNTHESIZE) > $(OUT_DIR)/logs/synth.log 2>&1 \
	    || { tail -20 $(OUT_DIR)/logs/synth.log; exit 1; }
	$(CHECK_LAYOUT_LOG) $(OUT_DIR)/logs/synth.log
	python3 scripts/count_cells.py --level $(LEVEL) $@ | tee $(OUT_DIR)/synth/counts.txt

# layout stages
# The core period counts among a stage's inputs, since the constraints read it.
FLOW_SETTINGS = period $(CORE_PERIOD_PS)
FLOW_COMMON := flow/common.tcl flow/settings.tcl flow/scan.tcl flow/checks.tcl flow/spare_clocks.tcl $(wildcard flow/$(LEVEL)/*.tcl) \
    $(wildcard tools/hooks/*.tcl) constraints/$(LEVEL).func.sdc $(wildcard $(KIT_DIR)/*.list) $(PARTITION_INPUTS)

# $(1): stage
define layout_stage
	@mkdir -p $(OUT_DIR)/logs
	$(call measure,$(1)) $(LAYOUT) flow/$(1).tcl > $(OUT_DIR)/logs/$(1).log 2>&1 \
	    || { tail -20 $(OUT_DIR)/logs/$(1).log; exit 1; }
	$(CHECK_LAYOUT_LOG) $(OUT_DIR)/logs/$(1).log
endef

floorplan: $(OUT_DIR)/floorplan.odb
$(OUT_DIR)/stamps/floorplan.sum: FORCE $(SYNTH_NETLIST)
	$(call stamp,$(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON),$(FLOW_SETTINGS))
$(OUT_DIR)/floorplan.odb: $(OUT_DIR)/stamps/floorplan.sum
	$(call layout_stage,floorplan)

place: $(OUT_DIR)/place.odb
$(OUT_DIR)/stamps/place.sum: FORCE $(OUT_DIR)/floorplan.odb
	$(call stamp,$(OUT_DIR)/floorplan.odb flow/place.tcl flow/spares.tcl $(FLOW_COMMON),$(FLOW_SETTINGS))
$(OUT_DIR)/place.odb: $(OUT_DIR)/stamps/place.sum
	$(call layout_stage,place)
	python3 scripts/count_cells.py --level $(LEVEL) $(OUT_DIR)/place.v | tee $(OUT_DIR)/reports/place.counts

cts: $(OUT_DIR)/cts.odb
$(OUT_DIR)/stamps/cts.sum: FORCE $(OUT_DIR)/place.odb
	$(call stamp,$(OUT_DIR)/place.odb flow/cts.tcl $(FLOW_COMMON),$(FLOW_SETTINGS))
$(OUT_DIR)/cts.odb: $(OUT_DIR)/stamps/cts.sum
	$(call layout_stage,cts)

route: $(OUT_DIR)/route.odb
$(OUT_DIR)/stamps/route.sum: FORCE $(OUT_DIR)/cts.odb
	$(call stamp,$(OUT_DIR)/cts.odb flow/route.tcl $(FLOW_COMMON),$(FLOW_SETTINGS))
$(OUT_DIR)/route.odb: $(OUT_DIR)/stamps/route.sum
	$(call layout_stage,route)

eco: $(OUT_DIR)/eco.odb
$(OUT_DIR)/stamps/eco.sum: FORCE $(OUT_DIR)/route.odb
	$(call stamp,$(OUT_DIR)/route.odb flow/eco.tcl flow/spares.tcl $(FLOW_COMMON),$(FLOW_SETTINGS))
$(OUT_DIR)/eco.odb: $(OUT_DIR)/stamps/eco.sum
	$(call layout_stage,eco)

# final database, DEF, netlists, SPEF and GDS
FINAL := $(OUT_DIR)/final/$(LEVEL)
finish: $(FINAL).gds
$(OUT_DIR)/stamps/finish.sum: FORCE $(OUT_DIR)/eco.odb
	$(call stamp,$(OUT_DIR)/eco.odb flow/finish.tcl flow/final.tcl $(FLOW_COMMON),$(FLOW_SETTINGS))
$(FINAL).odb: $(OUT_DIR)/stamps/finish.sum
	$(call layout_stage,finish)
$(FINAL).gds: $(FINAL).odb flow/gds.py $(EXTRA_GDS)
	$(call measure,gds) klayout -zz -r flow/gds.py -rd def_=$(FINAL).def \
	    -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$$(cat $(KIT_DIR)/tech.lef.list $(KIT_DIR)/cells.lef.list $(KIT_DIR)/macros.lef.list) $(EXTRA_LEFS)" \
	    -rd gds="$$(cat $(KIT_DIR)/cells.gds.list $(KIT_DIR)/macros.gds.list) $(EXTRA_GDS)" \
	    -rd macros="$$(cat $(KIT_DIR)/macros.list)" -rd out=$@ > $(OUT_DIR)/logs/gds.log 2>&1 \
	    || { tail -20 $(OUT_DIR)/logs/gds.log; exit 1; }
	tail -1 $(OUT_DIR)/logs/gds.log

# Layout picture for the README, drawn from the final DEF
PICTURE_WIDTH := $(if $(filter burrow_fmc,$(LEVEL)),1200,640)
picture: $(FINAL).odb
	klayout -zz -r flow/picture.py -rd def_=$(FINAL).def \
	    -rd lefs="$$(cat $(KIT_DIR)/tech.lef.list $(KIT_DIR)/cells.lef.list $(KIT_DIR)/macros.lef.list) $(EXTRA_LEFS)" \
	    -rd out=runs/$(LEVEL).png -rd width=$(PICTURE_WIDTH)

# Views for the level above, one session for each corner: views from the
# routed level, views-placed from its placement for an early start above.
VIEW_CORNERS := SS TT FF
views_of = $(1)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(1)/$(LEVEL)_$(corner).lib)

# $(1): folder, $(2): stage, $(3): corner
define view_session
	@mkdir -p $(1) $(OUT_DIR)/logs
	VIEW_DIR=$(1) VIEW_STAGE=$(2) CORNER=$(3) $(call measure,views_$(2)_$(3)) $(LAYOUT) flow/views.tcl \
	    > $(OUT_DIR)/logs/views_$(2)_$(3).log 2>&1 || { tail -20 $(OUT_DIR)/logs/views_$(2)_$(3).log; exit 1; }
	$(CHECK_LAYOUT_LOG) $(OUT_DIR)/logs/views_$(2)_$(3).log
endef

views: $(call views_of,$(OUT_DIR)/views)
$(OUT_DIR)/stamps/views.sum: FORCE $(FINAL).odb
	$(call stamp,$(FINAL).odb $(wildcard $(FINAL)_*.spef) flow/views.tcl $(FLOW_COMMON),$(FLOW_SETTINGS))
$(OUT_DIR)/views/$(LEVEL)_%.lib: $(OUT_DIR)/stamps/views.sum
	$(call view_session,$(OUT_DIR)/views,final,$*)
$(OUT_DIR)/views/$(LEVEL).lef: $(OUT_DIR)/views/$(LEVEL)_SS.lib
	@test -f $@

views-placed: $(call views_of,$(OUT_DIR)/views-placed)
$(OUT_DIR)/stamps/views-placed.sum: FORCE $(OUT_DIR)/place.odb
	$(call stamp,$(OUT_DIR)/place.odb flow/views.tcl $(FLOW_COMMON),$(FLOW_SETTINGS))
$(OUT_DIR)/views-placed/$(LEVEL)_%.lib: $(OUT_DIR)/stamps/views-placed.sum
	$(call view_session,$(OUT_DIR)/views-placed,place,$*)
$(OUT_DIR)/views-placed/$(LEVEL).lef: $(OUT_DIR)/views-placed/$(LEVEL)_SS.lib
	@test -f $@

# equivalence of the placed netlist with the RTL
equiv: $(OUT_DIR)/equiv/proved
$(OUT_DIR)/stamps/equiv.sum: FORCE $(OUT_DIR)/place.odb
	$(call stamp,$(OUT_DIR)/place.v $(RTL_FILES) tools/tools.mk tools/equiv_job.py scripts/drop_port.py)
$(OUT_DIR)/equiv/proved: $(OUT_DIR)/stamps/equiv.sum
	@mkdir -p $(OUT_DIR)/logs
	$(call prove_equivalence,$(LEVEL),$(OUT_DIR)/place.v,$(REAL_OUT_DIR)/equiv,$(RTL_FILES))
	touch $@

ifeq ($(LEVEL),burrow_fmc)
$(PARTITION_INPUTS) &: FORCE
	$(MAKE) LEVEL=fmc_slice OUT_DIR=$(BUILD)/fmc_slice $(PARTITION_VIEW_TARGET)
endif

# own checks
# Macro report of each level, the partition's beside the top's. A make call
# that goes only as far as placement, as CI does, reads the placed netlist and
# DEF. Otherwise the final ones must exist.
MACRO_STAGE ?= $(if $(filter place,$(MAKECMDGOALS) $(OWN_STAGE)),place,final)
MACRO_LEVELS := fmc_slice $(filter burrow_fmc,$(LEVEL))
check-macros: $(KIT_LISTS)
	@failed=0; \
	for level in $(MACRO_LEVELS); do \
	  mkdir -p $(BUILD)/$$level/reports; \
	  python3 scripts/check_macros.py --level $$level --stage $(MACRO_STAGE) --kit $(KIT_DIR) $(BUILD) \
	      > $(BUILD)/$$level/reports/macros.rpt 2>&1 || failed=1; \
	  cat $(BUILD)/$$level/reports/macros.rpt; \
	done; \
	grep -h '^macros ' $(foreach level,$(MACRO_LEVELS),$(BUILD)/$(level)/reports/macros.rpt) | paste -sd ';' - \
	    | sed 's/;/; /g'; \
	exit $$failed

# Clock insertion delay and skew of both routed levels, one sta run for each
# level and corner, from the finish stage's netlists and SPEF. The top reads
# the partition's netlist and SPEF under each of its instances.
CLOCK_CORNERS := SS TT FF
CLOCK_OUT := $(BUILD)/clocks
CLOCK_PARTITIONS := u_slice0 u_slice1 u_slice2 u_slice3
.PHONY: clock-report
clock-report: $(KIT_LISTS)
	@mkdir -p $(CLOCK_OUT)
	@rm -f $(CLOCK_OUT)/clocks.rpt
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  for level in fmc_slice burrow_fmc; do \
	    partitions=$$(test $$level = burrow_fmc && echo "$(CLOCK_PARTITIONS)" || true); \
	    KIT_DIR=$(KIT_DIR) CLOCK_LEVEL=$$level CLOCK_CORNER=$$corner CLOCK_SDC=constraints/$$level.func.sdc \
	    CLOCK_NETLIST=$(BUILD)/$$level/final/$$level.v CLOCK_SPEF=$(BUILD)/$$level/final/$${level}_$$corner.spef \
	    CLOCK_PARTITIONS="$$partitions" CLOCK_PARTITION_NETLIST=$(BUILD)/fmc_slice/final/fmc_slice.v \
	    CLOCK_PARTITION_SPEF=$(BUILD)/fmc_slice/final/fmc_slice_$$corner.spef \
	    CLOCK_REPORT=$(CLOCK_OUT)/$${level}_$$corner.rpt \
	    sta -no_init -no_splash -threads $(THREADS) -exit scripts/clock_report.tcl \
	        > $(CLOCK_OUT)/$${level}_$$corner.log 2>&1 || failed=1; \
	    grep -h -A40 '^clocks [a-z_]* [A-Z][A-Z]:' $(CLOCK_OUT)/$${level}_$$corner.log | grep -v '^clocks: ' \
	        >> $(CLOCK_OUT)/clocks.rpt || true; \
	    grep '^clocks: ' $(CLOCK_OUT)/$${level}_$$corner.log || { echo "clocks: FAIL $$level $$corner, no verdict"; failed=1; }; \
	  done; \
	done; \
	echo "clocks: report in $(CLOCK_OUT)/clocks.rpt"; \
	exit $$failed

# Every spare flop within its level's register window in the clock report,
# at each level and corner (make clock-report first). The self-test feeds it
# release 1.3's report, whose spare flops lie outside, and wants a refusal.
.PHONY: spare-clocks spare-clocks-selftest
spare-clocks:
	python3 scripts/check_spare_clocks.py $(CLOCK_OUT)/clocks.rpt
spare-clocks-selftest:
	@if python3 scripts/check_spare_clocks.py tests/cases/spare_clocks/release_1_3.rpt > /dev/null; then \
	    echo "spare-clocks selftest: FAIL release 1.3's report passed"; exit 1; fi; \
	verdicts=$$(python3 scripts/check_spare_clocks.py tests/cases/spare_clocks/release_1_3.rpt || true); \
	grep -q '^spare-clocks: FAIL burrow_fmc SS spare flops' <<< "$$verdicts" \
	    || { echo "spare-clocks selftest: FAIL the top's late spare flops at SS were not named"; exit 1; }; \
	echo "spare-clocks selftest: pass (release 1.3's report refused)"

# $(1): stage (place or final), $(2): DEF
define check_floorplan
	CHECK_STAGE=$(1) CHECK_DEF=$(2) openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl \
	    > $(OUT_DIR)/logs/check_floorplan_$(1).log 2>&1 || { cat $(OUT_DIR)/logs/check_floorplan_$(1).log; exit 1; }
	grep '^floorplan' $(OUT_DIR)/logs/check_floorplan_$(1).log
endef

# The placed partition is always checked, and its final design too once one
# is built, as make signoff does; CI routes nothing. check-floorplan-final
# builds the final design if needed.
FINAL_BUILT := $(if $(filter fmc_slice,$(LEVEL)),$(wildcard $(FINAL).def))
check-floorplan: $(OUT_DIR)/place.odb $(if $(FINAL_BUILT),$(FINAL).odb)
	$(call check_floorplan,place,$(OUT_DIR)/place.def)
ifneq ($(FINAL_BUILT),)
	$(call check_floorplan,final,$(FINAL).def)
else ifeq ($(LEVEL),fmc_slice)
	@echo "floorplan check (final): no final design yet, make check-floorplan-final builds and checks it"
endif
ifeq ($(LEVEL),burrow_fmc)
	$(MAKE) check-top-floorplan
endif

check-floorplan-final: $(FINAL).odb
	$(call check_floorplan,final,$(FINAL).def)

# Spare groups of both routed levels: whole, fixed since placement, 1 % to
# 2 % of the placed cells, and every cell within reach of a whole group.
# SPARES_DROP=N deletes group N first, to see the check fail.
SPARES_DROP ?=
.PHONY: check-spares
check-spares: $(KIT_LISTS)
	@failed=0; \
	for level in fmc_slice burrow_fmc; do \
	  mkdir -p $(BUILD)/$$level/reports; \
	  extra=$$(test $$level = burrow_fmc && echo $(BUILD)/fmc_slice/views/fmc_slice.lef || true); \
	  LEVEL=$$level KIT_DIR=$(KIT_DIR) CHECK_DEF=$(BUILD)/$$level/final/$$level.def START_DEF=$(BUILD)/$$level/place.def \
	  EXTRA_LEFS="$$extra" SPARES_DROP=$(SPARES_DROP) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_spares.tcl \
	      > $(BUILD)/$$level/reports/spares.rpt 2>&1 || failed=1; \
	  grep -E '^(ok|FAIL|spares: )' $(BUILD)/$$level/reports/spares.rpt; \
	  grep -q '^spares: pass' $(BUILD)/$$level/reports/spares.rpt || { echo "spares: FAIL $$level, no verdict"; failed=1; }; \
	done; \
	exit $$failed

count-cells: $(SYNTH_NETLIST)
	python3 scripts/count_cells.py --level $(LEVEL) $(SYNTH_NETLIST)

# CI: the partition through placement, its checks and its equivalence proof
ci-flow:
	$(MAKE) LEVEL=fmc_slice place check-floorplan check-macros equiv

# sign-off's early checks on each level, the top on its netlist since CI
# doesn't place it
early:
	$(MAKE) LEVEL=fmc_slice place
	signoff run signoff/fmc_slice.toml --early $(BUILD)/fmc_slice/place.def --out $(BUILD)/signoff-early/fmc_slice
	signoff run signoff/fmc_slice_1100.toml --early $(BUILD)/fmc_slice/place.def --out $(BUILD)/signoff-early/fmc_slice_1100
	$(MAKE) LEVEL=burrow_fmc PARTITION_VIEW_TARGET=views-placed synth
	signoff run signoff/burrow_fmc.toml --early $(BUILD)/burrow_fmc/synth/burrow_fmc.v --out $(BUILD)/signoff-early/burrow_fmc
	signoff run signoff/burrow_fmc_1100.toml --early $(BUILD)/burrow_fmc/synth/burrow_fmc.v --out $(BUILD)/signoff-early/burrow_fmc_1100

# sign-off's function checks on both levels, each in a folder of its own
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage
# The 1.1 GHz configurations share the RTL, bench and model with the 1.0 GHz
# ones, so CI reads their lock and design alone.
SIGNOFF_CI_GRADE_CHECKS ?= lock,design
signoff-ci:
	signoff run signoff/fmc_slice.toml -j $(THREADS) --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff-ci/fmc_slice
	signoff run signoff/burrow_fmc.toml -j $(THREADS) --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff-ci/burrow_fmc
	signoff run signoff/fmc_slice_1100.toml -j $(THREADS) --only $(SIGNOFF_CI_GRADE_CHECKS) --out $(BUILD)/signoff-ci/fmc_slice_1100
	signoff run signoff/burrow_fmc_1100.toml -j $(THREADS) --only $(SIGNOFF_CI_GRADE_CHECKS) --out $(BUILD)/signoff-ci/burrow_fmc_1100

ci: ci-flow early signoff-ci bench-ports mutant-proofs spare-clocks-selftest sdc-compare

clean-level:
	rm -rf $(OUT_DIR)

# Hold-repair cells of both routed levels, classed by the launch and capture
# of the path that each chain serves, with a typical path of each class at FF,
# and held to at most HOLD_CELLS_MAX_LEVEL cells.
HOLD_OUT := $(BUILD)/holdcells
HOLD_CELLS_MAX_fmc_slice := 1000
HOLD_CELLS_MAX_burrow_fmc := 3000
.PHONY: hold-cells
hold-cells: $(KIT_LISTS)
	@mkdir -p $(HOLD_OUT)
	@failed=0; \
	for level in fmc_slice burrow_fmc; do \
	  partition_lib=$$(test $$level = burrow_fmc && echo $(BUILD)/fmc_slice/views/fmc_slice_FF.lib || true); \
	  KIT_DIR=$(KIT_DIR) HOLD_LEVEL=$$level HOLD_CORNER=FF HOLD_NETLIST=$(BUILD)/$$level/final/$$level.v \
	  HOLD_SPEF=$(BUILD)/$$level/final/$${level}_FF.spef HOLD_SDC=constraints/$$level.func.sdc \
	  HOLD_PARTITION_LIB=$$partition_lib HOLD_REPORT=$(HOLD_OUT)/$$level.rpt \
	  sta -no_init -no_splash -threads 1 -exit scripts/hold_cells.tcl > $(HOLD_OUT)/$$level.log 2>&1 || failed=1; \
	  grep '^holdcells: ' $(HOLD_OUT)/$$level.log || { echo "holdcells: FAIL $$level, no result"; failed=1; }; \
	  grep -q '^holdcells: pass' $(HOLD_OUT)/$$level.log || failed=1; \
	  cells=$$(sed -n 's/^holdcells: pass \([0-9]*\) cells.*/\1/p' $(HOLD_OUT)/$$level.log); \
	  limit=$$(test $$level = burrow_fmc && echo $(HOLD_CELLS_MAX_burrow_fmc) || echo $(HOLD_CELLS_MAX_fmc_slice)); \
	  if [ -n "$$cells" ] && [ "$$cells" -le "$$limit" ]; then echo "holdcells: $$level $$cells of at most $$limit"; \
	  else echo "holdcells: FAIL $$level $${cells:-no count} over $$limit"; failed=1; fi; \
	done; \
	exit $$failed

# Placed cells of both routed levels by kind
.PHONY: cell-kinds
cell-kinds:
	@for level in fmc_slice burrow_fmc; do \
	  python3 scripts/count_kinds.py --level $$level $(BUILD)/$$level/final/$$level.v || exit 1; \
	done

# Power of both levels by group, from the power check of a sign-off run whose
# output stands in SIGNOFF_OUT; each SRAM adds the 5 mW that the
# configurations state.
.PHONY: power-groups
power-groups:
	@for level in fmc_slice burrow_fmc; do \
	  python3 scripts/power_groups.py --macro-mw 5 --label $$level $(SIGNOFF_OUT)/$$level/power/instances.tsv || exit 1; \
	done

# The 1.0 GHz grade's constraints as in release 1.4: each level's functional
# SDC, read with CORE_PERIOD_PS=1000 on its synthesized netlist and written
# back by the timer, must equal release 1.4's SDC written back the same way.
# The same SDC at the 1.1 GHz period must differ, which shows each run that
# the comparison can fail.
SDC_BASE_COMMIT := f250233
SDC_COMPARE_OUT := $(BUILD)/sdc-compare
SDC_COMPARE_PARTITION_LIB = $(firstword $(wildcard $(BUILD)/fmc_slice/views/fmc_slice_SS.lib $(BUILD)/fmc_slice/views-placed/fmc_slice_SS.lib))
.PHONY: sdc-compare
sdc-compare: $(KIT_LISTS)
	@mkdir -p $(SDC_COMPARE_OUT)
	@failed=0; \
	for level in fmc_slice burrow_fmc; do \
	  netlist=$(BUILD)/$$level/synth/$$level.v; \
	  test -f $$netlist || { echo "sdc-compare: FAIL no netlist $$netlist"; failed=1; continue; }; \
	  git show $(SDC_BASE_COMMIT):constraints/$$level.func.sdc > $(SDC_COMPARE_OUT)/$$level.base.sdc \
	      || { echo "sdc-compare: FAIL no $$level SDC at $(SDC_BASE_COMMIT)"; failed=1; continue; }; \
	  partition_lib=$$(test $$level = burrow_fmc && echo $(SDC_COMPARE_PARTITION_LIB) || true); \
	  for run in base:1000:constraints/base 1000:1000:constraints/$$level.func.sdc 1100:$(GRADE_PERIOD_1100):constraints/$$level.func.sdc; do \
	    name=$${run%%:*}; rest=$${run#*:}; period=$${rest%%:*}; sdc=$${rest#*:}; \
	    test $$name = base && sdc=$(SDC_COMPARE_OUT)/$$level.base.sdc; \
	    CORE_PERIOD_PS=$$period KIT_DIR=$(KIT_DIR) SDC_LEVEL=$$level SDC_NETLIST=$$netlist SDC_IN=$$sdc \
	    SDC_OUT=$(SDC_COMPARE_OUT)/$$level.$$name.written.sdc SDC_PARTITION_LIB=$$partition_lib \
	    sta -no_init -no_splash -exit scripts/write_level_sdc.tcl > $(SDC_COMPARE_OUT)/$$level.$$name.log 2>&1; \
	    grep -q '^write_level_sdc: wrote' $(SDC_COMPARE_OUT)/$$level.$$name.log \
	        || { echo "sdc-compare: FAIL $$level $$name, see $(SDC_COMPARE_OUT)/$$level.$$name.log"; failed=1; }; \
	  done; \
	  if cmp -s $(SDC_COMPARE_OUT)/$$level.base.written.sdc $(SDC_COMPARE_OUT)/$$level.1000.written.sdc; then \
	    echo "sdc-compare: pass $$level at 1000 ps reads as release 1.4's SDC ($$(wc -l < $(SDC_COMPARE_OUT)/$$level.1000.written.sdc) lines written back)"; \
	  else echo "sdc-compare: FAIL $$level at 1000 ps differs from release 1.4's SDC"; failed=1; fi; \
	  if cmp -s $(SDC_COMPARE_OUT)/$$level.base.written.sdc $(SDC_COMPARE_OUT)/$$level.1100.written.sdc; then \
	    echo "sdc-compare: FAIL $$level at $(GRADE_PERIOD_1100) ps also reads as release 1.4's SDC, so the comparison cannot fail"; failed=1; \
	  else echo "sdc-compare: $$level at $(GRADE_PERIOD_1100) ps differs from it, as it must"; fi; \
	done; \
	exit $$failed

# One set of timing models for both speed grades: each level's models and
# latency files are written again from its routed database with the 1.0 GHz
# period and must equal the hand-off's (make handoff first), written at the
# 1.1 GHz period, to 0.01 ps in every value (scripts/compare_views.py; the
# timer's own rounding moved a few partition values by 0.1 fs). The same
# comparison of the SS model with the FF model must fail, which shows each
# run that it can.
VIEW_GRADES_OUT := $(BUILD)/view-grades
.PHONY: view-grades
view-grades: $(KIT_LISTS)
	@mkdir -p $(VIEW_GRADES_OUT)
	@failed=0; \
	for level in fmc_slice burrow_fmc; do \
	  mkdir -p $(VIEW_GRADES_OUT)/$$level; \
	  for corner in $(VIEW_CORNERS); do \
	    partition=$$(test $$level = burrow_fmc && echo $(HANDOFF)/fmc_slice/fmc_slice_$$corner.lib || true); \
	    env CORE_PERIOD_PS=$(GRADE_PERIOD_1000) LEVEL=$$level OUT_DIR=$(BUILD)/$$level VIEW_DIR=$(VIEW_GRADES_OUT)/$$level \
	    VIEW_STAGE=final CORNER=$$corner EXTRA_LEFS= EXTRA_LIBS_SS= EXTRA_LIBS_TT= EXTRA_LIBS_FF= \
	    $${partition:+EXTRA_LIBS_$$corner=$$partition} \
	    $(LAYOUT) flow/views.tcl > $(VIEW_GRADES_OUT)/$$level.$$corner.log 2>&1 \
	        || { echo "view-grades: FAIL $$level $$corner, see $(VIEW_GRADES_OUT)/$$level.$$corner.log"; failed=1; continue; }; \
	    for file in $${level}_$$corner.lib $${level}_$$corner.latency; do \
	      python3 scripts/compare_views.py $(VIEW_GRADES_OUT)/$$level/$$file $(HANDOFF_WORK)/$$level/$$file \
	          --label "$$file at $(GRADE_PERIOD_1000) and $(GRADE_PERIOD_1100) ps" || failed=1; \
	    done; \
	  done; \
	  if python3 scripts/compare_views.py $(VIEW_GRADES_OUT)/$$level/$${level}_SS.lib $(HANDOFF_WORK)/$$level/$${level}_FF.lib \
	      --label "$$level SS against FF" > /dev/null; then \
	    echo "view-grades: FAIL $$level's SS and FF models compare equal, so the comparison cannot fail"; failed=1; \
	  else echo "view-grades: $$level's SS and FF models differ, as they must"; fi; \
	done; \
	exit $$failed

# Hold margins: the layout tool's hold slack at FF on the routed levels
# against sign-off's own timing of them (a sign-off run whose output stands
# in SIGNOFF_OUT), and the top's timing of each partition input on the
# partition's model against flat timing through both netlists (make
# flat-timing FLAT_PIN_SLACK=1 first).
HOLD_MARGIN_OUT := $(BUILD)/holdmargin
.PHONY: hold-margin
hold-margin: $(KIT_LISTS)
	@mkdir -p $(HOLD_MARGIN_OUT)
	@failed=0; \
	for level in fmc_slice burrow_fmc; do \
	  for mode in func shift; do \
	    partition=$$(test $$level = burrow_fmc && echo yes || true); \
	    KIT_DIR=$(KIT_DIR) ENDPOINTS_CORNER=FF ENDPOINTS_DEF=$(BUILD)/$$level/final/$$level.def \
	    ENDPOINTS_SPEF=$(BUILD)/$$level/final/$${level}_FF.spef ENDPOINTS_SDC=constraints/$$level.$$mode.sdc \
	    ENDPOINTS_PARTITION_LIB=$${partition:+$(BUILD)/fmc_slice/views/fmc_slice_FF.lib} \
	    ENDPOINTS_PARTITION_LEF=$${partition:+$(BUILD)/fmc_slice/views/fmc_slice.lef} \
	    ENDPOINTS_OUT=$(HOLD_MARGIN_OUT)/$$level.$$mode.ends \
	    $(LAYOUT) scripts/hold_endpoints.tcl > $(HOLD_MARGIN_OUT)/$$level.$$mode.log 2>&1 \
	        || { tail -3 $(HOLD_MARGIN_OUT)/$$level.$$mode.log; failed=1; continue; }; \
	    python3 scripts/hold_margin.py --label $$level/$$mode/FF --layout $(HOLD_MARGIN_OUT)/$$level.$$mode.ends \
	        --signoff $(SIGNOFF_OUT)/$$level/timing/$$mode/FF/sta.tsv || failed=1; \
	  done; \
	done; \
	for mode in func shift; do \
	  python3 scripts/hold_margin.py --label burrow_fmc/$$mode/FF --layout $(HOLD_MARGIN_OUT)/burrow_fmc.$$mode.ends \
	      --signoff $(SIGNOFF_OUT)/burrow_fmc/timing/$$mode/FF/sta.tsv \
	      --flat-pins $(OWN_OUT)/flat/FF.$$mode/hold_pins.rpt || failed=1; \
	done; \
	exit $$failed
