# make signoff: both levels rebuilt to GDS, sign-off run whole on each, and
# the project's own checks. Every step runs, each prints one line, and the
# target fails if any step did.

SIGNOFF_LEVELS := fmc_slice burrow_fmc
# Each level is signed off at both speed grades, on the same layout: the
# 1.0 GHz grade (the sign-off of record) and the 1.1 GHz grade.
SIGNOFF_CONFIGS := fmc_slice burrow_fmc fmc_slice_1100 burrow_fmc_1100
SIGNOFF_MAKEFILE := $(firstword $(MAKEFILE_LIST))
SIGNOFF_OUT := $(BUILD)/signoff-full
OWN_OUT := $(BUILD)/own-checks
PARTITION_INSTANCES := u_slice0 u_slice1 u_slice2 u_slice3

# The flow's target that takes a level to its GDS and final netlist.
FINAL_TARGET ?= finish

# A fresh run starts from no build at all, as a clean checkout does.
SIGNOFF_FRESH ?= 1

# Own checks read the final netlists. OWN_STAGE=place reads the placed ones,
# with estimated parasitics and ideal clocks, while no routed level exists.
OWN_STAGE ?= final
ifeq ($(OWN_STAGE),place)
own_netlist = $(BUILD)/$(1)/place.v
FLAT_CLOCKS := ideal
else
own_netlist = $(BUILD)/$(1)/final/$(1).v
FLAT_CLOCKS := propagated
endif

# Flat timing of routed levels reads sign-off's own export and extraction, so
# that its slack compares with each level's. FLAT_SOURCE=flow reads the
# flow's final netlists and SPEF instead, before a sign-off run.
FLAT_SOURCE ?= signoff
ifeq ($(OWN_STAGE),place)
flat_netlist = $(BUILD)/$(1)/place.v
flat_spef = $(OWN_OUT)/flat/$(1).place.spef
else ifeq ($(FLAT_SOURCE),flow)
flat_netlist = $(BUILD)/$(1)/final/$(1).v
flat_spef = $(BUILD)/$(1)/final/$(1)_$(2).spef
else
flat_netlist = $(SIGNOFF_OUT)/$(1)/layout/final.v
flat_spef = $(SIGNOFF_OUT)/$(1)/parasitics/$(2).spef
endif

FLAT_CORNERS := SS FF
FLAT_MODES := func shift
# Flat timing of the 1.0 GHz grade runs in both modes, and of the 1.1 GHz
# grade in the functional mode alone, since shift does not depend on the
# grade. The 1.0 GHz sessions keep their folders (CORNER.MODE, which make
# hold-margin reads); the 1.1 GHz ones go to 1100.CORNER.MODE.
FLAT_GRADE_MODES := 1000:func 1000:shift 1100:func
FLAT_PIN_SLACK ?= 0
MACRO_MODEL := tb/models/fakeram_256x64.sv

.PHONY: compare-gds-base signoff own-checks flat-timing scan-shift four-state slvt-share check-disk $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))

# estimated parasitics of a placed level
$(OWN_OUT)/flat/%.place.spef: $(BUILD)/%/place.def
	@mkdir -p $(@D)
	KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) FLAT_STEP=estimate FLAT_CORNER=SS FLAT_DEF=$< FLAT_SPEF=$@ \
	    EXTRA_LEFS="$(if $(filter burrow_fmc,$*),$(BUILD)/fmc_slice/views/fmc_slice.lef)" \
	    openroad -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(@D)/$*.estimate.log 2>&1 \
	    || { tail -5 $(@D)/$*.estimate.log; exit 1; }

# flat timing, one session for each grade, corner and mode, all side by side
flat-timing: $(if $(filter place,$(OWN_STAGE)),$(OWN_OUT)/flat/fmc_slice.place.spef $(OWN_OUT)/flat/burrow_fmc.place.spef)
	@for corner in $(FLAT_CORNERS); do \
	  for entry in $(FLAT_GRADE_MODES); do \
	    grade=$${entry%%:*}; mode=$${entry#*:}; \
	    out=$(OWN_OUT)/flat/$$(test $$grade = 1000 || echo $$grade.)$$corner.$$mode; rm -rf $$out; mkdir -p $$out; \
	    CORE_PERIOD_PS=$(grade_period) \
	    KIT_DIR=$(KIT_DIR) FLAT_TOP=burrow_fmc FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_OUT=$$out \
	    FLAT_SDC=constraints/burrow_fmc.$$mode.sdc FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_PIN_SLACK=$(FLAT_PIN_SLACK) \
	    FLAT_PARTITIONS="$(PARTITION_INSTANCES)" \
	    FLAT_PARTITION_NETLIST=$(call flat_netlist,fmc_slice) FLAT_TOP_NETLIST=$(call flat_netlist,burrow_fmc) \
	    FLAT_PARTITION_SPEF=$(call flat_spef,fmc_slice,$$corner) FLAT_TOP_SPEF=$(call flat_spef,burrow_fmc,$$corner) \
	    sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > $$out/sta.log 2>&1 & \
	  done; \
	done; \
	wait; \
	failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  for entry in $(FLAT_GRADE_MODES); do \
	    grade=$${entry%%:*}; mode=$${entry#*:}; \
	    out=$(OWN_OUT)/flat/$$(test $$grade = 1000 || echo $$grade.)$$corner.$$mode; \
	    grep '^flat: \(pass\|FAIL\)' $$out/sta.log | sed "s/^flat: \([a-zA-Z]*\) /flat: \1 $$grade MHz /" \
	        || { echo "flat: FAIL $$grade MHz $$corner $$mode, no result in $$out/sta.log"; failed=1; }; \
	    grep -q '^flat: pass' $$out/sta.log || failed=1; \
	  done; \
	done; \
	exit $$failed

# scan shift through every chain, the partition alone and then the top
scan-shift:
	python3 scripts/scan_shift_sim.py --top fmc_slice --netlist $(call own_netlist,fmc_slice) \
	    --chains $(BUILD)/fmc_slice/reports/scan_chains.rpt --model $(MACRO_MODEL) \
	    --clock clk --high scan_en --high rst_n --work $(OWN_OUT)/scan/fmc_slice
	python3 scripts/scan_shift_sim.py --top burrow_fmc --netlist $(call own_netlist,burrow_fmc) \
	    --chains $(BUILD)/burrow_fmc/reports/scan_chains.rpt \
	    --partition fmc_slice --partition-netlist $(call own_netlist,fmc_slice) \
	    --partition-chains $(BUILD)/fmc_slice/reports/scan_chains.rpt --model $(MACRO_MODEL) \
	    --clock clk --clock ring_clk --high scan_en --high test_mode --high rst_n --high ring_rst_n \
	    --work $(OWN_OUT)/scan/burrow_fmc

# no unknown valid or ready after reset, on the RTL and on the netlists
four-state:
	python3 scripts/four_state_sim.py --work $(OWN_OUT)/four_state/rtl
	python3 scripts/four_state_sim.py --netlist $(call own_netlist,fmc_slice) --netlist $(call own_netlist,burrow_fmc) \
	    --model $(MACRO_MODEL) --work $(OWN_OUT)/four_state/netlist

# SLVT share of each level
# Filler, decap and tap cells carry no logic and are nearly all LVT, so they
# are taken out before counting, which only raises the share.
PHYSICAL_ONLY := ^ *(DECAP|FILLER|TAPCELL)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ +[^ ]+ +\(\); *$$
slvt-share:
	@mkdir -p $(OWN_OUT)
	@failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  grep -vE '$(PHYSICAL_ONLY)' $(call own_netlist,$$level) > $(OWN_OUT)/slvt.$$level.v || failed=1; \
	  python3 scripts/count_cells.py --level $$level $(OWN_OUT)/slvt.$$level.v > $(OWN_OUT)/slvt.$$level.txt 2>&1 || failed=1; \
	  echo "slvt $$level $$(grep -h '^cells \|^slvt_cells\|count_cells' $(OWN_OUT)/slvt.$$level.txt | tr '\n' ' ')"; \
	done; \
	exit $$failed

own-checks: flat-timing scan-shift four-state slvt-share

# sign-off, one level at a time; SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_FLAGS ?=
$(addprefix signoff-run-,$(SIGNOFF_CONFIGS)): signoff-run-%:
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$* > $(SIGNOFF_OUT)/$*.log 2>&1; \
	    verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_OUT)/$*.log | tail -1); \
	    echo "$* $${verdict:-no verdict}"; case "$$verdict" in "SIGNOFF PASS"|"SIGNOFF PASS $*:"*) ;; *) exit 1;; esac

# The steps, in order. A step's log is OWN_OUT/logs/STEP.log.
SIGNOFF_STEPS ?= \
    check-disk build-fmc_slice build-burrow_fmc \
    signoff-run-fmc_slice signoff-run-burrow_fmc signoff-run-fmc_slice_1100 signoff-run-burrow_fmc_1100 \
    flat-timing scan-shift four-state slvt-share \
    check-floorplan check-top-floorplan check-top-tracks check-macros throughput mutant-proofs handoff view-arcs view-grades sdc-compare \
    hold-cells clock-report spare-clocks cell-kinds power-groups check-spares bench-long bench-ports

# A release made in metal alone (flow/base.mk) puts build-metal in place of
# the two builds and adds compare-gds-base and check-partition-base.
compare-gds-base:
	$(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory compare-gds \
	    BASE_GDS=$(BASE_OUT)/burrow_fmc/final/burrow_fmc.gds NEW_GDS=$(BUILD)/burrow_fmc/final/burrow_fmc.gds

# Room on the build disk for both levels' layouts, the four sign-off runs
# and the own checks before anything starts. Release 1.4's make signoff left
# 3.2 GB in its two sign-off runs (1.1 GB partition, 2.1 GB top) and 9 GB in
# all; four runs take about 6.4 GB, and the bound leaves twice the whole.
SIGNOFF_DISK_GB ?= 24
check-disk:
	@mkdir -p $(BUILD)/
	@free=$$(df -P -k $(BUILD)/ | awk 'NR == 2 { print int($$4 / 1048576) }'); \
	case "$$free" in ''|*[!0-9]*) echo "disk: FAIL no free space read for $(BUILD)"; exit 1;; esac; \
	if [ $$free -lt $(SIGNOFF_DISK_GB) ]; then echo "disk: FAIL $$free GB free under $(BUILD), $(SIGNOFF_DISK_GB) GB needed"; exit 1; fi; \
	echo "disk: $$free GB free under $(BUILD), $(SIGNOFF_DISK_GB) GB needed"

build-fmc_slice build-burrow_fmc: build-%:
	$(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory LEVEL=$* $(FINAL_TARGET)

signoff:
ifeq ($(SIGNOFF_FRESH),1)
	rm -rf $(KIT_DIR) $(foreach level,$(SIGNOFF_LEVELS),$(BUILD)/$(level)) $(SIGNOFF_OUT) $(OWN_OUT) $(BENCH_BUILD) \
	    $(BASE_BUILD) $(CHANGE_SYNTH_DIR)
endif
	@mkdir -p $(OWN_OUT)/logs $(SIGNOFF_OUT)
	@rm -f $(OWN_OUT)/summary
	@for step in $(SIGNOFF_STEPS); do \
	  log=$(OWN_OUT)/logs/$$step.log; \
	  level=$$(case $$step in check-floorplan) echo fmc_slice;; *) echo burrow_fmc;; esac); \
	  if $(MAKE) -f $(SIGNOFF_MAKEFILE) --no-print-directory LEVEL=$$level $$step > $$log 2>&1; then verdict=pass; else verdict=FAIL; fi; \
	  printf '%-24s %-5s %s\n' "$$step" "$$verdict" "$$(grep -v '^make.*\*\*\* \[' $$log | tail -1 | cut -c1-100)" \
	      | tee -a $(OWN_OUT)/summary; \
	done
	@! grep -q ' FAIL ' $(OWN_OUT)/summary
