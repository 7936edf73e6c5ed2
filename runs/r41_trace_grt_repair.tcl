# Trace of the global-route stage's repair loss (record r41, pass E, flow of
# 6e65cfc): the stage's own steps from its saved route before repair, with
# the worst setup slack read after each step under the same and under other
# parasitics, and the legalizer's moves on the worst paths. Run from a clone
# at 6e65cfc whose build/ holds pass E, with TRACE_DIR set to a folder for
# its path reports:
#   openroad -no_init -exit -threads 3 runs/r41_trace_grt_repair.tcl
set corners {slow fast}
source flow/load.tcl
read_db build/zpe/grt/zpe_unrepaired.odb
set ::clock_tree_built 1
source flow/constraints.tcl
set_false_path -setup -from [get_ports {scan_en test_mode}]
source flow/rc.tcl
set_thread_count 3
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL* DHL*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
foreach l {M4 M5 M6 M7} { set_global_routing_layer_adjustment $l 0.15 }
set out $::env(TRACE_DIR)
proc mark {tag} {
  puts "TRACE $tag wns [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps\
    tns [format %.2f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns"
}
proc mark_case {tag} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  mark "$tag (scan_en and test_mode at 0)"
  unset_case_analysis [get_ports {scan_en test_mode}]
}
pin_access
global_route -resistance_aware -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
mark "global route before repair"
mark_case "global route before repair"
estimate_parasitics -placement
mark "global route before repair, placement estimate"
estimate_parasitics -global_routing

set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      [$term getInst] setDoNotTouch 1
    }
  }
}
global_route -start_incremental
repair_design
mark "after repair_design"
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 10 -max_passes 50 -skip_last_gasp
mark "after repair_timing (scan_en and test_mode at 0)"
unset_case_analysis [get_ports {scan_en test_mode}]
mark "after repair_timing"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $out/paths_after_repair.txt

# Locations before legalization
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
estimate_parasitics -placement
mark "after repair, before legalization, placement estimate"
detailed_placement
estimate_parasitics -placement
mark "after legalization, placement estimate"
set moved 0; set total 0.0; set largest 0.0
set moves {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] x0 y0
  lassign [$inst getLocation] x1 y1
  set d [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
  if {$d > 0} {
    incr moved
    set total [expr {$total + $d}]
    if {$d > $largest} { set largest $d }
    dict set moves $name $d
  }
}
puts "TRACE legalization moved $moved cells, [format %.1f $total] um in all, largest [format %.2f $largest] um"
global_route -end_incremental
estimate_parasitics -global_routing
mark "after legalization and incremental global route"
mark_case "after legalization and incremental global route"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $out/paths_after_route.txt
# Legalizer moves of the cells on the 20 worst paths
set seen {}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $seen $inst_name]} continue
    dict set seen $inst_name 1
    if {[dict exists $moves $inst_name]} {
      puts "TRACE moved on a worst path: $inst_name [format %.2f [dict get $moves $inst_name]] um"
    }
  }
}
puts "TRACE [dict size $seen] cells on the 20 worst paths"
