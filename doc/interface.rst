Tumut-EET interface
===================

This page gives what you see at the ports of ``tumut_eet`` and of its
partition ``eet_plane``: signals, the stream and packet formats, the
configuration registers, the line cadence, status, resets and every case in
which two requests meet on one resource. A testbench can be written from it
alone. The block diagram, pipeline and floorplan are in the specification.

Top-level ports
---------------

=========================  =====  ==========  =================================================
Port                       Dir    Clock       Function
=========================  =====  ==========  =================================================
``clk_core``               in     --          core clock, 115 MHz (8.695 ns)
``clk_stream``             in     --          stream clock, 133 MHz (7.518 ns), asynchronous
``rst_core_n``             in     async       reset, active low
``rst_stream_n``           in     async       reset, active low
``s_axis_tdata[31:0]``     in     clk_stream  stream beat
``s_axis_tvalid``          in     clk_stream  beat valid
``s_axis_tlast``           in     clk_stream  last beat of a line or of a packet
``s_axis_tuser[1:0]``      in     clk_stream  beat kind, see below
``s_axis_tready``          out    clk_stream  beat accepted when high with ``s_axis_tvalid``
``beam_code_c[15:0]``      out    clk_core    cyan codes, ``[7:0]`` even pixel, ``[15:8]`` odd
``beam_code_m[15:0]``      out    clk_core    magenta codes
``beam_code_y[15:0]``      out    clk_core    yellow codes
``beam_code_k[15:0]``      out    clk_core    black codes
``beam_valid``             out    clk_core    the codes belong to a page row
``beam_line_start``        out    clk_core    first pixel pair of a row (with ``beam_valid``)
``beam_page_start``        out    clk_core    first pixel pair of a page (with ``beam_line_start``)
``status_underrun``        out    clk_core    sticky: a column group had no beat at its slot
``status_framing_error``   out    clk_core    sticky: a line or beat broke the framing
``status_config_error``    out    clk_core    sticky: a packet was cut or discarded, left illegal values or wrote a reserved word that is not zero
``status_config_valid``    out    clk_core    the configuration is complete and pages print
``status_busy``            out    clk_core    a page is in flight, from its first pair to its drain
``scan_en``                in     --          scan shift enable
``test_mode``              in     --          test mode: reset synchronizers bypassed
``scan_in[19:0]``          in     --          scan chain inputs
``scan_out[19:0]``         out    --          scan chain outputs
=========================  =====  ==========  =================================================

Every output is driven from a register. While ``beam_valid`` is low the
four code ports are zero.

Scan chains ``[4p+3:4p]`` belong to partition p (0 cyan, 1 magenta, 2 yellow,
3 black), ``[18:16]`` to the top's ``clk_core`` registers and ``[19]`` to its
``clk_stream`` registers. In the RTL the scan outputs are driven low; the
chains are stitched during layout.

Stream beats
------------

A beat with ``s_axis_tvalid`` and ``s_axis_tready`` high is written into a
16-entry asynchronous FIFO. ``s_axis_tuser`` gives its kind:

==============  =============  ===================================================
``tuser[1:0]``  Kind           Meaning
==============  =============  ===================================================
``2'b00``       page data      eight pixels of each plane
``2'b01``       page start     page data, first beat of a page
``2'b11``       packet header  first beat of a configuration packet
``2'b10``       packet data    one configuration word
==============  =============  ===================================================

A page data beat holds eight consecutive pixels of each plane: ``tdata[7:0]``
cyan, ``[15:8]`` magenta, ``[23:16]`` yellow and ``[31:24]`` black. Within
each byte the lowest bit is the leftmost pixel, and 1 is a printed (black)
pixel. A line of W pixels is W/8 beats, and ``tlast`` marks its last beat.

A beat accepted at a ``clk_stream`` edge, with nothing before it in the
FIFO, can be taken by a line slot whose first cycle begins at the third
``clk_core`` rising edge after that edge or later (the fourth where the
pointer synchronizer resolves late).

A packet is one header and N data beats. The header carries the first word
address in ``tdata[15:0]`` and N in ``tdata[31:16]``. Data beat n, counted
from 0, writes ``tdata`` to address + n, which does not wrap at 0xFFFF. The
packet is complete when ``tlast`` comes on the last data beat (n = N - 1)
and on no earlier beat. A header with N = 0 starts a cut packet,
which ends at its ``tlast``.

Reserved words (global 0x007 to 0x03F, plane offsets 0x04 to 0x1F, and any
address above 0x13F) must be written as zero. A full packet covers the
reserved words of the map, so they are part of every valid configuration.
A data word inside the packet's length whose address is reserved and whose
value is not zero is dropped and sets ``status_config_error``, in the cycle
in which a word at a legal address in its place would be written. It
changes neither the configuration's validity nor any register. A reserved
word of zero is dropped without a flag. Beats after a cut packet's length
are not words of the packet and set no flag of their own. A packet that is
discarded whole (see "Beats outside the line slots") writes nothing, so its
reserved words add nothing to the flag that the discard sets. Release 1.0
dropped every reserved word without the flag.

Configuration registers
-----------------------

All registers are 32-bit words; unused bits read as zero and are ignored on
write. There is no read port: you see the configuration only through its
effect and through ``status_config_valid``.

Global registers
~~~~~~~~~~~~~~~~

=========  ================  ======  ============  ===================================================
Address    Name              Bits    Reset         Function
=========  ================  ======  ============  ===================================================
0x000      ``LINE_WIDTH``    13:0    10240         W, pixels per line: a multiple of 8, 8 to 10,240 (16,376 in release 2.0)
0x001      ``LINE_PERIOD``   15:0    5136          P, core cycles from one line start to the next
0x002      ``PAGE_LINES``    15:0    13200         H, lines per page, 1 to 65,535
0x003      ``STATUS_CLEAR``  2:0     --            write 1 to clear: 0 underrun, 1 framing, 2 configuration error
0x004      ``TRAP_CYAN``     12:0    0             ``[3:0]`` threshold T (0 = off), ``[12:8]`` width increment
0x005      ``TRAP_MAGENTA``  12:0    0             as ``TRAP_CYAN``
0x006      ``TRAP_YELLOW``   12:0    0             as ``TRAP_CYAN``
=========  ================  ======  ============  ===================================================

Addresses 0x007 to 0x03F are reserved.

Plane registers
~~~~~~~~~~~~~~~

Each plane has a window of 64 words: cyan at 0x040, magenta at 0x080, yellow
at 0x0C0 and black at 0x100. Offsets within the window:

===========  =====================  ======  ======  ================================================
Offset       Name                   Bits    Reset   Function
===========  =====================  ======  ======  ================================================
0x00         ``TEMPLATE_ENABLE_0``  31:0    0       enable of templates 0 to 31
0x01         ``TEMPLATE_ENABLE_1``  31:0    0       enable of templates 32 to 63
0x02         ``TOLERANCE``          1:0     0       mismatching care bits a match may have
0x03         ``NO_MATCH_CODE``      16:0    0x1000  ``[7:0]`` code of a white pixel, ``[15:8]`` of a black one;
                                                    bit 16 ``ISOLATED_DOT`` (see "Isolated dots")
0x20 - 0x3F  ``PULSE_TABLE``        31:0    0       entries 4n to 4n+3 at offset 0x20+n, entry 4n+i in bits ``[8i+7:8i]``
===========  =====================  ======  ======  ================================================

Offsets 0x04 to 0x1F are reserved. Enable bits of templates at or above the
partition's ``TEMPLATES`` are ignored.

Validity
~~~~~~~~

The configuration is invalid after every reset. It becomes valid only at the
end of a complete packet that starts at address 0 with N = 320 (a full
packet), and only if the global registers then hold legal values: W a
multiple of 8 from 8 to 10,240 (16,376 in release 2.0), P at least
W/2 + 16, and H at least 1. A full packet with illegal values leaves the
configuration invalid and sets ``status_config_error``.

Once valid, a complete packet of any length keeps it valid, provided the
values are still legal after it. A complete packet that is not full, read
while the configuration is invalid, is written as usual and leaves the
configuration invalid, with no flag unless it holds a reserved word that
is not zero. Such a word sets ``status_config_error`` and leaves the
validity as it was. The configuration becomes invalid, and
``status_config_error`` is set, when:

* a packet is cut: ``tlast`` comes before data beat N - 1, or does not come
  on it;
* a packet is discarded because a page's lines were still due (the
  configuration becomes invalid once that page has drained);
* packet data beats arrive with no header before them;
* a full packet, or a complete packet read while the configuration is
  valid, leaves illegal global values.

While the configuration is invalid, page beats are discarded and no page is
printed, and a packet header is accepted at once.

Line width in release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0, the wide-format derivative, accepts W from 8 to 16,376 in steps
of 8. The field stays 14 bits wide, and P must still be at least W/2 + 16,
which is 8,204 cycles at W = 16,376. Every other register and rule is as
above. Bits above 13 are ignored on write, so a word of 16,384 (0x4000) puts
0 in the field. An illegal W in a full packet leaves the configuration
invalid and sets ``status_config_error``, and so does a later complete
packet that leaves one, as for any illegal value.

In the table, "flag" means that the configuration is left invalid and
``status_config_error`` is set. Each row is a full packet with H of at
least 1.

=========  =================  =====================  ======================================
W written  Field (13:0)       Releases 1.0 to 1.4    Release 2.0
=========  =================  =====================  ======================================
10,248     10,248 (0x2808)    flag, over 10,240      valid with P >= 5,140, else flag
16,376     16,376 (0x3FF8)    flag, over 10,240      valid with P >= 8,204, else flag
16,380     16,380 (0x3FFC)    flag                   flag, not a multiple of 8
16,384     0 (0x0000)         flag, W = 0            flag, W = 0
=========  =================  =====================  ======================================

Pixel function
--------------

Each plane is processed alone up to trapping. Pixel (x, y) is column x and
row y of the page, from 0. Pixels outside the page (x < 0, x >= W, y < 0,
y >= H) are white.

Window
~~~~~~

The window of pixel (x, y) is the 9 by 9 square of pixels (x + dx, y + dy) for
dx, dy from -4 to 4. dx grows to the right and dy downward.

Templates
~~~~~~~~~

Template t, for t from 0 to ``TEMPLATES`` - 1, has a direction i = t mod 16
and an offset c from the list (0, 2, -2, 4), indexed by t div 16. Its edge
normal (a, b) is

====  ========  ====  ========  ====  ========  ====  ========
i     (a, b)    i     (a, b)    i     (a, b)    i     (a, b)
====  ========  ====  ========  ====  ========  ====  ========
0     (5, 0)    4     (0, 5)    8     (-5, 0)   12    (0, -5)
1     (5, 2)    5     (-2, 5)   9     (-5, -2)  13    (2, -5)
2     (4, 4)    6     (-4, 4)   10    (-4, -4)  14    (4, -4)
3     (2, 5)    7     (-5, 2)   11    (-2, -5)  15    (5, -2)
====  ========  ====  ========  ====  ========  ====  ========

With s = a·dx + b·dy + c, window position (dx, dy) is a care bit of the
template when abs(s) <= 8, and its value is 1 when s > 0.

Matching and class
~~~~~~~~~~~~~~~~~~

The mismatch count of template t is the number of its care bits at which the
window differs from its value. Template t matches when it is enabled and its
count is at most ``TOLERANCE``. The winner is the matching template with the
fewest mismatches, and of those the lowest number. The winner's number is
the pixel's class (its direction i and offset give the edge's slope and
side); a pixel with no match has the class "no edge".

Code
~~~~

An 8-bit code gives the pulse of a pixel: ``[7:5]`` its start within the
pixel in eighths, ``[4:0]`` its width in sixteenths (16 and above is a full
pixel). The code of a pixel with class t and center value v is pulse table
entry 64·v + t. A pixel with no edge gets ``NO_MATCH_CODE[7:0]`` when v is 0
and ``NO_MATCH_CODE[15:8]`` when v is 1.

Isolated dots
~~~~~~~~~~~~~

Bit 16 of ``NO_MATCH_CODE``, ``ISOLATED_DOT``, resets to 0 and is written
with the rest of the word, so it takes effect between pages like every
register (see "Line cadence and latency"). ``NO_MATCH_CODE[15:0]`` work as
before whatever bit 16 holds.

With ``ISOLATED_DOT`` set, a pixel whose center value v is 1 and whose
density (see "Summary") is 1 is an isolated dot: the only set pixel of its
3x3 neighbourhood. Its code, found as above (a pulse table entry or a
``NO_MATCH_CODE`` byte, whatever its class), gets bit 4 set, so that a
width w below 16 becomes w + 16 and prints as a full pixel; a width of 16
or above is left as it is. Bits ``[7:5]`` and ``[3:0]`` of the code are
unchanged, and so is the pixel's summary. Every other pixel keeps its code.
With ``ISOLATED_DOT`` clear every code is that of release 1.2.

Examples, with ``ISOLATED_DOT`` set unless stated:

* An isolated dot whose class is template 48 (``TOLERANCE`` of 2 or more),
  with pulse table entry 64 + 48 holding 0x43 (start 2, width 3): its code
  is 0x53 (start 2, width 19).
* An isolated dot with no match, ``NO_MATCH_CODE[15:8]`` = 0x0C (width 12):
  its code is 0x1C (width 28). With the reset value 0x1000 the black code
  0x10 already has bit 4 set and stays 0x10.
* A set pixel with one set neighbour has density 2: its code is unchanged.
* A white pixel (v = 0) whose neighbourhood holds one set pixel has density
  1 but is not a dot: its code is unchanged.
* With ``ISOLATED_DOT`` clear, the isolated dot of the first example keeps
  0x43.

Both pixels of a pair are judged on their own. The rule adds no cycle:
latency, throughput and the summary are as before.

Software that wrote bit 16 of ``NO_MATCH_CODE`` as 1 under release 1.2,
where unused bits were ignored, now turns the rule on; to keep release
1.2's codes, write bit 16 as 0. Releases 1.0 to 1.2 ignore bit 16.

Summary
~~~~~~~

Each pixel also has a summary of six bits: bit 5 is set when the pixel has an
edge (a template matched), bit 4 is the center value v, and bits 3:0 hold the
density, the number of set pixels among (x + dx, y + dy) for dx, dy from -1
to 1 (0 to 9).

Trapping
~~~~~~~~

Planes are ranked by darkness: black, cyan, magenta, yellow. Black is never
changed. For cyan, magenta and yellow with threshold T and width increment
w from their ``TRAP_*`` register, the code of pixel (x, y) is widened when
all of these hold:

* T is not 0;
* the plane's own density at (x, y) is at least T;
* at least one darker plane has an edge at (x, y).

A widened code keeps bits ``[7:5]`` and gets width min(width + w, 31). The
darker planes' codes used here are their codes before trapping. Trapping
works on the codes after the isolated-dot rule: a widened isolated dot of
width w + 16 gets min(w + 16 + increment, 31), and a darker plane's code
before trapping is its code after that rule.

Line cadence and latency
------------------------

A page starts when its page start beat is at the FIFO head, no page is in
flight and the configuration is valid. Call t0 the core cycle in which the
first pixel pair of the page is read out of the FIFO. Line k of the page
starts at cycle t0 + k·P, whatever the stream does, for k from 0 to H + 3.
Lines H to H + 3 are flush lines of white and read no beats.

A line slot runs W/2 + 3 cycles. In cycle t0 + k·P + j, for j below W/2, the
pixel pair (2j, 2j+1) of line k is read; beat g of the line supplies pairs
4g to 4g + 3. The last three cycles of a slot shift white columns into the
window.

The code of pixel (x, y) is on the ``beam_code_*`` ports, with ``beam_valid``
high, in cycle t0 + (y + 4)·P + x div 2 + 12. Its latency, counted from the
cycle its pair is read out of the FIFO, is therefore exactly 4·P + 12 cycles
for every pixel, against the limit of four line periods plus 16 cycles.
``beam_line_start`` marks pair 0 of each row and ``beam_page_start`` pair 0
of row 0.

``status_busy`` rises in cycle t0 + 1, so you find t0 at the ports as the
first cycle of ``status_busy`` less one. The page has drained when the last
code of row H - 1 has left, that is 4·P + 12 + W/2 cycles after line H - 1
started. ``status_busy`` is low from cycle t0 + (H + 3)·P + W/2 + 12, which is
also the first cycle in which the next page can start or a waiting packet be
read.

Throughput is two codes per plane per cycle while a row is output. At W =
10,200 and the shortest P of 5,116 a letter page of 13,200 lines takes 0.59 s.

Stream handling
---------------

The core side looks at the beat at the FIFO head once per cycle and does one
of the following.

Page data in a line slot
~~~~~~~~~~~~~~~~~~~~~~~~

At the first cycle of the slot of beat g, a page data beat at the head is
taken: its four pixel pairs are read in the next four cycles and it leaves
the FIFO after the fourth. If ``tlast`` is set on beat g < W/8 - 1, the rest
of the line is white, without ``status_underrun``, and
``status_framing_error`` is set. If beat W/8 - 1 has no ``tlast``, the line
is cut there: the following page data beats are discarded up to and
including the next one with ``tlast``, and ``status_framing_error`` is set.

If the head is not a page data beat when the slot of beat g begins (the FIFO
is empty, the head is a page start or a packet beat, or a discard is still
running), beat g is white, no beat is taken and ``status_underrun`` is set.

Discards
~~~~~~~~

A discard removes one beat per cycle and never moves the line cadence.
A discard of page data ends with the first beat that has ``tlast``, or
before the first beat whose ``tuser`` is not ``2'b00``, so a page start or a
packet is never discarded with page data. A discard of a packet ends with
the first beat that has ``tlast``, or before the first beat that is not
packet data (``tuser`` not ``2'b10``).

When a discard of packet data, of the page data behind a discarded page
start or of the rest of a cut line, or a packet, ends before a beat of
another kind, that beat is left unhandled for one cycle. A line slot that
begins in that cycle is white, with ``status_underrun``, and a page data
beat at the head then waits for the next slot. The head is left unhandled
for the two cycles after the last beat of a complete packet, and for the
cycle after a header with ``tlast``. Other page data at the head with no
page in flight is discarded one beat at a time and loses no cycle.

Beats outside the line slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ==============================  ==========================================  ========================
Head beat           No page in flight               Page in flight, lines still due             Page draining
==================  ==============================  ==========================================  ========================
page data           discarded, framing error (1)    waits for the next line slot                discarded, framing error
page start          page starts (2)                 waits until the page has drained            waits
packet header       packet read at once             packet discarded to ``tlast`` (3)           waits
packet data         discarded to ``tlast``, (4)     discarded to ``tlast``, (4)                 discarded to ``tlast``, (4)
==================  ==============================  ==========================================  ========================

1. Page data beats that follow a page start discarded because the
   configuration was invalid are discarded without setting the flag.
2. With an invalid configuration the page start beat is discarded instead,
   and so is the page data behind it.
3. ``status_config_error`` is set, and the configuration becomes invalid once
   the page has drained. Beats of the page that arrive behind the packet are
   taken as usual, and line slots that begin while the discard runs are white
   with ``status_underrun``.
4. Packet data with no header before it: ``status_config_error`` is set and
   the configuration becomes invalid. With a page in flight the
   configuration becomes invalid once the page has drained, as in note 3.

The lines of a page are due until the slot of beat W/8 - 1 of line H - 1
begins, or until a beat with ``tlast`` ends line H - 1 early. From the next
cycle until ``status_busy`` falls, the page is draining.

A page start that arrives while the lines of the previous page are still due
is always held at the FIFO head until that page has drained, so a page that
is one line short loses its last line (white, with ``status_underrun``) and
the next page is kept whole.

A packet is read one beat per cycle and each data word is written as it is
read. Configuration therefore changes only between pages.

Status
------

``status_underrun``, ``status_framing_error`` and ``status_config_error`` are
sticky. They are cleared by a reset or by writing 1 to their bit of
``STATUS_CLEAR``; a flag set in the same cycle as its clear stays set.
The words of a packet act one at a time in the packet's order. Addresses
rise through a packet, so a ``STATUS_CLEAR`` that clears bit 2 comes before
every reserved word of its packet, and a reserved word that is not zero in
the same packet leaves ``status_config_error`` set. A reserved word in an
earlier packet is cleared by it.
``status_config_valid`` and ``status_busy`` follow the state.

A cut packet sets ``status_config_error`` and makes the configuration
invalid at the beat that shows the cut: a header with ``tlast`` or N = 0, a
data beat with ``tlast`` before beat N - 1, beat N - 1 without ``tlast``, or
a beat of another kind. Each flag rises, and ``status_config_valid``
changes, at most four cycles after the beat or slot that causes it, or,
where the rules above wait for a drain, together with ``status_busy``
falling.

Resets
------

``rst_core_n`` and ``rst_stream_n`` are asserted asynchronously and released
through two-flop synchronizers. Either pin resets the whole block, both clock
domains: the FIFO is emptied on both sides, a page in flight is aborted with
no further codes, ``beam_valid`` and the status flags go low, and the
configuration registers return to their reset values and are invalid.

``s_axis_tready`` goes low at once when either pin is asserted. It rises only
after both domains have left reset, within ten ``clk_stream`` cycles of the
later release, so no beat is accepted while any logic behind
the port is in reset. Beats offered meanwhile stay with the sender. The first
beat accepted after a reset is taken as it is: if it is packet data or page
data it is discarded under the rules above, so a packet or page cut by the
reset never prints.

Each reset must be held low for at least 20 ns, more than two periods of
either clock. Both clocks must run for the block to leave reset. In
``test_mode`` each reset synchronizer passes the pins straight through, so
that scan shift never resets a register.

Collisions on one resource
--------------------------

==============================================  ===============================================================
Requests                                        Outcome
==============================================  ===============================================================
page start and packet header at the FIFO head   only one can be at the head; the stream's order is kept
packet header while lines are due               the packet is discarded (see above)
page start while a page is in flight            held until the previous page has drained
line store read and write-back in one slot      the read of beat g + 1 comes in slot cycle 0, the write-back of
                                                beat g - 1 in slot cycle 2; after the last beat of a line its
                                                write-back precedes the read of beat 0 for the next line
FIFO full                                       ``s_axis_tready`` is low; no beat is lost
FIFO empty at a beat's slot                     the beat is white, ``status_underrun`` (see above)
discard running when a beat's slot begins       the beat is white, ``status_underrun``
reset during a stream transfer                  the beat on the port is not accepted; beats in the FIFO are lost
packet write and the pipeline                   cannot meet: writes happen only with no page in flight
flag set and ``STATUS_CLEAR`` in one cycle      the flag stays set
reserved word and ``STATUS_CLEAR`` in a packet  the reserved word, which comes later, sets ``status_config_error``
==============================================  ===============================================================

Partition ports
---------------

``eet_plane`` takes one plane. All its inputs and outputs are registered
inside it and timed on ``clk_core``.

========================  =====  ===============================================================
Port                      Dir    Function
========================  =====  ===============================================================
``clk_core``              in     core clock
``rst_core_n``            in     reset, already synchronized at the top
``pixel_valid``           in     a column pair of a line slot, W/2 + 3 cycles a line
``pixel_inside``          in     the pair lies inside the line (the first W/2 cycles of a slot)
``pixel_line_start``      in     first cycle of a line slot
``pixel_page_start``      in     first cycle of line 0 of a page
``pixel_data[1:0]``       in     the pair, bit 0 the even pixel; 0 outside the line and in flush lines
``config_write``          in     write strobe, one cycle a word
``config_address[5:0]``   in     word offset within the plane's window
``config_data[31:0]``     in     word
``out_valid``             out    the codes belong to a page row
``out_line_start``        out    first pair of a row
``out_page_start``        out    first pair of row 0
``out_code[15:0]``        out    codes of the even ``[7:0]`` and odd ``[15:8]`` pixel
``out_summary[11:0]``     out    summaries of the even ``[5:0]`` and odd ``[11:6]`` pixel
``scan_en``               in     scan shift enable
``test_mode``             in     test mode: the SRAMs are held idle
``scan_in[3:0]``          in     scan chain inputs
``scan_out[3:0]``         out    scan chain outputs
========================  =====  ===============================================================

When the top drives pair j of line L on the ``pixel_*`` ports in cycle c
(cycle e of the pipeline), the codes and summaries of pair j of line L - 4
are on the ``out_*`` ports in cycle c + 9 (cycle e + 9). The partition counts lines from
``pixel_page_start`` and masks rows above the page's first line; rows from
line 4 of the page on are output with ``out_valid``.
