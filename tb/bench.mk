# Top-level testbench: `make bench` runs every run of design.json and the
# runs that watch a partition's ports, `make bench-ports` the latter alone,
# `make bench-long` the long runs, `make throughput` the workload with the
# descriptor port monitor.

BENCH_BUILD ?= build/tb
BENCH_JOBS ?= 4
BENCH_PERIOD_NS ?= 1.0

# design.json, once present, names the RTL and the runs; until then the defaults below stand
BENCH_RTL := $(shell test -f design.json && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(BENCH_RTL)),)
BENCH_RTL := rtl/fmc_pkg.sv $(filter-out rtl/fmc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
BENCH_SOURCES := $(sort $(wildcard tb/models/*.sv)) tb/fmc_ref_model.sv tb/burrow_fmc_tb.sv

BENCH_DEFAULT_RUNS := \
  "+test=workload +seed=1" \
  "+test=mask_only +seed=2" \
  "+test=min_tiles +seed=13" \
  "+test=backpressure +seed=3" \
  "+test=hazards +seed=4" \
  "+test=drops +seed=5" \
  "+test=open_limit +seed=6" \
  "+test=ecc +seed=7" \
  "+test=flush +seed=8" \
  "+test=resets +seed=9" \
  "+test=reset_sweep +seed=10" \
  "+test=cases +seed=12"
BENCH_RUNS := $(shell test -f design.json && python3 -c 'import json; b = json.load(open("design.json")).get("bench") or {}; print(" ".join(chr(34) + p + chr(34) for p in b.get("plusargs", [])))')
ifeq ($(strip $(BENCH_RUNS)),)
BENCH_RUNS := $(BENCH_DEFAULT_RUNS)
endif

SIMULATOR_BUILD ?= verilator
BENCH_VERILATOR := $(SIMULATOR_BUILD) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -j $(BENCH_JOBS) --top-module burrow_fmc_tb

$(BENCH_BUILD)/main/bench: $(BENCH_RTL) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_BUILD)
	$(BENCH_VERILATOR) --Mdir $(BENCH_BUILD)/main -o bench $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_BUILD)/build.log 2>&1 \
	  || (tail -40 $(BENCH_BUILD)/build.log; exit 1)

$(BENCH_BUILD)/monitor/bench: $(BENCH_RTL) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_BUILD)
	$(BENCH_VERILATOR) +define+DESC_MONITOR --Mdir $(BENCH_BUILD)/monitor -o bench $(BENCH_RTL) $(BENCH_SOURCES) \
	  > $(BENCH_BUILD)/build_monitor.log 2>&1 || (tail -40 $(BENCH_BUILD)/build_monitor.log; exit 1)

$(BENCH_BUILD)/ports/bench: $(BENCH_RTL) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_BUILD)
	$(BENCH_VERILATOR) +define+SLICE_PORTS --Mdir $(BENCH_BUILD)/ports -o bench $(BENCH_RTL) $(BENCH_SOURCES) \
	  > $(BENCH_BUILD)/build_ports.log 2>&1 || (tail -40 $(BENCH_BUILD)/build_ports.log; exit 1)

# Runs that watch slice 0's partition ports. The sign-off bench may not reach
# into the design, so they stay out of design.json and run from a build of
# their own.
BENCH_PORT_RUNS := "+test=flush_edge +seed=15"

# A run passes when its last line before the simulator's own report is BENCH PASS.
.PHONY: bench
bench: $(if $(strip $(BENCH_RUNS)),$(BENCH_BUILD)/main/bench) $(if $(strip $(BENCH_PORT_RUNS)),$(BENCH_BUILD)/ports/bench)
	@set +e; failed=0; \
	one() { \
	  name=$$(echo "$$2" | sed 's/+//g; s/ /,/g'); \
	  log=$(BENCH_BUILD)/run.$$name.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_BUILD)/$$1/bench $$2 +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
	  verdict=$$(grep -v '^- ' $$log | grep -v '^FIGURE' | tail -1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    printf '%-40s pass %6.2f s  %s\n' "$$name" "$$seconds" "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    printf '%-40s FAIL %6.2f s  %s\n' "$$name" "$$seconds" "$$(grep -m1 'ERROR\|%Error' $$log)"; \
	    failed=1; \
	  fi; \
	}; \
	for run in $(BENCH_RUNS); do one main "$$run"; done; \
	for run in $(BENCH_PORT_RUNS); do one ports "$$run"; done; \
	exit $$failed

# Runs too long for the sign-off command's bench budget, each with the
# same verdict rule as bench.
BENCH_LONG_RUNS := "+test=ecc_saturation +seed=14"

.PHONY: bench-ports
bench-ports:
	@$(MAKE) --no-print-directory bench BENCH_RUNS=

.PHONY: bench-long
bench-long:
	@$(MAKE) --no-print-directory bench BENCH_RUNS='$(BENCH_LONG_RUNS)' BENCH_PORT_RUNS=

.PHONY: throughput throughput-check
throughput: $(BENCH_BUILD)/monitor/bench
	$(BENCH_BUILD)/monitor/bench +test=workload +seed=1 +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/throughput.log 2>&1; true
	@$(MAKE) --no-print-directory throughput-check THROUGHPUT_LOG=$(BENCH_BUILD)/throughput.log

# The seven-cycle bound holds for every slice's updates while it runs alone;
# under contention from all four slices only the worst and the histogram are shown.
THROUGHPUT_LOG ?= $(BENCH_BUILD)/throughput.log
throughput-check:
	@grep '^FIGURE\|^HISTOGRAM' $(THROUGHPUT_LOG) || true
	@awk '$$1 != "FIGURE" { next } \
	      $$3 !~ /^[0-9]+(\.[0-9]+)?$$/ { print "throughput: unreadable figure: " $$0; bad = 1; next } \
	      $$2 == "cycles_per_sector" { seen[$$2] = 1; if ($$3 > 3.0) bad = 1 } \
	      $$2 == "desc_update_cycles" || $$2 ~ /^desc_update_cycles_alone_slice[0-3]$$/ { seen[$$2] = 1; if ($$3 > 7) bad = 1 } \
	      $$2 ~ /^desc_update_cycles_all_four_slice[0-3]$$/ { seen[$$2] = 1 } \
	      END { count = 0; for (name in seen) count++; \
	            if (count != 10 || bad) { print "throughput: bound missed or not measured"; exit 1 } }' \
	  $(THROUGHPUT_LOG)
	@grep -q '^BENCH PASS' $(THROUGHPUT_LOG) || (grep -m5 'ERROR' $(THROUGHPUT_LOG); exit 1)
	@awk '$$1 == "FIGURE" && $$2 == "cycles_per_sector" { \
	        f = 1000 / $(GRADE_PERIOD_1100); \
	        printf "throughput: %.1f GB/s at 1.0 GHz, %.1f GB/s at 1.1 GHz, four slices of 32 bytes a sector every %s cycles (slowest slice); one sector every 3 cycles gives %.1f and %.1f GB/s\n", \
	            128 / $$3, 128 / $$3 * f, $$3, 128 / 3, 128 / 3 * f }' $(THROUGHPUT_LOG)
