# Power breakdown and layout estimates

# The sign-off's power run writes its database in an older schema than the
# layout tool reads, so OpenROAD reads the run. The layout tool reads the
# flow's own databases and writes them out as DEF for OpenROAD.
POWER_EXE ?= openroad
POWER_JOBS ?= 4
POWER_LIMIT ?= 0.5
POWER_CORNER = $(CORNER_NAME_typ)
POWER_CELLS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_TECH_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
POWER_SCRIPTS = flow/checks/power_inputs.tcl

# each level: its release's sources, the partition in a top, and the
# flow's own cells and abstracts for the estimate
POWER_SOURCES_eet_plane_r13 = $(R13_SRC)/sources.stamp
POWER_SOURCES_tumut_eet_r13 = $(R13_SRC)/sources.stamp
POWER_SOURCES_eet_plane_r15 = $(R15_SRC)/sources.stamp
POWER_SOURCES_tumut_eet_r15 = $(R15_SRC)/sources.stamp
POWER_PARTITION_tumut_eet_r13 = eet_plane_r13
POWER_PARTITION_tumut_eet_r15 = eet_plane_r15
POWER_PLANE_LIBS = $(POWER_CELLS) $(PLANE_SRAM)_typ_1p20V_25C.lib
POWER_PLANE_LEFS = $(POWER_TECH_LEFS) $(PLATFORM_DIR)/lef/$(PLANE_SRAM_NAME).lef
POWER_LIBS_eet_plane_r13 = $(POWER_PLANE_LIBS)
POWER_LIBS_eet_plane_r15 = $(POWER_PLANE_LIBS)
POWER_LIBS_tumut_eet_r13 = $(POWER_CELLS) build/eet_plane_r13/results/eet_plane_typ.lib
POWER_LIBS_tumut_eet_r15 = $(POWER_CELLS) build/eet_plane_r15/results/eet_plane_typ.lib
POWER_LEFS_eet_plane_r13 = $(POWER_PLANE_LEFS)
POWER_LEFS_eet_plane_r15 = $(POWER_PLANE_LEFS)
POWER_LEFS_tumut_eet_r13 = $(POWER_TECH_LEFS) build/eet_plane_r13/results/eet_plane.lef
POWER_LEFS_tumut_eet_r15 = $(POWER_TECH_LEFS) build/eet_plane_r15/results/eet_plane.lef

# The release 1.5 top is laid out whole before its spare clusters go in, so
# its placement, tree and global routing are those of the base layout.
POWER_STAGES_tumut_eet_r15 = build/tumut_eet_r15_base/results

# power_level LEVEL
#
# The power check alone, then the breakdown session, the SRAM session and
# the tables. An existing run is never made again, and its layout is then
# not even asked for: the layout is an order-only input of a missing run.
define power_level
build/$(1)/so_power/report.json: | $(if $(wildcard build/$(1)/so_power/report.json),,build/$(1)/results/6_final.def \
    $(POWER_SOURCES_$(1)))
	signoff run signoff/$(1).toml -j $(POWER_JOBS) --only power --out build/$(1)/so_power

build/$(1)/power/breakdown/instances.tsv: build/$(1)/so_power/report.json flow/checks/power_breakdown.tcl $(POWER_SCRIPTS)
	@mkdir -p $$(@D)
	@echo "power breakdown: $(1), report_power session"
	RUN=build/$(1)/so_power OUT=$$(@D) POWER_CORNER=$(POWER_CORNER) POWER_CELLS="$(POWER_CELLS)" \
	    $(POWER_EXE) -no_init -threads 1 -exit flow/checks/power_breakdown.tcl > $$(@D)/breakdown.log 2>&1 \
	    || { tail -5 $$(@D)/breakdown.log; rm -f $$@; exit 1; }
	@grep "^breakdown:" $$(@D)/breakdown.log
	@grep -q "^breakdown: written" $$(@D)/breakdown.log || { rm -f $$@; exit 1; }

build/$(1)/power/breakdown/sram.tsv: build/$(1)/so_power/report.json flow/checks/sram_power.tcl $(POWER_SCRIPTS)
	@mkdir -p $$(@D)
	@echo "power breakdown: $(1), SRAM session"
	RUN=build/$(1)/so_power OUT=$$(@D) POWER_CORNER=$(POWER_CORNER) POWER_CELLS="$(POWER_CELLS)" \
	    $(POWER_EXE) -no_init -threads 1 -exit flow/checks/sram_power.tcl > $$(@D)/sram.log 2>&1 \
	    || { tail -5 $$(@D)/sram.log; rm -f $$@; exit 1; }
	@grep "^sram power:" $$(@D)/sram.log
	@grep -q "^sram power: written" $$(@D)/sram.log || { rm -f $$@; exit 1; }

build/$(1)/power/breakdown.rst: build/$(1)/power/breakdown/instances.tsv build/$(1)/power/breakdown/sram.tsv \
    flow/checks/power_tables.py $(if $(POWER_PARTITION_$(1)),build/$(POWER_PARTITION_$(1))/so_power/report.json)
	python3 flow/checks/power_tables.py --level $(1) --run build/$(1)/so_power --breakdown build/$(1)/power/breakdown \
	    --out build/$(1)/power --limit $(POWER_LIMIT) --results build/$(1)/results \
	    $(if $(POWER_PARTITION_$(1)),--partition eet_plane=build/$(POWER_PARTITION_$(1))/so_power)
endef

$(foreach level,eet_plane_r13 tumut_eet_r13 eet_plane_r15 tumut_eet_r15,$(eval $(call power_level,$(level))))

.PHONY: power-breakdown-r13 power-breakdown-r15
power-breakdown-r13: build/eet_plane_r13/power/breakdown.rst build/tumut_eet_r13/power/breakdown.rst
power-breakdown-r15: build/eet_plane_r15/power/breakdown.rst build/tumut_eet_r15/power/breakdown.rst

# power_estimate LEVEL
#
# The flow's databases are taken as they are and never built here: the
# routed one must be there, the earlier stages are estimated where they are.
define power_estimate
.PHONY: power-estimate-$(1)
power-estimate-$(1): build/$(1)/so_power/report.json $(if $(POWER_PARTITION_$(1)),build/$(POWER_PARTITION_$(1))/so_power/report.json)
	LAYOUT_EXE=$(LAYOUT_EXE) POWER_EXE=$(POWER_EXE) PLATFORM_DIR=$(PLATFORM_DIR) POWER_LIBS="$(POWER_LIBS_$(1))" \
	    LEFS="$(POWER_LEFS_$(1))" STAGES=$(or $(POWER_STAGES_$(1)),build/$(1)/results) \
	    flow/checks/power_estimate.sh build/$(1)/so_power build/$(1)/results build/$(1)/power/estimate
	python3 flow/checks/power_offsets.py --level $(1) --run build/$(1)/so_power --estimates build/$(1)/power/estimate \
	    --results build/$(1)/results --out build/$(1)/power $(if $(POWER_PARTITION_$(1)),--partition eet_plane=build/$(POWER_PARTITION_$(1))/so_power)
endef

$(foreach level,eet_plane_r13 tumut_eet_r13 eet_plane_r15 tumut_eet_r15,$(eval $(call power_estimate,$(level))))

.PHONY: power-estimate-r13 power-estimate-r15
power-estimate-r13: power-estimate-eet_plane_r13 power-estimate-tumut_eet_r13
power-estimate-r15: power-estimate-eet_plane_r15 power-estimate-tumut_eet_r15

# The tables must fail on damaged copies of a run's instance table: the
# largest row zeroed, every row 1% low, a row taken out, a power as text.
# Every row 0.2% low stays inside the limit and passes.
.PHONY: test-power-breakdown
test-power-breakdown: build/eet_plane_r15/power/breakdown.rst
	tests/checks/power_breakdown.sh build/eet_plane_r15/so_power build/eet_plane_r15/power/breakdown \
	    build/power_test

# SRAM power by counted cycles
#
# The top bench of each release is built with a monitor in every SRAM and
# only the locked workload run is made, with its own plusargs. The counts
# are priced with the kit's typical Liberty of the SRAM and take the place
# of the SRAM rows of the sign-off's power run of each level.
SRAM_CYCLES_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(PLANE_SRAM_NAME)_typ_1p20V_25C.lib
SRAM_CYCLES_JOBS ?= 4
SRAM_CYCLES_MONITOR = flow/checks/sram_cycles.sv flow/checks/sram_cycles_bind.sv
SRAM_CYCLES_DESIGN_r13 = designs/tumut_eet_r13.json
SRAM_CYCLES_DESIGN_r15 = designs/tumut_eet_r15.json
SRAM_CYCLES_SOURCES_r13 = $(R13_SRC)/sources.stamp
SRAM_CYCLES_SOURCES_r15 = $(R15_SRC)/sources.stamp

# sram_cycles_counts RELEASE
define sram_cycles_counts
build/$(1)/sram_cycles/counts.txt: $(SRAM_CYCLES_SOURCES_$(1)) $(SRAM_CYCLES_DESIGN_$(1)) $(SRAM_CYCLES_MONITOR)
	@mkdir -p $$(@D)
	rm -f $$@ $$(@D)/counts.part
	printf '`define SRAM_CYCLES_REPORT "%s"\n' $$(@D)/counts.part > $$(@D)/report.sv.new
	cmp -s $$(@D)/report.sv.new $$(@D)/report.sv && rm $$(@D)/report.sv.new || mv $$(@D)/report.sv.new $$(@D)/report.sv
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["files"] += sys.argv[2:]; json.dump(d, sys.stdout, indent=2)' \
	    $(SRAM_CYCLES_DESIGN_$(1)) $$(@D)/report.sv $(SRAM_CYCLES_MONITOR) > $$(@D)/design.json.new
	cmp -s $$(@D)/design.json.new $$(@D)/design.json && rm $$(@D)/design.json.new || mv $$(@D)/design.json.new $$(@D)/design.json
	@echo "power-cycles: building the top bench of $(SRAM_CYCLES_DESIGN_$(1)) with the SRAM monitor"
	$(MAKE) --no-print-directory -C tb build DESIGN=$(CURDIR)/$$(@D)/design.json BUILD=$(CURDIR)/$$(@D)/bench \
	    JOBS=$(SRAM_CYCLES_JOBS)
	@echo "power-cycles: workload run"
	python3 tb/run_bench.py --design $$(@D)/design.json --program $$(@D)/bench/obj/Vtb_tumut_eet \
	    --logs $$(@D)/runs --only workload --jobs 1
	mv $$(@D)/counts.part $$@
endef

$(foreach release,r13 r15,$(eval $(call sram_cycles_counts,$(release))))

SRAM_CYCLES_LEVELS_r13 = --partition eet_plane_r13 --top tumut_eet_r13
SRAM_CYCLES_LEVELS_r15 = --partition eet_plane_r15 --top tumut_eet_r15 \
    --before-counts build/r13/sram_cycles/counts.txt --before eet_plane_r13 tumut_eet_r13

# power_cycles RELEASE, LEVELS: the levels whose power runs it reads, release
# 1.3's as well for release 1.5
define power_cycles
.PHONY: power-cycles-$(1)
power-cycles-$(1): $(foreach release,$(3),build/$(release)/sram_cycles/counts.txt) \
    $(foreach level,$(2),build/$(level)/so_power/report.json)
	python3 flow/checks/sram_cycles.py levels --counts build/$(1)/sram_cycles/counts.txt --liberty $(SRAM_CYCLES_LIB) \
	    --design $(SRAM_CYCLES_DESIGN_$(1)) --log build/$(1)/sram_cycles/runs/workload.log $(SRAM_CYCLES_LEVELS_$(1))
endef

$(eval $(call power_cycles,r13,eet_plane_r13 tumut_eet_r13,r13))
$(eval $(call power_cycles,r15,eet_plane_r13 tumut_eet_r13 eet_plane_r15 tumut_eet_r15,r13 r15))

# The pricing must give the hand-worked energy of a made-up trace, and must
# fail on counts cut short, on a count written as text and on a Liberty
# without A_CLK's table for reads.
.PHONY: test-power-cycles
test-power-cycles: build/r13/sram_cycles/counts.txt build/r15/sram_cycles/counts.txt \
    $(foreach level,eet_plane_r13 tumut_eet_r13 eet_plane_r15 tumut_eet_r15,build/$(level)/so_power/report.json)
	tests/checks/power_cycles.sh $(SRAM_CYCLES_LIB) build/r13/sram_cycles build/r15/sram_cycles build/power_cycles_test
