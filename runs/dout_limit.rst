SRAM read data capacitance on the released partitions
=====================================================

The kit's SRAM views (RM_IHPSG13_1P_512x64_c2_bm_bist and
RM_IHPSG13_1P_1024x64_c2_bm_bist, slow, typical and fast) declare
``capacitive_load_unit (1,pf)`` and ``max_capacitance : 0.064`` on
``bus(A_DOUT)``: 64 fF, the last load point of the pin's delay and slew
tables. The partition sign-off configurations apply that limit as the kit
gives it, with no entry for the ``A_DOUT`` pins of their own. Every
partition layout meets it by buffering the read data nets.

Runs
----

Each released partition's routed layout was rebuilt from the project
checkout at 65165c1 by its release's layout steps, and each routed DEF equals
its release's byte for byte (SHA-256 below). Sign-off's timing group
(corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions) then ran on it with ``--only timing`` into
``build/LEVEL/so_dout``, the command that ``make dout-timing-LEVEL`` runs,
and ``flow/checks/dout_load.tcl`` read the worst ``A_DOUT`` load from that
run's database and slow-corner extraction (``make dout-load-LEVEL``; ``make
dout-limit`` runs all six).

==================  ========  ==========  =======================  ===============================  =====
Level               Release   Routed DEF  Timing group (8 checks)  Worst ``A_DOUT`` load (slow)     Limit
==================  ========  ==========  =======================  ===============================  =====
``eet_plane``       1.0, 1.1  be6c5a5e    PASS, 122 items          4.228 fF, bank 0 ``A_DOUT[45]``  64 fF
``eet_plane_r12``   1.2       6325b895    PASS, 122 items          4.184 fF, bank 1 ``A_DOUT[47]``  64 fF
``eet_plane_r13``   1.3       5a913cf4    PASS, 122 items          4.184 fF, bank 1 ``A_DOUT[47]``  64 fF
``eet_plane_r14``   1.4       050e6016    PASS, 122 items          4.442 fF, bank 1 ``A_DOUT[27]``  64 fF
``eet_plane_wide``  2.0       4098d654    PASS, 122 items          4.532 fF, bank 1 ``A_DOUT[1]``   64 fF
``eet_plane_r15``   1.5       d4dc6931    PASS, 122 items          4.255 fF, bank 1 ``A_DOUT[37]``  64 fF
==================  ========  ==========  =======================  ===============================  =====

Each run's verdict is ``SIGNOFF PARTIAL`` (8 passed), since ``--only``
leaves the other groups out. Where the sign-off's capacitance item names an
``A_DOUT`` pin as the worst of the level (releases 1.4, 2.0 and 1.5), its
slow-corner figure equals the script's. For releases 1.0 to 1.3 the worst
item is a register output (243.4 and 248.9 of 300 fF). The
typical and fast corners read 2 to 4% lower than the slow one. Setup and
hold are those recorded for each release (for example ``eet_plane`` +0.629
and +0.061 ns, ``eet_plane_r14`` at 7.407 ns +0.673 and +0.075 ns).

Release 1.5's partition was laid out again later with value-driven clock
gates (routed DEF f362d2a0). Its whole ``--release`` run at bcc4f3a passes
the electrical check, and the script reads a worst ``A_DOUT`` load of
4.431 fF (bank 1 ``A_DOUT[4]``) from that run.

Sign-off's capacitance lines::

   eet_plane_r15  capacitance/func/slow_1p08V_125C  0 pins over; worst u_line_store.g_bank[1].u_memory.u_macro/A_DOUT[37] 4.255 fF (at most 64)
   eet_plane_wide capacitance/func/slow_1p08V_125C  0 pins over; worst u_line_store.g_bank[1].u_memory.u_macro/A_DOUT[1] 4.532 fF (at most 64)
   eet_plane      capacitance/func/slow_1p08V_125C  0 pins over; worst u_line_store.g_bank[2].capture[31]$_DFF_P_/Q 243.4 fF (at most 300)

Not run
-------

The tops were not run again, since their SRAM pins lie inside the
partitions. The other sign-off groups of each level were not run again:
the limit is judged by the electrical check, in the timing group.
