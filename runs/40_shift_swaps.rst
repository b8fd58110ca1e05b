Run 40: final stage with shift-mode register swaps on the run 38 route, and full sign-off
==========================================================================================

Run 40 takes the routed database of run 38 (RTL of commit 0dfd5e4) through the final stage of
commit e6c1fd8 and ``make signoff THREADS=12 SIGNOFF_FLAGS=--record``, in a clean clone of e6c1fd8
whose build folder held copies of run 38's stage databases and content stamps up to ``7_route``, so
that only the final stage and what follows it ran (10:35 to about 12:45, on cores 0 to 13, beside
the CI command on a clone of 20350a9 until 11:00). It is the layout of record in ``README.md``.

The final stage of e6c1fd8 adds to that of run 39 (``39_signoff.rst``) a session in the ``shift``
mode with ``scan_en`` free, since OpenSTA gives a register behind a clock gate whose SE pin is held
at 1 no clock and so never timed the walker's copy of the descriptor in ``shift``. It swaps the
launching registers of the missing hold paths one flavour slower in rounds, and the ``func``
session keeps the swaps only where ``func`` setup and hold stay no worse:

.. code-block:: text

   swaps with hold registers ss: setup wns 3.8 tns 0.0, hold wns 9.3
   swaps with hold registers ff: setup wns 243.1 tns 0.0, hold wns -7.6
   shift swaps route: hold wns 2.6 ps at TT, -9.0 ps at FF, tns -317.8 ps, 94 misses
   shift swaps: round 1, 139 launching registers one flavour slower: hold -9.0 to -7.6 ps at FF, ... 94 to 45 misses, proposed
   shift swaps: round 2, 46 launching registers one flavour slower: ... tns -114.6 to -33.2, 45 to 15 misses, proposed
   shift swaps: round 3, 13 launching registers one flavour slower: ... tns -33.2 to -9.5, 15 to 6 misses, proposed
   shift swaps: round 4, 1 launching registers one flavour slower: ... tns -9.5 to -9.5, 6 to 5 misses, proposed
   swaps: 199 shift proposals: setup 3.8 to 3.8 ps (TNS 0.0 to 0.0) at SS, hold -7.6 to -7.6 ps at FF (1 to 1 misses), ..., kept
   eco: 240 cells swapped to another threshold voltage
   final ss: setup wns 3.8 tns 0.0, hold wns 9.3
   final ff: setup wns 243.1 tns 0.0, hold wns -7.6

Sign-off command:

.. code-block:: text

   SIGNOFF OPEN kaituna_tce (not signed off): 24 passed; open: slack, clocks, electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   fail hold/func/FF: -0.007554 ns, g_encode[0].u_encode_pipe.e2_tag[1]$_DFF_P_/QN to
        g_encode[0].u_encode_pipe.result_done[0]$_SDFFE_PP0P_/SI; 1 of 58055 endpoints miss
   fail hold/shift/FF: -0.007554 ns, the same path; 6 of 58039 endpoints miss, by 0.009572 ns in all
   fail slew/func/SS and slew/shift/SS: 38 pins over; worst g_decode[0].u_decode_pipe.row_data[74]$_DFF_P_/D 0.4229 ns
   fail slew/func/TT and slew/shift/TT (clocks): 79.782 ps, u_read_ctrl.g_pipe[0].flight_mem[17][21]$_DFF_P_/CLK; 19 of 27292 pins
   figures: setup_slack_ns=0.003838 hold_slack_ns=-0.007554 power_mw=183.13 cell_area_um2=21946 wire_length_um=1.3868e+06

``make signoff``: 15 pass, 4 open (the command, ``clock_report/skew`` 89.1 ps, ``offsets_ss`` 4
misses, ``offsets_ff`` 5 misses, each listed in ``signoff/pending``), 0 fail; every failing case is
caught. Every figure other than the ``shift`` hold is the same as in run 39: setup +3.8 ps at SS,
slew, clock slew, IR (2.02% / 1.97%), power (183.1 mW), SLVT share (12.3%), insertion (344.8 ps),
hold buffers (0.79%), scan balance (1.3%). The ``shift`` hold went from -9.0 ps on 95 endpoints to
-7.6 ps on 6 (the worst is the ``func`` scan-input path, whose registers are RVT already).

The paths of the five remaining ``D`` pin misses were not read. The layout picture is that of run
39 (``39_layout.png``), since the swaps move nothing. ``signoff run --release`` was not run.
