Release 1.1 ECO
===============

Release 1.1 changes one behaviour of release 1.0. A configuration word
inside a packet's length whose address is reserved, and whose value is not
zero, still writes nothing and now sets ``status_config_error`` (the
interface document, sections "Stream beats" and "Status"). The change is
made as an ECO on the routed release 1.0 top, so the release 1.0 RTL,
testbench, constraints and scripts stay as they are and ``make`` still
rebuilds the release 1.0 databases of both levels.

Files
-----

=================  ============================================================
File               Contents
=================  ============================================================
``rtl.patch``      the change to ``rtl/eet_packet_decoder.v``
``tb.patch``       the testbench change, with the run ``+test=reserved``
=================  ============================================================

``make eco-sources`` copies ``rtl/`` and the testbench to ``build/eco`` and
applies both patches there with ``patch -p1``. The ECO's design description
(``designs/tumut_eet_eco.json``) and sign-off configuration
(``signoff/tumut_eet_eco.toml``) read those copies.

Why only words that are not zero
--------------------------------

A full packet (address 0, 320 words) is the only packet that makes the
configuration valid, and it covers every reserved word from 0x007 to 0x03F
and offsets 0x04 to 0x1F of each plane. A flag on every reserved word would
therefore be set by every valid configuration. The release 1.0 workload
showed it on the first ECO netlist, where ``status_config_error`` rose
after the workload's full packet. Reserved words are therefore to be
written as zero, and only a word that is not zero sets the flag, which is
what a register map that is off by some words gives.

Layout stage
------------

``make layout-eco`` runs these steps on a copy of the routed release 1.0 top
(``build/tumut_eet_eco/start``):

1. Synthesis of the patched RTL (``make synth-eco``), with the release 1.0
   script and constraints.
2. ``flow/scripts/eco_patch.py`` compares every register's next state, every
   partition input and every output of the start netlist with the patched
   netlist on random inputs, and proves every point that agrees equal with
   a SAT solver. For each register that differs it builds the new next state
   from nets of the start netlist wherever one has the same function, as
   the start next state OR a cover net of the patched netlist, and rebuilds
   cones whose function is an OR of start nets from those nets. Every net
   that it takes, every cover and the split of the next state is proved
   before it is used.
3. ``flow/tumut_eet/functional_eco.tcl`` adds the cells, moves the changed
   register's pin, buffers any start net that its new loads take over the
   fanout limit of 8, places the new cells with every start cell locked,
   routes the changed nets again, repairs timing on the corner-scaled
   extraction where a slack lies below its margin (0.05 ns), checks
   antennas, fills the gaps and runs the rule script.
4. The stock final report and GDS merge.

``make test-eco-patch`` shows the generator refusing an unchanged and a
broken patched netlist. ``make signoff-eco`` runs the ECO's sign-off, and
``make checks-eco handoff-eco`` run the project's own checks and build the
hand-off views on the ECO'd top.

Release 1.3: isolated dots
--------------------------

Release 1.3 adds ``ISOLATED_DOT``, bit 16 of ``NO_MATCH_CODE`` (the
interface document, section "Isolated dots"). As in release 1.1 the
sources of the earlier releases stay as they are, and the change is a set
of patches in ``eco/release_1.3``. ``make r13-sources`` copies ``rtl/``, both
testbenches and the model to ``build/r13/src`` and applies the release 1.1
patches and then every release 1.3 patch there.

=====================  =====================================================================
File                   Contents
=====================  =====================================================================
``rtl.patch``          the change to ``rtl/eet_pulse_generator.v``
``model.patch``        the rule in ``model/eet_model.py``, and the case ``isolated`` in
                       ``model/generate_cases.py``
``tb_plane.patch``     the rule in the partition bench's model, and its run ``isolated``
=====================  =====================================================================

The top bench takes the new case by its name and has no release 1.3 patch.
The case, ``tests/cases/isolated.program.hex`` and ``isolated.expect.hex``,
is written by the patched generator (``make r13-cases``) and says so in its
first line. ``make check-r13-cases`` writes every case again with the
patched generator and fails where any file differs from ``tests/cases``.
No release 1.2 case writes bit 16, so all of them come out unchanged. The
tests in *Testbenches*, "Release 1.3: isolated dots", describe the runs.

Failing first
~~~~~~~~~~~~~

``make test-r13-bench`` builds the top bench and the patched partition
bench on the release 1.3 RTL and on the release 1.2 RTL (``build/eco/rtl``).
Every run must pass on release 1.3. On release 1.2 the runs that the rule
alters (the top's ``isolated``, the partition's ``isolated`` and
``registers``) must end in the bench's own ``BENCH FAIL`` with a nonzero
error count, and the others must pass. A crash or the watchdog is no
verdict and fails the target. It ended:

.. code-block:: text

   test-r13-bench: top bench: PASS, all 12 runs pass on release 1.3; on release 1.2 the altered runs fail (1) and the rest pass
   test-r13-bench: partition bench: PASS, all 6 runs pass on release 1.3; on release 1.2 the altered runs fail (2) and the rest pass

Faults
~~~~~~

Each script in ``tests/faults`` damages the release 1.3 copy of
``eet_pulse_generator.v`` after ``make r13-sources`` and exits with an error
if the damage did not apply, as on a second run on the same copy.
``make test-r13-faults`` runs both benches on each in turn and restores the
copy at the end.

======================  ===========================================  ====================================
Script                  Damage                                       Runs that fail
======================  ===========================================  ====================================
``r13_density_two``     an isolated dot is taken at a density of     top ``isolated``; partition
                        at most 2                                    ``isolated``, ``registers``
``r13_center_ignored``  the center value is left out of the rule     top ``isolated``; partition
                                                                     ``isolated``, ``registers``
``r13_enable_ignored``  the rule acts whatever ``ISOLATED_DOT``      top: all but ``reserved``;
                        holds                                        partition ``isolated``,
                                                                     ``templates``, ``resets``
``r13_reset_one``       ``ISOLATED_DOT`` resets to 1                 top: none; partition ``isolated``
======================  ===========================================  ====================================

No top run can catch ``r13_reset_one``. Only a full packet makes the
configuration valid after a reset, and it writes every plane's
``NO_MATCH_CODE``, so the reset value never reaches a code at the top.
The partition run ``isolated`` prints a page after a reset without that
write, and ``make r13-plane-bench`` runs the partition bench alone.

Metal-only stage
~~~~~~~~~~~~~~~~

``make layout-plane-r13`` makes the change on a copy of the routed release
1.2 partition, in these steps, each a file of ``flow/``:

1. ``scripts/start_check.sh`` copies the rebuilt release 1.2 DEF only if its
   SHA-256 is the released one, and stops otherwise.
2. ``eet_plane/metal_edit.tcl`` builds the patch from spare cells of the
   release 1.2 spare list, the nearest free one of each kind first, moves
   the pins, checks that no cell moved or changed master and writes the
   changed nets with how each is routed: whole, or as a branch from its
   nearest start pin when it only gains loads.
3. ``scripts/hold_nets.py`` writes a routing copy of the DEF in which every
   other net is special wiring, and ``eet_plane/metal_route.tcl`` routes the
   changed nets there on Metal2 to Metal4, with antenna repair by jumpers.
4. ``scripts/splice_routes.py`` puts the new wires into the edited DEF and
   fails if any other net differs from the start, if a changed net has a
   wire, patch or via outside the allowed layers, or if the router left a
   violation on a changed net.
5. ``eet_plane/metal_database.tcl`` reads the spliced DEF with the start's
   routing layer settings, fails on an antenna violation, and the stock
   flow writes the final report and the GDS.

``make changed-timing-r13``, ``make xor-r13``, ``make spares-plane-r13`` and
``make picture-plane-r13`` report on the result, and ``make signoff-plane-r13``
and ``make signoff-top-r13`` sign both levels off. The run record *Release
1.3: isolated dots in metal* gives the figures.

Release 1.4: the 135 MHz grade
------------------------------

Release 1.4 keeps release 1.3's function at 135 MHz and changes the line
store's read schedule (*Tumut-EET specification*, "Release 1.4: the 135 MHz
grade"). Its RTL is release 1.3's with one more patch,
``release_1.4/rtl.patch``, to ``eet_line_store.v`` and ``eet_plane.v``.
``make r14-sources`` copies ``rtl/``, both benches and the model to
``build/r14/src`` and applies the release 1.1 patches, the release 1.3
patches and this one with ``patch -p1``. The designs
``designs/eet_plane_r14.json`` and ``designs/tumut_eet_r14.json`` read that
copy. The benches, cases and the earlier patches are unchanged.


Release 2.0: the wide-format derivative
---------------------------------------

Release 2.0 takes lines of up to 16,376 pixels with a line store of two
1024x64 SRAMs (*Tumut-EET specification*, "Release 2.0: the wide-format
derivative"). ``make r20-sources`` copies ``rtl/``, both benches and the
model to ``build/r20/src``, applies the release 1.4 patches and then every
patch of ``release_2.0/`` in name order, and drops the 512x64 wrapper:

===================  ==========================================================
Patch                Changes
===================  ==========================================================
``cases.patch``      the case generator: the run ``wide``
``model.patch``      the model's legal width, up to 16,376
``rtl.patch``        the line store in two banks with a 12-bit read ahead, the
                     ``eet_sram_1024x64`` wrapper, the decoder's width limit
``tb.patch``         both benches' image memories and the checks that fail a
                     page wider than them; the partition bench's ``widths``
===================  ==========================================================

The designs ``designs/eet_plane_wide.json`` and ``designs/tumut_eet_wide.json``
read that copy. The locked benches, cases and earlier patches are unchanged.
