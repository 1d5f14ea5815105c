# Hand-off to chip integration: the views of both levels from their routed
# databases in build/LEVEL/final, each read back once, with a manifest.
# No layout stage runs here. A level that is not routed stops the target.

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff-work
HANDOFF_LEVELS := fmc_slice burrow_fmc
HANDOFF_CORNERS := SS TT FF
# The functional mode comes once for each speed grade: func at 1.0 GHz, the
# sign-off of record, and func_1100 at 1.1 GHz, both from the committed
# functional SDC with the grade's core period. Scan shift does not depend on
# the grade.
HANDOFF_MODES := func func_1100 shift
handoff_sdc_source = $(if $(filter shift,$(1)),shift,func)
handoff_period_func := $(GRADE_PERIOD_1000)
handoff_period_func_1100 := $(GRADE_PERIOD_1100)
handoff_period_shift := $(GRADE_PERIOD_1000)
HANDOFF_SDC_CORNERS := SS FF
HANDOFF_SRAM := fakeram_256x64
HANDOFF_TECH_LEF = $(shell head -1 $(KIT_DIR)/tech.lef.list)
HANDOFF_PHYSICAL := FILLER* DECAP* TAPCELL*

# The kit's own Liberty warns of timing groups on output ports, and the timer
# makes an empty black box of every fill, decap and tap cell, which have no
# timing model. Any other warning or error fails a read-back.
# At 909 ps the core clock and the 4 ns ring clock have no common period for
# the timer to expand; every path between them crosses in the ring bridge,
# which the SDC bounds by set_max_delay and cuts for hold.
HANDOFF_TIMER_ALLOW := --allow '^Warning 1212: $(PLATFORM_DIR)/lib/\S+ line \d+, timing group from output port\.$$' \
    --allow '^Warning 198: \S+ line \d+, module (FILLER|DECAP|TAPCELL)\w* not found\. Creating black box for \S+\.$$' \
    --allow '^Warning 1010: No common period was found between clocks clk and ring_clk\.$$'
HANDOFF_TIMER = sta -no_init -no_splash -exit

# The top keeps every third M7 track over its whole height for the chip.
HANDOFF_RESERVED_LAYER := M7
HANDOFF_RESERVED_EVERY := 3

# per level
handoff_supply_fmc_slice := M6
handoff_supply_burrow_fmc := M9
handoff_clocks_fmc_slice := clk 1000
handoff_clocks_burrow_fmc := clk 1000 ring_clk 4000
handoff_case_burrow_fmc := scan_en 0 test_mode 0
handoff_inputs_fmc_slice := evict_valid clk egr_ready clk desc_rsp_valid clk
handoff_outputs_fmc_slice := evict_ready clk egr_valid clk desc_req_valid clk
handoff_inputs_burrow_fmc := evict0_valid clk fab_ready clk ring_in_valid ring_clk
handoff_outputs_burrow_fmc := evict0_ready clk fab_valid clk ring_out_valid ring_clk

# The top is timed with the partition's hand-off Liberty and read with its LEF.
handoff_libs = $(shell cat $(KIT_DIR)/cells_$(call lower,$(2)).lib.list $(KIT_DIR)/macros.lib.list) \
    $(if $(filter burrow_fmc,$(1)),$(HANDOFF)/fmc_slice/fmc_slice_$(2).lib)
handoff_lefs = $(shell cat $(KIT_DIR)/tech.lef.list $(KIT_DIR)/cells.lef.list $(KIT_DIR)/macros.lef.list) \
    $(if $(filter burrow_fmc,$(1)),$(HANDOFF)/fmc_slice/fmc_slice.lef)
# A DEF is read on the kit's technology and cells, the SRAM and, at the top, the partition.
handoff_def_lefs = $(shell cat $(KIT_DIR)/tech.lef.list $(KIT_DIR)/cells.lef.list) \
    $(filter %/$(HANDOFF_SRAM).lef,$(shell cat $(KIT_DIR)/macros.lef.list)) \
    $(if $(filter burrow_fmc,$(1)),$(HANDOFF)/fmc_slice/fmc_slice.lef)
handoff_partition_libs = $(if $(filter burrow_fmc,$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/fmc_slice/fmc_slice_$(corner).lib))
lower = $(shell echo $(1) | tr A-Z a-z)

# $(1): log, then the message checker's own options
check_messages = python3 scripts/check_messages.py $(1)

# $(1): step name; time and peak memory of each session go to times.log
handoff_measure = /usr/bin/time -f '$(1) %e s %M KB' -a -o $(HANDOFF_WORK)/times.log

# $(1): level, $(2): routed or model; the corner is the target's stem
define handoff_arcs
	@mkdir -p $(@D)
	LEVEL=$(1) CORNER=$* ARCS_FROM=$(2) ARCS_OUT=$@ ARCS_LIBS="$(call handoff_libs,$(1),$*)" \
	    ARCS_NETLIST=$(HANDOFF)/$(1)/$(1).v ARCS_SPEF=$(HANDOFF)/$(1)/$(1)_$*.spef ARCS_MODEL=$(HANDOFF)/$(1)/$(1)_$*.lib \
	    ARCS_CLOCKS="$(handoff_clocks_$(1))" ARCS_CASE="$(handoff_case_$(1))" \
	    ARCS_INPUTS="$(handoff_inputs_$(1))" ARCS_OUTPUTS="$(handoff_outputs_$(1))" \
	    $(call handoff_measure,$(1)_arcs_$(2)_$*) $(HANDOFF_TIMER) scripts/compare_arcs.tcl > $(@:.txt=.log) 2>&1 \
	    || { tail -20 $(@:.txt=.log); exit 1; }
	$(call check_messages,$(@:.txt=.log)) $(HANDOFF_TIMER_ALLOW) --require '^arcs: ' > /dev/null
endef

# $(1): level, $(2): abstract, $(3): log, $(4): folder for the reports and the routed DEF
handoff_trial_route = LEVEL=$(1) TECH_LEF=$(HANDOFF_TECH_LEF) SITE_LEF=$(firstword $(shell cat $(KIT_DIR)/cells.lef.list)) \
    TRIAL_LEF=$(2) TRIAL_LIB=$(HANDOFF)/$(1)/$(1)_SS.lib TRIAL_DEF=$(BUILD)/$(1)/final/$(1).def \
    TRIAL_LAYER=$(HANDOFF_RESERVED_LAYER) TRIAL_EVERY=$(HANDOFF_RESERVED_EVERY) TRIAL_DIR=$(4) \
    $(call handoff_measure,$(1)_$(notdir $(4))) $(LAYOUT) scripts/trial_route.tcl > $(3) 2>&1 \
    && $(call check_messages,$(3)) --require '^trial_route: \d+ nets on ' --require '^trial_route: every net crosses'

# Every check leaves its findings and a verdict, so that the manifest can
# list them all, and the manifest's rule then fails on any failed check.
# $(1): the session's log, whose tail goes with a failure
handoff_judge = } > $@.new 2>&1; then echo 'verdict: pass' >> $@.new; \
    else $(if $(1),tail -5 $(1) >> $@.new;) echo 'verdict: FAIL' >> $@.new; fi; mv $@.new $@

.PHONY: handoff
.PRECIOUS: $(HANDOFF)/MANIFEST
.SECONDARY: $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(level)/$(level)_$(corner).lib) \
    $(HANDOFF_WORK)/$(level)/$(level).lef $(foreach kind,routed model,$(foreach corner,SS FF,$(HANDOFF_WORK)/$(level)/arcs/$(kind)_$(corner).txt)) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_WORK)/$(level)/sdc/$(level).$(mode).$(corner).sdc)))

# The sessions run side by side on one thread each, so that the hand-off
# keeps to THREADS threads in all.
handoff:
	$(MAKE) --no-print-directory --output-sync=target -j $(THREADS) THREADS=1 $(HANDOFF)/MANIFEST

# $(1): level
define handoff_level
$(1)_FINAL := $(BUILD)/$(1)/final/$(1)
$(1)_OUT := $(HANDOFF)/$(1)
$(1)_WORK := $(HANDOFF_WORK)/$(1)
$(1)_VIEWS := $$($(1)_OUT)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$$($(1)_OUT)/$(1)_$(corner).lib)
$(1)_COPIES := $$($(1)_OUT)/$(1).odb $$($(1)_OUT)/$(1).def $$($(1)_OUT)/$(1).gds $$($(1)_OUT)/$(1).v $$($(1)_OUT)/$(1).pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),$$($(1)_OUT)/$(1)_$(corner).spef)
$(1)_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$$($(1)_OUT)/$(1).$(mode).$(corner).sdc))
$(1)_CHECKS := $$($(1)_WORK)/checks/views_layout.txt $$($(1)_WORK)/checks/views_timer.txt \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$$($(1)_WORK)/checks/sdc_$(mode)_$(corner).txt)) \
    $$($(1)_WORK)/checks/database.txt $$($(1)_WORK)/checks/netlist_pg.txt $$($(1)_WORK)/checks/gds.txt $$($(1)_WORK)/checks/arcs.txt \
    $$($(1)_WORK)/checks/abstract.txt \
    $(if $(filter burrow_fmc,$(1)),$$($(1)_WORK)/checks/tracks.txt $$($(1)_WORK)/checks/trial_route.txt)

# The routed database is taken as it stands. Its digest, not its date, decides
# whether the views are written again.
$$($(1)_WORK)/inputs.sum: FORCE $$(call handoff_partition_libs,$(1))
	@test -f $$($(1)_FINAL).odb || { echo "handoff: $(1) is not routed; make LEVEL=$(1) finish builds it"; exit 1; }
	$$(call stamp,$$(addprefix $$($(1)_FINAL),.odb .def .v .pg.v .gds $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef)) \
	    flow/views.tcl flow/handoff_lef.py $(foreach mode,func shift,constraints/$(1).$(mode).sdc) \
	    $$(call handoff_partition_libs,$(1)))

# timing models and abstract, one session a corner
$$($(1)_WORK)/$(1)_%.lib: $$($(1)_WORK)/inputs.sum
	@mkdir -p $$(@D)/logs
	LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) VIEW_DIR=$$(@D) VIEW_STAGE=final CORNER=$$* \
	    EXTRA_LEFS= EXTRA_LIBS_SS= EXTRA_LIBS_TT= EXTRA_LIBS_FF= \
	    $(if $(filter burrow_fmc,$(1)),EXTRA_LIBS_$$*=$(HANDOFF)/fmc_slice/fmc_slice_$$*.lib) \
	    $$(call handoff_measure,$(1)_views_$$*) $$(LAYOUT) flow/views.tcl > $$(@D)/logs/views_$$*.log 2>&1 \
	    || { tail -20 $$(@D)/logs/views_$$*.log; exit 1; }
	$$(CHECK_LAYOUT_LOG) $$(@D)/logs/views_$$*.log
$$($(1)_WORK)/$(1).lef: $$($(1)_WORK)/$(1)_SS.lib
	@test -f $$@

$$($(1)_OUT)/$(1).lef: $$($(1)_WORK)/$(1).lef
	@mkdir -p $$(@D)
	$(if $(filter burrow_fmc,$(1)),python3 flow/handoff_lef.py $$< --def $$($(1)_FINAL).def --tech $$(HANDOFF_TECH_LEF) \
	    --layer $(HANDOFF_RESERVED_LAYER) --every $(HANDOFF_RESERVED_EVERY) -o $$@,cp $$< $$@)

$$($(1)_OUT)/$(1)_%.lib: $$($(1)_WORK)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
$$($(1)_OUT)/$(1)_%.spef: $$($(1)_WORK)/inputs.sum
	@mkdir -p $$(@D)
	cp $$($(1)_FINAL)_$$*.spef $$@
$$($(1)_OUT)/$(1).odb $$($(1)_OUT)/$(1).def $$($(1)_OUT)/$(1).v $$($(1)_OUT)/$(1).pg.v $$($(1)_OUT)/$(1).gds: \
    $$($(1)_OUT)/$(1)%: $$($(1)_WORK)/inputs.sum
	@mkdir -p $$(@D)
	cp $$($(1)_FINAL)$$* $$@

# read-backs
$$($(1)_WORK)/checks/views_layout.txt: $$($(1)_VIEWS)
	@mkdir -p $$(@D)
	if { LEVEL=$(1) VIEW_LEF=$$($(1)_OUT)/$(1).lef VIEW_LIBS="$$(filter %.lib,$$^)" VIEW_CORNERS="$(HANDOFF_CORNERS)" \
	    TECH_LEF=$$(HANDOFF_TECH_LEF) SUPPLY_LAYER=$$(handoff_supply_$(1)) \
	    $$(LAYOUT) scripts/read_views.tcl > $$(@:.txt=.log) 2>&1 \
	    && $$(call check_messages,$$(@:.txt=.log)) --require '^(lef|liberty|read_views): '; $$(call handoff_judge,$$(@:.txt=.log))

$$($(1)_WORK)/checks/views_timer.txt: $$($(1)_VIEWS)
	@mkdir -p $$(@D)
	if { LEVEL=$(1) VIEW_LIBS="$$(filter %.lib,$$^)" VIEW_CORNERS="$(HANDOFF_CORNERS)" \
	    $$(HANDOFF_TIMER) scripts/read_views.tcl > $$(@:.txt=.log) 2>&1 \
	    && $$(call check_messages,$$(@:.txt=.log)) --require '^(liberty|read_views): '; $$(call handoff_judge,$$(@:.txt=.log))

# The routed database is read three times, each in a session of its own:
# as built, as handed off and as the hand-off DEF on the LEF views.
$$($(1)_WORK)/checks/database.txt: $$($(1)_OUT)/$(1).def $$($(1)_OUT)/$(1).odb \
    $(if $(filter burrow_fmc,$(1)),$(HANDOFF)/fmc_slice/fmc_slice.lef)
	@mkdir -p $$(@D)
	if { status=0; \
	    DATABASE=$$($(1)_FINAL).odb DATABASE_LEFS= \
	        $$(LAYOUT) scripts/read_database.tcl > $$(@:.txt=_source.log) 2>&1 || status=1; \
	    DATABASE=$$(word 2,$$^) DATABASE_LEFS= \
	        $$(LAYOUT) scripts/read_database.tcl > $$(@:.txt=_odb.log) 2>&1 || status=1; \
	    DATABASE=$$< DATABASE_LEFS="$$(call handoff_def_lefs,$(1))" \
	        $$(call handoff_measure,$(1)_database_def) $$(LAYOUT) scripts/read_database.tcl > $$(@:.txt=_def.log) 2>&1 || status=1; \
	    python3 scripts/compare_database.py --level $(1) \
	        --source $$(@:.txt=_source.log) --odb $$(@:.txt=_odb.log) --def $$(@:.txt=_def.log) \
	    && $$(call check_messages,$$(@:.txt=_source.log)) --require '^read_database: ' \
	    && $$(call check_messages,$$(@:.txt=_odb.log)) --require '^read_database: ' \
	    && $$(call check_messages,$$(@:.txt=_def.log)) --require '^read_database: ' \
	    && test $$$$status = 0; $$(call handoff_judge,$$(@:.txt=_def.log))

$$($(1)_WORK)/checks/netlist_pg.txt: $$($(1)_OUT)/$(1).pg.v $(if $(filter burrow_fmc,$(1)),$(HANDOFF)/fmc_slice/fmc_slice.lef) \
    $$(call handoff_partition_libs,$(1))
	@mkdir -p $$(@D)
	if { LEVEL=$(1) PG_NETLIST=$$< PG_DEF=$$($(1)_FINAL).def PG_LEFS="$$(call handoff_lefs,$(1))" \
	    PG_LIBS="$$(call handoff_libs,$(1),SS)" $$(LAYOUT) scripts/read_pg_netlist.tcl > $$(@:.txt=.log) 2>&1 \
	    && $$(call check_messages,$$(@:.txt=.log)) $$(LAYOUT_ALLOW_PHYSICAL) --require '^read_pg_netlist: '; $$(call handoff_judge,$$(@:.txt=.log))

$$($(1)_WORK)/checks/gds.txt: $$($(1)_OUT)/$(1).gds $$($(1)_OUT)/$(1).lef
	@mkdir -p $$(@D)
	if { python3 scripts/read_gds.py $$< --top $(1) --lef $$(word 2,$$^) --blackbox "$$$$(cat $(KIT_DIR)/macros.list)" \
	    $(if $(filter burrow_fmc,$(1)),--child fmc_slice=$(HANDOFF)/fmc_slice/fmc_slice.gds); $$(call handoff_judge)

# The chip's floorplan holds release 1.0.1's abstract, so the outline, every
# pin shape and each layer's blockages must stay as listed from it.
$$($(1)_WORK)/checks/abstract.txt: $$($(1)_OUT)/$(1).lef tests/cases/abstract/$(1).txt
	@mkdir -p $$(@D)
	if { python3 scripts/lef_abstract.py $$< --reference tests/cases/abstract/$(1).txt --label $(1); $$(call handoff_judge)

$$($(1)_WORK)/checks/tracks.txt: $$($(1)_OUT)/$(1).lef
	@mkdir -p $$(@D)
	if { python3 scripts/check_lef_tracks.py $$< --def $$($(1)_FINAL).def --tech $$(HANDOFF_TECH_LEF) \
	    --layer $(HANDOFF_RESERVED_LAYER); $$(call handoff_judge)

# A parent die routed with a wire on every reserved track over the abstract
$$($(1)_WORK)/checks/trial_route.txt: $$($(1)_OUT)/$(1).lef $$($(1)_OUT)/$(1)_SS.lib scripts/trial_route.tcl
	@mkdir -p $$(@D) $$($(1)_WORK)/trial
	if { $$(call handoff_trial_route,$(1),$$<,$$(@:.txt=.log),$$($(1)_WORK)/trial); $$(call handoff_judge,$$(@:.txt=.log))

# Liberty against the routed level's own timing, at SS and FF
$$($(1)_WORK)/arcs/routed_%.txt: $$($(1)_OUT)/$(1).v $$($(1)_OUT)/$(1)_%.spef $$(call handoff_partition_libs,$(1))
	$$(call handoff_arcs,$(1),routed)
$$($(1)_WORK)/arcs/model_%.txt: $$($(1)_OUT)/$(1)_%.lib
	$$(call handoff_arcs,$(1),model)
$$($(1)_WORK)/checks/arcs.txt: $(foreach kind,routed model,$(foreach corner,SS FF,$$($(1)_WORK)/arcs/$(kind)_$(corner).txt))
	@mkdir -p $$(@D)
	if { python3 scripts/compare_arcs.py --level $(1) $$^; $$(call handoff_judge)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Constraints that stand alone. The committed SDC counts its port budgets from
# a reference register that sign-off's procedure picks on the corner loaded,
# and the pick can differ between corners, so the timer writes the SDC as it
# holds it once a corner. The hand-off SDC is then timed on the same netlist,
# SPEF and corner, and held against the committed one's slacks and counts.
# $(1): level, $(2): mode; the corner is the target's stem
define handoff_sdc
$$($(1)_WORK)/sdc/$(1).$(2).%.sdc: $$($(1)_OUT)/$(1).v $$($(1)_OUT)/$(1)_%.spef constraints/$(1).$(call handoff_sdc_source,$(2)).sdc \
    $$(call handoff_partition_libs,$(1))
	@mkdir -p $$(@D)
	CORE_PERIOD_PS=$(handoff_period_$(2)) LEVEL=$(1) CORNER=$$* NETLIST_LIBS="$$(call handoff_libs,$(1),$$*)" NETLIST=$$< NETLIST_SPEF=$$(word 2,$$^) \
	    NETLIST_SDC=constraints/$(1).$(call handoff_sdc_source,$(2)).sdc PHYSICAL_CELLS="$(HANDOFF_PHYSICAL)" \
	    NETLIST_UNTIMED_OK=$(if $(filter shift,$(2)),1,0) NETLIST_WRITE_SDC=$$@ NETLIST_PORTS=$$(@:.sdc=.ports) \
	    $$(call handoff_measure,$(1)_sdc_$(2)_$$*_committed) $$(HANDOFF_TIMER) scripts/read_netlist.tcl > $$(@:.sdc=.log) 2>&1 \
	    || { tail -20 $$(@:.sdc=.log); exit 1; }
	$$(call check_messages,$$(@:.sdc=.log)) $$(HANDOFF_TIMER_ALLOW) --require '^read_netlist: '

$$($(1)_OUT)/$(1).$(2).%.sdc: $$($(1)_WORK)/sdc/$(1).$(2).%.sdc
	@mkdir -p $$(@D)
	python3 scripts/handoff_sdc.py $$< --level $(1) --mode $(2) --corner $$* -o $$@

$$($(1)_WORK)/checks/sdc_$(2)_%.txt: $$($(1)_OUT)/$(1).$(2).%.sdc $$($(1)_OUT)/$(1).v $$($(1)_OUT)/$(1)_%.spef \
    $$(call handoff_partition_libs,$(1))
	@mkdir -p $$(@D)
	if { status=0; \
	    CORE_PERIOD_PS=$(handoff_period_$(2)) LEVEL=$(1) CORNER=$$* NETLIST_LIBS="$$(call handoff_libs,$(1),$$*)" NETLIST=$$(word 2,$$^) \
	        NETLIST_SPEF=$$(word 3,$$^) NETLIST_SDC=$$< PHYSICAL_CELLS="$(HANDOFF_PHYSICAL)" \
	        NETLIST_UNTIMED_OK=$(if $(filter shift,$(2)),1,0) NETLIST_PORTS=$$(@:.txt=.ports) NETLIST_WRITE_SDC=$$(@:.txt=.sdc) \
	        $$(call handoff_measure,$(1)_sdc_$(2)_$$*_handoff) $$(HANDOFF_TIMER) scripts/read_netlist.tcl \
	        > $$(@:.txt=.log) 2>&1 || status=1; \
	    python3 scripts/compare_sdc.py --sdc $$< --handoff $$(@:.txt=.log) $$(@:.txt=.ports) $$(@:.txt=.sdc) \
	        --committed $$(addprefix $$($(1)_WORK)/sdc/$(1).$(2).$$*,.log .ports .sdc) \
	    && $$(call check_messages,$$(@:.txt=.log)) $$(HANDOFF_TIMER_ALLOW) --require '^read_netlist: ' \
	    && test $$$$status = 0; $$(call handoff_judge,$$(@:.txt=.log))
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# Files and verdicts left from an earlier hand-off, such as an SDC or a check
# of another name, are removed.
HANDOFF_KEEP = $(foreach level,$(HANDOFF_LEVELS),$($(level)_VIEWS) $($(level)_COPIES) $($(level)_SDC) $($(level)_CHECKS))
$(HANDOFF)/MANIFEST: $(HANDOFF_KEEP) FORCE
	rm -f $(filter-out $(HANDOFF_KEEP),$(wildcard $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/* $(HANDOFF_WORK)/$(level)/checks/*.txt)))
	python3 scripts/handoff_manifest.py --build $(BUILD) --handoff $(HANDOFF) --work $(HANDOFF_WORK) \
	    --levels "$(HANDOFF_LEVELS)" -o $@
	cat $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(level)/checks/arcs.txt)
	@failed=$$(grep -l '^verdict: FAIL' $(foreach level,$(HANDOFF_LEVELS),$($(level)_CHECKS)) || true); \
	if [ -n "$$failed" ]; then for check in $$failed; do echo "handoff: failed $$check"; cat $$check; done; \
	    rm -f $$failed; exit 1; fi

# The same trial over the layout tool's own abstract, whose M7 is closed
# whole, must fail. It is not part of the hand-off.
.PHONY: trial-route-plain
trial-route-plain: $(HANDOFF_WORK)/burrow_fmc/burrow_fmc.lef $(HANDOFF)/burrow_fmc/burrow_fmc_SS.lib
	@mkdir -p $(HANDOFF_WORK)/burrow_fmc/trial_plain
	$(call handoff_trial_route,burrow_fmc,$<,$(HANDOFF_WORK)/burrow_fmc/trial_plain/trial_route.log,$(HANDOFF_WORK)/burrow_fmc/trial_plain) \
	    || { tail -8 $(HANDOFF_WORK)/burrow_fmc/trial_plain/trial_route.log; exit 1; }
