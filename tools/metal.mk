# Tool commands of the metal change of the top. They stand apart from
# tools.mk and hooks/, which the flow's stages digest, so that a change here
# redoes no stage.

# laypnr's own steps and options for flow/metal_change.tcl
METAL_HOOKS := $(CURDIR)/tools/metal

# The metal change's netlist against the RTL, at the top with the partitions
# as black boxes. The base's synthesis stages guide eqcheck where they exist;
# it proves the top without them too.
# $(1): netlist, $(2): real path of the work folder, $(3): RTL files, $(4): stages folder
define prove_metal_change
	rm -rf $(2) && mkdir -p $(2)/in/stages
	gatesyn ref --top burrow_fmc $(addprefix --lib ,$(EQUIV_LIBS)) --blackbox fmc_slice --remove-port scan_out \
	    --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(3) > $(2)/ref.log 2>&1
	python3 scripts/drop_port.py $(1) $(2)/in/net.v --top burrow_fmc --port scan_out
	if [ -d $(4) ]; then cp -r $(4)/. $(2)/in/stages; fi
	python3 tools/equiv_job.py --top burrow_fmc --clock clk --clock ring_clk --constant scan_en=0 \
	    --budget $(EQUIV_BUDGET_S) --threads $(THREADS) $(EQUIV_LIBS) > $(2)/job.yaml
	cd $(2) && /usr/bin/time -f 'equivalence %e s %M KB' eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -E 'Verdict|^equivalence' run.log || true; \
	    if [ $$status -ne 0 ]; then echo "equivalence: eqcheck ended with $$status, see $(2)/run.log"; exit 1; fi
endef
