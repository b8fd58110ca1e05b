Kaituna-TCE integration notes
=============================

Kaituna-TCE is delivered as one hard block, ``kaituna_tce``, and the accelerator carries four copies. The block is 327.456 x 246.240 um with its top-right quarter (163.728 x 123.120 um) notched out for the memory-side fabric router. Signals are routed on M1 to M7, and the supply mesh on M8 and M9 carries the only supply pins. This note gives what the chip level must provide around each copy and what the hand-off views contain.

The pin tables come from run 36, the routed block of the RTL of commit dadcce3. Every other figure here comes from run 34, the release 1.0 database built from an empty build folder with the flow of commit 9227947, unless another source is named; run 36's clock figures, scan chains and view read-back are given in its run record. Neither database is signed off. Their open items are listed in the README under Targets and results and in ``signoff/pending``, and they are carried by every view below.

Pins
----

Every signal pin is a 0.024 um wide, 0.5 um deep shape at the outline. Pins on a vertical edge are on M4 and pins on the horizontal notch edge are on M5. Each interface takes its own stretch of edge:

- The left edge, above the metadata column, holds AHB-Lite, ``irq``, ``hclk``, ``hresetn`` and the scan and test ports.
- The horizontal edge of the notch holds ``mclk`` and ``mresetn`` next to the inner corner, then the AXI read address and read data channels.
- The vertical edge of the notch holds the AXI write address, write data and write response channels.

The tables below are generated from the run 36 database by ``scripts/pin_table.tcl`` (``PIN_TABLE_DB=build/kaituna_tce/final.odb openroad -exit -no_init scripts/pin_table.tcl``). Coordinates are pin centres in um from the block origin. Within a stretch the pins are evenly spaced. Bits of a bus whose order is "by name" follow the character order of their names, so ``haddr[1]`` follows ``haddr[11]``. The LEF view holds the exact shapes.

.. include:: integration_pins.rst

Power
-----

``VDD`` and ``VSS`` are pins on the M8 straps (horizontal) and the M9 straps (vertical), each 1.6 um wide. Each net has an M8 strap every 21.6 um, the two nets 10.8 um apart, and an M9 strap every 10.8 um, with ``VDD`` 3.2 um from ``VSS``. The straps stop at the notch. The LEF check of ``make views`` found no shape of the LEF view inside the notch; a search of the run 26 GDS with KLayout found no shape of any layer there, and that search was not repeated on run 34.

The chip grid connects to these straps, and the LEF obstructs the rest of M8, M9 and the Pad layer over the L. The static drop inside the block is at most 3% of the supply at its pins. The chip's own drop adds to it, so the chip must share out its limit between the two levels.

Clocks
------

.. list-table:: Clock ports
   :header-rows: 1

   * - Port
     - Frequency
     - Use
   * - ``mclk``
     - 1,066.7 MHz (937.5 ps)
     - memory-side fabric clock, all datapath, AXI and the 20 SRAMs
   * - ``hclk``
     - 250 MHz (4.0 ns), asynchronous to ``mclk``
     - configuration fabric clock, AHB-Lite, registers and interrupt
   * - ``scan_clk``
     - 100 MHz (10 ns)
     - both clock trees in scan shift only

The insertion delay of ``mclk`` from the pin to the unscheduled sinks must be at most 350 ps, so that the top can balance the block with the memory-side fabric router and the memory controller. The figures below come from ``make clock-report`` in the ``make signoff`` of run 34, one corner a session on the extracted parasitics of the final database, with the mean arrival procedure that the SDC sources.

.. list-table:: Clock arrival at the registers, from the clock pin (run 34)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean
     - Earliest
     - Latest
   * - ``mclk``, unscheduled sinks
     - SS
     - 291.5 ps
     - 246.6 ps
     - 339.2 ps
   * - ``mclk``, unscheduled sinks
     - FF
     - 195.1 ps
     - 163.6 ps
     - 235.1 ps
   * - ``hclk``
     - SS
     - 305.0 ps
     - 268.7 ps
     - 324.0 ps
   * - ``hclk``
     - FF
     - 194.5 ps
     - 170.2 ps
     - 209.1 ps

The latest ``mclk`` register arrives within the 350 ps at both corners, but the spread among the unscheduled sinks is 92.6 ps at SS against the block's own limit of 80 ps (71.5 ps at FF), because one level-4 branch of the tree arrives late (README, Known weaknesses).

The AXI port budgets count from the mean arrival at the block's registers. The top therefore balances ``mclk`` so that the registers of the router and the memory controller on the far side of each AXI path see the clock at the block's mean arrival (291.5 ps after the block's pin at SS, 195.1 ps at FF). Any difference comes out of the 375 ps on one side of the path. The AHB-Lite budgets count from the mean ``hclk`` arrival in the same way. The Liberty views carry the block's tree as clock tree paths on ``mclk`` and ``hclk`` and give every port arc from the clock pin, so a top timed with the views and propagated clocks sees the same balance.

Scheduled skew
~~~~~~~~~~~~~~

The 28 SRAM clock pins are clocked early on purpose, relative to the mean ``mclk`` arrival. The planned offsets are -90 ps at SS (-72 ps at FF) on the staging read clocks and on every metadata and merge macro, and -60 ps at SS (-48 ps at FF) on the staging write clocks. The achieved offsets of run 34 are listed in the skew schedule (``signoff/skew_schedule.csv``, written by ``make clock-report``), with the nominal latency and the hold buffers. In run 34 every offset lies within the 120 ps bound, but 18 at SS and 6 at FF miss their plan by more than the 15 ps tolerance: the 16 staging clocks arrive 21.6 to 31.1 ps later than planned at SS (-58.9 to -66.9 ps on the read clocks, -33.0 to -38.4 ps on the write clocks), and two metadata data macros 16.4 and 16.9 ps earlier. Setup and hold inside the block are timed with the achieved offsets, so these misses matter to the block's own closure and not to the top. The offsets stay inside the block: every AXI and AHB output that is not a constant leaves from a register, every input is registered before it reaches an SRAM, and the port registers are unscheduled sinks. A search of the run 26 database at SS in ``func`` (``find_timing_paths`` from every input port to the SRAM pins, and through every SRAM output to the output ports) found no path; the search was not repeated on run 34, whose RTL has the same ports and port registers. A boundary path therefore sees only the spread of the unscheduled sinks, which lie between 44.9 ps before and 47.7 ps after the mean at SS in run 34. The minimum clock tree path of the SS Liberty view (173.7 ps for a rising ``mclk``, with the 5% early derate) lies below the earliest register, because it includes the early SRAM pins. The top must balance to the mean in the table above and not to that figure.

Port budgets
------------

Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and every output as loaded with 10 fF. Delays count from the mean clock arrival at the block's registers. Minimum delays are 0 ps in both modes.

.. list-table:: Functional mode (``func``)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - AXI inputs (``m_axi_arready``, ``rvalid``, ``rid``, ``rdata``, ``rresp``, ``rlast``, ``awready``, ``wready``, ``bvalid``, ``bid``, ``bresp``)
     - ``mclk``
     - 375 ps
     -
   * - AXI outputs (every other ``m_axi_*`` port)
     - ``mclk``
     -
     - 375 ps
   * - AHB-Lite inputs (``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hwdata``, ``hready``)
     - ``hclk``
     - 2,000 ps
     -
   * - ``hreadyout``, ``hrdata``, ``hresp``, ``irq``
     - ``hclk``
     -
     - 2,000 ps
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``mclk``
     - 375 ps
     - 375 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 375 ps
     - 375 ps
   * - ``mresetn``
     - none
     - at most 937.5 ps from the pin to the reset synchronizers, without clock latency and without a hold check
     -
   * - ``hresetn``
     - ``hclk``
     - 2,000 ps, released synchronously to ``hclk``; to the reset synchronizers at most 937.5 ps beyond that, without clock latency and without a hold check
     -
   * - ``test_mode``, ``scan_en``
     - none
     - held low
     -

The clock uncertainty is 28 ps for setup and 8 ps for hold on ``mclk``, and 120 ps and 8 ps on ``hclk``. Crossings between the two clocks are bounded inside the block by one ``mclk`` period and need nothing at the top.

.. list-table:: Scan shift (``shift``)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - every AXI and AHB-Lite input, ``scan_in``
     - ``scan_clk``
     - 4,000 ps
     -
   * - every output
     - ``scan_clk``
     -
     - 4,000 ps
   * - ``test_mode``, ``scan_en``, ``mresetn``, ``hresetn``
     - none
     - held high
     -

``scan_clk`` has 120 ps of setup and 8 ps of hold uncertainty. ``mclk`` and ``hclk`` are not clocks in this mode.

Resets
------

``mresetn`` and ``hresetn`` are active low, asserted asynchronously and released through synchronizers in both domains. ``hresetn`` must be released synchronously to ``hclk`` with the timing of the AHB-Lite inputs, because the AHB-Lite port also samples it directly to tell an address phase before the release from one after it. What each reset does is specified in the Kaituna-TCE interface, section Resets. The chip level must keep to the rules below.

.. list-table:: Reset rules
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Chip level
     - Block
   * - ``hresetn`` alone
     - 16 ns
     - may be asserted at any time
     - clears the configuration side, aborts the running descriptor, finishes the tiles and AXI transactions already issued, then idles with no completion reported
   * - ``mresetn`` alone
     - 16 ns
     - must be asserted together with the memory-side fabric's reset
     - drops its AXI transactions and holds every AXI valid output, ``rready`` and ``bready`` low. The configuration side reads ``ENGINE_RESET`` as 1 and loses its queued descriptors and completions
   * - both
     - 16 ns
     - none
     - resets both sides

The minimum length of 16 ns is four ``hclk`` cycles. From the first ``hclk`` edge after ``hresetn`` falls, ``hreadyout`` is high and no transfer is accepted. Both resets must be held high through scan shift, because ``test_mode`` passes them straight to the registers.

Test
----

In functional mode ``test_mode`` and ``scan_en`` must be held low. ``scan_en`` must never be raised in functional mode, since it opens every clock gate and holds every SRAM chip enable low. In scan shift both are high, and ``scan_clk`` clocks both trees through the multiplexers at their roots. Capture with ``scan_clk`` is not one of the block's modes and is not timed. With ``test_mode`` high and ``scan_en`` low the block takes register accesses and resets only, and the doorbell must not be written. A reset must then last at least as long as the Kaituna-TCE interface gives for test mode (section Resets).

The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``. Each holds registers of one clock tree. ``scan_out`` is driven from the inverted output of the last scan flop of its chain, so a chain passes its data either true or inverted. The chains hold 26,956 scan flops. The 44 flops left off them are the reset synchronizers and the first stages of the data synchronizers. The lengths below come from ``make check-scan`` in the ``make signoff`` of run 34, which shifted every chain of the final netlist intact; the longest chain is 1.2% over the mean of 1,684.8 flops, within the 5% of the plan.

.. list-table:: Scan chains (run 34)
   :header-rows: 1

   * - Chains
     - Clock tree
     - Scan flops each
     - Data at ``scan_out``
   * - 0, 7
     - ``mclk``
     - 1,704
     - true
   * - 1 to 6, 8 to 14
     - ``mclk``
     - 1,705
     - inverted
   * - 15
     - ``hclk``
     - 1,383
     - inverted

Views
-----

``make views`` writes the views into ``views/`` of the build folder from the final database and then runs ``make views-check``, which reads each view back in a fresh OpenROAD session. ``make signoff`` builds the views, and with them the read-back checks, beside the sign-off command.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Contents
   * - ``kaituna_tce.gds``
     - the routed layout
   * - ``kaituna_tce.lef``
     - abstract with the pin shapes, the M8 and M9 supply straps and an obstruction over the L on every layer that the block uses
   * - ``kaituna_tce_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models of ``func`` at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each written with only its corner loaded
   * - ``kaituna_tce.v``
     - the routed netlist without fillers and taps
   * - ``kaituna_tce.spef``
     - the parasitics of the routed database, which serve every corner because ASAP7 has one set of extraction rules
   * - ``kaituna_tce_func.sdc``, ``kaituna_tce_shift.sdc``
     - the constraints of each mode, resolved on the routed tree at SS

The constraints in ``constraints/`` source the sign-off command's procedures for the port budgets, which integration does not have. The hand-off SDC is therefore what OpenROAD's ``write_sdc`` gives after the mode's SDC is read on the final database. It contains no procedure, variable or ``source``, and it names only ports, clocks, library cells and the leaf clock pins of the registers that stand for the mean arrival. Those reference pins were chosen at SS on the run 34 tree. At FF the register nearest the mean is a different one, so the budgets there count from a register near, but not at, the mean.

.. list-table:: Reference pins of the port budgets (run 34, SS)
   :header-rows: 1

   * - Mode
     - Clock
     - Reference pin
   * - ``func``
     - ``mclk``
     - ``g_encode[0].u_encode_pipe.skid_data[199]$_DFF_P_/CLK``
   * - ``func``
     - ``hclk``
     - ``u_desc_queue.desc_mem[2][96]$_DFF_P_/CLK``
   * - ``shift``
     - ``scan_clk``
     - ``u_meta_cache.entry_set[0][25]$_DFFE_PP_/CLK``

On a copy of the run 26 database at SS, each hand-off SDC gave the same timing as its mode's own SDC (setup WNS -58.5 ps, TNS -2,581.7 ps and hold WNS 6.3 ps in ``func``, and hold WNS -143.5 ps in ``shift``). That comparison was not repeated on run 34.

Read-back checks
~~~~~~~~~~~~~~~~

``make views-check`` prints one line for each check and fails if any line fails or a check gives no verdict. ``make check-bad-views`` runs each check on a bad input from ``tests/cases/`` and fails unless the check fails for its own reason.

.. list-table:: Read-back checks
   :header-rows: 1

   * - Check
     - Session
     - Fails on
   * - ``lef``
     - the kit's technology LEF and the block LEF
     - a read warning, a missing macro, pins that differ from the netlist's ports in name or direction, a pin without a shape, a missing supply pin, a shape in the notch
   * - ``liberty_ss``, ``_tt``, ``_ff``
     - the view alone
     - a read warning, a missing cell, pins that differ from the netlist's ports, an operating point other than that of the kit's library for the corner, supply pins without ``pg_pin`` and voltage map, a clock without setup, hold, clock-to-output or clock tree path arcs
   * - ``netlist``
     - the kit's and the macros' LEF and SS Liberty
     - a warning or error while linking (an unknown cell among them), a cell without Liberty other than a filler or tap
   * - ``spef``
     - the netlist, linked as above
     - a warning while the SPEF is read (a net that the netlist does not have among them), a driver with loads but no parasitics, a partly annotated net
   * - ``sdc_func``, ``sdc_shift``
     - the netlist, linked as above
     - a command other than an SDC command or object query (a procedure, a variable, a loop or a ``source``), any warning or error while the SDC is read on the linked netlist (an object that matches nothing among them), a pin that is not a leaf pin

On the views of run 34, written by ``make views`` inside ``make signoff`` from the release database, every check passed:

.. list-table:: Read-back of the run 34 views
   :header-rows: 1

   * - Check
     - Result
   * - ``lef``
     - 829 port bits match the netlist, ``VDD`` with 41 and ``VSS`` with 42 strap shapes on M8 and M9, none of 952 shapes in the notch
   * - ``liberty_ss``, ``_tt``, ``_ff``
     - 829 port bits match, 0.63 V and 100 C, 0.70 V and 25 C, 0.77 V and 0 C as in the kit, 290 setup, 288 hold and 386 clock-to-output arcs on ``mclk`` and 52, 50 and 36 on ``hclk``
   * - ``netlist``
     - 143,642 instances of 168 masters linked without a warning
   * - ``spef``
     - read without a warning, every driver with loads annotated, 228 drivers without a load (unread inputs, spare tie cells, clock load cells) left out
   * - ``sdc_func``
     - 2,501 commands, read without a warning, clocks ``mclk`` and ``hclk``, two leaf pins
   * - ``sdc_shift``
     - 2,493 commands, read without a warning, clock ``scan_clk``, one leaf pin

The 65 port bits without an arc are the outputs tied to constants (since commit 0cb93c9 also ``m_axi_araddr[4:0]``, ``m_axi_arlen[7:4]``, ``m_axi_arid[2]``, ``m_axi_awaddr[4:0]`` and ``m_axi_awid[3:1]``, 18 more than in run 26), the inputs that the logic does not read (``haddr[1:0]``, ``hburst``, ``hprot``, ``htrans[0]``, ``m_axi_rlast``), ``scan_clk``, ``scan_en`` and ``test_mode``, as listed by a search of the SS view for pins without a timing group. ``make check-bad-views`` in the ``make signoff`` of run 34 caught every bad input for its own reason:

.. list-table:: Bad inputs
   :header-rows: 1

   * - Case
     - Check
     - Failing line
   * - ``views_rectangle.lef``, an obstruction over the whole outline
     - ``lef``
     - ``FAIL lef notch: 1 shape in the notch above x = 163.728 and y = 123.12 um (OBS M7)``
   * - ``views_wrong_corner.lib``, an FF view at the SS operating point
     - ``liberty_ff``
     - ``FAIL liberty_ff corner: nom_voltage 0.63 (kit 0.77), nom_temperature 100.0 (kit 0)``
   * - ``views_unknown_cell.v``, a netlist with a cell that the kit does not have
     - ``netlist``
     - ``FAIL netlist link: [WARNING STA-0198] ... module SDFHx9_ASAP7_75t_R not found ...``
   * - ``views_unknown_net.spef``, parasitics of a net that the netlist does not have
     - ``spef``
     - ``FAIL spef read: 1 message: [WARNING STA-1650] ... net m_axi_rdata_spare not found.``
   * - ``views_missing_port.sdc``, a delay on a port that does not exist
     - ``sdc_func``
     - ``FAIL sdc_func read: 1 message: [WARNING STA-0366] port 'm_axi_rdata[256]' not found.``
   * - ``views_sourced.sdc``, an SDC that sources the port budget procedures
     - ``sdc_func``
     - ``FAIL sdc_func plain: line 3, source /opt/signoff/sdc.tcl: invalid command name "source"``

The bad LEF and Liberty cases also fail their port comparison, the bad Liberty case its supply and arc lines, and the bad SPEF case its annotation line. The GDS is a copy of the final GDS and is not read back by these checks. The checks do not time the views against each other or against sign-off, and no top has yet been built from them.

What the views leave out
------------------------

- The Liberty views model ``func`` only. Scan shift is timed on the netlist with the ``shift`` SDC and the SPEF.
- The reference pins in the SDC exist only in the netlist, so the SDC serves flat timing with the netlist and SPEF and not a top that uses the Liberty views.
- The driving cell and load in the SDC are the block's own assumptions. A top should replace them with its own.
- The fakeram and fakeregfile SRAM views of the kit are typical only. The timing views rest on them with a 10% derate, so their figures are estimates. The SRAMs have no layout in the kit and stay empty cells in the GDS.
- The LEF obstruction covers the whole L on every layer from the wells to the Pad layer, so the top cannot route over the block. The notch is free.
- The netlist has no fillers and taps, which are in the GDS.
- No view carries power intent, power figures, current or IR drop data. The LEF has no antenna data, since the kit has no antenna rules.
- The SPEF holds the block's own wires only.
