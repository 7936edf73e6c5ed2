# Resume the last-repair stage (flow/fix.tcl) at its detailed route, from the
# checkpoint that the stage writes after its incremental global route
# (build/zpe/fix/zpe_repaired.odb, which keeps the global router's guides).
# It runs by hand, not from make:
#
#   openroad -no_init -exit -threads 12 flow/fix_resume.tcl
#
# FIX_ROUTE_MINUTES, when set, stops the router's table at the first step
# that would start after that many minutes. The database is then written
# with the violations that are left, their count is written to
# build/zpe/fix/route_unfinished.txt, and the detailed router's markers to
# build/zpe/fix/drc.rpt: such a database is routed but not clean, and
# sign-off's drc and routing groups judge it as it is.
source flow/load.tcl
read_db build/zpe/fix/zpe_repaired.odb
source flow/route_table.tcl
set_thread_count 12
set_routing_layers -signal M2-M7 -clock M4-M7

file delete -force build/zpe/fix/route_unfinished.txt
if {[info exists ::env(FIX_ROUTE_MINUTES)] && $::env(FIX_ROUTE_MINUTES) ne ""} {
  set ::route_deadline [expr {[clock seconds] + 60 * $::env(FIX_ROUTE_MINUTES)}]
  puts "fix_resume: the router's table stops after $::env(FIX_ROUTE_MINUTES) minutes"
}
destroy_signal_wires
route_every_net "" -output_drc build/zpe/fix/drc.rpt -verbose 1
if {![design_is_routed]} {
  error "fix_resume: some nets are not routed"
}
set left $::route_violations_left
if {$left > 0} {
  set handle [open build/zpe/fix/route_unfinished.txt w]
  puts $handle "$left detailed-router violations left at the time limit; markers in build/zpe/fix/drc.rpt"
  close $handle
  puts "fix_resume: $left router violations are left in the database"
}

# FILLER CELLS, as flow/fix.tcl
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement
global_connect

write_db build/zpe/fix/zpe.odb
write_def build/zpe/fix/zpe.def
