# Tool set

SYNTH_EXE := gatesyn
LAYOUT_EXE := /usr/local/bin/laypnr
TOOL_VERSIONS := $(shell $(SYNTH_EXE) --version 2>&1 | head -1; $(LAYOUT_EXE) -version 2>&1 | head -1)

# Synthesize $(1) into the folder $(2), from the SDC $(3) and the RTL folder $(4).
# The log is kept whole, and its tail is shown when synthesis fails.
define synthesize
	@mkdir -p $(2)
	@echo "synthesis: $(1) into $(2)"
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(or $(SYNTH_EFFORT),medium) \
	    $(SYNTH_EXE) --run-record $(2)/run_record.json tools/synthesis.tcl $(1) $(2) $(3) $(4) \
	    > $(2)/synthesis.log 2>&1 || { tail -30 $(2)/synthesis.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(2)/synthesis.log
endef

# Run the stock flow of level $(1) in the folder $(2) on the netlist $(3) with the
# SDC $(4), for the make targets that follow. The netlist and SDC are put in
# place of the stock synthesis, which -o then keeps from running.
define layout_flow
	@mkdir -p $(2)/results
	cmp -s $(3) $(2)/results/1_2_yosys.v || cp $(3) $(2)/results/1_2_yosys.v
	cmp -s $(4) $(2)/results/1_2_yosys.sdc || cp $(4) $(2)/results/1_2_yosys.sdc
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	    OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) \
	    SYNTH_NETLIST_FILES=$(CURDIR)/$(3) \
	    WORK_HOME=$(CURDIR)/$(2) \
	    RESULTS_DIR=$(CURDIR)/$(2)/results LOG_DIR=$(CURDIR)/$(2)/logs \
	    REPORTS_DIR=$(CURDIR)/$(2)/reports OBJECTS_DIR=$(CURDIR)/$(2)/objects \
	    -o $(CURDIR)/$(2)/results/1_2_yosys.v -o $(CURDIR)/$(2)/results/1_2_yosys.sdc
endef

# Run the layout script $(1) on its own, with the environment $(2).
define layout_script
	$(2) $(LAYOUT_EXE) -no_init -threads $(THREADS) -exit $(1)
endef

# Synthesize the top into the folder $(1), from the SDC $(2), the RTL folder
# $(3) and the partition's timing view $(4), if there is one yet.
define synthesize_top
	@mkdir -p $(1)
	@echo "synthesis: tumut_eet into $(1)"
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) \
	    $(SYNTH_EXE) --run-record $(1)/run_record.json tools/synthesis_top.tcl $(1) $(2) $(3) "$(4)" \
	    > $(1)/synthesis.log 2>&1 || { tail -30 $(1)/synthesis.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(1)/synthesis.log
endef

# Prove the netlist $(3) of level $(1) equal to its RTL in the folder $(2), with
# the job file $(4), the synthesis stages $(5) as hints and the RTL folder $(6).
# The checker refuses inputs in its working folder and paths through a link,
# so the inputs go to in/ and it runs in the folder's real path. The scan
# outputs are taken off the reference, as the netlist copy lacks them.
define check_equivalence
	@mkdir -p $(2)/in
	@echo "equivalence: $(1) in $(2)"
	rm -rf $(2)/in/stages $(2)/report.json
	cp -r $(5) $(2)/in/stages
	cp $(3) $(2)/in/net.v
	cp $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $(2)/in/
	cp $(4) $(2)/job.yaml
	$(SYNTH_EXE) ref --top $(1) --remove-port scan_out --findings $(2)/in/findings.txt \
	    --lib $(2)/in/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --lib $(2)/in/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	    -o $(2)/in/ref.v -y $(6) +libext+.v $(6)/$(1).v > $(2)/reference.log 2>&1 \
	    || { tail -20 $(2)/reference.log; exit 1; }
	cd $$(realpath $(2)) && eqcheck --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@grep -o "Verdict: .*" $$(realpath $(2))/run.log | cut -c1-160
endef
