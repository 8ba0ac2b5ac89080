# Tumut-EET build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.PHONY: FORCE

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
THREADS ?= 6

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
PLANE_RESULTS = $(PLANE)/results
PLANE_NETLIST = $(PLANE)/synth/eet_plane.v
PLANE_SDC := constraints/eet_plane/func.sdc
PLANE_RTL = $(sort $(wildcard rtl/*.v))
PLANE_RULES = $(sort $(wildcard flow/rules/*))
PLANE_FLOORPLAN_FILES = flow/eet_plane/config.mk flow/eet_plane/outline.mk flow/eet_plane/floorplan.mk \
    $(addprefix flow/eet_plane/,tracks.tcl pins.tcl macros.tcl scan_replace.tcl pdn.tcl rules.tcl) \
    $(PLANE_RULES) tools/tools.mk
PLANE_PLACE_FILES = flow/eet_plane/place.mk flow/eet_plane/scan_stitch.tcl \
    flow/scripts/report_place.tcl

# run the stock flow on the partition
PLANE_FLOW = $(call layout_flow,eet_plane,$(PLANE),$(PLANE_NETLIST),$(PLANE_SDC))

# keys
$(eval $(call stage_key,$(PLANE)/keys/synth.key,,$(PLANE_RTL) tools/synthesis.tcl $(PLANE_SDC),$(TOOL_VERSIONS)))
$(eval $(call stage_key,$(PLANE)/keys/floorplan.key,$(PLANE_NETLIST),$(PLANE_FLOORPLAN_FILES) $(PLANE_SDC),))
$(eval $(call stage_key,$(PLANE)/keys/place.key,$(PLANE)/keys/floorplan.key,$(PLANE_PLACE_FILES),))

# synthesis
$(PLANE_NETLIST): $(PLANE)/keys/synth.key
	$(call synthesize,eet_plane,$(@D),$(PLANE_SDC),rtl)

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

# Check the placed partition in each mode: every constraint matches, every
# endpoint is timed, the SRAMs are legal and every supply pin reaches its grid.
# The manufacturability report runs on the same database.
.PHONY: check-plane
check-plane: $(PLANE_RESULTS)/3_place.odb
	$(foreach mode,func shift,$(PLANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl \
	    RUN_LOG_NAME_STEM=check_$(mode) DESIGN_ODB=$(CURDIR)/$(PLANE_RESULTS)/3_place.odb \
	    CHECK_SDC=$(CURDIR)/constraints/eet_plane/$(mode).sdc$(newline))
	$(call layout_script,flow/rules/report.tcl,RULES_DESIGN=$(PLANE_RESULTS)/3_place.odb)

# early sign-off: constraints in every mode and corner on the placed DEF
.PHONY: early-plane
early-plane: $(PLANE)/eet_plane_placed.def
	signoff run signoff/eet_plane.toml --early $< --out $(PLANE)/signoff_early

# the partition's part of CI
.PHONY: ci-plane
ci-plane: place-plane check-plane early-plane

.PHONY: clean-plane
clean-plane:
	rm -rf $(PLANE)
