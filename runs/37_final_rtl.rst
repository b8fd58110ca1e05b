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
