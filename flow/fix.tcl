set corners {slow fast}
source flow/load.tcl
read_db build/zpe/route/zpe.odb
set ::clock_tree_built 1
source flow/constraints.tcl
# Scan enable is static in functional mode, where sign-off holds it by case
# analysis. The flow leaves it free so that shift paths get hold repair, and
# cuts only its setup here.
set_false_path -setup -from [get_ports {scan_en test_mode}]
source flow/rc.tcl
source flow/route_table.tcl
source flow/ties.tcl
# Twelve threads, as the detailed route stage.
set_thread_count 12

set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL* DHL*}

# ROUTING LAYERS AND CAPACITY
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

if {!$::env(FIX_REPAIR)} {
  puts "fix: repair skipped (FIX_REPAIR=0), the routed database is kept as it is"
  write_db build/zpe/fix/zpe.odb
  write_def build/zpe/fix/zpe.def
  exit
}

# SIGN-OFF PARASITICS
# signoff extracted the routed database for its own timing run. Its files
# may use | as the divider, since the flat names hold slashes.
proc read_signoff_parasitics {} {
  foreach {corner name} {slow SS fast FF} {
    set spef build/signoff/zpe-route/parasitics/$name.spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
}
read_signoff_parasitics

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

set violations [expr {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0
  || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]
if {!$violations} {
  puts "fix: nothing to repair, the routed database is kept as it is"
  write_db build/zpe/fix/zpe.odb
  write_def build/zpe/fix/zpe.def
  exit
}

# STATE BEFORE THE ROUND
set masters {}
set locations {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  return [lsort $pins]
}
set connections {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set connections [$net getName] [net_pins $net]
}

# REPAIR
# As in the tree stage, the clock buffers are held, since setup repair
# would swap them to a faster Vt and move the tree.
set clock_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      lappend clock_buffers [$term getInst]
    }
  }
}
foreach inst $clock_buffers {
  $inst setDoNotTouch 1
}
remove_fillers
# Resistance-aware, as the stage's first global route. Without it the
# incremental route of the global-route stage sent a repaired long wire
# round the south band (282 ps on one net, record r35).
global_route -start_incremental -resistance_aware

# TIE CELLS
# repair_tie_fanout replaces every tie cell, also one that drives a single
# pin, and puts the new one beside its load. On pass G's route it piled 138
# new tie cells against the write-mask pins of the tracker's register
# files, and the detailed route after it stalled at about 450 violations
# (record r46). The tree stage has given each load a tie of its own, so the
# ties are kept unless one drives more than one pin.
set shared_ties 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 2} {
      incr shared_ties
    }
  }
}
if {$shared_ties > 0} {
  repair_ties fix
} else {
  puts "fix: every tie cell drives one pin, so the ties are kept"
}

# The nets that the repair changes lose their extracted parasitics. With no
# estimate the resizer timed them with wire-load models (EST-0027), and the
# last repair of pass D's route read -46.34 ps by its own estimate but
# -188.01 ps at sign-off (record r41). So every net is now estimated from
# the placement, with the layer RC of flow/rc.tcl, and the extraction is
# read again over that estimate on every net it holds; the nets changed
# from here on are estimated again from their new placement. The estimate
# comes after the tie repair: an edit made between the estimate and the
# repair leaves the estimator's state inconsistent (EST-0104).
estimate_parasitics -placement
read_signoff_parasitics
report_worst_slack -max
repair_design
# As in the tree stage, the last-gasp pass is skipped.
# Pins are not swapped: a swap changes two nets that are routed, and on
# pass D's route a swap on the AOI21x1 after the tracker's page compare had
# its 25.7 fF net routed again at 44.0 fF, which led sign-off's worst path
# after the repair (record r41). Buffers are not removed either, as in the
# ECO stage: removing one joins two routed nets, and the global router then
# stopped with GRT-0703 (no segment at the pin position, record r41).
repair_timing -setup -repair_tns $::env(SETUP_REPAIR_PERCENT) -max_passes 50 -skip_last_gasp -skip_pin_swap \
  -skip_buffer_removal -verbose
# The hold buffers of this round are held to 2% of the cells, as at global
# route. The margin is 5 ps: the repair reads sign-off's extraction on
# every net that it leaves alone, so it needs no margin for the estimate
# there. With 15 ps the third repair of pass D put 2,869 of its 2,891
# buffers on endpoints that already met hold and stopped at its cap, and
# on pass F's route sign-off finds 5,208 endpoints at 10 to 15 ps of hold
# slack at FF against 22 below zero and 432 at 0 to 10 ps (record r44).
source flow/hold_cells.tcl
free_hold_cells
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 2 -verbose} message]
    && ![string match *RSZ-0060* $message]} {
  error $message
}
bar_hold_cells

foreach inst $clock_buffers {
  $inst setDoNotTouch 0
}

# SAME FOOTPRINT
# Most resizing only swaps a cell's threshold voltage. The kit's variants of
# one cell have the same outline, pin shapes and routing obstructions, so the wires
# on their pins stay valid and the cell keeps its place. The last repair of
# pass D's route changed 1,057 cells, 917 of them by threshold voltage
# alone, and rerouted every net on them (13,371 nets in all, record r41).
set footprints {}
proc footprint {master} {
  global footprints
  set name [$master getName]
  if {![dict exists $footprints $name]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    # The threshold-voltage implant is drawn as an obstruction on a layer
    # of its own (RVTN, LVTN and so on), which the router does not see.
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} continue
      lappend shapes [list obstruction [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set footprints $name [lsort $shapes]
  }
  return [dict get $footprints $name]
}
proc same_footprint {inst} {
  global masters db
  set before [$db findMaster [dict get $masters [$inst getName]]]
  return [expr {[footprint $before] eq [footprint [$inst getMaster]]}]
}
set db [ord::get_db]

# PLACEMENT OF NEW AND RESIZED CELLS
# Every other cell, and every cell resized within its footprint, is locked,
# so the legalizer moves only what the repair added or resized to another
# outline.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName] && ![same_footprint $inst]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED CELLS AND NETS
set touched {}
set changed 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $locations $name] eq [$inst getLocation]} {
    if {[dict get $masters $name] eq [[$inst getMaster] getName]} continue
    if {[same_footprint $inst]} {
      incr swapped
      continue
    }
  }
  incr changed
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
puts "fix: $swapped cells resized within their footprint keep their wires;\
  $changed cells added, resized or moved, [dict size $touched] nets changed"

# ROUTING
# The changed nets get new guides, and every net is routed again from its
# guides (flow/route_table.tcl).
global_route -end_incremental -resistance_aware -congestion_report_file build/zpe/fix/congestion.rpt
# Checkpoint before the detailed route: the global router's guides are kept
# in the database, so a route that is stopped can start again from this file
# (flow/fix_resume.tcl).
write_db build/zpe/fix/zpe_repaired.odb
destroy_signal_wires
route_every_net "" -output_drc build/zpe/fix/drc.rpt -verbose 1
if {![design_is_routed]} {
  error "fix: some nets are not routed"
}

# FILLER CELLS
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement
global_connect

write_db build/zpe/fix/zpe.odb
write_def build/zpe/fix/zpe.def
