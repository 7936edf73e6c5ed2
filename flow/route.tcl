set corners {slow fast}
source flow/load.tcl
read_db build/zpe/grt/zpe.odb
read_guides build/zpe/grt/zpe.guide
# Twelve threads: the router's memory grows with its batches of workers, not
# with the threads (record r36).
set_thread_count 12

# DETAILED ROUTE
# Signals stay on M2 to M7, as in the global route.
source flow/route_table.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
# ROUTE_END_ITERATION counts the router's iterations from 0, so 1 runs the
# two full reroutes alone.
set last_iteration $::env(ROUTE_END_ITERATION)
if {$last_iteration ne ""} {
  incr last_iteration
}
route_every_net $last_iteration -output_drc build/zpe/route/drc.rpt -drc_report_iter_step 4 -verbose 1
if {![design_is_routed]} {
  error "route: some nets are not routed"
}

# FILLER CELLS
# Each threshold voltage takes fillers of its own implant.
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement
global_connect

write_db build/zpe/route/zpe.odb
write_def build/zpe/route/zpe.def
