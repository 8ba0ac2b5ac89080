# SRAM read data endpoints

# The two-cycle read path of the 135 MHz constraints holds only while every
# path through an SRAM's A_DOUT ends at its bank's capture registers. The
# netlists are checked as they are and never built here, so a missing file
# fails the check.
DOUT_LIBS ?= $(PLANE_slow_LIBS)
DOUT_PLANE_NETLIST ?= $(PLANE_RESULTS)/6_final.v
DOUT_TOP_NETLIST ?=
DOUT_RESULT ?= build/dout_endpoints

# dout_endpoints TOP_MODULE, NETLISTS
define dout_endpoints
LIBS="$(DOUT_LIBS)" NETLISTS="$(2)" TOP_MODULE=$(1) REPORT=$(DOUT_RESULT)/$(1).csv \
    $(LAYOUT_EXE) -no_init -threads 1 -exit flow/checks/dout_endpoints.tcl > $(DOUT_RESULT)/$(1).log 2>&1 || failed=1; \
    grep "^dout endpoints:" $(DOUT_RESULT)/$(1).log || tail -5 $(DOUT_RESULT)/$(1).log;
endef

# the partition alone, then the flat top when DOUT_TOP_NETLIST names one
.PHONY: check-dout-endpoints
check-dout-endpoints:
	@mkdir -p $(DOUT_RESULT)
	@failed=0; \
	$(call dout_endpoints,eet_plane,$(DOUT_PLANE_NETLIST)) \
	$(if $(DOUT_TOP_NETLIST),$(call dout_endpoints,tumut_eet,$(DOUT_PLANE_NETLIST) $(DOUT_TOP_NETLIST))) \
	exit $$failed

# release 1.4's routed partition, alone and in release 1.4's top
DOUT_R14_PLANE_NETLIST ?= $(R14_PLANE_RESULTS)/6_final.v
DOUT_R14_TOP_NETLIST ?= $(R14_TOP_RESULTS)/6_final.v

.PHONY: check-dout-endpoints-r14
check-dout-endpoints-r14:
	$(MAKE) --no-print-directory check-dout-endpoints DOUT_PLANE_NETLIST=$(DOUT_R14_PLANE_NETLIST) \
	    DOUT_TOP_NETLIST=$(DOUT_R14_TOP_NETLIST) DOUT_RESULT=$(DOUT_RESULT)/r14

# The check must pass on release 1.4's netlists and fail on broken copies of
# its partition.
DOUT_WIDE_SRAM_LIB = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: test-dout-endpoints
test-dout-endpoints:
	LAYOUT_EXE=$(LAYOUT_EXE) LIBS="$(DOUT_LIBS)" WIDE_SRAM_LIB=$(DOUT_WIDE_SRAM_LIB) WORK=$(DOUT_RESULT)/test \
	    tests/checks/dout_endpoints.sh $(DOUT_R14_PLANE_NETLIST) $(DOUT_R14_TOP_NETLIST)
