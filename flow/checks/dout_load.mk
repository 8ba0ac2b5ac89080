# SRAM read data loads on the released partitions

# Sign-off's timing group (electrical included) on each released partition's
# routed layout, each in a folder of its own, then the worst A_DOUT load of
# that run. The layouts come from the release targets (make signoff-1.0 and
# the rest, or their layout steps).
DOUT_LEVELS = eet_plane eet_plane_r12 eet_plane_r13 eet_plane_r14 eet_plane_wide eet_plane_r15
DOUT_TIMING = $(addprefix dout-timing-,$(DOUT_LEVELS))
DOUT_LOAD = $(addprefix dout-load-,$(DOUT_LEVELS))

.PHONY: dout-limit $(DOUT_TIMING) $(DOUT_LOAD)
dout-limit: $(DOUT_LOAD)

$(DOUT_TIMING): dout-timing-%:
	signoff run signoff/$*.toml -j $(THREADS) --only timing --out build/$*/so_dout > build/$*/so_dout.log 2>&1; \
	    status=$$?; tail -3 build/$*/so_dout.log; exit $$status

$(DOUT_LOAD): dout-load-%: dout-timing-%
	SIGNOFF_RUN=build/$*/so_dout PLATFORM_DIR=$(PLATFORM_DIR) $(POWER_EXE) -no_init -no_splash -exit \
	    flow/checks/dout_load.tcl > build/$*/so_dout/dout_load.log 2>&1 || { cat build/$*/so_dout/dout_load.log; exit 1; }
	grep "^dout-load:" build/$*/so_dout/dout_load.log
