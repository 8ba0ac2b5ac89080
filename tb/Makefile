# Testbenches

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD := $(ROOT)/build/tb
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
DESIGN := $(ROOT)/designs/tumut_eet.json
JOBS ?= 4

# Sources and runs as the design states them
SOURCES = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $(DESIGN))
PERIOD = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN))

# Kit models of the cells and macros that the RTL instantiates
KIT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                   -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= \
                   --x-initial unique --x-assign unique --top-module tb_tumut_eet -j $(JOBS) \
                   -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: cases check-cases build run clean plane-build plane-run test-plane-bench

cases:
	cd $(ROOT) && python3 model/generate_cases.py

# Fail where a case that the model writes no longer matches tests/cases or the RTL's TEMPLATES. Later
# releases add cases of their own to the folder, so only the files that this generator writes are compared.
GENERATOR ?= model/generate_cases.py
CASES ?= $(ROOT)/tests/cases
CASE_NAMES ?=

check-cases:
	rm -rf $(BUILD)/cases
	cd $(ROOT) && python3 $(GENERATOR) $(CASE_NAMES) --out $(BUILD)/cases > /dev/null
	@written=0; differ=0; \
	for file in $(BUILD)/cases/*.hex; do \
	  [ -f "$$file" ] || continue; written=$$((written + 1)); \
	  if ! cmp -s $$file $(CASES)/$$(basename $$file); then echo "differs: $$(basename $$file)"; differ=$$((differ + 1)); fi; \
	done; \
	if [ $$written -eq 0 ]; then echo "check-cases: ERROR $(GENERATOR) wrote no case"; exit 1; fi; \
	if [ $$differ -ne 0 ]; then echo "check-cases: $$differ of $$written files differ from $(CASES)"; exit 1; fi; \
	echo "check-cases: the $$written files that $(GENERATOR) writes match $(CASES)"

build: $(BUILD)/obj/Vtb_tumut_eet

$(BUILD)/obj/Vtb_tumut_eet: $(addprefix $(ROOT)/,$(SOURCES)) $(DESIGN)
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj $(KIT_MODELS) $(SOURCES) > $(BUILD)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(BUILD)/build.log; exit 1; }
	@echo "bench built in $(BUILD)/obj"

run: build
	mkdir -p $(BUILD)/runs
	cd $(ROOT) && python3 tb/run_bench.py --design $(DESIGN) --program $(BUILD)/obj/Vtb_tumut_eet \
	  --logs $(BUILD)/runs --jobs $(JOBS)

# Partition testbench, on the RTL folder PLANE_RTL
PLANE_BUILD ?= $(BUILD)/plane
PLANE_RTL ?= rtl
PLANE_BENCH ?= tb/tb_eet_plane.sv
PLANE_DESIGN := $(ROOT)/designs/eet_plane.json
PLANE_SOURCES = $(patsubst rtl/%,$(PLANE_RTL)/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PLANE_DESIGN))) \
                $(PLANE_BENCH)
PLANE_FLAGS := $(subst --top-module tb_tumut_eet,--top-module tb_eet_plane,$(VERILATOR_FLAGS))

plane-build: $(PLANE_BUILD)/obj/Vtb_eet_plane

$(PLANE_BUILD)/obj/Vtb_eet_plane: $(addprefix $(ROOT)/,$(PLANE_SOURCES)) $(PLANE_DESIGN)
	mkdir -p $(PLANE_BUILD)
	cd $(ROOT) && verilator $(PLANE_FLAGS) --Mdir $(PLANE_BUILD)/obj $(KIT_MODELS) $(PLANE_SOURCES) > $(PLANE_BUILD)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(PLANE_BUILD)/build.log; exit 1; }
	@echo "partition bench built in $(PLANE_BUILD)/obj from $(PLANE_RTL)"

# Runs as the partition's sign-off configuration lists them
plane-run: plane-build
	mkdir -p $(PLANE_BUILD)/runs
	cd $(ROOT) && python3 tb/run_bench.py --config signoff/eet_plane.toml --bench tb_eet_plane \
	  --program $(PLANE_BUILD)/obj/Vtb_eet_plane --logs $(PLANE_BUILD)/runs --jobs $(JOBS)

# The bench must pass on the RTL and fail on a copy whose NO_MATCH_CODE register has no reset.
PLANE_MUTANT := build/tb/plane_mutant
PLANE_PATCH := tests/mutants/no_match_code_reset.patch

test-plane-bench:
	@echo "test-plane-bench: the RTL"
	$(MAKE) --no-print-directory -f $(ROOT)/tb/Makefile plane-run
	@echo "test-plane-bench: passed on the RTL"
	rm -rf $(ROOT)/$(PLANE_MUTANT)
	mkdir -p $(ROOT)/$(PLANE_MUTANT)
	cp -r $(ROOT)/rtl $(ROOT)/$(PLANE_MUTANT)/rtl
	patch -p1 -d $(ROOT)/$(PLANE_MUTANT) < $(ROOT)/$(PLANE_PATCH)
	@echo "test-plane-bench: the RTL with $(PLANE_PATCH)"
	$(MAKE) --no-print-directory -f $(ROOT)/tb/Makefile plane-build PLANE_RTL=$(PLANE_MUTANT)/rtl PLANE_BUILD=$(ROOT)/$(PLANE_MUTANT)
	@if $(MAKE) --no-print-directory -f $(ROOT)/tb/Makefile plane-run PLANE_RTL=$(PLANE_MUTANT)/rtl \
	    PLANE_BUILD=$(ROOT)/$(PLANE_MUTANT); then \
	  echo "test-plane-bench: ERROR every run passed on the copy without the reset"; exit 1; fi
	@failed=$$(grep -l "^BENCH FAIL" $(ROOT)/$(PLANE_MUTANT)/runs/*.log | wc -l); \
	  if [ "$$failed" -eq 0 ]; then echo "test-plane-bench: ERROR no run printed BENCH FAIL"; exit 1; fi; \
	  for log in $(ROOT)/$(PLANE_MUTANT)/runs/*.log; do \
	    if grep -q "^BENCH FAIL" $$log; then echo "  $$(basename $$log .log): $$(grep -m 1 '^ERROR' $$log)"; fi; done; \
	  echo "test-plane-bench: failed on the copy without the reset, as it must ($$failed runs printed BENCH FAIL)"

clean:
	rm -rf $(BUILD)/obj $(BUILD)/runs $(BUILD)/plane $(BUILD)/plane_mutant
