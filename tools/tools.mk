# Tool set

SYNTH_EXE := gatesyn
LAYOUT_EXE := /usr/local/bin/laypnr
TOOL_VERSIONS := $(shell $(SYNTH_EXE) --version 2>&1 | head -1; $(LAYOUT_EXE) -version 2>&1 | head -1)

# Synthesize $(1) into the folder $(2), from the SDC $(3) and the RTL folder $(4).
# The log is kept whole, and its tail is shown when synthesis fails.
define synthesize
	@mkdir -p $(2)
	@echo "synthesis: $(1) into $(2)"
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) \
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
