Run 36: routed block of the ordering and reset RTL
==================================================

Run 36 takes start d of run 35 (RTL of commit dadcce3, the AHB transfer-state reset, the doorbell
count, the memory-move walk and the landed-tile count) from its tree database to a routed block, the
hand-off views and a full sign-off run. It ran in the clean clone of run 35, which was brought to
commit 6cd10c0; the commits between 23ca3cb and 6cd10c0 change documents only, so no stage before
the global route ran again. The RTL change of commit ec92bef (``ahb_regs``: a descriptor pushed at
the edge at which ``ENGINE_RESET`` rises counts toward ``BUSY``) came after this run and is not in
its layout; run 37 builds it.

The stage thread counts are those pinned in ``flow/config.tcl`` (global route 8, detailed route
12, final 8). The detailed route and everything after it ran on cores 0 to 11 (``taskset``), while
run 37's placement, tree and global route and a ``signoff run --only`` of the RTL ran on cores 12
to 14.

Global route
------------

The global route (``make groute THREADS=8``) ran from 19:31 to 20:06, and its shift session to
20:09. The resizer did not abort this time: its first setup round ran to its end.

.. code-block:: text

   M2 48.95%  M3 46.19%  M4 40.77%  M5 24.66%  M6 25.20%  M7 5.91%, no overflow, 1,631,517 um of wire
   global route ss: setup wns -88.9 tns -11469.2, hold wns -3.9          (before any repair)
   [INFO RSZ-0038] Inserted 1564 buffers in 670 nets.            (design repair)
   global route after design ss: setup wns -52.4 tns -10307.4, hold wns -8.9
   global route after setup ss: setup wns -0.6 tns -0.6, hold wns -8.9       (216 buffers, 1,510 VT swaps)
   global route after setup_again ss: setup wns 33.5 tns 0.0, hold wns -8.9  (93 buffers, 383 VT swaps)
   [INFO RSZ-0032] Inserted 345 hold buffers.
   global route after hold ss: setup wns -9.1 tns -14.8, hold wns 15.8
   [INFO RSZ-0038] Inserted 1096 buffers in 547 nets.            (slew repair)
   global route ss: setup wns 33.0 tns 0.0, hold wns 15.9
   global route ff: setup wns 248.7 tns 0.0, hold wns 7.8
   Design area 34994 um^2 44% utilization.
   groute: ready for detailed routing
   shift global route ss: setup wns 5393.2 tns 0.0, hold wns 10.9
   shift global route ff: setup wns 5589.9 tns 0.0, hold wns 10.1

Worst setup paths at SS on the global route, after every repair:

.. code-block:: text

   +33.0 ps  u_tile_walker.reverse -> u_tile_walker.gen_src_next_row[27]
   +33.8 ps  g_decode[0].u_decode_pipe.offset_shift_n[4] -> g_decode[0].u_decode_pipe.s1_window[39]
   +34.1 ps  u_merge_ctrl.g_pipe[1].u_merge_pipe.c_valid -> u_merge_ctrl.g_pipe[1].u_merge_pipe.w1_widths[5]

The first is the new walk-direction register of the memory-move order feeding the next-row address
of the walker. This is the first global route since run 29 that is ready for detailed routing by
every criterion of the stage, with no slew miss left (run 34: two).

Detailed route
--------------

``flow/7_route.tcl`` (12 threads) ran from 20:11 to 21:04: 47 min 49 s in the router, 8 h 1 min of
CPU, peak 44.7 GB. The route target added a 15 GB swap file first (``ROUTE_MEMORY_GB=60`` on the
command line, to leave room for run 37 beside it), of which up to 7 GB was in use while run 37's
global route ran. It converged to no marker, with no antenna violation:

.. code-block:: text

   iteration   0      1     2     3    4   5   6   7   8
   markers     45390  7819  5911  293  82  7   6   6   0

Final stage
-----------

The final stage (``FINAL_ECO=vt``) and the GDS were written by 21:15:

.. code-block:: text

   route ss: setup wns -3.2 tns -3.2, hold wns 19.5
   route ff: setup wns 243.6 tns 0.0, hold wns -2.7
   eco: 1 cells swapped to a faster threshold voltage
   final ss: setup wns 11.7 tns 0.0, hold wns 19.5
   final ff: setup wns 243.6 tns 0.0, hold wns -2.7
   Design area 35000 um^2 44% utilization.

   mclk +11.7 ps  u_meta_cache.line_index[0] -> u_meta_cache.line_q[61]   (setup, SS)
   mclk +12.7 ps  u_merge_ctrl.g_pipe[0].u_merge_pipe.a_data[250] -> ...  (setup, SS)

Detailed routing took 36.2 ps of setup at SS from the global route (+33.0 to -3.2 ps; run 34: 60.3
ps) and 10.5 ps of hold at FF (+7.8 to -2.7 ps; run 34: 19.1 ps). The worst setup path after the
ECO is the metadata cache's line lookup into its line register, through a slew-repair buffer pair
(``load_slew7542``, ``wire7541``) and an ``OAI22``/``AO221`` pair with 186.6 and 180.1 ps of slew.
The stage's slew report lists 38 pins over 320 ps at SS (run 34: 50), the worst 453.4 ps at
``g_decode[0].u_decode_pipe.row_data[138]/D`` (``_152075_/Y`` 435.3 ps); most of the list is the
``row_data`` inputs of decode pipe 0.

The layout picture of this database is ``runs/36_layout.png`` (also ``runs/kaituna_tce_layout.png``).

Sign-off run
------------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record ROUTE_MEMORY_GB=60`` ran the build (detailed route,
final stage, GDS), then the sign-off command (``-j 12``) beside ``make views``, then the own checks.
The sign-off command ran from 21:15 to 22:54 (5,933 s):

.. code-block:: text

   PASS  size 2/2, structure 7/7, design 14/14, lvs 7/7, equiv 6/6, rtl 6/6, crossings 10/10,
         bench 16/16, coverage 3/3, gatesim 24/24, drc 3/3, mutants 2/2, placement 4/4, grid 7/7,
         power 4/4, parasitics 3/3, corners 11/11, ir 2/2, exceptions 3/3, constrained 19/19,
         sdc 21/21, macros 19/19, routing 6/6, goals 2/2
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 38 pins over; worst g_decode[0].u_decode_pipe.row_data[138]$_DFF_P_/D 0.4534 ns (at most 0.32)
           fail slew/shift/SS: the same 38 pins
   OPEN  slack        36 of 39 items passed
           fail hold/func/FF: -0.002707 ns, u_read_ctrl.r_data[123]/QN to u_read_ctrl.g_pipe[0].flight_mem[23][3]/SI; 3 of 57980 endpoints
           fail hold/shift/TT: -0.006409 ns, u_desc_queue.desc_mem[3][239]/QN to u_tile_walker.d[239]/D; 13 of 57964 endpoints
           fail hold/shift/FF: -0.018332 ns, the same path; 127 of 57964 endpoints miss, by 0.7611 ns in all
   OPEN  clocks       11 of 13 items passed
           fail slew/func/TT: 78.843 ps (at most 60), u_read_ctrl.g_pipe[0].flight_mem[13][100]$_DFF_P_/CLK; 38 of 27256 pins over
           fail slew/shift/TT: the same pins
   figures: setup_slack_ns=0.011689 hold_slack_ns=-0.018332 synth_cells=133625 cell_area_um2=21907.3
            wire_length_um=1.37542e+06 power_mw=181.004 timed_endpoints=116831 exceptions=13
            excepted_endpoints=638 max_delays_ns=3.875 (the rest as in runs/signoff.csv)
   SIGNOFF OPEN kaituna_tce (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(each ``fail`` line carries its ``signoff/pending`` row in the command's output; the lines are
shortened here.) Setup passes in both modes at every corner. Of the other figures: coverage 99.39%
of lines and 98.88% of branches; mutants 96.7% of all and 90% of control caught, survivors 17, 104
and 111; IR drop 1.89% on VDD and 2.04% on VSS with the supplies at the 30 M9 pin shapes of each
net; 181.0 mW at TT on the ``workload`` run; port-register skew on ``mclk`` 44.6 / 36.3 / 31.4 ps
at SS / TT / FF against 46.9 ps. The ``lock`` group reads N/A because the clone has no locked
limits beside it. ``runs/signoff.csv`` was renewed by ``--record``.

Against run 34 the open items shrank in number (hold in func: 3 endpoints at -2.7 ps against 2 at
-15.0 ps; slew at SS: 38 pins against 50; clock slew at TT: 38 pins at 78.8 ps against 95 at 87.9
ps), except hold in ``shift``: 127 endpoints at FF and 13 at TT, where run 34 had 33 and 1. Those
paths run from the ``hclk`` registers of the descriptor queue into the walker's ``mclk`` copy of the
descriptor, which ``scan_clk`` clocks through both trees in ``shift``; the worst is detailed in
``signoff/pending``. Whether the shift session of the next global route can take them with more
margin was not tried.

The summary of ``make signoff`` (22:54):

.. code-block:: text

   FAIL build: PASS sdc_shift objects: clocks scan_clk, 1 leaf pin, the rest ports
   OPEN kaituna_tce: SIGNOFF OPEN kaituna_tce (not signed off): 24 passed; open: slack, clocks, electrical
   PASS utilization/start: utilization: 54.8% against a starting target of 54%, within 1.0 points
   PASS cell_mix/slvt_share: cell_mix: 146453 standard cells, 18018 SLVT, share 12.3% (limit 35.0%)
   PASS clock_report/insertion: ss insertion delay 334.6 ps, limit 350 ps
   OPEN clock_report/skew: ss skew among unscheduled sinks 83.9 ps, limit 80 ps (listed in signoff/pending)
   OPEN clock_report/offsets_ss: ss offset of u_meta_cache.g_way[1].u_data.u_macro/clk -71.9 ps against a plan of -90 ps, tolerance 15 ps, and 14 more
   OPEN clock_report/offsets_ff: ff offset of u_meta_cache.g_way[1].u_data.u_macro/clk -54.2 ps against a plan of -72 ps, tolerance 15 ps, and 1 more
   PASS clock_report/hold_share: hold buffers 2239 cells, 163.2 um2, 0.75% of 21879.5 um2 of standard cells, limit 10%
   PASS scan_shift/chains: kaituna_tce: 27212 scan flops, 44 flops off the chains
   PASS scan_shift/balance: balance: longest 1722 flops, 1.2% over the mean of 1700.8, limit 5% (shortest 1385)
   PASS reset_xcheck/controls: rtl ready_high: resets low for 16 ns from 1 ns, then 400 mclk cycles with AXI ready 1 and AHB idle
   PASS check-bad-utilization, check-bad-cells, check-bad-hold, clock-report-bad, check-bad-scan,
        check-bad-reset, check-bad-views: each caught its bad input
   signoff: 14 pass, 4 open, 1 fail

The one failure is the build step: ``make views`` wrote every view, and ``make views-check`` then
failed ``sdc_func plain`` at line 1669 of the written SDC, the first ``get_cells`` (the ``hresetn``
bound to the four synchronizer flops that the constraints of commit 38d0f19 added), because the
check's interpreter knew no ``get_cells``. The view check was mended (commit 4819398: the
interpreter takes ``get_cells`` and the objects step requires each named cell to be a leaf instance,
with a new bad case ``tests/cases/views_module_cell.sdc``), and ``make views-check`` and
``make check-bad-views`` were then run again on the same views in the same clone: all 34 read-back
checks pass (``sdc_func objects: clocks mclk, hclk, 2 leaf pins, 4 leaf cells, the rest ports``),
and every bad case, the new one included, fails for its own reason. The summary above was not
rerun.

The own clock report (``make clock-report``) at SS: nominal latency 289.9 ps, earliest register 250.7
ps, latest 334.6 ps, ``hclk`` registers 262.3 to 316.6 ps; at FF 193.8 ps nominal, 166.5 to 226.5 ps,
skew 60.0 ps. ``signoff/skew_schedule.csv`` is that of this run.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time
   * - global route and shift session
     - 8
     - 19:31 to 20:09 (38 min)
   * - detailed route
     - 12
     - 20:11 to 21:04 (53 min, 47 min 49 s in the router)
   * - final stage and GDS
     - 8
     - 21:04 to 21:15 (11 min)
   * - sign-off command, views, own checks
     - 12
     - 21:15 to 22:54 (1 h 39 min)

Not run
-------

The full ECO (``FINAL_ECO=1``) and any repair of the hold, slew and clock items after routing;
``signoff run --release``; the comparison of each hand-off SDC with its mode's SDC on the final
database and the KLayout search of the GDS inside the notch, both last run on run 26. The paths of
the clock slew misses and of the shift hold misses were not read beyond the worst of each.
