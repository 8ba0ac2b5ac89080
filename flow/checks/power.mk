# Power breakdown

# The sign-off's power run writes its database in an older schema than the
# layout tool reads, so OpenROAD reads the run.
POWER_EXE ?= openroad
POWER_JOBS ?= 4
POWER_LIMIT ?= 0.5
POWER_CORNER = $(CORNER_NAME_typ)
POWER_CELLS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SCRIPTS = flow/checks/power_inputs.tcl

# each level: its release's sources and the partition in a top
POWER_SOURCES_eet_plane_r13 = $(R13_SRC)/sources.stamp
POWER_SOURCES_tumut_eet_r13 = $(R13_SRC)/sources.stamp
POWER_SOURCES_eet_plane_r15 = $(R15_SRC)/sources.stamp
POWER_SOURCES_tumut_eet_r15 = $(R15_SRC)/sources.stamp
POWER_PARTITION_tumut_eet_r13 = eet_plane_r13
POWER_PARTITION_tumut_eet_r15 = eet_plane_r15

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
	    --out build/$(1)/power --limit $(POWER_LIMIT) \
	    $(if $(POWER_PARTITION_$(1)),--partition eet_plane=build/$(POWER_PARTITION_$(1))/so_power)
endef

$(foreach level,eet_plane_r13 tumut_eet_r13 eet_plane_r15 tumut_eet_r15,$(eval $(call power_level,$(level))))

.PHONY: power-breakdown-r13 power-breakdown-r15
power-breakdown-r13: build/eet_plane_r13/power/breakdown.rst build/tumut_eet_r13/power/breakdown.rst
power-breakdown-r15: build/eet_plane_r15/power/breakdown.rst build/tumut_eet_r15/power/breakdown.rst
