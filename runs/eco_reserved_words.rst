Release 1.1: reserved configuration words
=========================================

Release 1.1 sets ``status_config_error`` on a reserved configuration word
that is not zero. It is an ECO on the routed release 1.0 top (commit
9f46eb5, top DEF SHA-256 ec689e69), made by ``make layout-eco`` and signed
off in ``signoff/tumut_eet_eco.toml``. The partitions are those of release
1.0. The stage is described in the ECO notes (``eco/README.rst``).

Result
------

Figures of the ECO's frozen check, against the routed release 1.0 top:

======================================  =====
Figure                                  Value
======================================  =====
cells added (goal at most 45)           28
cells removed                           0
cells resized                           0
cells moved (goal 0)                    0
nets rerouted                           92
======================================  =====

The 28 cells are 26 of logic and two buffers. The patch reads 50 nets of
the start netlist. The new next state of ``u_decoder.error_found`` is the
release 1.0 next state OR a cover from the patched netlist (one
``nand2b_1``), and the cover's cone reuses the start netlist's address and
FIFO read nets: the address decode is 12 cells and the test of the word
for zero is 10 cells over 32 start nets. Two start nets, ``_0876_`` and
``u_decoder.address[6]``, reached 9 and 10 loads with the new cells, over
the kit's fanout limit of 8, and each got a ``buf_1`` for the new loads and
the nearest start loads. The stage routed the 78 nets whose pins changed
again, and the router moved the wires of 14 neighbouring nets as well. Ports, pins,
pin order, outline, clock tree and placement are those of release 1.0.

.. figure:: tumut_eet_eco_cells.png
   :width: 40%

   The 28 ECO cells (yellow) beside the decoder, with Metal1 and the cells
   around them (``make picture-eco``, from the ECO'd top's DEF).

Timing of the ECO'd top against release 1.0, both from sign-off's
extraction (release 1.0: release run at 6bc296e; release 1.1: ECO
sign-off at 505a21f):

=====  ======  =====  =========  =========
Mode   Corner  Check  1.0 (ns)   1.1 (ns)
=====  ======  =====  =========  =========
func   slow    setup  +1.653     +1.653
func   fast    setup  +3.008     +3.008
func   slow    hold   +0.316     +0.316
func   fast    hold   +0.099     +0.099
shift  slow    setup  +5.014     +4.028
shift  fast    setup  +6.570     +6.231
shift  slow    hold   +0.316     +0.316
shift  fast    hold   +0.099     +0.099
=====  ======  =====  =========  =========

The ECO stage read setup +1.643 ns and hold +0.092 ns on its own
corner-scaled extraction, above the margins of 0.05 ns, so no repair round
ran. The worst shift setup path is now a FIFO word through the new zero
test into ``u_decoder.error_found`` (shift times every clock at 40 ns, and
the FIFO words are clocked by ``clk_stream``). Flat timing through both
levels reads setup +0.628 ns and hold +0.025 ns (release 1.0: +0.628 and
+0.026); the hold path is the scan path into ``u_decoder.address[14]``.

What failed on the way
----------------------

1. The first patch flagged every reserved word, as the change was first
   written. The sign-off's power check ran the release 1.0 workload on the
   ECO netlist, which stopped with::

      ERROR at 145.223 us, core cycle 16700: status valid/config/framing/underrun 1100, expected 1000

   A full packet covers every reserved word, so every valid configuration
   set the flag. Only a reserved word that is not zero now sets it (design
   review row 20).
2. The test for zero took the patch from 22 cells to 67, over the goal of
   45, because the patched netlist builds it from the FIFO's read terms and
   none of its nets exists in the start netlist. The generator now splits
   the next state as the start next state OR a cover, and rebuilds any cone
   whose function is an OR of start nets from those nets: 27 cells.
3. That patch removed the two cells of the release 1.0 next state although
   the new OR gate read their output. The layout log showed the net left
   without a driver. The sweep now counts the new cells as loads.
4. The covers were chosen on random inputs alone. The sign-off's
   equivalence check failed:

   .. code-block:: text

      fail registers: 1 of 1078 registers' next states differ from the synthesised netlist: u_decoder.error_found

   Every reused net, cover and split is now proved with a SAT solver
   before it is taken, and every observed point that the random inputs
   found unchanged is proved equal too (2,448 proofs, one cover refuted).
   Equivalence then passed.
5. The sign-off's electrical check failed on fanout:
   ``u_decoder.address[6]$_DFFE_PP0P_/Q 9 (at most 8)`` and the same for
   ``address[7]``. The stage now buffers each start net that its new loads
   take over the limit.

Checks on the ECO'd top
-----------------------

=========================================  =======================================================
Check                                      Result
=========================================  =======================================================
rule script on the patched layout          clock layers 115 nets, 0; padding 1,636 cells, 0;
                                           reserved tracks 4,698, 0 (in the ECO stage and on the
                                           final database)
floorplan check                            PASS (channels 22.68 um, TopMetal2 at most 4.00 um)
scan shift, 20 chains                      no mismatch
reset X check (patched RTL, netlists)      no unknown control output
insertion delay                            latest 2.714 ns, partition pins 0.340 to 0.366 ns
reserved tracks in the hand-off abstract   1,124 of 1,124 open; the LEF is that of release 1.0
timing views against release 1.0           every port arc within 1.6 ps (status clock-to-output)
patch generator on bad inputs              refuses an unchanged and a broken netlist
=========================================  =======================================================

The release run (*Releases*, "Release 1.1") repeated these checks from a
clean checkout, gave SIGNOFF PASS for the ECO's configuration with the
release bars, and held the hand-off views to the ECO's sign-off within
1.3 ps at every endpoint.

Not checked: registers that act only where a template matches are not
observed by the ECO bench's ``reserved`` run, whose pages match none, and
the patch generator handles changed register and partition inputs, not
changed output ports.
