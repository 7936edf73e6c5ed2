set corners {slow fast}
source flow/load.tcl
read_db build/zpe/grt/zpe.odb
read_guides build/zpe/grt/zpe.guide
# Twelve threads: the router's memory grows with its batches of workers, not
# with the threads (record r36).
set_thread_count 12

# DETAILED ROUTE
# Signals stay on M2 to M7, as in the global route.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -single_step_dr -output_drc build/zpe/route/drc.rpt -drc_report_iter_step 4 \
  -verbose 1

# The router keeps the rule checker of every worker in a batch of up to 1,024
# until the batch ends, and each checker covers a 2 um border around its
# worker. On 7-gcell workers (3.78 um) a batch held most of the die four times
# over, 47 GB in all (record r37). The iterations that reroute every net
# therefore run on 14-gcell workers: one batch per quarter of the die, with
# half the overlap.
#
# Two such iterations, not the router's three. On pass C the third full
# reroute took 64 min to go from 8,410 to 5,348 violations, and the first
# iteration that rips up only around markers then took 31 min to reach 133
# (record r37). On pass D the second full reroute left 7,787 violations, and
# the third still held 7,091 half-way, after 30 min (record r39). From the
# third iteration on, the route follows the router's own table (costs of 8
# for a shape and 32 for a marker), and it ends at the first iteration
# without violations.
source flow/route_table.tcl
set iterations [concat {
  {14 0 3 8 0 8 0.950 1 1}
  {14 -2 3 8 8 8 0.950 1 1}
} [router_table]]
set last_iteration [llength $iterations]
if {$::env(ROUTE_END_ITERATION) ne ""} {
  set last_iteration [expr {$::env(ROUTE_END_ITERATION) + 1}]
}
foreach step [lrange $iterations 0 [expr {$last_iteration - 1}]] {
  drt::step_dr {*}$step
  puts "route: step {$step} leaves [drt::detailed_route_num_drvs] violations"
  if {[drt::detailed_route_num_drvs] == 0} break
}
drt::step_end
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
