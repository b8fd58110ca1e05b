Run 39: final stage with register swaps on the run 38 route, and full sign-off
==============================================================================

Run 39 takes the routed database of run 38 (RTL of commit 0dfd5e4, ``7_route.odb``, 0 router
markers) through the final stage of commit 75b705d and then through ``make signoff THREADS=12
SIGNOFF_FLAGS=--record``. The clone of run 38 was brought from 0dfd5e4 to 75b705d; the commits
between them change the bench, documents, run records and ``flow/8_swaps.tcl``, and no RTL, so by
the content stamps only the final stage and what follows it ran again. ``make signoff`` ran on
cores 0 to 13 (``taskset``) with nothing else heavy on the machine, from 08:18 to 10:15. Run 40 takes the same route through a
later final stage and is the layout of record in ``README.md``.

Commit 75b705d extends the register swaps of the final stage, which change no footprint and so need
no new placement or wiring: a capturing register of a missing setup path may now take its SLVT twin
as well as a launching one, and for hold at FF the launching or capturing register of a missing
path takes the next slower flavour (SLVT to LVT, LVT to RVT). Each swap is kept only where the
figure that it aims at gets better and no other gets worse (``flow/8_swaps.tcl``). Between this run
and the commit that describes it, only the log line that counts the swaps changed (it said "faster"
of all of them).

Final stage
-----------

.. code-block:: text

   route ss: setup wns -59.4 tns -145.9, hold wns -0.2
   route ff: setup wns 243.1 tns 0.0, hold wns -20.5
   swaps ss: setup wns -20.3 tns -20.3, hold wns -0.2               (14 cells by the resizer)
   swaps: setup ...u_merge_pipe.c_buffer$_DFF_P_ to SDFHx1_ASAP7_75t_SL: setup -20.3 to -17.1 ps, kept
   swaps: setup ...u_merge_pipe.c_valid$_SDFFE_PP0P_ to SDFHx1_ASAP7_75t_SL: setup -17.1 to -1.7 ps, kept
   swaps: setup ...u_merge_pipe.w1_widths\[3\]$_DFF_P_ to SDFHx1_ASAP7_75t_SL: setup -1.7 to 3.8 ps, kept
   swaps with setup registers ss: setup wns 3.8 tns 0.0, hold wns -0.2
   swaps: hold g_encode\[0\].u_encode_pipe.e2_tag\[1\]$_DFF_P_ to SDFHx1_ASAP7_75t_R: hold -20.5 to -9.9 ps at FF, kept
   ...                                                              (23 more, each kept)
   swaps: 24 of 24 registers swapped for hold
   swaps with hold registers ss: setup wns 3.8 tns 0.0, hold wns 9.3
   swaps with hold registers ff: setup wns 243.1 tns 0.0, hold wns -7.6
   eco: 41 cells swapped to a faster threshold voltage             (the old wording; 24 of them are slower)
   final ss: setup wns 3.8 tns 0.0, hold wns 9.3
   final ff: setup wns 243.1 tns 0.0, hold wns -7.6
   Design area 35038 um^2 44% utilization.

The third setup swap is the capturing register of the path that ended run 38 at -1.7 ps
(``c_valid`` to ``w1_widths[3]``, an LVT flop with 30.8 ps of setup time at SS). The 24 hold swaps
took 23 of the 24 hold misses at FF away; the one left, ``e2_tag[1]`` to ``result_done[0]/SI``
(-7.6 ps), has both registers at RVT already, so no swap is left for it. The stage took 9 minutes,
the GDS 6.

Sign-off command
----------------

``signoff run signoff/kaituna_tce.toml -j 12 --out build/signoff/kaituna_tce.full --record`` ran
beside the views and the own checks, from 08:33 to 10:12:

.. code-block:: text

   SIGNOFF OPEN kaituna_tce (not signed off): 24 passed; open: slack, clocks, electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   PASS  design 14/14, equiv 6/6, placement 4/4, rtl 6/6, bench 16/16, coverage 3/3, gatesim 24/24,
         mutants 2/2, crossings 10/10, grid 7/7, lvs 7/7, parasitics 3/3, corners 11/11, power 4/4,
         drc 3/3, exceptions 3/3, constrained 19/19, sdc 21/21, ir 2/2, ...
   OPEN  slack        37 of 39 items passed
         fail hold/func/FF: -0.007554 ns, g_encode[0].u_encode_pipe.e2_tag[1]$_DFF_P_/QN to
              g_encode[0].u_encode_pipe.result_done[0]$_SDFFE_PP0P_/SI; 1 of 58055 endpoints miss
         fail hold/shift/FF: -0.008978 ns, u_desc_queue.desc_mem[3][136]$_DFF_P_/QN to
              u_tile_walker.d[136]$_DFF_P_/D; 95 of 58039 endpoints miss, by 0.3179 ns in all
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS and slew/shift/SS: 38 pins over; worst g_decode[0].u_decode_pipe.row_data[74]$_DFF_P_/D
              0.4229 ns, _151171_/Y 0.4088 ns (at most 0.32)
   OPEN  clocks       11 of 13 items passed
         fail slew/func/TT and slew/shift/TT: 79.782 ps (at most 60),
              u_read_ctrl.g_pipe[0].flight_mem[17][21]$_DFF_P_/CLK; 19 of 27292 pins over
   figures: bench_copy_gbps=67.33 bench_shared_copy_gbps=65.22 synth_cells=1.3404e+05 cell_area_um2=21946
            wire_length_um=1.3868e+06 power_mw=183.13 setup_slack_ns=0.003838 hold_slack_ns=-0.008978

Setup, from the command's items:

.. code-block:: text

   setup/func/SS   +3.8 ps    u_meta_cache.epoch[2]$_SDFFE_PP0P_/QN to u_meta_cache.line_q[18]$_DFF_P_/D
   setup/func/TT   +176.4 ps  m_axi_wready to _231369__split2/ENA
   setup/func/FF   +231.3 ps  m_axi_wready to _231369__split2/ENA
   setup/shift/SS  +5,375.8 ps, TT +5,511.5 ps, FF +5,568.9 ps
   hold/func/SS +20.3 ps, hold/func/TT +8.7 ps, hold/shift/SS +5.9 ps, hold/shift/TT +2.6 ps

The worst shift hold path at FF, from the command's ``timing/shift/FF/hold.rpt``, launches from the
descriptor queue on the ``hclk`` tree and captures in the walker on the ``mclk`` tree, both behind
clock gates, with ``scan_clk`` driving both trees:

.. code-block:: text

   0.2454 ^ _231264__split8/GCLK (ICGx5_ASAP7_75t_SL)
   0.2465 ^ u_desc_queue.desc_mem[3][136]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.2796 ^ u_desc_queue.desc_mem[3][136]$_DFF_P_/QN
   0.2969 v u_tile_walker.d[136]$_DFF_P_/D                 data arrival time
   0.2963 ^ _231465__split11/GCLK (ICGx5_ASAP7_75t_SL)
   0.2985 ^ u_tile_walker.d[136]$_DFF_P_/CLK
   0.0080 clock uncertainty, -0.0076 clock reconvergence pessimism, 0.0069 library hold time
  -0.0090 slack (VIOLATED)

Why the flow never repairs these paths was read in an OpenSTA session of the final database with
the ``shift`` SDC at FF: with ``scan_en`` held at 1, as the mode holds it, no hold miss is reported
and ``u_tile_walker.d[237]`` is an unconstrained endpoint whose clock pin has no clock (OpenSTA
passes no rising edge through a clock gate whose SE pin is held at 1); with the case analysis of
``scan_en`` removed, the same session reports -9.0 ps on 94 endpoints, the command's figure. The
hold arcs of SDFHx1 from CLK to D include one with no condition, next to the two conditioned on
``!SE``, so the check is real. The shift sessions of the tree and global-route stages hold
``scan_en`` at 1 and therefore never repair these paths; leaving it free there needs a new route
and was not done in this run.

Own checks of ``make signoff``
------------------------------

.. code-block:: text

   PASS build: gds and views built                       (34 view read-back checks pass)
   PASS utilization/start: 54.9% against a starting target of 54%, within 1.0 points
   PASS cell_mix/slvt_share: 146824 standard cells, 18027 SLVT, share 12.3% (limit 35.0%)
   PASS clock_report/insertion: ss insertion delay 344.8 ps, limit 350 ps
   OPEN clock_report/skew: ss skew among unscheduled sinks 89.1 ps, limit 80 ps
   OPEN clock_report/offsets_ss: 4 misses, u_meta_cache.g_way[1].u_data.u_macro/clk -68.4 ps against -90 ps ...
   FAIL clock_report/offsets_ff: 5 misses, u_meta_cache.g_way[1].u_data.u_macro/clk -49.3 ps against -72 ps ...
   PASS clock_report/hold_share: hold buffers 2377 cells, 173.3 um2, 0.79% of 21918.0 um2 of standard cells
   PASS scan_shift/chains: 27248 scan flops, 44 flops off the chains
   PASS scan_shift/balance: longest 1725 flops, 1.3% over the mean of 1703.0, limit 5%
   PASS reset_xcheck/controls
   PASS every failing case (utilization, cells, hold, clock report, scan, reset, views)
   signoff: 15 pass, 3 open, 1 fail

The offsets at FF passed on run 37 and miss here on the five metadata macros, so their row is back
in ``signoff/pending`` with this run's figures. Clock report skew (from ``make clock-report``):

.. code-block:: text

   clock_report ss: 25892 unscheduled mclk sinks, nominal latency 293.1 ps
   clock_report ss: earliest 255.7 ps at u_read_ctrl.g_pipe[1].flight_mem[0][0]$_DFF_P_/CLK
   clock_report ss: latest 344.8 ps at u_merge_ctrl.g_pipe[0].u_merge_pipe.total[8]$_SDFFE_PP0P_/CLK
   clock_report ff: earliest 172.5 ps, latest 240.8 ps, skew 68.3 ps

Congestion is that of the run 38 global route (no overflow; M2 49.15%, M3 46.77%, M4 41.28%, M5
24.16%, M6 25.50%, M7 6.12%, ``38_one_surface.rst``). Routed wire, from the command: 1,386,843 um
(M2 203,336, M3 393,660, M4 330,249, M5 214,439, M6 193,233, M7 51,924). IR drop: 2.02% on VDD,
1.97% on VSS. Power: 183.1 mW at TT on ``test=workload``.

Against run 37
--------------

Met in both: setup in both modes at every corner (+3.8 ps at SS against +1.9 ps), LVS, DRC,
routing, IR, gate-level bench, port-register skew (33.1 ps at SS against 41.8 ps), insertion delay
(344.8 ps against 339.5 ps), SLVT share, scan balance. Worse: func hold at FF (-7.6 ps against -3.1
ps, one endpoint each), slew at SS (worst 422.9 ps against 380.3 ps, 38 pins each), clock slew at
TT (79.8 ps on 19 pins against 70.9 ps on 32), own skew (89.1 ps against 88.0 ps) and the offsets at
FF (5 misses against none). Better: shift hold (-9.0 ps at FF on 95 endpoints and met at TT,
against -23.3 ps at FF on 88 and -10.8 ps at TT on 10) and the offsets at SS (4 misses against 9).

The layout picture is ``39_layout.png`` (``make readme-image`` on this database).

Not run
-------

``signoff run --release``, since open items fail its bars. The ``lock`` group reads N/A in the clone,
which has no locked limits beside it. No ECO with new cells: the hold and slew misses stay as listed.
