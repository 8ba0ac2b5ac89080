# Tumut-EET build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.PHONY: FORCE

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
# Layout runs repeat exactly only at a fixed thread count, so it is pinned.
override THREADS := 6

include tools/tools.mk

.PHONY: all
all: ci-plane

# a line break inside foreach
define newline


endef

# Content keys
#
# Each stage has a key file that holds a hash of its own inputs and of the
# result or key of the stage before it. The key file is rewritten only when
# that hash changes, so a stage is redone when the content of its inputs
# changes, never for a new date alone.
#
# stage_key NAME, PREVIOUS, FILES, EXTRA_TEXT
define stage_key
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(4)'; sha256sum $(2) $(3); } | sha256sum | cut -c1-64 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "key $$(notdir $$@) changed"; fi
endef

# ------------------------------------------------------------------------------
# Partition eet_plane
# ------------------------------------------------------------------------------

PLANE ?= build/eet_plane
PLANE_CONFIG ?= signoff/eet_plane.toml
PLANE_RESULTS = $(PLANE)/results
PLANE_NETLIST = $(PLANE)/synth/eet_plane.v
PLANE_SDC := constraints/eet_plane/func.sdc
# the RTL folder; a later release gives its patched copy
PLANE_RTL_DIR ?= rtl
PLANE_RTL = $(sort $(wildcard $(PLANE_RTL_DIR)/*.v))
PLANE_RULES = $(sort $(wildcard flow/rules/*))
PLANE_FLOORPLAN_FILES = flow/eet_plane/config.mk flow/eet_plane/outline.mk flow/eet_plane/floorplan.mk \
    $(addprefix flow/eet_plane/,tracks.tcl pins.tcl macros.tcl scan_replace.tcl pdn.tcl rules.tcl) \
    $(PLANE_RULES) tools/tools.mk
PLANE_PLACE_FILES = flow/eet_plane/place.mk flow/eet_plane/scan_stitch.tcl \
    flow/eet_plane/stage.tcl flow/scripts/corner_rc.tcl \
    flow/scripts/report_place.tcl $(PLANE_RELEASE_FILES)

# Settings of a later release, given by its section below: more flow
# variables and the files that they name. Release 1.0 has none.
PLANE_FLOW_ARGS ?=
PLANE_RELEASE_FILES ?=
PLANE_FLOORPLAN_EXTRA ?=

# run the stock flow on the partition
PLANE_FLOW = $(call layout_flow,eet_plane,$(PLANE),$(PLANE_NETLIST),$(PLANE_SDC)) $(PLANE_FLOW_ARGS)

# keys; the floorplan's timing repair reads the flow settings, so they are
# in its key as in the placement's
$(eval $(call stage_key,$(PLANE)/keys/synth.key,,$(PLANE_RTL) tools/synthesis.tcl $(PLANE_SDC),$(TOOL_VERSIONS)$(if $(SYNTH_EFFORT), effort $(SYNTH_EFFORT))))
$(eval $(call stage_key,$(PLANE)/keys/floorplan.key,$(PLANE_NETLIST),$(PLANE_FLOORPLAN_FILES) $(PLANE_SDC) $(PLANE_FLOORPLAN_EXTRA),$(PLANE_FLOW_ARGS)))
$(eval $(call stage_key,$(PLANE)/keys/place.key,$(PLANE)/keys/floorplan.key,$(PLANE_PLACE_FILES),$(PLANE_FLOW_ARGS)))

# synthesis
$(PLANE_NETLIST): $(PLANE)/keys/synth.key
	$(call synthesize,eet_plane,$(@D),$(PLANE_SDC),$(PLANE_RTL_DIR))

.PHONY: synth-plane
synth-plane: $(PLANE_NETLIST)

# Recompute the committed outline from the present synthesis.
.PHONY: outline-plane
outline-plane: $(PLANE_NETLIST)
	$(call layout_script,flow/eet_plane/outline.tcl,NETLIST=$(PLANE_NETLIST) OUTLINE=flow/eet_plane/outline.mk)

# floorplan: outline, SRAMs, pins, scan flops and power grid
$(PLANE_RESULTS)/2_floorplan.odb: $(PLANE)/keys/floorplan.key
	$(PLANE_FLOW) do-1_synth
	$(PLANE_FLOW) do-floorplan

.PHONY: floorplan-plane
floorplan-plane: $(PLANE_RESULTS)/2_floorplan.odb

# placement: global placement, scan chains, repair and detailed placement
$(PLANE_RESULTS)/3_place.odb: $(PLANE)/keys/place.key $(PLANE_RESULTS)/2_floorplan.odb
	$(PLANE_FLOW) do-place

$(PLANE)/eet_plane_placed.def $(PLANE)/reports/place.rpt &: $(PLANE_RESULTS)/3_place.odb
	$(PLANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report \
	    DESIGN_ODB=$(CURDIR)/$(PLANE_RESULTS)/3_place.odb REPORT_SDC=$(CURDIR)/$(PLANE_SDC) \
	    DEF=$(CURDIR)/$(PLANE)/eet_plane_placed.def REPORT=$(CURDIR)/$(PLANE)/reports/place.rpt

$(PLANE)/eet_plane_placed.png: $(PLANE)/eet_plane_placed.def
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -no_init -no_splash -exit flow/scripts/picture.tcl

.PHONY: place-plane
place-plane: $(PLANE)/eet_plane_placed.def $(PLANE)/reports/place.rpt $(PLANE)/eet_plane_placed.png

# clock tree, with timing repair and the edge diodes in its hook
PLANE_CTS_FILES = flow/eet_plane/cts.mk flow/eet_plane/post_cts.tcl flow/eet_plane/edge_antennas.tcl \
    flow/eet_plane/stage.tcl flow/scripts/corner_rc.tcl
$(eval $(call stage_key,$(PLANE)/keys/cts.key,$(PLANE)/keys/place.key,$(PLANE_CTS_FILES),))

$(PLANE_RESULTS)/4_cts.odb: $(PLANE)/keys/cts.key $(PLANE_RESULTS)/3_place.odb
	$(PLANE_FLOW) do-cts

.PHONY: cts-plane
cts-plane: $(PLANE_RESULTS)/4_cts.odb

# global routing, with repair on its parasitics and antenna repair
PLANE_GRT_FILES = flow/eet_plane/route.mk flow/eet_plane/global_route.tcl tools/clock_trunk_layers.tcl \
    flow/scripts/corner_rc.tcl
$(eval $(call stage_key,$(PLANE)/keys/grt.key,$(PLANE)/keys/cts.key,$(PLANE_GRT_FILES),))

$(PLANE_RESULTS)/5_1_grt.odb: $(PLANE)/keys/grt.key $(PLANE_RESULTS)/4_cts.odb
	$(PLANE_FLOW) do-5_1_grt

.PHONY: grt-plane
grt-plane: $(PLANE_RESULTS)/5_1_grt.odb

# detailed routing, then the clean-up of the routed database and fill cells
PLANE_ROUTE_FILES = flow/eet_plane/route.mk flow/eet_plane/eco.tcl flow/scripts/corner_spef.tcl flow/scripts/routed_timing.tcl
$(eval $(call stage_key,$(PLANE)/keys/route.key,$(PLANE)/keys/grt.key,$(PLANE_ROUTE_FILES),))

$(PLANE_RESULTS)/5_route.odb: $(PLANE)/keys/route.key $(PLANE_RESULTS)/5_1_grt.odb
	$(PLANE_FLOW) do-5_2_route
	$(PLANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eet_plane/eco.tcl RUN_LOG_NAME_STEM=5_3_eco
	test -s $(PLANE_RESULTS)/5_3_fillcell.odb -a $(PLANE_RESULTS)/5_3_fillcell.odb -nt $(PLANE_RESULTS)/5_2_route.odb
	$(PLANE_FLOW) do-5_route do-5_route.sdc

.PHONY: route-plane
route-plane: $(PLANE_RESULTS)/5_route.odb

# final database, DEF, netlist and SPEF, then the merged GDS
$(PLANE_RESULTS)/6_final.def $(PLANE_RESULTS)/6_final.spef &: $(PLANE_RESULTS)/5_route.odb
	$(PLANE_FLOW) do-finish

$(PLANE_RESULTS)/6_final.gds: $(PLANE_RESULTS)/6_final.def
	$(PLANE_FLOW) do-gds

.PHONY: finish-plane
finish-plane: $(PLANE_RESULTS)/6_final.gds

# Hand-off views for the top: the abstract, a timing view at each corner,
# each written in a session of its own, the netlist, SPEF and SDC.
PLANE_SRAM_NAME ?= RM_IHPSG13_1P_512x64_c2_bm_bist
PLANE_SRAM = $(PLATFORM_DIR)/lib/$(PLANE_SRAM_NAME)
PLANE_slow_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLANE_SRAM)_slow_1p08V_125C.lib
PLANE_typ_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLANE_SRAM)_typ_1p20V_25C.lib
PLANE_fast_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLANE_SRAM)_fast_1p32V_m55C.lib

# The views are written on the wires that sign-off extracts at each corner
# (the kit's rules, via resistance, and 1.12 and 0.88 times the capacitance
# at the slow and fast corners), so that they time as sign-off does.
CORNER_NAME_slow = slow_1p08V_125C
CORNER_NAME_typ = typ_1p20V_25C
CORNER_NAME_fast = fast_1p32V_m40C
PLANE_EXTRACTED = $(PLANE)/extracted
PLANE_CORNER_SPEFS = $(foreach corner,slow typ fast,$(PLANE_EXTRACTED)/parasitics/$(CORNER_NAME_$(corner)).spef)

$(PLANE_CORNER_SPEFS) &: $(PLANE_RESULTS)/6_final.def
	signoff run $(PLANE_CONFIG) -j $(THREADS) --only parasitics --out $(PLANE_EXTRACTED)

$(PLANE_RESULTS)/eet_plane_%.lib: $(PLANE_RESULTS)/6_final.def flow/eet_plane/views.tcl $(PLANE_SDC) \
    flow/scripts/abstract.tcl flow/rules/manufacturability.tcl $(PLANE_CORNER_SPEFS)
	$(call layout_script,flow/eet_plane/views.tcl,CORNER=$* CORNER_LIBS="$(PLANE_$*_LIBS)" PLANE_SDC=$(PLANE_SDC) \
	    DESIGN_ODB=$(PLANE_RESULTS)/6_final.odb DESIGN_SPEF=$(PLANE_EXTRACTED)/parasitics/$(CORNER_NAME_$*).spef \
	    VIEWS_DIR=$(PLANE_RESULTS))

$(PLANE_RESULTS)/eet_plane_%.spef: $(PLANE_CORNER_SPEFS)
	cp $(PLANE_EXTRACTED)/parasitics/$(CORNER_NAME_$*).spef $@

$(PLANE_RESULTS)/eet_plane.lef: $(PLANE_RESULTS)/eet_plane_slow.lib
	test -s $@

$(PLANE_RESULTS)/eet_plane.v: $(PLANE_RESULTS)/6_final.def flow/scripts/handoff_netlist.tcl
	$(call layout_script,flow/scripts/handoff_netlist.tcl,DESIGN_ODB=$(PLANE_RESULTS)/6_final.odb NETLIST=$@)

$(PLANE_RESULTS)/eet_plane.sdc: $(PLANE_SDC)
	cp $< $@

.PHONY: views-plane
views-plane: $(addprefix $(PLANE_RESULTS)/eet_plane,.lef _slow.lib _typ.lib _fast.lib .v _slow.spef _typ.spef _fast.spef .sdc)

$(PLANE)/eet_plane_routed.png: $(PLANE_RESULTS)/6_final.def flow/eet_plane/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ WIDTH=1200 openroad -no_init -no_splash -exit flow/eet_plane/picture.tcl

# timing, tree and area of the routed partition, its rule report and picture
$(PLANE)/reports/routed.rpt: $(PLANE_RESULTS)/6_final.def flow/eet_plane/report_routed.tcl flow/scripts/corner_spef.tcl
	$(PLANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eet_plane/report_routed.tcl RUN_LOG_NAME_STEM=6_report_routed \
	    DESIGN_ODB=$(CURDIR)/$(PLANE_RESULTS)/6_final.odb DESIGN_SPEF=$(CURDIR)/$(PLANE_RESULTS)/6_final.spef \
	    REPORT_SDC=$(CURDIR)/$(PLANE_SDC) REPORT=$(CURDIR)/$@

.PHONY: check-routed-plane
check-routed-plane: $(PLANE_RESULTS)/6_final.gds $(PLANE)/reports/routed.rpt $(PLANE)/eet_plane_routed.png
	$(call layout_script,flow/rules/report.tcl,RULES_DESIGN=$(PLANE_RESULTS)/6_final.odb)

# the whole sign-off of the routed partition
.PHONY: signoff-plane
signoff-plane: $(PLANE_RESULTS)/6_final.gds
	signoff run $(PLANE_CONFIG) -j $(THREADS) --out $(PLANE)/signoff $(SIGNOFF_FLAGS)

# Check the placed partition in each mode: every constraint matches, every
# endpoint is timed, the SRAMs are legal and every supply pin reaches its grid.
# The manufacturability report runs on the same database.
.PHONY: check-plane
check-plane: $(PLANE_RESULTS)/3_place.odb
	$(foreach mode,func shift,$(PLANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl \
	    RUN_LOG_NAME_STEM=check_$(mode) DESIGN_ODB=$(CURDIR)/$(PLANE_RESULTS)/3_place.odb \
	    CHECK_SDC=$(CURDIR)/constraints/eet_plane/$(mode).sdc$(newline))
	$(call layout_script,flow/rules/report.tcl,RULES_DESIGN=$(PLANE_RESULTS)/3_place.odb)

# Prove the placed netlist, scan chains and repair included, equal to the RTL
# with scan_en held low.
.PHONY: equiv-plane
equiv-plane: $(PLANE_RESULTS)/3_place.odb
	$(PLANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_netlist.tcl RUN_LOG_NAME_STEM=3_netlist \
	    DESIGN_ODB=$(CURDIR)/$(PLANE_RESULTS)/3_place.odb NETLIST=$(CURDIR)/$(PLANE)/eet_plane_placed.v \
	    CHECK_NETLIST=$(CURDIR)/$(PLANE)/eet_plane_placed_check.v
	$(call check_equivalence,eet_plane,$(PLANE)/equivalence,$(PLANE)/eet_plane_placed_check.v,tools/equivalence_plane.yaml,$(PLANE)/synth/stages,$(PLANE_RTL_DIR))

# early sign-off: constraints in every mode and corner on the placed DEF
.PHONY: early-plane
early-plane: $(PLANE)/eet_plane_placed.def
	signoff run $(PLANE_CONFIG) --early $< --out $(PLANE)/signoff_early

# the partition's part of CI, through the routed checks and the views
.PHONY: ci-plane
ci-plane: place-plane check-plane equiv-plane early-plane check-routed-plane views-plane

.PHONY: clean-plane
clean-plane:
	rm -rf $(PLANE)

# ------------------------------------------------------------------------------
# Top level tumut_eet
# ------------------------------------------------------------------------------

TOP ?= build/tumut_eet
TOP_CONFIG ?= signoff/tumut_eet.toml
TOP_RESULTS = $(TOP)/results
TOP_NETLIST = $(TOP)/synth/tumut_eet.v
TOP_SDC := constraints/tumut_eet/func.sdc
# each mode's top SDC, for the hand-off and flat timing; a grade gives its own
TOP_func_SDC ?= $(TOP_SDC)
TOP_shift_SDC ?= constraints/tumut_eet/shift.sdc
FLAT_func_SDC ?= $(TOP_func_SDC)
FLAT_shift_SDC ?= $(TOP_shift_SDC)
TOP_RTL = $(sort $(wildcard rtl/*.v))
# the RTL that the top is synthesized from; a later release gives its patched copy
TOP_RTL_DIR ?= rtl
TOP_SYNTH_RTL = $(sort $(wildcard $(TOP_RTL_DIR)/*.v))
# a later release's flow settings and the floorplan files that they name
TOP_FLOW_ARGS ?=
TOP_FLOORPLAN_EXTRA ?=
TOP_FLOORPLAN_FILES = flow/tumut_eet/config.mk flow/tumut_eet/outline.mk flow/tumut_eet/floorplan.mk \
    $(addprefix flow/tumut_eet/,fastroute.tcl tracks.tcl pins.tcl rules.tcl partitions.tcl rows.tcl scan_replace.tcl pdn.tcl) \
    $(PLANE_RULES) tools/tools.mk
TOP_PLACE_FILES = flow/tumut_eet/place.mk flow/tumut_eet/scan_stitch.tcl flow/scripts/report_place.tcl \
    flow/tumut_eet/stage.tcl flow/scripts/corner_rc.tcl

# Partition views
#
# The partition's own views serve the top once its abstract has the outline
# of flow/eet_plane/outline.mk. Until then preliminary ones, written from a
# copy of the placed partition, serve, and the top's timing on them is an
# estimate. PLANE_VIEWS=preliminary forces these.
TOP_PLANE_VIEWS = $(TOP)/plane_views
PLANE_OUTLINE_SIZE := $(shell awk '$$2 == "DIE_AREA" {printf "%.2f %.2f", $$6, $$7}' flow/eet_plane/outline.mk)
PLANE_OWN_SIZE := $(shell awk '$$1 == "SIZE" {printf "%.2f %.2f", $$2, $$4; exit}' $(PLANE_RESULTS)/eet_plane.lef 2>/dev/null)
PLANE_VIEWS ?= $(if $(and $(PLANE_OWN_SIZE),$(filter $(PLANE_OUTLINE_SIZE),$(PLANE_OWN_SIZE))),own,preliminary)
TOP_VIEWS_DIR = $(if $(filter own,$(PLANE_VIEWS)),$(PLANE_RESULTS),$(TOP_PLANE_VIEWS))
TOP_PLANE_FILES = $(addprefix $(TOP_VIEWS_DIR)/eet_plane,.lef _slow.lib _typ.lib _fast.lib)
TOP_PLANE_GDS = $(if $(filter own,$(PLANE_VIEWS)),$(CURDIR)/$(PLANE_RESULTS)/6_final.gds)
TOP_VIEWS = PLANE_LEF=$(CURDIR)/$(TOP_VIEWS_DIR)/eet_plane.lef PLANE_GDS=$(TOP_PLANE_GDS) \
    PLANE_SLOW_LIB=$(CURDIR)/$(TOP_VIEWS_DIR)/eet_plane_slow.lib PLANE_FAST_LIB=$(CURDIR)/$(TOP_VIEWS_DIR)/eet_plane_fast.lib

# Only the preliminary views are made here. The partition's own are its run's,
# so they are hashed into the keys but never made from this section.
TOP_VIEW_PREREQUISITES = $(if $(filter own,$(PLANE_VIEWS)),,$(TOP_PLANE_FILES))

# run the stock flow on the top
TOP_FLOW = $(call layout_flow,tumut_eet,$(TOP),$(TOP_NETLIST),$(TOP_SDC)) $(TOP_FLOW_ARGS)

# keys
$(eval $(call stage_key,$(TOP)/keys/synth.key,$(TOP_VIEW_PREREQUISITES),$(TOP_SYNTH_RTL) tools/synthesis_top.tcl $(TOP_SDC) $(TOP_VIEWS_DIR)/eet_plane_slow.lib,$(TOOL_VERSIONS)))
$(eval $(call stage_key,$(TOP)/keys/floorplan.key,$(TOP_NETLIST) $(TOP_VIEW_PREREQUISITES),$(TOP_FLOORPLAN_FILES) $(TOP_SDC) $(TOP_PLANE_FILES) $(TOP_FLOORPLAN_EXTRA),$(TOP_FLOW_ARGS)))
$(eval $(call stage_key,$(TOP)/keys/place.key,$(TOP)/keys/floorplan.key,$(TOP_PLACE_FILES),))

# Copy the placed partition once, so that its run can go on beside the top.
# make plane-views-top takes a new copy.
$(TOP_PLANE_VIEWS)/plane_place.odb:
	@mkdir -p $(@D)
	cp $(PLANE_RESULTS)/3_place.odb $@

$(TOP_PLANE_VIEWS)/eet_plane.lef: $(TOP_PLANE_VIEWS)/plane_place.odb flow/tumut_eet/plane_abstract.tcl
	$(call layout_script,flow/tumut_eet/plane_abstract.tcl,DESIGN_ODB=$< LEF=$@)

# preliminary timing views, each corner in a session of its own
TOP_PLANE_slow_LIBS = $(PLANE_slow_LIBS)
TOP_PLANE_typ_LIBS = $(PLANE_typ_LIBS)
TOP_PLANE_fast_LIBS = $(PLANE_fast_LIBS)

$(TOP_PLANE_VIEWS)/eet_plane_%.lib: $(TOP_PLANE_VIEWS)/plane_place.odb $(PLANE_SDC) flow/tumut_eet/plane_timing.tcl
	$(call layout_script,flow/tumut_eet/plane_timing.tcl,CORNER=$* CORNER_LIBS="$(TOP_PLANE_$*_LIBS)" \
	    PLANE_SDC=$(PLANE_SDC) DESIGN_ODB=$< LIB=$@)

.PHONY: plane-views-top
plane-views-top:
	rm -f $(TOP_PLANE_VIEWS)/*
	$(MAKE) --no-print-directory PLANE_VIEWS=preliminary $(addprefix $(TOP_PLANE_VIEWS)/eet_plane,.lef _slow.lib _typ.lib _fast.lib)

# Recompute the committed outline from the partition's abstract.
.PHONY: outline-top
outline-top: $(TOP_VIEW_PREREQUISITES)
	$(call layout_script,flow/tumut_eet/outline.tcl,PLATFORM_DIR=$(PLATFORM_DIR) PLANE_LEF=$(TOP_VIEWS_DIR)/eet_plane.lef \
	    OUTLINE=flow/tumut_eet/outline.mk)

# synthesis
$(TOP_NETLIST): $(TOP)/keys/synth.key
	@echo "partition views: $(PLANE_VIEWS), from $(TOP_VIEWS_DIR)"
	$(call synthesize_top,$(@D),$(TOP_SDC),$(TOP_RTL_DIR),$(TOP_VIEWS_DIR)/eet_plane_slow.lib)

.PHONY: synth-top
synth-top: $(TOP_NETLIST)

# floorplan: outline, partition stack, pins, scan flops, power grid and rules
$(TOP_RESULTS)/2_floorplan.odb: $(TOP)/keys/floorplan.key
	@echo "partition views: $(PLANE_VIEWS), from $(TOP_VIEWS_DIR)"
	$(TOP_FLOW) do-1_synth $(TOP_VIEWS)
	$(TOP_FLOW) do-floorplan $(TOP_VIEWS)

.PHONY: floorplan-top
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

# placement: global placement, scan chains, repair and detailed placement
$(TOP_RESULTS)/3_place.odb: $(TOP)/keys/place.key $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) do-place $(TOP_VIEWS)

$(TOP)/tumut_eet_placed.def $(TOP)/reports/place.rpt &: $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) run $(TOP_VIEWS) RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report \
	    DESIGN_ODB=$(CURDIR)/$(TOP_RESULTS)/3_place.odb REPORT_SDC=$(CURDIR)/$(TOP_SDC) \
	    DEF=$(CURDIR)/$(TOP)/tumut_eet_placed.def REPORT=$(CURDIR)/$(TOP)/reports/place.rpt

.PHONY: place-top
place-top: $(TOP)/tumut_eet_placed.def $(TOP)/reports/place.rpt

# clock tree, with timing repair and the partition diodes in its hook
TOP_CTS_FILES = flow/tumut_eet/cts.mk flow/tumut_eet/post_cts.tcl flow/tumut_eet/partition_antennas.tcl \
    flow/tumut_eet/stage.tcl flow/scripts/corner_rc.tcl
$(eval $(call stage_key,$(TOP)/keys/cts.key,$(TOP)/keys/place.key,$(TOP_CTS_FILES),))

$(TOP_RESULTS)/4_cts.odb: $(TOP)/keys/cts.key $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) do-cts $(TOP_VIEWS)

.PHONY: cts-top
cts-top: $(TOP_RESULTS)/4_cts.odb

# global routing, with repair on its parasitics and antenna repair
TOP_GRT_FILES = flow/tumut_eet/route.mk flow/tumut_eet/global_route.tcl tools/clock_trunk_layers.tcl \
    flow/scripts/corner_rc.tcl
$(eval $(call stage_key,$(TOP)/keys/grt.key,$(TOP)/keys/cts.key,$(TOP_GRT_FILES),))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP)/keys/grt.key $(TOP_RESULTS)/4_cts.odb
	$(TOP_FLOW) do-5_1_grt $(TOP_VIEWS)

.PHONY: grt-top
grt-top: $(TOP_RESULTS)/5_1_grt.odb

# detailed routing, then the clean-up of the routed database and fill cells
TOP_ROUTE_FILES = flow/tumut_eet/route.mk flow/tumut_eet/eco.tcl flow/scripts/corner_spef.tcl flow/scripts/routed_timing.tcl
$(eval $(call stage_key,$(TOP)/keys/route.key,$(TOP)/keys/grt.key,$(TOP_ROUTE_FILES),))

$(TOP_RESULTS)/5_route.odb: $(TOP)/keys/route.key $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW) do-5_2_route $(TOP_VIEWS)
	$(TOP_FLOW) run $(TOP_VIEWS) RUN_SCRIPT=$(CURDIR)/flow/tumut_eet/eco.tcl RUN_LOG_NAME_STEM=5_3_eco
	test -s $(TOP_RESULTS)/5_3_fillcell.odb -a $(TOP_RESULTS)/5_3_fillcell.odb -nt $(TOP_RESULTS)/5_2_route.odb
	$(TOP_FLOW) do-5_route do-5_route.sdc $(TOP_VIEWS)

.PHONY: route-top
route-top: $(TOP_RESULTS)/5_route.odb

# final database, DEF, netlist and SPEF, then the GDS with the partitions' merged in
$(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.spef &: $(TOP_RESULTS)/5_route.odb
	$(TOP_FLOW) do-finish $(TOP_VIEWS)

# The merge is redone when the partition's GDS changes, even with its views
# unchanged.
$(eval $(call stage_key,$(TOP)/keys/gds.key,$(TOP)/keys/route.key,$(filter-out $(CURDIR)/,$(TOP_PLANE_GDS)),))

$(TOP_RESULTS)/6_final.gds: $(TOP)/keys/gds.key $(TOP_RESULTS)/6_final.def
	$(TOP_FLOW) do-gds $(TOP_VIEWS)

.PHONY: finish-top
finish-top: $(TOP_RESULTS)/6_final.gds

# Hand-off views: the GDS, the abstract, a timing view and the extracted wires
# at each corner, the netlist and both modes' stand-alone SDC. Each timing
# view is written in a session of its own, on the wires that sign-off
# extracts at its corner.
TOP_slow_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_VIEWS_DIR)/eet_plane_slow.lib
TOP_typ_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(TOP_VIEWS_DIR)/eet_plane_typ.lib
TOP_fast_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(TOP_VIEWS_DIR)/eet_plane_fast.lib
TOP_EXTRACTED = $(TOP)/extracted
TOP_CORNER_SPEFS = $(foreach corner,slow typ fast,$(TOP_EXTRACTED)/parasitics/$(CORNER_NAME_$(corner)).spef)

$(TOP_CORNER_SPEFS) &: $(TOP_RESULTS)/6_final.def
	signoff run $(TOP_CONFIG) -j $(THREADS) --only parasitics --out $(TOP_EXTRACTED)

$(TOP_RESULTS)/tumut_eet_%.lib: $(TOP_RESULTS)/6_final.def flow/tumut_eet/views.tcl $(TOP_SDC) \
    flow/scripts/abstract.tcl flow/rules/manufacturability.tcl $(TOP_CORNER_SPEFS)
	$(call layout_script,flow/tumut_eet/views.tcl,CORNER=$* CORNER_LIBS="$(TOP_$*_LIBS)" TOP_SDC=$(TOP_SDC) \
	    DESIGN_ODB=$(TOP_RESULTS)/6_final.odb DESIGN_SPEF=$(TOP_EXTRACTED)/parasitics/$(CORNER_NAME_$*).spef \
	    VIEWS_DIR=$(TOP_RESULTS))

$(TOP_RESULTS)/tumut_eet_%.spef: $(TOP_CORNER_SPEFS)
	cp $(TOP_EXTRACTED)/parasitics/$(CORNER_NAME_$*).spef $@

$(TOP_RESULTS)/tumut_eet.lef: $(TOP_RESULTS)/tumut_eet_slow.lib
	test -s $@

$(TOP_RESULTS)/tumut_eet.gds: $(TOP_RESULTS)/6_final.gds
	cp $< $@

$(TOP_RESULTS)/tumut_eet.v: $(TOP_RESULTS)/6_final.def flow/scripts/handoff_netlist.tcl
	$(call layout_script,flow/scripts/handoff_netlist.tcl,DESIGN_ODB=$(TOP_RESULTS)/6_final.odb NETLIST=$@)

# The hand-off SDC of each mode takes every port budget's reference pin from
# the routed top on the extracted wires at every corner, and needs no file of
# the sign-off command. HANDOFF_RUN names the commit that made the layout.
HANDOFF_RUN ?= $(shell git describe --always --dirty)
HANDOFF_CORNERS = slow typ fast
HANDOFF_slow_CELLS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
HANDOFF_typ_CELLS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
HANDOFF_fast_CELLS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
$(foreach corner,$(HANDOFF_CORNERS),$(eval \
    HANDOFF_$(corner)_LIBS = $(HANDOFF_$(corner)_CELLS) $(TOP_VIEWS_DIR)/eet_plane_$(corner).lib$(newline) \
    HANDOFF_$(corner)_SPEF = $(TOP_EXTRACTED)/parasitics/$(CORNER_NAME_$(corner)).spef))

$(TOP_RESULTS)/tumut_eet_func.sdc: $(TOP_func_SDC)
$(TOP_RESULTS)/tumut_eet_shift.sdc: $(TOP_shift_SDC)
$(TOP_RESULTS)/tumut_eet_func.sdc $(TOP_RESULTS)/tumut_eet_shift.sdc: $(TOP_RESULTS)/tumut_eet_%.sdc: \
    flow/tumut_eet/handoff_sdc.tcl $(TOP_RESULTS)/6_final.def $(TOP_CORNER_SPEFS) \
    $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS_DIR)/eet_plane_$(corner).lib)
	$(call layout_script,flow/tumut_eet/handoff_sdc.tcl,MODE=$* MODE_SDC=$(TOP_$*_SDC) CORNERS="$(HANDOFF_CORNERS)" \
	    $(foreach corner,$(HANDOFF_CORNERS),LIBS_$(corner)="$(HANDOFF_$(corner)_LIBS)" SPEF_$(corner)=$(HANDOFF_$(corner)_SPEF)) \
	    DESIGN_ODB=$(TOP_RESULTS)/6_final.odb HANDOFF_RUN="$(HANDOFF_RUN)" OUTPUT=$@) \
	    > $(TOP)/logs/handoff_sdc_$*.log 2>&1 || { tail -5 $(TOP)/logs/handoff_sdc_$*.log; exit 1; }
	grep "^handoff sdc:" $(TOP)/logs/handoff_sdc_$*.log

.PHONY: views-top
views-top: $(addprefix $(TOP_RESULTS)/tumut_eet,.gds .lef _slow.lib _typ.lib _fast.lib .v \
    _slow.spef _typ.spef _fast.spef _func.sdc _shift.sdc)

# routed picture, from the GDS, with the partitions as frames
$(TOP)/tumut_eet_routed.png: $(TOP_RESULTS)/6_final.gds flow/tumut_eet/picture.py
	QT_QPA_PLATFORM=offscreen LAYOUT=$< IMAGE=$@ WIDTH=1200 LEVELS=1 LAYER_PROPERTIES=$(PLATFORM_DIR)/sg13g2.lyp \
	    HIDDEN_LAYERS="Metal1 TopMetal1 TopMetal2 TopVia" klayout -zz -r flow/tumut_eet/picture.py

# Floorplan check (channels, TopMetal2 spacing, pins, layers, scan) and the
# manufacturability report on the routed top.
.PHONY: check-routed-top
check-routed-top: $(TOP_RESULTS)/6_final.gds $(TOP)/tumut_eet_routed.png
	$(TOP_FLOW) run $(TOP_VIEWS) RUN_SCRIPT=$(CURDIR)/flow/checks/floorplan.tcl RUN_LOG_NAME_STEM=6_check_floorplan \
	    CHECK_DESIGN=$(CURDIR)/$(TOP_RESULTS)/6_final.odb
	$(call layout_script,flow/rules/report.tcl,RULES_DESIGN=$(TOP_RESULTS)/6_final.odb)

# Both checks must fail on broken copies of the routed top.
.PHONY: test-routed-checks
test-routed-checks: $(TOP_RESULTS)/6_final.gds
	LAYOUT_EXE=$(LAYOUT_EXE) tests/rules/bad_layout.sh $(TOP_RESULTS)/6_final.odb
	LAYOUT_EXE=$(LAYOUT_EXE) tests/checks/bad_floorplan.sh $(TOP_RESULTS)/6_final.odb

# The trunk and leaf block settings: the routed top passes with and without
# naming tumut_eet, and a small chip around the top's abstract with its clock
# on Metal2 or Metal4 into clk_core fails while tumut_eet is in neither list,
# fails on Metal2 alone as a trunk block and passes as a leaf block.
RULES_CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

.PHONY: test-trunk-blocks
test-trunk-blocks: $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/tumut_eet.lef
	LAYOUT_EXE=$(LAYOUT_EXE) CHIP_LEFS="$(RULES_CELL_LEFS)" \
	    tests/rules/trunk_blocks.sh $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/tumut_eet.lef

# The rule script on both inputs of each level: the layout tool's .odb, and
# the DEF on the LEFs in OpenROAD, as an integrator runs it. The table of
# clock nets, trunk nets and violations lands in RULES_TABLE; the run fails
# where the inputs give other trunk nets. Another layout's table, an ECO'd
# top's say: make rules-inputs-table RULES_TOP=DIR/6_final.odb RULES_TABLE=DIR2
# (each DEF is taken beside its .odb unless RULES_TOP_DEF or RULES_PLANE_DEF
# names it; the top's DEF reads the partition abstract RULES_PLANE_LEF;
# RULES_PLANE= leaves the partition out).
RULES_TOP ?= $(TOP_RESULTS)/6_final.odb
RULES_PLANE ?= $(PLANE_RESULTS)/6_final.odb
RULES_TOP_DEF ?= $(RULES_TOP:.odb=.def)
RULES_PLANE_DEF ?= $(RULES_PLANE:.odb=.def)
RULES_PLANE_LEF ?= $(PLANE_RESULTS)/eet_plane.lef
RULES_TABLE ?= build/rules/inputs_table
RULES_SRAM_LEF ?= $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

.PHONY: rules-inputs-table
rules-inputs-table:
	python3 flow/checks/rules_inputs.py --out $(RULES_TABLE) --layout-exe $(LAYOUT_EXE) \
	    $(if $(RULES_PLANE),--level eet_plane $(RULES_PLANE) $(RULES_PLANE_DEF) \
	        "$(RULES_CELL_LEFS) $(RULES_SRAM_LEF)") \
	    $(if $(RULES_TOP),--level tumut_eet $(RULES_TOP) $(RULES_TOP_DEF) "$(RULES_CELL_LEFS) $(RULES_PLANE_LEF)")

# Hand-off timing
#
# A fresh timing session on the hand-off files alone (netlist, extracted
# wires, the kit's and the partition's Liberty, the hand-off SDC) must give
# the whole sign-off's setup and hold WNS of the same layout in each mode at
# the slow and fast corners, within 10 ps. The sign-off's record must name
# this layout's DEF and partition views.
HANDOFF = $(TOP)/handoff
TOP_SIGNOFF = $(TOP)/signoff
HANDOFF_TOLERANCE_PS = 10
HANDOFF_CHECK_CORNERS = slow fast
HANDOFF_RECORDED = $(TOP)/results/6_final.def=$(TOP_RESULTS)/6_final.def \
    $(foreach corner,$(HANDOFF_CORNERS),$(PLANE)/results/eet_plane_$(corner).lib=$(TOP_VIEWS_DIR)/eet_plane_$(corner).lib)
check_handoff_inputs = python3 flow/checks/handoff_inputs.py --record $(TOP_SIGNOFF)/report.json \
    --recorded $(HANDOFF_RECORDED) --netlist $(TOP_RESULTS)/tumut_eet.v --def $(TOP_RESULTS)/6_final.def

# handoff_timing_env MODE, CORNER, SDC, RESULT_STEM[, SPEF]
handoff_timing_env = MODE=$(1) CORNER=$(2) SDC=$(3) TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
    LIBS="$(HANDOFF_$(2)_LIBS)" NETLIST=$(TOP_RESULTS)/tumut_eet.v SPEF=$(or $(5),$(HANDOFF_$(2)_SPEF)) \
    SIGNOFF_FACTS=$(TOP_SIGNOFF)/timing/$(1)/$(CORNER_NAME_$(2))/sta.tsv RESULT=$(4).tsv REPORT=$(4).rpt

.PHONY: check-handoff-timing
check-handoff-timing: $(TOP_RESULTS)/tumut_eet_func.sdc $(TOP_RESULTS)/tumut_eet_shift.sdc $(TOP_RESULTS)/tumut_eet.v
	@mkdir -p $(HANDOFF)/timing
	$(check_handoff_inputs)
	rm -f $(HANDOFF)/timing/*.tsv
	failed=0; \
	$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
	    $(call handoff_timing_env,$(mode),$(corner),$(TOP_RESULTS)/tumut_eet_$(mode).sdc,$(HANDOFF)/timing/$(mode)_$(corner)) \
	    sta -no_init -no_splash -threads $(THREADS) -exit flow/checks/handoff_timing.tcl \
	    > $(HANDOFF)/timing/$(mode)_$(corner).log 2>&1 || failed=1; \
	    grep -h "^handoff timing: $(mode) $(corner)" $(HANDOFF)/timing/$(mode)_$(corner).log;)) \
	python3 flow/checks/handoff_tables.py timing $(HANDOFF)/timing $(HANDOFF)/handoff_timing.csv \
	    $(HANDOFF)/handoff_timing.rst --corners $(HANDOFF_CHECK_CORNERS) || failed=1; \
	exit $$failed

# The timing check must fail on a changed input delay, an early or a missing
# reference pin, a missing SPEF and a sign-off record without its figure. The
# input check must fail on another DEF and on a netlist that is not the DEF's.
.PHONY: test-handoff
test-handoff: $(TOP_RESULTS)/tumut_eet_func.sdc $(TOP_RESULTS)/tumut_eet.v
	@mkdir -p $(HANDOFF)/test
	$(call handoff_timing_env,func,slow,$(TOP_RESULTS)/tumut_eet_func.sdc,$(HANDOFF)/test/good) STA_THREADS=$(THREADS) \
	    WORK=$(HANDOFF)/test tests/handoff/bad_handoff.sh
	WORK=$(HANDOFF)/test_inputs tests/handoff/bad_inputs.sh $(TOP_SIGNOFF)/report.json $(TOP_RESULTS)/6_final.def \
	    $(TOP_RESULTS)/tumut_eet.v

# The same sessions on the flow's own SPEF, which serves every corner, and
# the totals of both extractions. This is a study: differences are tabled,
# not failed, but a session without a result still fails.
.PHONY: compare-handoff-spef
compare-handoff-spef: $(TOP_RESULTS)/tumut_eet_func.sdc $(TOP_RESULTS)/tumut_eet_shift.sdc
	@mkdir -p $(HANDOFF)/timing_flow_spef
	rm -f $(HANDOFF)/timing_flow_spef/*.tsv
	$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
	    $(call handoff_timing_env,$(mode),$(corner),$(TOP_RESULTS)/tumut_eet_$(mode).sdc,$(HANDOFF)/timing_flow_spef/$(mode)_$(corner),$(TOP_RESULTS)/6_final.spef) \
	    sta -no_init -no_splash -threads $(THREADS) -exit flow/checks/handoff_timing.tcl \
	    > $(HANDOFF)/timing_flow_spef/$(mode)_$(corner).log 2>&1 || true; \
	    grep -h "^handoff timing: $(mode) $(corner) .*WNS" $(HANDOFF)/timing_flow_spef/$(mode)_$(corner).log;))
	python3 flow/checks/handoff_tables.py timing $(HANDOFF)/timing_flow_spef $(HANDOFF)/handoff_timing_flow_spef.csv \
	    $(HANDOFF)/handoff_timing_flow_spef.rst --corners $(HANDOFF_CHECK_CORNERS) --study
	python3 flow/checks/handoff_tables.py spef $(HANDOFF)/spef_totals.csv $(HANDOFF)/spef_totals.rst \
	    "flow SPEF=$(TOP_RESULTS)/6_final.spef" \
	    $(foreach corner,$(HANDOFF_CORNERS),"extracted $(corner)=$(HANDOFF_$(corner)_SPEF)")

# model_compare VIEW, CORNER, LIBS, SPEF
define model_compare
	VIEW=$(1) CORNER=$(2) LIBS="$(3)" SPEF=$(4) NETLIST=$(TOP_RESULTS)/tumut_eet.v SDC=$(TOP_RESULTS)/tumut_eet_func.sdc \
	    RESULT=$(HANDOFF)/model/$(1)_$(2).tsv sta -no_init -no_splash -threads $(THREADS) -exit flow/checks/model_compare.tcl \
	    > $(HANDOFF)/model/$(1)_$(2).log 2>&1 || { grep "^model compare" $(HANDOFF)/model/$(1)_$(2).log; exit 1; }
	grep "^model compare: " $(HANDOFF)/model/$(1)_$(2).log

endef

# The top's timing views against the routed top at each corner, on the
# extracted wires that the views were written on.
.PHONY: model-compare
model-compare: $(TOP_RESULTS)/tumut_eet_func.sdc $(addprefix $(TOP_RESULTS)/tumut_eet,_slow.lib _typ.lib _fast.lib .v)
	@mkdir -p $(HANDOFF)/model
	rm -f $(HANDOFF)/model/*.tsv
	$(foreach corner,$(HANDOFF_CORNERS), \
	    $(call model_compare,model,$(corner),$(HANDOFF_$(corner)_CELLS) $(TOP_RESULTS)/tumut_eet_$(corner).lib,) \
	    $(call model_compare,routed_signoff,$(corner),$(HANDOFF_$(corner)_LIBS),$(HANDOFF_$(corner)_SPEF)) \
	    $(call model_compare,routed_flow,$(corner),$(HANDOFF_$(corner)_LIBS),$(TOP_RESULTS)/6_final.spef))
	python3 flow/checks/handoff_tables.py model $(HANDOFF)/model $(HANDOFF)/model_compare.csv $(HANDOFF)/model_compare.rst

# Reserved tracks in the abstracts
#
# Both abstracts must leave every reserved Metal5 track open, and the check
# must fail on bloated, pin-on-track and unreadable copies of the top's. The
# writer must refuse a Metal5 pin on a track.
ABSTRACT_TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef

.PHONY: check-abstract
check-abstract: $(PLANE_RESULTS)/eet_plane.lef $(TOP_RESULTS)/tumut_eet.lef
	failed=0; \
	for lef in $^; do python3 flow/checks/abstract_tracks.py $$lef $(ABSTRACT_TECH_LEF) || failed=1; done; \
	exit $$failed

.PHONY: test-abstract
test-abstract: $(TOP_RESULTS)/tumut_eet.lef
	LAYOUT_EXE=$(LAYOUT_EXE) THREADS=$(THREADS) TECH_LEF=$(ABSTRACT_TECH_LEF) \
	    tests/checks/abstract_tracks.sh $< $(TOP_RESULTS)/6_final.odb

# Flat timing and insertion delay through the hierarchy
#
# Both levels' netlists are linked, and each level is annotated with the wires
# that the sign-off extracts at each corner, the partitions by their path. The
# extraction runs on the routed top and on the partition's own files.
FLAT_slow_CORNER = $(CORNER_NAME_slow)
FLAT_fast_CORNER = $(CORNER_NAME_fast)
INSERTION_LIMIT = 5.1
PLANE_PIN_LIMIT = 1.8
# the partition's share, checked where a release gives it
PLANE_SHARE_LIMIT ?=

.PHONY: extract-top
extract-top: $(TOP_CORNER_SPEFS) $(PLANE_CORNER_SPEFS)

# flat_env MODE, CORNER, SDC
flat_env = MODE=$(1) CORNER=$(2) FLAT_SDC=$(3) CORNER_LIBS="$(PLANE_$(2)_LIBS)" $(if $(FLAT_SETUP_MIN),FLAT_SETUP_MIN=$(FLAT_SETUP_MIN)) \
    TOP_NETLIST=$(TOP_EXTRACTED)/layout/final.v PLANE_NETLIST=$(PLANE_EXTRACTED)/layout/final.v \
    TOP_SPEF=$(TOP_EXTRACTED)/parasitics/$(FLAT_$(2)_CORNER).spef \
    PLANE_SPEF=$(PLANE_EXTRACTED)/parasitics/$(FLAT_$(2)_CORNER).spef

# Every mode and corner runs, and the target fails if any of them does.
.PHONY: flat-timing-top
flat-timing-top:
	@mkdir -p $(TOP)/reports
	failed=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast, \
	    $(call flat_env,$(mode),$(corner),$(FLAT_$(mode)_SDC)) REPORT=$(TOP)/reports/flat_$(mode)_$(corner).rpt \
	    $(LAYOUT_EXE) -no_init -threads $(THREADS) -exit flow/tumut_eet/flat_timing.tcl > $(TOP)/logs/flat_$(mode)_$(corner).log 2>&1 \
	    || failed=1; grep -h "^flat: $(mode) $(corner) [a-zA-Z]" $(TOP)/logs/flat_$(mode)_$(corner).log;)) \
	exit $$failed

.PHONY: insertion-delay-top
insertion-delay-top:
	@mkdir -p $(TOP)/reports
	$(call flat_env,func,slow,$(TOP_SDC)) INSERTION_LIMIT=$(INSERTION_LIMIT) PLANE_PIN_LIMIT=$(PLANE_PIN_LIMIT) PLANE_SHARE_LIMIT=$(PLANE_SHARE_LIMIT) REPORT=$(TOP)/reports/insertion_delay.rpt \
	    $(LAYOUT_EXE) -no_init -threads $(THREADS) -exit flow/tumut_eet/insertion_delay.tcl > $(TOP)/logs/insertion_delay.log 2>&1 \
	    || { grep "^insertion delay" $(TOP)/logs/insertion_delay.log; tail -3 $(TOP)/logs/insertion_delay.log; exit 1; }
	grep "^insertion delay" $(TOP)/logs/insertion_delay.log

# A grade with a flat-only file must fail flat timing on its top SDC alone,
# which times the line store's capture registers in one cycle.
.PHONY: test-flat-exception
test-flat-exception:
	@mkdir -p $(TOP)/bad_flat
	if $(call flat_env,func,slow,$(TOP_SDC)) REPORT=$(TOP)/bad_flat/no_exception.rpt \
	    $(LAYOUT_EXE) -no_init -threads $(THREADS) -exit flow/tumut_eet/flat_timing.tcl > $(TOP)/bad_flat/no_exception.log 2>&1; \
	    then echo "test-flat-exception: flat timing passed without the line store's exception"; exit 1; fi
	grep -h "^flat: func slow setup" $(TOP)/bad_flat/no_exception.log
	@echo "test-flat-exception: flat timing failed on the top SDC alone, as it must"

# The partitions' share must fail under a limit of 1.0 ns, below any tree
# across a partition.
.PHONY: test-insertion-share
test-insertion-share:
	@mkdir -p $(TOP)/bad_flat
	if $(call flat_env,func,slow,$(TOP_SDC)) INSERTION_LIMIT=$(INSERTION_LIMIT) PLANE_PIN_LIMIT=$(PLANE_PIN_LIMIT) \
	    PLANE_SHARE_LIMIT=1.0 REPORT=$(TOP)/bad_flat/share.rpt $(LAYOUT_EXE) -no_init -threads $(THREADS) -exit \
	    flow/tumut_eet/insertion_delay.tcl > $(TOP)/bad_flat/share.log 2>&1; \
	    then echo "test-insertion-share: the share passed a limit of 1.0 ns"; exit 1; fi
	grep -h "inside: .* FAIL" $(TOP)/bad_flat/share.log
	@echo "test-insertion-share: the partitions' share failed under 1.0 ns, as it must"

# Both must fail on bad inputs: a clock cut to 2 ns for flat timing, and a
# 3 ns source latency on both clocks for the insertion delay.
.PHONY: test-flat-top
test-flat-top:
	@mkdir -p $(TOP)/bad_flat
	sed 's/-name clk_core -period [0-9.]*/-name clk_core -period 2.0/' $(TOP_SDC) > $(TOP)/bad_flat/short_period.sdc
	{ cat $(TOP_SDC); echo 'set_clock_latency -source 3.0 [all_clocks]'; } > $(TOP)/bad_flat/late_clock.sdc
	if $(call flat_env,func,slow,$(TOP)/bad_flat/short_period.sdc) REPORT=$(TOP)/bad_flat/flat.rpt \
	    $(LAYOUT_EXE) -no_init -threads $(THREADS) -exit flow/tumut_eet/flat_timing.tcl > $(TOP)/bad_flat/flat.log 2>&1; \
	    then echo "test-flat: flat timing passed a 2 ns clock"; exit 1; fi
	grep -h "^flat: func slow [a-zA-Z]" $(TOP)/bad_flat/flat.log
	if $(call flat_env,func,slow,$(TOP)/bad_flat/late_clock.sdc) INSERTION_LIMIT=$(INSERTION_LIMIT) PLANE_PIN_LIMIT=$(PLANE_PIN_LIMIT) \
	    REPORT=$(TOP)/bad_flat/insertion.rpt $(LAYOUT_EXE) -no_init -threads $(THREADS) -exit \
	    flow/tumut_eet/insertion_delay.tcl > $(TOP)/bad_flat/insertion.log 2>&1; \
	    then echo "test-flat: the insertion delay passed a 3 ns source latency"; exit 1; fi
	grep -h "^insertion delay: clk" $(TOP)/bad_flat/insertion.log
	@echo "test-flat: both checks failed on their bad inputs"

# The kit's antenna deck, in a run-time copy that credits no diode with less
# than 0.16 um2 of area, on the top's merged GDS. The sign-off's antenna check
# reads the partitions' abstract, and the kit's own deck counts a driver that
# only a higher metal joins, so this copy is the one that shows a net across a
# partition's edge. It takes about ten minutes.
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-top
antenna-top: $(TOP_RESULTS)/6_final.gds
	@mkdir -p $(TOP)/antenna
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(TOP)/antenna/strict.drc
	klayout -b -r $(TOP)/antenna/strict.drc -rd input=$(CURDIR)/$< -rd topcell=tumut_eet \
	    -rd report=$(CURDIR)/$(TOP)/antenna/antenna.lyrdb > $(TOP)/antenna/strict.log 2>&1
	@markers=$$(grep -c "<item>" $(TOP)/antenna/antenna.lyrdb || true); \
	    echo "antenna: $$markers markers in $(TOP)/antenna/antenna.lyrdb"; test "$$markers" -eq 0

# the whole sign-off of the routed top, once the partition's has finished
.PHONY: signoff-top
signoff-top: $(TOP_RESULTS)/6_final.gds
	signoff run $(TOP_CONFIG) -j $(THREADS) --out $(TOP)/signoff $(SIGNOFF_FLAGS)

# floorplan and scan targets of the placed top, with the flow's settings
.PHONY: check-floorplan-top
check-floorplan-top: $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) run $(TOP_VIEWS) RUN_SCRIPT=$(CURDIR)/flow/checks/floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan \
	    CHECK_DESIGN=$(CURDIR)/$(TOP_RESULTS)/3_place.odb

# the same check on the routed partition, with PLANNED_AREA for cells still to come
.PHONY: check-floorplan-routed-plane
check-floorplan-routed-plane: $(PLANE_RESULTS)/6_final.gds
	$(PLANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/checks/floorplan.tcl RUN_LOG_NAME_STEM=6_check_floorplan \
	    CHECK_DESIGN=$(CURDIR)/$(PLANE_RESULTS)/6_final.odb PLANNED_AREA=$(PLANNED_AREA)

# the same check on the placed partition
.PHONY: check-floorplan-plane
check-floorplan-plane: $(PLANE_RESULTS)/3_place.odb
	$(PLANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/checks/floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan \
	    CHECK_DESIGN=$(CURDIR)/$(PLANE_RESULTS)/3_place.odb

# manufacturability report on the placed top
.PHONY: rules-top
rules-top: $(TOP_RESULTS)/3_place.odb
	$(call layout_script,flow/rules/report.tcl,RULES_DESIGN=$(TOP_RESULTS)/3_place.odb)

# Both checks must fail on broken copies of the placed top.
.PHONY: test-checks
test-checks: $(TOP_RESULTS)/3_place.odb
	LAYOUT_EXE=$(LAYOUT_EXE) tests/rules/bad_layout.sh $(TOP_RESULTS)/3_place.odb
	LAYOUT_EXE=$(LAYOUT_EXE) tests/checks/bad_floorplan.sh $(TOP_RESULTS)/3_place.odb

# early sign-off: constraints in every mode and corner on the placed DEF
.PHONY: early-top
early-top: $(TOP)/tumut_eet_placed.def $(TOP_VIEW_PREREQUISITES)
	signoff run signoff/tumut_eet.toml --early $< --out $(TOP)/signoff_early -j $(THREADS) -D plane_views=$(TOP_VIEWS_DIR)

# The top's part of CI: placement and its checks, then routing, the routed
# checks, views, flat timing and insertion delay, each check with its
# failing case.
.PHONY: ci-top
ci-top: place-top check-floorplan-top rules-top test-checks early-top
	$(MAKE) --no-print-directory finish-top views-top check-routed-top test-routed-checks test-trunk-blocks check-abstract test-abstract
	$(MAKE) --no-print-directory extract-top
	$(MAKE) --no-print-directory flat-timing-top insertion-delay-top test-flat-top

.PHONY: clean-top
clean-top:
	rm -rf $(TOP)/synth $(TOP)/results $(TOP)/logs $(TOP)/reports $(TOP)/objects $(TOP)/keys

# Landing checks
#
# The README's test command. It runs the specification and testbench checks
# of both levels, the partition and the top through placement, and the early
# sign-off, and ends with a count of passed and failed steps.

.PHONY: ci
ci:
	scripts/ci.sh

# The partition's own bench, and its failing case on a copy of the RTL whose
# NO_MATCH_CODE register has no reset
.PHONY: plane-bench test-plane-bench
plane-bench:
	$(MAKE) --no-print-directory -f tb/Makefile plane-run

test-plane-bench:
	$(MAKE) --no-print-directory -f tb/Makefile test-plane-bench

# ------------------------------------------------------------------------------
# Release 1.1: functional ECO on the routed top
# ------------------------------------------------------------------------------

# The release 1.0 RTL and bench stay as they are. The ECO's changes are
# patches in eco/, applied here to copies that the ECO's synthesis, sign-off
# and bench read.
ECO = build/eco
ECO_TOP = build/tumut_eet_eco
ECO_RTL = $(ECO)/rtl
ECO_NETLIST = $(ECO_TOP)/synth/tumut_eet.v
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_CONFIG = signoff/tumut_eet_eco.toml
ECO_RESULTS = $(ECO_TOP)/results

ifneq ($(TOP),$(ECO_TOP))
$(ECO)/sources.stamp: $(TOP_RTL) tb/tb_tumut_eet.sv $(wildcard $(ECO_PATCHES))
	rm -rf $(ECO_RTL) $(ECO)/tb
	mkdir -p $(ECO_RTL) $(ECO)/tb
	cp $(TOP_RTL) $(ECO_RTL)/
	cp tb/tb_tumut_eet.sv $(ECO)/tb/
	$(foreach patch,$(ECO_PATCHES),patch -s -d $(ECO) -p1 --no-backup-if-mismatch < $(patch)$(newline))
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO)/sources.stamp

# The patched bench is built twice: on the patched RTL, where all its runs
# must pass, and on the release 1.0 RTL, where the run reserved must fail.
# A release run that ends without the bench's own verdict (a crash or the
# watchdog) counts as no verdict, never as the expected failure.
ECO_BENCH = build/tb_eco
ECO_RELEASE_BENCH = build/tb_eco_release

$(ECO)/release_bench.json: designs/tumut_eet_eco.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = [f.replace("$(ECO_RTL)/", "rtl/") for f in d["files"]]; json.dump(d, sys.stdout, indent=2)' $< > $@

.PHONY: test-eco-bench
test-eco-bench: $(ECO)/sources.stamp $(ECO)/release_bench.json
	$(MAKE) --no-print-directory -C tb build DESIGN=$(CURDIR)/designs/tumut_eet_eco.json BUILD=$(CURDIR)/$(ECO_BENCH)
	$(MAKE) --no-print-directory -C tb build DESIGN=$(CURDIR)/$(ECO)/release_bench.json BUILD=$(CURDIR)/$(ECO_RELEASE_BENCH)
	@echo "test-eco-bench: every run on the patched RTL, which must pass"
	@patched=PASS; \
	python3 tb/run_bench.py --design designs/tumut_eet_eco.json --program $(ECO_BENCH)/obj/Vtb_tumut_eet \
	    --logs $(ECO_BENCH)/runs --jobs $(THREADS) || patched=FAIL; \
	echo "test-eco-bench: run reserved on the release 1.0 RTL, which must fail"; \
	log=$(ECO_RELEASE_BENCH)/runs/reserved.log; \
	rm -f $$log; \
	python3 tb/run_bench.py --design $(ECO)/release_bench.json --program $(ECO_RELEASE_BENCH)/obj/Vtb_tumut_eet \
	    --logs $(ECO_RELEASE_BENCH)/runs --only reserved || true; \
	release="no verdict"; \
	if [ -f $$log ] && tail -n 20 $$log | grep -q '^BENCH PASS'; then release=PASS; fi; \
	if [ -f $$log ] && grep -q '^[0-9]* pages, [0-9]* resets, [1-9][0-9]* errors' $$log \
	    && grep -q '^BENCH FAIL' $$log; then release=FAIL; fi; \
	echo "test-eco-bench: steps and errors of the release 1.0 run ($$log)"; \
	if [ -f $$log ]; then grep -E '^(step [0-9]+ |ERROR)' $$log | sed 's/^/    /'; fi; \
	echo "test-eco-bench: patched RTL $$patched (must pass), release 1.0 RTL $$release (must fail)"; \
	[ "$$patched" = PASS ] && [ "$$release" = FAIL ]

# synthesis of the patched RTL, against the partition's own timing view
$(eval $(call stage_key,$(ECO_TOP)/keys/eco_synth.key,$(ECO)/sources.stamp,$(ECO_RTL)/*.v tools/synthesis_top.tcl $(TOP_SDC) $(PLANE_RESULTS)/eet_plane_slow.lib,$(TOOL_VERSIONS)))

$(ECO_NETLIST): $(ECO_TOP)/keys/eco_synth.key
	$(call synthesize_top,$(@D),$(TOP_SDC),$(ECO_RTL),$(PLANE_RESULTS)/eet_plane_slow.lib)

.PHONY: synth-eco
synth-eco: $(ECO_NETLIST)

# The start is the routed release 1.0 top, copied so that the ECO and its
# sign-off's frozen check keep it whatever is built later.
ECO_START = $(ECO_TOP)/start

$(ECO_START)/6_final.odb $(ECO_START)/6_final.def $(ECO_START)/6_final.v $(ECO_START)/6_final.sdc &: $(TOP_RESULTS)/6_final.def
	@mkdir -p $(ECO_START)
	$(foreach file,6_final.odb 6_final.def 6_final.v 6_final.sdc,cp $(TOP_RESULTS)/$(file) $(ECO_START)/$(file)$(newline))

# The patch: the cones of the registers whose next state differs between the
# start netlist and the patched RTL's, built from the patched netlist's
# cells wherever the start netlist has no net of the same function.
ECO_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_PATCH = $(ECO_TOP)/patch/patch.tcl

$(ECO_PATCH): $(ECO_START)/6_final.v $(ECO_NETLIST) flow/scripts/eco_patch.py $(PLANE_RESULTS)/eet_plane.lef
	@mkdir -p $(@D)
	python3 flow/scripts/eco_patch.py --liberty $(ECO_LIBS) --lef $(PLANE_RESULTS)/eet_plane.lef \
	    --start $(ECO_START)/6_final.v --new $(ECO_NETLIST) --tcl $@ --report $(@D)/patch.rpt

.PHONY: patch-eco
patch-eco: $(ECO_PATCH)

# The generator must refuse an unchanged and a broken patched netlist.
.PHONY: test-eco-patch
test-eco-patch: $(ECO_START)/6_final.v $(ECO_NETLIST)
	tests/eco/bad_patch.sh $(ECO_LIBS) $(PLANE_RESULTS)/eet_plane.lef $(ECO_START)/6_final.v $(ECO_NETLIST) \
	    $(ECO_TOP)/test_patch

# The layout stage: the patch in the routed database, new cells placed with
# every start cell locked, changed nets routed again, timing repaired on the
# extracted wires, then the stock final report and GDS merge.
ECO_FLOW = $(call layout_flow,tumut_eet,$(ECO_TOP),$(ECO_NETLIST),$(TOP_SDC))
ECO_LAYOUT_FILES = flow/tumut_eet/functional_eco.tcl flow/tumut_eet/global_route.tcl flow/tumut_eet/rules.tcl \
    flow/scripts/routed_timing.tcl flow/scripts/corner_spef.tcl flow/scripts/corner_rc.tcl $(PLANE_RULES) \
    tools/clock_trunk_layers.tcl flow/tumut_eet/route.mk
$(eval $(call stage_key,$(ECO_TOP)/keys/eco_layout.key,$(ECO_PATCH) $(ECO_START)/6_final.odb,$(ECO_LAYOUT_FILES),))

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_TOP)/keys/eco_layout.key
	$(ECO_FLOW) run $(TOP_VIEWS) RUN_SCRIPT=$(CURDIR)/flow/tumut_eet/functional_eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    START_ODB=$(CURDIR)/$(ECO_START)/6_final.odb START_SDC=$(CURDIR)/$(ECO_START)/6_final.sdc \
	    ECO_PATCH=$(CURDIR)/$(ECO_PATCH)
	grep -h "^eco: start cells\|^eco: .*timing on extracted" $(ECO_TOP)/logs/6_0_eco.log

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v &: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report $(TOP_VIEWS)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW) do-gds $(TOP_VIEWS)

.PHONY: layout-eco
layout-eco: $(ECO_RESULTS)/6_final.gds

# picture of the ECO's cells among their neighbours, from the routed DEF
$(ECO_TOP)/tumut_eet_eco_cells.png: $(ECO_RESULTS)/6_final.def flow/tumut_eet/eco_picture.py
	QT_QPA_PLATFORM=offscreen LAYOUT=$< IMAGE=$@ WIDTH=900 LAYER_PROPERTIES=$(PLATFORM_DIR)/sg13g2.lyp \
	    LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(CURDIR)/$(PLANE_RESULTS)/eet_plane.lef" \
	    klayout -zz -r flow/tumut_eet/eco_picture.py

.PHONY: picture-eco
picture-eco: $(ECO_TOP)/tumut_eet_eco_cells.png

# the whole sign-off of the ECO'd top
.PHONY: signoff-eco
signoff-eco: $(ECO_RESULTS)/6_final.gds $(ECO)/sources.stamp
	signoff run $(ECO_CONFIG) -j $(THREADS) --out $(ECO_TOP)/signoff $(SIGNOFF_FLAGS)

# The routed top's own checks and hand-off views, made on the ECO'd database
# by the same targets with TOP set to it. Its results are never remade
# there, since only the ECO stage above builds them.
ECO_MAKE = $(MAKE) --no-print-directory TOP=$(ECO_TOP) TOP_CONFIG=$(ECO_CONFIG) DFT=build/dft_eco \
    XCHECK_RTL=$(ECO_RTL) PLANE_VIEWS=own \
    $(foreach file,synth/tumut_eet.v results/6_final.odb results/6_final.def results/6_final.v results/6_final.gds \
    results/6_final.spef,-o $(ECO_TOP)/$(file))

.PHONY: checks-eco handoff-eco
checks-eco: $(ECO_RESULTS)/6_final.gds $(ECO)/sources.stamp
	$(ECO_MAKE) check-routed-top extract-top
	$(ECO_MAKE) flat-timing-top insertion-delay-top
	$(ECO_MAKE) scan-shift-top xcheck-top xcheck-rtl

handoff-eco: $(ECO_RESULTS)/6_final.gds
	$(ECO_MAKE) views-top check-abstract check-handoff-timing test-handoff model-compare
endif

# ------------------------------------------------------------------------------
# Release 1.2: spare cells
# ------------------------------------------------------------------------------

# The partition is laid out again in its release 1.0 outline, with the tie
# cells shared, global placement's own buffering left out and a spare cluster
# within reach of every register. The trial is the same layout without the
# spares, which shows the recovered area.
R12_PLANE = build/eet_plane_r12
R12_TRIAL = build/eet_plane_trial12
R12_PLANE_ARGS = POST_GLOBAL_PLACE_TCL=$(CURDIR)/flow/eet_plane/spares_place.tcl \
    POST_CTS_TCL=$(CURDIR)/flow/eet_plane/spares_cts.tcl CTS_MAX_SLEW=0.10 SETUP_SLACK_MARGIN=0.3 \
    ROUTED_SETUP_MARGIN=0.25
R12_PLANE_FILES = flow/eet_plane/spares_place.tcl flow/eet_plane/spares_cts.tcl flow/scripts/spares.tcl
r12_plane_settings = PLANE=$(1) PLANE_CONFIG=$(2) SYNTH_EFFORT=high \
    PLANE_FLOW_ARGS="$(R12_PLANE_ARGS) PLANE_SPARES=$(3)" PLANE_RELEASE_FILES="$(R12_PLANE_FILES)"
r12_plane_make = $(MAKE) --no-print-directory $(call r12_plane_settings,$(1),$(2),$(3))

R12_PLANE_MAKE = $(call r12_plane_make,$(R12_PLANE),signoff/eet_plane_r12.toml,1) DFT=build/dft_r12
R12_TRIAL_MAKE = $(call r12_plane_make,$(R12_TRIAL),signoff/eet_plane_trial12.toml,0) DFT=build/dft_trial12

# The spare clock gates go in at the tree step, and until then their test
# enables have no clock, so the early sign-off of release 1.2's partition runs
# on the database after the tree.
$(R12_PLANE)/eet_plane_cts.def: $(R12_PLANE)/results/4_cts.odb flow/scripts/write_def.tcl
	$(call layout_script,flow/scripts/write_def.tcl,DESIGN_ODB=$< DEF=$@)

.PHONY: trial-plane-r12 layout-plane-r12 views-plane-r12 early-plane-r12
early-plane-r12: $(R12_PLANE)/eet_plane_cts.def
	signoff run signoff/eet_plane_r12.toml --early $< --out $(R12_PLANE)/signoff_early

trial-plane-r12:
	$(R12_TRIAL_MAKE) finish-plane

layout-plane-r12:
	$(R12_PLANE_MAKE) finish-plane

views-plane-r12:
	$(R12_PLANE_MAKE) views-plane

# The frozen check compares the release 1.2 partition with the routed
# release 1.0 one, copied so that later builds leave it.
$(R12_PLANE)/start/6_final.def: $(PLANE_RESULTS)/6_final.def
	@mkdir -p $(@D)
	cp $< $@

.PHONY: signoff-plane-r12
signoff-plane-r12: $(R12_PLANE)/start/6_final.def $(R12_PLANE)/results/eet_plane_spares.csv
	$(R12_PLANE_MAKE) signoff-plane

# The partition's own checks: floorplan (utilization with the spares, pins,
# layers) and rule report on the routed database, scan shift and reset X
# check on its netlist. The trial gets the floorplan check too, with the
# spares' planned area added to its cells: 35 clusters of 210.5 um2.
R12_PLANNED_SPARE_AREA = 7366

.PHONY: checks-plane-r12 check-trial-r12
checks-plane-r12:
	$(R12_PLANE_MAKE) check-routed-plane check-floorplan-routed-plane
	$(R12_PLANE_MAKE) scan-shift-plane xcheck-plane

check-trial-r12:
	$(R12_TRIAL_MAKE) check-floorplan-routed-plane PLANNED_AREA=$(R12_PLANNED_SPARE_AREA)

# Spare lists of each level, a hand-off view, and the register lists beside
# them: spare_lists LEVEL_DIR, NAME. The cells are told apart by their
# Liberty functions.
SPARE_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

define spare_lists
$(1)/results/$(2)_spares.csv $(1)/results/$(2)_registers.csv &: $(1)/results/6_final.def flow/scripts/spare_list.tcl
	$$(call layout_script,flow/scripts/spare_list.tcl,DESIGN_ODB=$(1)/results/6_final.odb LIB_FILES="$(SPARE_LIBS)" \
	    SPARE_LIST=$(1)/results/$(2)_spares.csv REGISTER_LIST=$(1)/results/$(2)_registers.csv)
endef
$(eval $(call spare_lists,$(R12_PLANE),eet_plane))

# The reach report on a level's lists and its failing cases:
# spare_reach LEVEL_DIR, NAME, LIMIT
define spare_reach
	@mkdir -p $(1)/reports
	python3 flow/checks/spare_reach.py $(1)/results/$(2)_spares.csv $(1)/results/$(2)_registers.csv --limit $(3) \
	    --csv $(1)/reports/spare_reach.csv --rst $(1)/reports/spare_reach.rst
	tests/checks/spare_reach.sh $(1)/results/$(2)_spares.csv $(1)/results/$(2)_registers.csv $(3)
endef

.PHONY: spares-plane-r12 spares-top-r12 test-spare-list
spares-plane-r12: $(R12_PLANE)/results/eet_plane_spares.csv
	$(call spare_reach,$(R12_PLANE),eet_plane,150)
	$(MAKE) --no-print-directory test-spare-list

# The spare list on the partition's routed DEF, which must give the rows of
# the list built from its database, and on edited copies of it: spares used,
# a spare of the wrong function and renamed cells
test-spare-list: $(R12_PLANE)/results/eet_plane_spares.csv
	tests/checks/spare_list.sh $(R12_PLANE)/results/6_final.def $<

# picture of the partition's spare clusters, from its routed DEF
$(R12_PLANE)/eet_plane_spares.png: $(R12_PLANE)/results/6_final.def flow/tumut_eet/eco_picture.py
	QT_QPA_PLATFORM=offscreen LAYOUT=$< IMAGE=$@ WIDTH=1600 PREFIX=spare_ MARGIN=5 LAYER_PROPERTIES=$(PLATFORM_DIR)/sg13g2.lyp \
	    LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef" \
	    klayout -zz -r flow/tumut_eet/eco_picture.py

.PHONY: picture-plane-r12
picture-plane-r12: $(R12_PLANE)/eet_plane_spares.png

# Cells and area by kind at each stage, for release 1.0 and 1.2 and the trial
.PHONY: area-table-r12
area-table-r12:
	@mkdir -p build/area
	$(foreach level,$(PLANE) $(R12_TRIAL) $(R12_PLANE),$(foreach stage,1_synth 3_place 4_cts 6_final, \
	    $(call layout_script,flow/checks/area_by_kind.tcl,DESIGN_ODB=$(level)/results/$(stage).odb \
	    RESULT=build/area/$(notdir $(level))_$(stage).csv) > /dev/null$(newline)))
	python3 flow/checks/area_table.py build/area $(notdir $(PLANE) $(R12_TRIAL) $(R12_PLANE)) > build/area/area_by_kind.rst
	cat build/area/area_by_kind.rst

# The top: a change on the routed release 1.1 top. Spare clusters go in with
# every start cell locked, spare flops on leaves of their clock with a free
# place or on new leaf buffers, and timing is repaired on the release 1.2
# partition's views.
R12_TOP = build/tumut_eet_r12
R12_TOP_RESULTS = $(R12_TOP)/results
$(eval $(call spare_lists,$(R12_TOP),tumut_eet))
R12_START = $(R12_TOP)/start
R12_PLANE_RESULTS = $(R12_PLANE)/results
R12_TOP_VIEWS = PLANE_LEF=$(CURDIR)/$(R12_PLANE_RESULTS)/eet_plane.lef PLANE_GDS=$(CURDIR)/$(R12_PLANE_RESULTS)/6_final.gds \
    PLANE_SLOW_LIB=$(CURDIR)/$(R12_PLANE_RESULTS)/eet_plane_slow.lib PLANE_FAST_LIB=$(CURDIR)/$(R12_PLANE_RESULTS)/eet_plane_fast.lib
R12_TOP_FLOW = $(call layout_flow,tumut_eet,$(R12_TOP),$(ECO_NETLIST),$(TOP_SDC))
R12_TOP_FILES = flow/tumut_eet/spare_eco.tcl flow/scripts/spares.tcl flow/scripts/spare_sites.py \
    flow/tumut_eet/global_route.tcl flow/tumut_eet/rules.tcl flow/scripts/routed_timing.tcl flow/scripts/corner_spef.tcl \
    flow/scripts/corner_rc.tcl $(PLANE_RULES) tools/clock_trunk_layers.tcl flow/tumut_eet/route.mk

$(R12_START)/6_final.odb $(R12_START)/6_final.def $(R12_START)/6_final.sdc &: $(ECO_RESULTS)/6_final.def
	@mkdir -p $(R12_START)
	$(foreach file,6_final.odb 6_final.def 6_final.sdc,cp $(ECO_RESULTS)/$(file) $(R12_START)/$(file)$(newline))

$(R12_TOP)/synth/tumut_eet.v: $(ECO_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(eval $(call stage_key,$(R12_TOP)/keys/spares.key,$(R12_START)/6_final.odb $(R12_TOP)/synth/tumut_eet.v,$(R12_TOP_FILES) \
    $(addprefix $(R12_PLANE_RESULTS)/eet_plane,.lef _slow.lib _fast.lib),))

$(R12_TOP_RESULTS)/6_1_fill.odb: $(R12_TOP)/keys/spares.key
	$(R12_TOP_FLOW) run $(R12_TOP_VIEWS) RUN_SCRIPT=$(CURDIR)/flow/tumut_eet/spare_eco.tcl RUN_LOG_NAME_STEM=6_0_spares \
	    START_ODB=$(CURDIR)/$(R12_START)/6_final.odb START_SDC=$(CURDIR)/$(R12_START)/6_final.sdc SPARE_REACH=260
	grep -h "^spares: .*clusters\|^spares: start cells\|^eco: .*timing on extracted" $(R12_TOP)/logs/6_0_spares.log

$(R12_TOP_RESULTS)/6_final.def $(R12_TOP_RESULTS)/6_final.v &: $(R12_TOP_RESULTS)/6_1_fill.odb
	cp $(R12_START)/6_final.sdc $(R12_TOP_RESULTS)/6_1_fill.sdc
	cp $(R12_START)/6_final.sdc $(R12_TOP_RESULTS)/6_final.sdc
	$(R12_TOP_FLOW) do-6_report $(R12_TOP_VIEWS)

$(R12_TOP_RESULTS)/6_final.gds: $(R12_TOP_RESULTS)/6_final.def
	$(R12_TOP_FLOW) do-gds $(R12_TOP_VIEWS)

.PHONY: layout-top-r12 signoff-top-r12
layout-top-r12: $(R12_TOP_RESULTS)/6_final.gds

signoff-top-r12: $(R12_TOP_RESULTS)/6_final.gds $(R12_TOP)/results/tumut_eet_spares.csv $(ECO)/sources.stamp
	signoff run signoff/tumut_eet_r12.toml -j $(THREADS) --out $(R12_TOP)/signoff $(SIGNOFF_FLAGS)

spares-top-r12: $(R12_TOP)/results/tumut_eet_spares.csv
	$(call spare_reach,$(R12_TOP),tumut_eet,300)

# the rule report on both inputs of both release 1.2 levels
.PHONY: rules-inputs-r12
rules-inputs-r12: $(R12_TOP_RESULTS)/6_final.def $(R12_PLANE_RESULTS)/eet_plane.lef
	$(MAKE) --no-print-directory rules-inputs-table RULES_TOP=$(R12_TOP_RESULTS)/6_final.odb \
	    RULES_PLANE=$(R12_PLANE_RESULTS)/6_final.odb RULES_PLANE_LEF=$(R12_PLANE_RESULTS)/eet_plane.lef \
	    RULES_TABLE=build/rules/inputs_table_r12

# The routed top's own checks and hand-off views on the release 1.2 top,
# by the same targets with TOP and PLANE set to it, as for release 1.1. The
# partition's settings are passed too, so that its keys hold and nothing of
# it is built again here.
R12_TOP_MAKE = $(MAKE) --no-print-directory TOP=$(R12_TOP) $(call r12_plane_settings,$(R12_PLANE),signoff/eet_plane_r12.toml,1) \
    TOP_CONFIG=signoff/tumut_eet_r12.toml DFT=build/dft_r12 XCHECK_RTL=$(ECO_RTL) PLANE_VIEWS=own FLAT_SETUP_MIN=0.30 \
    $(foreach file,synth/tumut_eet.v results/6_final.odb results/6_final.def results/6_final.v results/6_final.gds \
    results/6_final.spef,-o $(R12_TOP)/$(file))

# The top's results are passed as old to the targets below, so extraction
# and hand-off views older than the routed DEF are dropped here, to be made
# again.
R12_TOP_VIEW_FILES = $(addprefix $(R12_TOP_RESULTS)/tumut_eet,.gds .lef _slow.lib _typ.lib _fast.lib .v \
    _slow.spef _typ.spef _fast.spef _func.sdc _shift.sdc)

.PHONY: checks-top-r12 handoff-top-r12 r12-top-extraction
r12-top-extraction: $(R12_TOP_RESULTS)/6_final.def
	if [ -e $(R12_TOP)/extracted/parasitics/slow_1p08V_125C.spef ] && \
	    [ $< -nt $(R12_TOP)/extracted/parasitics/slow_1p08V_125C.spef ]; then rm -rf $(R12_TOP)/extracted; fi
	for view in $(R12_TOP_VIEW_FILES); do if [ -e $$view ] && [ $< -nt $$view ]; then rm -f $$view; fi; done

checks-top-r12: $(R12_TOP_RESULTS)/6_final.gds $(ECO)/sources.stamp r12-top-extraction
	$(R12_TOP_MAKE) check-routed-top extract-top
	$(R12_TOP_MAKE) flat-timing-top insertion-delay-top
	$(R12_TOP_MAKE) scan-shift-top xcheck-top xcheck-rtl

handoff-top-r12: $(R12_TOP_RESULTS)/6_final.gds r12-top-extraction
	$(R12_TOP_MAKE) views-top check-abstract check-handoff-timing test-handoff model-compare

# ------------------------------------------------------------------------------
# Release 1.3: isolated dots, a metal-only change on the release 1.2 spares
# ------------------------------------------------------------------------------

# The release 1.3 sources are copies of release 1.2's (release 1.0 with the
# release 1.1 patches), with the patches in eco/release_1.3 applied on top.
R13 = build/r13
R13_SRC = $(R13)/src
R13_RTL = $(R13_SRC)/rtl
R13_PATCHES = eco/rtl.patch eco/tb.patch $(sort $(wildcard eco/release_1.3/*.patch))

$(R13_SRC)/sources.stamp: $(TOP_RTL) tb/tb_tumut_eet.sv tb/tb_eet_plane.sv model/eet_model.py model/generate_cases.py \
    $(R13_PATCHES)
	rm -rf $(R13_SRC)
	mkdir -p $(R13_RTL) $(R13_SRC)/tb $(R13_SRC)/model
	cp $(TOP_RTL) $(R13_RTL)/
	cp tb/tb_tumut_eet.sv tb/tb_eet_plane.sv $(R13_SRC)/tb/
	cp model/eet_model.py model/generate_cases.py $(R13_SRC)/model/
	$(foreach patch,$(R13_PATCHES),patch -s -d $(R13_SRC) -p1 --no-backup-if-mismatch < $(patch)$(newline))
	touch $@

.PHONY: r13-sources
r13-sources: $(R13_SRC)/sources.stamp

# The release 1.3 cases are written into tests/cases by the patched generator.
# Its check writes every case again, those of release 1.2 too, and compares
# each file that it writes with tests/cases, so it also fails where the rule
# would change a release 1.2 case.
R13_GENERATOR = $(R13_SRC)/model/generate_cases.py
R13_CASES = isolated

.PHONY: r13-cases check-r13-cases test-check-r13-cases
r13-cases: $(R13_SRC)/sources.stamp
	python3 $(R13_GENERATOR) $(R13_CASES) --out tests/cases

check-r13-cases: $(R13_SRC)/sources.stamp
	$(MAKE) --no-print-directory -f tb/Makefile check-cases GENERATOR=$(R13_GENERATOR) BUILD=$(CURDIR)/$(R13)

test-check-r13-cases: $(R13_SRC)/sources.stamp
	tests/checks/r13_cases.sh $(R13_GENERATOR) $(R13)/bad_cases

# the patched partition bench alone, on the release 1.3 RTL
.PHONY: r13-plane-bench
r13-plane-bench: $(R13_SRC)/sources.stamp $(R13)/plane_bench.json
	$(MAKE) --no-print-directory -f tb/Makefile plane-build PLANE_RTL=$(R13_RTL) PLANE_BENCH=$(R13_PLANE_BENCH) \
	    PLANE_BUILD=$(CURDIR)/$(R13_BENCH)/plane JOBS=$(R13_JOBS)
	python3 tb/run_bench.py --design $(R13)/plane_bench.json --program $(R13_BENCH)/plane/obj/Vtb_eet_plane \
	    --logs $(R13_BENCH)/plane/runs --jobs $(R13_JOBS)

# Each release 1.3 fault damages a fresh copy of the release 1.3 sources, and
# some run must fail on it. The copy is made clean again at the end.
.PHONY: test-r13-faults
test-r13-faults: $(R13)/plane_bench.json
	tests/faults/r13_faults.sh

# Both release 1.3 benches, the top's and the patched partition bench, are
# built on the release 1.3 RTL, where every run must pass, and on the release
# 1.2 RTL, where the runs that the isolated-dot rule alters must fail with the
# bench's own verdict and all others must pass. A crash or the watchdog is no
# verdict.
R13_BENCH = build/tb_r13
R13_RELEASE_BENCH = build/tb_r13_release
R13_PLANE_BENCH = $(R13_SRC)/tb/tb_eet_plane.sv
R13_PLANE_RUNS = +test=isolated +verilator+rand+reset+2 +verilator+seed+17
R13_TOP_ALTERED = isolated
R13_PLANE_ALTERED = isolated registers
R13_JOBS = 4

$(R13)/release_bench.json: designs/tumut_eet_r13.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = [f.replace("$(R13_RTL)/", "$(ECO_RTL)/") for f in d["files"]]; json.dump(d, sys.stdout, indent=2)' $< > $@

# The partition bench's runs: release 1.2's, then release 1.3's
$(R13)/plane_bench.json: designs/eet_plane_r13.json signoff/eet_plane_r12.toml Makefile
	@mkdir -p $(@D)
	python3 -c 'import json, re, sys, tomllib; d = json.load(open(sys.argv[1])); b = [b for b in tomllib.load(open(sys.argv[2], "rb"))["extra_bench"] if b["top"] == "tb_eet_plane"][0]; d["bench"] = dict(top=b["top"], plusargs={re.search(r"test=(\w+)", r)[1]: r for r in b["plusargs"] + sys.argv[3:]}); json.dump(d, sys.stdout, indent=2)' \
	    designs/eet_plane_r13.json signoff/eet_plane_r12.toml "$(R13_PLANE_RUNS)" > $@

.PHONY: test-r13-bench
test-r13-bench: $(R13_SRC)/sources.stamp $(ECO)/sources.stamp $(R13)/release_bench.json $(R13)/plane_bench.json
	@echo "test-r13-bench: building the top bench on release 1.3 and release 1.2"
	$(MAKE) --no-print-directory -C tb build DESIGN=$(CURDIR)/designs/tumut_eet_r13.json BUILD=$(CURDIR)/$(R13_BENCH) JOBS=$(R13_JOBS)
	$(MAKE) --no-print-directory -C tb build DESIGN=$(CURDIR)/$(R13)/release_bench.json BUILD=$(CURDIR)/$(R13_RELEASE_BENCH) JOBS=$(R13_JOBS)
	@echo "test-r13-bench: building the partition bench on release 1.3 and release 1.2"
	$(MAKE) --no-print-directory -f tb/Makefile plane-build PLANE_RTL=$(R13_RTL) PLANE_BENCH=$(R13_PLANE_BENCH) \
	    PLANE_BUILD=$(CURDIR)/$(R13_BENCH)/plane JOBS=$(R13_JOBS)
	$(MAKE) --no-print-directory -f tb/Makefile plane-build PLANE_RTL=$(ECO_RTL) PLANE_BENCH=$(R13_PLANE_BENCH) \
	    PLANE_BUILD=$(CURDIR)/$(R13_RELEASE_BENCH)/plane JOBS=$(R13_JOBS)
	@rm -rf $(R13_BENCH)/runs $(R13_RELEASE_BENCH)/runs $(R13_BENCH)/plane/runs $(R13_RELEASE_BENCH)/plane/runs
	@echo "test-r13-bench: top bench on release 1.3"
	@python3 tb/run_bench.py --design designs/tumut_eet_r13.json --program $(R13_BENCH)/obj/Vtb_tumut_eet \
	    --logs $(R13_BENCH)/runs --jobs $(R13_JOBS) || true
	@echo "test-r13-bench: top bench on release 1.2"
	@python3 tb/run_bench.py --design $(R13)/release_bench.json --program $(R13_RELEASE_BENCH)/obj/Vtb_tumut_eet \
	    --logs $(R13_RELEASE_BENCH)/runs --jobs $(R13_JOBS) || true
	@echo "test-r13-bench: partition bench on release 1.3"
	@python3 tb/run_bench.py --design $(R13)/plane_bench.json --program $(R13_BENCH)/plane/obj/Vtb_eet_plane \
	    --logs $(R13_BENCH)/plane/runs --jobs $(R13_JOBS) || true
	@echo "test-r13-bench: partition bench on release 1.2"
	@python3 tb/run_bench.py --design $(R13)/plane_bench.json --program $(R13_RELEASE_BENCH)/plane/obj/Vtb_eet_plane \
	    --logs $(R13_RELEASE_BENCH)/plane/runs --jobs $(R13_JOBS) || true
	@status=0; \
	echo "test-r13-bench: verdicts of the top bench tb_tumut_eet"; \
	tb/judge_runs.sh "test-r13-bench: top bench" $(R13_BENCH)/runs $(R13_RELEASE_BENCH)/runs $(R13_TOP_ALTERED) || status=1; \
	echo "test-r13-bench: verdicts of the partition bench tb_eet_plane"; \
	tb/judge_runs.sh "test-r13-bench: partition bench" $(R13_BENCH)/plane/runs $(R13_RELEASE_BENCH)/plane/runs \
	    $(R13_PLANE_ALTERED) || status=1; \
	exit $$status

# The partition: the change is made on a copy of the routed release 1.2
# partition, which must be the released one, byte for byte: a rebuild that
# differs (a filler a site over, say) would pass the frozen check against
# itself and give masks that no longer fit release 1.2's wafers.
R13_PLANE = build/eet_plane_r13
R13_PLANE_RESULTS = $(R13_PLANE)/results
R13_PLANE_START_SHA256 = 6325b89587d9ae18a94010b6fe206e5a6ba6b1bdb51a411cbef90dccad1f8908
R13_TOP_START_SHA256 = 32cfa42a0dbb1e92c21fbaac9af51fc0d42d7cd2d9efb4020266928acd86af32
R13_ECO = $(R13_PLANE)/eco
R13_NETLIST = $(R13_PLANE)/synth/eet_plane.v

# the layers that the change may touch; every other layer stays as released
R13_METALS = Metal2,Metal3,Metal4
R13_CUTS = Via1,Via2,Via3

# start check
$(R13_PLANE)/start/6_final.def: $(R12_PLANE_RESULTS)/6_final.def $(R12_PLANE_RESULTS)/6_final.gds flow/scripts/start_check.sh
	flow/scripts/start_check.sh $< $(R12_PLANE_RESULTS)/6_final.gds $(R13_PLANE_START_SHA256) $@
	cp $(R12_PLANE_RESULTS)/6_final.sdc $(@D)/6_final.sdc

.PHONY: test-start-check
test-start-check: $(R12_PLANE_RESULTS)/6_final.def
	tests/eco/start_check.sh $< $(R12_PLANE_RESULTS)/6_final.gds $(R13_PLANE_START_SHA256)

# synthesis of the patched RTL, which the equivalence check compares
$(eval $(call stage_key,$(R13_PLANE)/keys/synth_patched.key,$(R13_SRC)/sources.stamp,$(R13_RTL)/*.v tools/synthesis.tcl $(PLANE_SDC),$(TOOL_VERSIONS) effort high))

ifneq ($(PLANE),$(R13_PLANE))
$(R13_NETLIST): SYNTH_EFFORT = high
$(R13_NETLIST): $(R13_PLANE)/keys/synth_patched.key
	$(call synthesize,eet_plane,$(@D),$(PLANE_SDC),$(R13_RTL))
endif

.PHONY: synth-plane-r13
synth-plane-r13: $(R13_NETLIST)

# the new logic on spares, the changed nets routed alone, their wires put
# into the start's DEF
R13_EDIT_FILES = flow/eet_plane/metal_edit.tcl flow/eet_plane/metal_route.tcl flow/scripts/hold_nets.py \
    flow/scripts/splice_routes.py handoff/eet_plane_spares.csv
$(eval $(call stage_key,$(R13_PLANE)/keys/metal.key,$(R13_PLANE)/start/6_final.def,$(R13_EDIT_FILES),$(R13_METALS) $(R13_CUTS)))

$(R13_ECO)/final.def: $(R13_PLANE)/keys/metal.key
	@mkdir -p $(@D)
	$(call layout_script,flow/eet_plane/metal_edit.tcl,START_DEF=$(R13_PLANE)/start/6_final.def \
	    SPARE_LIST=handoff/eet_plane_spares.csv CHANGED_NETS=$(@D)/changed_nets.txt SPARES_USED=$(@D)/spares_used.csv \
	    EDITED_DEF=$(@D)/edited.def) > $(@D)/edit.log 2>&1 || { tail -20 $(@D)/edit.log; exit 1; }
	grep "^metal change" $(@D)/edit.log
	python3 flow/scripts/hold_nets.py $(@D)/edited.def $(@D)/changed_nets.txt $(@D)/held.def
	$(call layout_script,flow/eet_plane/metal_route.tcl,HELD_DEF=$(@D)/held.def CHANGED_NETS=$(@D)/changed_nets.txt ROUTE_BOTTOM_LAYER=Metal2 \
	    ROUTE_TOP_LAYER=Metal4 ROUTE_DRC_REPORT=$(@D)/route_drc.rpt ROUTE_ANTENNA_REPORT=$(@D)/route_antenna.rpt \
	    ROUTED_DEF=$(@D)/routed.def) > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	grep "^metal route\|GRT-0302\|DRT-0199\|^Violations left\|ANT-000" $(@D)/route.log | tail -6
	python3 flow/scripts/splice_routes.py --start $(R13_PLANE)/start/6_final.def --edited $(@D)/edited.def \
	    --routed $(@D)/routed.def --changed $(@D)/changed_nets.txt --metals $(R13_METALS) --cuts $(R13_CUTS) \
	    --drc $(@D)/route_drc.rpt --output $@ --table $(@D)/changed_layers.csv

# the stock final report and GDS on the changed database
R13_PLANE_FLOW = $(call layout_flow,eet_plane,$(R13_PLANE),$(R13_NETLIST),$(PLANE_SDC))

ifneq ($(PLANE),$(R13_PLANE))
$(R13_PLANE_RESULTS)/6_1_fill.odb: $(R13_ECO)/final.def $(R13_NETLIST) flow/eet_plane/metal_database.tcl \
    flow/eet_plane/metal_layers.tcl
	@mkdir -p $(@D)
	$(call layout_script,flow/eet_plane/metal_layers.tcl,START_ODB=$(R12_PLANE_RESULTS)/6_final.odb \
	    LAYER_SETTINGS=$(R13_ECO)/layers.tcl)
	$(call layout_script,flow/eet_plane/metal_database.tcl,DEF=$< DESIGN_ODB=$@ LAYER_SETTINGS=$(R13_ECO)/layers.tcl)
	cp $(R13_PLANE)/start/6_final.sdc $(R13_PLANE_RESULTS)/6_1_fill.sdc

$(R13_PLANE_RESULTS)/6_final.def $(R13_PLANE_RESULTS)/6_final.v &: $(R13_PLANE_RESULTS)/6_1_fill.odb
	$(R13_PLANE_FLOW) do-6_report

$(R13_PLANE_RESULTS)/6_final.gds: $(R13_PLANE_RESULTS)/6_final.def
	$(R13_PLANE_FLOW) do-gds
endif

.PHONY: layout-plane-r13
layout-plane-r13: $(R13_PLANE_RESULTS)/6_final.gds

# Slack through every changed net before and after the change, at the slow
# corner for setup and the fast one for hold, in both modes, on sign-off's
# extracted wires. A net below the margins stops here: it would need a
# repair with spare cells.
R13_TIMING = $(R13_PLANE)/reports/changed_timing
# The layout tool's timer drops the SDC's -reference_pin, so OpenROAD's runs
# this report.
metal_timing = DEF=$(1) SPEF=$(2)/$(CORNER_NAME_$(4)).spef CORNER_LIBS="$(PLANE_$(4)_LIBS)" MODE=$(3) \
    MODE_SDC=constraints/eet_plane/$(3).sdc CHANGED_NETS=$(R13_ECO)/changed_nets.txt RESULT=$(R13_TIMING)/$(5)_$(3)_$(4).csv \
    openroad -no_init -threads $(THREADS) -exit flow/eet_plane/metal_timing.tcl > $(R13_TIMING)/$(5)_$(3)_$(4).log 2>&1

.PHONY: changed-timing-r13
changed-timing-r13: $(R13_PLANE_RESULTS)/eet_plane_slow.lib
	@mkdir -p $(R13_TIMING)
	$(foreach mode,func shift,$(foreach corner,slow fast, \
	    $(call metal_timing,$(R12_PLANE_RESULTS)/6_final.def,$(R12_PLANE)/extracted/parasitics,$(mode),$(corner),before)$(newline) \
	    $(call metal_timing,$(R13_PLANE_RESULTS)/6_final.def,$(R13_PLANE)/extracted/parasitics,$(mode),$(corner),after)$(newline)))
	python3 flow/checks/changed_timing.py $(R13_TIMING) --rst $(R13_PLANE)/reports/changed_timing.rst

# The spare list of the changed partition marks each spare used and its new
# nets; the reach report counts the free ones. Both are hand-off views.
$(eval $(call spare_lists,$(R13_PLANE),eet_plane))

.PHONY: spares-plane-r13
# After the change the reach of the free spares is reported against release
# 1.2's limit, which held for a full set: a register over it (exit 1) is a
# figure of the report, while a list that can't be read (exit 2) fails.
spares-plane-r13: $(R13_PLANE_RESULTS)/eet_plane_spares.csv
	@mkdir -p $(R13_PLANE)/reports
	python3 flow/checks/spare_reach.py $< $(R13_PLANE_RESULTS)/eet_plane_registers.csv --limit 150 \
	    --csv $(R13_PLANE)/reports/spare_reach.csv --rst $(R13_PLANE)/reports/spare_reach.rst || [ $$? -eq 1 ]
	grep -c ",used," $< | sed 's/^/spares-plane-r13: used spares /'
	cp $< $(R13_PLANE)/reports/eet_plane_spares_1.3.csv

# The partition's own targets on the changed database, which is passed as
# old so that nothing of it is built again by the release 1.0 rules.
R13_PLANE_FILES_OLD = $(foreach file,synth/eet_plane.v results/6_final.odb results/6_final.def results/6_final.v \
    results/6_final.gds results/6_final.spef,-o $(R13_PLANE)/$(file))
R13_PLANE_MAKE = $(MAKE) --no-print-directory PLANE=$(R13_PLANE) PLANE_CONFIG=signoff/eet_plane_r13.toml \
    DFT=build/dft_r13 XCHECK_RTL=$(R13_RTL) $(R13_PLANE_FILES_OLD)

.PHONY: signoff-plane-r13 views-plane-r13 checks-plane-r13
signoff-plane-r13: $(R13_PLANE_RESULTS)/6_final.gds $(R13_PLANE_RESULTS)/eet_plane_spares.csv $(R13_SRC)/sources.stamp
	signoff run signoff/eet_plane_r13.toml -j $(THREADS) --out $(R13_PLANE)/signoff $(SIGNOFF_FLAGS)

views-plane-r13: $(R13_PLANE_RESULTS)/6_final.gds
	$(R13_PLANE_MAKE) views-plane

checks-plane-r13: $(R13_PLANE_RESULTS)/6_final.gds $(R13_SRC)/sources.stamp
	$(R13_PLANE_MAKE) check-routed-plane check-floorplan-routed-plane
	$(R13_PLANE_MAKE) scan-shift-plane xcheck-plane

# The top: release 1.2's routed top as it was released, with the release
# 1.3 partition's views and GDS. Its own layout does not change.
R13_TOP = build/tumut_eet_r13
R13_TOP_RESULTS = $(R13_TOP)/results
R13_TOP_VIEWS = PLANE_LEF=$(CURDIR)/$(R13_PLANE_RESULTS)/eet_plane.lef PLANE_GDS=$(CURDIR)/$(R13_PLANE_RESULTS)/6_final.gds \
    PLANE_SLOW_LIB=$(CURDIR)/$(R13_PLANE_RESULTS)/eet_plane_slow.lib PLANE_FAST_LIB=$(CURDIR)/$(R13_PLANE_RESULTS)/eet_plane_fast.lib
R13_TOP_FLOW = $(call layout_flow,tumut_eet,$(R13_TOP),$(R13_TOP)/synth/tumut_eet.v,$(TOP_SDC))

$(R13_TOP)/start/6_final.def: $(R12_TOP_RESULTS)/6_final.def $(R12_TOP_RESULTS)/6_final.gds flow/scripts/start_check.sh
	flow/scripts/start_check.sh $< $(R12_TOP_RESULTS)/6_final.gds $(R13_TOP_START_SHA256) $@

$(R13_TOP)/synth/tumut_eet.v: $(R12_TOP)/synth/tumut_eet.v
	@mkdir -p $(@D)
	cp $< $@

ifneq ($(TOP),$(R13_TOP))
$(R13_TOP_RESULTS)/6_final.def: $(R13_TOP)/start/6_final.def
	@mkdir -p $(@D)
	$(foreach file,6_final.odb 6_final.v 6_final.sdc 6_final.spef,cp $(R12_TOP_RESULTS)/$(file) $(@D)/$(file)$(newline))
	cp $< $@

$(R13_TOP_RESULTS)/6_final.gds: $(R13_TOP_RESULTS)/6_final.def $(R13_TOP)/synth/tumut_eet.v $(R13_PLANE_RESULTS)/6_final.gds \
    $(R13_PLANE_RESULTS)/eet_plane.lef
	@mkdir -p $(R13_TOP)/logs $(R13_TOP)/reports
	$(R13_TOP_FLOW) do-gds $(R13_TOP_VIEWS)
endif

.PHONY: layout-top-r13 signoff-top-r13
layout-top-r13: $(R13_TOP_RESULTS)/6_final.gds

signoff-top-r13: $(R13_TOP_RESULTS)/6_final.gds $(R12_TOP_RESULTS)/tumut_eet_spares.csv $(R13_SRC)/sources.stamp
	signoff run signoff/tumut_eet_r13.toml -j $(THREADS) --out $(R13_TOP)/signoff $(SIGNOFF_FLAGS)

# the top's own checks and hand-off views, on the release 1.3 partition
R13_TOP_MAKE = $(MAKE) --no-print-directory TOP=$(R13_TOP) PLANE=$(R13_PLANE) PLANE_CONFIG=signoff/eet_plane_r13.toml \
    TOP_CONFIG=signoff/tumut_eet_r13.toml DFT=build/dft_r13 XCHECK_RTL=$(R13_RTL) PLANE_VIEWS=own FLAT_SETUP_MIN=0.30 \
    $(R13_PLANE_FILES_OLD) $(foreach file,synth/tumut_eet.v results/6_final.odb results/6_final.def results/6_final.v \
    results/6_final.gds results/6_final.spef,-o $(R13_TOP)/$(file))

.PHONY: checks-top-r13 handoff-top-r13 rules-inputs-r13
checks-top-r13: $(R13_TOP_RESULTS)/6_final.gds $(R13_SRC)/sources.stamp
	$(R13_TOP_MAKE) check-routed-top extract-top
	$(R13_TOP_MAKE) flat-timing-top insertion-delay-top
	$(R13_TOP_MAKE) scan-shift-top xcheck-top xcheck-rtl

handoff-top-r13: $(R13_TOP_RESULTS)/6_final.gds
	$(R13_TOP_MAKE) views-top check-abstract check-handoff-timing test-handoff model-compare

rules-inputs-r13: $(R13_TOP_RESULTS)/6_final.gds $(R13_PLANE_RESULTS)/eet_plane.lef
	$(MAKE) --no-print-directory rules-inputs-table RULES_TOP=$(R13_TOP_RESULTS)/6_final.odb \
	    RULES_PLANE=$(R13_PLANE_RESULTS)/6_final.odb RULES_PLANE_LEF=$(R13_PLANE_RESULTS)/eet_plane.lef \
	    RULES_TABLE=build/rules/inputs_table_r13

# picture of the used spares (red), the registers they read and drive (blue)
# and the changed nets' wires (Metal2 green, Metal3 orange, Metal4 purple)
R13_PICTURE_REGISTERS = u_pulse_generator.density_read u_pulse_generator.center_read u_pulse_generator.code\[4\] \
    u_pulse_generator.code\[12\] u_pulse_generator.u_no_match_gate word_in\[16\]
$(R13_PLANE)/eet_plane_r13_change.png: $(R13_PLANE_RESULTS)/6_final.def flow/eet_plane/metal_picture.py
	QT_QPA_PLATFORM=offscreen LAYOUT=$< IMAGE=$@ CHANGED_NETS=$(R13_ECO)/changed_nets.txt \
	    SPARES_USED=$(R13_ECO)/spares_used.csv REGISTERS='$(R13_PICTURE_REGISTERS)' \
	    LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef" \
	    klayout -zz -r flow/eet_plane/metal_picture.py

.PHONY: picture-plane-r13
picture-plane-r13: $(R13_PLANE)/eet_plane_r13_change.png

# the splice on its inputs, a wire on a kept layer and a held net changed
.PHONY: test-splice
test-splice: $(R13_ECO)/final.def
	tests/eco/splice.sh $(R13_PLANE)

# Layer comparison of two GDS files of one level
#
# gds_xor OLD, NEW, ALLOWED, TABLE compares the flat geometry and labels of
# every layer and datatype and fails on a change to a layer that ALLOWED does
# not name. The table is written to TABLE.csv and the log to TABLE.log. The
# files are taken as they are, so a missing one fails the comparison instead
# of being built here.
PYTHON_EXE ?= python3
GDS_XOR_LAYERS ?= $(PLATFORM_DIR)/sg13g2.lyp
R13_METAL_LAYERS = Via1,Metal2,Via2,Metal3,Via3,Metal4

define gds_xor
	@mkdir -p $(dir $(4))
	$(PYTHON_EXE) flow/checks/gds_xor.py $(1) $(2) --allow "$(3)" --layer-properties $(GDS_XOR_LAYERS) \
	    --csv $(4).csv | tee $(4).log
endef

# any pair, for example make gds-xor XOR_NEW=build/r13/eet_plane/results/6_final.gds
XOR_OLD ?= $(R12_PLANE_RESULTS)/6_final.gds
XOR_NEW ?= $(XOR_OLD)
XOR_ALLOW ?= $(R13_METAL_LAYERS)
XOR_TABLE ?= build/xor/$(subst /,_,$(patsubst build/%,%,$(basename $(XOR_NEW))))

.PHONY: gds-xor gds-xor-r12 test-gds-xor
gds-xor:
	$(call gds_xor,$(XOR_OLD),$(XOR_NEW),$(XOR_ALLOW),$(XOR_TABLE))

# both release 1.2 levels against themselves, for the run times
gds-xor-r12:
	$(call gds_xor,$(R12_PLANE_RESULTS)/6_final.gds,$(R12_PLANE_RESULTS)/6_final.gds,$(R13_METAL_LAYERS),build/xor/eet_plane_r12)
	$(call gds_xor,$(R12_TOP_RESULTS)/6_final.gds,$(R12_TOP_RESULTS)/6_final.gds,$(R13_METAL_LAYERS),build/xor/tumut_eet_r12)

# Release 1.3 against release 1.2 at each level: only the listed layers may
# differ, and the tables are the mask list of the integration notes.
.PHONY: xor-r13
xor-r13: $(R13_PLANE_RESULTS)/6_final.gds $(R13_TOP_RESULTS)/6_final.gds
	$(call gds_xor,$(R13_PLANE)/start/6_final.gds,$(R13_PLANE_RESULTS)/6_final.gds,$(R13_METAL_LAYERS),$(R13_PLANE)/reports/xor)
	$(call gds_xor,$(R13_TOP)/start/6_final.gds,$(R13_TOP_RESULTS)/6_final.gds,$(R13_METAL_LAYERS),$(R13_TOP)/reports/xor)

# The comparison on the routed release 1.2 partition: it passes against the
# GDS itself and against the DEF merged again, fails on a kept layer's shape
# or label moved by one grid step and passes on an allowed layer's. The merge
# takes the kit's list of cells without GDS from the platform's settings.
GDS_ALLOW_EMPTY := $(shell sed -n 's/^export GDS_ALLOW_EMPTY *= *//p' $(PLATFORM_DIR)/config.mk)

test-gds-xor:
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' PYTHON_EXE=$(PYTHON_EXE) tests/checks/gds_xor.sh \
	    $(R12_PLANE_RESULTS)/6_final.gds $(R12_PLANE_RESULTS)/6_final.def $(R12_PLANE)/objects/klayout.lyt \
	    $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(notdir $(PLANE_SRAM)).gds

# ------------------------------------------------------------------------------
# Scan shift and reset checks
# ------------------------------------------------------------------------------

# Each level is checked on its routed netlist once its layout has written one,
# and on the placed netlist before that. DFT_STAGE=placed or routed chooses for
# both levels. A routed netlist is taken as the layout left it.
DFT ?= build/dft
XCHECK_RTL ?= rtl
dft_stage = $(or $(DFT_STAGE),$(if $(wildcard $(1)/results/6_final.v),routed,placed))
DFT_PLANE_NETLIST = $(if $(filter routed,$(call dft_stage,$(PLANE))),$(PLANE_RESULTS)/6_final.v,$(PLANE)/eet_plane_placed.v)
DFT_TOP_NETLIST = $(if $(filter routed,$(call dft_stage,$(TOP))),$(TOP_RESULTS)/6_final.v,$(TOP)/tumut_eet_placed.v)

# placed netlists, with their scan chains
$(PLANE)/eet_plane_placed.v: $(PLANE_RESULTS)/3_place.odb
	$(call layout_script,flow/scripts/write_netlist.tcl,DESIGN_ODB=$< NETLIST=$@ CHECK_NETLIST=$(PLANE)/eet_plane_placed_check.v)

$(TOP)/tumut_eet_placed.v: $(TOP_RESULTS)/3_place.odb
	$(call layout_script,flow/scripts/write_netlist.tcl,DESIGN_ODB=$< NETLIST=$@ CHECK_NETLIST=$(TOP)/tumut_eet_placed_check.v)

# shift a random pattern through every chain
.PHONY: scan-shift-plane scan-shift-top
scan-shift-plane: $(DFT_PLANE_NETLIST)
	tools/scan_shift.sh -o $(DFT)/scan_plane plane $<

scan-shift-top: $(DFT_TOP_NETLIST) $(DFT_PLANE_NETLIST)
	tools/scan_shift.sh -o $(DFT)/scan_top top $^

# control outputs known after reset, at the RTL and on both netlists
.PHONY: xcheck xcheck-rtl xcheck-plane xcheck-top
xcheck: xcheck-rtl xcheck-plane xcheck-top

xcheck-rtl:
	status=0; \
	tools/xcheck.sh -o $(DFT)/xcheck_rtl_plane plane $(XCHECK_RTL) || status=1; \
	tools/xcheck.sh -o $(DFT)/xcheck_rtl_top top $(XCHECK_RTL) || status=1; \
	exit $$status

xcheck-plane: $(DFT_PLANE_NETLIST)
	tools/xcheck.sh -o $(DFT)/xcheck_plane plane $<

xcheck-top: $(DFT_TOP_NETLIST) $(DFT_PLANE_NETLIST)
	tools/xcheck.sh -o $(DFT)/xcheck_top top $^

# both checks must fail on broken copies
.PHONY: test-scan-shift test-xcheck
test-scan-shift: $(DFT_PLANE_NETLIST)
	tests/scan/bad_netlist.sh $<

test-xcheck:
	tests/xcheck/bad_rtl.sh

# ------------------------------------------------------------------------------
# Release 1.4: the 135 MHz grade
# ------------------------------------------------------------------------------

# The release 1.4 sources are release 1.3's (release 1.0 with the release 1.1
# and 1.3 patches) with eco/release_1.4/rtl.patch applied on top: the line
# store's new read schedule.
R14 = build/r14
R14_SRC = $(R14)/src
R14_RTL = $(R14_SRC)/rtl
R14_PATCHES = $(R13_PATCHES) eco/release_1.4/rtl.patch

$(R14_SRC)/sources.stamp: $(TOP_RTL) tb/tb_tumut_eet.sv tb/tb_eet_plane.sv model/eet_model.py model/generate_cases.py \
    $(R14_PATCHES)
	rm -rf $(R14_SRC)
	mkdir -p $(R14_RTL) $(R14_SRC)/tb $(R14_SRC)/model
	cp $(TOP_RTL) $(R14_RTL)/
	cp tb/tb_tumut_eet.sv tb/tb_eet_plane.sv $(R14_SRC)/tb/
	cp model/eet_model.py model/generate_cases.py $(R14_SRC)/model/
	$(foreach patch,$(R14_PATCHES),patch -s -d $(R14_SRC) -p1 --no-backup-if-mismatch < $(patch)$(newline))
	touch $@

.PHONY: r14-sources
r14-sources: $(R14_SRC)/sources.stamp

# The grade's constraints: the partition's functional mode at 7.407 ns with
# the line store's two-cycle read path; shift mode is release 1.0's.
R14_PLANE_SDC = constraints/eet_plane/func_135.sdc

# The partition is laid out again in its release 1.0 outline, pins and
# reserved tracks, with release 1.2's spare clusters, from the patched RTL at
# the grade's clock. The trial is the same layout without the spares.
#
# Repair after the tree keeps 0.1 ns of setup margin, not release 1.2's 0.3,
# and global routing repairs nothing: the repair on the routed, extracted
# wires keeps 0.40 ns instead. At 0.3 the first trial upsized 825 cells at
# global routing for matcher paths that then routed with 1.13 ns to spare,
# and ended 3,000 um2 over the trial's area.
R14_PLANE = build/eet_plane_r14
R14_TRIAL = build/eet_plane_trial14
R14_PLANE_ARGS = POST_GLOBAL_PLACE_TCL=$(CURDIR)/flow/eet_plane/spares_place.tcl \
    POST_CTS_TCL=$(CURDIR)/flow/eet_plane/spares_cts.tcl CTS_MAX_SLEW=0.10 SETUP_SLACK_MARGIN=0.1 \
    SKIP_INCREMENTAL_REPAIR=1 ROUTED_SETUP_MARGIN=0.40 SDC_FILE=$(CURDIR)/$(R14_PLANE_SDC) $(R14_FLOW_EXTRA)
R14_PLANE_FILES = $(R12_PLANE_FILES)
r14_plane_settings = PLANE=$(1) PLANE_CONFIG=$(2) SYNTH_EFFORT=high PLANE_RTL_DIR=$(R14_RTL) PLANE_SDC=$(R14_PLANE_SDC) \
    PLANE_FLOW_ARGS="$(R14_PLANE_ARGS) PLANE_SPARES=$(3)" PLANE_RELEASE_FILES="$(R14_PLANE_FILES)"
r14_plane_make = $(MAKE) --no-print-directory $(call r14_plane_settings,$(1),$(2),$(3))

R14_PLANE_MAKE = $(call r14_plane_make,$(R14_PLANE),signoff/eet_plane_r14.toml,1) DFT=build/dft_r14
R14_TRIAL_MAKE = $(call r14_plane_make,$(R14_TRIAL),signoff/eet_plane_trial14.toml,0) DFT=build/dft_trial14

# experiments on the trial: R14_EXPERIMENT names the folder, R14_FLOW_EXTRA
# adds flow settings
R14_EXPERIMENT ?= build/exp14
R14_FLOW_EXTRA ?=
.PHONY: experiment-r14
R14_EXP_SPARES ?= 0
R14_EXP_TARGET ?= grt-plane
experiment-r14: $(R14_SRC)/sources.stamp
	$(call r14_plane_make,$(R14_EXPERIMENT),signoff/eet_plane_trial14.toml,$(R14_EXP_SPARES)) $(R14_EXP_TARGET)

.PHONY: trial-plane-r14 layout-plane-r14 views-plane-r14 place-trial-r14 place-plane-r14
place-trial-r14: $(R14_SRC)/sources.stamp
	$(R14_TRIAL_MAKE) place-plane

trial-plane-r14: $(R14_SRC)/sources.stamp
	$(R14_TRIAL_MAKE) finish-plane

place-plane-r14: $(R14_SRC)/sources.stamp
	$(R14_PLANE_MAKE) place-plane

layout-plane-r14: $(R14_SRC)/sources.stamp
	$(R14_PLANE_MAKE) finish-plane

views-plane-r14: $(R14_SRC)/sources.stamp
	$(R14_PLANE_MAKE) views-plane

# The trial's floorplan check holds its routed cells, with the spares'
# planned area added (35 clusters of 210.5 um2), inside the partition's
# utilization window.
.PHONY: check-trial-r14 checks-plane-r14
check-trial-r14: $(R14_SRC)/sources.stamp
	$(R14_TRIAL_MAKE) check-floorplan-routed-plane PLANNED_AREA=$(R12_PLANNED_SPARE_AREA)

# The partition's frozen check compares it with the routed release 1.3
# partition, copied so that later builds leave it.
$(R14_PLANE)/start/6_final.def: $(R13_PLANE_RESULTS)/6_final.def
	@mkdir -p $(@D)
	cp $< $@

$(eval $(call spare_lists,$(R14_PLANE),eet_plane))

.PHONY: signoff-plane-r14 spares-plane-r14
signoff-plane-r14: $(R14_PLANE)/start/6_final.def $(R14_PLANE)/results/eet_plane_spares.csv $(R14_SRC)/sources.stamp
	$(R14_PLANE_MAKE) signoff-plane

spares-plane-r14: $(R14_PLANE)/results/eet_plane_spares.csv
	$(call spare_reach,$(R14_PLANE),eet_plane,150)

# The top: release 1.3's routed top, which is release 1.2's file byte for
# byte, with the release 1.4 partition's views and GDS, if it meets the
# grade with them. The start check holds its DEF.
R14_TOP = build/tumut_eet_r14
R14_TOP_RESULTS = $(R14_TOP)/results
R14_TOP_SDC = constraints/tumut_eet/func_135.sdc
R14_TOP_VIEWS = PLANE_LEF=$(CURDIR)/$(R14_PLANE_RESULTS)/eet_plane.lef PLANE_GDS=$(CURDIR)/$(R14_PLANE_RESULTS)/6_final.gds \
    PLANE_SLOW_LIB=$(CURDIR)/$(R14_PLANE_RESULTS)/eet_plane_slow.lib PLANE_FAST_LIB=$(CURDIR)/$(R14_PLANE_RESULTS)/eet_plane_fast.lib
R14_TOP_FLOW = $(call layout_flow,tumut_eet,$(R14_TOP),$(R14_TOP)/synth/tumut_eet.v,$(R14_TOP_SDC))
R14_PLANE_RESULTS = $(R14_PLANE)/results

$(R14_TOP)/start/6_final.def: $(R12_TOP_RESULTS)/6_final.def $(R12_TOP_RESULTS)/6_final.gds flow/scripts/start_check.sh
	flow/scripts/start_check.sh $< $(R12_TOP_RESULTS)/6_final.gds $(R13_TOP_START_SHA256) $@

$(R14_TOP)/synth/tumut_eet.v: $(R12_TOP)/synth/tumut_eet.v
	@mkdir -p $(@D)
	cp $< $@

ifneq ($(TOP),$(R14_TOP))
$(R14_TOP_RESULTS)/6_final.def: $(R14_TOP)/start/6_final.def
	@mkdir -p $(@D)
	$(foreach file,6_final.odb 6_final.v 6_final.sdc 6_final.spef,cp $(R12_TOP_RESULTS)/$(file) $(@D)/$(file)$(newline))
	cp $< $@

$(R14_TOP_RESULTS)/6_final.gds: $(R14_TOP_RESULTS)/6_final.def $(R14_TOP)/synth/tumut_eet.v $(R14_PLANE_RESULTS)/6_final.gds \
    $(R14_PLANE_RESULTS)/eet_plane.lef
	@mkdir -p $(R14_TOP)/logs $(R14_TOP)/reports
	$(R14_TOP_FLOW) do-gds $(R14_TOP_VIEWS)
endif

# The partition's own checks on its routed database and netlist: floorplan
# (utilization, pins, layers), rule report, scan shift and reset X check.
checks-plane-r14: $(R14_SRC)/sources.stamp
	$(R14_PLANE_MAKE) check-routed-plane check-floorplan-routed-plane
	$(R14_PLANE_MAKE) scan-shift-plane xcheck-plane

# the top's own checks and hand-off views, on the release 1.4 partition, with
# the grade's SDC and, for flat timing alone, its flat-only constraints
R14_TOP_MAKE = $(MAKE) --no-print-directory TOP=$(R14_TOP) PLANE=$(R14_PLANE) PLANE_CONFIG=signoff/eet_plane_r14.toml \
    TOP_CONFIG=signoff/tumut_eet_r14.toml DFT=build/dft_r14 XCHECK_RTL=$(R14_RTL) PLANE_VIEWS=own FLAT_SETUP_MIN=0.30 \
    TOP_SDC=$(R14_TOP_SDC) FLAT_func_SDC=constraints/tumut_eet/flat_func_135.sdc PLANE_SDC=$(R14_PLANE_SDC) \
    PLANE_RTL_DIR=$(R14_RTL) $(foreach file,synth/eet_plane.v results/6_final.odb results/6_final.def results/6_final.v \
    results/6_final.gds results/6_final.spef,-o $(R14_PLANE)/$(file)) $(foreach file,synth/tumut_eet.v results/6_final.odb \
    results/6_final.def results/6_final.v results/6_final.gds results/6_final.spef,-o $(R14_TOP)/$(file))

.PHONY: checks-top-r14 handoff-top-r14 rules-inputs-r14
checks-top-r14: $(R14_TOP_RESULTS)/6_final.gds $(R14_SRC)/sources.stamp
	$(R14_TOP_MAKE) check-routed-top extract-top
	$(R14_TOP_MAKE) flat-timing-top insertion-delay-top test-flat-top
	$(R14_TOP_MAKE) scan-shift-top xcheck-top xcheck-rtl

handoff-top-r14: $(R14_TOP_RESULTS)/6_final.gds
	$(R14_TOP_MAKE) views-top check-abstract check-handoff-timing test-handoff model-compare

rules-inputs-r14: $(R14_TOP_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory rules-inputs-table RULES_TOP=$(R14_TOP_RESULTS)/6_final.odb \
	    RULES_PLANE=$(R14_PLANE_RESULTS)/6_final.odb RULES_PLANE_LEF=$(R14_PLANE_RESULTS)/eet_plane.lef \
	    RULES_TABLE=build/rules/inputs_table_r14

# Cells and area by kind at each stage: release 1.3's partition (release
# 1.2's cells), the release 1.4 trial and the release 1.4 partition.
.PHONY: area-table-r14
area-table-r14:
	@mkdir -p build/area
	$(foreach level,$(R12_PLANE) $(R14_TRIAL) $(R14_PLANE),$(foreach stage,1_synth 3_place 4_cts 6_final, \
	    $(call layout_script,flow/checks/area_by_kind.tcl,DESIGN_ODB=$(level)/results/$(stage).odb \
	    RESULT=build/area/$(notdir $(level))_$(stage).csv) > /dev/null$(newline)))
	python3 flow/checks/area_table.py build/area $(notdir $(R12_PLANE) $(R14_TRIAL) $(R14_PLANE)) > build/area/area_by_kind_r14.rst
	cat build/area/area_by_kind_r14.rst

# The grade's period goal must fail on the 115 MHz SDC: the partition's
# configuration with release 1.3's functional SDC, timed and judged alone.
.PHONY: test-r14-period-goal
test-r14-period-goal:
	@mkdir -p build/r14_period
	sed -e 's#constraints/eet_plane/func_135.sdc#constraints/eet_plane/func.sdc#' \
	    -e '2s/^name = .*/name = "eet_plane_r14_115"/' signoff/eet_plane_r14.toml > build/r14_period/eet_plane_r14_115.toml
	if signoff run build/r14_period/eet_plane_r14_115.toml -j $(THREADS) --only parasitics,slack,goals \
	    --out build/r14_period/out > build/r14_period/run.log 2>&1; then \
	    echo "test-r14-period-goal: ERROR the goals passed on the 115 MHz SDC"; exit 1; fi
	grep "fail period_ns" build/r14_period/run.log
	@echo "test-r14-period-goal: the period goal failed on the 115 MHz SDC, as it must"

# the release 1.4 benches with the line store checker, and their faults
include tb/release_1.4.mk

# the endpoints of the SRAMs' read data, which the two-cycle read path assumes
include flow/checks/dout_endpoints.mk
include tools/wide.mk

.PHONY: layout-top-r14 signoff-top-r14
layout-top-r14: $(R14_TOP_RESULTS)/6_final.gds

signoff-top-r14: $(R14_TOP_RESULTS)/6_final.gds $(R12_TOP_RESULTS)/tumut_eet_spares.csv $(R14_SRC)/sources.stamp
	signoff run signoff/tumut_eet_r14.toml -j $(THREADS) --out $(R14_TOP)/signoff $(SIGNOFF_FLAGS)
# ------------------------------------------------------------------------------
# Release 1.5: power recovery of the 115 MHz product
# ------------------------------------------------------------------------------

# The release 1.5 sources are release 1.3's with the patches of eco/release_1.5
# on top. The RTL patch adds clock gates on the window, matcher and pulse
# generator stages, the trapping and framer registers, and holds each SRAM's
# inputs still while it is idle. The bench patch adds the partition bench's
# run priority. The model and the top bench are release 1.3's.
R15 = build/r15
R15_SRC = $(R15)/src
R15_RTL = $(R15_SRC)/rtl
R15_PATCHES = $(R13_PATCHES) $(sort $(wildcard eco/release_1.5/*.patch))

$(R15_SRC)/sources.stamp: $(TOP_RTL) tb/tb_tumut_eet.sv tb/tb_eet_plane.sv model/eet_model.py model/generate_cases.py \
    $(R15_PATCHES)
	rm -rf $(R15_SRC)
	mkdir -p $(R15_RTL) $(R15_SRC)/tb $(R15_SRC)/model
	cp $(TOP_RTL) $(R15_RTL)/
	cp tb/tb_tumut_eet.sv tb/tb_eet_plane.sv $(R15_SRC)/tb/
	cp model/eet_model.py model/generate_cases.py $(R15_SRC)/model/
	$(foreach patch,$(R15_PATCHES),patch -s -d $(R15_SRC) -p1 --no-backup-if-mismatch < $(patch)$(newline))
	touch $@

.PHONY: r15-sources
r15-sources: $(R15_SRC)/sources.stamp

# The release 1.5 case isolated_counts (release 1.3's isolated, then the
# mismatch counts) is written into tests/cases by the generator
# with eco/release_1.5/cases.patch. Its check writes every case again, those
# of the earlier releases too, and compares each file with tests/cases.
R15_GENERATOR = $(R15_SRC)/model/generate_cases.py
R15_CASES = isolated_counts

.PHONY: r15-cases check-r15-cases test-check-r15-cases
r15-cases: $(R15_SRC)/sources.stamp
	python3 $(R15_GENERATOR) $(R15_CASES) --out tests/cases

check-r15-cases: $(R15_SRC)/sources.stamp
	$(MAKE) --no-print-directory -f tb/Makefile check-cases GENERATOR=$(R15_GENERATOR) BUILD=$(CURDIR)/$(R15)

test-check-r15-cases: $(R15_SRC)/sources.stamp
	tests/checks/r15_cases.sh $(R15_GENERATOR) $(R15)/bad_cases

include tb/release_1.5.mk
include tb/activity_1.5.mk
include flow/checks/power.mk
include flow/checks/dout_load.mk
include tb/priority_1.5.mk

# The release 1.5 partition: release 1.4's flow settings at the product's
# clock, in the released width and pins, its height from the outline script
# (flow/eet_plane_r15), release 1.2's spare clusters. The tree's buffers are
# 300 um apart, as in release 2.0: at release 1.2's 160 um the trunk from the
# west clock pin took 22 levels and 260 buffers, which drew 2.3 mW of release
# 1.3's 10.95 mW, and on release 1.5's RTL 160 um gave 9.022 mW against
# 8.885. The tree aims at a register clock slew of 0.15 ns at the slow
# corner (0.10 before), 86.5 ps at the typical one against sign-off's
# 150 ps, which took the partition from 8.885 to 8.618 mW; 0.20 ns gave
# 8.704 mW and left a trunk wire below Metal4.
R15_PLANE = build/eet_plane_r15
R15_PLANE_RESULTS = $(R15_PLANE)/results
R15_PLANE_SDC = constraints/eet_plane/func.sdc
R15_FLOW_DIR = $(CURDIR)/flow/eet_plane_r15
R15_PLANE_ARGS = DESIGN_CONFIG=$(R15_FLOW_DIR)/config.mk \
    POST_GLOBAL_PLACE_TCL=$(CURDIR)/flow/eet_plane/spares_place.tcl POST_CTS_TCL=$(CURDIR)/flow/eet_plane/spares_cts.tcl \
    CTS_MAX_SLEW=0.15 CTS_BUF_DISTANCE=300 SETUP_SLACK_MARGIN=0.1 SKIP_INCREMENTAL_REPAIR=1 ROUTED_SETUP_MARGIN=0.40 \
    $(R15_FLOW_EXTRA)
R15_FLOW_EXTRA ?=
R15_FLOORPLAN_FILES = flow/eet_plane_r15/config.mk flow/eet_plane_r15/outline.mk flow/eet_plane_r15/reroute.tcl
R15_PLANE_FILES = $(R12_PLANE_FILES)
r15_plane_settings = PLANE=$(1) PLANE_CONFIG=$(2) SYNTH_EFFORT=high PLANE_RTL_DIR=$(R15_RTL) PLANE_SDC=$(R15_PLANE_SDC) \
    PLANE_FLOORPLAN_EXTRA="$(R15_FLOORPLAN_FILES)" PLANE_FLOW_ARGS='$(R15_PLANE_ARGS) PLANE_SPARES=$(3)' \
    PLANE_RELEASE_FILES="$(R15_PLANE_FILES)"
r15_plane_make = $(MAKE) --no-print-directory $(call r15_plane_settings,$(1),$(2),$(3))
R15_PLANE_MAKE = $(call r15_plane_make,$(R15_PLANE),signoff/eet_plane_r15.toml,1) DFT=build/dft_r15

.PHONY: synth-plane-r15 outline-plane-r15
synth-plane-r15: $(R15_SRC)/sources.stamp
	$(R15_PLANE_MAKE) synth-plane

# Recompute the committed outline from the present synthesis.
outline-plane-r15: synth-plane-r15
	$(call layout_script,flow/eet_plane_r15/outline.tcl,PLATFORM_DIR=$(PLATFORM_DIR) \
	    NETLIST=$(R15_PLANE)/synth/eet_plane.v OUTLINE=flow/eet_plane_r15/outline.mk)

# experiments on the partition: R15_EXPERIMENT names the folder,
# R15_FLOW_EXTRA adds flow settings, R15_EXP_TARGET the last stage
R15_EXPERIMENT ?= build/exp15
R15_EXP_TARGET ?= cts-plane
.PHONY: experiment-r15
experiment-r15: $(R15_SRC)/sources.stamp
	$(call r15_plane_make,$(R15_EXPERIMENT),signoff/eet_plane_r15.toml,1) DFT=build/dft_exp15 $(R15_EXP_TARGET)

# The sign-off's power figure of an experiment's routed partition: the
# release configuration with the experiment's files.
.PHONY: power-experiment-r15
power-experiment-r15:
	sed 's|build/eet_plane_r15/|$(R15_EXPERIMENT)/|' signoff/eet_plane_r15.toml > $(R15_EXPERIMENT)/power.toml
	signoff run $(R15_EXPERIMENT)/power.toml -j 4 --only power --out $(R15_EXPERIMENT)/so_power | tail -3

.PHONY: place-plane-r15 cts-plane-r15 grt-plane-r15 layout-plane-r15 views-plane-r15
place-plane-r15: $(R15_SRC)/sources.stamp
	$(R15_PLANE_MAKE) place-plane

cts-plane-r15: $(R15_SRC)/sources.stamp
	$(R15_PLANE_MAKE) cts-plane

grt-plane-r15: $(R15_SRC)/sources.stamp
	$(R15_PLANE_MAKE) grt-plane

layout-plane-r15: $(R15_SRC)/sources.stamp
	$(R15_PLANE_MAKE) finish-plane

views-plane-r15: $(R15_SRC)/sources.stamp
	$(R15_PLANE_MAKE) views-plane

$(eval $(call spare_lists,$(R15_PLANE),eet_plane))

.PHONY: signoff-plane-r15 spares-plane-r15 checks-plane-r15
signoff-plane-r15: $(R15_PLANE)/results/eet_plane_spares.csv $(R15_SRC)/sources.stamp
	$(R15_PLANE_MAKE) signoff-plane

spares-plane-r15: $(R15_PLANE)/results/eet_plane_spares.csv
	$(call spare_reach,$(R15_PLANE),eet_plane,150)

checks-plane-r15: $(R15_SRC)/sources.stamp
	$(R15_PLANE_MAKE) check-routed-plane check-floorplan-routed-plane
	$(R15_PLANE_MAKE) scan-shift-plane xcheck-plane

# CI's part: the placed netlist proved equal to the release 1.5 RTL, and the
# early sign-off on the database after the tree, where the spare clock gates
# go in.
.PHONY: equiv-plane-r15 early-plane-r15 ci-plane-r15
equiv-plane-r15: $(R15_SRC)/sources.stamp
	$(R15_PLANE_MAKE) equiv-plane

early-plane-r15: $(R15_SRC)/sources.stamp
	$(R15_PLANE_MAKE) cts-plane
	$(call layout_script,flow/scripts/write_def.tcl,DESIGN_ODB=$(R15_PLANE_RESULTS)/4_cts.odb DEF=$(R15_PLANE)/eet_plane_cts.def)
	signoff run signoff/eet_plane_r15.toml --early $(R15_PLANE)/eet_plane_cts.def --out $(R15_PLANE)/signoff_early

ci-plane-r15: place-plane-r15 equiv-plane-r15 early-plane-r15

# The release 1.5 top: four release 1.5 partitions in release 1.3's outline,
# pins and pitch (flow/tumut_eet), with the product's constraints. It is laid
# out whole in build/tumut_eet_r15_base; its spare clusters then go in on the
# routed database as in release 1.2, into build/tumut_eet_r15.
R15_TOP_BASE = build/tumut_eet_r15_base
R15_TOP = build/tumut_eet_r15
R15_TOP_RESULTS = $(R15_TOP)/results
R15_TOP_SDC = constraints/tumut_eet/func.sdc
r15_top_make = $(MAKE) --no-print-directory TOP=$(1) PLANE=$(R15_PLANE) PLANE_CONFIG=signoff/eet_plane_r15.toml \
    TOP_CONFIG=signoff/tumut_eet_r15.toml DFT=build/dft_r15 XCHECK_RTL=$(R15_RTL) PLANE_VIEWS=own FLAT_SETUP_MIN=0.30 \
    PLANE_SHARE_LIMIT=2.8 TOP_SDC=$(R15_TOP_SDC) PLANE_SDC=$(R15_PLANE_SDC) PLANE_RTL_DIR=$(R15_RTL) TOP_RTL_DIR=$(R15_RTL) \
    $(foreach file,synth/eet_plane.v results/6_final.odb results/6_final.def results/6_final.v results/6_final.gds \
    results/6_final.spef results/eet_plane.lef results/eet_plane_slow.lib results/eet_plane_typ.lib \
    results/eet_plane_fast.lib,-o $(R15_PLANE)/$(file))
R15_TOP_MAKE = $(call r15_top_make,$(R15_TOP)) $(foreach file,synth/tumut_eet.v results/6_final.odb \
    results/6_final.def results/6_final.v results/6_final.gds results/6_final.spef results/6_final.sdc,-o $(R15_TOP)/$(file))
R15_TOP_BASE_MAKE = $(call r15_top_make,$(R15_TOP_BASE)) TOP_FLOW_ARGS="TRUNK_MEND_NEXT_ROW=1 CLOCK_ROOT_SPLIT=1"

# experiments on the top: R15_TOP_EXPERIMENT names the folder,
# R15_TOP_EXTRA adds flow settings, R15_EXP_TARGET the last stage
R15_TOP_EXPERIMENT ?= build/exptop15
R15_TOP_EXTRA ?=
.PHONY: experiment-top-r15
experiment-top-r15: $(R15_SRC)/sources.stamp
	$(call r15_top_make,$(R15_TOP_EXPERIMENT)) TOP_FLOW_ARGS="TRUNK_MEND_NEXT_ROW=1 CLOCK_ROOT_SPLIT=1 $(R15_TOP_EXTRA)" $(R15_EXP_TARGET)

.PHONY: place-top-r15 route-top-r15
place-top-r15: $(R15_SRC)/sources.stamp
	$(R15_TOP_BASE_MAKE) place-top

route-top-r15: $(R15_SRC)/sources.stamp
	$(R15_TOP_BASE_MAKE) finish-top

# spare clusters on the routed top, every start cell locked, as in release 1.2
R15_TOP_START = $(R15_TOP)/start
R15_TOP_VIEWS = PLANE_LEF=$(CURDIR)/$(R15_PLANE_RESULTS)/eet_plane.lef PLANE_GDS=$(CURDIR)/$(R15_PLANE_RESULTS)/6_final.gds \
    PLANE_SLOW_LIB=$(CURDIR)/$(R15_PLANE_RESULTS)/eet_plane_slow.lib PLANE_FAST_LIB=$(CURDIR)/$(R15_PLANE_RESULTS)/eet_plane_fast.lib
R15_TOP_FLOW = $(call layout_flow,tumut_eet,$(R15_TOP),$(R15_TOP)/synth/tumut_eet.v,$(R15_TOP_SDC))
$(eval $(call spare_lists,$(R15_TOP),tumut_eet))

ifneq ($(TOP),$(R15_TOP_BASE))
$(R15_TOP_BASE)/results/6_final.def: $(R15_SRC)/sources.stamp FORCE
	$(R15_TOP_BASE_MAKE) finish-top
endif

$(R15_TOP_START)/6_final.odb $(R15_TOP_START)/6_final.def $(R15_TOP_START)/6_final.sdc &: $(R15_TOP_BASE)/results/6_final.def
	@mkdir -p $(R15_TOP_START)
	$(foreach file,6_final.odb 6_final.def 6_final.sdc,cmp -s $(R15_TOP_BASE)/results/$(file) $(R15_TOP_START)/$(file) || \
	    cp $(R15_TOP_BASE)/results/$(file) $(R15_TOP_START)/$(file)$(newline))

$(R15_TOP)/synth/tumut_eet.v: $(R15_TOP_BASE)/results/6_final.def
	@mkdir -p $(@D)
	cmp -s $(R15_TOP_BASE)/synth/tumut_eet.v $@ || cp $(R15_TOP_BASE)/synth/tumut_eet.v $@

$(eval $(call stage_key,$(R15_TOP)/keys/spares.key,$(R15_TOP_START)/6_final.odb $(R15_TOP)/synth/tumut_eet.v,$(R12_TOP_FILES) \
    flow/tumut_eet/trunk_mend.tcl flow/tumut_eet/spare_timing.tcl $(addprefix $(R15_PLANE_RESULTS)/eet_plane,.lef _slow.lib _fast.lib),reach 240 pad sg13g2_dlygate4sd3_1 trunk mend leaf 300 locked repair))

ifneq ($(TOP),$(R15_TOP))
$(R15_TOP_RESULTS)/6_1_fill.odb: $(R15_TOP)/keys/spares.key
	$(R15_TOP_FLOW) run $(R15_TOP_VIEWS) RUN_SCRIPT=$(CURDIR)/flow/tumut_eet/spare_eco.tcl RUN_LOG_NAME_STEM=6_0_spares \
	    START_ODB=$(CURDIR)/$(R15_TOP_START)/6_final.odb START_SDC=$(CURDIR)/$(R15_TOP_START)/6_final.sdc SPARE_REACH=240 \
	    PORT_HOLD_PAD_CELL=sg13g2_dlygate4sd3_1 TRUNK_MEND_NEXT_ROW=1 SPARE_LEAF_REACH=300 \
	    SPARE_REPAIR_LOCKED=1
	grep -h "^spares: .*clusters\|^spares: start cells\|^eco: .*timing on extracted" $(R15_TOP)/logs/6_0_spares.log

$(R15_TOP_RESULTS)/6_final.def $(R15_TOP_RESULTS)/6_final.v &: $(R15_TOP_RESULTS)/6_1_fill.odb
	cp $(R15_TOP_START)/6_final.sdc $(R15_TOP_RESULTS)/6_1_fill.sdc
	cp $(R15_TOP_START)/6_final.sdc $(R15_TOP_RESULTS)/6_final.sdc
	$(R15_TOP_FLOW) do-6_report $(R15_TOP_VIEWS)

$(R15_TOP_RESULTS)/6_final.gds: $(R15_TOP_RESULTS)/6_final.def $(R15_PLANE_RESULTS)/6_final.gds
	$(R15_TOP_FLOW) do-gds $(R15_TOP_VIEWS)
endif

.PHONY: layout-top-r15 spares-top-r15 signoff-top-r15
layout-top-r15: $(R15_TOP_RESULTS)/6_final.gds

spares-top-r15: $(R15_TOP)/results/tumut_eet_spares.csv
	$(call spare_reach,$(R15_TOP),tumut_eet,300)

signoff-top-r15: $(R15_TOP_RESULTS)/6_final.gds $(R15_TOP)/results/tumut_eet_spares.csv $(R15_SRC)/sources.stamp
	signoff run signoff/tumut_eet_r15.toml -j $(THREADS) --out $(R15_TOP)/signoff $(SIGNOFF_FLAGS)

# Those calls take the final files as they stand, so what they derive from
# them (extracted wires, scan netlists, views) is dropped here whenever either
# level's layout changes.
$(R15_TOP)/layout.stamp: $(R15_TOP_RESULTS)/6_final.def $(R15_PLANE_RESULTS)/6_final.def
	rm -rf $(R15_TOP)/extracted $(R15_TOP)/handoff $(R15_TOP)/bad_flat build/dft_r15
	rm -f $(addprefix $(R15_TOP_RESULTS)/tumut_eet,.gds .lef _slow.lib _typ.lib _fast.lib .v _slow.spef _typ.spef \
	    _fast.spef _func.sdc _shift.sdc)
	touch $@

.PHONY: checks-top-r15 handoff-top-r15 rules-inputs-r15
checks-top-r15: $(R15_TOP_RESULTS)/6_final.gds $(R15_SRC)/sources.stamp $(R15_TOP)/layout.stamp
	$(R15_TOP_MAKE) check-routed-top extract-top
	$(R15_TOP_MAKE) flat-timing-top insertion-delay-top test-flat-top test-insertion-share
	$(R15_TOP_MAKE) scan-shift-top xcheck-top xcheck-rtl

handoff-top-r15: $(R15_TOP_RESULTS)/6_final.gds $(R15_TOP)/layout.stamp
	$(R15_TOP_MAKE) views-top check-abstract check-handoff-timing test-handoff model-compare

rules-inputs-r15: $(R15_TOP_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory rules-inputs-table RULES_TOP=$(R15_TOP_RESULTS)/6_final.odb \
	    RULES_PLANE=$(R15_PLANE_RESULTS)/6_final.odb RULES_PLANE_LEF=$(R15_PLANE_RESULTS)/eet_plane.lef \
	    RULES_TABLE=build/rules/inputs_table_r15

# The top keeps release 1.3's outline and pins: every pin of its abstract
# (name, direction, use, layer and shape) must equal release 1.3's.
PIN_COMPARE = python3 flow/checks/compare_pins.py --macro tumut_eet

.PHONY: check-pins-r15 test-check-pins-r15
check-pins-r15: $(R15_TOP_RESULTS)/6_final.gds $(R15_TOP)/layout.stamp
	$(R13_TOP_MAKE) $(R13_TOP_RESULTS)/tumut_eet.lef
	$(R15_TOP_MAKE) $(R15_TOP_RESULTS)/tumut_eet.lef
	@mkdir -p $(R15_TOP)/reports
	$(PIN_COMPARE) $(R13_TOP_RESULTS)/tumut_eet.lef $(R15_TOP_RESULTS)/tumut_eet.lef | tee $(R15_TOP)/reports/pins.txt

# Move one pin by a track and rename another in a copy: the check must fail.
test-check-pins-r15: check-pins-r15
	@mkdir -p build/pins_bad
	awk '/^ *PIN / && !moved { pin = 1 } pin && /RECT/ && !moved { $$2 += 0.48; $$4 += 0.48; moved = 1 } { print }' \
	    $(R15_TOP_RESULTS)/tumut_eet.lef > build/pins_bad/moved.lef
	python3 -c 'import re, sys; t = open(sys.argv[1]).read(); n = re.search(r"^\s*PIN (\S+)$$", t, re.M)[1]; \
	    print(t.replace(f"PIN {n}\n", f"PIN {n}_renamed\n", 1).replace(f"END {n}\n", f"END {n}_renamed\n", 1), end="")' \
	    $(R15_TOP_RESULTS)/tumut_eet.lef > build/pins_bad/renamed.lef
	for copy in moved renamed; do \
	  if $(PIN_COMPARE) $(R13_TOP_RESULTS)/tumut_eet.lef build/pins_bad/$$copy.lef; then \
	    echo "test-check-pins-r15: ERROR the $$copy copy passed"; exit 1; fi; \
	  echo "test-check-pins-r15: the $$copy copy fails, as it must"; done


# ------------------------------------------------------------------------------
# Release 2.0: the wide-format derivative
# ------------------------------------------------------------------------------

# The release 2.0 sources are release 1.4's with the patches of eco/release_2.0
# on top: the line store in two 1024x64 SRAMs, the legal line width up to
# 16,376 pixels, and the model's limit.
R20 = build/r20
R20_SRC = $(R20)/src
R20_RTL = $(R20_SRC)/rtl
R20_PATCHES = $(R14_PATCHES) $(sort $(wildcard eco/release_2.0/*.patch))

$(R20_SRC)/sources.stamp: $(TOP_RTL) tb/tb_tumut_eet.sv tb/tb_eet_plane.sv model/eet_model.py model/generate_cases.py \
    $(R20_PATCHES)
	rm -rf $(R20_SRC)
	mkdir -p $(R20_RTL) $(R20_SRC)/tb $(R20_SRC)/model
	cp $(TOP_RTL) $(R20_RTL)/
	cp tb/tb_tumut_eet.sv tb/tb_eet_plane.sv $(R20_SRC)/tb/
	cp model/eet_model.py model/generate_cases.py $(R20_SRC)/model/
	$(foreach patch,$(R20_PATCHES),patch -s -d $(R20_SRC) -p1 --no-backup-if-mismatch < $(patch)$(newline))
	rm $(R20_RTL)/eet_sram_512x64.v
	touch $@

.PHONY: r20-sources
r20-sources: $(R20_SRC)/sources.stamp

# The derivative's partition: release 1.2's spare clusters and flow settings,
# the 1024x64 in place of the 512x64, its own outline, SRAM placement, pins,
# grid and spare grid (flow/eet_plane_wide), at the product's clock.
R20_SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
R20_PLANE_SDC = constraints/eet_plane/func_wide.sdc
R20_PLANE = build/eet_plane_wide
R20_PLANE_RESULTS = $(R20_PLANE)/results
R20_FLOW_DIR = $(CURDIR)/flow/eet_plane_wide
# The west floorplan was chosen at placement and global routing (runs/release_2.0.rst).
R20_FLOORPLAN ?= west
#
# Buffers 300 um apart on the tree: with release 1.2's 160 um the trunk from
# the west clock pin to the full-height block took 27 levels, and the routed
# partition's latest register was clocked 2.997 ns after the pin, over its
# 2.8 ns share; at 300 um the tree has 14 levels (make experiment-wide,
# runs/release_2.0.rst).
R20_PLANE_ARGS = DESIGN_CONFIG=$(R20_FLOW_DIR)/config.mk WIDE_FLOORPLAN=$(R20_FLOORPLAN) \
    POST_GLOBAL_PLACE_TCL=$(R20_FLOW_DIR)/spares_place.tcl POST_CTS_TCL=$(R20_FLOW_DIR)/post_cts.tcl \
    CTS_MAX_SLEW=0.10 CTS_BUF_DISTANCE=300 SETUP_SLACK_MARGIN=0.3 ROUTED_SETUP_MARGIN=0.40 $(R20_FLOW_EXTRA)
R20_FLOW_EXTRA ?=
R20_FLOORPLAN_FILES = $(addprefix flow/eet_plane_wide/,config.mk outline.mk pins.tcl macros.tcl pdn.tcl)
R20_PLANE_FILES = flow/eet_plane_wide/spares_place.tcl flow/eet_plane_wide/post_cts.tcl flow/eet_plane/spares_cts.tcl \
    flow/scripts/spares.tcl flow/scripts/clock_buffers.tcl
r20_plane_settings = PLANE=$(1) PLANE_CONFIG=$(2) SYNTH_EFFORT=high PLANE_RTL_DIR=$(R20_RTL) PLANE_SDC=$(R20_PLANE_SDC) \
    SRAM=$(R20_SRAM) PLANE_SRAM_NAME=$(R20_SRAM) PLANE_FLOORPLAN_EXTRA="$(R20_FLOORPLAN_FILES)" \
    PLANE_FLOW_ARGS='$(R20_PLANE_ARGS) PLANE_SPARES=$(3)' PLANE_RELEASE_FILES="$(R20_PLANE_FILES)"
r20_plane_make = $(MAKE) --no-print-directory $(call r20_plane_settings,$(1),$(2),$(3))
R20_PLANE_MAKE = $(call r20_plane_make,$(R20_PLANE),signoff/eet_plane_wide.toml,1) DFT=build/dft_wide

.PHONY: synth-plane-wide
synth-plane-wide: $(R20_SRC)/sources.stamp
	$(R20_PLANE_MAKE) synth-plane

# Recompute the committed outline from the present synthesis.
.PHONY: outline-plane-wide
outline-plane-wide: synth-plane-wide
	$(call layout_script,flow/eet_plane_wide/outline.tcl,PLATFORM_DIR=$(PLATFORM_DIR) \
	    NETLIST=$(R20_PLANE)/synth/eet_plane.v OUTLINE=flow/eet_plane_wide/outline.mk)

# The two floorplans judged at placement, each in a folder of its own beside
# the partition's: corners (bank 0 north-west, bank 1 north-east) and west
# (both SRAMs from the west). Each gives its placed DEF, report and picture.
R20_CANDIDATES = corners west
.PHONY: place-candidates-wide $(addprefix place-candidate-wide-,$(R20_CANDIDATES))
place-candidates-wide: $(addprefix place-candidate-wide-,$(R20_CANDIDATES))

$(addprefix place-candidate-wide-,$(R20_CANDIDATES)): place-candidate-wide-%: $(R20_SRC)/sources.stamp
	$(call r20_plane_make,build/eet_plane_wide_$*,signoff/eet_plane_wide.toml,1) DFT=build/dft_wide_$* place-plane

# the same candidates through the tree and global routing
.PHONY: $(addprefix grt-candidate-wide-,$(R20_CANDIDATES))
$(addprefix grt-candidate-wide-,$(R20_CANDIDATES)): grt-candidate-wide-%: place-candidate-wide-%
	$(call r20_plane_make,build/eet_plane_wide_$*,signoff/eet_plane_wide.toml,1) DFT=build/dft_wide_$* grt-plane

# experiments on the partition: R20_EXPERIMENT names the folder,
# R20_FLOW_EXTRA adds flow settings, R20_EXP_TARGET the last stage
R20_EXPERIMENT ?= build/exp_wide
R20_EXP_TARGET ?= cts-plane
.PHONY: experiment-wide
experiment-wide: $(R20_SRC)/sources.stamp
	$(call r20_plane_make,$(R20_EXPERIMENT),signoff/eet_plane_wide.toml,1) DFT=build/dft_exp_wide $(R20_EXP_TARGET)

.PHONY: place-plane-wide layout-plane-wide views-plane-wide
place-plane-wide: $(R20_SRC)/sources.stamp
	$(R20_PLANE_MAKE) place-plane

layout-plane-wide: $(R20_SRC)/sources.stamp
	$(R20_PLANE_MAKE) finish-plane

views-plane-wide: $(R20_SRC)/sources.stamp
	$(R20_PLANE_MAKE) views-plane

# The derivative's top: four release 2.0 partitions stacked at a pitch of
# 498.96 um in the smallest outline of a ratio from 1.55 to 1.65
# (flow/tumut_eet_wide), the base product's top constraints, and for flat
# timing alone the flat-only file with the line store's exception.
#
# The top is laid out whole in build/tumut_eet_wide_base; its spare clusters
# then go in on the routed database as in release 1.2 (spare_eco.tcl), into
# build/tumut_eet_wide.
R20_TOP_BASE = build/tumut_eet_wide_base
R20_TOP = build/tumut_eet_wide
R20_TOP_RESULTS = $(R20_TOP)/results
R20_TOP_SDC = constraints/tumut_eet/func.sdc
r20_top_make = $(MAKE) --no-print-directory TOP=$(1) PLANE=$(R20_PLANE) PLANE_CONFIG=signoff/eet_plane_wide.toml \
    TOP_CONFIG=signoff/tumut_eet_wide.toml DFT=build/dft_wide XCHECK_RTL=$(R20_RTL) PLANE_VIEWS=own FLAT_SETUP_MIN=0.30 PLANE_SHARE_LIMIT=2.8 \
    TOP_SDC=$(R20_TOP_SDC) FLAT_func_SDC=constraints/tumut_eet/flat_func_wide.sdc PLANE_SDC=$(R20_PLANE_SDC) \
    PLANE_RTL_DIR=$(R20_RTL) TOP_RTL_DIR=$(R20_RTL) PLANE_SRAM_NAME=$(R20_SRAM) \
    TOP_FLOW_ARGS="DESIGN_CONFIG=$(CURDIR)/flow/tumut_eet_wide/config.mk" \
    TOP_FLOORPLAN_EXTRA="flow/tumut_eet_wide/config.mk flow/tumut_eet_wide/outline.mk flow/tumut_eet_wide/post_cts.tcl \
    flow/scripts/clock_buffers.tcl" \
    $(foreach file,synth/eet_plane.v results/6_final.odb results/6_final.def results/6_final.v results/6_final.gds \
    results/6_final.spef results/eet_plane.lef results/eet_plane_slow.lib results/eet_plane_typ.lib \
    results/eet_plane_fast.lib,-o $(R20_PLANE)/$(file))
# The checks and views read the layout with its spares as it stands: its
# files are never made again by the plain top flow of those calls.
R20_TOP_MAKE = $(call r20_top_make,$(R20_TOP)) SRAM=$(R20_SRAM) $(foreach file,synth/tumut_eet.v results/6_final.odb \
    results/6_final.def results/6_final.v results/6_final.gds results/6_final.spef results/6_final.sdc,-o $(R20_TOP)/$(file))
R20_TOP_BASE_MAKE = $(call r20_top_make,$(R20_TOP_BASE))

# Recompute the committed outline from the partition's abstract.
.PHONY: outline-top-wide layout-top-wide place-top-wide
outline-top-wide:
	$(call layout_script,flow/tumut_eet_wide/outline.tcl,PLATFORM_DIR=$(PLATFORM_DIR) \
	    PLANE_LEF=$(R20_PLANE_RESULTS)/eet_plane.lef OUTLINE=flow/tumut_eet_wide/outline.mk)

place-top-wide: $(R20_SRC)/sources.stamp
	$(R20_TOP_BASE_MAKE) place-top

.PHONY: route-top-wide
route-top-wide: $(R20_SRC)/sources.stamp
	$(R20_TOP_BASE_MAKE) finish-top

# spare clusters on the routed top, every start cell locked, as in release 1.2
R20_TOP_START = $(R20_TOP)/start
R20_TOP_VIEWS = PLANE_LEF=$(CURDIR)/$(R20_PLANE_RESULTS)/eet_plane.lef PLANE_GDS=$(CURDIR)/$(R20_PLANE_RESULTS)/6_final.gds \
    PLANE_SLOW_LIB=$(CURDIR)/$(R20_PLANE_RESULTS)/eet_plane_slow.lib PLANE_FAST_LIB=$(CURDIR)/$(R20_PLANE_RESULTS)/eet_plane_fast.lib
R20_TOP_FLOW = $(call layout_flow,tumut_eet,$(R20_TOP),$(R20_TOP)/synth/tumut_eet.v,$(R20_TOP_SDC)) \
    DESIGN_CONFIG=$(CURDIR)/flow/tumut_eet_wide/config.mk
$(eval $(call spare_lists,$(R20_TOP),tumut_eet))
$(eval $(call spare_lists,$(R20_PLANE),eet_plane))

# The base layout's own make call decides, by its keys, what to redo.
ifneq ($(TOP),$(R20_TOP_BASE))
$(R20_TOP_BASE)/results/6_final.def: $(R20_SRC)/sources.stamp FORCE
	$(R20_TOP_BASE_MAKE) finish-top
endif

$(R20_TOP_START)/6_final.odb $(R20_TOP_START)/6_final.def $(R20_TOP_START)/6_final.sdc &: $(R20_TOP_BASE)/results/6_final.def
	@mkdir -p $(R20_TOP_START)
	$(foreach file,6_final.odb 6_final.def 6_final.sdc,cmp -s $(R20_TOP_BASE)/results/$(file) $(R20_TOP_START)/$(file) || \
	    cp $(R20_TOP_BASE)/results/$(file) $(R20_TOP_START)/$(file)$(newline))

$(R20_TOP)/synth/tumut_eet.v: $(R20_TOP_BASE)/results/6_final.def
	@mkdir -p $(@D)
	cmp -s $(R20_TOP_BASE)/synth/tumut_eet.v $@ || cp $(R20_TOP_BASE)/synth/tumut_eet.v $@

$(eval $(call stage_key,$(R20_TOP)/keys/spares.key,$(R20_TOP_START)/6_final.odb $(R20_TOP)/synth/tumut_eet.v,$(R12_TOP_FILES) \
    $(addprefix $(R20_PLANE_RESULTS)/eet_plane,.lef _slow.lib _fast.lib),area 25 25 3162 2031 keepout 300.0 45.0 2708.0 2004.0 leaf reach 400))

ifneq ($(TOP),$(R20_TOP))
$(R20_TOP_RESULTS)/6_1_fill.odb: $(R20_TOP)/keys/spares.key
	$(R20_TOP_FLOW) run $(R20_TOP_VIEWS) RUN_SCRIPT=$(CURDIR)/flow/tumut_eet/spare_eco.tcl RUN_LOG_NAME_STEM=6_0_spares \
	    START_ODB=$(CURDIR)/$(R20_TOP_START)/6_final.odb START_SDC=$(CURDIR)/$(R20_TOP_START)/6_final.sdc SPARE_REACH=260 \
	    SPARE_AREA="25 25 3162 2031" SPARE_KEEPOUT="300.0 45.0 2708.0 2004.0" SPARE_LEAF_REACH=400
	grep -h "^spares: .*clusters\|^spares: start cells\|^eco: .*timing on extracted" $(R20_TOP)/logs/6_0_spares.log

$(R20_TOP_RESULTS)/6_final.def $(R20_TOP_RESULTS)/6_final.v &: $(R20_TOP_RESULTS)/6_1_fill.odb
	cp $(R20_TOP_START)/6_final.sdc $(R20_TOP_RESULTS)/6_1_fill.sdc
	cp $(R20_TOP_START)/6_final.sdc $(R20_TOP_RESULTS)/6_final.sdc
	$(R20_TOP_FLOW) do-6_report $(R20_TOP_VIEWS)

$(R20_TOP_RESULTS)/6_final.gds: $(R20_TOP_RESULTS)/6_final.def $(R20_PLANE_RESULTS)/6_final.gds
	$(R20_TOP_FLOW) do-gds $(R20_TOP_VIEWS)
endif

.PHONY: layout-top-wide spares-top-wide spares-plane-wide
layout-top-wide: $(R20_TOP_RESULTS)/6_final.gds

spares-top-wide: $(R20_TOP)/results/tumut_eet_spares.csv
	$(call spare_reach,$(R20_TOP),tumut_eet,300)

spares-plane-wide: $(R20_PLANE)/results/eet_plane_spares.csv
	$(call spare_reach,$(R20_PLANE),eet_plane,150)

# The partition's sign-off and own checks on its routed database and
# netlist: floorplan (utilization, pins, layers, each SRAM's keep-out), rule
# report, scan shift and reset X check.
R20_PLANE_CHECK_VARS = FLOORPLAN_SRAM=$(R20_SRAM) FLOORPLAN_SRAM_COUNT=2 FLOORPLAN_KEEPOUT=macros FLOORPLAN_DIE_AREA_LIMIT=1126600
.PHONY: signoff-plane-wide checks-plane-wide
signoff-plane-wide: $(R20_PLANE)/results/eet_plane_spares.csv $(R20_SRC)/sources.stamp
	$(R20_PLANE_MAKE) signoff-plane

checks-plane-wide: $(R20_SRC)/sources.stamp
	$(R20_PLANE_MAKE) $(R20_PLANE_CHECK_VARS) check-routed-plane check-floorplan-routed-plane
	$(R20_PLANE_MAKE) scan-shift-plane xcheck-plane
	LAYOUT_EXE=$(LAYOUT_EXE) tests/checks/bad_floorplan_wide.sh $(R20_PLANE_RESULTS)/6_final.odb

# The top's sign-off, own checks and hand-off views, on the release 2.0
# partition, with the product's top SDC and, for flat timing alone, the
# flat-only constraints.
.PHONY: test-flat-exception-wide
test-flat-exception-wide: $(R20_TOP)/layout.stamp
	$(R20_TOP_MAKE) test-flat-exception

.PHONY: signoff-top-wide checks-top-wide handoff-top-wide rules-inputs-wide
signoff-top-wide: $(R20_TOP_RESULTS)/6_final.gds $(R20_TOP)/results/tumut_eet_spares.csv $(R20_SRC)/sources.stamp
	signoff run signoff/tumut_eet_wide.toml -j $(THREADS) --out $(R20_TOP)/signoff $(SIGNOFF_FLAGS)

# Those calls take the final files as they stand, so what they derive from
# them (extracted wires, scan netlists, views) is dropped here whenever either
# level's layout changes.
$(R20_TOP)/layout.stamp: $(R20_TOP_RESULTS)/6_final.def $(R20_PLANE_RESULTS)/6_final.def
	rm -rf $(R20_TOP)/extracted $(R20_TOP)/handoff $(R20_TOP)/bad_flat build/dft_wide
	rm -f $(addprefix $(R20_TOP_RESULTS)/tumut_eet,.gds .lef _slow.lib _typ.lib _fast.lib .v _slow.spef _typ.spef \
	    _fast.spef _func.sdc _shift.sdc)
	touch $@

checks-top-wide: $(R20_TOP_RESULTS)/6_final.gds $(R20_SRC)/sources.stamp $(R20_TOP)/layout.stamp
	$(R20_TOP_MAKE) check-routed-top extract-top
	$(R20_TOP_MAKE) flat-timing-top insertion-delay-top test-flat-top test-insertion-share test-flat-exception
	$(R20_TOP_MAKE) scan-shift-top xcheck-top xcheck-rtl

handoff-top-wide: $(R20_TOP_RESULTS)/6_final.gds $(R20_TOP)/layout.stamp
	$(R20_TOP_MAKE) views-top check-abstract check-handoff-timing test-handoff model-compare

rules-inputs-wide: $(R20_TOP_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory rules-inputs-table RULES_TOP=$(R20_TOP_RESULTS)/6_final.odb \
	    RULES_PLANE=$(R20_PLANE_RESULTS)/6_final.odb RULES_PLANE_LEF=$(R20_PLANE_RESULTS)/eet_plane.lef \
	    RULES_TABLE=build/rules/inputs_table_wide RULES_SRAM_LEF=$(PLATFORM_DIR)/lef/$(R20_SRAM).lef

# every endpoint through the SRAMs' read data, on the routed partition alone
# and flat
.PHONY: check-dout-endpoints-wide
check-dout-endpoints-wide: $(R20_TOP_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory check-dout-endpoints DOUT_PLANE_NETLIST=$(R20_PLANE_RESULTS)/6_final.v \
	    DOUT_TOP_NETLIST=$(R20_TOP_RESULTS)/6_final.v DOUT_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $(PLATFORM_DIR)/lib/$(R20_SRAM)_slow_1p08V_125C.lib" DOUT_RESULT=build/dout_endpoints/wide

# The partition's part of CI at the product's clock: placement, the
# equivalence check and early sign-off.
.PHONY: equiv-plane-wide early-plane-wide ci-plane-wide
equiv-plane-wide: $(R20_SRC)/sources.stamp
	$(R20_PLANE_MAKE) equiv-plane-wide-netlist

# The spare clock gates go in at the tree step, as in release 1.2, so the
# early sign-off reads the database after the tree.
early-plane-wide: $(R20_SRC)/sources.stamp
	$(R20_PLANE_MAKE) cts-plane
	$(call layout_script,flow/scripts/write_def.tcl,DESIGN_ODB=$(R20_PLANE_RESULTS)/4_cts.odb DEF=$(R20_PLANE)/eet_plane_cts.def)
	signoff run signoff/eet_plane_wide.toml --early $(R20_PLANE)/eet_plane_cts.def --out $(R20_PLANE)/signoff_early

ci-plane-wide: place-plane-wide equiv-plane-wide early-plane-wide

# Each candidate's record: the worst register paths and the padded density
# over the matcher after placement and after global routing, in
# reports/judge_STAGE.rpt beside the flow's congestion report.
.PHONY: judge-plane $(addprefix judge-candidate-wide-,$(R20_CANDIDATES))
judge-plane:
	$(foreach stage,place grt,$(PLANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eet_plane_wide/judge.tcl RUN_LOG_NAME_STEM=judge_$(stage) \
	    DESIGN_ODB=$(CURDIR)/$(PLANE_RESULTS)/$(if $(filter place,$(stage)),3_place,5_1_grt).odb STAGE=$(stage) \
	    CANDIDATE=$(R20_FLOORPLAN) REPORT_SDC=$(CURDIR)/$(PLANE_SDC) REPORT=$(CURDIR)/$(PLANE)/reports/judge_$(stage).rpt$(newline))

$(addprefix judge-candidate-wide-,$(R20_CANDIDATES)): judge-candidate-wide-%: grt-candidate-wide-%
	$(call r20_plane_make,build/eet_plane_wide_$*,signoff/eet_plane_wide.toml,1) DFT=build/dft_wide_$* R20_FLOORPLAN=$* judge-plane

# the committed pictures of both candidates at placement
.PHONY: pictures-candidates-wide
pictures-candidates-wide: $(addprefix place-candidate-wide-,$(R20_CANDIDATES))
	$(foreach candidate,$(R20_CANDIDATES),QT_QPA_PLATFORM=offscreen DEF=build/eet_plane_wide_$(candidate)/eet_plane_placed.def \
	    IMAGE=runs/eet_plane_wide_$(candidate)_placed.png IMAGE_WIDTH=1200 \
	    openroad -no_init -no_splash -exit flow/scripts/picture.tcl > /dev/null$(newline))

$(foreach candidate,$(R20_CANDIDATES),$(eval place-candidate-wide-$(candidate) grt-candidate-wide-$(candidate) \
    judge-candidate-wide-$(candidate): R20_FLOORPLAN = $(candidate)))

# Routed pictures of release 2.0, drawn from its release layouts alone (the
# SHA-256 of each DEF is checked): SRAMs and partitions outlined and
# labelled, cells coloured by unit, and at the top the partition's own cells
# in each of its instances.
R20_PLANE_SHA256 = 4098d6546177cc613853f060e1754815a3dbe2d25f5c00394d4d7cbe2ed39f86
R20_TOP_SHA256 = 204e82e16cbb57274218f4fc5a0d8cda2fb81d82da089fa1595f6f937242ef70
R20_PICTURE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(PLATFORM_DIR)/lef/$(R20_SRAM).lef
R20_COMMON_UNITS = clock tree=clkbuf_*=ffffff;spare cells=spare_*=50ff50
R20_PLANE_UNITS = line store=u_line_store.*=3d7dff;window=u_window.*=2fd6d6;matcher=u_matcher.*=ff4d4d;\
    pulse generator=u_pulse_generator.*=ffa020;configuration=u_registers.*,u_config_gate.*=b36bff;\
    input and frame delay=valid_in*,inside_in*,line_start_in*,page_start_in*,data_in*,write_in*,address_in*,word_in*,frame_*=ff66cc;\
    $(R20_COMMON_UNITS)
R20_TOP_UNITS = stream FIFO=u_fifo.*=c8c8ff;unpacker=u_unpacker.*=ffff40;packet decoder=u_decoder.*=d2b48c;\
    config registers=u_registers.*=a0a000;line timer=u_line_timer.*=a0522d;resets=u_core_reset.*,u_stream_reset.*=ff00ff;\
    trapping=u_trapping.*=2e8b57;framer=u_framer.*=ff8c69;$(R20_COMMON_UNITS)
R20_SRAM_LABELS = u_line_store.g_bank[[]0[]].*=bank 0 SRAM;u_line_store.g_bank[[]1[]].*=bank 1 SRAM
R20_PLANE_PICTURE = QT_QPA_PLATFORM=offscreen LAYOUT=$(R20_PLANE_RESULTS)/6_final.def SHA256=$(R20_PLANE_SHA256) \
    WIDTH=2000 LEVELS=2 LEFS="$(R20_PICTURE_LEFS)" UNITS="$(R20_PLANE_UNITS)" MACROS="$(R20_SRAM_LABELS)" \
    CAPTION="eet_plane_wide, release 2.0, routed"
R20_TOP_PICTURE = QT_QPA_PLATFORM=offscreen LAYOUT=$(R20_TOP_RESULTS)/6_final.def SHA256=$(R20_TOP_SHA256) \
    WIDTH=1600 LEVELS=2 LEFS="$(R20_PICTURE_LEFS) $(R20_PLANE_RESULTS)/eet_plane.lef" UNITS="$(R20_TOP_UNITS)" \
    MACROS="u_plane_c=plane c;u_plane_m=plane m;u_plane_y=plane y;u_plane_k=plane k" LEGEND_TITLE=top \
    INNER_DEF=$(R20_PLANE_RESULTS)/6_final.def INNER_MASTER=eet_plane INNER_UNITS="$(R20_PLANE_UNITS)" \
    INNER_MACROS="$(R20_SRAM_LABELS)" INNER_LEGEND_TITLE="each partition" CAPTION="tumut_eet_wide, release 2.0, routed"

.PHONY: picture-plane-wide picture-top-wide test-picture-wide
picture-plane-wide: $(R20_PLANE_RESULTS)/6_final.def flow/tumut_eet/picture.py
	$(R20_PLANE_PICTURE) IMAGE=runs/eet_plane_wide_routed.png klayout -zz -r flow/tumut_eet/picture.py

picture-top-wide: $(R20_TOP_RESULTS)/6_final.def $(R20_PLANE_RESULTS)/6_final.def $(R20_PLANE_RESULTS)/eet_plane.lef \
    flow/tumut_eet/picture.py
	$(R20_TOP_PICTURE) IMAGE=runs/tumut_eet_wide_routed.png klayout -zz -r flow/tumut_eet/picture.py

# The picture must refuse the partition's DEF under the top's SHA-256, and
# a unit that no cell belongs to.
test-picture-wide: $(R20_PLANE_RESULTS)/6_final.def flow/tumut_eet/picture.py
	@rm -rf build/picture_test && mkdir -p build/picture_test
	@echo "test-picture-wide: the partition's DEF taken for the top's"
	@if $(R20_PLANE_PICTURE) SHA256=$(R20_TOP_SHA256) IMAGE=build/picture_test/hash.png \
	    klayout -zz -r flow/tumut_eet/picture.py > build/picture_test/hash.log 2>&1; then \
	    echo "test-picture-wide: FAIL, the picture was drawn"; exit 1; fi
	@grep "not the expected" build/picture_test/hash.log
	@echo "test-picture-wide: a unit named after a top-level block"
	@if $(R20_PLANE_PICTURE) UNITS="$(R20_PLANE_UNITS);framer=u_framer.*=ff8c69" IMAGE=build/picture_test/unit.png \
	    klayout -zz -r flow/tumut_eet/picture.py > build/picture_test/unit.log 2>&1; then \
	    echo "test-picture-wide: FAIL, the picture was drawn"; exit 1; fi
	@grep "no cell of the unit" build/picture_test/unit.log
	@test ! -e build/picture_test/hash.png -a ! -e build/picture_test/unit.png
	@echo "test-picture-wide: PASS, both were refused"

# the release 2.0 benches with the line store checker, the case wide, faults
include tb/release_2.0.mk

# Whole sign-off
#
# make signoff builds the current release of each product: release 1.5, the
# 115 MHz product laid out for power (signoff-1.5, which builds the starts
# that release 1.4 shares), release 1.4, the 135 MHz grade, and release 2.0,
# the wide-format derivative (signoff-2.0).
#
# Release 1.4: the release 1.0 partition and top, the release 1.1 ECO, both
# release 1.2 levels and the release 1.3 partition are rebuilt as the
# starts; the release 1.4 partition is laid out at the grade's clock beside
# its trial without spares, its views are written, and the top, release
# 1.3's routed top held by its hash, is signed off with them, its levels
# check reading the partition's verdict. The project's own checks, the
# benches with the line store checker and the hand-off views follow on the
# release 1.4 databases.

# SIGNOFF_FLAGS passes --release or --record to every whole run. A sign-off
# that fails does not stop the own checks and hand-off views of the steps
# after it; the run fails at the end, naming every step that failed.
signoff_step = $(MAKE) --no-print-directory $(1) || failed="$$failed $(firstword $(1))"

.PHONY: signoff
signoff:
	@failed=""; \
	$(call signoff_step,signoff-1.5); \
	$(call signoff_step,finish-plane views-plane); \
	$(call signoff_step,layout-eco PLANE_VIEWS=own); \
	$(call signoff_step,layout-plane-r12); \
	$(call signoff_step,views-plane-r12); \
	$(call signoff_step,layout-top-r12 $(R12_TOP_RESULTS)/tumut_eet_spares.csv); \
	$(call signoff_step,layout-plane-r13 test-start-check); \
	$(call signoff_step,layout-plane-r14); \
	$(call signoff_step,views-plane-r14); \
	$(call signoff_step,signoff-plane-r14); \
	$(call signoff_step,layout-top-r14); \
	$(call signoff_step,signoff-top-r14); \
	$(call signoff_step,checks-plane-r14 spares-plane-r14 trial-plane-r14 check-trial-r14); \
	$(call signoff_step,test-r14-bench); \
	$(call signoff_step,checks-top-r14 rules-inputs-r14); \
	$(call signoff_step,handoff-top-r14); \
	$(call signoff_step,check-dout-endpoints-r14 test-dout-endpoints); \
	$(call signoff_step,signoff-2.0); \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# Release 1.5, the 115 MHz product laid out again for power: release 1.3's
# levels as the pin comparison's reference, both release 1.5 levels with
# their spare lists and sign-off, the benches, output comparison and
# activity check, the own checks, the pin comparison and hand-off views.
# R15_STARTS=built skips the starts where they are known to be built.
.PHONY: signoff-1.5
signoff-1.5:
	@failed=""; \
	if [ "$(R15_STARTS)" != built ]; then \
	  $(call signoff_step,finish-plane views-plane); \
	  $(call signoff_step,layout-eco PLANE_VIEWS=own); \
	  $(call signoff_step,layout-plane-r12); \
	  $(call signoff_step,views-plane-r12); \
	  $(call signoff_step,layout-top-r12 $(R12_TOP_RESULTS)/tumut_eet_spares.csv); \
	  $(call signoff_step,layout-plane-r13); \
	fi; \
	$(call signoff_step,views-plane-r13); \
	$(call signoff_step,layout-top-r13); \
	$(call signoff_step,layout-plane-r15 views-plane-r15 spares-plane-r15); \
	$(call signoff_step,signoff-plane-r15); \
	$(call signoff_step,layout-top-r15 spares-top-r15); \
	$(call signoff_step,signoff-top-r15); \
	$(call signoff_step,checks-plane-r15); \
	$(call signoff_step,test-r15-bench compare-r15-outputs check-r15-cases check-r15-activity test-r15-activity); \
	$(call signoff_step,checks-top-r15 rules-inputs-r15); \
	$(call signoff_step,check-pins-r15 test-check-pins-r15); \
	$(call signoff_step,handoff-top-r15); \
	if [ -n "$$failed" ]; then echo "signoff-1.5: FAIL in$$failed"; exit 1; fi; \
	echo "signoff-1.5: every step passed"

# Release 2.0, the wide-format derivative, alone: its partition and views,
# both levels' sign-off, own checks, benches with the line store checker and
# hand-off views. It needs no earlier release's layout.
.PHONY: signoff-2.0
signoff-2.0:
	@failed=""; \
	$(call signoff_step,layout-plane-wide views-plane-wide spares-plane-wide); \
	$(call signoff_step,signoff-plane-wide); \
	$(call signoff_step,layout-top-wide spares-top-wide); \
	$(call signoff_step,signoff-top-wide); \
	$(call signoff_step,checks-plane-wide); \
	$(call signoff_step,test-r20-bench test-r20-locked test-r20-wide-on-r14); \
	$(call signoff_step,checks-top-wide rules-inputs-wide check-dout-endpoints-wide); \
	$(call signoff_step,handoff-top-wide); \
	if [ -n "$$failed" ]; then echo "signoff-2.0: FAIL in$$failed"; exit 1; fi; \
	echo "signoff-2.0: every step passed"

# Release 1.3, the 115 MHz grade, as it was signed off: its starts, the
# metal-only change, both levels' sign-off, own checks and hand-off views.
.PHONY: signoff-1.3
signoff-1.3:
	@failed=""; \
	$(call signoff_step,finish-plane views-plane); \
	$(call signoff_step,layout-eco PLANE_VIEWS=own); \
	$(call signoff_step,layout-plane-r12); \
	$(call signoff_step,views-plane-r12); \
	$(call signoff_step,layout-top-r12 $(R12_TOP_RESULTS)/tumut_eet_spares.csv); \
	$(call signoff_step,signoff-plane-r13); \
	$(call signoff_step,views-plane-r13); \
	$(call signoff_step,signoff-top-r13); \
	$(call signoff_step,checks-plane-r13 spares-plane-r13 changed-timing-r13 test-start-check test-splice); \
	$(call signoff_step,xor-r13 test-gds-xor rules-inputs-r13); \
	$(call signoff_step,checks-top-r13); \
	$(call signoff_step,handoff-top-r13); \
	if [ -n "$$failed" ]; then echo "signoff-1.3: FAIL in$$failed"; exit 1; fi; \
	echo "signoff-1.3: every step passed"

# Release 1.2 as it was signed off: its starts, both levels' sign-off, the
# own checks and hand-off views on the release 1.2 databases.
.PHONY: signoff-1.2
signoff-1.2:
	$(MAKE) --no-print-directory finish-plane views-plane
	$(MAKE) --no-print-directory layout-eco PLANE_VIEWS=own
	$(MAKE) --no-print-directory signoff-plane-r12
	$(MAKE) --no-print-directory views-plane-r12
	$(MAKE) --no-print-directory signoff-top-r12
	$(MAKE) --no-print-directory checks-plane-r12 spares-plane-r12 trial-plane-r12 check-trial-r12 area-table-r12
	$(MAKE) --no-print-directory checks-top-r12 spares-top-r12 rules-inputs-r12
	$(MAKE) --no-print-directory handoff-top-r12

# Release 1.1 as it was signed off: both release 1.0 levels, the ECO and its
# sign-off, the own checks and hand-off views on the ECO'd top.
.PHONY: signoff-1.1
signoff-1.1:
	$(MAKE) --no-print-directory signoff-plane
	$(MAKE) --no-print-directory views-plane
	$(MAKE) --no-print-directory signoff-top PLANE_VIEWS=own
	$(MAKE) --no-print-directory signoff-eco PLANE_VIEWS=own
	$(MAKE) --no-print-directory check-routed-plane test-eco-patch
	$(MAKE) --no-print-directory checks-eco
	$(MAKE) --no-print-directory handoff-eco
	$(MAKE) --no-print-directory scan-shift-plane xcheck-plane

# Release 1.0 as it was signed off: both levels, the own checks on the
# routed release 1.0 top and its hand-off views.
.PHONY: signoff-1.0
signoff-1.0:
	$(MAKE) --no-print-directory signoff-plane
	$(MAKE) --no-print-directory views-plane
	$(MAKE) --no-print-directory signoff-top PLANE_VIEWS=own
	$(MAKE) --no-print-directory check-routed-plane check-routed-top extract-top
	$(MAKE) --no-print-directory flat-timing-top insertion-delay-top
	$(MAKE) --no-print-directory views-top check-abstract check-handoff-timing test-handoff model-compare
	$(MAKE) --no-print-directory scan-shift-plane scan-shift-top xcheck
