# Release 2.0 benches, cases and faults

R20_BENCH = build/tb_r20
R20_JOBS = 4
R20_CHECKER = tb/line_store_schedule.sv
R20_PLANE_BENCH = $(R20_SRC)/tb/tb_eet_plane.sv
R20_CORE_NS = 8.695
R20_STREAM_NS = 7.518
R20_TOP_RUNS = 12
R20_PLANE_RUNS = 6
R20_GENERATOR = $(R20_SRC)/model/generate_cases.py
R20_CASES = wide

# kit models with the line store's 1024x64 SRAM in place of the 512x64
R20_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
R20_KIT_MODELS = $(R20_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(R20_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(R20_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
    $(R20_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Bench descriptions: the top's from its design with the checker added, the
# partition's with the runs of the release 1.4 partition's extra bench, and
# the locked top bench (release 1.4's copy, with widest) on the release 2.0
# RTL.
$(R20)/benches/top.json: designs/tumut_eet_wide.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["files"].append(sys.argv[2]); json.dump(d, sys.stdout, indent=2)' \
	    $< $(R20_CHECKER) > $@

$(R20)/benches/plane.json: designs/eet_plane_wide.json signoff/eet_plane_r14.toml
	@mkdir -p $(@D)
	python3 -c 'import json, re, sys, tomllib; d = json.load(open(sys.argv[1])); b = [b for b in tomllib.load(open(sys.argv[2], "rb"))["extra_bench"] if b["top"] == "tb_eet_plane"][0]; d["bench"] = dict(top=b["top"], plusargs={re.search(r"test=(\w+)", r)[1]: r for r in b["plusargs"]}); json.dump(d, sys.stdout, indent=2)' \
	    $< signoff/eet_plane_r14.toml > $@

$(R20)/benches/locked.json: designs/tumut_eet_wide.json designs/tumut_eet_r14.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"] = json.load(open(sys.argv[2]))["bench"]; d["bench"]["files"].append(sys.argv[3]); json.dump(d, sys.stdout, indent=2)' \
	    $< designs/tumut_eet_r14.json $(R20_CHECKER) > $@

# the case wide, written by the patched generator
.PHONY: r20-cases check-r20-cases test-check-r20-cases
r20-cases: $(R20_SRC)/sources.stamp
	python3 $(R20_GENERATOR) $(R20_CASES) --out tests/cases

# Every case, the locked ones and wide, written again by the patched
# generator must equal tests/cases: the derivative's model changes no locked
# expectation.
check-r20-cases: $(R20_SRC)/sources.stamp
	$(MAKE) --no-print-directory -f tb/Makefile check-cases GENERATOR=$(R20_GENERATOR) BUILD=$(CURDIR)/$(R20)

test-check-r20-cases: $(R20_SRC)/sources.stamp
	tests/checks/r20_cases.sh $(R20_GENERATOR) $(R20)/bad_cases

# Both benches with the line store checker on the release 2.0 RTL at the
# product's clocks. Every run must pass, every checker must judge, and every
# top run must show latency 4P + 12 with no spread.
.PHONY: test-r20-bench test-r20-bench-limits
test-r20-bench: $(R20_SRC)/sources.stamp $(R20)/benches/top.json $(R20)/benches/plane.json
	@echo "test-r20-bench: building the top bench on release 2.0"
	$(MAKE) --no-print-directory -C tb build DESIGN=$(CURDIR)/$(R20)/benches/top.json BUILD=$(CURDIR)/$(R20_BENCH) \
	    KIT_MODELS="$(R20_KIT_MODELS)" JOBS=$(R20_JOBS)
	@echo "test-r20-bench: building the partition bench on release 2.0"
	$(MAKE) --no-print-directory -f tb/Makefile plane-build PLANE_RTL=$(R20_RTL) PLANE_BENCH="$(R20_PLANE_BENCH) $(R20_CHECKER)" \
	    PLANE_DESIGN=$(CURDIR)/designs/eet_plane_wide.json PLANE_BUILD=$(CURDIR)/$(R20_BENCH)/plane \
	    KIT_MODELS="$(R20_KIT_MODELS)" JOBS=$(R20_JOBS)
	@rm -rf $(R20_BENCH)/runs
	@echo "test-r20-bench: top bench, core clock $(R20_CORE_NS) ns"
	python3 tb/run_bench.py --design $(R20)/benches/top.json --program $(R20_BENCH)/obj/Vtb_tumut_eet \
	    --logs $(R20_BENCH)/runs/top --jobs $(R20_JOBS) || true
	@echo "test-r20-bench: partition bench, core clock $(R20_CORE_NS) ns"
	python3 tb/run_bench.py --design $(R20)/benches/plane.json --program $(R20_BENCH)/plane/obj/Vtb_eet_plane \
	    --logs $(R20_BENCH)/runs/plane --jobs $(R20_JOBS) || true
	@echo "test-r20-bench: verdicts"
	@status=0; \
	tb/judge_clock.sh top $(R20_BENCH)/runs/top $(R20_TOP_RUNS) $(R20_CORE_NS) $(R20_STREAM_NS) 4 yes || status=1; \
	tb/judge_clock.sh partition $(R20_BENCH)/runs/plane $(R20_PLANE_RUNS) $(R20_CORE_NS) none 1 no || status=1; \
	exit $$status

# The benches' own limits: a partition page wider than the bench's image and
# a top page whose codes run past the expected-code memory must each end in
# BENCH FAIL.
test-r20-bench-limits: test-r20-bench
	tests/r20/bench_limits.sh $(R20_BENCH)

# The locked top bench's twelve runs, widest among them, with the checker on
# the release 2.0 RTL.
.PHONY: test-r20-locked
test-r20-locked: $(R20_SRC)/sources.stamp $(R14_SRC)/sources.stamp $(R20)/benches/locked.json
	@echo "test-r20-locked: building the locked top bench on release 2.0"
	$(MAKE) --no-print-directory -C tb build DESIGN=$(CURDIR)/$(R20)/benches/locked.json BUILD=$(CURDIR)/$(R20_BENCH)/locked \
	    KIT_MODELS="$(R20_KIT_MODELS)" JOBS=$(R20_JOBS)
	@rm -rf $(R20_BENCH)/runs/locked
	python3 tb/run_bench.py --design $(R20)/benches/locked.json --program $(R20_BENCH)/locked/obj/Vtb_tumut_eet \
	    --logs $(R20_BENCH)/runs/locked --jobs $(R20_JOBS) || true
	@echo "test-r20-locked: verdicts"
	tb/judge_clock.sh top $(R20_BENCH)/runs/locked $(R20_TOP_RUNS) $(R20_CORE_NS) $(R20_STREAM_NS) 4 yes

# wide and the partition's widths, which the bench patch changed, must fail
# with the benches' own verdict on release 1.4.
.PHONY: test-r20-wide-on-r14
test-r20-wide-on-r14: $(R20_SRC)/sources.stamp $(R14_SRC)/sources.stamp
	tests/r20/wide_on_r14.sh

# Each release 2.0 fault damages a fresh copy of the release 2.0 sources,
# and a run of either bench must fail on it with a verdict.
.PHONY: test-r20-faults
test-r20-faults: $(R20)/benches/top.json $(R20)/benches/plane.json
	tests/faults/r20_faults.sh
