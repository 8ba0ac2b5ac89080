# Release 1.5 clock gate and SRAM input activity

R15_ACTIVITY = build/r15/activity
R15_ACTIVITY_MAP = tests/activity/r15_rtl.json
R15_ACTIVITY_DESIGN = designs/tumut_eet_r15.json
R15_ACTIVITY_RUN = workload
R15_ACTIVITY_JOBS = 4

# The copy of the RTL that r15-activity-copy checks, and its folder
ACTIVITY_NAME ?= release
ACTIVITY_RTL ?= $(R15_RTL)
ACTIVITY_DIR = $(R15_ACTIVITY)/$(ACTIVITY_NAME)

# The monitor is written from the map, which must name every clock gate that
# release 1.5 adds to release 1.3 and exactly the registers behind each. The
# top bench is built on a copy of the RTL in which release 1.3's block of each
# gated register also loads a bypass copy of it, with the monitor bound in,
# and only the locked run is made, with its own plusargs. A bench failure
# stops the check.
.PHONY: r15-activity-copy check-r15-activity test-r15-activity
r15-activity-copy: $(R15_SRC)/sources.stamp $(R13_SRC)/sources.stamp
	@mkdir -p $(ACTIVITY_DIR)
	rm -rf $(ACTIVITY_DIR)/activity.txt $(ACTIVITY_DIR)/table.txt $(ACTIVITY_DIR)/runs
	python3 tests/activity/monitor.py $(R15_ACTIVITY_MAP) --rtl $(ACTIVITY_RTL) --base-rtl $(R13_RTL) \
	    --report $(ACTIVITY_DIR)/activity.txt --bypass-rtl $(ACTIVITY_DIR)/bypass_rtl --out $(ACTIVITY_DIR)/monitor.sv
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = [f.replace(sys.argv[2] + "/", sys.argv[3] + "/", 1) for f in d["files"]]; d["bench"]["files"].append(sys.argv[4]); json.dump(d, sys.stdout, indent=2)' \
	    $(R15_ACTIVITY_DESIGN) $(R15_RTL) $(ACTIVITY_DIR)/bypass_rtl $(ACTIVITY_DIR)/monitor.sv > $(ACTIVITY_DIR)/design.json.new
	cmp -s $(ACTIVITY_DIR)/design.json.new $(ACTIVITY_DIR)/design.json \
	    && rm $(ACTIVITY_DIR)/design.json.new || mv $(ACTIVITY_DIR)/design.json.new $(ACTIVITY_DIR)/design.json
	@echo "r15-activity: building the top bench on $(ACTIVITY_RTL) with the monitor"
	$(MAKE) --no-print-directory -C tb build DESIGN=$(CURDIR)/$(ACTIVITY_DIR)/design.json \
	    BUILD=$(CURDIR)/$(ACTIVITY_DIR)/bench JOBS=$(R15_ACTIVITY_JOBS)
	@echo "r15-activity: run $(R15_ACTIVITY_RUN)"
	python3 tb/run_bench.py --design $(ACTIVITY_DIR)/design.json --program $(ACTIVITY_DIR)/bench/obj/Vtb_tumut_eet \
	    --logs $(ACTIVITY_DIR)/runs --only $(R15_ACTIVITY_RUN) --jobs 1
	python3 tests/activity/check.py $(R15_ACTIVITY_MAP) --report $(ACTIVITY_DIR)/activity.txt \
	    --run "$(R15_ACTIVITY_RUN) run of the top bench of $(R15_ACTIVITY_DESIGN), RTL $(ACTIVITY_RTL)" \
	    --table $(ACTIVITY_DIR)/table.txt

# the check on the release 1.5 RTL; the table is build/r15/activity/release/table.txt
check-r15-activity:
	$(MAKE) --no-print-directory r15-activity-copy ACTIVITY_NAME=release ACTIVITY_RTL=$(R15_RTL)

# The check must fail on every damaged copy of tests/activity/test_faults.sh
# and pass on the RTL. The mutants that the workload run cannot tell from the
# RTL are listed there and must still pass.
test-r15-activity: $(R15_SRC)/sources.stamp $(R13_SRC)/sources.stamp
	tests/activity/test_faults.sh
