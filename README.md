# Kaituna-TCE

Kaituna-TCE is the tile copy engine of an LPDDR5X inference accelerator. It copies a box of 32-bit pixels between two tiled surfaces in memory and keeps either surface lossless-compressed, with a 4-bit code per 8x8 tile in a metadata surface. Descriptors arrive over a 32-bit AHB-Lite port on `hclk` (250 MHz). Tiles move over one AXI4 manager port with 256-bit data and 40-bit addresses on `mclk` (1,066.7 MHz), through a four-way metadata cache, eight staging banks, two decode pipes, four merge buffers and two encode pipes. The block, `kaituna_tce`, is implemented flat in ASAP7 with 20 SRAM macros, on an L-shaped outline whose notch faces the memory-side fabric router.

![placed layout](runs/kaituna_tce_floorplan.png)

The design is **not signed off**. The trial netlist is placed at full size on the L-shaped floorplan (run 05). A clock tree trial has run on an earlier placement, and on run 04 the tree misses its insertion and skew targets because of the clock gates that synthesis inserts. Routing and the full sign-off run are not yet recorded, and the open items are listed in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Copy rate, 2:1 data, 64x16-tile box (`FIGURE copy_gbps`) | at least 67.0 GB/s | 67.66 GB/s | bench `test=workload`, `signoff run --only design,bench` at commit fb6e40a |
| Bench runs passing | 12 of 12 | 12 of 12 | same |
| Coverage of RTL lines and branches | at least 90% | passed | `signoff run --only coverage` |
| Mutants caught, all modules and control logic | 85% and 70% | 83.3% (25 of 30), control passed | `signoff run --only mutants` at commit 44fedb8 |
| Standard cells after synthesis | about 50,000 | 133,236 at `CODEC_PIPES` = 2 | `runs/05_placement.rst`, `runs/codec_pipes.rst` |
| SLVT share | at most 35% | 11.7% of cells after synthesis | `runs/05_placement.rst` |
| Starting utilization of the L | 54% | 53.7% | `runs/04_scan_enable_and_gates.rst` |
| Setup at SS, `func`, placed | 0 ps (trial: -47 ps) | -54.8 ps, TNS -439 ps (ideal clocks) at commit 7d10702; -28.1 ps in run 04 | `runs/05_placement.rst` |
| Hold, both modes, SS and FF | 0 ps | not measured with a clock tree | |
| `mclk` insertion delay, unscheduled sinks | at most 350 ps | 320.5 ps at SS on the run 01 placement; 205 to 561 ps on run 04 with its 232 clock gates (stopped, not repaired) | `runs/cts_trial.rst` |
| Skew among unscheduled flops | at most 80 ps | 44.2 ps at SS on run 01; far over on run 04 | same |
| Scheduled SRAM offsets | within 120 ps of nominal, 15 ps of plan | SS within 15 ps on run 01; FF 6 to 28 ps earlier than planned | `runs/cts_trial.rst` |
| Hold buffers | under 10% of cell area | not measured | |
| Static IR drop per rail | at most 3% | not measured | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `kaituna_tce` |
| `tb/` | self-checking testbench, reference model, AXI memory and checker, SRAM models |
| `model/` | Murphi model of the metadata cache protocol |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with settings in `flow/config.tcl` |
| `scripts/` | floorplan, scan, reset, cell-mix and clock checks |
| `signoff/` | sign-off configuration, locked limits, open items, skew schedule |
| `doc/` | plan, interface specification, integration notes, design review, model check |
| `runs/` | run table and run records |

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only `SIGNOFF PASS` from it is signed off. The flow uses Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). `make model` needs Rumur (Debian package `rumur`) and runs outside CI.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/kaituna_tce.toml --only lock,design,bench`, then synthesis through global placement, the floorplan check with its failing case, and `signoff run --early` on the placed database.

Other targets: `make place` (synthesis to detailed placement), `make cts`, `make groute`, `make route`, `make final`, `make gds` and `make views` (the back end, not yet run on the full design), `make pipes` (synthesis at one, two and three pipes), `make model` (Murphi), `make check-scan`, `make check-reset-x`, `make check-cells` and `make check-bad-inputs` (the project's own checks).
