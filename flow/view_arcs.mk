# The top's hand-off Liberty against flat timing of the hand-off netlists and
# SPEF, with each partition's netlist and SPEF read under its instance.
# Differences over ARCS_LIMIT ps are listed with their sign in
# build/view-arcs/report_CORNER.txt.

VIEW_ARCS_OUT := $(BUILD)/view-arcs
VIEW_ARCS_CORNERS := SS FF
VIEW_ARCS_PARTITIONS := u_slice0 u_slice1 u_slice2 u_slice3
ARCS_LIMIT ?= 1.0
VIEW_ARCS_LIBERTY ?= $(HANDOFF)/burrow_fmc/burrow_fmc_$$corner.lib

# The view writer times the reset ports against their clock through the
# tree, where the SDC bounds them without clock latency, so flat timing
# leaves that bound out for the comparison.
VIEW_ARCS_UNCLOCKED := ^set_max_delay .*-ignore_clock_latency -from \$$reset_in$$

.PHONY: view-arcs
# Both speed grades: the 1.0 GHz grade's files keep their names, the 1.1 GHz
# grade's carry 1100_ ahead of the corner.
VIEW_ARCS_GRADES := 1000 1100
view-arcs: $(KIT_LISTS)
	@mkdir -p $(VIEW_ARCS_OUT)
	@failed=0; \
	for grade in $(VIEW_ARCS_GRADES); do \
	for corner in $(VIEW_ARCS_CORNERS); do \
	  tag=$$(test $$grade = 1000 || echo $${grade}_)$$corner; \
	  export CORE_PERIOD_PS=$(grade_period); \
	  export KIT_DIR=$(KIT_DIR) ARCS_LEVEL=burrow_fmc ARCS_CORNER=$$corner ARCS_LIMIT=$(ARCS_LIMIT) \
	      ARCS_LIBERTY=$(VIEW_ARCS_LIBERTY) ARCS_SDC=constraints/burrow_fmc.func.sdc; \
	  ARCS_SIDE=view ARCS_OUT=$(VIEW_ARCS_OUT)/view_$$tag.txt \
	  /usr/bin/time -f "view $$tag %e s %M KB" -a -o $(VIEW_ARCS_OUT)/times.log sta -no_init -no_splash -threads 4 -exit scripts/view_arcs.tcl \
	      > $(VIEW_ARCS_OUT)/view_$$tag.log 2>&1 || { grep -h '^view_arcs: ' $(VIEW_ARCS_OUT)/view_$$tag.log; failed=1; continue; }; \
	  ARCS_SIDE=flat ARCS_OUT=$(VIEW_ARCS_OUT)/flat_$$tag.txt ARCS_UNCLOCKED='$(VIEW_ARCS_UNCLOCKED)' \
	  ARCS_NETLIST=$(HANDOFF)/burrow_fmc/burrow_fmc.v ARCS_SPEF=$(HANDOFF)/burrow_fmc/burrow_fmc_$$corner.spef \
	  ARCS_PARTITION_NETLIST=$(HANDOFF)/fmc_slice/fmc_slice.v ARCS_PARTITION_SPEF=$(HANDOFF)/fmc_slice/fmc_slice_$$corner.spef \
	  ARCS_PARTITIONS="$(VIEW_ARCS_PARTITIONS)" ARCS_VIEW_VALUES=$(VIEW_ARCS_OUT)/view_$$tag.txt \
	  ARCS_REPORT=$(VIEW_ARCS_OUT)/report_$$tag.txt \
	  /usr/bin/time -f "flat $$tag %e s %M KB" -a -o $(VIEW_ARCS_OUT)/times.log sta -no_init -no_splash -threads 4 -exit scripts/view_arcs.tcl \
	      > $(VIEW_ARCS_OUT)/flat_$$tag.log 2>&1 || failed=1; \
	  grep -h '^view_arcs: ' $(VIEW_ARCS_OUT)/flat_$$tag.log | sed "s/^view_arcs: /view_arcs: $$grade MHz /" \
	      || { echo "view_arcs: FAIL $$grade MHz $$corner, no result in $(VIEW_ARCS_OUT)/flat_$$tag.log"; failed=1; }; \
	done; \
	done; \
	exit $$failed
