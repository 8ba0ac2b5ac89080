# Release 1.5 benches, output comparison and faults

R15_BENCH = build/tb_r15
R15_JOBS = 4
R15_TOP_DESIGN = designs/tumut_eet_r15.json
R15_PLANE_BENCH = $(R15_SRC)/tb/tb_eet_plane.sv
R15_PLANE_RUNS = $(R15)/benches/plane.json
R15_CORE_NS = 8.695
R15_STREAM_NS = 7.518
R15_BENCHES ?= top partition

# Name each partition run after its test, as the top's runs are named.
$(R15_PLANE_RUNS): designs/eet_plane_r15.json signoff/eet_plane_r15.toml
	@mkdir -p $(@D)
	python3 -c 'import json, re, sys, tomllib; d = json.load(open(sys.argv[1])); b = [b for b in tomllib.load(open(sys.argv[2], "rb"))["extra_bench"] if b["top"] == "tb_eet_plane"][0]; d["bench"] = dict(top=b["top"], plusargs={re.search(r"test=(\w+)", r)[1]: r for r in b["plusargs"]}); json.dump(d, sys.stdout, indent=2)' \
	    $< signoff/eet_plane_r15.toml > $@

# The locked top bench and the partition's extra bench on the release 1.5
# RTL, without the line store checker. Every run must pass, and every top
# run must show latency 4P + 12 with spread 0. R15_BENCHES picks the benches.
.PHONY: test-r15-bench
test-r15-bench: $(R15_SRC)/sources.stamp $(R15_PLANE_RUNS)
	@case " $(R15_BENCHES) " in *" top "*|*" partition "*) ;; \
	  *) echo "test-r15-bench: ERROR R15_BENCHES=$(R15_BENCHES) names neither top nor partition"; exit 1;; esac
ifneq ($(filter top,$(R15_BENCHES)),)
	@echo "test-r15-bench: building the top bench on release 1.5"
	$(MAKE) --no-print-directory -C tb build DESIGN=$(CURDIR)/$(R15_TOP_DESIGN) BUILD=$(CURDIR)/$(R15_BENCH) JOBS=$(R15_JOBS)
	@rm -rf $(R15_BENCH)/runs/top
	@echo "test-r15-bench: top bench, core clock $(R15_CORE_NS) ns, stream clock $(R15_STREAM_NS) ns"
	python3 tb/run_bench.py --design $(R15_TOP_DESIGN) --program $(R15_BENCH)/obj/Vtb_tumut_eet \
	    --logs $(R15_BENCH)/runs/top --jobs $(R15_JOBS) || true
endif
ifneq ($(filter partition,$(R15_BENCHES)),)
	@echo "test-r15-bench: building the partition bench on release 1.5"
	$(MAKE) --no-print-directory -f tb/Makefile plane-build PLANE_RTL=$(R15_RTL) PLANE_BENCH=$(R15_PLANE_BENCH) \
	    PLANE_BUILD=$(CURDIR)/$(R15_BENCH)/plane JOBS=$(R15_JOBS)
	@rm -rf $(R15_BENCH)/runs/plane
	@echo "test-r15-bench: partition bench, core clock $(R15_CORE_NS) ns"
	python3 tb/run_bench.py --design $(R15_PLANE_RUNS) --program $(R15_BENCH)/plane/obj/Vtb_eet_plane \
	    --logs $(R15_BENCH)/runs/plane --jobs $(R15_JOBS) || true
endif
	@status=0; \
	echo "test-r15-bench: verdicts"; \
	case " $(R15_BENCHES) " in *" top "*) \
	  tb/judge_clock.sh top $(R15_BENCH)/runs/top 12 $(R15_CORE_NS) $(R15_STREAM_NS) 0 yes || status=1;; esac; \
	case " $(R15_BENCHES) " in *" partition "*) \
	  tb/judge_clock.sh partition $(R15_BENCH)/runs/plane $$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(R15_PLANE_RUNS)) \
	    $(R15_CORE_NS) none 0 no || status=1;; esac; \
	exit $$status

# Each fault puts one new gate's enable a cycle late in a fresh copy of the
# release 1.5 sources. Some run of either bench must end in BENCH FAIL on it,
# or, where both benches pass, the output comparison must find an output
# that differs from release 1.3's. A crash or the watchdog is no verdict.
.PHONY: test-r15-faults
test-r15-faults: $(R15_PLANE_RUNS)
	tests/faults/r15_faults.sh

# Prove the faults of R15_PROOF_FAULTS equal to the true release 1.5
# partition at its ports, scan_en held low, both copies powered up alike and
# starting in reset. A fault without the proof gets a trace search, and fails
# the target with a trace as DIFFERENT, or without one as UNDECIDED. Each
# proof takes two threads. With no fault named the target fails.
R15_PROOF_JOBS = 2
R15_PROOF_FAULTS ?=
.PHONY: prove-r15-late-equivalent
prove-r15-late-equivalent: $(R15_SRC)/sources.stamp
	R15_PROOF_JOBS=$(R15_PROOF_JOBS) tests/r15/prove_late.sh $(R15_PROOF_FAULTS)

# The proof must give the window's column shift a cycle late, which the
# partition bench catches, a trace.
.PHONY: test-prove-r15-late
test-prove-r15-late: $(R15_SRC)/sources.stamp
	@status=0; R15_PROOF_BUILD=build/r15/prove_refused tests/r15/prove_late.sh r15_column_late || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "test-prove-r15-late: PASS, the proof finds r15_column_late DIFFERENT"; \
	else \
	  echo "test-prove-r15-late: FAIL, the proof ended with status $$status on r15_column_late, 1 expected"; exit 1; \
	fi

# Every output port of releases 1.3 and 1.5 in every core cycle of every run
# of both benches, on the same benches and plusargs. R15_AS_IS=yes takes the
# release 1.5 sources as they stand, for a damaged copy.
R15_AS_IS ?= no

.PHONY: compare-r15-outputs
compare-r15-outputs: $(R15_PLANE_RUNS)
	tests/r15/compare_outputs.sh$(if $(filter yes,$(R15_AS_IS)), --as-is)

# The comparison must find the code register loading a cycle late.
.PHONY: test-compare-r15
test-compare-r15: $(R15_PLANE_RUNS)
	@status=0; tests/r15/compare_outputs.sh --fault r15_code_late || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "test-compare-r15: PASS, the comparison finds r15_code_late"; \
	else \
	  echo "test-compare-r15: FAIL, the comparison ended with status $$status on r15_code_late, 1 expected"; exit 1; \
	fi
