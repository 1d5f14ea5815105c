# Evidence for the sign-off command's surviving top mutants, each on its own
# unit: a proof that the mutated reset synchronizer equals the original at its
# ports, and a testbench that runs the write-back path beside its mutated copy.
# A patch named *.control.* is another mutation, which must fail the same check.

MUTANT_BUILD ?= build/mutants
MUTANT_TIMEOUT ?= 900
MUTANT_PATCHES := $(basename $(notdir $(wildcard tests/mutants/*.patch)))

# files of each check, and the units that get a mutated copy
writeback_FILES := tb/models/ICGx1_ASAP7_75t_L.sv rtl/fmc_clock_gate.sv rtl/desc_queue.sv rtl/desc_writeback.sv
writeback_UNITS := desc_queue desc_writeback
# seed:flushes, one run each
writeback_RUNS := 1:0 2:1

mutant_check = $(firstword $(subst ., ,$(1)))
mutant_target = $(shell sed -n 's|^--- a/||p' tests/mutants/$(1).patch)
mutant_space := $(subst ,, )
mutant_names = $(subst $(mutant_space),|,$(strip $(1)))

.PHONY: mutant-proofs
mutant-proofs: $(MUTANT_PATCHES:%=$(MUTANT_BUILD)/%.log)

define mutant_patch
	rm -rf $(MUTANT_BUILD)/$(1) && mkdir -p $(MUTANT_BUILD)/$(1)
	patch -s -o - $(call mutant_target,$(1)) tests/mutants/$(1).patch > $(MUTANT_BUILD)/$(1)/patched.sv
endef

# The mutated file and the units above it take a _mutant suffix, so both
# copies stand in one design.
define mutant_copy
	$(call mutant_patch,$(1))
	cat $(MUTANT_BUILD)/$(1)/patched.sv $(filter-out $(call mutant_target,$(1)),$($(call mutant_check,$(1))_UNITS:%=rtl/%.sv)) \
	  | sed -E 's/\b($(call mutant_names,$($(call mutant_check,$(1))_UNITS)))\b/\1_mutant/g' > $(MUTANT_BUILD)/$(1)/mutant.sv
	@test $$(grep -c '^module [a-z_]*_mutant ' $(MUTANT_BUILD)/$(1)/mutant.sv) -eq $(words $($(call mutant_check,$(1))_UNITS)) \
	  || { echo "$(1): the mutated copy does not hold every unit"; exit 1; }
endef

# The equivalence checker refuses a path through a link, so it gets the real
# path of the build folder. Only an answer counts: the mutant must be proved
# equal (0), and the control proved different (1).
MUTANT_REAL = $(shell mkdir -p $(MUTANT_BUILD) && realpath $(MUTANT_BUILD))

$(MUTANT_BUILD)/reset_sync.%.log: tests/mutants/reset_sync.%.patch rtl/fmc_reset_sync.sv
	$(call mutant_patch,reset_sync.$*)
	$(call prove_unit_equivalence,fmc_reset_sync,$(CURDIR)/rtl/fmc_reset_sync.sv,$(MUTANT_REAL)/reset_sync.$*/patched.sv,$(MUTANT_REAL)/reset_sync.$*/proof)
	@status=$$(cat $(MUTANT_BUILD)/reset_sync.$*/proof/status); echo "reset_sync.$*: exit $$status"; \
	case $* in \
	  control) test "$$status" = 1 || { echo "reset_sync.$*: the control was not refuted"; exit 1; } ;; \
	  *) test "$$status" = 0 || { echo "reset_sync.$*: the proof did not pass"; exit 1; } ;; \
	esac
	cp $(MUTANT_BUILD)/reset_sync.$*/proof/run.log $@

# Every run must end with WRITEBACK PASS, and for the control some run must
# end with WRITEBACK FAIL.
$(MUTANT_BUILD)/writeback.%.log: tests/mutants/writeback.%.patch tests/mutants/writeback_tb.sv $(writeback_FILES)
	$(call mutant_copy,writeback.$*)
	$(SIMULATOR_BUILD) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_JOBS) \
	  --top-module writeback_tb --Mdir $(MUTANT_BUILD)/writeback.$*/obj -o bench \
	  $(writeback_FILES) $(MUTANT_BUILD)/writeback.$*/mutant.sv tests/mutants/writeback_tb.sv \
	  > $(MUTANT_BUILD)/writeback.$*/build.log 2>&1 || { tail -20 $(MUTANT_BUILD)/writeback.$*/build.log; exit 1; }
	@rm -f $(MUTANT_BUILD)/writeback.$*/runs.log; \
	for run in $(writeback_RUNS); do \
	  timeout $(MUTANT_TIMEOUT) $(MUTANT_BUILD)/writeback.$*/obj/bench +seed=$${run%:*} +flushes=$${run#*:} \
	    >> $(MUTANT_BUILD)/writeback.$*/runs.log 2>&1; \
	  echo "exit $$? after seed $${run%:*}, flushes $${run#*:}" >> $(MUTANT_BUILD)/writeback.$*/runs.log; \
	done
	@grep -h '^writeback:\|^WRITEBACK\|^ERROR' $(MUTANT_BUILD)/writeback.$*/runs.log | head -12 | sed 's/^/writeback.$*: /'
	@case $* in \
	  control) grep -q '^WRITEBACK FAIL' $(MUTANT_BUILD)/writeback.$*/runs.log \
	      || { echo "writeback.$*: the control was not caught"; exit 1; } ;; \
	  *) test "$$(grep -c '^WRITEBACK PASS$$' $(MUTANT_BUILD)/writeback.$*/runs.log)" -eq $(words $(writeback_RUNS)) \
	       && test "$$(grep -c '^exit 0 after' $(MUTANT_BUILD)/writeback.$*/runs.log)" -eq $(words $(writeback_RUNS)) \
	      || { echo "writeback.$*: a run did not pass"; exit 1; } ;; \
	esac
	cp $(MUTANT_BUILD)/writeback.$*/runs.log $@
