Run 17: first routed database, GDS, views and the full sign-off run
===================================================================

This run takes the run 16 global route (run 15 tree, row floorplan) through one iteration of
detailed routing, the final stage without ECO, GDS, the hand-off views, ``signoff run`` in full and
the project's own checks. It is dirty by design: its purpose is a routed database on which every
check runs once, and the first full list of misses. The floorplan that it rests on has since been
replaced (``18_floorplan.rst``).

Detailed route
--------------

``DROUTE_END_ITER=0 make route`` equivalent (``flow/7_route.tcl`` on 12 threads, from the run 16
``6_groute.odb``). Iteration 0 gave the same count as in run 16, and the stage wrote
``7_route.odb`` and then stopped on its limit of 200 markers, as it is written to:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 57411.
   route: 57411 violations after detailed routing
   Error: 7_route.tcl, 25 route: 57411 violations remain, see build/kaituna_tce/reports/7_route_drc.rpt
   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:19:38
   Maximum resident set size (kbytes): 45785836

Final stage
-----------

``FINAL_ECO=0`` (``flow/8_final.tcl``): fill, extraction with OpenRCX, reports and the flow's own
drop analysis, 9 minutes on 12 threads. The first pass found that the netlist and the SPEF named
1,125 nets exactly like instances: the clock tree stage named each pad and tap net after the buffer
that drives it (``clock_pad_1`` and so on). OpenSTA then dropped the parasitics of those nets
(``STA-1652 ... pin clock_pad_589:16 not found``, over 1,000 times), and the gate-level simulation
of the sign-off command stopped in Yosys (``Cannot add cell `\clock_pad_1' because a signal with the
same name was already created``). A second pass of the sign-off command found 13 nets with two
drivers on ``scan_out``: restitching a chain after the tree moves the port to the new last flop, and
the old net keeps the port's name with the repair buffers that drove it, so the netlist writer joins
the two. ``flow/5_cts.tcl`` now names its nets ``..._out``, and the final stage renames any net that
shares a name with an instance, or with a port that it does not carry (1,138 nets here, 0 expected
on a tree built by the fixed stage). The buffers left on the old ``scan_out`` nets drive nothing and
are still in the layout.

.. code-block:: text

   final names: 1138 nets renamed apart from instances and ports
   final ss: setup wns -1101.6 tns -416215.5, hold wns -93.2
   final ff: setup wns -418.6 tns -3213.4, hold wns -119.9

The worst path is the one of run 16, a ``row_valid`` register into a clock gate enable through
nets of 67.5 and 94.0 fF that global routing detoured around the macro rows:

.. code-block:: text

     3   67.5  881.0  328.6  836.0 ^ g_decode[1].u_decode_pipe.row_valid$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     2    1.2  166.4  324.3 1160.3 v _213102_/Y (INVx1_ASAP7_75t_R)
     4   94.0  563.6  142.7 1303.0 v _213103_/Y (AND2x2_ASAP7_75t_R)
     1   18.5  559.8  829.2 2132.2 ^ _215812_/Y (AOI21x1_ASAP7_75t_SL)
               562.3   21.8 2154.0 ^ _221385_/ENA (ICGx1_ASAP7_75t_R)
                           -1098.6   slack (VIOLATED)

The flow's own drop analysis (every top strap a source, SS) gave 5.76% on VDD and 27.97% on VSS.
The VSS drop sits in cells of the macro rows' bands (y = 75 to 125 um across the die, and 150 to
200 um in the top arm); the cause was not found in this run. The sign-off figure is given below.

GDS, views and picture
----------------------

``make gds`` streamed the DEF with the kit's cell GDS in one minute; the fakeram and fakeregfile
macros stay empty cells. ``make views`` wrote LEF, Liberty at SS, TT and FF (one session each),
netlist, SPEF and SDC for both modes into ``build/kaituna_tce/views``. ``make route-image`` drew
``kaituna_tce_route.png`` (M2 to M7) from the GDS.

.. figure:: kaituna_tce_route.png

   Run 17, M2 to M7 of the GDS, on the row floorplan.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-utilization``
     - pass, 53.6% at the start
   * - ``check-cells``
     - pass, SLVT share within 35%
   * - ``clock-report`` at SS
     - 20 misses: insertion 559.1 ps (limit 350), skew among unscheduled sinks 196.3 ps (limit 80),
       nominal latency 417.0 ps, 18 of 28 scheduled offsets more than 15 ps from plan
   * - ``clock-report`` at FF
     - 18 misses: insertion 414.6 ps, skew 178.0 ps, nominal latency 283.3 ps
   * - hold buffers
     - 6,134 cells, 447.2 um2, 2.11% of the standard-cell area (limit 10%)
   * - ``check-scan``
     - every chain of the final netlist shifts a pattern end to end (1,381 to 1,678 flops), balance
       17.7% against 10% (listed)
   * - ``check-reset-x``
     - pass
   * - failing cases
     - see ``make signoff-summary`` below

``signoff/skew_schedule.csv`` was written by ``scripts/clock_report.tcl`` from this database.

Sign-off run
------------

``make signoff-run SIGNOFF_FLAGS=--record`` (``signoff run signoff/kaituna_tce.toml -j 10``) on
this database, both modes, SS, TT and FF. Its first attempt was stopped when the net names above
were found and the final stage was run again; the figures below are from the second, on the
renamed database. Results as the command printed them (seconds from the start of the run):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 83 s
   PASS  design       14 of 14 items passed, 117 s
   FAIL  structure    6 of 7 items passed, 129 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 145 s
   PASS  coverage     3 of 3 items passed, 202 s
   FAIL  crossings    1 of 2 items passed, 465 s
   PASS  equiv        6 of 6 items passed, 498 s
   PASS  placement    4 of 4 items passed, 782 s
   PASS  mutants      2 of 2 items passed, 871 s
   PASS  gatesim      24 of 24 items passed, 912 s
   FAIL  lvs          6 of 7 items passed, 1445 s
   FAIL  rtl          3 of 6 items passed, 2314 s
   FAIL  drc          3 of 26 items passed, 2700 s
   FAIL  grid         6 of 7 items passed, 3031 s
   PASS  parasitics   3 of 3 items passed, 4315 s
   FAIL  electrical   0 of 13 items passed, 4315 s
   OPEN  slack        32 of 45 items passed, 4326 s
   PASS  corners      11 of 11 items passed, 4326 s
   PASS  exceptions   3 of 3 items passed, 8221 s
   PASS  constrained  19 of 19 items passed, 8223 s
   FAIL  clocks       8 of 13 items passed, 8223 s
   PASS  sdc          21 of 21 items passed, 8224 s
   PASS  power        4 of 4 items passed, 8532 s
   ERROR ir           0 of 1 items passed, 8534 s
           error run: the current of clock_tap_root, clock_tap_merge_leaf3, clock_tap_merge_leaf2 and 80 more
           cannot be counted, since their supply pins are on no supply net

The run was still in its routing check (in tiles) after 2 hours 23 minutes when the session had to
close, so ``routing``, ``macros``, ``levels``, ``goals``, ``faults`` and ``record`` gave no result
and the run printed no verdict. With ``structure``, ``crossings``, ``lvs``, ``rtl``, ``drc``,
``grid``, ``electrical``, ``clocks`` and ``ir`` failed, it could not have passed. ``--record`` wrote
nothing, so ``runs/signoff.csv`` still holds the figures of the earlier record.

What each miss is, and what follows from it:

- ``structure``: the configuration listed no constant outputs or unread inputs. The constant AXI
  fields (low address bits, burst type, size, cache and protection attributes, upper length and ID
  bits, ``wlast``) and the unread AHB-Lite inputs and ``m_axi_rlast`` are now listed under
  ``[[allow]]`` with their reasons, and the 13 ``scan_out`` nets with two drivers were the
  restitching fault above. ``signoff run --only structure,crossings`` on the renamed database then
  passed ``structure`` 7 of 7.
- ``crossings``: the configuration had no ``[[crossing]]`` entry. With the resets, the Gray
  pointers, the queue clears and the queue words listed, 8 of 9 items pass. The miss is real: the
  ``busy`` and ``draining`` status bits are decoded from the walker state in ``mclk`` (``state !=
  IDLE``) and go into the ``hclk`` synchronizers without a register, so the decode can glitch into
  the first stage. The fix is a register in ``mclk`` ahead of each synchronizer, an RTL change that
  this report is the reason for.
- ``gatesim``: 24 of 24 on the synthesized and the final netlist, so the ``kaituna_tce:gatesim``
  row has been removed.
- ``equiv`` passes with the scan ports and ``scan_en`` listed under ``[[inserted]]``. ``rtl`` fails
  because 2,751 registers of the final netlist do not match an RTL register by name (synthesis
  merges equal registers, for example the eight ``m_axi_wstrb`` registers, and appends
  ``$_DFF_`` suffixes), so the 21,972 registers that they feed read as different. Keeping register
  names in synthesis is the fix.
- ``lvs``: 2,533 shorts, and ``drc``: 2,579 markers in rules that stock blocks keep clean, on the
  165 of 825 windows that the deck ran on (M4 bends 666, M4 spacing 518 and 364, M6 width 221), from
  the markers that one router iteration leaves.
- ``grid``: 166 supply pins of the clock tree's tap buffers on no net, because ``global_connect``
  skips dont_touch instances. The final stage now ties them; that was not run again in this session.
- ``electrical``: 3,012 slew and 100 capacitance misses at SS. The worst slew, 79.5 ns on the D pins
  of ``g_decode[1].u_decode_pipe.crosses[30]`` and ``[31]``, is the 74,104 ps of run 16's
  global-route report: those registers take a constant, and one ``TIEHIx1`` cell drives 573 pins
  across the die (one ``TIELOx1`` drives 53). The flow needs a tie cell for each group of nearby
  loads. The capacitance misses are nets detoured around the macro rows.
- ``clocks``: port-register skew on ``mclk`` 93.9 ps at SS against 46.9 ps (3 of 646 port
  registers, 221 at FF), and clock slew up to 417.6 ps at TT against 60 ps at 662 of 26,584 clock
  pins, on clock nets that the route detoured and nothing repaired.
- ``ir``: not measured, for the cause of the ``grid`` miss (83 tap buffers whose current has no
  supply net). The flow's own analysis above is the only drop figure of this database.
- ``slack``: setup -1,101.6 ps at SS in ``func`` (2,603 of 55,482 endpoints), hold -119.9 ps at FF in
  ``func`` (1,991 endpoints), and in ``shift`` hold -206.3 ps at SS across the synchronizers and
  removal -183.9 ps from ``mresetn``. The route had no repair.

Every miss stands in ``signoff/pending`` with its figure.

Detailed route of the new floorplan
-----------------------------------

A detailed route of the run 18 global route was started on 8 threads beside the sign-off run. It
was killed by the kernel's out-of-memory handler after 31 minutes, at 28 GB, while the sign-off run
shared the machine (its score had been raised so that it, and not the sign-off run, would go first).
It gave no figure.
