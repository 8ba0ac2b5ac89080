Partition port budgets
======================

Every port of ``eet_plane`` is timed on ``clk_core``. A budget counts from
the mean clock arrival at the partition's port registers, so the insertion
delay of the chip's tree cancels, and each side of the boundary owns a fixed
share of the 8.695 ns period. The same budgets hold in scan shift, where they
are far inside the 40 ns period.

Budgets
-------

==========================  =========  ============================  ===========  ===========
Ports                       Direction  Other end at the top          Delay (max)  Delay (min)
==========================  =========  ============================  ===========  ===========
``pixel_*``, ``config_*``   in         registers in the west column  4.0 ns       0.0 ns
``rst_core_n``              in         reset synchronizer, west      4.0 ns       0.0 ns
``scan_en``, ``test_mode``  in         test pins, west               4.0 ns       0.0 ns
``scan_in[3:0]``            in         scan ports, west              4.0 ns       0.0 ns
``out_*``                   out        trapping registers, east      4.0 ns       0.0 ns
``scan_out[3:0]``           out        scan ports, east              4.0 ns       0.0 ns
==========================  =========  ============================  ===========  ===========

Inputs are driven by ``sg13g2_buf_4``, and each output carries 10 fF, the
input of a repeater and a short stub of wire at the top. The constraints are
in ``constraints/eet_plane/``.

Derivation
----------

A path across the boundary has the period less the setup uncertainty, 8.434
ns, to share. An input starts at a register in the top's west column, about
300 um wide, and the partitions are stacked north to south, each 378 um tall,
so a pin lies at most about 500 um from its register. At the slow corner a
register's clock-to-output is about 0.5 ns and repeated wire about 0.6 ns a
millimetre, so the top needs about 1 ns. Inside the partition most inputs go
straight to registers beside the west pins, but ``rst_core_n`` fans out to
every register over the 2.4 mm of the partition and took 3.5 ns in its first
placement. An input delay of 4.0 ns leaves the partition 4.43 ns, and the top
three times what it needs. An output leaves a register beside the east pins,
which costs the partition under 1 ns, and the farthest one crosses about
1,000 um to the trapping registers, which costs the top about 0.6 ns of wire
and 0.5 ns of setup at a scan flop. An output delay of 4.0 ns splits the
path evenly and leaves each side over 2 ns. The minimum delays are 0, so that
neither side takes credit for the other's delay in a hold check, and each
side holds its own registers.
