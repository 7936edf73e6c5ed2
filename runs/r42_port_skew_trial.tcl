# Trial for record r42, not a flow stage: hang the free port registers that
# sign-off finds late on leaf buffers of their own, fed from the output of
# the free-register tree's root buffer (clkbuf_regs_0_clk), and read their
# clock arrival at SS before and after, with the finishing stage's SPEF and
# placement estimates for the changed nets (the SPEF is read again over the
# estimate, so a changed net that it holds keeps its old extraction). The
# database is not written. Run from a clone whose build/zpe/final holds the
# database, with the registers' names in SKEW_REGISTERS:
#   SKEW_REGISTERS='m2s_req_ready$_SDFF_PN0_ ...' \
#     openroad -no_init -exit -threads 2 runs/r42_port_skew_trial.tcl
set corners {slow fast}
source flow/load.tcl
read_db build/zpe/final/zpe.odb
set ::clock_tree_built 1
source flow/constraints.tcl
set_case_analysis 0 [get_ports {scan_en test_mode}]
source flow/rc.tcl
proc read_final_spef {} {
  foreach {corner name} {slow slow fast fast} {
    set spef build/zpe/final/zpe_$name.spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
}
read_final_spef
set block [ord::get_db_block]
set registers $::env(SKEW_REGISTERS)

# Clock arrival at a register's CLK pin at SS, read from the launch half
# of a full-clock path report from that pin.
proc capture_arrival {name} {
  set file /tmp/skew_trial_path.txt
  report_checks -from [sta::find_pin $name/CLK] -path_delay max -corner slow -format full_clock_expanded > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set plain [string map {\\ {}} $name]
  foreach line [split $text \n] {
    set fields [string map {\\ {}} $line]
    if {[llength $fields] >= 4 && [lindex $fields 3] eq "$plain/CLK"
        && [string is double -strict [lindex $fields 1]] && [lindex $fields 2] in {^ v}} {
      return [lindex $fields 1]
    }
    if {[regexp {data arrival time} $line]} break
  }
  error "skew trial: no clock arrival for $name"
}
proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list $net [$iterm getInst]]
    }
  }
  return [list $net NULL]
}

puts "skew trial: setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
  hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps before"
set free {}
foreach name $registers {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  lassign [leaf_of $inst] net driver
  if {[catch {format %7.1f [capture_arrival [$inst getName]]} arrival]} {
    set arrival "unread ($arrival)"
  }
  puts [format "skew trial: before %-55s %s ps on %s (%s)" $name $arrival [$net getName] [$driver getName]]
  if {[string match *_clk_regs [$net getName]]} {
    lappend free $inst
  }
}

# One leaf buffer for each group of free registers within 40 um of the
# group's first register, fed from the output of the free tree's root.
set root [$block findInst clkbuf_regs_0_clk]
set tap [[$root findITerm Y] getNet]
set master [$root getMaster]
set groups {}
foreach inst $free {
  set placed 0
  for {set i 0} {$i < [llength $groups]} {incr i} {
    set first [lindex $groups $i 0]
    lassign [$first getLocation] x1 y1
    lassign [$inst getLocation] x2 y2
    if {abs($x1 - $x2) + abs($y1 - $y2) < 40000} {
      lset groups $i [concat [lindex $groups $i] [list $inst]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $inst]
  }
}
set index 0
foreach group $groups {
  set leaf [odb::dbInst_create $block $master port_leaf_$index]
  set net [odb::dbNet_create $block port_leaf_net_$index]
  $net setSigType CLOCK
  [$leaf findITerm A] connect $tap
  [$leaf findITerm Y] connect $net
  set x 0
  set y 0
  foreach inst $group {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $net
  }
  $leaf setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
  $leaf setPlacementStatus PLACED
  puts "skew trial: port_leaf_$index drives [llength $group] registers"
  incr index
}
global_connect
estimate_parasitics -placement
read_final_spef
foreach name $registers {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  lassign [leaf_of $inst] net driver
  if {[catch {format %7.1f [capture_arrival [$inst getName]]} arrival]} {
    set arrival "unread ($arrival)"
  }
  puts [format "skew trial: after  %-55s %s ps on %s" $name $arrival [$net getName]]
}
puts "skew trial: setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
  hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps after"
foreach inst $free {
  report_checks -to [$inst getName]/D -path_delay max -format end
  report_checks -from [$inst getName]/CLK -path_delay max -format end
  report_checks -to [$inst getName]/D -path_delay min -format end
}
