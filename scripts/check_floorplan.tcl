set placed [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/zpe/place/zpe.odb"}]
set failures 0

proc check {ok message} {
  global failures
  if {$ok} {
    puts "ok   $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

# UTILIZATION AT FLOORPLAN
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db build/zpe/floorplan/zpe.odb
set floorplan [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set core [$floorplan getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
check [expr {abs($utilization - 46.0) <= 1.0}] [format "utilization at floorplan %.1f%% (46%% +/- 1)" $utilization]
set aspect [expr {[$core dx] / double([$core dy])}]
check [expr {abs($aspect - 1.6) <= 0.02}] [format "core aspect %.3f (1.6, long side east-west)" $aspect]

# PLACED DESIGN
read_db $placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
check [expr {[$core dx] == [[$floorplan getCoreArea] dx] && [$core dy] == [[$floorplan getCoreArea] dy]}] \
  "placed core equals the floorplan's"

# MACROS
# Every macro is R0 or MY, flush with the top or bottom of the core or
# stacked at most one row above another, outside the 45 um port zones, and
# no standard cell lies within 2 um of it.
set zone [expr {round(45.0 * $dbu)}]
set row [expr {round(0.27 * $dbu)}]
set halo [expr {round(2.0 * $dbu) - 1}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check [expr {[llength $macros] == 21}] "[llength $macros] macros (21)"
set bad_orientation {}
set not_flush {}
set in_zone {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} { lappend bad_orientation [$inst getName] }
  set flush [expr {[$box yMax] == [$core yMax] || [$box yMin] == [$core yMin]}]
  foreach other $macros {
    set under [$other getBBox]
    set gap [expr {[$box yMin] - [$under yMax]}]
    if {$other ne $inst && $gap >= 0 && $gap <= $row && [$under xMin] < [$box xMax] && [$box xMin] < [$under xMax]} { set flush 1 }
  }
  if {!$flush} { lappend not_flush [$inst getName] }
  if {[$box xMin] < [$core xMin] + $zone || [$box xMax] > [$core xMax] - $zone} { lappend in_zone [$inst getName] }
}
check [expr {[llength $bad_orientation] == 0}] "macro orientation R0 or MY $bad_orientation"
check [expr {[llength $not_flush] == 0}] "macros flush with the core edge or stacked within a row of one that is $not_flush"
check [expr {[llength $in_zone] == 0}] "no macro in the west or east zone $in_zone"

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo \
        && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
      break
    }
  }
}
check [expr {$intruders == 0}] "no cell in the 2 um keep-out of a macro ($intruders)"

# PINS
# Each prefix on its edge and layers, each bus in bit order along the edge.
set sides {
  m2s_ west {M4 M6}  s2m_ west {M4 M6}  dram_ east {M4 M6}
  alloc_ north {M5 M7}  ahb_ north {M5 M7}  clk north {M5 M7}  hclk north {M5 M7}
  rst_n north {M5 M7}  hresetn north {M5 M7}  scan_ south {M5 M7}  test_mode south {M5 M7}
}
set misplaced {}
set buses [dict create]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  set side ""
  foreach {prefix edge layers} $sides {
    if {$name eq $prefix || ([string index $prefix end] eq "_" && [string match $prefix* $name])} {
      set side $edge
      set allowed $layers
      break
    }
  }
  set pins [$term getBPins]
  if {$side eq "" || [llength $pins] != 1} {
    lappend misplaced $name
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  switch $side {
    west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [$box yMin] }
    east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [$box yMin] }
    north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [$box xMin] }
    south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [$box xMin] }
  }
  if {!$on_edge || $layer ni $allowed} {
    lappend misplaced "$name ($layer)"
  }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base [list $index $along]
  }
}
check [expr {[llength $misplaced] == 0}] "pins on their edge and layers [lrange $misplaced 0 9]"
set out_of_order {}
dict for {base bits} $buses {
  set positions {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend positions [lindex $bit 1]
  }
  if {$positions ne [lsort -integer $positions] && $positions ne [lsort -integer -decreasing $positions]} {
    lappend out_of_order $base
  }
}
check [expr {[llength $out_of_order] == 0}] "buses in bit order $out_of_order"

# ROUTING LAYERS
# Signals stay on M1 to M7 in every stage that sets routing layers, and
# M8 and M9 carry only the supplies.
set settings 0
set wrong_settings {}
foreach script [glob flow/*.tcl] {
  set handle [open $script]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {set_routing_layers.*-signal\s+(\S+)-(\S+)} $line -> bottom top]} {
      incr settings
      if {$top ni {M2 M3 M4 M5 M6 M7}} {
        lappend wrong_settings "$script: $top"
      }
    }
  }
  close $handle
}
check [expr {$settings > 0 && [llength $wrong_settings] == 0}] "signal routing layers end at M7 ($settings settings) $wrong_settings"
set high_signals 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]] > 0} { incr high_signals }
}
foreach net {VDD VSS} {
  foreach term [[$block findNet $net] getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} { incr high_signals }
      }
    }
  }
}
check [expr {$high_signals == 0}] "supply pins on M9 and no signal special wiring ($high_signals)"

# SCAN CHAINS
# Each chain is traced from scan_in to scan_out through the SI pins. The
# twelve cover every scan flop once, differ by at most 5%, change clock
# only through a lockup latch, and none ends on a synchronizer's first
# stage.
proc clock_root {inst} {
  global block
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} { return "" }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc first_stage {inst} {
  if {[string match *sync*stage_1* [$inst getName]]} { return 1 }
  set own [clock_root $inst]
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master_name [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master_name]} {
      return [expr {[clock_root $driver] ne $own}]
    }
    if {![regexp {^(BUF|HB|INV)} $master_name]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# The next element of a chain: the SI pin of a scan flop, the D pin of a
# lockup latch or the chain's scan_out, behind any buffers that repair put
# on the net.
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach term [$net getBTerms] {
      lappend found [list port [$term getName]]
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set pin [[$term getMTerm] getName]
      set master_name [[$inst getMaster] getName]
      if {$pin eq "SI" && [string match SDF* $master_name]} {
        lappend found [list flop $inst]
      } elseif {$pin eq "D" && [string match DLL* $master_name]} {
        lappend found [list lockup $inst]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $master_name]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
set lengths {}
set seen 0
set chain_faults {}
for {set chain 0} {$chain < 12} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set domain ""
  set latched 0
  set last ""
  set ended 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set successors [scan_successors $net]
    if {[lsearch -exact $successors [list port "scan_out\[$chain\]"]] >= 0} {
      set ended 1
      break
    }
    set steps [lsearch -all -inline -not -index 0 $successors port]
    if {[llength $steps] != 1} {
      lappend chain_faults "chain $chain branches or stops after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    lassign [lindex $steps 0] kind next
    if {$kind eq "lockup"} {
      set latched 1
      set net [[$next findITerm Q] getNet]
      continue
    }
    set root [clock_root $next]
    if {$root ni {clk hclk}} {
      lappend chain_faults "chain $chain holds [$next getName], clocked from neither clk nor hclk"
    }
    if {$domain ne "" && $root ne $domain && !$latched} {
      lappend chain_faults "chain $chain passes from $domain to $root without a lockup latch"
    }
    set domain $root
    set latched 0
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  } elseif {$last ne "" && [first_stage $last]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  incr seen $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check [expr {$seen == $scan_flops}] "chains hold $seen of $scan_flops scan flops"
check [expr {$shortest > 0 && $longest <= 1.05 * $shortest}] "12 chains of $shortest to $longest flops, within 5%"
check [expr {[llength $chain_faults] == 0}] "chain clocks, lockup latches and ends [lrange $chain_faults 0 5]"

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
