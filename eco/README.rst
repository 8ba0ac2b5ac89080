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
