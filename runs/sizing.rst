Partition size: templates per pixel
===================================

``TEMPLATES`` sets the size of ``eet_plane``. The plan estimated 15,000 cells
for each partition at 48 templates, and accepts 32 to 64. The partition was
synthesized at the slow corner at the three sizes below, with the RTL of
commit 2d46eac and a clock of 8.695 ns. The figures are synthesis's own,
before scan flops and placement.

=========  ======  =========  ====================  ===========
TEMPLATES  Cells   Registers  Area with SRAMs, um²  Worst slack
=========  ======  =========  ====================  ===========
32         9,226   1,433      592,189               +0.24 ns
48         11,854  1,821      632,097               +0.37 ns
64         15,566  2,207      681,188               +0.05 ns
=========  ======  =========  ====================  ===========

64 templates come nearest to 15,000 cells, so commit 72d91f7 set the default
of ``TEMPLATES`` to 64. At that size every entry of the 128-entry pulse table
can be reached by a match, which the bench's table run relies on.

The worst path at every size runs from the window registers into the first
matcher stage. Synthesis's slack at 64 is small, so the placed partition
was checked at once. A clone at commit 8a5f1a2, with the outline derived
again for 64 templates (2403.36 x 438.48 um), placed at the slow corner:

=========================  ============
Figure                     Value
=========================  ============
placed standard cells      18,212
registers                  2,261
utilization, placed        48.8 %
setup WNS / TNS, slow      +0.562 / 0 ns
hold WNS, slow / fast      -0.505 / -0.209 ns, before the clock tree
=========================  ============

The top's own logic synthesized to 2,952 cells (1,077 registers, 23 clock
gates) against the plan's estimate of 12,000. Nothing was added to reach the
estimate. The four partitions and the top come to about 76,000 placed cells,
against the plan's 72,000.
