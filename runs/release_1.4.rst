Release 1.4: the 135 MHz grade
==============================

Release 1.4 runs the core clock at 7.407 ns (135 MHz) with release 1.3's
function, outlines, pins and latency in core cycles. The partition is laid
out again from the patched RTL (``make layout-plane-r14``), beside a trial
without spares (``make trial-plane-r14``); the top's own layout is release
1.3's, held by its routed DEF's SHA-256 (``32cfa42a...``), with the new
partition's views and GDS (``make layout-top-r14``). The grade's clocks,
constraints and line-store schedule are in *Tumut-EET specification*,
"Release 1.4: the 135 MHz grade". Sign-off figures are recorded in
``runs/signoff.csv`` under ``eet_plane_r14`` and ``tumut_eet_r14``.

Release 1.3's top verdict
-------------------------

``tumut_eet_r13`` no longer has a frozen check or goals on the frozen
figures: release 1.3's top is release 1.2's file, so any comparison with
release 1.2 compares identical content and can't fail. The start check
holds the layout instead (``make test-start-check``). The release 1.3
partition's GDS was merged again from its unchanged DEF (5a913cf4) at the
start of this work, and a merge writes new date records, so the partition
was signed off again first; the top's levels check reads that verdict.

====================================  ==========  =====================================
Run                                   Checkout    Verdict
====================================  ==========  =====================================
``eet_plane_r13`` ``--release``       d2ac154     SIGNOFF PASS, 33 passed
``tumut_eet_r13`` ``--record``        816c98b     SIGNOFF PASS, 31 passed (``frozen``,
                                                  ``faults``, ``record`` not applicable)
``tumut_eet_r13`` ``--release``       877bc72     SIGNOFF PASS, 32 passed (``frozen``,
                                                  ``faults`` not applicable)
====================================  ==========  =====================================

The release 1.3 inputs are those of 56472f4 in every run, and the top's
configuration that of d2ac154. The first record run of this work stopped in
``lvs`` ("nothing shows that this macro is clean") because the partition's
GDS had been merged again after its sign-off; it was stopped and the
partition signed off first. From the release run::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tumut_eet_r13: 32 passed; not applicable: frozen, faults

Line store
----------

The patch (``eco/release_1.4/rtl.patch``) moves each in-line read a cycle
earlier, to the edge that ends pair 0, and delays the capture enable by one
register, so that the data has two cycles. Group 1 of each line is read at
the edge that ends the line's first cycle, requested from the partition's
unregistered line and page start inputs. ``make test-r14-bench`` runs both
benches with the checker ``tb/line_store_schedule.sv`` bound into every line
store, at the grade's clocks and at 115 MHz:

=========  =========================  =========================
Bench      7.407 ns core, 7.518 ns    8.695 ns core
           stream
=========  =========================  =========================
top        12 of 12 pass, 4P + 12,    12 of 12 pass, 4P + 12,
           spread 0                   spread 0
partition  6 of 6 pass                6 of 6 pass
=========  =========================  =========================

``make compare-r14-outputs`` compares a digest of every partition's and the
top's outputs in every core cycle from the first reset with release 1.3's,
run by run on both benches at both clocks: all 36 runs are identical (the
comparison finds the read-late copy different in all six partition runs).
``make test-r14-faults`` plants five faults; each fails runs with a verdict:

=========================  =============================================  ==========================
Fault                      Caught by                                      Runs failed (top, partition)
=========================  =============================================  ==========================
capture one edge early     checker: no read two edges before              12, 6
capture one edge late      checker: read not captured two edges after     12, 6
read issued a cycle late   bench: wrong codes (``BENCH FAIL``)            11, 6
write-back between a read  checker: access between a read and its         11, 6
and its capture            capture
group 1 read on a          checker: read of a group past the line         1 (config), 1 (widths)
one-group line
=========================  =============================================  ==========================

The read-late copy fails on codes, not on latency: the latency figures stay
at 4P + 12, because the frame counters that time the output do not pass
through the line store. Without the checker the benches pass the capture
and write-back faults, since the SRAM model holds its output. The last
fault is the mutant that survived the partition's mutation check (a
constant bit in the line head's read condition); its data reaches only
pixels outside the line, which the window masks, so only the checker's
rule that a read names a group of the line catches it.

Layouts
-------

==========================================  ==========  =========  ==========  ============  ==========
Partition run                               setup (ns)  hold (ns)  area (um2)  utilization   commit
==========================================  ==========  =========  ==========  ============  ==========
trial, repair margin 0.3 (release 1.2's)    +1.130      +0.029     290,785     51.6%         998737d
with spares, margin 0.3                     +0.829      +0.053     296,807     52.7% (FAIL)  998737d
trial, margin 0.1, no buffers on read data  +0.928      +0.036     289,175     51.4%         experiment
with spares, the same                       +0.514      +0.068     294,417     52.3%         experiment
trial, no repair at global routing          +0.506      +0.074     284,414     50.5%         2d7df63
with spares, the same (release 1.4)         +0.575      +0.082     293,042     52.0%         816c98b
==========================================  ==========  =========  ==========  ============  ==========

Setup and hold are the flow's routed figures (slow and fast corner); the
runs without a release commit were settings tried on 998737d's tree. From
the third pair on, repair after the tree keeps 0.1 ns of margin, and the
last pair repairs on the routed wires at 0.40 ns instead of at global
routing. The
first trial was 3,000 um2 over the 287,784 um2 that the 35 clusters leave:
repair after the tree at 0.3 ns of margin and again at global routing
upsized 825 cells there (``Resized 879 instances: 825 up``) for matcher
paths that then routed with 1.13 ns to spare. A margin of 0.1 ns saved
1,600 um2. Keeping repair off the SRAMs' read data nets saved their 192
buffers (1,393 um2), but in a layout with them kept off one net loads
``A_DOUT`` with 64.36 fF (sign-off's capacitance check on that run), over
the 64 fF that sign-off holds it to, so that was dropped. Leaving global
routing's repair out and repairing on the routed, extracted wires instead
(one round, 26 nets routed again, one cell resized, setup +0.325 to +0.575
ns) met both the trial's area and the window.

Cells and area by kind at each stage (``make area-table-r14``; release
1.3's partition has release 1.2's cells, ``eet_plane_r12``):

eet_plane_r12
-------------

=============  ===============  ============  ====================  ============  =============  ==========  ==================  ==========
kind           synthesis cells  placed cells  after the tree cells  routed cells  synthesis um2  placed um2  after the tree um2  routed um2
=============  ===============  ============  ====================  ============  =============  ==========  ==================  ==========
antenna        0                0             54                    54            0              0           294                 294       
clock_gate     42               42            42                    42            1,296          1,296       1,296               1,296     
clock_tree     0                0             584                   584           0              0           7,893               7,893     
flop           2219             2219          2219                  2219          108,706        140,968     140,982             141,004   
hold           0                0             209                   245           0              0           2,430               2,729     
logic          10447            10447         10439                 10439         101,097        101,343     101,349             101,367   
logic_buffer   1688             1138          1051                  1171          10,924         6,510       5,971               6,978     
port_buffer    0                79            82                    82            0              637         679                 664       
repair_buffer  0                2465          2375                  2460          0              19,605      17,092              18,244    
spare          0                525           525                   525           0              7,366       7,366               7,366     
tie            2                783           783                   783           14             5,683       5,683               5,683     
total          14398            17698         18363                 18604         222,037        283,408     291,033             293,517   
=============  ===============  ============  ====================  ============  =============  ==========  ==================  ==========

eet_plane_trial14
-----------------

=============  ===============  ============  ====================  ============  =============  ==========  ==================  ==========
kind           synthesis cells  placed cells  after the tree cells  routed cells  synthesis um2  placed um2  after the tree um2  routed um2
=============  ===============  ============  ====================  ============  =============  ==========  ==================  ==========
antenna        0                0             53                    53            0              0           288                 288       
clock_gate     42               42            42                    42            1,296          1,296       1,296               1,296     
clock_tree     0                0             549                   549           0              0           6,608               6,608     
flop           2223             2223          2223                  2223          108,902        141,249     141,304             141,304   
hold           0                0             173                   189           0              0           1,983               2,117     
logic          10490            10490         10481                 10481         101,186        101,385     101,514             101,518   
logic_buffer   1646             1073          969                   969           10,360         6,205       5,588               5,588     
port_buffer    0                79            82                    82            0              698         691                 691       
repair_buffer  0                2438          2519                  2519          0              20,312      19,292              19,292    
spare          0                0             0                     0             0              0           0                   0         
tie            2                787           787                   787           14             5,712       5,712               5,712     
total          14403            17132         17878                 17894         221,758        276,857     284,277             284,414   
=============  ===============  ============  ====================  ============  =============  ==========  ==================  ==========

eet_plane_r14
-------------

=============  ===============  ============  ====================  ============  =============  ==========  ==================  ==========
kind           synthesis cells  placed cells  after the tree cells  routed cells  synthesis um2  placed um2  after the tree um2  routed um2
=============  ===============  ============  ====================  ============  =============  ==========  ==================  ==========
antenna        0                0             54                    54            0              0           294                 294       
clock_gate     42               42            42                    42            1,296          1,296       1,296               1,296     
clock_tree     0                0             540                   540           0              0           7,698               7,698     
flop           2223             2223          2223                  2223          108,902        141,236     141,286             141,286   
hold           0                0             194                   209           0              0           2,232               2,348     
logic          10490            10490         10481                 10481         101,186        101,352     101,380             101,381   
logic_buffer   1646             1090          1004                  1004          10,360         6,336       5,770               5,770     
port_buffer    0                79            81                    81            0              698         690                 690       
repair_buffer  0                2445          2454                  2454          0              19,870      19,216              19,216    
spare          0                525           525                   525           0              7,366       7,366               7,366     
tie            2                785           785                   785           14             5,697       5,697               5,697     
total          14403            17679         18383                 18398         221,758        283,852     292,924             293,042   
=============  ===============  ============  ====================  ============  =============  ==========  ==================  ==========

The first trials in the project checkout were built on a floorplan left
from the first one: the floorplan's timing repair reads the repair margin,
which its stage key did not hold, so a later margin did not redo it. The
key now holds the flow settings (as the placement's does), and the trial
rebuilt from that key equals the release run's trial byte for byte
(routed DEF ``2905bb4a...``). The trial's figures above are that run's.

Sign-off
--------

====================================  ==========  =====================================
Run                                   Checkout    Verdict
====================================  ==========  =====================================
``eet_plane_r14`` ``--record``        b45df9f     SIGNOFF PASS, 32 passed (``levels``,
                                                  ``record`` not applicable)
``tumut_eet_r14`` ``--record``        b45df9f     SIGNOFF PASS, 31 passed (``frozen``,
                                                  ``faults``, ``record`` not applicable)
``eet_plane_r14`` ``--release``       2d7df63     SIGNOFF PASS, 33 passed (``levels`` not
                                      (clean      applicable)
                                      clone)
``tumut_eet_r14`` ``--release``       2d7df63     SIGNOFF PASS, 32 passed (``frozen``,
                                      (clean      ``faults`` not applicable)
                                      clone)
====================================  ==========  =====================================

``make signoff SIGNOFF_FLAGS=--release`` ran whole from a clean clone of
2d7df63 with an empty build folder in 75 minutes and ended "signoff: every
step passed". Every start rebuilt byte for byte (routed DEF SHA-256
be6c5a5e and ec689e69 release 1.0, 4e2e70d9 release 1.1, 6325b895 and
32cfa42a release 1.2, 5a913cf4 release 1.3), the release 1.4 partition as in
the project checkout (050e6016), and the top's DEF stayed 32cfa42a.

From the partition's record run::

    PASS  frozen       4 of 4 items passed, 79 s
    PASS  mutants      2 of 2 items passed, 859 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 198 s
    figures: ... power_mw=13.036 period_ns=7.407 setup_slack_ns=0.67259 hold_slack_ns=0.074993 ...
    SIGNOFF PASS eet_plane_r14: 32 passed; not applicable: levels, record

and from the top's::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    figures: ... power_mw=56.488 period_ns=7.407 setup_slack_ns=1.1797 hold_slack_ns=0.099151 ...
    SIGNOFF PASS tumut_eet_r14: 31 passed; not applicable: frozen, faults, record

===============================  ================  ================
Figure (goal)                    Partition         Top
===============================  ================  ================
period (at most 7.407 ns)        7.407 ns          7.407 ns
setup, slow (at least +0.30 ns)  +0.673 ns         +1.180 ns
hold, fast (not negative)        +0.075 ns         +0.099 ns
shift setup / hold               +30.427 / +0.079  +4.004 / +0.099
power (13.23 / 57.46 mW)         13.04 mW          56.49 mW
IR drop, worst rail              0.16%             0.16% (estimate)
===============================  ================  ================

``make test-r14-period-goal`` runs the partition's configuration with
release 1.3's functional SDC, and its goals fail as they must::

    fail period_ns: 8.695 (at most 7.407)
    fail setup_slack_ns: 0.060525 (at least 0.3)

(the 115 MHz SDC has no two-cycle read path, so the capture registers
bind there).

The partition's worst path is the matcher's window to a template's count;
its four faults (the checker's three rules and the read a cycle late) each
fail the project's bench test with the expected message. The partition's
mutation check leaves the read-at-a-one-group-line mutant (see below) and
release 1.3's two survivors (SRAM read enable during writes, the
``line_start_in`` reset); the top's leaves its two, within the bars.

Own checks
----------

On the release 1.4 databases (``make checks-plane-r14``,
``make check-trial-r14``, ``make checks-top-r14``, ``make rules-inputs-r14``,
``make spares-plane-r14``, ``make handoff-top-r14``):

==============================  ==========================================================
Check                           Result
==============================  ==========================================================
partition floorplan             52.0% routed (293,042 um2), pins, layers, SRAMs, keep-out;
                                chains of 556, 556, 556 and 555 flops
trial floorplan                 51.8% with 7,366 um2 of planned spares (284,414 um2 routed)
rule report, both inputs        0, 0, 0 on both levels, .odb and DEF
flat timing, flat-only SDC      func slow setup +0.672 ns, hold +0.034 ns; func fast hold
                                +0.056 ns; shift +4.004 ns / +0.053 ns
flat timing, top SDC alone      FAIL, as expected: capture registers up to -1.227 ns
insertion delay                 clk_core 2.749 ns, partition pins 0.346 to 0.369 ns
scan shift, reset X             PASS at both levels
spare report                    35 clusters, all free, worst 130.74 um (nand2)
abstract tracks                 1,124 of 1,124 (top), 256 of 256 (partition)
hand-off timing                 WNS and every endpoint (5,577 func, 4,939 shift) within
                                1.2 ps, slow and fast
==============================  ==========================================================

CI
--

``.ci/run`` on a clean clone of eedd7d9 with an empty home: 13 steps
passed, none failed, in 24 min 14 s, with release 1.4's function checks
(both benches with the checker at both clocks; the partition's design,
bench and coverage checks, 193 s) and layouts (partition, trial, their
checks and views, the top with the new partition, 219 s). An earlier run on
b45df9f with the partition's mutants as well took 28 min 21 s beside a
sign-off run; those mutants now run in the release sign-off only.

What failed or was not checked
------------------------------

- The checker runs beside the benches, in the project's test and the
  partition's extra bench, not in the design's own bench, which may not
  reach inside the design. Sign-off's mutant runs rebuild the RTL flat, so
  the checker is not there, and the mutant that reads group 1 at the head
  of a one-group line survives in ``mutants`` (control 17 of 20, within
  the bar); the fault ``r14_read_beyond_line`` shows the checker catching
  it.
- The checker does not prove that every path through ``A_DOUT`` ends at a
  capture register; the SDC's comment states it, and the flat timing with
  the top SDC alone shows the capture registers as the only endpoints that
  fail.
- The trials built on the stale floorplan (see Layouts) left one to four
  clock trunk wires below Metal4 that the clean-up could not clear; the
  trial rebuilt from the fixed key has none (rule report 0, 0, 0), and the
  release partition has none.
- Power is a typical-corner estimate from a run without cell delays, so
  glitch power is left out. Metal density and the SRAMs' insides are not
  checked, as before.
- Removing the buffers on the SRAMs' read data nets was tried and
  dropped: one net then loads ``A_DOUT`` over the 64 fF that sign-off holds
  it to.
