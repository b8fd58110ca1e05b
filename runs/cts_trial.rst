Clock tree trial on the first placed netlist
=============================================

The clock tree stage (``flow/5_cts.tcl``) was run on a copy of the placed checkpoint of run 01, in which some units were still stubs. That checkpoint holds 173,617 instances, 24,545 scan flops and the 20 SRAM macros, and its placed setup WNS at SS is -6.7 ns, so every timing repair step was left out of these runs. They judge the tree and the scheduled taps only. Arrivals are taken on placement estimates with the clock wires at M5 resistance, and the clock report (``scripts/clock_report.tcl``) was run on each resulting database with one corner loaded.

.. image:: cts_trial.png
   :width: 500

The tree builder was given the two mux outputs and placed 1,195 buffers on the ``mclk`` tree, eight to nine buffers deep, and 72 on ``hclk``:

.. code-block:: text

   [INFO CTS-0010]  Clock net "g_decode\[0\].u_decode_pipe.clk" has 23158 sinks.
   [INFO CTS-0012]     Minimum number of buffers in the clock path: 8.
   [INFO CTS-0013]     Maximum number of buffers in the clock path: 9.

Insertion delay
---------------

The first run built the tree from LVT buffers (BUFx8 to BUFx16f, BUFx24 at the root). It met the skew target but missed the insertion limit at SS by 14 ps:

.. code-block:: text

   clock_report ss: 23158 unscheduled mclk sinks, nominal latency 337.9 ps
   clock_report ss: latest 363.6 ps at u_read_ctrl.g_pipe[0].beat_error[92]$_DFFE_PP_/CLK
   FAIL ss insertion delay 363.6 ps, limit 350 ps

The tree buffers were changed to SLVT. About 1,300 buffers move into the SLVT share, which is a small part of 174,000 cells, and the mean latency at SS fell by 41 ps.

.. list-table:: Unscheduled ``mclk`` sinks
   :header-rows: 1

   * - Run
     - Buffers
     - SS mean
     - SS latest
     - SS skew
     - FF mean
     - FF latest
     - FF skew
   * - 1
     - LVT
     - 337.9 ps
     - 363.6 ps
     - 51.7 ps
     - 211.7 ps
     - 236.5 ps
     - 42.2 ps
   * - 2
     - SLVT
     - 296.9 ps
     - 320.5 ps
     - 44.2 ps
     - 198.8 ps
     - 222.5 ps
     - 40.0 ps

Scheduled offsets
-----------------

Each group found its chain length in two to four rounds, for example:

.. code-block:: text

   cts: tap stage_write with 0 chain stages lands -51.6 ps from its target
   cts: tap stage_write with 3 chain stages lands -14.2 ps from its target
   cts: tap stage_write with 4 chain stages lands -4.9 ps from its target

In run 1 the leaves were sized for SS alone, and every SS offset landed within 15 ps of its plan (-86 to -93 ps for the -90 ps groups, about -61 ps for ``wclk``). At FF the same taps gave -56 to -78 ps, up to 28 ps earlier than the FF plan. The register tree is wire-heavy and keeps about 0.66 of its SS latency at FF, while a buffer chain keeps about 0.58, so the FF offset of a tap comes out near 0.8 of its SS offset instead of the 0.55 that the plan assumes.

Run 2 sized the chains and leaves against the larger of the two misses. That only spread the error over both corners, and it broke the SS plan for the merge and ``wclk`` groups:

.. list-table:: Offsets in run 2 (ps)
   :header-rows: 1

   * - Group
     - Planned SS
     - Achieved SS
     - Planned FF
     - Achieved FF
   * - merge ``clk``
     - -90
     - -71.5 to -71.9
     - -50
     - -66.7 to -67.0
   * - data ``clk``
     - -90
     - -87.2 to -90.3
     - -50
     - -58.3 to -62.6
   * - tag ``clk``
     - -90
     - -86.3 to -91.2
     - -50
     - -58.9 to -63.5
   * - staging ``rclk``
     - -90
     - -76.2 to -81.0
     - -50
     - -70.8 to -75.8
   * - staging ``wclk``
     - -60
     - -44.3 to -49.1
     - -33
     - -52.3 to -57.3

The sizing now puts the SS miss first and uses the FF miss only to break near ties, because SS sets the read margin that the offsets are planned for. An FF offset that is earlier than planned still covers the macro input hold. It costs hold margin on the paths from the macro outputs instead. Meeting both columns of the plan at once would need a tap that scales with the corners like the tree does, which a buffer chain cannot do, so the FF column of the skew schedule has to be replanned from measured figures.

Placement of run 04
-------------------

The placement of run 04 carries 232 clock gates, and the tree stage was started on it twice before this record was closed. With the gated nets listed to the tree builder, each gate got a tree of its own that was not balanced against the free branches. With the roots left for the tree builder to find, it found 226 clock nets and did not balance them either. ``report_clock_latency`` (both corners loaded, so the early figure is FF and the late one SS) gave:

.. list-table::
   :header-rows: 1

   * - Roots
     - Earliest
     - Latest
   * - listed, with every gated net
     - 147.9 ps
     - 496.5 ps
   * - found by the tree builder
     - 204.9 ps
     - 561.3 ps

The latest SS arrival is far above the 350 ps limit in both cases, so the gated branches need a tree of their own design (gates placed and driven from a balanced trunk) before this netlist can meet the insertion and skew targets. Neither run reached repair or the clock report.

Not checked
-----------

No timing repair, routing or extraction was run, so the hold-buffer share, routed offsets and the SS and FF slacks are not known. The taps were tuned and measured on placement estimates. The run of ``flow/6_groute.tcl`` to ``flow/9_views.tcl`` was tried only on a small stand-in netlist in a scratch folder, where global routing, the GDS stream and the hand-off views completed and detailed routing stopped with DRT-0255 at the SRAM pins of that stand-in floorplan.
