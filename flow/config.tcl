set design kaituna_tce
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/kaituna_tce"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
# every stage runs at a pinned thread count, so that a rerun repeats its result exactly; THREADS
# serves only the checks and the sign-off command
set stage_threads [dict create floorplan 4 pdn 4 place 8 cts 8 groute 8 route 12 final 8 extract 8 swaps 8 views 4]

# libraries
# flops and clock buffers come from the first threshold flavour
set vts {LVT RVT SLVT}
set vt_suffix {LVT L RVT R SLVT SL}
set lib_dir $build_dir/lib
set slow_libs {}
foreach vt $vts {
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120 SEQ_%s_SS_nldm_220123} {
    lappend slow_libs $lib_dir/asap7sc7p5t_[format $group $vt].lib
  }
}
set macros {fakeram_256x64 fakeram7_256x34 fakeregfile_128x64 fakeram7_64x256}
set macro_libs {}
set macro_lefs {}
foreach macro $macros {
  lappend macro_libs $platform_dir/lib/NLDM/$macro.lib
  lappend macro_lefs $platform_dir/lef/$macro.lef
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vts {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}

# synthesis
set clock_period_ps 937.5
set codec_pipes [expr {[info exists ::env(CODEC_PIPES)] ? $::env(CODEC_PIPES) : 2}]
set flop_lib [lindex $slow_libs 4]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set abc_script {+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set min_buffer {BUFx2_ASAP7_75t_L A Y}
set slvt_share_max 0.35
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_flops [expr {[info exists ::env(CLOCK_GATE_MIN_FLOPS)] ? $::env(CLOCK_GATE_MIN_FLOPS) : 4}]

# floorplan
# utilization counts cells, scan growth and macros over the core of the L
set target_utilization 0.54
# die outline of the L, fixed at RTL freeze; each half lies on the M5 track and row grid (0.432 and 0.54 um)
set die_width 327.456
set die_height 246.240
set core_margin 1.08
set site asap7sc7p5t
set row_height 0.27
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 2.0
set macro_channel 10.0
# gaps up to this width between two macros side by side, both of one of the masters listed, get a soft
# placement blockage; 0 leaves every gap open (runs/16_route.rst)
set channel_blockage_width [expr {[info exists ::env(CHANNEL_BLOCKAGE_WIDTH)] ? $::env(CHANNEL_BLOCKAGE_WIDTH) : 0}]
set channel_blockage_masters [expr {[info exists ::env(CHANNEL_BLOCKAGE_MASTERS)] ? $::env(CHANNEL_BLOCKAGE_MASTERS) : {fakeregfile_128x64 fakeram7_64x256}}]
set edge_margin 5.0
set meta_channel 15.0
set meta_gap 10.0
set stage_band 20.0
set merge_offset 25.0
set pin_hor_layer M5
set pin_ver_layer M4
set pin_depth 0.5
set macro_pin_layer M4

# power grid
set supply_net VDD
set ground_net VSS
set rail_pitch 0.54
set strap_pitch_lower 5.4
set strap_pitch_macro 2.16
# the M8 pitch is four lower strap pitches, and the offset puts each M8 strap midway between two M6
# pairs and on an M8 track, because pdngen drops every via stack from M5 to M8 that meets an M6 strap
# (at a pitch of 20.16 um some M8 straps of each net had no vias down at all)
set mesh_pitch [expr {4 * $strap_pitch_lower}]
set mesh_offset 3.436
set mesh_width 1.6

# scan
set scan_chains 16
set scan_balance 0.05
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude {*.stage1 *.stage1$_*}

# placement
set place_density 0.62
set min_layer M2
set max_layer M7
set setup_margin_ps 0
# placement repairs setup to a margin, where timing is cheap with one corner loaded, because global-route
# parasitics cost about 85 ps against the placement estimates even after repair_design (run 28)
set place_setup_margin_ps 50
set repair_passes 10
set port_buffer BUFx4_ASAP7_75t_L
set derate 0.05
set macro_derate 0.10

# global route
# setup and hold are repaired to margins on global-route parasitics that cover what detailed routing
# then lost: 32 ps of setup in run 26 (-106.1 ps at global route, -138.3 ps routed), and in run 30
# 39 ps of setup (+11.5 to -27.8 ps at SS) and 19.5 ps of hold at FF (+5.1 to -14.4 ps)
# hold takes 10 ps, as in runs 29 and 30: at 30 ps the repair had 29,954 endpoints (most of them scan
# inputs, which the tree stage leaves at 10 to 30 ps at FF), rerouted after each of its 6,111 buffers,
# ran 2 hours into its 4% budget and left -12.7 ps at FF (run 31); the hold that the route then takes
# stays for the repair after routing
set groute_setup_margin_ps 35
# clock nets are routed on M6 and M7 from the global route on (the tree stage routes nothing); on M4 to
# M7 a level-4 net of the run 31 tree with 7.1 ps of wire delay on the tree stage's M5 estimate took
# 30.6 ps on the global route, and the latest register arrived at 365.7 ps at SS against 326.2 ps
# estimated; with the same tree routed on M6 and M7 (M7 carries 6% of the signal wiring) the registers
# arrive at 298.2 ps on average and at most 337.0 ps, within 4.3 and 10.8 ps of the estimate
# (runs/32_route.rst)
set groute_clock_layers M6-M7
set groute_hold_margin_ps 10
# slew and capacitance are repaired below their limits, and no net keeps more loads than the fanout
# below: the routed wires are more resistive than the estimate, and in run 30 a scan enable net of
# 124 loads estimated at 213 ps of slew had 463 ps once extracted; 385 signal nets had more than 32
# loads (neither Liberty nor the SDC limits fanout, so the limit is the flow's own)
set groute_slew_margin 20
set groute_cap_margin 20
set groute_max_fanout 32
# each repair move costs a timing update of both corners on the global-route parasitics, about 8 s at
# this size (run 28), so the setup repair takes the worst fifth of the endpoints and a bounded number
# of moves
set groute_repair_share 20
set groute_repair_moves 300
# shift hold is repaired after the functional repairs, on a global route of its own; detailed routing
# took 31 ps from it in run 30 (+6.2 ps at global route, -24.9 ps at FF in sign-off), but in shift every
# scan input is a hold endpoint, so the margin is that of the functional repair, for the reason above
set groute_shift_hold_margin_ps 10

# layer adjustments
# M2 and M3 carry the pin access of the dense cell rows, so they keep the most spare tracks
# the upper layers keep only a few: at 0.15 the last overflow sat on M6 at 35% use and took
# 33 rerouting rounds that added 8% of wire in detours (run 10, runs/13_global_route.rst)
proc groute_layer_adjustments {} {
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4 0.20
  set_global_routing_layer_adjustment M5-M7 0.05
  set_macro_extension 2
}

# clock tree
set clock_cluster_size 24
set clock_cluster_diameter 45.0
set clock_mux_master AO22x2_ASAP7_75t_SL
# every gate is copied until a copy drives at most one cluster, and the copies drive their registers
# without buffers; 0 keeps the synthesis gates whole, each with a tree of its own below it
set gate_split_size [expr {[info exists ::env(GATE_SPLIT_SIZE)] ? $::env(GATE_SPLIT_SIZE) : $clock_cluster_size}]
set gate_split_master ICGx5_ASAP7_75t_SL
set scan_band_ps 10.0

# final
# the drop limit is judged at the typical corner's supply
set ir_supply 0.7
# ECO on the routed database: vt swaps threshold voltages only, 1 repairs with new and moved cells and
# reroutes them, 0 leaves it out to judge a route before its repair
set final_eco [expr {[info exists ::env(FINAL_ECO)] ? $::env(FINAL_ECO) : "vt"}]
set eco_iterations 3000
# detailed-router iterations of the ECO reroute
set eco_route_iterations 10
