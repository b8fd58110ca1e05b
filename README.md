# Kaituna-TCE

Kaituna-TCE is the tile copy engine of an LPDDR5X inference accelerator. It copies a box of 32-bit pixels between two tiled surfaces in memory and keeps either surface lossless-compressed, with a 4-bit code per 8x8 tile in a metadata surface. Descriptors arrive over a 32-bit AHB-Lite port on `hclk` (250 MHz). Tiles move over one AXI4 manager port with 256-bit data and 40-bit addresses on `mclk` (1,066.7 MHz), through a four-way metadata cache, eight staging banks, two decode pipes, four merge buffers and two encode pipes. The block, `kaituna_tce`, is implemented flat in ASAP7 with 20 SRAM macros, on an L-shaped outline whose notch faces the memory-side fabric router.

![layout of run 30](runs/kaituna_tce_layout.png)

*Run 30, final database: the macros by group, the areas where each unit's registers are placed, and the pin edges of each interface (`make readme-image`).*

The design is **not signed off**. Run 30 routed the run 29 rebuild (RTL, grid and flow of commit 9710ec8 and later for stages 1 to 7) in detail to no router marker, and the threshold-voltage final stage brought setup to -1.8 ps at SS on extracted parasitics. The full ECO, which alone can add the hold buffers and slew repair that remain, stopped in its reroute on scan enable pins without an access point. On the routed tree, `mclk` insertion (376.4 ps at SS against 350 ps) and skew (109.2 ps against 80 ps) miss because one subtree of the tree is late. The sign-off command ran on the run 30 database for the physical groups only (listed below with their results); the last full `make signoff` verdict is SIGNOFF OPEN on the run 25 database. No release has been cut.

Run 31 rebuilt the block from an empty build folder on a new machine with the tree stage that moves far builder buffers to their loads and the global-route margins of commit a0e4083. Its global route reached +2.6 ps of setup at SS, but the hold repair to a 30 ps margin on global-route parasitics took 2 hours, stopped at its 4% buffer budget (6,111 buffers) with -12.7 ps at FF, and the run was stopped before detailed routing (`runs/31_rebuild.rst`). With the hold margin back at 10 ps the same global route met hold at SS and FF (+17.5 / +9.2 ps) with 680 buffers in about 14 minutes; that start too was stopped before its shift session, so no global-route database of run 31 exists. On that global route the latest `mclk` register still arrives at 377.4 ps at SS, so the recentred buffer alone does not bring the insertion under 350 ps.

Flat timing across a hierarchy does not apply to this block: `kaituna_tce` is implemented flat, with no hardened partition, so the sign-off command times every path in one netlist.

## Targets and results

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Copy rate, 2:1 data, 64x16-tile box (`FIGURE copy_gbps`) | at least 67.0 GB/s | 67.66 GB/s | bench `test=workload`, CI run of commit 8d0c1d7 |
| Bench runs passing | 12 of 12 | 12 of 12 | same |
| Metadata hit to `m_axi_arvalid`, no contention | at most 6 `mclk` cycles | 6 cycles at each of 70 line changes (debug build of the bench that read the cache's response); at the ports at most 10 cycles from the previous tile read is checked, 4 to 8 seen (`FIGURE line_change_ar_cycles`) | `test=hit_latency`, CI run of commit 8d0c1d7 |
| Gate-level bench on the synthesized and final netlists | every run passes | 24 of 24 on run 26, whose RTL predates the changes listed below; not run on the RTL of run 29 | full `signoff run` in run 26 |
| Coverage of RTL lines and branches | at least 90% | 99.53% of lines, 98.82% of branches | CI run of commit 8d0c1d7 |
| Mutants caught, all modules and control logic | 85% and 70% | 96.7% (29 of 30) and 95% (19 of 20); survivors 17 and 104 are listed below | same |
| Standard cells after synthesis | about 128,000 (plan) | 130,240 at `CODEC_PIPES` = 2 | run 29, commit a834d8c |
| Die area (bounding box of the L) | at most 80,633 um2 | 80,632.8 um2 (327.456 x 246.240 um, fixed) | run 29 |
| Starting utilization of the L | 54% | 54.1% | run 29 |
| SLVT share | at most 35% | 12.0% of 141,647 cells after the threshold-voltage final stage (`check-cells`); 8.4% after synthesis | run 30; run 29 |
| Setup at SS, `func` | 0 ps | **-1.8 ps** on one merge-pipe endpoint (sign-off command, physical groups); run 26: -58.5 ps on 260 | run 30, commit 51acd8a |
| Hold at SS and FF, `func` | 0 ps | **-7.8 ps at FF**, -1.0 ps at TT, on one endpoint (`scan_in[6]` into the first flop of chain 6); met at SS | run 30, commit 51acd8a |
| Hold at SS and FF, `shift` | 0 ps | **-9.7, -13.3 and -24.9 ps** at SS, TT and FF (1, 40 and 163 endpoints, `hclk` descriptor registers into `mclk` walker registers); run 26: -143.5 ps at SS | run 30, commit 51acd8a |
| Slew at SS, TT and FF | at most 320 ps | **522, 162 and 244 pins over**, worst 463.5 ps at SS on split clock gates' scan enables; run 26: 1,226 at SS | run 30, commit 51acd8a |
| Detailed-route markers, LVS, DRC | 0 markers, no LVS error, no DRC class beyond a stock block | 0 router markers after iteration 8 (318 after 3; run 26: 900); LVS and DRC pass in the sign-off command (run 26: 13 shorts, 148 markers) | run 30, commit 51acd8a |
| `mclk` insertion delay, unscheduled sinks | at most 350 ps | **376.4 ps at SS**, 286.2 ps at FF; 1,555 of 25,603 sinks over 350 ps at SS, 1,405 of them under one level-4 tree buffer; nominal latency 307.3 and 210.1 ps | `make clock-report` on run 30 |
| Skew among unscheduled flops | at most 80 ps | **109.2 ps at SS, 107.1 ps at FF** (run 26: 59.2 and 63.9 ps) | run 30 |
| Scheduled SRAM offsets | within 120 ps of nominal, 15 ps of plan | all 28 within 15 ps of plan at SS and FF | run 30 |
| Hold buffers | under 10% of cell area | 2,899 cells, 211.3 um2, 1.00% of standard-cell area | run 30 |
| Static IR drop per rail | at most 3% | 1.65% on VDD, 1.71% on VSS (sign-off command, `ir` group; the flow's analysis read 1.42% and 1.32%); run 26: 3.48% and 2.43% | run 30, grid of run 27 |
| Port-register skew on `mclk` (sign-off, `clocks` group) | at most 46.9 ps | **64.5, 67.3 and 71.8 ps** at SS, TT and FF, 2 of 674 port registers, the worst in the late subtree | run 30 |
| Clock slew at TT (sign-off, `clocks` group) | at most 60 ps | **82.5 ps**, 60 of 27,000 clock pins, behind a gate copy that one BUFx4 pad drives | run 30 |
| Power grid and macros (sign-off, `grid` and `macros` groups) | pass | pass (7 of 7 and 19 of 19 items) | run 30 |

Figures that rest on the fakeram and fakeregfile timing views are estimates, since those views are typical only and carry a 10% derate.

## Closed and open

Closed since run 26: router markers, LVS and DRC (run 30 routes to no marker, and the sign-off command passes LVS and DRC on it), the scan balance criterion (the longest chain within 5% of the mean, 1.2% on run 30), the planned size, the walker's read past a surface's metadata (bench `test=metadata`, fixed in the RTL), the metadata hit bound (bench `test=hit_latency`), the fanout of the read-control select registers, the constant flops and the unused clock gate wrapper, and the unbuffered ports (`buffer_ports`). Setup at SS went from -58.5 to -1.8 ps and the shift hold misses from -143.5 to -24.9 ps.

Open, in `signoff/pending` with their figures: setup, hold and slew on the run 30 route, which the full ECO would repair but whose reroute has not converged; `mclk` insertion and skew, missed because one subtree of the tree arrives 60 to 70 ps after the rest; the sign-off clock, drop and routing groups as listed there. The clock fix needs the tree stage and every later stage again.

## RTL freeze

The RTL is frozen at commit f8d68fb. A later change to `rtl/` needs a reason from a report, a review finding or a failing test, written in its commit message. Coverage runs in CI from this commit on.

Changes since the freeze:

| Commit | Change | Reason |
|---|---|---|
| d925248 | `busy` and `draining` registered in `mclk` (`m_busy_q`, `m_draining_q`) before their `hclk` synchronizers | sign-off crossings check after run 17: the walker's state decode went straight into the first synchronizer stage |
| cd8812b | the flight queue of each read-control pipe reads each 8-bit lane through its own copy of the read address (`lane_addr`, 13 a pipe), so that bit 0 of a copy drives 192 loads after synthesis where `u_flight.read_addr[0]` drove 1,514. The effect on setup has not been measured on a placed database. | runs 23 and 25: the worst setup path ran from that register through nine buffers of fanout 10 into `job_q` |
| 0cb93c9 | the AR and AW skid buffers carry only the ID bits that vary, the sector address and `arlen[3:0]`, and the constant bits are driven at the ports | synthesized netlist with every register kept: 36 skid flops held constant address, length and ID bits |
| ec8ab7e | `crosses[27]` to `crosses[31]` and the top bit of the first field offset of each decode pipe are no longer registered | synthesized netlist: these 12 flops had a tied D input (run 17 electrical report for `crosses[30]` and `crosses[31]`) |
| 34a7c3f | `tce_clock_gate` removed | instantiated nowhere, since synthesis inserts the clock gates |
| f7e7086 | the walker fetches the sector after the current one ahead only when the box reaches it, from the sector of the box's last tile computed during setup | failing bench run `test=metadata`, case "source metadata at the end of memory": a read one sector past the surface's codes got DECERR and the copy completed with `META_ERROR` |

The routed databases of runs 17 to 26 were built from RTL before commit cd8812b, and run 29 from the RTL of commit f7e7086 onward.

## Known weaknesses

These are not sign-off items, and each stays until a run or a test removes it.

| Weakness | Seen in |
|---|---|
| Mutant 17 (staging bank read enable with `scan_en` high, earlier drawn as 18 on the write enable) changes outputs only when `scan_en` is raised in `func`, which the integration notes forbid, so no valid bench run reaches it; mutant 104 (`install_partial` captured one state earlier) changes no output, since nothing that it reads is written between the two states, but the command's proof does not finish; mutant 4 (a width code compare in decode pipe 0) survived earlier draws when its proof ran out of time | mutants draw of the CI runs of commits a0d1431 and 8d0c1d7 |
| Clock gate enables were the worst setup endpoints up to run 18, and `m_axi_wready` feeds a gate enable | runs 10 to 18 |
| Synthesis keeps every RTL register, so the write strobes of `meta_cache` and `write_ctrl` take one flop a byte where run 21 merged them (112 flops) | synthesized netlist of `make ci-flow` with registers kept, against run 21 |
| The clock gates are inserted by synthesis as bare `ICGx1_ASAP7_75t_R` cells and sit behind no wrapper of the RTL | synthesized netlist |
| No port shows a metadata hit, so the bench checks the port count between two tile reads at a line change (at most 10 cycles), not the 6 cycles from the hit itself; those were measured once with a debug build that read the cache's response (70 line changes, 6 cycles each) | bench run `test=hit_latency` |
| The ECO that adds cells has not yet rerouted to its end: its reroute stops on scan enable pins without an access point (DRT-1231) beside its new slew buffers, and each retry round finds another and raises the marker count (1,573, 4,949, 7,400) | runs 24, 26 and 30 |
| Detailed routing peaks at about 46 GB whatever its thread count. On a machine with under 50 GB of memory and swap the route target adds a swap file of the shortfall (`ROUTE_SWAP_FILE`, as root), and stops at once where it cannot; swap in use slows the router, which has not been timed | runs 26 and 29; the swap step was tried with a 75 GB need (6 GB file added) and with a file in the way (stops) |
| The tree stage pads early branches toward the mean but never shortens a late one. Since commit cada42a it moves a builder buffer whose wire exceeds 35 ps to the middle of its loads, which took the latest branch of the run 31 tree from 373.2 to 319.7 ps on placement estimates, but on the global route of that tree the latest register arrives at 377.4 ps at SS (mean 314.1 ps against 295.4 ps estimated): the tree stage estimates clock wires with the M5 resistance, 19.3 ohm/um, and a level-4 net with 7.1 ps of wire delay on that estimate had 30.6 ps on the global route | runs 29, 30 and 31 |
| A lookup that misses in a set whose four ways are all pinned issues a fill whose install finds no way, so the line is fetched again (55 metadata reads against 6 in the bench case); the RTL fix, a wait in `LOOKUP_CHECK`, is not applied because it restarts the physical build (design review, F-6) | bench `test=cache` |
| The hold repair of the global-route stage reroutes the touched nets in the incremental global route after every buffer, and with its 30 ps margin it had 29,954 endpoints to take, since the tree stage repairs hold only to 10 ps: it ran 2 hours, inserted 6,111 buffers up to its budget and left -12.7 ps at FF. The margin is back at 10 ps (as in runs 29 and 30), so the hold that detailed routing takes (19.5 ps at FF in `func` and 31 ps in `shift` in run 30) is left to a repair after routing, which only the full ECO can do and which has not converged | run 31 |
| Removing the synthesis buffers before placement made placement timing much worse (-247.6 and -361.7 ps against -2.5 ps), so abc's buffer trees stay on nets other than the read-control select | run 28 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `kaituna_tce` |
| `tb/` | self-checking testbench, reference model, AXI memory and checker, SRAM models |
| `model/` | Murphi models of the metadata cache protocol and of its tag read pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with settings in `flow/config.tcl` |
| `scripts/` | floorplan, scan, reset, utilization, cell-mix and clock checks, layout pictures, and a report of a tree database against its global route |
| `signoff/` | sign-off configuration, locked limits, open items, skew schedule |
| `doc/` | plan, interface specification, integration notes, design review, model check |
| `runs/` | run table and run records |

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only `SIGNOFF PASS` from it is signed off. The flow uses Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). `make model` needs Rumur (Debian package `rumur`) and runs outside CI.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/kaituna_tce.toml --only lock,design,bench,mutants,coverage`, then synthesis through global placement, the floorplan check with its failing cases, and `signoff run --early` on the placed database. On a clean clone with an empty HOME and `THREADS=4` it passed on the tree of commit 8d0c1d7 in 1,307 s (ci-flow 966 s), and on commit a0d1431 in 1,206 s beside the run 29 global route.

`make signoff` rebuilds everything from a clean checkout to GDS and the hand-off views, runs `signoff run signoff/kaituna_tce.toml` in full (both modes, every corner) and the project's own checks with their failing cases, and prints one line per item. It takes hours and runs outside CI. The own checks are:

| Target | Checks | Failing case |
|---|---|---|
| `check-utilization` | starting utilization of the L within one point of 54% | `check-bad-utilization` |
| `check-cells` | SLVT share at most 35% of cells | `check-bad-cells` |
| `clock-report` | `mclk` insertion, skew, scheduled offsets at SS and FF, hold-buffer share; writes `signoff/skew_schedule.csv` | `clock-report-bad`, `check-bad-hold` |
| `check-scan` | shift simulation through every chain of the final netlist, and the longest chain within 5% of the mean | `check-bad-scan` (a broken chain and an overlong chain) |
| `check-reset-x` | four-state Icarus simulation, no control output unknown after reset | `check-bad-reset` |
| `views-check` (inside `make views`) | each hand-off view read back: LEF and Liberty in a fresh session, the netlist linked, the SPEF read onto it, each SDC read with no unmatched object and no procedure | `check-bad-views` |

The final stage repairs setup on the routed database by swapping cells between LVT, RVT and SLVT, which moves no cell and no wire (`FINAL_ECO=vt`, the default). `FINAL_ECO=1` runs the ECO that also resizes, buffers (slew with `scan_en` and `test_mode` lifted, and hold), splits tie cells that drive more than one pin, removes buffers that drive nothing and reroutes the touched nets; its reroute has not converged at this size (runs 24 and 30). `FINAL_ECO=0` leaves the ECO out, to judge a route before its repair. `DROUTE_END_ITER=N` stops detailed routing after iteration N (the router counts from 0), for a dirty routed database; run 17 used 0. `make views` writes the GDS, the LEF, Liberty views at SS, TT and FF (each in a session with only that corner loaded), the netlist, the SPEF and resolved SDCs for `func` and `shift` that name only ports, clocks and leaf pins, and reads each back, and `make route-image` draws M2 to M7 of the GDS for the run records.

Other targets: `make place` (synthesis to detailed placement), `make cts`, `make groute`, `make route`, `make final`, `make gds` and `make views` (the back end and the hand-off views), `make pipes` (synthesis at one, two and three pipes), `make readme-image` (the picture above, from the final database) and `make model` (Murphi).
