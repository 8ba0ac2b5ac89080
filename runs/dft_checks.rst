Scan shift and reset X checks
=============================

``eet_plane`` stitches its 2,219 scan flops into four chains during
placement, and ``tumut_eet`` stitches its own 1,077 into four more and
passes the sixteen partition chains through to its ports. These runs check
both levels by simulation: every chain must shift a random pattern from
``scan_in`` to ``scan_out`` without a lost bit, and every control output
must be 0 or 1 after the shortest reset. The sign-off times shift mode, but
it traces no chain and neither check repeats one of its own.

The scripts are those of commit b3a853e. The netlists are the ones that the
layout runs left in the shared build folder, copied when main stood at
4f0d4cc: the routed partition of 14:02, the routed top of 14:10 and the
placed netlists written from both ``3_place.odb`` files. The top's clock
tree and routing settings were not yet committed when it was routed, so the
routed top belongs to no single commit.

Running the checks
------------------

=====================  ==============================================================
Target                 What it runs
=====================  ==============================================================
``scan-shift-plane``   the partition's four chains
``scan-shift-top``     the top's twenty chains, with the partition netlist linked in
``xcheck``             ``xcheck-rtl``, ``xcheck-plane`` and ``xcheck-top``
``test-scan-shift``    the scan check on two broken copies of the partition netlist
``test-xcheck``        the X check on a copy of the RTL with one reset removed
=====================  ==============================================================

Each level is checked on its routed netlist (``results/6_final.v``) once the
layout has written one, and on the placed netlist before that. You can
choose with ``DFT_STAGE=placed`` or ``DFT_STAGE=routed``, which applies to
both levels. A placed netlist is written from ``3_place.odb``, while a routed
one is read as the layout left it. ``SEED`` sets the simulator's seed (1 by
default). Every run writes its logs under ``build/dft/``.

Scan shift
----------

The chain tracer reads the netlists and walks each chain from its
``scan_in`` port through buffers, inverters and the partitions' own chains
to the matching ``scan_out`` port. It fails on a chain that breaks, forks,
loops, leaves at another port, holds no flop or mixes clocks, and on a scan
flop or partition chain that lies on no chain. The testbench then holds
``scan_en``, ``test_mode`` and both resets high, drives both clocks from one
40 ns tester clock and shifts twice the longest chain plus one cycle. Each
chain's output is compared from the cycle in which its first bit arrives.

The top's chain indices are those of the Tumut-EET interface (Top-level
ports): partition p (cyan, magenta, yellow, black) on ``[4p+3:4p]``, the
top's ``clk_core`` flops in three bands on ``[18:16]`` and its
``clk_stream`` flops on ``[19]``. The tracer found the clock of every chain
to be the one its index names.

=========  ==============  ========  ===========  ==========  ===================
Chain      Clock           Length    Compared     Mismatches  Flops
=========  ==============  ========  ===========  ==========  ===================
0, 1, 2    ``clk_core``    555       557 (617)    0           partition
3          ``clk_core``    554       558 (618)    0           partition
16 to 18   ``clk_core``    164       1,008        0           top
19         ``clk_stream``  585       587          0           top
=========  ==============  ========  ===========  ==========  ===================

Chains 0 to 3 are those of the partition run, with the top run's counts in
parentheses. In the top run chains 4 to 15 repeat chains 0 to 3 for the
other three planes. The partition took 1,111 shift cycles and the top
1,171. The placed and routed netlists gave the same lengths and no
mismatch at either level.

Reset X check
-------------

The testbench starts from X with both clocks running (8.695 ns and
7.518 ns), asserts both resets for 20 ns and samples every control output at
each falling edge of its own clock, from the second rising edge after the
release. The top takes the beats of the workload case during the check,
which configure it and start a page. The partition takes eight random
configuration words and then pages of 24 lines of 8 pixel pairs.

==========================  ========  ========  ========
Output                      Cycles    High      Unknown
==========================  ========  ========  ========
``s_axis_tready``           2,313     729       0
``beam_valid``              2,000     538       0
``beam_line_start``         2,000     3         0
``beam_page_start``         2,000     1         0
``status_underrun``         2,000     0         0
``status_framing_error``    2,000     0         0
``status_config_error``     2,000     0         0
``status_config_valid``     2,000     1,671     0
``status_busy``             2,000     1,669     0
``out_valid``               700       320       0
``out_line_start``          700       40        0
``out_page_start``          700       2         0
==========================  ========  ========  ========

The top took 729 of the 730 beats offered, and the partition 548 pairs. The
RTL, the placed netlists and the routed netlists gave the same counts.

Failures on broken inputs
-------------------------

Each check was run on broken copies, and each failed.

================================================  ==============================================================================
Broken input                                      Result
================================================  ==============================================================================
chain 1 cut after its 100th flop (``SCD`` low)    tracer error on chain 1, 455 flops on no chain, chain 1 not simulated, exit 1
``scan_en`` off one flop of chain 2               286 of 557 bits wrong on chain 2, the other chains clean, exit 1
``test_mode`` low during shift (top)              274 to 504 bits wrong on every one of the 20 chains
reset of ``status_underrun`` removed              X in 12 of 2,000 cycles, from the first one checked, exit 1
================================================  ==============================================================================

The first two and the last are kept as ``test-scan-shift`` and
``test-xcheck``. The ``test_mode`` run was made by hand on a copy of the
testbench: with the bypass off, the reset synchronizers, which lie on the
top's own chains, drive each domain's reset from shifted data. The flag
without a reset became known only when the configuration beats wrote the
status clear register.

Not checked
-----------

- Timing of shift. The runs are zero-delay, and shift timing is judged by
  the sign-off in the shift mode.
- Capture, and test coverage. No pattern is captured and no fault is graded.
- Unknown values on the data outputs (``beam_code_*``, ``out_code``,
  ``out_summary``), and any seed other than 1 or beat program other than the
  workload case.
- A fresh clone of b3a853e cannot place the top. Its Makefile names
  ``flow/tumut_eet/outline.mk``, which is not committed, so ``scan-shift-top``
  and ``xcheck-top`` fail there until it is.
