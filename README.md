# Kaituna-TCE

Kaituna-TCE is the tile copy engine of an LPDDR5X inference accelerator. It copies a box of 32-bit pixels between two tiled surfaces in memory and keeps either surface lossless-compressed, with a 4-bit code per 8x8 tile in a metadata surface. Descriptors arrive over a 32-bit AHB-Lite port on `hclk` (250 MHz). Tiles move over one AXI4 manager port with 256-bit data and 40-bit addresses on `mclk` (1,066.7 MHz), through a four-way metadata cache, eight staging banks, two decode pipes, four merge buffers and two encode pipes. The block, `kaituna_tce`, is implemented flat in ASAP7 with 20 SRAM macros, on an L-shaped outline whose notch faces the memory-side fabric router.

![placed layout](runs/kaituna_tce_floorplan.png)

The design is **not signed off**. The RTL is frozen at commit f8d68fb. Synthesis keeps the RTL state encodings, after a one-hot recoding of the write-side sector arbiter was found to hang from some power-up states (`runs/gatesim_fsm.rst`), and the synthesized netlist passes every gate-level run. The netlist is placed on the L-shaped floorplan with the macros on the M4 track grid, has a clock tree with the scheduled SRAM taps and the scan chains restitched in clock order (run 15, setup -53.6 ps and hold met on placement estimates), and is globally routed without overflow after 39 rerouting rounds (run 16). Those rounds detour nets around the three macro rows, where M6 is the only horizontal layer over the macros, and the global-route parasitics give -929.5 ps setup and -123.4 ps hold. Detailed routing left 57,411 markers after its first iteration and needed about 45 GB on 12 threads; it was stopped in its second iteration (run 16). No routed layout, GDS, extraction or hand-off view exists yet, and the full sign-off has not run on a routed database. The next step is a floorplan whose macro rows leave horizontal layers to their logic (`runs/16_route.rst`). The open items are listed in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit f8d68fb. A later change to `rtl/` needs a reason from a report, a review finding or a failing test, written in its commit message. Coverage runs in CI from this commit on.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Copy rate, 2:1 data, 64x16-tile box (`FIGURE copy_gbps`) | at least 67.0 GB/s | 67.66 GB/s | bench `test=workload`, `signoff run --only design,bench` at commit f8d68fb |
| Bench runs passing | 12 of 12 | 12 of 12 | `make ci` at commit fcc4d70 |
| Gate-level bench on the synthesized netlist | every run passes | 12 of 12 runs from `seed1` to `seed3` and all ones; final netlist not built | `signoff run --only gatesim` at commit 85c8d34, `runs/gatesim_fsm.rst` |
| Coverage of RTL lines and branches | at least 90% | 99.2% of lines, 98.3% of branches | `signoff run --only bench,mutants,coverage` at commit 7088df9 |
| Mutants caught, all modules and control logic | 85% and 70% | 96.7% (29 of 30) and 95% (19 of 20) | `signoff run --only bench,mutants,coverage` at commit 7088df9 |
| Standard cells after synthesis | about 50,000 | 128,422 at `CODEC_PIPES` = 2 | `runs/11_placement.rst`, `runs/codec_pipes.rst` |
| SLVT share | at most 35% | 15.0% of cells after synthesis | `runs/11_placement.rst` |
| Starting utilization of the L | 54% | 53.6% | `runs/11_placement.rst` |
| Setup at SS, `func`, placed, ideal clocks | trial: -47 ps | -22.3 ps, TNS -118.7 ps (AXI strobe outputs) | `runs/11_placement.rst` |
| Setup at SS, `func`, with the clock tree | 0 ps | -53.6 ps, TNS -207.5 ps, clock gate enables and strobe outputs (placement estimates, run 15); -929.5 ps, TNS -339,463 ps on global-route parasitics before repair (run 16) | `runs/15_rebuild.rst`, `runs/16_route.rst` |
| Hold, both modes, SS and FF | 0 ps | +10.0 ps at SS, +9.1 ps at FF in `func` (placement estimates, run 15); -95.2 ps at SS and -123.4 ps at FF on global-route parasitics (run 16); `shift` not timed | `runs/15_rebuild.rst`, `runs/16_route.rst` |
| Detailed-route markers | 0 | 57,411 after the first iteration; the route was stopped in its second | `runs/16_route.rst` |
| `mclk` insertion delay, unscheduled sinks | at most 350 ps | 397.0 ps nominal at SS on estimates (missed) | `runs/12_clock_tree.rst` |
| Skew among unscheduled flops | at most 80 ps | branch means 387 to 437 ps at SS on estimates, up to 254 ps from a free register to a clock gate | same |
| Scheduled SRAM offsets | within 120 ps of nominal, 15 ps of plan | within 4 ps of plan at SS on estimates | same |
| Hold buffers | under 10% of cell area | 4,872 buffers, 1.0% growth of design area after the tree stage; not measured on a routed database | `runs/12_clock_tree.rst` |
| Static IR drop per rail | at most 3% | not measured | |

Figures that rest on the fakeram and fakeregfile timing views are estimates, since those views are typical only and carry a 10% derate.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `kaituna_tce` |
| `tb/` | self-checking testbench, reference model, AXI memory and checker, SRAM models |
| `model/` | Murphi model of the metadata cache protocol |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with settings in `flow/config.tcl` |
| `scripts/` | floorplan, scan, reset, utilization, cell-mix and clock checks |
| `signoff/` | sign-off configuration, locked limits, open items, skew schedule |
| `doc/` | plan, interface specification, integration notes, design review, model check |
| `runs/` | run table and run records |

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only `SIGNOFF PASS` from it is signed off. The flow uses Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). `make model` needs Rumur (Debian package `rumur`) and runs outside CI.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/kaituna_tce.toml --only lock,design,bench,mutants,coverage`, then synthesis through global placement, the floorplan check with its failing case, and `signoff run --early` on the placed database. On a clean clone with an empty HOME it passed at commit 8379408 in about 19 minutes (ci-flow 772 s) on an otherwise idle machine.

`make signoff` rebuilds everything from a clean checkout to GDS and the hand-off views, runs `signoff run signoff/kaituna_tce.toml` in full (both modes, every corner) and the project's own checks with their failing cases, and prints one line per item. It takes hours and runs outside CI. The own checks are:

| Target | Checks | Failing case |
|---|---|---|
| `check-utilization` | starting utilization of the L within one point of 54% | `check-bad-utilization` |
| `check-cells` | SLVT share at most 35% of cells | `check-bad-cells` |
| `clock-report` | `mclk` insertion, skew, scheduled offsets at SS and FF, hold-buffer share; writes `signoff/skew_schedule.csv` | `clock-report-bad`, `check-bad-hold` |
| `check-scan` | shift simulation through every chain of the final netlist | `check-bad-scan` |
| `check-reset-x` | four-state Icarus simulation, no control output unknown after reset | `check-bad-reset` |

The final stage repairs timing by ECO on the routed database and reroutes the nets it touched; `FINAL_ECO=0` leaves the ECO out, to judge a route before its repair. `DROUTE_END_ITER=N` stops detailed routing after iteration N (the router counts from 0), for a dirty routed database. `make views` writes Liberty views at SS, TT and FF, each in a session with only that corner loaded, and `make route-image` draws M2 to M7 of the GDS for the run records.

Other targets: `make place` (synthesis to detailed placement), `make cts`, `make groute`, `make route`, `make final`, `make gds` and `make views` (the back end and the hand-off views), `make pipes` (synthesis at one, two and three pipes) and `make model` (Murphi).
