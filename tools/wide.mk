# Wide-format derivative: the equivalence check with its 1024x64

# check_equivalence_wide LEVEL, FOLDER, NETLIST, JOB, STAGES, RTL_DIR, as
# check_equivalence in tools.mk, with the derivative's SRAM view
WIDE_SRAM_LIB = RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
define check_equivalence_wide
	@mkdir -p $(2)/in
	@echo "equivalence: $(1) in $(2)"
	rm -rf $(2)/in/stages $(2)/report.json
	cp -r $(5) $(2)/in/stages
	cp $(3) $(2)/in/net.v
	cp $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(WIDE_SRAM_LIB) $(2)/in/
	cp $(4) $(2)/job.yaml
	$(SYNTH_EXE) ref --top $(1) --remove-port scan_out --findings $(2)/in/findings.txt \
	    --lib $(2)/in/sg13g2_stdcell_slow_1p08V_125C.lib --lib $(2)/in/$(WIDE_SRAM_LIB) \
	    -o $(2)/in/ref.v -y $(6) +libext+.v $(6)/$(1).v > $(2)/reference.log 2>&1 \
	    || { tail -20 $(2)/reference.log; exit 1; }
	cd $$(realpath $(2)) && eqcheck --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@grep -o "Verdict: .*" $$(realpath $(2))/run.log | cut -c1-160
endef

# the placed partition, scan chains and repair included, against the RTL
.PHONY: equiv-plane-wide-netlist
equiv-plane-wide-netlist: $(PLANE_RESULTS)/3_place.odb
	$(PLANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_netlist.tcl RUN_LOG_NAME_STEM=3_netlist \
	    DESIGN_ODB=$(CURDIR)/$(PLANE_RESULTS)/3_place.odb NETLIST=$(CURDIR)/$(PLANE)/eet_plane_placed.v \
	    CHECK_NETLIST=$(CURDIR)/$(PLANE)/eet_plane_placed_check.v
	$(call check_equivalence_wide,eet_plane,$(PLANE)/equivalence,$(PLANE)/eet_plane_placed_check.v,tools/equivalence_plane_wide.yaml,$(PLANE)/synth/stages,$(PLANE_RTL_DIR))
