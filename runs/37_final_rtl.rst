Run 37: rebuild with the ENGINE_RESET doorbell change
=====================================================

Run 37 builds the RTL of commit ec92bef, in which a descriptor pushed at the ``hclk`` edge where
``ENGINE_RESET`` rises counts toward ``BUSY`` (one register more in ``ahb_regs``), with the global-
route stage of that commit, whose setup repair runs again without its pass limit if the resizer
aborts on its journal. A clean clone of ec92bef was built with ``make groute THREADS=8`` from an
empty build folder, with the stage thread counts pinned in ``flow/config.tcl``, beside the detailed
route of run 36; from the tree stage on it ran on three cores (12 to 14, ``taskset``) while run 36
held the others, which slowed it and changed none of its results.

Stages to the global route
--------------------------

.. code-block:: text

   synth: 133351 cells, 11845 SLVT (8.9%)
   floorplan: cells 17681.9 um2, scan growth 1985.1 um2, macros 12780.8 um2, core of the L 59240.1 um2, utilization 54.8%
   scan: mclk chains 1721 1722 ... 1722 (15 chains), hclk chains 1386
   worst slack max 4.8, worst slack min 32.2 (placement)
   [INFO RSZ-0032] Inserted 1825 hold buffers.
   cts: mclk nominal latency ss 300.5 ps, ff 202.8 ps
   cts ss: setup wns -2.0 tns -2.0, hold wns 10.9
   cts ff: setup wns 208.1 tns 0.0, hold wns 10.0

The netlist has 274 cells fewer than that of run 36 (133,625), from the one added register and
abc's different mapping of the changed ``ahb_regs``; the SLVT count is the same within one cell.

Global route
------------

.. code-block:: text

   M2 49.22%  M3 47.02%  M4 41.30%  M5 24.74%  M6 25.75%  M7 6.02%, no overflow, 1,652,104 um of wire
   global route ss: setup wns -78.2 tns -11080.4, hold wns 2.3        (before any repair)
   [INFO RSZ-0038] Inserted 1608 buffers in 690 nets.                 (design repair)
   global route after design ss: setup wns -78.2 tns -10787.2, hold wns 4.6
   global route after setup ss: setup wns -21.1 tns -245.8, hold wns 4.6      (622 VT swaps, 124 up)
   global route after setup_again ss: setup wns 6.2 tns 0.0, hold wns 4.6     (610 VT swaps, 157 up)
   [INFO RSZ-0032] Inserted 356 hold buffers.
   global route after hold ss: setup wns 6.2 tns 0.0, hold wns 20.4
   [INFO RSZ-0038] Inserted 1119 buffers in 557 nets.                 (slew repair)
   global route ss: setup wns 3.9 tns 0.0, hold wns 19.8
   global route ff: setup wns 241.6 tns 0.0, hold wns 5.1
   Design area 35106 um^2 44% utilization.
   groute: not ready for detailed routing: 8 slew and 0 capacitance misses
   shift global route ss: setup wns 5379.7 tns 0.0, hold wns 20.8
   shift global route ff: setup wns 5574.2 tns 0.0, hold wns 10.1

The resizer did not abort, so the stage ran once, with the pass limits of runs 29 to 36. Setup at
SS ends at +3.9 ps, 29 ps below run 36's +33.0 ps at the same stage; the worst paths run from the
metadata cache's ``entry_sector`` registers into its ``entry_set`` table (+5.1 to +6.4 ps), and the
descriptor register copies into the descriptor queue follow at +8.9 ps. The eight slew misses are
up to 89.1 ps over (``_189454_/A``, 409.1 ps), followed by two pins of the read control's tile
skid register at 364.8 and 364.7 ps; run 34 routed after two such misses. Detailed routing started from this
state, because setup and hold are met and the slew misses are of the kind that the routed slew
items in ``signoff/pending`` already hold.

Detailed route
--------------

Once the sign-off run of run 36 had ended, ``make gds THREADS=8`` continued the build on all cores.
``flow/7_route.tcl`` (12 threads) ran from 22:54 to 23:44: 46 min 10 s in the router, 7 h 57 min of
CPU, peak 46.8 GB (the 15 GB swap file of run 36 was still in place and unused). It converged to no
marker, with no antenna violation:

.. code-block:: text

   iteration   0      1     2     3    4   5   6   7   8
   markers     45933  7569  5677  226  24  5   4   4   0

Final stage, first pass
-----------------------

The final stage of commit ec92bef (threshold-voltage swaps only) ended at 23:56:

.. code-block:: text

   route ss: setup wns -25.7 tns -104.7, hold wns 17.7
   route ff: setup wns 232.3 tns 0.0, hold wns -3.1
   eco: 20 cells swapped to a faster threshold voltage
   final ss: setup wns -4.2 tns -20.4, hold wns 17.7
   final ff: setup wns 232.3 tns 0.0, hold wns -3.1

   mclk -4.2 ps  u_meta_cache.entry_sector[2][1] -> u_meta_cache.entry_set[2][36]   (setup, SS)

Detailed routing took 29.6 ps of setup at SS from the global route (+3.9 to -25.7 ps) and 8.2 ps of
hold at FF (+5.1 to -3.1 ps). The swaps brought setup to -4.2 ps on 9 endpoints. Every cell of the
worst path but its launching register was already SLVT: the register, an LVT ``SDFHx1`` clocked
through a gate copy with 67.9 ps of clock slew, takes 131.0 ps from clock to ``QN`` into six loads.
The resizer swaps no register, since every scan flop is on the dont-use list.

The sign-off command's timing groups alone (``signoff run --only parasitics,slack,electrical,clocks
-j 10``, its own ``--out``) on this first final database:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 38 pins over; worst _230181_/Y 0.3803 ns (at most 0.32); the same in shift
   OPEN  slack        35 of 39 items passed
           fail setup/func/SS: -0.004152 ns, u_meta_cache.entry_sector[2][1]/QN to u_meta_cache.entry_set[2][36]/D; 9 of 58045 endpoints
           fail hold/func/FF: -0.003062 ns, g_encode[0].u_encode_pipe.e2_bytes[24]/QN to ...e2_bytes[104]/SI; 1 of 58028 endpoints
           fail hold/shift/TT: -0.010754 ns, u_desc_queue.desc_mem[3][237]/QN to u_tile_walker.d[237]/D; 10 of 58012 endpoints
           fail hold/shift/FF: -0.023311 ns, the same path; 88 of 58012 endpoints miss, by 0.6898 ns in all

The run was stopped before its ``clocks`` group ended, because the final stage was about to be run
again on the same build folder.

Register swap in the final stage
--------------------------------

Commit cfd1922 lets the swap session of the final stage give the launching register of a missing
path the SLVT twin of its own master (same scan cell, same footprint), worst path first, and keep
it only where the total negative slack improves, the worst setup slack at SS is no worse, and hold
at FF is no worse in worst slack and in the number of misses. Run alone on this routed database in
a scratch build folder it swapped one register:

.. code-block:: text

   swaps: u_meta_cache.entry_sector\[2\]\[1\]$_DFF_P_ to SDFHx1_ASAP7_75t_SL: setup -4.2 to 1.9 ps (TNS -20.4 to 0.0) at SS, hold -3.1 to -3.1 ps at FF, 1 to 1 hold misses, kept
   swaps with registers ss: setup wns 1.9 tns 0.0, hold wns 17.7
   swaps with registers ff: setup wns 232.3 tns 0.0, hold wns -3.1

The clone was brought to cfd1922, which changes the final stage's stamp only, and ``make gds`` ran
the final stage and the GDS again from the routed database.

Final stage, second pass
------------------------

.. code-block:: text

   swaps: u_meta_cache.entry_sector\[2\]\[1\]$_DFF_P_ to SDFHx1_ASAP7_75t_SL: setup -4.2 to 1.9 ps (TNS -20.4 to 0.0) at SS, hold -3.1 to -3.1 ps at FF, 1 to 1 hold misses, kept
   eco: 21 cells swapped to a faster threshold voltage
   final ss: setup wns 1.9 tns 0.0, hold wns 17.7
   final ff: setup wns 232.3 tns 0.0, hold wns -3.1

Design area 35,107 um2 (44% utilization). The final database and GDS were written by 00:42. The layout picture of this database is
``runs/37_layout.png``.

Sign-off timing of the final database
-------------------------------------

``signoff run signoff/kaituna_tce.toml --only parasitics,slack,electrical,clocks -j 10`` (its own
``--out``), from 00:39, on the database of the second pass:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 1199 s
           fail slew/func/SS: 38 pins over; worst _230181_/Y 0.3803 ns (at most 0.32), _131894_/A1 0.3778 ns; the same in shift
   PASS  parasitics   3 of 3 items passed, 1201 s
   OPEN  slack        36 of 39 items passed, 1202 s
           fail hold/func/FF: -0.003062 ns, g_encode[0].u_encode_pipe.e2_bytes[24]/QN to ...e2_bytes[104]/SI; 1 of 58028 endpoints
           fail hold/shift/TT: -0.010754 ns, u_desc_queue.desc_mem[3][237]/QN to u_tile_walker.d[237]/D; 10 of 58012 endpoints
           fail hold/shift/FF: -0.023311 ns, the same path; 88 of 58012 endpoints miss, by 0.6898 ns in all

Setup now passes in both modes at SS, TT and FF, and every other timing item of the group passes.
The misses are of the same kinds as in run 36 and are held by the rows of ``signoff/pending``: hold
at FF on one scan input in ``func``, hold in ``shift`` from the descriptor queue's ``hclk``
registers into the walker's ``mclk`` copy of the descriptor (88 endpoints at FF against 127 in run
36, worst -23.3 against -18.3 ps), and 38 slew pins at SS (worst 380.3 against 453.4 ps).

Full sign-off
-------------

In the next session the clone was brought to d3b9b75 (run records and README only, so no stage
stamp changed and no stage ran again) and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on
cores 0 to 7 from 01:43 to 03:46, beside the first stages of run 38. The views were built and read
back, the sign-off command ran in full (both modes, every corner, 1 h 55 min), and the own checks
ran with their failing cases. The summary:

.. code-block:: text

   PASS build: gds and views built
   OPEN kaituna_tce: SIGNOFF OPEN kaituna_tce (not signed off): 24 passed; open: slack, clocks, electrical;
        not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS clock_report/insertion: ss insertion delay 339.5 ps, limit 350 ps
   OPEN clock_report/skew: ss skew among unscheduled sinks 88.0 ps, limit 80 ps
   OPEN clock_report/offsets_ss: ss offset of g_stage[0].g_bank[0].u_bank.u_macro/rclk -73.8 ps against a plan of -90 ps, tolerance 15 ps, and 8 more
   PASS clock_report/offsets_ff: 28 scheduled sinks found, 28 expected
   PASS clock_report/hold_share: hold buffers 2481 cells, 180.9 um2, 0.82% of 21986.7 um2 of standard cells, limit 10%
   signoff: 16 pass, 3 open, 0 fail

Every other own check and every failing case passed, the view check among them (34 read-back
checks, with the ``get_cells`` bound of the ``func`` SDC that failed on run 36). The groups of the
sign-off command:

.. code-block:: text

   PASS  lvs 7 of 7, drc 3 of 3, routing 6 of 6, equiv 6 of 6, crossings 10 of 10, gatesim 24 of 24
   PASS  bench 16 of 16, coverage 3 of 3 (99.39% of lines, 98.88% of branches), mutants 2 of 2 (96.7%, 90%)
   PASS  ir 2 of 2: drop/VSS 2.0211 % (at most 3), drop/VDD 1.9231 %
   PASS  power 4 of 4 (182.3 mW at TT on the workload run), goals 2 of 2 (copy_gbps 67.66)
   OPEN  slack 36 of 39: the three hold items of the timing run above, unchanged
   OPEN  electrical 11 of 13: 38 slew pins at SS in each mode, worst _230181_/Y 380.3 ps
   OPEN  clocks 11 of 13: fail slew/func/TT: 70.887 ps (at most 60), u_read_ctrl.g_pipe[0].flight_mem[22][78]/CLK; 32 of 27257 pins over;
         the same in shift; port-register skew 41.8 ps at SS (at most 46.9)

The shift-mode hold misses were read from the command's own endpoint table at FF: 87 of the 88
are ``D`` pins of ``u_tile_walker.d``, and the one ``SI`` pin is the path that misses in ``func``
(-3.1 ps, ``g_encode[0].u_encode_pipe.e2_bytes[24]`` to ``e2_bytes[104]``). The 10 misses at TT
are all ``D`` pins of ``u_tile_walker.d``. The shift mode holds ``scan_en`` at 1, and the Liberty
hold arcs from ``D`` of ``SDFHx1`` carry the conditions ``(!SE * SI)`` and ``(!SE * !SI)``, so in
shift these checks time a pin that the flop does not sample. Whether the sign-off command should
drop them was not tested; the misses stay in ``signoff/pending`` as they are reported.

Against run 36, the clock report's skew is worse (88.0 against 83.9 ps) and the scheduled offsets
are closer to plan (9 misses at SS against 15, none at FF against 2), the clock slew at TT is lower
(70.9 ps on 32 pins against 78.8 ps on 38), and IR drop, coverage and mutants are unchanged within
0.02 points. Run 37 replaces run 36 as the layout of record, with this sign-off run. It is not
signed off.
