Tumut-EET specification
=======================

Tumut-EET sits in the video path of the printer controller, between the
raster controller and the four beam modulators. It receives halftoned 1-bit
cyan, magenta, yellow and black planes on a 32-bit stream, smooths the edges
of each plane by template matching, widens the pulses of lighter planes under
the edges of darker ones (trapping), and sends each modulator an 8-bit pulse
code for every pixel, two pixels per plane per core cycle. Configuration
packets travel in-band on the same stream and take effect between pages.

The block is built on IHP SG13G2 at a core clock of 115 MHz. The top level,
``tumut_eet``, holds the stream interface, the configuration, the line timer,
trapping and the output framer. Each plane is processed by its own copy of
the hardened partition ``eet_plane`` (instances ``u_plane_c``, ``u_plane_m``,
``u_plane_y`` and ``u_plane_k``), which contains three 512x64 SRAMs, so the
block holds twelve.

Everything you see at the ports is specified in *Tumut-EET interface*: the
ports, the stream and packet formats, the register map, the line cadence,
status, resets and collisions. This page covers how the block is built, where
it is placed and how its sizes and margins were derived.

Units
-----

Top level
~~~~~~~~~

==============================  ==========  ===================================================
Unit                            Clock       Function
==============================  ==========  ===================================================
``eet_stream_fifo``             both        16 entries of 35 bits (``tdata``, ``tlast``,
                                            ``tuser``), Gray pointers through ``eet_synchronizer``
``eet_unpacker``                clk_core    reads one pixel pair per plane per cycle straight
                                            out of the FIFO storage, counts beats against W/8,
                                            runs the discards
``eet_packet_decoder``          clk_core    reads a packet one beat per cycle, writes the
                                            global and trapping registers and each partition's
                                            ``config_*`` port, tracks validity
``eet_config_registers``        clk_core    W, P, H, the three ``TRAP_*`` words and the status
                                            flags
``eet_line_timer``              clk_core    page start, line starts every P cycles, line slots,
                                            flush lines, drain and ``status_busy``
``eet_trapping``                clk_core    widens the cyan, magenta and yellow codes under
                                            darker edges
``eet_framer``                  clk_core    drives the ``beam_*`` ports from registers
``eet_reset_synchronizer`` (2)  one each    releases each domain's reset, with a ``test_mode``
                                            bypass
==============================  ==========  ===================================================

The stream FIFO, unpacker, decoder, configuration registers, line timer and
both reset synchronizers are placed in the west column. Trapping and the
framer are placed in the east column.

Partition
~~~~~~~~~

=========================  =====================================================================
Unit                       Function
=========================  =====================================================================
``eet_line_store``         the last eight lines, eight pixels by eight lines per 64-bit word,
                           1,280 words over three ``eet_sram_512x64`` (words 0 to 511, 512 to
                           1023 and 1024 to 1279)
``eet_window``             9 lines by 10 columns of registers, the 9x9 windows of two pixels
``eet_matcher``            ``TEMPLATES`` templates per pixel for two pixels, three stages
``eet_pulse_generator``    the 128-entry pulse table, the two no-match codes, the summaries
``eet_plane_registers``    the template enables and ``TOLERANCE``, written through ``config_*``
=========================  =====================================================================

The parameter ``TEMPLATES`` of ``eet_plane`` sets the partition's size. It is
64 in the build, the size that the trial synthesis chose (run record
*Partition size: templates per pixel*), and accepted from 32 to 64.

Pipeline and latency
--------------------

Cycle e is the cycle in which a pixel pair is read out of the FIFO. The
pipeline has a fixed depth D, and every stage below runs in every cycle of a
line slot, so no pixel waits longer than another.

=======  =====================================  ==========
Cycle    Stage                                  Level
=======  =====================================  ==========
e        pair register                          top, west
e+1      partition input register               partition
e+2      pair and its stored lines enter the    partition
         window
e+3      window, pair j + 1 enters              partition
e+4      window complete, pair j + 2 enters     partition
e+5      matcher, mismatch counts               partition
e+6      matcher, best of each group of eight   partition
e+7      matcher, winner                        partition
e+8      pulse table read                       partition
e+9      partition output register              partition
e+10     trapping input register                top, east
e+11     trapping result                        top, east
e+12     ``beam_*`` output register             top, east
=======  =====================================  ==========

The window of pair j is complete when pair j + 2 has arrived, because the odd
pixel needs the column four to its right. The code of pixel (x, y) needs
line y + 4, so it leaves 4P + D cycles after its own pair was read, with
D = 12 against the limit of 16 (see *Tumut-EET interface*, "Line cadence and
latency"). The four spare cycles are kept for flight registers, should
placement show that one is needed. Any register added must be added for
every pixel, so D stays the same for all of them.

Line cadence
------------

The line timer runs from three registers: the line width W, the line period
P and the lines per page H. Once a page has started, line k starts exactly
k·P cycles after line 0, whatever the stream does. Lines 0 to H - 1 carry the
page and lines H to H + 3 are flush lines of white that read no beats. The
timer counts the page's lines down from H and then the four flush lines
with a counter of their own, so H = 65,535 needs no wider counter.

Each line slot runs W/2 + 3 cycles. In the first W/2 cycles the pairs of the
line are read, four per beat. The last three cycles shift white columns into
the window, so the last pairs of a line are complete without waiting for the
next line.

The page has drained 4P + 12 + W/2 cycles after line H - 1 starts, when the
last code of its last row has left. At the reset values (W = 10,240,
P = 5,136) that is 25,676 cycles, or 0.22 ms. ``status_busy`` stays high up
to that point. A page start and a waiting packet are held at the FIFO head
until then, so two pages never share the line store or the window. The line
store is not cleared between pages, because the window masks every row by
its line number within the page.

The rules for beats that do not fit the cadence (underrun, short and long
lines, stray beats, packets during a page) and for configuration validity
are in *Tumut-EET interface*, "Stream handling" and "Validity".

Line store and window
---------------------

A column group of eight pixels is one 64-bit word that holds those pixels
for the last eight lines. It is used for four cycles, one per pair. In each
group the line store reads the next group ahead of use and writes back the
previous group with its oldest line dropped and the current line added, so
each single-port SRAM is accessed at most twice in four cycles. The order of
the read and the write-back is given in *Tumut-EET interface*, "Collisions
on one resource". Read data is captured in registers placed at the SRAM
pins, and each SRAM is enabled only in its own access cycles.

The window holds nine lines (the eight stored lines and the current one) by
ten columns, which covers the 9x9 windows of the even and the odd pixel.
Rows above the page's first line read as white, and so do columns outside
the line (``pixel_inside`` low) and the flush lines, whose ``pixel_data`` is
zero.

Templates and classes
---------------------

The template family is fixed in the RTL and defined in *Tumut-EET
interface*, "Templates". Template t has direction t mod 16 and takes its
offset from t div 16, so ``TEMPLATES`` selects how many offsets are built:

===============  ==================  ===================================
``TEMPLATES``    Offsets c           Templates built per pixel
===============  ==================  ===================================
32               0, 2                32
48               0, 2, -2            48
64               0, 2, -2, 4         64
===============  ==================  ===================================

Values in between build the templates below ``TEMPLATES`` in the same order.

The matcher has three stages for each of the two pixels. The first counts,
for every template, the care bits at which the window differs from the
template's value, saturating at four, since ``TOLERANCE`` is at most three.
It also counts the density of the 3x3 neighbourhood. The second compares
each count with ``TOLERANCE``, masks the disabled templates and picks the
best match in each group of eight templates. The third picks the winner of
the groups: the fewest mismatches, then the lowest number. Registering the
counts rather than every care bit keeps the first stage at three bits a
template.

A class is seven bits, an edge bit and the 6-bit template number. "No edge"
has the edge bit low. At 32 templates the top bit of the number is always
zero and synthesis removes it, so the coding is the same for every accepted
value of ``TEMPLATES``.

Pulse generator
---------------

The pulse table has 128 entries of 8 bits in clock-gated registers, read
twice per cycle. It is indexed by {center pixel, template number}, that is
entry 64·v + t, so every template up to 64 has one entry for a white and one
for a black center. Below 64 templates the entries of the missing numbers
are written and never read. A pixel with no edge takes its code from one of
two 8-bit registers, one for a white and one for a black center, both loaded
from ``NO_MATCH_CODE``. The code format is in *Tumut-EET interface*, "Code".

Beside the codes, the pulse generator sends trapping the 6-bit summary of
each pixel (edge bit, center value and 3x3 density).

Trapping and framing
--------------------

Trapping ranks the planes by darkness in the order black, cyan, magenta,
yellow, and leaves black unchanged. A lighter plane's code is widened by the
increment in its ``TRAP_*`` register where its own density reaches the
register's threshold and a darker plane has an edge, as given in *Tumut-EET
interface*, "Trapping". Only the summaries and codes of the same pair are
needed, and the darker planes' codes are taken before trapping, so the
result is one stage of logic.

All four partitions output the same pair in the same cycle, so trapping
needs no alignment. The framer registers the codes and the framing and
drives the code ports to zero while ``beam_valid`` is low.

Clock gating
------------

Clock gates (``eet_clock_gate``) are used where a register group is idle
most cycles:

* the pulse table and the no-match registers, loaded only by packets
* the template enables, ``TOLERANCE`` and the global and trapping registers
* the line store staging registers, loaded once every four cycles

The window, matcher and output registers run every cycle of a line slot and
are not gated. Each gate's scan enable keeps its clock running in shift.

Scan and test
-------------

Every flip-flop is a scan flop, the synchronizers' too. Chains stay inside
one clock domain and one level, hold at most about 700 flops each and never
end on the first stage of a synchronizer. There are 20 chains:

================  ======================================
Chains            Registers
================  ======================================
``[4p+3:4p]``     partition p (0 cyan, 1 magenta, 2 yellow, 3 black)
``[18:16]``       the top's ``clk_core`` registers
``[19]``          the top's ``clk_stream`` registers
================  ======================================

In the shift mode both clocks run at 25 MHz with ``scan_en`` and
``test_mode`` high. In ``test_mode`` each reset synchronizer passes its pin
straight through, so a pattern shifted through its stages never resets the
domain, and the SRAMs are held idle. Scan flops are inserted by synthesis and
the chains are stitched in placement order during layout.

Floorplan
---------

Top level
~~~~~~~~~

The outline is about 3,100 by 1,950 um. The four partitions are stacked
north to south in the order c, m, y, k, all in orientation R0, at y offsets
that are multiples of 15.12 um. The channels between them are at most 40 um
wide. A west column about 300 um wide holds the stream interface, the
decoder, the configuration registers and the line timer, and an east column
about 340 um wide holds trapping and the framer. Each partition's inputs
face the west column and its outputs the east column, so the pixel and code
traffic crosses no channel.

The partitions block Metal1 to Metal5 and carry their TopMetal1 supply
straps, so the top's own west-to-east nets (the trapping configuration, the
core reset, scan control and the clock trunk to the east column) run in the
channels, which also hold rows of the top's own cells for repeaters.

Partition
~~~~~~~~~

A partition is about 2,440 by 470 um. Its three SRAMs (784.48 by 191.34 um)
stand in a row along the north edge in orientation R0, in address order from
west to east. Every signal pin of the macro lies on its south edge, so in R0
the pins face the logic band below. The band follows the data from west to
east: input registers and line store control, then the window and matcher
under the middle SRAM, then the pulse table and output registers at the east
end.

=====================================  ======  ============================
Pins                                   Edge    Layer
=====================================  ======  ============================
``pixel_*``, ``config_*``              west    Metal3
``rst_core_n``, ``scan_en``,           west    Metal3
``test_mode``, ``scan_in``
``clk_core``                           west    Metal5, on a free track
``out_*``, ``scan_out``                east    Metal3
supplies                               area    TopMetal1 straps
=====================================  ======  ============================

The clock pin is on Metal5 because every clock net above the leaf-driving
stage must run on Metal4 and Metal5 only, and the nets on both sides of the
pin are such nets. The top's own pins are given in the integration notes.

Reserved Metal5 tracks
~~~~~~~~~~~~~~~~~~~~~~

Metal5 tracks run at 0.42 um from y = 0 of each level, and every fourth one,
at y = 1.68·k um, stays empty across the whole outline at both levels, with
the spacing that a minimum-width wire on it needs. The standard-cell row is
3.78 um, so 15.12 um is the least common multiple of the row and the
reserved period. Placing the partitions on that grid puts their reserved
tracks on the top's.

Power grid
----------

Partition
~~~~~~~~~

The Metal1 rails follow the 3.78 um rows. A row is nine Metal5 pitches, so
the rails step through all four track phases, and at least one rail in four
lies under a reserved track. The rails therefore never stack straight up to
Metal5. They join narrow vertical Metal4 straps, which meet the horizontal
Metal5 straps only inside the free bands between reserved tracks. A free
band is about 1.06 um (1.68 um less a 0.20 um track and its 0.21 um spacing
on both sides), so the Metal5 straps are at most about 1.0 um wide. The
Metal5 straps also cross the SRAMs' Metal4 supply pins, and ``VDDARRAY`` is
tied to ``VDD``. Vertical TopMetal1 straps tie the Metal5 straps together
and are the partition's supply pins.

Top level
~~~~~~~~~

The top carries its power on horizontal TopMetal2 straps, which are also the
block's supply pins. A TopMetal2 strap wider than 5 um keeps 5 um from any
strap that runs beside it for over 50 um, so the straps are at most 5 um
wide or at least 5 um apart. TopMetal2 reaches the partitions through their
TopMetal1 pins. It cannot serve the top's own rows alone, because its 4.0 um
pitch lines up with few of the 3.78 um rails. The west and east columns and
the channels therefore get their own vertical Metal4 and TopMetal1 straps,
tied to TopMetal2, with the same rule for Metal5 landings as the partitions.

Clocks
------

``clk_core`` enters on Metal5 at the middle of the west edge. The top's tree
feeds the west column and the four partition clock pins on their west edges,
and a trunk through the middle channel feeds the east column. Every clock net
above the leaf-driving stage is routed on Metal4 and Metal5 only, pins
included. The top balances its own registers to the partitions' internal
clock latency, taken from the partition timing views, so hold is met across
the boundary.

``clk_stream`` feeds only the west column: the FIFO's write side, its
pointer synchronizer and ``s_axis_tready``. The two clocks are asynchronous.
The crossings are the FIFO's Gray pointers, its storage, which the core
side reads only after the entry's write pointer has passed the synchronizer,
and the reset handshake that holds ``s_axis_tready`` low until both domains
have left reset.

The block's insertion delay at the slow corner is at most 5.1 ns, shared as
1.8 ns from the top's pin to a partition pin and 2.8 ns from the partition
pin to its leaves. Port budgets are counted from the mean clock arrival at
the port registers, because the chip's tree balances the block's insertion
delay.

Sizes and margins
-----------------

Cells and outline
~~~~~~~~~~~~~~~~~

The partition's outline is set from its synthesis so that the standard-cell
area over the core less the SRAM footprints is 52% at the final routed
stage. ``flow/eet_plane/outline.tcl`` takes the synthesized cell area with
scan flops, multiplies it by the growth from synthesis to routing (1.11,
measured on the routed partition at commit c696f32: 264,099 to 293,537 um2),
and solves the core height for 52%, rounded to the nearest whole row of
3.78 um. One row more or less moves the routed utilization by about 0.85
points, so the nearest row keeps it within half a row of 52%. The width is
set by the three SRAMs (3 x 784.48 um) and the gaps beside them. At 64
templates this gives a core of 112 rows and a die of 2,403.36 by 430.92 um
(114 rows, 1,035,656 um2).

Only the partition's origin in the top must lie on the 15.12 um grid, the
least common multiple of the 3.78 um rows and the 1.68 um reserved-track
period. Its height needs to be whole rows only, because its reserved tracks
count from its own origin.

===========================  ==========  ==================  ==================
Level                        Estimate    Synthesis           Routed
===========================  ==========  ==================  ==================
``eet_plane``, cells each    15,000      15,573              19,027
``eet_plane``, utilization   52%         45% (with scan)     52.4%
``tumut_eet``, own cells     12,000      2,952               4,388
block, placed cells          72,000      65,244              80,496
===========================  ==========  ==================  ==================

The routed figures are those of the release runs recorded in
``runs/signoff.csv`` and ``runs/release.rst``. The top's own logic is a
quarter of its estimate: the stream FIFO, unpacker, decoder, timer,
trapping and framer need no more, and nothing was added to reach a size.

The top's outline follows from the partitions. A 302.40 um west column,
the 2,403.36 um partition and a 318.24 um east column give 3,024 um, and
four partitions at a pitch of 453.60 um with margins give 1,890 um, exactly
1.6 to 1. The derivation is in *Tumut-EET top-level floorplan*.

Channels
~~~~~~~~

The partition pitch is the next multiple of 15.12 um above the partition's
height plus one period of channel: 30 periods, 453.60 um. The partitions
stand at y = 45.36 (k), 498.96 (y), 952.56 (m) and 1,406.16 um (c), so each
channel is 453.60 - 430.92 = 22.68 um wide, inside the limit of 40 um. The
channels carry the trapping configuration, the core reset, scan control,
the scan chains and the clock trunk to the east column, which runs through
the channel between ``u_plane_y`` and ``u_plane_m`` at the die's middle.

IR drop
~~~~~~~

The drops of the two levels add, so the 3% per rail is shared as 1.0% at the
top and 2.0% in the partition, 10.8 mV and 21.6 mV at 1.08 V. The partition
gets the larger share, because its current passes through narrow Metal4
straps and Metal5 straps of at most 1.0 um, while the top's passes through
the thick TopMetal2.

Clock insertion
~~~~~~~~~~~~~~~

The top's tree runs from the west edge to four partition pins up to about
1,000 um away and to the east column, about 2,800 um away. The partition
tree spans a 2,440 um band and passes through the clock gates. The split of
1.8 ns and 2.8 ns gives 4.6 ns and leaves 0.5 ns of the 5.1 ns limit as
margin for OCV and the routed result.

Port budgets
~~~~~~~~~~~~

Counted from the mean clock arrival at the port registers, the output paths
keep 8.695 - 3.5 - 0.261 = 4.934 ns of the core period for clock to output,
the route to the pin and the register's skew from the mean. The stream
inputs and ``s_axis_tready`` keep 7.518 - 3.4 - 0.226 = 3.892 ns. These
figures do not depend on the insertion delay, which cancels.

Latency
~~~~~~~

Of the thirteen register stages from e to e+12, the top holds four (e and
e+10 to e+12) and the partition nine (e+1 to e+9, with the window's wait of
two pairs), so D = 12 cycles of the 16 allowed beyond four line periods. The four spare cycles cover one flight
register on each of the partition's input and output paths with two left
over.

Throughput
~~~~~~~~~~

A letter page at 1200 dpi is 10,200 by 13,200 pixels. At W = 10,200 the
shortest legal period is P = 5,116, and 13,200 lines take
13,200 × 5,116 × 8.695 ns = 0.587 s, about 0.59 s, plus 0.22 ms of drain,
against the 1 s per page that 60 pages per minute allow. During a slot the
unpacker takes one beat every four core cycles, 28.75 million beats per
second, against the 133 million that the stream port can accept.

RTL freeze
----------

The RTL is frozen at commit 22e28af, the RTL on which both levels passed
their whole sign-off (the partition at commit c696f32, the top at commit
c009d98), and again with the release bars on the 114-row partition (commit
6bc296e). From here on an RTL change needs a reason from a report, a review
or a failing test, and is made as an ECO: the frozen RTL and scripts stay as
they are, and the change is a patch in ``eco/`` with its own sign-off
configuration.

Release 1.1
~~~~~~~~~~~

Release 1.1 is the first such change. A reserved configuration word that is
not zero sets ``status_config_error`` (*Tumut-EET interface*, "Stream
beats"). The RTL change is ``eco/rtl.patch`` in the packet decoder, and the
layout change is an ECO on the routed release 1.0 top, described in the ECO
notes (``eco/README.rst``) and signed off by ``signoff/tumut_eet_eco.toml``
with the same limits, a frozen table against the release 1.0 top and its
own goals: at most 45 cells added, no start cell moved and the clock tree
unchanged. The partitions are those of release 1.0.

Release 1.2: spare cells
------------------------

Release 1.2 puts spare cells into both levels, so that the next change can
be made in the metal layers alone. It changes no function: the release 1.0
RTL, the release 1.1 patch and the ports stay as they are. The partition is
laid out again in its release 1.0 outline, ports and pins
(``signoff/eet_plane_r12.toml``), and the top is a change on the routed
release 1.1 top (``signoff/tumut_eet_r12.toml``) that adds the spares with
every start cell left in place.

Spare cells
~~~~~~~~~~~

Spares come in clusters. A cluster holds the cells that a small fix takes:
release 1.1's patch needed 12 cells of address decode, 10 of zero test, one
gate into a register's next state and two fanout buffers, and a fix in the
partition is most likely a matcher term, a pulse-table bit or a line-store
control bit, each a few gates in front of a register.

==========  ====================  ==========================================
Role        Cell                  Serves
==========  ====================  ==========================================
inv_1       ``sg13g2_inv_1``      inversion on a short net
inv_2       ``sg13g2_inv_2``      inversion driving a longer net or fanout
buf_1       ``sg13g2_buf_1``      splitting a net that a fix loads
buf_2       ``sg13g2_buf_2``      driving a spare wire of 100 um and more
nand2       ``sg13g2_nand2_1``    decode and zero tests
nor2        ``sg13g2_nor2_1``     decode and zero tests
a21oi       ``sg13g2_a21oi_1``    a term into a next state (AND-OR-invert)
o21ai       ``sg13g2_o21ai_1``    a term into a next state (OR-AND-invert)
xnor2       ``sg13g2_xnor2_1``    a compare bit of a matcher term
mux2        ``sg13g2_mux2_1``     a select or a hold in front of a register
flop        ``sg13g2_sdfrbpq_1``  a new state bit, the scan flop the design
                                  uses
clock_gate  ``sg13g2_slgcp_1``    holds the flop's clock off until a fix
                                  needs it (partition only)
tiehi       ``sg13g2_tiehi``      ties the flop's reset and seven inputs
                                  high
tielo_0     ``sg13g2_tielo``      ties the flop's D and seven inputs low
tielo_1     ``sg13g2_tielo``      ties the rest low, with the gate's GATE
                                  and, off a chain, the flop's SCD and SCE
==========  ====================  ==========================================

A partition cluster covers 210.5 um2 and a top cluster, without the gate,
179.6 um2. Every input is tied through the cluster's own
tie cells, each within the kit's fanout limit of 8, on wires of a few
microns in the lowest metals, and every output is left open. The logic
cells, ties and clock gate are kept from optimization (``dont_touch``). The
flop is left free, because the tree builder must take it as a sink. Spares
are ordinary cells for the padding rule.

A spare flop's reset is tied inactive and its D tied low. Where it stands
differs by level, because the power budgets differ:

* In the partition the flop's clock comes through its own clock gate
  (``clock_gate``), whose GATE is tied low and whose test enable is
  ``scan_en``, like every clock gate of the design. On a running clock the
  35 spare flops would cost 0.21 mW, 2% of the partition's power, on top of
  the tree that serves them, and the partition's power goal leaves no room
  for that. The timing tools take a flop behind a gate held off as
  unclocked, in shift mode too, so on a chain it would leave the next
  register's scan data unconstrained. The partition's spare flops are
  therefore off the chains, with SCD and SCE tied low as well.
* At the top the ten spare flops run on their clocks (0.05 mW), and each is
  on a scan chain ahead of the nearest register of its clock, with its scan
  data from the chain and the chain's scan enable. Only D is tied.

A fix that uses a spare flop on a chain connects D and Q and leaves the chain
as it is, so full scan and the chain trace survive. A fix that uses a
partition spare flop ties the gate's GATE high through the cluster's
``tiehi``, connects D and Q, and links the flop into the nearest chain: it
cuts the scan data net of a register nearby, takes that net on its SCD and
drives the register's SCD from its Q, with SCE on that register's scan
enable. All of this is metal. A fix that leaves the chain out breaks full
scan for that flop, and the scan hand-off must then list it.

Reach
~~~~~

Every register has a complete cluster on its own clock within 150 um in the
partition and 300 um at the top, measured x plus y between cell centres, as
a metal-only wire runs. A wire of that length in Metal2 to Metal4 adds about
0.1 ns at the slow corner, which the setup margin below covers.

In the partition the clusters stand on a fixed grid over the logic band
under the SRAMs (about 2,394 by 228 um, where every register lies): rows at
y = 40, 116 and 192 um, 220 um apart along a row and staggered by half that
between rows. Every point of the band then lies within 128 um of a
cluster's centre, and every cell of a cluster within 16 um of it, so the
reach holds wherever placement puts the registers. The grid takes 35
clusters. They are placed after global placement, and the other cells are
placed again around them. On the release 1.2 layout the worst register is
133.3 um from a spare of each kind.

At the top, the registers of each clock are covered within 260 um, from the
strips beside the partitions: ``clk_core`` needs seven clusters and
``clk_stream`` three, beside the stream FIFO. Each spare flop is put on the
chain of its clock ahead of the nearest register of that clock.

The count follows from the reach, not from the aim of 1% of the
standard-cell area: the partition's 35 clusters are 2.5% of its cell area,
the top's ten 2.4% of its own.

Spare clocks
~~~~~~~~~~~~

In the partition, the tree builder takes each spare flop as a sink on the
ungated ``clk_core`` and balances it with the registers around it. Once
the tree is built, the flop's clock gate is put between the flop and its
leaf, in the flop's place, so the leaf keeps its load and the flop's clock
arrives one gate delay after the leaf's registers once a fix turns the gate
on. Spare clock gates as sinks of their own cost 0.35 mW of clock power,
because the tree builder gave each a leaf, and hanging them on free places
of the built tree found none near in some trees.

At the top, where the tree is not built again, a spare flop hangs on the
nearest ungated leaf of its clock with a free place under the fanout limit,
within 120 um. Failing that, it gets a new leaf buffer (``sg13g2_buf_4``,
named ``spare_cNN_clock_buffer``) beside its cluster, driven from the input
net of the nearest leaf buffer while that net keeps two free places, and
failing that it takes the nearest free leaf at any distance. The stream
tree has one net over all its leaves, and two new buffers on it took its 25
registers 0.21 ns later, so the stream flops take free leaves 147 to 427 um
away. The skew of the spare flops is reported, not balanced, and so is the
move of the registers already on the tree (at most 66 ps).

The partition's tree aims at a register clock slew of 0.10 ns at the slow
corner (``CTS_MAX_SLEW``), where the tree builder's own aim was 0.084 ns.
Sign-off allows 150 ps at the typical corner. The looser aim took 26 cells
and 0.11 mW out of the tree.

Area
~~~~

The partition's utilization rule (52% to the nearest whole row of the 112
core rows) holds for a routed standard-cell area of 290,450 to 295,150 um2.
Release 1.0 routed 295,061 um2, and the spares count like any cell, so they
are paid for by recovered area. The routed trial without spares must land
at most 295,150 - 7,366 = 287,784 um2 and at least 283,084 um2, for the 35
clusters planned.

Where the area went from synthesis to routing, and what was recovered, is
in the run record *Release 1.2: spare cells*. The layout adds the
scan flops (32,300 um2), repair buffers for slew, load and the fanout limit
of 8 (about 18,000 um2, 375 of them for ``scan_en`` and 202 for the reset),
the clock tree (7,400 um2), a tie cell on the reset pin of each of the
1,002 flops without reset (5,800 um2) and hold buffers (2,200 um2). None of
these could be shared away: tie cells grouped onto shared nets were split
again by the repair, which keeps the tie nets of reset pins short against
crosstalk. The recovery is in the logic itself. Synthesis at high effort
maps the same RTL into 101,380 um2 of logic against 109,804, with fewer
buffers behind it, and the trial routed at 285,276 um2, 9,785 um2 below
release 1.0. With the spares' 7,366 um2 the release 1.2 partition routes at
292,808 um2, 52.1%.

Margins
~~~~~~~

Release 1.2 keeps 0.30 ns of setup slack at the slow corner in the partition
and in flat timing, for a later fix through long spare wires, where release
1.0 closed at 0 with about 0.6 ns to spare. The partition's repairs aim at
0.30 ns after the tree and at 0.25 ns on the extracted routed wires, which
the flow reads about 0.1 ns pessimistic against sign-off. Power may rise by
2% over release 1.1 at each level (10.81 mW partition, 46.86 mW top).
Hold stays at or above zero at both corners.

Release 1.3: isolated dots
--------------------------

Release 1.3 adds one behaviour to the partition's pulse generator, the
``ISOLATED_DOT`` bit of ``NO_MATCH_CODE`` (*Tumut-EET interface*, "Isolated
dots"), and makes it in the metal layers alone on the routed release 1.2
partition. Every cell, fill included, stays where release 1.2 put it, so a
chip built on release 1.2's base masks takes release 1.3 with new masks for
the changed layers only. The four partitions are one hardened block and all
take it. The top's own layout is release 1.2's as released; it takes the
release 1.3 partition's views and GDS.

The change
~~~~~~~~~~

The rule sits in front of bit 4 of each pixel's code register
(``code[4]`` and ``code[12]``): the register's old next state is ORed with
an isolated-dot term formed from the registered density
(``density_read``), the registered center (``center_read``) and the new
enable. The enable is a new register, written with ``NO_MATCH_CODE`` and
reset to 0. Everything the term reads is already a register one cycle
ahead of the code register, so the rule adds no cycle and the summary is
untouched. The RTL is release 1.2's with one more patch
(``eco/release_1.3/rtl.patch``).

On spares the term is, for each pixel, density = 1 decoded beside the
density registers (an OR-AND-invert or NOR2 for two bits, a MUX2 that
clears it with the third, a NAND2 with the lowest bit) and driven across
the partition by a spare BUF2, then, beside the code register, a MUX2 that
gates it with the center, an inverter on the old next state and an
OR-AND-invert that forms the new one with the inverted enable. The enable
is a partition spare flop on its own spare clock gate, whose GATE moves
from its tie to ``NO_MATCH_CODE``'s write enable; its D comes from the
input register ``word_in[16]`` and its reset from the partition reset's
tree. It is linked into the nearest chain, ahead of
``no_match_code[3]``, so full scan holds and that chain gains one flop.
Sixteen spares and one spare clock gate take the change, each chosen
nearest to the registers it serves; no net that the change loads exceeds
the fanout limit of 8, so no spare buffer splits one. Sign-off's
equivalence check proves the result against the synthesized patched RTL.

Layers
~~~~~~

The change may touch Via1, Metal2, Via2, Metal3, Via3 and Metal4. Metal1
(the cells' own and the finest mask), Via4, Metal5, TopVia1, TopMetal1 and
the base layers stay as released, and with them the reserved Metal5
tracks, the Metal5 and TopMetal1 power straps and the clock trunks on
Metal5. The release 1.2 partition has no Metal1 wire or patch (Metal1
appears only as the bottom of Via1), so no wire on Metal1 has to be cut.
A new Via1 lands inside its cell's Metal1 pin, so the Metal1 mask does not
change; the frozen check takes each new Via1's enclosure as a Metal1 change
all the same, so its layers list holds the layers above Metal4 and the GDS
comparison holds Metal1.

Only the changed nets are routed. A net that the change creates, or that
loses a pin (a tie net, a code register's old next state, the chain net
that the flop cuts), is routed again whole on Metal2 to Metal4. A start
net that only gains a load keeps its wires and gets a branch from its
nearest pin to the new load, so that wires it has on Metal5 stay as they
are. The count before the run is 44 nets: 16 new nets, 14 start nets that
gain a branch, 11 tie nets and 3 start nets that lose a pin. The partition's
sign-off goals hold cells added, removed, resized and moved at 0 and nets
rerouted at 44. The top's routed DEF is release 1.2's file, held by its
SHA-256 (the start check), so the top's sign-off has no frozen check: a
comparison of a layout with itself can not fail.

Antennas are repaired by layer changes alone, since a diode is a new cell,
and the antenna check runs on the spliced layout. Timing is repaired with
spare cells only where the changed paths need it.

Margins
~~~~~~~

Power may rise by 1% over release 1.2 at each level (11.05 mW partition,
47.98 mW top). Setup keeps 0.30 ns at the slow corner in the partition and
in flat timing, and hold stays at or above zero at both corners.

Release 1.4: the 135 MHz grade
------------------------------

Release 1.4 is a faster grade of the same block for a 70-page-per-minute
engine of the same family. Its core clock runs at 135 MHz (7.407 ns), which
keeps release 1.3's margin over the page rate: a letter page at 1200 dpi
takes 13,200 x 5,116 x 7.407 ns = 0.50 s against the 0.857 s that 70 pages
a minute allow. The function is release 1.3's, and so are the outlines,
ports, pins, pin order, reserved tracks and the latency in core cycles
(four line periods and 12 cycles), because the engine's beam timing is
programmed in cycles. Both levels are laid out again from the release 1.4
RTL where needed; the top's own layout is release 1.3's (release 1.2's
file, byte for byte), which meets the grade with the new partition. The
115 MHz grade stays release 1.3 and stays buildable (``make signoff-1.3``).

Clocks and constraints
~~~~~~~~~~~~~~~~~~~~~~

===============  ==========  ========================  ========================================
Clock            Period      Uncertainty (ns)          Constraints
===============  ==========  ========================  ========================================
``clk_core``     7.407 ns    setup 0.261, hold 0.05    ``constraints/eet_plane/func_135.sdc``,
                                                       ``constraints/tumut_eet/func_135.sdc``
``clk_stream``   7.518 ns    setup 0.226, hold 0.05    ``constraints/tumut_eet/func_135.sdc``
shift mode       40 ns       setup 1.2, hold 0.05      release 1.0's ``shift.sdc`` files
===============  ==========  ========================  ========================================

The setup uncertainty stays at the locked 0.261 ns rather than 3% of the
shorter period (0.222 ns), and the derates stay at 5%. The 115 MHz files of
releases 1.0 to 1.3 are unchanged. The crossings between the clocks and the
reset inputs are bounded at 7.4 ns, below the faster clock's period: at 135
MHz the core's read pointer can advance every cycle, and a bound of a whole
period would let two successive Gray codes of a FIFO pointer be in flight at
once. The stream inputs keep 3.4 ns outside and the modulator outputs 3.5
ns, which leaves 7.407 - 3.5 - 0.261 = 3.646 ns inside the block. The
partition's port budgets stay 4.0 ns in and out, which leaves it 3.146 ns.

Line-store schedule
~~~~~~~~~~~~~~~~~~~

The kit's Liberty gives the SRAM's clock-to-output at the slow corner as
6.31 to 6.56 ns over the input slews, up to 6.9 ns with the 5% late derate.
One 7.407 ns cycle less the uncertainty leaves 7.146 ns, so the read data
can't be captured on the next edge. Release 1.4 keeps one read and one
write-back every four cycles and moves the read a cycle earlier, so that
its data has two cycles and reaches the window at the same cycle as before.

=========================  ============================================
Edge at the end of         Line store
=========================  ============================================
pair 0 of group g          SRAM reads group g + 1
pair 1                     no access
pair 2                     read data captured at the SRAM pins
pair 3                     captured word staged; SRAM writes group g - 1
=========================  ============================================

The read is requested in the cycle before its edge: in pair 3 of the group
before, and for group 1 of a line in the last cycle ahead of the line, which
the partition's unregistered ``pixel_line_start`` and ``pixel_page_start``
announce (their registered copies start the line a cycle later). Group 0 is
still read after the previous line's last write-back, and its data is
captured two edges later as well. The kit's SRAM model keeps ``A_DOUT``
while the SRAM is not accessed, and a write, with ``A_REN`` low, leaves it
unchanged too; the schedule relies only on the first, since nothing
accesses the SRAM between a read and its capture. The RTL is release 1.3's
with one more patch (``eco/release_1.4/rtl.patch``), which adds three
registers (the read-issued stage of each bank's capture enable). Every
output is release 1.3's in every core cycle, in every run of both benches
at both clocks (``make compare-r14-outputs``).

The partition's functional SDC gives every path through the SRAMs'
``A_DOUT`` a multicycle of 2 for setup and 1 for hold. The shift mode, at
40 ns, needs none. The top's SDC can't name the partitions' insides, so
flat timing reads a flat-only file, ``constraints/tumut_eet/flat_func_135.sdc``:
the grade's top SDC with the same exception on the four partitions'
SRAMs. The top's sign-off does not read it. The exception rests on a
checker bound beside the benches (``tb/line_store_schedule.sv``), which
fails a run when a bank captures without a read exactly two edges before,
when a read is not captured two edges later, or when a bank is accessed at
the edge between a read and its capture. It runs in both benches at both
clocks (``make test-r14-bench``) and fails on copies that capture one edge
early, capture one edge late, or move the write-back between a read and its
capture (``make test-r14-faults``).

Margins and area
~~~~~~~~~~~~~~~~

The margin comes from the line store's second cycle and from repair at the
right stage. The SRAM read path, release 1.3's worst at +1.078 ns of 8.695
ns, would read about -0.2 ns in one 7.407 ns cycle; with two it leaves the
list of worst paths. The worst path is now the matcher's first stage, from
the window registers through the comparisons to a template's count, which
routes at +0.325 ns before the repair on the routed wires and +0.575 ns
after it, with one cell resized. The matcher is not restructured, so no
register per template is added. The partition's repair after the tree keeps
0.1 ns of setup margin and global routing repairs nothing, because global
routing's estimates are pessimistic here: at release 1.2's 0.3 ns the first
trial upsized 825 cells at global routing and routed with 1.13 ns to spare
and 3,000 um2 over the trial's area. The repair on the routed, extracted
wires keeps 0.40 ns.

===================================  ===========  ===========
Figure                               115 MHz      135 MHz
                                     (1.3)        (1.4)
===================================  ===========  ===========
partition setup, slow corner         +1.078 ns    +0.673 ns
partition hold                       +0.064 ns    +0.075 ns
top setup, slow corner               +1.645 ns    +1.180 ns
flat setup, slow corner              +1.078 ns    +0.672 ns
flat hold                            +0.032 ns    +0.034 ns
partition power                      10.95 mW     13.04 mW
top power                            47.52 mW     56.49 mW
partition routed cells               293,517 um2  293,042 um2
===================================  ===========  ===========

Power is the sign-off's typical-corner figure on the bench workload at each
grade's period, an estimate without glitch power. Its goal at 135 MHz is
release 1.3's scaled by the clock (8.695 / 7.407) plus 3%: 13.23 mW for the
partition and 57.46 mW for the top. The routed partition without spares
takes 284,414 um2, so the 35 spare clusters (7,366 um2) fit the 52% window,
and the partition with them routes at 52.0%.

Release 2.0: the wide-format derivative
---------------------------------------

Release 2.0 is a derivative of the block for wide-format engines, which
print SRA3 and 13 in media and need lines of up to 16,376 pixels (13.65 in
at 1200 dpi). The base product prints lines of up to 10,240 pixels
(8.53 in). The derivative has release 1.4's function and line-store
schedule at the product's 115 MHz clock. Each partition holds its line store
in two 1024x64 SRAMs in place of three 512x64 ones, and both levels are laid
out in new outlines. The ports, the register map, the isolated-dot and
reserved-word rules, the throughput of two pixels per plane per core cycle
and the latency of four line periods and 12 core cycles, for every pixel at
every W, are those of the product. The RTL is release 1.4's with the patches
in ``eco/release_2.0``: ``rtl.patch`` for the line store and the width check,
and ``model.patch`` for the reference model.

Line widths
~~~~~~~~~~~

``LINE_WIDTH`` keeps its 14-bit field. A legal W is a multiple of 8 from 8
to 16,376, and P must be at least W/2 + 16, which is 8,204 cycles at
W = 16,376. H must be at least 1, as before. A full packet that leaves W
above 16,376, not a multiple of 8, or 0 leaves the configuration invalid and
sets ``status_config_error``. Note that 16,384 written to the register is 0
in the field (0x4000 truncated to 14 bits), so it is illegal as well. What
the registers do at the edge widths is given in *Tumut-EET interface*,
"Line width in release 2.0".

An SRA3 page at 1200 dpi is 15,118 by 21,260 pixels. You send it at
W = 15,120, the next multiple of 8, whose shortest period is
P = 15,120/2 + 16 = 7,576 cycles. The page then takes
21,260 × 7,576 × 8.695 ns = 1.40 s, about 42 pages per minute.

Line store
~~~~~~~~~~

A word of the line store is one column group of eight pixels over the eight
stored lines, 64 bits, and group g is word g. The store holds 2,047 words,
the 2,047 groups of a 16,376-pixel line, in two ``eet_sram_1024x64``
wrappers over the kit's ``RM_IHPSG13_1P_1024x64_c2_bm_bist``. Bit 10 of the
group selects the bank and bits 9:0 the address:

================  ====  ==============================  ============
Groups (words)    Bank  Instance                        Address
================  ====  ==============================  ============
0 to 1,023        0     ``u_line_store.g_bank[0]``      0 to 1,023
1,024 to 2,046    1     ``u_line_store.g_bank[1]``      0 to 1,022
================  ====  ==============================  ============

Address 1,023 of bank 1 is never used. The wrapper ties the macro's BIST
port off and ``A_DLY`` high. The product's store holds 1,280 words in three
512x64 SRAMs.

Line-store schedule
~~~~~~~~~~~~~~~~~~~

The kit's Liberty gives the 1024x64's clock-to-output at the slow corner as
7.16 to 7.58 ns over the input slews, 7.52 to 7.96 ns with the 5% late
derate. An 8.695 ns cycle less the 0.261 ns setup uncertainty then leaves
0.47 to 0.91 ns for the wire, the capture register's setup, the clock skew
and the 0.30 ns of setup slack kept for spare fixes, which is too little for
a capture on the next edge. The derivative therefore keeps release 1.4's
schedule, with one read-modify-write every four cycles:

=========================  =================================================
Edge at the end of         Line store
=========================  =================================================
pair 0 of group g          the bank of group g + 1 reads it
pair 1                     no access
pair 2                     read data captured at the SRAM pins
pair 3                     captured word staged; the bank of group g - 1
                           writes it back
=========================  =================================================

As in release 1.4, group 0 of a line is read ahead after the previous line,
and group 1 at the edge that ends the line's first cycle, requested from the
partition's unregistered line and page start inputs. The read of group
g + 1 inside the line is requested in pair 3 of group g - 1, and only while
(g - 1) + 2 is below the line's group count. That sum is 12 bits wide. At
W = 16,376 the line has 2,047 groups, and in its last group an 11-bit sum
of 2,046 + 2 would wrap to 0, so the store would read word 0 once more, an
access that the schedule does not have. The product's lines of at most
1,280 groups never reach the wrap.

The kit's model of the 1024x64 keeps ``A_DOUT`` while the SRAM is not
accessed, and a write (``A_REN`` low) leaves it unchanged too, as the
512x64's model does. The schedule relies only on the first, since nothing
accesses a bank between a read and its capture.

Clocks and constraints
~~~~~~~~~~~~~~~~~~~~~~

===============  ==========  ========================  ==============================================
Clock            Period      Uncertainty (ns)          Constraints
===============  ==========  ========================  ==============================================
``clk_core``     8.695 ns    setup 0.261, hold 0.05    ``constraints/eet_plane/func_wide.sdc``,
                                                       ``constraints/tumut_eet/func.sdc``
``clk_stream``   7.518 ns    setup 0.226, hold 0.05    ``constraints/tumut_eet/func.sdc``
shift mode       40 ns       setup 1.2, hold 0.05      release 1.0's ``shift.sdc`` files
===============  ==========  ========================  ==============================================

The top's functional SDC is the base product's file, unchanged. The stream
clock is asynchronous to the core clock, the crossings and the reset inputs
are bounded at 7.5 ns, the stream inputs keep 3.4 ns outside and the
modulator outputs 3.5 ns, which leaves 8.695 - 3.5 - 0.261 = 4.934 ns inside
the block. Both clocks run at 25 MHz in the shift mode. The partition's port
budgets stay 4.0 ns in and out.

The partition's functional SDC is the product's with release 1.4's
exception on the two 1024x64s: every path through ``A_DOUT`` has a
multicycle of 2 for setup and 1 for hold. Flat timing reads the flat-only
file ``constraints/tumut_eet/flat_func_wide.sdc``, which is the top's SDC
with the same exception on the SRAMs of the four partitions. The top's
sign-off does not read it.

The exception holds only while the schedule is kept and every path through
``A_DOUT`` ends at a capture register of its own bank, and two checks prove
these. The line store checker (``tb/line_store_schedule.sv``), bound beside
the benches, fails a run on release 1.4's rules: a capture without a read
two edges before, a read not captured, or an access between a read and its
capture. For the derivative it also fails any access that names a word
other than the one the schedule expects. The endpoint check (``make
check-dout-endpoints-wide``) walks from every ``A_DOUT`` bit of the routed
partition, alone and in the flat top, and fails unless every endpoint is
pin D of a capture register of the SRAM's own bank (*SRAM read data
endpoints*).

Outline
~~~~~~~

The partition keeps the released width of 2,403.36 um (core 2,393.76 um),
so its pin columns stand on the same edges and the top's columns keep their
roles. Its height follows the product's rule: the standard cells take 52% of
the core less the SRAMs at the routed stage, in whole 3.78 um rows.
``flow/eet_plane_wide/outline.tcl`` (``make outline-plane-wide``) derives it
from the synthesized netlist and writes ``flow/eet_plane_wide/outline.mk``:

1. The synthesized standard cells, with scan flops in place of the plain
   ones, cover 250,768 um2.
2. Release 1.4 grew from 254,025 um2 synthesized to 293,042 um2 routed,
   spares included, a factor of 1.154, so the routed cells come to about
   289,300 um2.
3. At 52% they need 556,300 um2 of core. The two SRAMs, 784.48 by 336.46 um
   each, add 527,892 um2, for a core of about 1,084,200 um2.
4. Over the core width that is 452.9 um, or 119.8 rows, so the core has
   120 rows (453.60 um), 51.9% once routed.
5. With one row above and one below the core, the die is 2,403.36 by
   461.16 um (122 rows), 1,108,333 um2, against the locked limit of
   1,126,600 um2.

The SRAMs stand in R0 against the north edge of the core, at y = 119.28 um
on the 1.68 um period of the reserved tracks, with their pins facing the
logic below them. The pins are on the west and east edges in the released
order, on Metal3, five tracks (2.10 um) apart where the product has six, so
that the 52 west pins fit the band under the SRAMs. Both columns are
centred on that band. ``clk_core`` is on Metal5 on the west edge, in a free
band clear of the partition's Metal5 straps, which keep bands 3 and 18 of
every 30 as in the product, and the reserved tracks are kept as before.

The top's outline follows from the partition's abstract.
``flow/tumut_eet_wide/outline.tcl`` (``make outline-top-wide``) writes
``flow/tumut_eet_wide/outline.mk``:

1. The partitions are stacked c, m, y, k from north to south at a pitch of
   33 periods of 15.12 um, 498.96 um. The channels are 498.96 - 461.16 =
   37.80 um, within the limit of 40 um. The same pitch also holds a
   partition of 123 to 126 rows.
2. The stack takes three pitches and the partition's 31 periods (461.16 um
   rounded up), and the south and north margins take three periods each, so
   the die is 3 × 33 + 31 + 6 = 136 periods, 2,056.32 um high. The stack is
   centred on the period grid, so the south margin is 45.36 um and the north
   margin 52.92 um.
3. The width is the smallest on the 0.48 um site grid with a ratio of at
   least 1.55 that holds the 302.40 um west column, the partition and an
   east column at least as wide as the product's 318.24 um. With
   1.55 × 2,056.32 = 3,187.30 um this is 3,187.68 um, a ratio of 1.550, and
   the east column is 481.92 um.
4. The die is 6,554,890 um2, against the locked limit of 6,680,000 um2 and
   a ratio of 1.55 to 1.65.

The partitions stand at x = 302.40 um and y = 45.36 (k), 544.32 (y),
1,043.28 (m) and 1,542.24 um (c). The top's Metal5 straps repeat every 33
bands (55.44 um), which divides the pitch of 297 bands, so every channel
holds the same bands. ``VDD`` takes band 9 and ``VSS`` band 13. The script
takes the first pair, from the third band of a channel on, whose offset from
the core's lower edge keeps both straps within one period, because the
grid generator moves a pair that would cross into the next period off the
band grid. The product's top has a period of 30 bands.

Floorplan
~~~~~~~~~

The two SRAMs take 1,569 um of the core's width and 336.46 um of its
height. The band under each one holds only about 51,000 um2 of cells,
against about 190,000 um2 in the full-height region beside them, so most of
the logic cannot stand in one long band as in the product. Two floorplans
are judged at placement and global routing:

* corners: bank 0 in the north-west corner and bank 1 in the north-east,
  with the full-height region between them,
* west: both SRAMs from the west edge, 10 um apart, with a full-height block
  east of them.

The units' registers are steered by placement regions, each a box inside
its unit's zone, sized to hold the unit's registers at 45%
(``flow/eet_plane_wide/macros.tcl``). The placer closes a region to every
other cell, so the box leaves the rest of the zone to the logic between the
registers, and the regions are removed after the first global placement
(``flow/eet_plane_wide/spares_place.tcl``). The repairs and the detailed
placement then use every row. In the corners floorplan the band under bank
0 takes the input and configuration registers, the line store's control and
bank 0's capture registers. The band under bank 1 takes bank 1's capture
registers, the pulse generator's read and code registers, a quarter of the
pulse table and the output registers, and the middle region the window, the
matcher and the rest of the pulse table. In the west floorplan the band
takes the input, configuration, line store and window registers, and the
east block the matcher, the pulse generator and the output registers.

``make judge-candidate-wide-corners`` and ``judge-candidate-wide-west``
record each candidate at placement and after global routing. With the
release flow of adafa73:

==========  ======================  ======================  ==============  ===========  ===================
Candidate   Worst register path,    Worst register path,    Global-route    Wire length  Matcher density,
            placement (slow)        global routing (slow)   overflow        (um)         mean / peak in
                                                                                         40 um bins, routed
==========  ======================  ======================  ==============  ===========  ===================
corners     +1.314 ns               +0.822 ns               89 tracks       1,668,911    0.52 / 0.81
west        +0.823 ns               +1.718 ns               2 tracks        1,538,381    0.57 / 0.83
==========  ======================  ======================  ==============  ===========  ===================

In the corners floorplan the band signals into the matcher all turn north
where the band under bank 0 meets the middle region, and global routing
overflows there (123% of the tracks at x = 763 um); its worst path, from
the window into the matcher, loses half a nanosecond after the tree. The
west floorplan keeps the matcher and the pulse table in one block, needs 8%
less wire and routes almost without overflow, at a slightly higher density
over the matcher. The run record (``runs/release_2.0.rst``) has the
details.

The release is laid out on the west floorplan (``R20_FLOORPLAN``). The
pictures of both candidates at placement are
``runs/eet_plane_wide_corners_placed.png`` and
``runs/eet_plane_wide_west_placed.png``.

Power
~~~~~

The 1024x64 takes more energy per access than the 512x64. In the kit's
typical Liberty a read takes 91.83 pJ against 68.90 pJ and a write
110.92 pJ against 80.02 pJ, 53.83 pJ more for each read-modify-write. At one
read-modify-write every four cycles at 115 MHz this is 1.548 mW per
partition. The goals add it to release 1.3's figures and keep 3% on top:

=========  ===============================================  ==========
Level      Goal                                             Limit
=========  ===============================================  ==========
partition  (10.946 + 1.548) × 1.03                          12.87 mW
top        (47.521 + 4 × 1.548) × 1.03                      55.32 mW
=========  ===============================================  ==========

Power is the sign-off's typical-corner estimate on the bench workload,
without glitch power.

Verification
~~~~~~~~~~~~

Sign-off's design check takes at most twelve runs per bench, and the top
bench has twelve. The derivative's top bench therefore folds its wide cases
into one run, ``wide``, in the slot of ``widest``, and ``widest`` keeps
running in the project's test of the locked benches (``make
test-r20-locked``). The bench patch ``eco/release_2.0/tb.patch`` widens the
benches' image buffers and fails a page wider than them, since a narrow
buffer reads white on both releases. ``wide`` must fail on release 1.4's
RTL (``make test-r20-wide-on-r14``). The faults ``tests/faults/r20_*.sh``
move the bank boundary one word, keep the limit of 10,240 pixels, narrow the
read ahead to 11 bits, capture one edge early and access a bank between a
read and its capture, and each must fail.

The schedule checker (``tb/line_store_schedule.sv``) follows each line from
the line store's own pixel inputs and holds every SRAM access to the
schedule: the edge and the word. It reads the number and depth of the banks
from the line store, so it serves release 1.4's three SRAMs and the
derivative's two. Two of the faults, the boundary one word early and the
11-bit read ahead, change no output, so only the checker sees them; the
sign-off's mutants run without it. No 14-bit width above 16,376 is a
multiple of 8, so no packet can tell the decoder's upper limit from none.

For the integrator
~~~~~~~~~~~~~~~~~~

The derivative keeps the product's clocks, modes, constraint file names,
four scan chains per partition and hand-off views per corner. It changes the
abstracts' outlines and pin positions, at both levels, and the top's Metal5
period of 33 bands. If you time the block flat, you need
``constraints/tumut_eet/flat_func_wide.sdc``. *Tumut-EET integration notes*,
section Release 2.0, gives the details.

Release 1.5: power recovery
---------------------------

Release 1.5 is release 1.3's 115 MHz product laid out again for lower power.
Its function, ports, clocks, modes, constraints, outline, pins and targets
are release 1.3's. The levels are ``eet_plane_r15`` and ``tumut_eet_r15``,
and the RTL is release 1.3's with one more patch,
``eco/release_1.5/rtl.patch``, which adds clock gates and holds the idle
SRAMs' inputs still. ``TEMPLATES`` stays 64.

Where the power is
~~~~~~~~~~~~~~~~~~

The sign-off's power check gives release 1.3 10.946 mW in each partition and
47.521 mW at the top, of which 3.737 mW is in the top's own cells. Its
instance table, summed by unit (``make power-breakdown-r13``), shows where
the partition's power goes:

=====================  ========  ===========================================
Unit                   mW        Why
=====================  ========  ===========================================
line store             4.229     three SRAMs: bank 0 ``A_CLK`` 3.20 mW; the
                                 two idle banks 0.11 mW each, because every
                                 write-back word reached their data inputs
matcher                3.303     520 registers on the ungated root clock
                                 (2.57 mW), loaded in every cycle
clock tree             2.370     584 buffers; the root tree from the west
                                 clock pin had 22 levels of buffers 160 um
                                 apart
window, pulse          0.821     registers on the root clock
generator
other                  0.223     registers, configuration, spares
=====================  ========  ===========================================

The registers on the ungated root clock (755 of them) load in every cycle,
also in line blanking and page gaps, where the window is white and the
matcher computes the same result again.

Goals
~~~~~

Both goals are 90% of release 1.3's figure, rounded down, so that meeting
one is at least 10% less:

=========  ================  ===============  ========
Level      Release 1.3       90%              Goal
=========  ================  ===============  ========
partition  10.946 mW         9.851 mW         9.85 mW
top        47.521 mW         42.769 mW        42.76 mW
=========  ================  ===============  ========

With each partition at its goal, the four take 39.40 mW, so the top's own
cells may take at most 3.36 mW, 10% less than release 1.3's 3.737 mW.
Splitting the top's goal as 4 x 9.85 mW plus 90% of 3.737 mW would give
42.79 mW, above 42.769 mW. Setup keeps +0.30 ns at the slow corner at both
levels and flat, for a later fix through a spare at the edge of its reach,
and hold is not negative at either corner.

Changes
~~~~~~~

Clock gates. Each new gate is the kit's latch-based gate behind
``eet_clock_gate``, with its test enable on ``scan_en``, so every register
shifts in ``shift``. The window, trapping and framer gates open on a register
or a decode that is high in every edge in which their registers can load a
new value. The matcher and pulse generator gates open only in an edge in
which their registers load a value other than the one they hold:

===========================  ==========  ===================================================
Gate                         Registers   Enable
===========================  ==========  ===================================================
window columns               120         a black pixel comes in, the five edges after one,
                                         and reset
matcher stage 1 (two         each pixel  the stage's next value differs from the one it
gates), 2, 3                             holds, in the edge after the stage before it
                                         loaded; stage 2 also after a write of a template
                                         enable or the tolerance
pulse generator read, code   each        the stage's next value differs from the one it
                                         holds, in the edge after the stage before it
                                         loaded or its table or ``NO_MATCH_CODE`` was
                                         written
trapping input, result       225 with    a valid pair comes in, or the input registers
framer output                the framer  hold one; the framer when a pair comes in or goes
                                         out
===========================  ==========  ===================================================

The compare of a stage is an XOR of each register's D and Q and an OR over
the stage, and it meets the stage's registered enable (set in reset) in an
AND. The stage registers have no reset, so in a four-state simulation the
compare is unknown until they have loaded. A register that is set in reset
and cleared in the first edge after it therefore holds the matcher and pulse
generator gates open in reset and in that edge. Stage 1 of each pixel has
two gates, one for templates 0 to 31 with the density and center and one
for templates 32 to 63, because one compare over all 197 registers of the
stage leaves less than the 0.30 ns setup margin at the gate's enable.
*Testbenches*, section Release 1.5, lists the gates by instance.

SRAM inputs. Each bank's address and data inputs are held at zero while
another bank is accessed (``bank_select``, updated at each access), and its
``A_WEN`` and ``A_REN`` are low outside its own access cycles. In the
kit's Liberty every ``A_DIN`` and ``A_BM`` edge costs energy whether or not
``A_MEN`` is high.

Clock tree. The partition's tree places its buffers 300 um apart (release
1.3: 160 um) and aims at a register clock slew of 0.15 ns at the slow
corner (release 1.3: 0.10 ns). Each was judged by the sign-off's power
figure of a routed experiment on release 1.5's RTL before the matcher and
pulse generator gates compared values: 160 um gave
9.022 mW against 8.885 mW, and the slew of 0.15 ns took the partition to
8.618 mW at a typical clock slew of 86.5 ps (sign-off allows 150 ps). A
slew of 0.20 ns gave 8.704 mW and buffers 450 um apart gained nothing.
The Metal4 and Metal5 trunk rule is kept. The routed clean-up moves a cell
of the next row where a trunk wire climbs past its row, which the new
gates' small trees needed.

Cell sizing was not changed beyond the flow's own repair, which sizes for
the slack margins.

Measured power
~~~~~~~~~~~~~~

The sign-off's figures, at the typical corner on the locked ``workload``
run, are in the README's table and in the run record *Release 1.5: power
recovery*, with the breakdown before and after by group, unit, clock-gate
group and SRAM pin. Note that the sign-off weighs each SRAM state of
``A_MEN``, ``A_WEN`` and ``A_REN`` by the product of the three pins'
duties. Release 1.5 drives ``A_REN`` only in read cycles, so the product
reads the read states about three quarters low, and most of the
partition's measured drop in the SRAMs rests on that weighting. The
project's own estimate weighs the states by the cycles counted in the same
run (``make power-cycles-r15``); its figures are in the run record.

Outline
~~~~~~~

The partition keeps the released width of 2,403.36 um, its pins in the
released order on the west and east edges and its clock pin on Metal5 on
the west edge. The outline script (``make outline-plane-r15``) takes the
synthesized area (266,829 um² with scan flops), release 1.5's own growth to
the routed stage (1.153, to 307,532 um²) and 52% of the core less the
three SRAMs. It gives 115 rows, over the locked die area of
1,037,100 um², so it keeps 112 core rows, release 1.3's outline of
2,403.36 x 430.92 um, where the routed partition reaches 54.6%. The
compares of the value-driven gates and the repair of their enables add the
area over release 1.3's 293,537 um². The top
keeps its released outline of 3,024 x 1,890 um, its pins and the partition
pitch of 453.60 um, with channels of 22.68 um. ``make check-pins-r15``
compares every pin of the top's abstract with release 1.3's.

For the integrator
~~~~~~~~~~~~~~~~~~

Release 1.5 drops in where release 1.3 sits: the same outline, pins,
clocks, modes and constraint files. The views are new, since both levels
are laid out again. *Tumut-EET integration notes*, section Release 1.5,
gives the details.
