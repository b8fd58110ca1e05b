#!/bin/sh
# writes a tree trial script of run 32 (not part of the flow): flow/5_cts.tcl up to its first database,
# with the trial's file inserted after set_propagated_clock, 4 threads, and the database written to
# $TRIAL_DB; run from the project's root:
#   runs/trials/make_tree_trial.sh runs/trials/tree_clone.tcl > /tmp/trial.tcl
#   TRIAL_DB=/tmp/trial.odb openroad -no_init -exit /tmp/trial.tcl
#   TREE_DB=/tmp/trial.odb openroad -no_init -exit runs/trials/tree_stats.tcl
set -e
insert=$1
[ -f "$insert" ] || { echo "usage: $0 TRIAL.tcl" >&2; exit 1; }
line=$(grep -n '^set_propagated_clock \[all_clocks\]$' flow/5_cts.tcl | head -n 1 | cut -d: -f1)
last=$(grep -n '^write_db \$build_dir/5_1_tree.odb$' flow/5_cts.tcl | cut -d: -f1)
[ -n "$line" ] && [ -n "$last" ] || { echo "$0: flow/5_cts.tcl no longer has the lines the trials follow" >&2; exit 1; }
awk -v f="$insert" -v line="$line" -v last="$last" \
  'NR == line {print; while ((getline l < f) > 0) print l; next} NR < last {print}' flow/5_cts.tcl |
  sed 's/^set_thread_count \[dict get \$stage_threads cts\]$/set_thread_count 4/'
echo 'write_db $::env(TRIAL_DB)'
