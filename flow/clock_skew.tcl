# Scan order by clock leaf and port registers to their clock's mean
# arrival, on the finished tree
source [file dirname [info script]]/settings.tcl
source $flow_dir/liberty.tcl

read_db $build/4_1_tree.odb
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

# Scan order within each chain follows the clock leaves (flow/scan_reorder.tcl)
source $flow_dir/scan_reorder.tcl

# Port budgets and latencies follow the built tree
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Port registers to within 25 ps of their clock's mean arrival once more,
# on the finished tree: the tree stage's step measures before its last
# slew splits, and in R16 one split buffer, put on the branch above the
# parser's free port registers after the step, left port_data[30] 42.9 ps
# late at the clock repair stage and 53.9 ps late at sign-off's slow
# corner. The step only moves leaf buffers' inputs up the tree, so
# nothing is placed anew, and the clock split stage then splits the nets
# it has made slow (flow/clock_resplit.tcl). It runs in this fresh
# session because a second reading of the constraints in the tree
# stage's is refused (flow/port_skew.tcl).
set ::port_skew_constraints_read 1
source $flow_dir/port_skew.tcl

write_db $build/4_2_skew.odb
