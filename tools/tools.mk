# Tool commands behind the Makefile's stages: gatesyn synthesizes, laypnr
# places and routes, eqcheck proves equivalence. tools/README.rst lists the
# versions and which tool runs each step.

# synthesis
# Reads LEVEL, RTL_FILES, RTL_PARAMS, BLACKBOXES, EXTRA_LIBS, EXTRA_LEFS, SDC,
# KIT_DIR, PLATFORM_DIR, OUT_DIR and THREADS from the environment.
SYNTHESIZE = gatesyn --run-record $(OUT_DIR)/synth/run.json tools/synth.tcl

# layout
# Each stage is one session on one Tcl script of flow/. Hooks in tools/hooks
# add steps that only this tool has.
LAYOUT = laypnr -no_init -no_splash -threads $(THREADS) -exit
export LAYOUT_HOOKS := $(CURDIR)/tools/hooks

# A stage fails on a constraint that matched nothing or a message of the
# tool's that names an error.
CHECK_LAYOUT_LOG = python3 tools/check_log.py

# equivalence
# eqcheck refuses paths through a link and inputs in its working folder, so
# it runs in the real build folder with its inputs one folder below.
EQUIV_LIBS = $(shell cat $(KIT_DIR)/cells_ss.lib.list) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
EQUIV_BUDGET_S = 1800

# $(1): level, $(2): netlist, $(3): real path of the work folder, $(4): RTL files
define prove_equivalence
	rm -rf $(3) && mkdir -p $(3)/in
	gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(3)/in/ref.findings -o $(3)/in/ref.v $(4) > $(3)/ref.log 2>&1
	python3 scripts/drop_port.py $(2) $(3)/in/net.v --top $(1) --port scan_out
	cp -r $(OUT_DIR)/synth/stages $(3)/in/stages
	python3 tools/equiv_job.py --top $(1) --clock clk --constant scan_en=0 \
	    --budget $(EQUIV_BUDGET_S) --threads $(THREADS) $(EQUIV_LIBS) > $(3)/job.yaml
	cd $(3) && $(call measure,equiv) eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -E 'Verdict|PASS|difference for' run.log || true; \
	    if [ $$status -ne 0 ]; then echo "equivalence: eqcheck ended with $$status, see $(3)/run.log"; exit 1; fi
endef

# A mutated copy of one unit, synthesized and proved against the unit's own
# RTL. The status file holds eqcheck's exit: 0 equal, 1 different, 2 no answer.
# $(1): unit, $(2): its RTL, $(3): the mutated copy, $(4): real path of the work folder
define prove_unit_equivalence
	rm -rf $(4) && mkdir -p $(4)/in
	gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) --findings $(4)/in/ref.findings \
	    -o $(4)/in/ref.v $(2) > $(4)/ref.log 2>&1
	gatesyn --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) --threads 1 --same-polarity --stages $(4)/in/stages \
	    -o $(4)/in/net.v $(3) > $(4)/synth.log 2>&1
	python3 tools/equiv_job.py --top $(1) --clock clk --budget 600 --threads 1 $(EQUIV_LIBS) > $(4)/job.yaml
	cd $(4) && { status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; echo $$status > status; }
	@grep -h 'Verdict' $(4)/run.log || true
endef

# simulation
# The testbench builds with Poppy's front end, which takes Verilator's options;
# sign-off builds the same bench in Verilator.
SIMULATOR_BUILD = poppy verilate

# hand-off read-backs
# The layout tool warns that fill, decap and tap cells have no timing model
# when it links a netlist with supply pins. Any other warning fails the read.
LAYOUT_ALLOW_PHYSICAL = --allow '^\[WARNING ORD-2011\] LEF master (FILLER|DECAP|TAPCELL)\w* has no liberty cell\.$$'
