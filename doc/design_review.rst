Tumut-EET design review
=======================

Each row below is a case that was worked through the design and failed, with
the fix that followed and the test or run that now covers it. The facts that
the fixes settled are in *Tumut-EET specification* and *Tumut-EET
interface*. Bench runs are named by what they exercise.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - With the SRAMs mirrored on the partition's north edge, all of some 350
       signal pins per macro faced the outline, and the routes back to the
       logic band had only the 87 um of gaps between the macros, since
       Metal1 to Metal4 are blocked over them.
     - serious
     - SRAMs in R0, pins facing the logic band.
     - CI floorplan check (macro orientation, pin side)
   * - 2
     - At 64 templates a class naming the template needs 65 values with "no
       edge", and with the center pixel 130 table entries, over the 128 of
       the pulse table.
     - serious at 64 templates
     - Table indexed by {center pixel, template number}. Pixels with no edge
       take their code from two no-match registers.
     - elaboration of ``eet_plane`` at 32, 48 and 64 templates in CI; bench
       run ``codes`` (entries 0 and 127, both no-match codes)
   * - 3
     - Nothing marked a page's last line. A 13,200-line page followed by a
       0.41 s gap kept the line timer running, raised underrun for about
       9,200 white lines and dropped the packet in the gap as mid-page.
     - serious
     - ``PAGE_LINES`` register H. The page drains after four flush lines
       behind line H - 1 and the pipeline depth.
     - bench run ``config`` (two pages, a packet between them, the second
       page on the new tables)
   * - 4
     - At W = 10,240 and P = 5,136 the next page's first beat reached the FIFO
       head 16 cycles before the first flush slot. Starting it overwrote rows
       that the last four output rows still needed.
     - serious
     - A page start waits at the FIFO head until the previous page has
       drained.
     - bench run ``workload`` (three back-to-back pages at full stream rate,
       every code checked)
   * - 5
     - At W = 10,240 a ``tlast`` on beat 999 let the next line fill slots
       1,000 to 1,279 and shifted every later line by 2,240 pixels. A late
       ``tlast`` shifted the rest by 8. After a core-only reset the rest of
       the page arrived with no page start and blocked the FIFO head.
     - serious
     - Beats are counted against W/8. Short lines are filled with white, long
       lines are cut and the rest discarded, stray beats are discarded, and
       each sets the framing flag.
     - bench run ``framing``
   * - 6
     - A packet of about 140 beats is written as it arrives. A ``tlast`` or a
       stream reset at beat 70 left cyan and magenta on new tables and yellow
       and black on old ones, and the next page printed with the mix.
     - serious
     - A cut packet makes the configuration invalid, and no page prints until
       a complete packet has been written (tightened by row 19).
     - bench run ``packets``
   * - 7
     - With every flop on a chain, a zero shifted into a reset synchronizer's
       last stage reset its whole domain, all four partitions included, and
       the chains unloaded zeros.
     - serious
     - In ``test_mode`` each reset synchronizer passes its pin straight
       through.
     - scan shift simulation through every chain of both levels
   * - 8
     - The 3.78 um row is nine Metal5 pitches, so at least one Metal1 rail in
       four lies under a reserved track. A Metal5 landing there breaks the
       rule, and leaving it out floats the rail.
     - serious
     - Rails join narrow vertical Metal4 straps, which meet the Metal5 straps
       only inside the free bands.
     - rule script report on the routed databases of both levels; sign-off
       grid check
   * - 9
     - TopMetal2 runs parallel to the rails at a 4.0 um pitch against the
       3.78 um rows, so its straps lie over few rails of the top's own rows.
     - serious
     - Vertical Metal4 and TopMetal1 straps in the top's own areas, tied to
       TopMetal2.
     - sign-off grid and IR checks at the top
   * - 10
     - ``clk_core`` as a Metal3 pin put the pin segments of two clock nets
       above the leaf-driving stage on Metal3, at both levels.
     - serious
     - Clock pin on Metal5, on a free track.
     - rule script clock-trunk report at both levels
   * - 11
     - A window that advanced only on an arriving pair held the last two
       pairs of a line until the next line, and their codes left 16 or more
       cycles late.
     - minor
     - Each line slot runs W/2 + 3 cycles and shifts white columns in past
       the line's end.
     - latency figures of every bench run, which include the last pixels of
       every line; bench run ``widest``
   * - 12
     - With the top balanced to 4.6 ns, the framer's launch plus OCV and clock
       to output seemed to exceed the 4.93 ns that the 3.5 ns output delay
       leaves.
     - none
     - No change. Port budgets count from the mean clock arrival at the port
       registers, because the chip's tree balances the insertion delay, so
       the delay cancels. The specification now states the reference.
     - sign-off port budget checks; flat timing run
   * - 13
     - At 2,440 by 454 um the partition held about 342,000 um² of cells at
       52%, below the top of the estimate of 322,000 to 372,000 um².
     - minor
     - Partition 470 um tall, and its outline set from the first synthesis.
     - utilization script on the routed partition
   * - 14
     - Abbreviated names (``sts_``, ``mod_``, ``pix_``, ``pulse_gen``) broke
       the whole-word naming rule.
     - minor
     - ``status_``, ``beam_``, ``pixel_``, ``config_``,
       ``eet_pulse_generator``, ``eet_synchronizer``, ``eet_trapping``.
     - every bench run, which connects to the ports by the names in
       *Tumut-EET interface*; module names are not tested

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 15
     - A core-only reset while 20 packet beats remained: the sender went on
       when ``s_axis_tready`` rose, and with one ``tuser`` value on every
       packet beat the next data word was read as a header. With a length of
       20 or less the rest counted as a complete packet, wrote wrong
       addresses and made the configuration valid.
     - serious
     - Headers carry ``tuser`` = 2'b11. Packet data with no header before it
       is discarded and sets the configuration error. Every reset leaves the
       configuration invalid.
     - bench runs ``packets`` (a core reset with 20 packet beats left, packet
       data with no header) and ``resets``
   * - 16
     - A packet cut before its ``PAGE_LINES`` word left H at 13,200. A page
       of 6,600 lines then ran the timer for 13,200 lines, so the good packet
       after it was discarded as mid-page, and so was every later one: no
       page printed again.
     - serious
     - While the configuration is invalid, page beats are discarded without
       starting the line timer and a packet is accepted at once. A packet
       discarded mid-page makes the configuration invalid once the page has
       drained.
     - bench run ``packets`` (a packet cut before ``PAGE_LINES``, then
       complete packets)
   * - 17
     - A page one line short: in its last slot the next page's start beat was
       at the FIFO head, and the rule for a line with no ``tlast`` discarded
       up to ``tlast``, taking the new page's start and first line. The rest
       of that page then arrived outside a page and was lost.
     - serious
     - A discard of page data ends before a beat whose ``tuser`` is not
       2'b00, and a packet discard before a beat that is not packet data. A page
       start is always held until the previous page has drained, so a page
       one line short loses its last line and the next page stays whole.
     - bench run ``framing`` (a page one line short, then the next page)
   * - 18
     - A drain of 4P + D after the last line started ends when the last row's
       first code leaves, so the next page or a packet could start, and
       ``status_busy`` fall, while W/2 codes of that row were still due.
     - serious
     - The drain is 4P + 12 + W/2 after the last line starts, and
       ``status_busy`` stays high until the last code has left.
     - bench run ``config`` (a last line that is not white, then at once a
       packet with new tables and the next page)
   * - 19
     - Packet A was cut after half of a pulse table, and packet B, complete,
       wrote one trap threshold. B counted as a complete packet and made the
       configuration valid, so the next page printed with half of the old
       table and half of the new one.
     - serious
     - Only a full packet (address 0, 320 words) with legal values makes an
       invalid configuration valid.
     - bench run ``packets`` (a cut packet, then a short complete packet)

Review of the release 1.1 change
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 20
     - With a flag on every word at a reserved address, a full packet, the
       only packet that makes the configuration valid, sets
       ``status_config_error`` through its words at 0x007 to 0x03F and at
       each plane's offsets 0x04 to 0x1F. The release 1.0 workload failed
       on the first ECO netlist with the flag set after its configuration.
     - serious
     - Reserved words are written as zero, and only a reserved word that is
       not zero sets the flag.
     - bench run ``reserved`` (a full packet with zero reserved words and
       one with a word at 0x03F that is not zero)
   * - 21
     - A ``STATUS_CLEAR`` and a reserved word in one packet: the interface
       document gave both orders, but addresses rise through a packet and
       do not wrap, so the clear always comes first.
     - minor
     - The document gives the one order that can occur, and the order of
       two packets for the other.
     - bench run ``reserved`` (a clear and a reserved word in one packet,
       and in two packets)

Review of release 1.2
---------------------

These are the faults found in the plan for spare cells, before it was
built, and the run or test that answers each.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 22
     - The partition's utilization rule (52% to the nearest of 112 rows)
       holds for 290,450 to 295,150 um2 of routed cells, and release 1.0
       routed 295,061 um2, so 89 um2 were left. Spares covering the logic
       band within 150 um take some 30 to 40 clusters, far more than that,
       and one more row breaks the frozen outline.
     - serious
     - Area is recovered first, on a routed trial without spares, to a
       target stated from the planned spares (at most 287,225 um2 for 42
       clusters). Synthesis at high effort took the trial to 284,928 um2.
     - ``make check-trial-r12`` (floorplan check on the trial with the
       planned area) and the floorplan check on the release 1.2
       partition (``make checks-plane-r12``)
   * - 23
     - Spare flops on a running clock cost about 4 to 5 uW each, so a power
       goal of at most release 1.1's would fail on the spares alone.
     - minor
     - The goals allow 2% over release 1.1 at each level (11.03 mW and
       47.80 mW).
     - sign-off's power figure against the goals of
       ``signoff/eet_plane_r12.toml`` and ``signoff/tumut_eet_r12.toml``
   * - 24
     - The top's tree is built in leaves of up to 8 sinks and is not built
       again in a change on the routed top, so a spare flop on a full leaf
       breaks the fanout limit, and a new leaf buffer is a clock-tree cell
       that the frozen check flags.
     - serious
     - A spare flop takes a leaf with a free place within 120 um, or else a
       new leaf buffer named after its cluster on a leaf buffer's input net
       that keeps two free places, or else the nearest free leaf. The
       frozen check's ``except`` names the spares with their reason. The
       skew of each spare flop, and the move of the registers already on
       the tree, are reported.
     - sign-off's fanout, frozen and timing checks on the release 1.2 top;
       ``build/tumut_eet_r12/reports/spare_skew.rpt``
   * - 25
     - A chip that holds ``tumut_eet`` and does not name it in
       ``RULES_TRUNK_BLOCKS`` passed the rule script with a Metal2 clock
       trunk into its ``clk_core``: a hardened block that is not named was
       taken as an SRAM, so the net to its clock pin was a leaf net and went
       unchecked. A rule that failed every block not named a trunk block
       would leave a block whose clock pins are leaves, a PHY say, no way to
       pass.
     - serious
     - A second list, ``RULES_LEAF_BLOCKS``, names the blocks whose clock
       pins are leaves. The report fails on every placed block with clock
       pins that neither list names, the kit's SRAMs aside, naming its
       instance and master; a block in both lists is an error. The rules
       applied while a layout is built are unchanged.
     - ``make test-trunk-blocks`` (a chip around the abstract with its
       clock on Metal2 and on Metal4: in neither list both fail, as a trunk
       block Metal4 passes and Metal2 fails, as a leaf block both pass, in
       both lists both fail; .odb and DEF)
   * - 26
     - ``clk_stream`` clocks 585 of the top's registers. Spare flops all on
       ``clk_core`` would pass a reach report by cell kind while a fix on the
       stream side found no flop on its clock, and a spare flop kept off the
       chains would break full scan or the chain trace once used.
     - serious
     - Spare flops are on the clock of the registers they serve, three
       clusters on ``clk_stream`` beside the stream FIFO, and reach is
       reported per clock. The top's spare flops are on the chains, with only
       D tied. The partition's stand behind clock gates held off for power,
       which the timing tools take as unclocked, so they are off the chains
       with SCD and SCE tied, and the integration notes give the metal
       change that links one into a chain when a fix uses it.
     - ``make spares-plane-r12`` and ``make spares-top-r12`` (reach per kind
       and clock, failing on a list with a cluster or a role removed); scan
       shift through every chain of both levels, whose trace reports the
       partition's spare flops off the chains
   * - 27
     - The repository holds no routed database, so the metal-only change is
       made on a rebuild of release 1.2. A rebuild that differs (one filler
       a site over) passes the frozen check against itself, and the new
       masks no longer fit wafers made on release 1.2's base masks.
     - serious
     - The stage first holds its start's routed DEF to release 1.2's
       recorded SHA-256 and stops on a difference. A layer-by-layer XOR of
       each level's release 1.3 GDS against release 1.2's fails on any
       change on a kept layer.
     - ``make test-start-check`` (the released DEF passes, a copy with one
       filler moved stops the stage); ``make test-gds-xor`` (a GDS with one
       shape moved on a kept layer fails); the XOR of both levels
   * - 28
     - A locked case that writes ``NO_MATCH_CODE`` with bit 16 set changes
       its codes under the new rule, so under the release bars neither level
       could pass.
     - serious
     - The release 1.3 configuration runs patched bench copies; a locked
       case whose codes change would get its new expectation there, with the
       reason. The locked originals keep running under release 1.2's
       configuration.
     - No locked case writes bit 16 (361 writes to ``NO_MATCH_CODE`` in the
       programs, none with bit 16; ``make check-r13-cases`` writes every case
       again with the patched model and all equal the committed ones). The
       partition bench's own run ``registers`` writes bit 16 and is listed
       as altered; ``make test-r13-bench``
   * - 29
     - With the bit clear every code is release 1.2's, so cases that keep
       release 1.2's codes can't fail first, and two positive cases pass on
       release 1.2 unless set up with care (the reset black no-match code
       0x10 has bit 4 set; a trapped width saturates at 31).
     - serious
     - Only the altered runs fail first, with a black no-match code below
       16 and width plus 16 plus increment below 31. Four faults show that
       the other cases catch a wrong design: density taken as at most 2, the
       center ignored, the enable ignored, a reset value of 1.
     - ``make test-r13-bench`` (the altered runs fail on release 1.2 with
       the bench's own verdict); the ``[[fault]]`` entries of the release
       1.3 partition configuration and ``make test-r13-faults``
   * - 30
     - If release 1.2 routes no signal on Metal1, allowing Metal1 lets the
       router add shapes there and remakes the finest mask for nothing.
     - moderate
     - The release 1.2 partition has no Metal1 wire or patch (Metal1 appears
       only as the bottom of Via1), so the change is routed on Metal2 to
       Metal4 through Via1 to Via3 and Metal1 stays kept. The frozen check
       takes a new Via1's enclosure as a Metal1 change, so it holds the
       layers above Metal4, and the XOR holds the Metal1 mask.
     - ``[frozen]`` layers of the release 1.3 partition configuration; the
       XOR's table of changed layers (Metal1 unchanged)

Review of release 1.4
---------------------

These are the faults found in the plan for the 135 MHz grade before it was
filed, each with the run or test that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 31
     - The 52% window of the released outline allows 290,450 to 295,150 um2
       of routed cells, and release 1.3 routes 293,517 um2 with its spares.
       A matcher that compares column groups a cycle early needs a partial
       count per template across an edge, about 384 scan flops per
       partition (24,000 um2, 2 mW), far beyond the window and the power
       goal.
     - serious
     - No register per template: the matcher is unchanged, and its worst
       path (window to count) is repaired on the routed wires with one cell
       resized. The only registers added are the line store's three
       read-issued stages (the isolated-dot enable, a spare flop in release
       1.3, is an ordinary register again). The trial without spares routes 284,414 um2,
       under the 287,784 um2 left for the 35 clusters, and the partition
       with them 293,042 um2 (52.0%). Repair after the tree keeps 0.1 ns of
       setup margin and global routing repairs nothing, since its estimates
       upsized 825 cells at 0.3 ns for paths that routed with 1.1 ns to
       spare.
     - floorplan check on the trial with the planned spare area
       (``make check-trial-r14``) and on the partition
       (``make checks-plane-r14``); ``make area-table-r14``; the power goal
       of the release 1.4 partition configuration
   * - 32
     - Flat timing reads the top's SDC, where the partitions are macros and
       their capture registers can't be named, so the two-cycle SRAM reads
       fail there (up to 1.23 ns at the slow corner with the grade's top
       SDC alone).
     - serious
     - A flat-only file, ``constraints/tumut_eet/flat_func_135.sdc``: the
       grade's top SDC with the same exception on the four partitions'
       SRAM outputs. Flat timing reads it and top sign-off does not; the
       integration notes hand it on.
     - ``make checks-top-r14`` (flat timing in both modes at both corners,
       setup at least 0.30 ns)
   * - 33
     - A 7.5 ns bound on the crossings and reset inputs exceeds the 7.407 ns
       core period, so two successive Gray codes of a FIFO pointer could be
       in flight at once, and the stream side would see the FIFO emptier
       than it is.
     - serious
     - The grade's top SDC bounds both directions and the reset inputs at
       7.4 ns, with the reason in its comment.
     - sign-off's ``sdc``, ``constrained`` and ``slack`` checks on the
       release 1.4 top
   * - 34
     - A grade that keeps its spares but closes at zero slack leaves a later
       metal-only fix through a long spare wire no room.
     - moderate
     - Setup at least 0.30 ns at the slow corner in both release 1.4
       configurations and in flat timing.
     - the ``setup_slack_ns`` goals; ``FLAT_SETUP_MIN`` of the flat check
   * - 35
     - Release 1.3's top is release 1.2's file, so a frozen check against
       release 1.2 compares identical content: the check refuses it, or
       would pass with nothing it could catch. Release 1.4 keeps the same
       top.
     - moderate
     - Neither top configuration has a ``[frozen]`` or goals on the frozen
       figures; the start check holds the top's routed DEF to its SHA-256.
     - ``make test-start-check`` (a moved filler stops it); the top's
       release runs
   * - 36
     - Moving the read a cycle earlier puts it in the cycle before a line
       starts, where the registered line start is not yet seen, and a
       read whose data is captured early or an access between a read and
       its capture would pass every output check that the SRAM model's held
       output can hide.
     - serious
     - Group 1 of a line is requested from the partition's unregistered
       line and page start inputs. A checker bound beside the benches
       fails on a capture without a read two edges before, a read not
       captured, an access between, and a read of a group past the line.
     - ``make test-r14-bench`` (both benches at 7.407 and 8.695 ns, every
       run with the checker); ``make test-r14-faults`` and the release 1.4
       partition configuration's faults; ``make compare-r14-outputs``
       (every output equal to release 1.3's in every cycle)

Review of release 2.0
---------------------

These are the faults found in the plan for the wide-format derivative before
it was built (its findings R29 to R33 are rows 37 to 41). The last column
says whether the target or check that covers each one is in the repository
and has run.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 24 20 16

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - 37
     - Two 1024x64 SRAMs leave a band about 112 um high under each, which
       holds only about 51,000 um2 of cells, against about 190,000 um2 in
       the full-height region beside them. The product's order, every unit
       in one band under the SRAMs from west to east, does not fit. A
       placement region closes its box to every other cell, so a region
       drawn over a whole zone would leave the logic between the registers
       no room.
     - serious
     - Each unit's registers are steered by a region inside its zone, sized
       to hold them at 45%, for the first global placement only, and the
       regions are removed after it. Two floorplans, corners and west, are
       judged at placement and global routing, and the west one is laid
       out.
     - ``make judge-candidate-wide-corners`` and
       ``judge-candidate-wide-west`` (worst register paths and matcher
       density at placement and after global routing, beside the
       congestion report); the floorplan check of ``make
       checks-plane-wide``
     - covered: both candidates' figures (release flow of adafa73) are in
       the specification's table and ``runs/release_2.0.rst``; the
       floorplan check passes at 52.1% and fails on a register beside an
       SRAM (``tests/checks/bad_floorplan_wide.sh``)
   * - 38
     - At W = 16,376 a line has 2,047 groups. An 11-bit read ahead
       (group + 2) wraps to 0 in the last group, so the line store reads
       word 0 once more, an access that the schedule does not have and
       that an output check need not see.
     - serious
     - The read ahead and the group count it is compared with are 12 bits
       wide (``eco/release_2.0/rtl.patch``).
     - the line store checker, with every access naming the word the
       schedule expects, in the bench run ``wide`` at W = 16,376 (``make
       test-r20-bench``); the fault of an 11-bit read ahead in
       ``tests/faults/r20_*.sh``
     - covered: ``wide`` and ``widths`` pass with the checker; the fault
       ``r20_narrow_read_ahead`` fails on "where the schedule has no
       access" in ``make test-r20-faults`` and in the partition's
       sign-off faults (5 of 5)
   * - 39
     - Sign-off's design check takes at most twelve runs per bench, and the
       top bench has twelve, so the wide cases can't be a run of their
       own. The benches' image buffers are 10,240 pixels wide, and past
       their end a page reads white on both releases, so a wide case
       passes on release 1.4 too.
     - serious
     - The derivative's top bench folds its wide cases into one run,
       ``wide``, in the slot of ``widest``, which keeps running in the
       project's test of the locked benches. The bench patch
       (``eco/release_2.0/tb.patch``) widens the image buffers and fails a
       page wider than them, and ``wide`` must fail on release 1.4's RTL.
     - ``make test-r20-bench``, ``make test-r20-locked``, ``make
       test-r20-wide-on-r14``
     - covered: the three targets pass (12 top and 6 partition runs on
       release 2.0, the locked twelve with ``widest`` on release 2.0), and
       ``wide`` and ``widths`` fail on release 1.4 with the benches' own
       verdict; the twelve top runs took about 21 s of wall time on a
       loaded machine against the design's 20 s, which sign-off's design
       check accepted
   * - 40
     - The die-area goals of both levels are fixed in the locked limits
       (at most 1,126,600 um2 and 6,680,000 um2), not derived from a
       routed area. An outline grown up to the limit would pass the goal
       and miss the 52% rule.
     - moderate
     - The outlines are derived from the synthesized netlist and the
       partition's abstract by ``make outline-plane-wide`` and ``make
       outline-top-wide``, which write the committed outline files. They
       give 1,108,333 um2 (120 core rows, 52.1% once routed) and
       6,554,890 um2 at a ratio of 1.550, under the limits, and the
       specification states each step.
     - sign-off's ``goals`` (``die_area_um2``, ``die_aspect_ratio``) in
       ``make signoff-plane-wide`` and ``signoff-top-wide``; the
       utilization of the floorplan check in ``make checks-plane-wide``
     - covered by these targets, and by the clean-checkout release run
       of commit 166ac38 (``make signoff SIGNOFF_FLAGS=--release``):
       ``goals`` passed at both levels with 1,108,333 um2 and
       6,554,890 um2 at 1.550, and the floorplan check gave 52.1% routed
   * - 41
     - CI runs near 20 minutes. The derivative at the product's clocks,
       with its mutants, on top of every released level's layout would
       take longer than that.
     - moderate
     - CI takes the derivative's function checks with mutants and its
       partition through placement, equivalence and early sign-off (``make
       ci-plane-wide``). The released levels' layouts leave CI as far as
       its time needs and stay in ``make signoff``.
     - a release 2.0 step in the CI script
     - covered: the CI script runs the derivative's function checks with
       its mutants (``function-wide``) and ``make ci-plane-wide``
       (``flow-wide``); the layouts of releases 1.2 to 1.4 left it. The
       measured CI time is in ``runs/release_2.0.rst``

Review of release 1.5
---------------------

These are the faults found in the plan for the power recovery of the
115 MHz product before it was built (its findings R34 to R36 are rows 42
to 44). The last column says whether the target or check that covers each
one is in the repository and has run.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 24 20 16

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - 42
     - With each partition at a goal of 9.85 mW the four take 39.40 mW, so
       the top's own cells may take 3.37 mW, not 90% of their 3.737 mW;
       a top built to that split sums to 42.787 mW, and a top at exactly
       42.77 mW is 9.998% lower than release 1.3's 47.521 mW.
     - moderate
     - Both goals are 90% of release 1.3's figure rounded down: 9.85 mW
       and 42.76 mW, the top's own cells at most 3.36 mW. The
       specification derives them.
     - sign-off's power goals in ``signoff/eet_plane_r15.toml`` and
       ``signoff/tumut_eet_r15.toml``
     - covered by the goals of both configurations: the partition takes
       6.225 mW and the top 28.181 mW, whose own cells take 3.281 mW
       (``runs/release_1.5.rst``)
   * - 43
     - The plan took the SRAMs' share as a floor, but every ``A_DIN`` and
       ``A_BM`` edge costs energy with ``A_MEN`` low, and a clock edge
       does while ``A_REN`` or ``A_WEN`` is high. A write-back word driven
       to all three banks costs the two idle banks about 0.30 mW per
       partition.
     - serious
     - The breakdown splits the SRAMs' power by pin and bank. Each bank's
       address and data are held at zero while another is accessed, and
       ``A_REN`` and ``A_WEN`` are low outside its access cycles.
     - ``make power-breakdown-r13 power-breakdown-r15`` (the SRAM tables
       before and after); ``make check-r15-activity`` (no idle-bank input
       edge that the next access does not need) and its failing copy
       ``bank_unmasked`` in ``make test-r15-activity``
     - covered: the idle banks fall from 107.5 to 0.4 uW each, and the
       check passes on the RTL and fails on the copy. The sign-off weighs
       bank 0's states by the product of its pins' duties, which reads
       release 1.5's read states low; counted by cycle (``make
       power-cycles-r15``, an estimate) the partition still saves 26.7%
       and the top 25.6%
   * - 44
     - A gate held open loads its registers in every cycle, as in release
       1.3, so no output differs and no run can fail on it, and sign-off's
       mutants set such an enable aside.
     - serious
     - Each new gate keeps a fault with its enable late, which must fail a
       run, and the project's own check counts each gated clock's edges in
       the workload run against the edges that load a new value, the
       loads that a closed gate withholds, and each idle bank's input
       edges.
     - ``make check-r15-activity`` and ``make test-r15-activity`` (copies
       with a gate held open, an idle bank's data toggling, a missed pulse
       table load, the trapping result held open, and two of the
       mutation run's survivors); ``make test-r15-faults``; the
       ``[[fault]]`` entries of both configurations
     - covered on the RTL: the check passes there and fails on seven
       copies; five listed copies pass it. With the value-driven gates a
       one-cycle-late enable of a matcher or pulse generator gate fails the
       partition bench, and the sign-off's faults check passes 11 of 11 in
       the partition's release runs (c5f32ca, bcc4f3a). Mutants 11, 19, 90
       and 96 of those gates change no output; the activity check fails on
       11, 90 and 96 and passes on 19. Not run on the netlist
