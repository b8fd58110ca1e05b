Run 30: detailed route, final ECO and sign-off of run 29
========================================================

This run takes the run 29 database from global routing to the sign-off command. The stamps of
stages 1 to 6 in the build folder equal those of commit 9710ec8, where the route started, and of every later commit, so ``make route`` started
at detailed routing on the run 29 global route, which was built from an empty build folder
(``runs/29_rebuild.rst``). Detailed routing ran on 12 threads with
``DROUTE_END_ITER=10``, the final stage with ``FINAL_ECO=1`` on 8 threads (commits 6d15189 and 51acd8a), beside
a threshold-voltage final stage on a copy of the routed database on 6 cores.

Detailed route
--------------

The route took 2 h 0 min (1 h 50 min of it in the router) with a peak of 45.8 GB, and converged to
no marker in iteration 8, two before the limit given:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers (run 30)
     - Markers (run 26)
   * - 0
     - 47,823
     - 48,579
   * - 1
     - 7,268
     - 9,607
   * - 2
     - 5,470
     - 7,473
   * - 3
     - 318
     - 900
   * - 4
     - 48
     - stopped
   * - 5 to 7
     - 9, 8, 8
     -
   * - 8
     - 0
     -

After iteration 4, 11 of the 48 markers were M5 spacing markers between signal wires and the notch's
routing obstruction at y = 123.05 um (the horizontal notch edge), and 15 were M3 spacing markers
against VSS; the later iterations cleared all of them. The route has 1,343,098 um of wire (M2
200,183, M3 380,466, M4 317,672, M5 210,717, M6 185,880, M7 48,178 um) and 1,652,088 vias, and
the antenna check finds nothing (the technology LEF has no antenna rules).

.. code-block:: text

   [INFO DRT-0267] cpu time = 18:47:08, elapsed time = 01:50:27, memory = 40198.91 (MB), peak = 45825.26 (MB)
   route: 0 violations after detailed routing

Routed timing
-------------

The final stage extracts the routed database in a session of its own and reads its SPEF at both
corners before any change:

.. code-block:: text

   route ss: setup wns -27.8 tns -138.9, hold wns -0.6
   route ff: setup wns 249.6 tns 0.0, hold wns -14.4

Against run 26 at the same point (-138.3 ps, TNS -43,664.0 ps, hold -0.3 ps at FF), setup lost
39.3 ps from global route to routing where run 26 lost 32.2 ps, but starts 117.6 ps higher. The
routed database also has 596 pins over the 320 ps slew limit at SS, 242 of them on scan enables.

Final ECO
---------

``FINAL_ECO=1`` ran to its reroute twice. The first attempt (commit 6d15189) removed 135 buffers
that drove nothing, found no tie cell driving more than one pin, added 196 buffers on 147 nets for
slew, resized 19 cells for setup and added 13 hold buffers, and then stopped in the reroute's first
iteration on three scan enable pins without an access point:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ahb_regs.regs\[160\]$_SDFFE_PN0P_/SE does not have access point
   [ERROR DRT-1231] Pin u_read_ctrl.g_pipe\[1\].flight_mem\[1\]\[39\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_read_ctrl.g_pipe\[1\].flight_mem\[15\]\[97\]$_DFF_P_/SE does not have access point

The stage's retry took one pin a round, which at about 25 minutes a round could not finish, and the
routed report showed that the repair had left scan enable slews alone: 242 of the 596 slew pins are
``SE`` pins of split clock gates and flops, whose nets are constant under the case analysis of
``scan_en`` and ``test_mode``. The attempt was stopped. Commit 51acd8a lifts that case analysis around
the ECO's ``repair_design``, as the global-route stage already does, and reroutes the nets of every
pin that the log names in one round. The second attempt repaired 158 nets with 204 buffers, resized
19 cells (6 up, 13 to a faster threshold voltage) and added 12 hold buffers, on the extracted
parasitics of the unchanged nets and placement estimates of the changed ones:

.. code-block:: text

   eco: 135 buffers that drove nothing removed
   [INFO RSZ-0034] Found 158 slew violations.
   [INFO RSZ-0038] Inserted 204 buffers in 158 nets.
       final |       0 |      19 |        0 |      0 |     3 |    +0.0% |    0.151 |   -24065.0 |        0.0 |      0 | ...w1_widths\[2\]$_DFF_P_/D
       final |       0 |      12 |            0 |    +0.0% |   5.223 |   0.000 | g_decode[0].u_decode_pipe.words[265]$_DFF_P_/SI
   eco: 527 nets rerouted, 0 nets without pins removed

Its reroute met DRT-1231 on the same three pins, rerouted their nets, met it once more on
``u_write_ctrl.u_w_skid.out_data\[239\]$_DFF_P_/SE`` in the second round, and was stopped at 70% of
the first iteration of its third round, with the marker count rising (1,573 after the first round's
part of the iteration, 4,949 after the second's, 7,400 in the third), so that the sign-off run on the
threshold-voltage database below had the memory (the two together had 18 GB in swap). It wrote no
database, so ``FINAL_ECO=1`` has still not run to its end. Every pin that
stopped it is a scan enable pin of a flop beside the new slew buffers, so the rounds do not shrink
the problem as they are. ECO buffers on the scan enable trees are placed between flops whose pin
access was fixed by the main route; a way forward is to route the scan enable nets again as a whole
or to keep those buffers out of the flop rows, and has not been tried.

Threshold-voltage final stage
-----------------------------

The default final stage (``FINAL_ECO=vt``) ran on a copy of ``7_route.odb`` in a separate build
folder at commit 6d15189 and finished in 31 minutes. The changes of commit 51acd8a lie inside the
full ECO, so this stage is the same at that commit. Its 25 swaps close setup to within 1.8 ps,
but it cannot buffer, so the hold misses at FF (scan inputs in ``func``) and the slew misses stay:

.. code-block:: text

   swaps ss: setup wns -1.8 tns -1.8, hold wns -0.6
   eco: 25 cells swapped to a faster threshold voltage
   final ss: setup wns -1.8 tns -1.8, hold wns -0.6
   final ff: setup wns 249.6 tns 0.0, hold wns -14.4

The worst setup path is the merge-pipe arithmetic of run 29 (``c_buffer`` to ``w1_widths[1]``); the
worst hold path ends at ``u_meta_cache.update_data[31]/SI`` behind the hold buffer ``hold7839``. The
report lists 596 pins over the slew limit at SS. Design area is 34,230 um2. The flow's drop analysis
reads 9.92 mV on VDD (1.42% of 0.7 V) and 9.26 mV on VSS (1.32%).

Clock tree after routing
------------------------

``scripts/clock_report.tcl`` on the threshold-voltage database (the swaps touch no clock cell):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Nominal ``mclk`` latency
     - 307.3 ps
     - 210.1 ps
     -
   * - Earliest unscheduled sink
     - 267.1 ps
     - 179.1 ps
     -
   * - Latest unscheduled sink (insertion)
     - 376.4 ps
     - 286.2 ps
     - 350 ps
   * - Skew among unscheduled sinks
     - 109.2 ps
     - 107.1 ps
     - 80 ps
   * - Scheduled SRAM offsets within 15 ps of plan
     - 28 of 28
     - 28 of 28
     -
   * - Hold buffers
     - 2,899 cells, 1.00% of standard-cell area
     -
     - 10%

Insertion and skew miss. Of the 25,603 unscheduled sinks, 1,555 arrive after 350 ps at SS, and
1,405 of those hang under one level-4 buffer of the tree, ``clkbuf_4_5_0``, which drives 13 leaf
buffers (70.8 fF) across the first encode pipe and its split gates. The wire from that buffer to its
leaves costs 106 to 134 ps where the other levels take 23 to 33 ps:

.. code-block:: text

    13   70.8   26.9   33.2  214.4 ^ clkbuf_4_5_0_g_decode[0].u_decode_pipe.clk/Y (BUFx16f_ASAP7_75t_SL)
    24   51.3   55.1  134.1  348.5 ^ clkbuf_leaf_63_g_decode[0].u_decode_pipe.clk/Y (BUFx16f_ASAP7_75t_SL)
    23   15.3   40.2   47.7  396.2 ^ _224065__split10/GCLK (ICGx5_ASAP7_75t_SL)
                40.8    2.9  399.1 ^ g_encode[0].u_encode_pipe.main_widths[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The same subtree was the late end of the tree stage's branch spread (250.1 to 373.2 ps on placement
estimates, ``runs/29_rebuild.rst``), which the stage pads early branches toward but never shortens.
The earliest sinks are the ``u_tile_skid`` registers behind ``_224094__split4``, a branch that
launches a clock gate enable and is held below the mean. The fix belongs in the tree stage: split or
re-drive the level-4 net of that subtree before the balancing, and judge the tree by its latest
branch, not only its mean. It needs the tree stage and every later stage again.

Sign-off command on the run 30 database
---------------------------------------

With the full ECO stopped, the sign-off command ran on the threshold-voltage database for its
physical groups only, in a scratch checkout of commit 51acd8a whose build folder pointed at that
database (``signoff run signoff/kaituna_tce.toml -j 6 --only
slack,electrical,clocks,ir,grid,lvs,drc,routing,parasitics,corners,macros``). It is therefore no
sign-off run and gives no verdict. The GDS was streamed from the final DEF by the flow's ``gds``
recipe (38 s). Results as each group finished:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 690 s
           fail pending/*: nothing fails under the pending row kaituna_tce:lvs: remove the row
   FAIL  drc          3 of 4 items passed, 2142 s
           fail pending/*: nothing fails under the pending row kaituna_tce:drc: remove the row
           note: the deck ran on 165 of the die's 825 windows; --seed draws others
           note: 129497 markers lie in 17 rules that stock blocks break too, and are not judged
   OPEN  electrical   7 of 13 items passed, 2906 s
           fail slew/func/SS: 522 pins over; worst _224045__split5/SE 0.4635 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 2910 s
   OPEN  slack        33 of 39 items passed, 2916 s
           fail setup/func/SS: -0.001762 ns, ...c_buffer$_DFF_P_/QN to ...w1_widths[1]$_DFF_P_/D; 1 of 57557 endpoints
           fail hold/func/TT: -0.000961 ns, scan_in[6] to u_meta_cache.update_data[31]$_DFF_P_/SI; 1 endpoint
           fail hold/func/FF: -0.007819 ns, scan_in[6] to u_meta_cache.update_data[31]$_DFF_P_/SI; 1 endpoint
           fail hold/shift/SS: -0.009748 ns, scan_in[6] to u_meta_cache.update_data[31]$_DFF_P_/SI; 1 endpoint
           fail hold/shift/TT: -0.013307 ns; 40 of 57523 endpoints miss
           fail hold/shift/FF: -0.024926 ns, u_desc_queue.desc_mem[1][159]$_DFF_P_/QN to u_tile_walker.d[159]$_DFF_P_/D; 163 endpoints
   PASS  corners      11 of 11 items passed, 2916 s

LVS and DRC pass for the first time: the router left no marker, the notch edge carries no strap and
the stack form of run 27 adds no DRC class beyond a stock block. Their pending rows are removed.
The DRC group checks a sample of 165 of 825 windows, as on every run.

.. list-table:: Sign-off figures, run 26 against run 30
   :header-rows: 1

   * - Figure
     - Run 26 (threshold-voltage ECO)
     - Run 30 (threshold-voltage final stage)
   * - Setup at SS, ``func``
     - -58.5 ps, 260 endpoints
     - -1.8 ps, 1 endpoint
   * - Hold at FF, ``func``
     - -2.2 ps
     - -7.8 ps, 1 endpoint (``scan_in[6]``)
   * - Hold at SS / TT / FF, ``shift``
     - -143.5 / -126.7 / -119.5 ps
     - -9.7 / -13.3 / -24.9 ps
   * - Slew pins over 320 ps at SS
     - 1,226
     - 522
   * - Router markers
     - 900
     - 0
   * - LVS shorts
     - 13
     - 0
   * - DRC markers beyond a stock block
     - 148
     - 0

The one hold endpoint in ``func`` at TT and FF and in ``shift`` at SS is
``u_meta_cache.update_data[31]/SI``, the first flop of chain 6, from the ``scan_in[6]`` port. It is
timed in ``func`` as well, because the flop's hold check on its scan input holds whatever the
value of ``scan_en``. The shift misses at FF run from ``hclk`` registers of the descriptor queue
into ``mclk`` registers of the walker, which the scan clock reaches 69.6 ps later through the
``mclk`` tree than the ``hclk`` register through the ``hclk`` delay chain. No stage after the tree
repairs hold in ``shift``; the full ECO repairs ``func`` only.

Other checks on the run 30 database
-----------------------------------

On the threshold-voltage database, with the project's targets pointed at its folder:

.. code-block:: text

   kaituna_tce: 26956 scan flops, 44 flops off the chains
   balance: longest 1705 flops, 1.2% over the mean of 1684.8, limit 5% (shortest 1383)
   chain  0: ok   1704 flops, mclk, true, 97 bits shifted
   chain 15: ok   1383 flops, hclk, inverted, 418 bits shifted
   cell_mix: 141647 standard cells, 17031 SLVT, share 12.0% (limit 35.0%)

All 16 chains shift in the gate-level simulation of the final netlist (``make check-scan``).
``make views`` wrote every hand-off view and ``views-check`` printed 34 PASS lines and no FAIL,
among them 829 port bits in the LEF, each Liberty view and the netlist, 141,667 instances linked,
the SPEF read with every driver annotated, and 2,501 and 2,493 plain SDC commands for ``func`` and
``shift``. These views are of a database that is not signed off and are not a hand-off.
``make route-image`` and ``make readme-image`` drew ``kaituna_tce_route.png`` and
``kaituna_tce_layout.png`` from this database.

Threads and times
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time
   * - Detailed route
     - 12
     - 2 h 0 min
   * - Final stage, threshold voltage (copy)
     - 6 cores
     - 31 min
   * - Final stage, full ECO, first attempt
     - 8
     - 35 min, stopped
   * - Final stage, full ECO, second attempt
     - 8
     - 1 h 48 min, stopped
   * - Sign-off command, physical groups
     - 6
     - 1 h 28 min, stopped before its last groups

Not run
-------

The full ``make signoff`` and its own checks in one run, the gate-level bench on the final netlist
(``gatesim``), the sign-off groups outside the list above, the release and its skew schedule
(``signoff/skew_schedule.csv`` is still that of run 26). The sign-off groups ``clocks``, ``ir``,
``grid``, ``macros`` and ``routing`` had not reported when this record was written, and the run was
stopped there: the clocks group's audit of ``func`` at SS had run for about 40 minutes on one thread, 1 h 28 min after the start.
