# Kaituna-TCE

Kaituna-TCE is the tile copy engine of an LPDDR5X inference accelerator. It copies a box of 32-bit pixels between two tiled surfaces in memory and keeps either surface lossless-compressed, with a 4-bit code per 8x8 tile in a metadata surface. Descriptors arrive over a 32-bit AHB-Lite port on `hclk` (250 MHz). Tiles move over one AXI4 manager port with 256-bit data and 40-bit addresses on `mclk` (1,066.7 MHz), through a four-way metadata cache, eight staging banks, two decode pipes, four merge buffers and two encode pipes. The block, `kaituna_tce`, is implemented flat in ASAP7 with 20 SRAM macros, on an L-shaped outline whose notch faces the memory-side fabric router.

![layout of run 40](runs/kaituna_tce_layout.png)

*Run 40, final database: the macros by group, the areas where each unit's registers are placed, and the pin edges of each interface (`make readme-image`).*

The design is **not signed off**. The routed block of record is run 40 (`runs/40_shift_swaps.rst`), of the current RTL (last RTL change: commit 0dfd5e4). Its database is the route of run 38 (`runs/38_one_surface.rst`: the RTL of commit 0dfd5e4 from an empty build folder, 0 router markers) through the final stage of commit e6c1fd8, which swaps cells and registers between threshold voltages and moves no cell or wire. `make signoff` on it gives the sign-off command's verdict SIGNOFF OPEN: 24 groups pass, among them LVS, DRC, routing, IR drop, the gate-level bench, equivalence and every functional group, and setup in both modes at every corner. What stays open is listed in `signoff/pending` and under Closed and open; the hold miss in `func`, the slew at SS, the clock slew at TT, the own skew figure and the SRAM offsets at FF end worse than on run 37, and the hold in `shift` better. The layout figures below are of run 40, which differs from run 39 (`runs/39_signoff.rst`, the same route through the final stage of 75b705d) only in 199 register swaps for the `shift` hold.

Release 1.0 (below) is run 34, of the RTL of commit 9227947, before the changes of runs 36 to 38.

Flat timing across a hierarchy does not apply to this block: `kaituna_tce` is implemented flat, with no hardened partition, so the sign-off command times every path in one netlist.

## Targets and results

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Copy rate, 2:1 data, 64x16-tile boxes, steady state over the 768 tiles between the last sector writes of the 128th and the 896th of 1,024; the lowest of one copy between two surfaces and six between the two halves of one surface (`FIGURE copy_gbps`) | at least 67.0 GB/s | 67.33 GB/s; over seeds 11 and 101 to 120 the one-surface copies ran at 67.09 to 67.81 GB/s, none below the goal, against 64.43 to 67.81 GB/s with 21 of 126 below on the RTL of d3b9b75 | bench `test=workload`, `signoff run --only design,bench` on the tree of commit e4da94b (seed 11); own Verilator builds of the same bench (other seeds) |
| Copy rate, 2:1 data, 128x16-tile boxes that share tiles on one surface, 64 tiles apart, one copy each way (`FIGURE shared_copy_gbps`) | at least 67.0 GB/s | **65.22 GB/s, misses the goal**; over seeds 11 and 101 to 120 these copies ran at 62.8 to 67.9 GB/s, 4 of 42 below the goal, because each tile write waits for the reads ahead of it | bench `test=workload`, as above |
| Bench runs passing | 12 of 12 | 12 of 12 (16 of 16 items of the `bench` group) | run 39 (and `signoff run --only design,bench` at commit e4da94b) |
| Metadata hit to `m_axi_arvalid`, no contention | at most 6 `mclk` cycles | 6 cycles at each of 70 line changes (debug build of the bench that read the cache's response, commit 805d482); at the ports the bench checks at most 10 cycles from the previous tile read, the slowest of 8 cycles (`FIGURE line_change_ar_cycles`) | `test=hit_latency`, run 36 and commit ec92bef |
| Gate-level bench on the synthesized and final netlists | every run passes | 24 of 24 | runs 39 and 40 |
| Coverage of RTL lines and branches | at least 90% | 99.54% of lines, 99.11% of branches (run 37: 99.39% and 98.88%) | CI command at commit e4da94b |
| Mutants caught, all modules and control logic | 85% and 70% | 96.7% and 95%; survivors 17 and 104 are listed below (run 37: 96.7% and 90%, with 111 surviving as well) | `signoff run --only ...mutants,coverage` at commit e4da94b (CI command) |
| Standard cells after synthesis | about 128,000 (plan) | 134,043 at `CODEC_PIPES` = 2 | runs 38 and 39 |
| Die area (bounding box of the L) | at most 80,633 um2 | 80,632.8 um2 (327.456 x 246.240 um, fixed) | runs 39 and 40 |
| Starting utilization of the L | 54% | 54.9% (`check-utilization`, within 1 point) | runs 39 and 40 |
| SLVT share | at most 35% | 12.3% of 146,824 cells after the threshold-voltage final stage (`check-cells`); 9.6% after synthesis | runs 39 and 40 |
| Setup at SS, `func` | 0 ps | met in both modes at SS, TT and FF (sign-off `slack` group: +3.8 ps at SS in `func`, `u_meta_cache.epoch[2]` to `line_q[18]`); run 37: +1.9 ps | runs 39 and 40 |
| Hold at SS and FF, `func` | 0 ps | **-7.6 ps at FF** (1 of 58,055 endpoints), met at SS and TT (sign-off `slack` group); the miss is a scan input (`g_encode[0].u_encode_pipe.e2_tag[1]` to `result_done[0]/SI`) whose two registers are RVT already; worse than run 37 (-3.1 ps at FF on 1) | runs 39 and 40 |
| Hold at SS and FF, `shift` | 0 ps | **-7.6 ps at FF** (6 of 58,039 endpoints, 9.6 ps in all), met at SS and TT (sign-off `slack` group); the worst is the `func` scan-input miss above, the others `D` pins of the walker's `mclk` copy of the descriptor fed from the descriptor queue's `hclk` registers (`signoff/pending`); run 39: -9.0 ps on 95; run 37: -23.3 ps at FF on 88 and -10.8 ps at TT on 10 | run 40 |
| Slew at SS, TT and FF | at most 320 ps | **38 pins over at SS** in both modes, worst 422.9 ps at `g_decode[0].u_decode_pipe.row_data[74]/D`; none over at TT and FF (sign-off `electrical` group); worse than run 37 (38 pins, worst 380.3 ps) | runs 39 and 40 |
| Detailed-route markers, LVS, DRC | 0 markers, no LVS error, no DRC class beyond a stock block | 0 router markers at iteration 7 (run 38); LVS (7 of 7) and DRC (3 of 3) pass in the sign-off command | runs 39 and 40 |
| `mclk` insertion delay, unscheduled sinks | at most 350 ps | 344.8 ps at SS, 240.8 ps at FF (`make clock-report`); nominal latency 293.1 and 195.9 ps | runs 39 and 40 |
| Skew among unscheduled flops | at most 80 ps | **89.1 ps at SS**, 68.3 ps at FF; run 37: 88.0 and 69.3 ps | runs 39 and 40 |
| Scheduled SRAM offsets | within 120 ps of nominal, 15 ps of plan | all 28 within 120 ps; **4 at SS and 5 at FF miss their plan**, all metadata data and tag macros, late by 16.7 to 23.5 ps; run 37: 9 at SS (staging clocks), none at FF | runs 39 and 40 |
| Hold buffers | under 10% of cell area | 2,377 cells, 173.3 um2, 0.79% of standard-cell area | runs 39 and 40 |
| Static IR drop per rail | at most 3% | passes in the sign-off `ir` group (2 of 2 items): 2.02% on VDD, 1.97% on VSS, with the supplies at the 30 M9 pin shapes of each net | runs 39 and 40 |
| Port-register skew on `mclk` (sign-off, `clocks` group) | at most 46.9 ps | 33.1, 26.9 and 23.6 ps at SS, TT and FF, 0 of 674 port registers over | runs 39 and 40 |
| Clock slew at TT (sign-off, `clocks` group) | at most 60 ps | **79.8 ps**, 19 of 27,292 clock pins over (worst `u_read_ctrl.g_pipe[0].flight_mem[17][21]/CLK`), in both modes; worse in its worst pin than run 37 (70.9 ps on 32) | runs 39 and 40 |
| Power grid, macros and power (sign-off, `grid`, `macros` and `power` groups) | pass | `grid` 7 of 7, `macros` 19 of 19 and `power` 4 of 4 pass (183.1 mW at TT on the `workload` run) | runs 39 and 40 |

Run 40's figures come from the flow's logs, the project's own checks in `make signoff`, and the sign-off command's report in `build/signoff/kaituna_tce.full/report.json` (`runs/40_shift_swaps.rst`; every figure other than the `shift` hold is the same as in run 39, `runs/39_signoff.rst`). Figures that rest on the fakeram and fakeregfile timing views are estimates, since those views are typical only and carry a 10% derate.

## Closed and open

Closed since run 26: router markers, LVS and DRC (runs 30, 32, 34, 36, 37 and 38 route to no marker, and the sign-off command passes LVS and DRC on runs 30, 34, 36, 37 and 39), the scan balance criterion (the longest chain within 5% of the mean, 1.3% on run 39), the planned size, the walker's read past a surface's metadata (bench `test=metadata`, fixed in the RTL), the metadata hit bound (bench `test=hit_latency`), the fanout of the read-control select registers, the constant flops and the unused clock gate wrapper, the unbuffered ports (`buffer_ports`), the `mclk` insertion delay (344.8 ps at SS on run 39, since clock nets are routed on M6 and M7), the port-register skew of the `clocks` group (33.1 ps at SS against 46.9 ps on run 39) and the sign-off `routing` group (6 of 6 on runs 34, 36, 37 and 39). Setup is met in both modes at every corner in the sign-off command on runs 34, 36, 37 and 39, and the static IR drop passes (2.02% on VDD on run 39).

Open, in `signoff/pending` with their figures, causes and the attempts that failed, all on run 40: hold at FF in `func` (-7.6 ps on one scan input whose registers are RVT already) and in `shift` (-7.6 ps on 6 endpoints: that scan input and 5 `D` pins between the `hclk` and `mclk` trees that `scan_clk` drives together, left after the final stage's shift-mode register swaps) and slew at SS (38 pins, worst 422.9 ps) after detailed routing (`kaituna_tce:slack`, `kaituna_tce:electrical`), which only an ECO with new cells could repair and whose reroute has not converged; clock slew at TT in the sign-off `clocks` group (`kaituna_tce:clocks`, 79.8 ps on 19 pins), whose pins were not read; the own clock report's skew (89.1 ps at SS) and scheduled SRAM offsets at SS and FF (`clock_report/skew`, `clock_report/offsets_ss`, `clock_report/offsets_ff`). Against run 37, the `func` hold, the slew, the clock slew, the skew and the offsets at FF are worse, and the `shift` hold and the offsets at SS better.

No ECO script or metal patch stands outside the flow: the layouts of runs 37 and 39 are each made by `make` at a commit that their records name. Run 37, the previous layout of record, is rebuilt at commit d3b9b75, whose final stage swaps only launching registers for setup; this tree's final stage would swap more on that route.

## Release 1.0

Release 1.0 is the routed `kaituna_tce` of run 34 (`runs/34_release.rst`), tagged `v1.0` at commit c471a3e. Its database was built by `make gds` from an empty build folder on a clean clone of commit 9227947, and `make signoff THREADS=12 SIGNOFF_FLAGS=--record` ran on the same clone once it had been brought to c471a3e; the commits between the two change run records, `signoff/pending` and the clock report script, and no stage's content stamp, so no stage ran again. It is **not signed off**.

- Contents: the RTL, bench, constraints and flow of c471a3e, and the hand-off views that `make views` builds from the run 34 database: GDS, LEF, Liberty at SS, TT and FF (each written with only its corner loaded), the routed netlist, SPEF, and stand-alone SDC for `func` and `shift`. Every read-back check of `make views-check` passed on them (`doc/integration.rst`, Views). The skew schedule `signoff/skew_schedule.csv` is that of run 34.
- Verdict of the sign-off command: **SIGNOFF OPEN** (24 groups passed; open: `slack`, `clocks`, `electrical`; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record), in 2 h 13 min at `-j 12`. `runs/signoff.csv` holds its 15 recorded figures.
- Summary of `make signoff` (2 h 14 min): 15 pass, 1 open (the sign-off command), 3 fail: `clock_report/skew` (92.6 ps at SS against 80 ps), `clock_report/offsets_ss` (18 misses) and `clock_report/offsets_ff` (6 misses), whose rows were added to `signoff/pending` after the run. Every own check and every failing case passed otherwise (views built and read back, utilization, SLVT share, insertion, hold-buffer share, scan shift and balance, four-state reset).
- `signoff run signoff/kaituna_tce.toml --release` was not run: with open items its verdict cannot pass, since the release bars fail every open item, and a second full run of the command did not fit beside this one.
- The `lock` group reads N/A in run 34, because the clone it ran in has no locked limits beside it; `signoff run --only lock` passes on the repository at c471a3e (2 of 2).
- Open items: those of `signoff/pending` and of Closed and open above.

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
| af10fd4 | the AHB transfer state takes a synchronous reset from the `hresetn` port, and an address phase sampled while `hresetn` is low is dropped | a four-state simulation of the synthesized netlist left `hreadyout` and `hresp` unknown after reset; from a random start `hreadyout` was low under reset; a CTRL write sampled at the last edge of `hresetn` was performed after it |
| af10fd4 | a doorbell is refused when nine descriptors are held (four waiting, one in the engine, four completions unread) | ten doorbells without a `COMPLETION` read held the AHB bus for good |
| af10fd4 | when the tile ranges of the two boxes meet, the walker walks them as a memory move (reverse raster order when the destination starts higher) and the write controller holds a tile's sectors until every earlier tile has all its read beats | copies between boxes that share tiles on one surface read tiles that the descriptor had already written, or wrote a tile while its read was outstanding: wrong pixels outside the overlap and `TILE_ERROR` |
| 91330c3 | a reset edge in the first cycle of an ERROR response gives that response its second cycle | review of the transfer state change: `hresetn` falling between the two cycles turned an ERROR into OKAY |
| dadcce3 | the landed-tile count of each read pipe follows `advance` a cycle late | run 35: the count ended the worst setup path after the tree (+0.5 ps) and on the global route (-53.2 ps at SS) |
| ec92bef | a descriptor pushed at the last `hclk` edge counts toward `BUSY`, so the engine reset that begins at that edge sets `ERROR` | a doorbell performed at the edge at which `ENGINE_RESET` is set after `mresetn` alone was lost without `ERROR` (bench `test=reset_m`, 16 of 80 fall times) |
| 0dfd5e4 | on one surface (same base, metadata base register, pitch and compressed flag) the walker takes the memory-move order and the write wait only when the tile rectangles of the two boxes intersect; any other pair of surfaces keeps the range test | a copy between the two halves of one surface (pitch 128 tiles, 64x16-tile boxes) took the write wait although the boxes share no tile, and ran below the 67.0 GB/s goal in 21 of 126 draws of latency (bench `test=workload`, 64.43 GB/s at worst) |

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
| The tree stage pads early branches toward the mean but never shortens a late one, and it balances on an M5 estimate of the clock wires (19.3 ohm/um). Routed with the signals on M4 to M7, a level-4 net with 7.1 ps of wire delay on that estimate took 39 ps, and the latest register of the run 31 tree arrived at 365.7 ps at SS on the global route against 326.2 ps estimated. Clock nets are now routed on M6 and M7 from the global route on, which brings that register to 337.0 ps; three other tree changes (the platform estimate after the builder, an own trunk, cloning long-wire buffers) did not shorten the latest branch | runs 29 to 33 |
| A lookup that misses in a set whose four ways are all pinned issues a fill whose install finds no way, so the line is fetched again (55 metadata reads against 6 in the bench case); the RTL fix, a wait in `LOOKUP_CHECK`, is not applied because it restarts the physical build (design review, F-6) | bench `test=cache` |
| The hold repair of the global-route stage reroutes the touched nets in the incremental global route after every buffer, and with its 30 ps margin it had 29,954 endpoints to take, since the tree stage repairs hold only to 10 ps: it ran 2 hours, inserted 6,111 buffers up to its budget and left -12.7 ps at FF. The margin is back at 10 ps (as in runs 29 and 30), so the hold that detailed routing takes (19.5 ps at FF in `func` and 31 ps in `shift` in run 30) is left to a repair after routing, which only the full ECO can do and which has not converged | run 31 |
| In the global routes of runs 33, 34 and 36 the hold repair (357 and 345 buffers) took setup at SS from +29.4 to -64.7 ps and from +33.5 to -9.1 ps, and the slew repair after it restored +21.6 and +33.0 ps; the paths of that state were not read, so the cause is not known | runs 33, 34 and 36 |
| One net stays over the flow's own fanout limit after every repair: `load_slew4129/Y`, a slew-repair buffer with 66 loads against 32 (the sign-off command notes that neither Liberty nor the SDC limits fanout) | runs 32 to 34 |
| In a reverse walk the metadata prefetch probes line 0 of the sector before the current one, while the walk enters that sector at line 3, so a prefetch can be dropped and the lookup then waits for its fill. Only time is lost | reading of `tile_walker` (model check document, findings) |
| The AXI checker allows read IDs 0 and 1 only, so a build at three pipes fails every bench run on that check alone. The bench cannot set `CODEC_PIPES`, so one and three pipes are run only from a copy of the RTL with another default. After a tile error the scoreboard accepts old data in every later tile of the processing order, so a tile that was issued before the stop and then not written would pass | Verilator builds of the bench at `CODEC_PIPES` 1 and 3 |
| The case `reverse_walk_without_reads` of `test=errors` was moved to boxes that share two tile columns, so that it takes the reverse walk and the write wait again; it passes, but it has not been seen to fail with the model's order forced to raster for it | own Verilator builds of the bench at commit e4da94b |
| The AXI checker moves its fence only on a tile that the running descriptor does not own and looks at most eight descriptors ahead, so many copies in a row over the same tiles raise false ordering errors. The workload run therefore times its copies between boxes that share tiles before the repeated one-surface copies | own Verilator builds of the workload run with 20 rounds of one-surface copies |
| The bench's memory returns the due read bursts in random order, not the longest-overdue first, and the order of its random draws changes with the Verilator build, so the copy rates of one seed differ by a few hundredths of a GB/s between builds (67.33 and 67.37 GB/s at seed 11) | own Verilator builds at -O0 and at the default |
| The four-state check's netlist is a generic Yosys netlist (no abc, no scan, no clock gates), not the flow's netlist | `make check-reset-x` |
| The global-route setup repair of OpenROAD 26Q2 can abort on its journal when its move limit falls on the last pass of an endpoint that improved (run 35, attempt c). The stage then runs again without the pass limit (`flow/6_groute.tcl`, `mk/backend.mk`); that path has run only with a stand-in `openroad` that aborts with the same assertion, since the global routes of runs 36 and 37 did not abort | run 35; reading of the resizer's source |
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

It runs `signoff run signoff/kaituna_tce.toml --only lock,design,bench,mutants,coverage`, then synthesis through global placement, the floorplan check with its failing cases, and `signoff run --early` on the placed database. On a clean clone with an empty HOME and `THREADS=4` it passed on the tree of commit 8d0c1d7 in 1,307 s (ci-flow 966 s); `.ci/run` with an empty environment and HOME passed on a clean clone of commit e4da94b in 1,396 s (ci-flow 384 s, default `THREADS` of 8, on 15 cores with nothing else running).

`make signoff` rebuilds everything from a clean checkout to GDS and the hand-off views, runs `signoff run signoff/kaituna_tce.toml` in full (both modes, every corner) and the project's own checks with their failing cases, and prints one line per item. It takes hours and runs outside CI. The own checks are:

| Target | Checks | Failing case |
|---|---|---|
| `check-utilization` | starting utilization of the L within one point of 54% | `check-bad-utilization` |
| `check-cells` | SLVT share at most 35% of cells | `check-bad-cells` |
| `clock-report` | `mclk` insertion, skew, scheduled offsets at SS and FF, hold-buffer share; writes `signoff/skew_schedule.csv` | `clock-report-bad`, `check-bad-hold` |
| `check-scan` | shift simulation through every chain of the final netlist, and the longest chain within 5% of the mean | `check-bad-scan` (a broken chain and an overlong chain) |
| `check-reset-x` | four-state Icarus simulation of the RTL and of a generic Yosys netlist with every register unknown at the start: `hreadyout` high from the first `hclk` edge of `hresetn`, AXI valid outputs low from the first `mclk` edge of `mresetn`, and no control output unknown after reset | `check-bad-reset` (a skid buffer's valid without reset, and the AHB transfer state without reset, which only the netlist run shows) |
| `views-check` (inside `make views`) | each hand-off view read back: LEF and Liberty in a fresh session, the netlist linked, the SPEF read onto it, each SDC read with no unmatched object and no procedure | `check-bad-views` |

The final stage repairs setup on the routed database by swapping cells between LVT, RVT and SLVT, which moves no cell and no wire (`FINAL_ECO=vt`, the default): the resizer swaps logic cells, and a register of a missing path may take its own scan cell in another flavour, SLVT at either end of a setup miss and one flavour slower at either end of a hold miss at FF, each kept only where no other figure gets worse (`flow/8_swaps.tcl`). A second session times the `shift` mode with `scan_en` free, since OpenSTA gives a register behind a clock gate whose SE pin is held at 1 no clock, and swaps the launching registers of its hold misses one flavour slower in rounds; the `func` session keeps those swaps only where `func` setup and hold stay no worse (`flow/8_shift_swaps.tcl`). `FINAL_ECO=1` runs the ECO that also resizes, buffers (slew with `scan_en` and `test_mode` lifted, and hold), splits tie cells that drive more than one pin, removes buffers that drive nothing and reroutes the touched nets; its reroute has not converged at this size (runs 24 and 30). `FINAL_ECO=0` leaves the ECO out, to judge a route before its repair. `DROUTE_END_ITER=N` stops detailed routing after iteration N (the router counts from 0), for a dirty routed database; run 17 used 0. `make views` writes the GDS, the LEF, Liberty views at SS, TT and FF (each in a session with only that corner loaded), the netlist, the SPEF and resolved SDCs for `func` and `shift` that name only ports, clocks and leaf pins, and reads each back, and `make route-image` draws M2 to M7 of the GDS for the run records.

Other targets: `make place` (synthesis to detailed placement), `make cts`, `make groute`, `make route`, `make final`, `make gds` and `make views` (the back end and the hand-off views), `make pipes` (synthesis at one, two and three pipes), `make readme-image` (the picture above, from the final database) and `make model` (Murphi).
