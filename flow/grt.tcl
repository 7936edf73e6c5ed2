set corners {slow fast}
source flow/load.tcl
read_db build/zpe/cts/zpe.odb
set ::clock_tree_built 1
source flow/constraints.tcl
# Scan enable is static in functional mode, where sign-off holds it by case
# analysis. The flow leaves it free so that shift paths get hold repair, and
# cuts only its setup here.
set_false_path -setup -from [get_ports {scan_en test_mode}]
source flow/rc.tcl
set_thread_count 8
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL* DHL*}

# ROUTING LAYERS
# M8 and M9 carry only power.
set_routing_layers -signal M2-M7 -clock M4-M7

# CAPACITY
# The router takes blockages out of each layer's tracks besides the
# adjustment (about 2% on M2 to M5 and 8% on M6 and M7 in its resource
# report). The adjustment is the share that the detailed router needs
# beyond that: half of M2 and 30% of M3 for pin
# access in the rows, and 15% above. At 0.25 on M4 to M7 the route of
# record r18 overflowed by 52,350 over the south macro band, where M6 is
# the only horizontal signal layer; at 0.15 the LVT tree's route ends
# without overflow (record r28). 0.10 was used before and understated the
# capacity that detailed routing needs.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

# GLOBAL ROUTE
# Any overflow left stops the stage here. Without -resistance_aware the
# router cleared overflow by detouring nets at random, timing-critical
# ones included: on pass B's tree the nets of the 80 worst paths came out
# 1.46 times their bounding box on average and up to 4 times, which added
# about 190 ps of data delay to the worst paths (-100 ps on the tree,
# -439 ps on the global routes). With it the same tree read -99 ps
# (record r35).
pin_access
global_route -resistance_aware -congestion_iterations 100 -congestion_report_file build/zpe/grt/congestion.rpt -verbose
# The route before repair is kept beside the stage's database. On pass D the
# repair's first reroute of a changed net stopped with GRT-0183 (heap
# underflow in the router's 3D maze route) on a scan and logic net of the
# pattern buffer, with and without the resistance-aware cost (record r39).
write_guides build/zpe/grt/zpe_unrepaired.guide
write_db build/zpe/grt/zpe_unrepaired.odb
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -min

# With GRT_REPAIR=0 (the default, flow/backend.mk) the route before repair
# is the stage's database.
if {!$::env(GRT_REPAIR)} {
  puts "grt: repair skipped (GRT_REPAIR=0), the route before repair is handed on"
  report_tns -max
  report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} > build/zpe/grt/paths.txt
  report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} >> build/zpe/grt/paths.txt
  write_guides build/zpe/grt/zpe.guide
  write_db build/zpe/grt/zpe.odb
  exit
}

# REPAIR ON THE GLOBAL ROUTES
# Long nets are slower on their global routes than the placement estimate
# (on the LVT tree's route an OAI21x1 drove 24 fF with 435 ps of delay), so
# slew, load and setup are repaired again, in functional mode as sign-off
# times it. The tree's buffers stay as built.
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
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns $::env(SETUP_REPAIR_PERCENT) -max_passes 50 -skip_last_gasp -verbose
unset_case_analysis [get_ports {scan_en test_mode}]

# HOLD REPAIR
# The routed clock wires move the arrivals away from the placement
# estimate, so hold is repaired again on the global routes. The buffers
# added here are held to GRT_HOLD_BUFFER_PERCENT of the cells (2 by
# default; RSZ-0060 ends the repair there), so that the routing stays as
# the global router found it. 0 skips the repair: a tree whose hold misses
# come from skew is not mended by buffers.
set hold_percent $::env(GRT_HOLD_BUFFER_PERCENT)
if {$hold_percent > 0} {
  source flow/hold_cells.tcl
  free_hold_cells
  if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent $hold_percent -verbose} message]
      && ![string match *RSZ-0060* $message]} {
    error $message
  }
  bar_hold_cells
} else {
  puts "grt: hold repair skipped (GRT_HOLD_BUFFER_PERCENT=0)"
}
detailed_placement
global_route -end_incremental -congestion_report_file build/zpe/grt/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} > build/zpe/grt/paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} >> build/zpe/grt/paths.txt
write_guides build/zpe/grt/zpe.guide

write_db build/zpe/grt/zpe.odb
