# Release 1.4 benches and faults

R14 ?= build/r14
R14_SRC ?= $(R14)/src
R14_RTL ?= $(R14_SRC)/rtl
R14_BENCH = build/tb_r14
R14_JOBS = 4
R14_CHECKER = tb/line_store_schedule.sv
R14_PLANE_BENCH = $(R14_SRC)/tb/tb_eet_plane.sv
R14_GRADE_NS = 7.407
R14_BASE_NS = 8.695
R14_STREAM_NS = 7.518
R14_TOP_RUNS = 12
R14_PLANE_RUNS = 6

# Bench descriptions at one core period each: the top's from its design,
# the partition's from the release 1.4 partition sign-off's extra bench.
# The name gives the period, for example top_8.695.json.
$(R14)/benches/top_%.json: designs/tumut_eet_r14.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["clocks"][0]["period_ns"] = float(sys.argv[2]); d["bench"]["files"].append(sys.argv[3]); json.dump(d, sys.stdout, indent=2)' \
	    $< $* $(R14_CHECKER) > $@

$(R14)/benches/plane_%.json: designs/eet_plane_r14.json signoff/eet_plane_r14.toml
	@mkdir -p $(@D)
	python3 -c 'import json, re, sys, tomllib; d = json.load(open(sys.argv[1])); b = [b for b in tomllib.load(open(sys.argv[2], "rb"))["extra_bench"] if b["top"] == "tb_eet_plane"][0]; d["bench"] = dict(top=b["top"], plusargs={re.search(r"test=(\w+)", r)[1]: r for r in b["plusargs"]}); d["clocks"][0]["period_ns"] = float(sys.argv[3]); json.dump(d, sys.stdout, indent=2)' \
	    $< signoff/eet_plane_r14.toml $* > $@

R14_PERIODS ?= $(R14_GRADE_NS) $(R14_BASE_NS)
R14_BENCH_FILES = $(foreach period,$(R14_PERIODS),$(R14)/benches/top_$(period).json $(R14)/benches/plane_$(period).json)

# Both benches carry the line store checker. Every run must pass at the
# grade's clocks and at 115 MHz, with every checker seen judging reads and
# the top's latency of 4P + 12 cycles with no spread. A crash or the
# watchdog is no verdict.
.PHONY: test-r14-bench
test-r14-bench: $(R14_SRC)/sources.stamp $(R14_BENCH_FILES)
	@echo "test-r14-bench: building the top bench on release 1.4"
	$(MAKE) --no-print-directory -C tb build DESIGN=$(CURDIR)/$(R14)/benches/top_$(firstword $(R14_PERIODS)).json \
	    BUILD=$(CURDIR)/$(R14_BENCH) JOBS=$(R14_JOBS)
	@echo "test-r14-bench: building the partition bench on release 1.4"
	$(MAKE) --no-print-directory -f tb/Makefile plane-build PLANE_RTL=$(R14_RTL) PLANE_BENCH="$(R14_PLANE_BENCH) $(R14_CHECKER)" \
	    PLANE_BUILD=$(CURDIR)/$(R14_BENCH)/plane JOBS=$(R14_JOBS)
	@rm -rf $(R14_BENCH)/runs
	@for period in $(R14_PERIODS); do \
	  echo "test-r14-bench: top bench, core clock $$period ns"; \
	  python3 tb/run_bench.py --design $(R14)/benches/top_$$period.json --program $(R14_BENCH)/obj/Vtb_tumut_eet \
	      --logs $(R14_BENCH)/runs/$$period/top --jobs $(R14_JOBS) || true; \
	  echo "test-r14-bench: partition bench, core clock $$period ns"; \
	  python3 tb/run_bench.py --design $(R14)/benches/plane_$$period.json --program $(R14_BENCH)/plane/obj/Vtb_eet_plane \
	      --logs $(R14_BENCH)/runs/$$period/plane --jobs $(R14_JOBS) || true; \
	done
	@status=0; \
	for period in $(R14_PERIODS); do \
	  echo "test-r14-bench: verdicts at core clock $$period ns"; \
	  tb/judge_clock.sh top $(R14_BENCH)/runs/$$period/top $(R14_TOP_RUNS) $$period $(R14_STREAM_NS) 4 yes || status=1; \
	  tb/judge_clock.sh partition $(R14_BENCH)/runs/$$period/plane $(R14_PLANE_RUNS) $$period none 1 no || status=1; \
	done; \
	exit $$status

# Each release 1.4 fault damages a fresh copy of the release 1.4 sources,
# and a run of either bench must fail on it with a verdict.
.PHONY: test-r14-faults
test-r14-faults: $(R14)/benches/plane_$(R14_GRADE_NS).json $(R14)/benches/top_$(R14_GRADE_NS).json
	tests/faults/r14_faults.sh

# Releases 1.3 and 1.4 must give the same outputs, cycle by cycle, in every
# run of both benches at both core clocks; the comparison must also find the
# read one cycle late.
.PHONY: compare-r14-outputs
compare-r14-outputs: $(R14_BENCH_FILES)
	tests/r14/compare_outputs.sh
