Runs
====

Every run that decided something, failed ones included, with its record.
WNS and TNS are setup at the slow corner, hold is the fast corner's WNS,
overflow is global routing's at its end, DRC is the router's count after
detailed routing (for sign-off rows, the kit's deck), and area is standard
cell area without fill, SRAMs or partitions. Flow rows use the flow's own
parasitics; sign-off rows use sign-off's extraction. A dash means the stage
did not report the figure.

=====  ==========================================  =======  ========  =======  ======  ========  =====  ==========  ==========================
Level  Run                                         Stage    WNS (ns)  TNS      hold    overflow  DRC    area (um²)  Record, commit
=====  ==========================================  =======  ========  =======  ======  ========  =====  ==========  ==========================
plane  48 templates, first floorplan               placed   +0.004    0        -0.207  --        --     235,246     plane_placement, 581dab9
plane  64 templates, outline for 64                placed   +0.562    0        -0.209  --        --     283,763     sizing, 8a5f1a2
plane  48 templates, 25 periods                    grt      +0.849    0        +0.10   0         --     236,897     plane_routing, 0fae236
plane  48 templates, 26 periods                    routed   +0.83     0        +0.07   0         0      235,792     plane_routing, 0fae236
plane  64 templates, flat 0.30 adjustment          grt      --        --       --      547       --     --          plane_routing, 7659308
plane  64 templates, 29 periods                    routed   +0.735    0        +0.073  0         0      293,537     plane_routing, 7659308
plane  sign-off, first whole run                   final    +0.290    0        +0.070  --        0      293,540     plane_routing, 84b8794
plane  sign-off, second whole run (FAIL: bench)    final    +0.290    0        +0.070  --        0      293,537     plane_routing, 93c084e
plane  sign-off, third whole run: SIGNOFF PASS     final    +0.290    0        +0.070  --        0      293,537     plane_routing, c696f32
top    stock macro halos                           placed   -5.225    -209.2   +0.124  0.164     --     96,575      top_floorplan
top    halos drawn by the script                   placed   +1.763    0        +0.117  0.099     --     92,184      top_floorplan
top    preliminary partition views                 placed   +0.610    0        +0.050  0.098     --     93,663      top_floorplan
top    rows cut by the default                     routed   +1.50     0        +0.09   0         0      --          top_routing
top    stock tree through the channel              routed   +1.61     0        --      0         928    --          top_routing
top    rows 2.40 / 1.00 um from partitions         routed   +1.58     0        +0.09   0         0      99,964      top_routing
top    repeaters 450 um                            routed   +1.67     0        +0.08   0         0      98,968      top_routing, 1e7700c
top    sign-off, first whole run (FAIL: levels)    final    +1.623    0        +0.079  --        0      98,968      top_routing, a103b07
top    sign-off, second whole run: SIGNOFF PASS    final    +1.623    0        +0.079  --        0      98,968      top_routing, c009d98
top    clean clone, preliminary views (CTS stop)   cts      --        --       --      --        --     --          top_routing, e694dcc
top    clean clone, make signoff: SIGNOFF PASS     final    +1.623    0        +0.079  --        0      98,968      top_routing, e38ca94
plane  114 rows, corner wire values                grt      +0.88     0        +0.10   0         --     --          plane_outline, e01e40a
plane  114 rows, routed timing stage               routed   +0.520    0        +0.070  0         0      295,061     plane_outline, e01e40a
plane  sign-off, whole run (FAIL: record)          final    +0.629    0        +0.061  --        0      295,061     plane_outline, 21da974
top    114-row views, corner wire values           routed   +1.643    0        +0.092  0         0      --          release, 3f7760f
plane  sign-off, whole run: SIGNOFF PASS           final    +0.629    0        +0.061  --        0      295,061     release, af048a9
plane  clean clone, --release: SIGNOFF PASS        final    +0.629    0        +0.061  --        0      295,061     release, 71e0aad
top    clean clone, --release (FAIL: record)       final    +1.653    0        +0.099  --        0      99,652      release, 71e0aad
plane  --release: SIGNOFF PASS                     final    +0.629    0        +0.061  --        0      295,061     release, 6bc296e
top    --release: SIGNOFF PASS                     final    +1.653    0        +0.099  --        0      99,652      release, 6bc296e
plane  clean clone, --release: SIGNOFF PASS        final    +0.629    0        +0.061  --        0      295,061     release, 4e2496f
top    clean clone, --release: SIGNOFF PASS        final    +1.653    0        +0.099  --        0      99,652      release, 4e2496f
eco    every reserved word flags (FAIL: power)     final    +1.653    0        +0.099  --        --     99,823      eco_reserved_words, 4d3a87d
eco    words not zero, whole cone: 67 + 4 cells    routed   +1.640    0        +0.092  --        0      --          eco_reserved_words, 4bfa2ea
eco    covers by simulation (FAIL: equiv)          final    +1.653    0        +0.099  --        --     99,959      eco_reserved_words, 62a4721
eco    proved patch, 28 cells                      final    +1.653    0        +0.099  --        0      99,928      eco_reserved_words, 5c810e8
plane  clean clone, --release: SIGNOFF PASS        final    +0.629    0        +0.061  --        0      295,061     release, 2e301f4
top    clean clone, --release: SIGNOFF PASS        final    +1.653    0        +0.099  --        0      99,652      release, 2e301f4
eco    clean clone, --release: SIGNOFF PASS        final    +1.653    0        +0.099  --        0      99,928      release, 2e301f4
plane  1.2 trial without spares, high effort       routed   +0.604    0        +0.077  0         0      285,276     release_1.2, 5b88558
plane  1.2 spares after placement, 34 clusters     routed   -0.232    --       +0.053  0         0      301,199     release_1.2, d973113
plane  1.2 passes to full reach, 42 clusters       routed   +1.233    0        +0.071  0         0      294,826     release_1.2, 7ac4f1e
plane  1.2 sign-off, 42 clusters (FAIL: goals)     final    +1.244    0        +0.055  --        0      294,830     release_1.2, 7ac4f1e
plane  1.2 gated spares, tree sinks                routed   +0.824    0        +0.095  0         0      296,284     release_1.2, 3ee5b6d
plane  1.2 flops on chains (FAIL: constrained)     final    +1.067    0        +0.069  --        0      292,808     release_1.2, 3ee5b6d
plane  1.2 sign-off: SIGNOFF PASS                  final    +1.078    0        +0.064  --        0      293,517     release_1.2, 3ee5b6d
top    1.2 spares on 1.1 top (FAIL: fanout 9)      routed   +1.642    0        +0.078  --        0      --          release_1.2, effbd30
top    1.2 flat hold -0.037 before pads            routed   +1.643    0        +0.076  --        0      --          release_1.2, 1cff40a
plane  1.2 --release: SIGNOFF PASS                 final    +1.078    0        +0.064  --        0      293,517     release_1.2, 0c80ca5
top    1.2 sign-off, --record: SIGNOFF PASS        final    +1.645    0        +0.099  --        0      101,811     release_1.2, 1f2a50c
top    1.2 --release (FAIL: rebuilt spare list)    final    +1.645    0        +0.099  --        0      101,811     release_1.2, 6763636
top    1.2 --release: SIGNOFF PASS                 final    +1.645    0        +0.099  --        0      101,811     release_1.2, dae8b4a
plane  1.3 first try (FAIL: frozen Via4, Metal5)   final    +1.078    0        +0.064  --        0      293,517     release_1.3, 1e7717c
plane  1.3 --record (FAIL: routing, drc V1.a)      final    +1.078    0        +0.064  --        0      293,517     release_1.3, f2e3ec9
plane  1.3 --record: SIGNOFF PASS                  final    +1.078    0        +0.064  --        0      293,517     release_1.3, a75d622
top    1.3 --record (open: frozen, goals)          final    +1.645    0        +0.099  --        0      101,811     release_1.3, 9dd6b73
plane  1.3 --release, clean clone: SIGNOFF PASS    final    +1.078    0        +0.064  --        0      293,517     release_1.3, 56472f4
top    1.3 --release, clean clone (FAIL: open)     final    +1.645    0        +0.099  --        0      101,811     release_1.3, 56472f4
plane  1.3 --release, GDS merged again: PASS       final    +1.078    0        +0.064  --        0      293,517     release_1.4, d2ac154
top    1.3 --record, stopped (lvs: partition GDS)  final    --        --       --      --        --     --          release_1.4, d2ac154
top    1.3 --record, no frozen: SIGNOFF PASS       final    +1.645    0        +0.099  --        0      101,811     release_1.4, 816c98b
top    1.3 --release: SIGNOFF PASS                 final    +1.645    0        +0.099  --        0      101,811     release_1.4, 877bc72
plane  1.4 trial, repair margin 0.3                routed   +1.130    0        +0.029  --        0      290,785     release_1.4, 998737d
plane  1.4 margin 0.3 (FAIL: utilization 52.7%)    routed   +0.829    0        +0.053  --        0      296,807     release_1.4, 998737d
plane  1.4 trial, margin 0.1, no read buffers      routed   +0.928    0        +0.036  --        0      289,175     release_1.4, experiment
plane  1.4 margin 0.1, no read buffers             routed   +0.514    0        +0.068  --        0      294,417     release_1.4, experiment
plane  1.4 same, no grt repair (FAIL: A_DOUT cap)  final    +0.463    0        +0.069  --        --     292,309     release_1.4, experiment
plane  1.4 trial, no repair at global routing      routed   +0.506    0        +0.074  --        0      284,414     release_1.4, 2d7df63
plane  1.4 no repair at global routing             routed   +0.575    0        +0.082  --        0      293,042     release_1.4, 816c98b
plane  1.4 --record: SIGNOFF PASS                  final    +0.673    0        +0.075  --        0      293,042     release_1.4, b45df9f
top    1.4 --record: SIGNOFF PASS                  final    +1.180    0        +0.099  --        0      101,811     release_1.4, b45df9f
plane  1.4 --release, clean clone: SIGNOFF PASS    final    +0.673    0        +0.075  --        0      293,042     release_1.4, 2d7df63
top    1.4 --release, clean clone: SIGNOFF PASS    final    +1.180    0        +0.099  --        0      101,811     release_1.4, 2d7df63
plane  2.0 corners candidate                       grt      +0.822    0        --      89 trk    --     --          release_2.0, adafa73
plane  2.0 west candidate                          grt      +1.718    0        --      2 trk     --     --          release_2.0, adafa73
plane  2.0 tree at 160 um (over 2.8 ns inside)     final    +1.399    0        +0.041  --        0      291,111     release_2.0, ef4e4e4
plane  2.0 --record: SIGNOFF PASS                  final    +1.082    0        +0.072  --        0      290,570     release_2.0, 3c731d4
top    2.0 --record: SIGNOFF PASS                  final    +1.814    0        +0.086  --        0      104,560     release_2.0, 38e998e
plane  2.0 --release: SIGNOFF PASS                 final    +1.082    0        +0.072  --        0      290,570     release_2.0, f75236d
top    2.0 --release: SIGNOFF PASS                 final    +1.814    0        +0.086  --        0      104,560     release_2.0, e1b5314
plane  2.0 --release, clean clone: SIGNOFF PASS    final    +1.082    0        +0.072  --        0      290,570     release_2.0, 166ac38
top    2.0 --release, clean clone: SIGNOFF PASS    final    +1.814    0        +0.086  --        0      104,560     release_2.0, 166ac38
plane  1.5 first layout (FAIL: parasitics, tie)    final    +0.407    0        +0.072  --        0      --          release_1.5, 55d5fdb
plane  1.5 --record, slew 0.10: SIGNOFF PASS       final    +0.407    0        +0.072  --        0      291,645     release_1.5, 3944e63
top    1.5 spares (FAIL: trunk wire below Metal4)  routed   +1.461    0        +0.064  --        --     --          release_1.5, 55d5fdb
plane  1.5 tree at 160 um: 9.022 mW                final    --        --       --      --        0      --          release_1.5, experiment
plane  1.5 clock slew 0.15 ns: 8.618 mW            final    +0.416    0        +0.074  --        0      --          release_1.5, experiment
plane  1.5 clock slew 0.20 ns: 8.704 mW            final    +0.466    0        +0.078  --        0      --          release_1.5, experiment
plane  1.5 slew 0.15, 450 um: 8.618 mW             final    +0.369    0        +0.087  --        0      --          release_1.5, experiment
top    1.5 flat hold -0.026 before longer pads     final    +0.416    0        -0.026  --        0      --          release_1.5, ed29642
plane  1.5 --record (FAIL: faults, bench count)    final    +0.416    0        +0.074  --        0      290,219     release_1.5, ed29642
plane  1.5 --record (FAIL: faults, r15_code_late)  final    +0.416    0        +0.074  --        0      290,219     release_1.5, 91ab09e
plane  1.5 --release: SIGNOFF PASS                 final    +0.416    0        +0.074  --        0      290,219     release_1.5, 1a1a8d8
top    1.5 --record (FAIL: clk_stream fanout 10)   final    --        --       --      --        --     --          release_1.5, 1a1a8d8
top    1.5 --record: SIGNOFF PASS                  final    +1.873    0        +0.078  --        0      103,470     release_1.5, 4149717
top    1.5 --release: SIGNOFF PASS                 final    +1.873    0        +0.078  --        0      103,470     release_1.5, 75d6824
plane  1.5 window copy in stage 1: 6.790 mW        routed   +0.220    0        +0.089  0         0      279,254     release_1.5, experiment
plane  1.5 value gates, one compare: 6.040 mW      final    +0.274    0        --      0         0      --          release_1.5, experiment
plane  1.5 value gates, stage 1 split: 6.225 mW    final    +0.354    0        +0.079  0         0      307,532     release_1.5, experiment
top    1.5 spares: open trunk net (RCX-0577)       routed   --        --       --      --        --     --          release_1.5, before f890a5e
top    1.5 spares: hold repair moved 4,217 nets    routed   +0.630    0        -1.096  --        --     --          release_1.5, before f890a5e
top    1.5 spares, leaves 700 um: reach 308.4 um   routed   +1.268    0        +0.090  --        0      --          release_1.5, before f890a5e
top    1.5 spares, clusters 240 um: 259.2 um       routed   +1.268    0        +0.089  --        0      --          release_1.5, f890a5e
top    1.5 --record (FAIL: clock slew 162.8 ps)    final    --        --       --      --        --     --          release_1.5, f890a5e
top    1.5 spares, leaves 300 um: 259.2 um         routed   +1.268    0        +0.089  --        0      --          release_1.5, f3dc35e
top    1.5 --record (FAIL: levels)                 final    +1.344    0        +0.089  --        0      102,320     release_1.5, f3dc35e
plane  1.5 --record (FAIL: rebuilt, spare list)    final    +0.354    0        +0.079  --        0      307,532     release_1.5, a397707
plane  1.5 --release (FAIL: mutants 25 of 30)      final    +0.354    0        +0.079  --        0      307,532     release_1.5, c5f32ca
plane  1.5 --release, patience 3 (FAIL: mutants)   final    +0.354    0        +0.079  --        0      307,532     release_1.5, bcc4f3a
plane  1.5 --release: SIGNOFF PASS                 final    +0.354    0        +0.079  --        0      307,532     release_1.5, f6563e3
plane  1.5 --release, clean clone: SIGNOFF PASS    final    +0.354    0        +0.079  --        0      307,532     release_1.5, fe84117
top    1.5 --release, clean clone: SIGNOFF PASS    final    +1.344    0        +0.089  --        0      102,320     release_1.5, fe84117
plane  1.0 timing group, A_DOUT 4.228 fF: PASS     final    +0.629    0        +0.061  --        --     --          dout_limit, 65165c1
plane  1.2 timing group, A_DOUT 4.184 fF: PASS     final    +1.078    0        +0.064  --        --     --          dout_limit, 65165c1
plane  1.3 timing group, A_DOUT 4.184 fF: PASS     final    +1.078    0        +0.064  --        --     --          dout_limit, 65165c1
plane  1.4 timing group, A_DOUT 4.442 fF: PASS     final    +0.673    0        +0.075  --        --     --          dout_limit, 65165c1
plane  2.0 timing group, A_DOUT 4.532 fF: PASS     final    +1.082    0        +0.072  --        --     --          dout_limit, 65165c1
plane  1.5 timing group, A_DOUT 4.255 fF: PASS     final    +0.416    0        +0.074  --        --     --          dout_limit, 65165c1
=====  ==========================================  =======  ========  =======  ======  ========  =====  ==========  ==========================

Records
-------

============================  ===================================================================
Record                        What it decided
============================  ===================================================================
``sizing.rst``                ``TEMPLATES`` = 64 from the first synthesis at 32, 48 and 64
``plane_placement.rst``       partition outline, Metal5 strap offsets, macro halos, placed paths
``plane_routing.rst``         partition clock tree, layer adjustments, growth, clean-up, sign-off
``top_floorplan.rst``         top halos, Metal5 landing straps, scan chains, preliminary views
``top_routing.rst``           top rows in the channels, trunk, repeater spacing, sign-off
``dft_checks.rst``            scan shift and reset X checks and their failing cases
``plane_outline.rst``         partition at 114 rows, the flow-to-sign-off gap and its fix
``eco_reserved_words.rst``    the release 1.1 ECO: the rule for words that are not zero, the
                              patch's covers and proofs, fanout buffers, timing before and after
``release.rst``               the release runs of both releases, own checks and hand-off checks
``rules_clock_nets.rst``      rule script's clock nets on both inputs, clock gates, trunk blocks
``release_1.2.rst``           release 1.2's spare cells: area recovered by cause, spares, reach,
                              skew, timing and power, and the ways that failed
``release_1.3.rst``           release 1.3's metal-only change: start check, spares used, nets
                              and layers, masks, changed-path timing, sign-off, what failed
``release_1.4.rst``           release 1.4, the 135 MHz grade: release 1.3's top verdict, the
                              line store schedule and its checks, layouts and area, sign-off
``release_2.0.rst``           release 2.0, the wide-format derivative: both floorplans judged
                              at placement and global routing, the tree's buffer distance,
                              layouts, own checks, benches, sign-off and CI
``release_1.5.rst``           release 1.5, the power recovery: release 1.3's power by group,
                              unit, gate and SRAM pin, the changes and their gains, the
                              layout estimates, the SRAMs by counted cycles, what failed
``dout_limit.rst``            the SRAM read data limit of 64 fF on every released partition:
                              sign-off's timing group and the worst ``A_DOUT`` load of each
``signoff.csv``               the main figures of the last whole sign-off of each level
============================  ===================================================================

The pictures ``eet_plane_routed.png`` and ``tumut_eet_routed.png`` show the
routed levels, ``tumut_eet_eco_cells.png`` the ECO's cells and
``eet_plane_r12_spares.png`` the release 1.2 partition's spare clusters and
``eet_plane_r13_change.png`` the release 1.3 change, and
``eet_plane_r14_routed.png`` the routed release 1.4 partition.
``eet_plane_wide_routed.png`` and ``tumut_eet_wide_routed.png`` show the
routed release 2.0 partition and top, drawn by ``make picture-plane-wide``
and ``make picture-top-wide`` from the release layouts' DEFs (SHA-256
4098d654 and 204e82e1), with the SRAMs and partitions outlined and labelled
and the cells coloured by unit. ``eet_plane_wide_west_placed.png`` and
``eet_plane_wide_corners_placed.png`` are the two release 2.0 floorplans at
placement.
