# tree trial P of run 32, not part of the flow: inserted after set_propagated_clock of flow/5_cts.tcl by
# runs/trials/make_tree_trial.sh; the builder keeps the M5 clock wire estimate, and every later step
# of the tree stage (recentring, balancing, taps) uses the platform's clock wire estimate
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
