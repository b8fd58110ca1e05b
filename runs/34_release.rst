Run 34: release build from an empty build folder
================================================

This is the release run of release 1.0. A clean clone of main at commit 9227947 (the flow of run 33,
with clock nets on M6 and M7 from the global route on) was built from an empty build folder on a new
machine with ``make gds``, started on 2026-12-26 at 22:58. Every stage ran at its pinned thread
count (``stage_threads`` in ``flow/config.tcl``: floorplan 4, power grid 4, placement 8, tree 8,
global route 8, detailed route 12, final stage 8, extraction 8, swaps 8, views 4). The machine has
15 cores and 47 GB of memory and started with no swap.

Stages to the global route
--------------------------

Every stage up to the global route repeated runs 29 to 31 line for line, as their inputs have the
same content and the thread counts are pinned:

.. code-block:: text

   synth: 130240 cells, 10974 SLVT (8.4%)
   floorplan: die 327.456 x 246.240 um, notch 163.728 x 123.120 um
   floorplan: cells 17305.7 um2, scan growth 1966.4 um2, macros 12780.8 um2, core of the L 59240.1 um2, utilization 54.1%
   floorplan: 26956 flops swapped for scan flops
   scan: mclk chains 1704 1705 ... 1705 (15 chains), hclk chains 1383
   cts: 230 clock gates, 1234 copies added at up to 24 registers a gate
   cts: 1015 of 1556 branches padded toward 300.3 ps, branches now 249.5 to 319.7 ps, mean 286.6 ps
   cts: scan_clk at the mclk mux 160.1 ps, at the hclk mux 160.8 ps
   shift ss: hold wns 10.9, shift ff: hold wns 10.0

The global route (``flow/6_groute.tcl``, 8 threads) with clock nets on M6 and M7 repeated run 33
line for line: no overflow, 1.605 m of wire (M2 48.2%, M3 45.6%, M4 40.2%, M5 23.7%, M6 24.8%,
M7 6.0%), 1,695 slew buffers, two setup rounds to +29.4 ps at SS, 357 hold buffers on 327
endpoints, which took setup at SS to -64.7 ps, and a last slew repair:

.. code-block:: text

   global route ss: setup wns -54.2 tns -6566.9, hold wns -24.9
   global route after design ss: setup wns -44.9 tns -5620.8, hold wns -22.2
   global route after setup ss: setup wns -11.7 tns -33.8, hold wns -22.2
   global route after setup_again ss: setup wns 29.4 tns 0.0, hold wns -22.2
   global route after hold ss: setup wns -64.7 tns -128.2, hold wns 21.3
   global route after hold ff: setup wns 261.3 tns 0.0, hold wns 10.0
   global route ss: setup wns 21.6 tns 0.0, hold wns 21.3
   global route ff: setup wns 262.3 tns 0.0, hold wns 4.1
   Design area 34658 um^2 44% utilization.
   groute: not ready for detailed routing: 2 slew and 0 capacitance misses

The two slew pins are those of run 33, within 3.3 ps of the 320 ps limit, and detailed routing
followed, as ``make`` does not stop on that line. The stage took 1 h 43 min (23:38 to 01:22), its
last slew repair on one thread, and the shift session 14 min. The shift session found 22 hold endpoints and inserted 24 buffers (hold +14.2 / +10.1
ps at SS / FF).

Detailed route
--------------

Detailed routing (``flow/7_route.tcl``, 12 threads) started at 01:36 and wrote its database at
03:07: 1 h 24 min in the router (pin access 6 min), 13 h 50 min of CPU, peak 46.3 GB. The machine
had 47 GB of memory and no swap, so the route target added a 5 GB swap file first
(``route: 47 GB of memory and swap, detailed routing needs 50 GB: adding a 5 GB swap file``). Nothing
else ran beside it. It converged to no marker, with no antenna violation:

.. code-block:: text

   iteration   0      1     2     3    4   5   6   7 to 15   16
   markers     45263  7162  5313  227  41  14  14  1         0

The single marker stood from iteration 7 to 15 (the router printed no count for 12 to 14), and
iteration 16 cleared it. Run 32 converged at iteration 9 in 1 h 1 min.

Final stage
-----------

The final stage (``FINAL_ECO=vt``, 8 threads) ran from 03:07 to 03:14, and the GDS was written by
03:25. Its own figures on extracted parasitics:

.. code-block:: text

   route ss: setup wns -38.7 tns -96.6, hold wns 15.6
   route ff: setup wns 240.4 tns 0.0, hold wns -15.0
   eco: 6 cells swapped to a faster threshold voltage
   final ss: setup wns 0.6 tns 0.0, hold wns 15.6
   final ff: setup wns 240.4 tns 0.0, hold wns -15.0
   Design area 34660 um^2 44% utilization.
   IR drop (flow's analysis): 1.46% on VDD, 1.37% on VSS

   mclk   0.6 ps  u_merge_ctrl.g_pipe[0].u_merge_pipe.c_buffer -> ...u_merge_pipe.w1_widths[6]   (setup, SS)
   mclk -15.0 ps  u_read_ctrl.g_pipe[1].job_q[70]/QN -> u_read_ctrl.g_pipe[1].flight_mem[19][24]/SI (hold, FF)
   mclk  -1.6 ps  second hold endpoint at FF

Against run 32 (clock nets on M4 to M7), detailed routing took 16 ps less setup at SS (-38.7 against
-54.2 ps from the global route's +21.6 and +8.4 ps), but 19.1 ps of hold at FF (+4.1 to -15.0 ps)
against 6.5 ps. The worst hold path is a scan shift path timed in ``func``: the launching register
is clocked at 169.6 ps at FF, and the capturing one at 238.2 ps through the late level-4 buffer
``clkbuf_4_13_0`` (leaf buffer 44.1 ps, pad ``clock_pad_184`` 31.6 ps), so the capture edge comes
68.6 ps after the launch edge, more than the 54.9 ps that the data takes (52.1 ps from clock to
``QN`` and 2.7 ps of wire). The late branch
of the tree is the cause here too (see the clock figures below). The stage's slew report lists
50 pins over 320 ps, the worst 389.8 ps at ``_155170_/A1`` (run 32: 36, worst 378.2 ps).

Sign-off run
------------

The clean clone was brought from 9227947 to c471a3e (run records 32 and 33, ``signoff/pending``, and
the nominal latency and ``hclk`` lines of ``scripts/clock_report.tcl``), which changes no content
stamp, and ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` started at 03:25. Its build step
found every stage up to date. It ran the sign-off command (``-j 12``) beside ``make views`` and then
the own checks one after another.

Views
~~~~~

``make views`` wrote the LEF, the Liberty views at SS, TT and FF (one session a corner), the
netlist, the SPEF and the two SDCs between 03:25 and 03:37, and ``make views-check`` passed every
read-back check:

.. code-block:: text

   PASS lef ports: 829 port bits match the netlist by name and direction
   PASS lef supplies: VSS ground, 42 shapes on M8 and M9; VDD power, 41 shapes on M8 and M9
   PASS lef notch: 952 shapes, none in the notch
   PASS liberty_ss corner: nom_voltage 0.63 (kit 0.63), nom_temperature 100.0 (kit 100)
   PASS liberty_ss arcs: clock tree paths on both clocks, setup, hold and clock-to-output arcs mclk 290/288/386, hclk 52/50/36; 65 port bits without an arc
   PASS liberty_tt corner: nom_voltage 0.7 (kit 0.7), nom_temperature 25.0 (kit 25)
   PASS liberty_ff corner: nom_voltage 0.77 (kit 0.77), nom_temperature 0.0 (kit 0)
   PASS netlist link: build/kaituna_tce/views/kaituna_tce.v linked without a warning
   PASS netlist cells: 143642 instances of 168 masters, every one with LEF and Liberty
   PASS spef read: build/kaituna_tce/views/kaituna_tce.spef read on the linked netlist without a warning
   PASS spef annotation: 0 drivers with loads and no parasitics, 0 partly annotated, 228 without a load left out
   PASS sdc_func plain: 2501 SDC commands, no procedure, variable, loop or source
   PASS sdc_func read: read on the linked netlist without a warning
   PASS sdc_shift plain: 2493 SDC commands, no procedure, variable, loop or source
   PASS sdc_shift read: read on the linked netlist without a warning

(34 PASS lines in all, none failed; the full list is in ``doc/integration.rst``, Views.) The 18
more port bits without an arc than in run 26 are the constant AXI address, length and ID bits that
commit 0cb93c9 drives at the ports.

Own checks
~~~~~~~~~~

.. code-block:: text

   utilization: 54.1% against a starting target of 54%, within 1.0 points
   cell_mix: 143622 standard cells, 17599 SLVT, share 12.3% (limit 35.0%)
   clock_report ss: 25603 unscheduled mclk sinks, nominal latency 291.5 ps
   clock_report ss: earliest 246.6 ps at u_read_ctrl.g_pipe[1].flight_mem[8][69]$_DFF_P_/CLK
   clock_report ss: latest 339.2 ps at u_merge_ctrl.g_pipe[0].u_merge_pipe.total[3]$_SDFFE_PP0P_/CLK
   clock_report ss: 1397 hclk registers, mean 305.0 ps, earliest 268.7 ps, latest 324.0 ps
   PASS ss insertion delay 339.2 ps, limit 350 ps
   FAIL ss skew among unscheduled sinks 92.6 ps, limit 80 ps
   FAIL ss offset of g_stage[0].g_bank[0].u_bank.u_macro/rclk -58.9 ps against a plan of -90 ps, tolerance 15 ps
   ... 18 offset misses at SS in all
   PASS hold buffers 2278 cells, 166.1 um2, 0.77% of 21540.1 um2 of standard cells, limit 10%
   clock_report ff: nominal latency 195.1 ps, earliest 163.6 ps, latest 235.1 ps
   clock_report ff: 1397 hclk registers, mean 194.5 ps, earliest 170.2 ps, latest 209.1 ps
   PASS ff insertion delay 235.1 ps, limit 350 ps
   PASS ff skew among unscheduled sinks 71.5 ps, limit 80 ps
   FAIL ff offset of g_stage[0].g_bank[0].u_bank.u_macro/rclk -47.7 ps against a plan of -72 ps, tolerance 15 ps
   ... 6 offset misses at FF in all

``make check-scan`` shifted every chain of the final netlist intact (chains 0 to 14 of 1,704 or
1,705 ``mclk`` flops, chain 15 of 1,383 ``hclk`` flops; longest 1.2% over the mean of 1,684.8), and
``make check-reset-x`` passed (no control output unknown after reset; the AR payload is unknown in
397 samples, only with ``m_axi_arvalid`` low).

The insertion delay is met for the first time since run 26: the latest register arrives at
339.2 ps at SS (run 30: 376.4 ps), 2.2 ps later than on the global route of run 32's analysis
(337.0 ps). The spread among the registers is still over its limit at SS. The scheduled offsets
are new misses: on the tree stage's estimate (``make clock-report`` with ``CLOCK_SPEF=placement``
on this run's tree database, tried while the global route ran) only the two metadata data macros
missed, at -105.3 and -105.2 ps, while routed with clock nets on M6 and M7 every staging clock
arrives 21.6 to 31.1 ps late against its plan. A trial script that walks the tap chain of one
staging read clock from the pin to the root (``runs/trials/tap_path.tcl``, at SS) shows where:

.. code-block:: text

   g_stage[0].g_bank[0].u_bank.u_macro/rclk     tree estimate   routed
   clock_tap_root output                         60.4 ps        62.6 ps
   clock_tap_stage_read_stage0 output            85.8 ps        99.8 ps   (root net, 6 pins: +11.8 ps)
   clock_tap_stage_read_stage1 output           106.3 ps       124.0 ps
   clock_tap_stage_read_stage2 output           126.9 ps       146.4 ps
   clock_tap_stage_read_drive output            152.2 ps       172.8 ps
   clock_tap_stage_read_leaf0 output            201.1 ps       229.1 ps   (trunk, 9 pins: +7.4 ps)
   macro pin                                    204.9 ps       232.5 ps
   merge tap, g_buffer[0] of merge pipe 0       206.7 ps       213.8 ps

The tap chain is 27.6 ps slower routed than on the tree stage's estimate, most of it on the root's
output net and on the trunk to the leaf buffer, while the mean register arrival moved by -2.7 ps
(294.2 to 291.5 ps). The tree stage sets the chains on its M5 estimate, so the next step is to set
them on an estimate of the layers that they are routed on.

Sign-off command
~~~~~~~~~~~~~~~~

The command's lines (``signoff-run.log``), in the order the groups ended:

.. code-block:: text

   N/A   lock         (no locked limits beside the clone, so nothing was compared)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  design       14 of 14 items passed, 72 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 139 s
   PASS  placement    4 of 4 items passed, 141 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  coverage     3 of 3 items passed, 214 s
   PASS  crossings    9 of 9 items passed, 303 s
   PASS  rtl          6 of 6 items passed, 355 s
   PASS  mutants      2 of 2 items passed, 580 s
   PASS  gatesim      24 of 24 items passed, 693 s
   PASS  lvs          7 of 7 items passed, 824 s
   PASS  drc          3 of 3 items passed, 1483 s
   PASS  power        4 of 4 items passed, 1598 s
   PASS  grid         7 of 7 items passed, 1692 s
   PASS  ir           2 of 2 items passed, 3158 s
   OPEN  electrical   11 of 13 items passed, 3679 s
           fail slew/func/SS: 50 pins over; worst _155170_/A1 0.3898 ns (at most 0.32)
           fail slew/shift/SS: 50 pins over; worst _155170_/A1 0.3898 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 3683 s
   OPEN  slack        35 of 39 items passed, 3695 s
           fail hold/func/TT: -0.00036 ns, job_q[70]/QN to flight_mem[19][24]/SI; 1 of 57539 endpoints
           fail hold/func/FF: -0.014975 ns, same path; 2 of 57539 endpoints miss, by 0.01656 ns in all
           fail hold/shift/TT: -0.00036 ns, same path; 1 of 57523 endpoints
           fail hold/shift/FF: -0.014975 ns, same path; 33 of 57523 endpoints miss, by 0.08248 ns in all
   PASS  corners      11 of 11 items passed, 3695 s
   PASS  macros       19 of 19 items passed, 3834 s
   PASS  exceptions   3 of 3 items passed, 7146 s
   PASS  constrained  19 of 19 items passed, 7147 s
   OPEN  clocks       11 of 13 items passed, 7148 s
           fail slew/func/TT: 87.913 ps (at most 60), u_read_ctrl.g_pipe[1].flight_mem[9][31]$_DFF_P_/CLK; 95 of 27000 pins over
           fail slew/shift/TT: 87.913 ps (at most 60), same pin; 95 of 27000 pins over
   PASS  sdc          21 of 21 items passed, 7148 s
   PASS  routing      6 of 6 items passed, 7996 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_line_change_ar_cycles=8 bench_copy_gbps=67.66 synth_cells=1.3024e+05 die_area_um2=80633 core_area_um2=79398 cell_area_um2=21568 wire_length_um=1.3561e+06 power_mw=181.29 period_ns=0.9375 setup_slack_ns=0.000599 hold_slack_ns=-0.014975 timed_endpoints=1.1595e+05 exceptions=11 excepted_endpoints=636 max_delays_ns=0.9375
   SIGNOFF OPEN kaituna_tce (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(the paths are ``u_read_ctrl.g_pipe[1]`` registers; the lines are shortened here.) Setup passes in
both modes at SS, TT and FF, for the first time in a sign-off run. Every hold miss has the worst path
of the final stage's own report, a scan input whose capture register hangs on the late level-4
branch, so the shift misses (33 endpoints at FF) are the chain hops into that branch; run 30 had 163
at FF. The slew misses are at SS only, and TT and FF pass. The ``ir`` group's analysis read 1.65% on
VDD and 1.60% on VSS, with the supplies at the 30 M9 pin shapes of each net (run 30: 1.65% and
1.71%).

The ``clocks`` group passes the port-register skew for the first time (44.8 / 36.0 / 32.3 ps at
SS / TT / FF against 46.9 ps, 0 of 674 port registers over; run 30: 64.5 / 67.3 / 71.8 ps) and
misses only the clock slew at TT (87.9 ps on 95 pins; run 30: 82.5 ps on 60), whose pins were not
read on this run. The ``routing`` group reports for the first time and passes. The verdict is
SIGNOFF OPEN: everything that fails is listed in ``signoff/pending``.

``make signoff`` ended at 05:38 after 2 h 14 min (peak resident memory of one process 15.2 GB, no
swap used) and printed:

.. code-block:: text

   PASS build: gds and views built
   OPEN kaituna_tce: SIGNOFF OPEN kaituna_tce (not signed off): 24 passed; open: slack, clocks, electrical
   PASS utilization/start: utilization: 54.1% against a starting target of 54%, within 1.0 points
   PASS cell_mix/slvt_share: cell_mix: 143622 standard cells, 17599 SLVT, share 12.3% (limit 35.0%)
   PASS clock_report/insertion: ss insertion delay 339.2 ps, limit 350 ps
   FAIL clock_report/skew: ss skew among unscheduled sinks 92.6 ps, limit 80 ps
   FAIL clock_report/offsets_ss: ss offset of u_meta_cache.g_way[0].u_data.u_macro/clk -106.4 ps against a plan of -90 ps, tolerance 15 ps, and 17 more
   FAIL clock_report/offsets_ff: ff offset of g_stage[0].g_bank[0].u_bank.u_macro/rclk -47.7 ps against a plan of -72 ps, tolerance 15 ps, and 5 more
   PASS clock_report/hold_share: hold buffers 2278 cells, 166.1 um2, 0.77% of 21540.1 um2 of standard cells, limit 10%
   PASS scan_shift/chains: kaituna_tce: 26956 scan flops, 44 flops off the chains
   PASS scan_shift/balance: balance: longest 1705 flops, 1.2% over the mean of 1684.8, limit 5% (shortest 1383)
   PASS reset_xcheck/controls: ready_high: resets low for 16 ns, then 400 mclk cycles with AXI ready 1 and AHB idle
   PASS check-bad-utilization: caught: utilization: 43.6% against a starting target of 54%, outside the tolerance of 1.0 points
   PASS check-bad-cells: caught: cell_mix: SLVT share over the limit
   PASS check-bad-hold: caught: FAIL hold buffers 2278 cells, 166.1 um2, 0.77% of 21540.1 um2 of standard cells, limit 0%
   PASS clock-report-bad: caught: FAIL ss skew among unscheduled sinks 92.6 ps, limit 1 ps
   PASS check-bad-scan: caught: scan_shift_check: chains unbalanced: longest 6 flops, 20.0% over the mean of 5.0, limit 5% (shortest 4)
   PASS check-bad-reset: caught: reset_xcheck: unknown after reset: ready_low m_axi_arvalid
   PASS check-bad-views: caught: FAIL sdc_func plain: line 3, source /opt/signoff/sdc.tcl: invalid command name "source"
   signoff: 15 pass, 1 open, 3 fail

The three failures are the own clock report's, which were not in ``signoff/pending`` when the run
started; their rows were added after it, with the cause of the offset misses found on this run.
``runs/signoff.csv`` was renewed by ``--record``.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time
   * - synthesis to placement
     - 1 to 8
     - 22:59 to 23:10 (11 min)
   * - clock tree and shift session
     - 8
     - 23:10 to 23:38 (28 min)
   * - global route and shift session
     - 8
     - 23:38 to 01:36 (1 h 58 min)
   * - detailed route
     - 12
     - 01:36 to 03:07 (1 h 31 min, 1 h 24 min in the router)
   * - final stage and GDS
     - 8
     - 03:07 to 03:25 (18 min)
   * - ``make signoff`` (sign-off command at ``-j 12``, views, own checks)
     - 12
     - 03:25 to 05:38 (2 h 14 min)

The ``lock`` group reads N/A because the clone has no locked limits beside it; on the repository at
c471a3e, ``signoff run signoff/kaituna_tce.toml --only lock`` passes 2 of 2 and ``signoff lock``
prints LOCK PASS.

Not run
-------

``signoff run signoff/kaituna_tce.toml --release``: with items open its verdict cannot pass, and a
second full run of the command did not fit beside this one. The full ECO (``FINAL_ECO=1``). The
comparison of each hand-off SDC with its mode's SDC on the final database, and the KLayout search of
the GDS inside the notch, both last run on run 26.
