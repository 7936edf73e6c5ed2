set corners {slow fast}
source flow/load.tcl
read_db build/zpe/place/zpe.odb
source flow/constraints.tcl
# Scan enable is static in functional mode, where sign-off holds it by case
# analysis. The flow leaves it free so that shift paths get hold repair, and
# cuts only its setup here.
set_false_path -setup -from [get_ports {scan_en test_mode}]
source flow/rc.tcl
set_thread_count 8

set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL* DHL*}

source flow/ties.tcl
repair_ties cts

# CLOCK GATE DRIVE
# Synthesis maps every clock gate to ICGx1, which drives the root of its
# gated tree with 150 ps of slew. Unit gates on the clock port take ICGx4
# and register gates ICGx2.
set clock_root [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]]} continue
  set size [expr {[[$inst findITerm CLK] getNet] eq $clock_root ? "ICGx4" : "ICGx2"}]
  $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
}

# CLOCK WIRES
# The clock is routed on M4 to M7, at 12 to 20 ohm/um against the
# platform's estimate of 51. M5 stands for them.
set_wire_rc -clock -layer M5

# SRAM CLOCK OFFSETS
# Each macro is clocked early or late by half the difference between the
# worst setup slack of its read paths and that of its input paths, taken
# with ideal clocks before the tree, within 100 ps early and 50 ps late.
# The summary macros' read data forms the leaf-tag address in the same
# cycle, and those paths led at global route with the summary macros on
# the mean arrival (record r25).
estimate_parasitics -placement
proc worst_path_slack {args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [sta::time_ui_sta [get_property [lindex $paths 0] slack]]
}
set macro_offsets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set cell [get_cells [$inst getName]]
  set read_slack [worst_path_slack -from $cell]
  set input_slack [worst_path_slack -to $cell]
  if {$read_slack eq "" || $input_slack eq ""} {
    set offset 0.0
  } else {
    set offset [expr {min(max(($read_slack - $input_slack) / 2.0, -100e-12), 50e-12)}]
  }
  dict set macro_offsets [$inst getName] $offset
  puts [format "cts: %s read %.1f ps, input %.1f ps, clock offset %.1f ps" [$inst getName] \
    [expr {$read_slack eq "" ? 0 : $read_slack * 1e12}] [expr {$input_slack eq "" ? 0 : $input_slack * 1e12}] [expr {$offset * 1e12}]]
}

# SRAM CLOCK PINS OFF
# Left on the clock net, the macros would get a tree of their own, clocked
# well ahead of the flops around them. Their clock pins are taken off here
# and hung on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} continue
    set term [sta::sta_to_db_pin $pin]
    lappend macro_clocks [list $term [$term getNet]]
    $term disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the clock nets"

# CLOCK GATE COPIES
# A gate whose sinks spread over the core needs a deep tree of its own, so
# its CLK pin is clocked several hundred ps ahead of the registers that
# compute its enable, and the enable check loses that time. Such a gate is
# split into copies, each driving one group of nearby sinks from the middle
# of the group, with the same CLK, ENA and SE nets. The tree above the
# copies then spans the distance, and each copy's CLK pin is clocked later.
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc move_terms {terms net} {
  foreach term $terms {
    $term disconnect
    $term connect $net
  }
}

proc sink_groups {sinks count} {
  if {$count <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set first [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first / $count}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [sink_groups [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Returns the gate and its copies.
proc copy_gate {inst size} {
  global block
  set output [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach term [$output getITerms] {
    if {![$term isInputSignal]} continue
    lassign [$term getAvgXY] found x y
    lappend sinks [list $x $y $term]
  }
  set count [expr {([llength $sinks] + $size - 1) / $size}]
  if {$count < 2} {
    return [list $inst]
  }
  set gates {}
  set index 0
  foreach group [sink_groups $sinks $count] {
    if {$index == 0} {
      set gate $inst
      set net $output
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy_$index]
      set net [odb::dbNet_create $block [$output getName]_copy_$index]
      $net setSigType [$output getSigType]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$gate findITerm GCLK] connect $net
      foreach sink $group {
        set term [lindex $sink 2]
        $term disconnect
        $term connect $net
      }
    }
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 0]
      incr sum_y [lindex $sink 1]
    }
    $gate setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $gate setPlacementStatus PLACED
    lappend gates $gate
    incr index
  }
  return $gates
}

# Register gates go first, so that the unit gates group their copies too.
set copy_size 96
set fabric_root [[$block findBTerm hclk] getNet]
set unit_gates {}
set register_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq $fabric_root} continue
  if {$clock_net eq $clock_root} {
    lappend unit_gates $inst
  } else {
    lappend register_gates $inst
  }
}
set gate_families {}
set enable_pins {}
set test_nets {}
set copy_count 0
foreach inst [concat $register_gates $unit_gates] {
  set gates [copy_gate $inst $copy_size]
  if {[llength $gates] < 2} continue
  foreach gate $gates {
    dict set gate_families $gate $gates
  }
  dict set enable_pins [$inst getName] [lmap gate $gates {$gate findITerm ENA}]
  dict set test_nets [[$inst findITerm SE] getNet] [$inst getName]/SE
  incr copy_count [expr {[llength $gates] - 1}]
}
puts "cts: $copy_count clock gate copies added"

# ENABLES OF THE COPIES
# An enable net often feeds other logic as well. The copies get a buffer of
# their own beside the driver, so that their long wire and its repair stay
# off the other loads. The resizer's first estimate of a repaired net is
# optimistic, so the repair runs twice.
set enable_drivers {}
dict for {gate terms} $enable_pins {
  set net [[lindex $terms 0] getNet]
  set driver [net_driver $net]
  set source [expr {$driver eq "NULL" ? [lindex $terms 0] : $driver}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] ${gate}_enable]
  set output [odb::dbNet_create $block ${gate}_enable_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  move_terms $terms $output
  lassign [$source getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend enable_drivers ${gate}_enable/Y
}
set test_drivers {}
dict for {net pin} $test_nets {
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    lappend test_drivers [[$driver getInst] getName]/[[$driver getMTerm] getName]
  }
}
for {set pass 1} {$pass <= 2} {incr pass} {
  estimate_parasitics -placement
  foreach pin [concat $enable_drivers $test_drivers] {
    rsz::repair_net_cmd [get_nets -of_objects [get_pins $pin]] 0 20 20
  }
}

# CLOCK TREES
# The builder treats clock gates like macros and by default clusters them
# four to a leaf across up to 168 um, so the gated trees start late and
# far apart. Smaller clusters keep the gate level short. Its dummy loads
# (some 2,400 inverters that even out the load of leaf buffers) are left
# out, since they did not narrow the spread of arrivals.
#
# The tree's nets get no non-default rule (by default 1,407 of them took
# double spacing on pass D). Pass D's global-route repair stopped twice with
# GRT-0183, a heap underflow in the global router's 3D maze route, on a
# signal net of the pattern buffer (record r39); the same fault during
# repair has gone away on another design once the tree's non-default rules
# were taken off. No pass has yet run with this setting.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list BUFx24_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L \
  -macro_clustering_max_diameter 40 -macro_clustering_size 8 -apply_ndr none
set_propagated_clock [all_clocks]

proc is_buffer {term} {
  return [expr {$term ne "NULL" && [string match BUF* [[[$term getInst] getMaster] getName]]}]
}

# Move some loads of a leaf net to a copy of its buffer, placed among them
# and driven from the same net, so they stay at the same depth of the tree.
proc split_leaf {net terms} {
  global block split_count
  set driver [net_driver $net]
  set name clock_split_[incr split_count]
  set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
  # Instance and net names must differ, or the written netlist is not legal Verilog.
  set branch [odb::dbNet_create $block ${name}_clock]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
  [$buffer findITerm Y] connect $branch
  set sum_x 0
  set sum_y 0
  foreach term $terms {
    lassign [$term getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    $term disconnect
    $term connect $branch
  }
  $buffer setLocation [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]
  $buffer setPlacementStatus PLACED
  return $branch
}
set split_count 0

# Latest arrival of the rising clock edge at a pin, in seconds.
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [$path arrival]
}

# The clock port's own net has no driving cell and counts from zero.
proc net_arrival {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return 0.0
  }
  return [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
}

# The nets of one gated branch, from its gate through the tree's buffers.
proc branch_nets {net} {
  set nets [list $net]
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || ![string match BUF* [[[$term getInst] getMaster] getName]]} continue
    set output [[[$term getInst] findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend nets {*}[branch_nets $output]
    }
  }
  return $nets
}

proc branch_root {net} {
  while {[is_buffer [net_driver $net]]} {
    set net [[[[net_driver $net] getInst] findITerm A] getNet]
  }
  return $net
}

# The nets of a gated branch and of the branches of the gate's copies.
proc gated_branch {net} {
  global gate_families
  set root [branch_root $net]
  set gate [net_driver $root]
  if {$gate eq "NULL" || ![dict exists $gate_families [$gate getInst]]} {
    return [branch_nets $root]
  }
  set nets {}
  foreach copy [dict get $gate_families [$gate getInst]] {
    lappend nets {*}[branch_nets [[$copy findITerm GCLK] getNet]]
  }
  return $nets
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / max($count, 1)}]
}

proc refresh_timing {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

proc distance_to_net {net x y} {
  set best inf
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found term_x term_y
    set best [expr {min($best, abs($term_x - $x) + abs($term_y - $y))}]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found term_x term_y
    set best [expr {min($best, abs($term_x - $x) + abs($term_y - $y))}]
  }
  return [expr {$best / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Delay of an M5 wire of the given length in um into a buffer input, in seconds.
proc wire_delay {length} {
  return [expr {0.0193e3 * $length * (0.1716e-15 * $length / 2 + 3e-15)}]
}

# The candidate net whose arrival, plus the stage delay and the wire to the
# group, comes nearest the target. Long wires and nets that already carry
# other groups are penalized, since the added load moves their other sinks.
proc pick_net {candidates arrivals usage x y stage target} {
  set best ""
  set best_cost inf
  foreach net $candidates {
    set arrival [dict get $arrivals $net]
    if {$arrival eq ""} continue
    set length [distance_to_net $net $x $y]
    set shared [expr {[dict exists $usage $net] ? [dict get $usage $net] : 0}]
    set cost [expr {abs($arrival + $stage + [wire_delay $length] - $target) + 0.3e-12 * $length + 10e-12 * $shared}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

proc arrivals_of {nets} {
  set arrivals {}
  foreach net $nets {
    if {![dict exists $arrivals $net]} {
      dict set arrivals $net [net_arrival $net]
    }
  }
  return $arrivals
}

# A net left with no loads goes, with its buffer, and so on up the tree.
proc prune_net {net} {
  while {[is_buffer [net_driver $net]]} {
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      foreach output [[$term getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          return
        }
      }
    }
    set driver [[net_driver $net] getInst]
    set upstream [[$driver findITerm A] getNet]
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        odb::dbInst_destroy [$term getInst]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Each group of clock sinks (dict: name, terms, pins, candidates) is driven
# from the candidate net that brings its pins nearest the mean register
# arrival, through a buffer of its own beside them or, with direct set,
# straight from that net. The stage delay is first estimated, then
# measured, and the choice is made again while the group is off by more
# than the tolerance.
proc hang_groups {groups master stage tolerance} {
  global block hang_count
  refresh_timing
  set target [mean_arrival [all_registers -clock_pins -clock clk]]
  set hung {}
  set old_nets {}
  set usage {}
  foreach group $groups {
    set terms [dict get $group terms]
    set sum_x 0
    set sum_y 0
    foreach term $terms {
      lassign [$term getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      if {[$term getNet] ne "NULL"} {
        dict set old_nets [$term getNet] 1
      }
    }
    set x [expr {$sum_x / [llength $terms]}]
    set y [expr {$sum_y / [llength $terms]}]
    set candidates [dict get $group candidates]
    set group_stage [expr {[dict exists $group stage] ? [dict get $group stage] : $stage}]
    set group_target [expr {$target + ([dict exists $group offset] ? [dict get $group offset] : 0.0)}]
    set net [pick_net $candidates [arrivals_of $candidates] $usage $x $y $group_stage $group_target]
    dict incr usage $net
    if {[dict exists $group direct]} {
      set handle $terms
    } else {
      set name clock_hang_[incr hang_count]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set output [odb::dbNet_create $block ${name}_clock]
      $output setSigType CLOCK
      [$buffer findITerm Y] connect $output
      move_terms $terms $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set handle [list [$buffer findITerm A]]
    }
    move_terms $handle $net
    dict set group handle $handle
    dict set group x $x
    dict set group y $y
    lappend hung $group
  }
  for {set round 1} {$round <= 3} {incr round} {
    refresh_timing
    set target [mean_arrival [all_registers -clock_pins -clock clk]]
    set moved 0
    set worst 0.0
    foreach group $hung {
      set handle [dict get $group handle]
      set net [[lindex $handle 0] getNet]
      set group_target [expr {$target + ([dict exists $group offset] ? [dict get $group offset] : 0.0)}]
      set error [expr {[mean_arrival [dict get $group pins]] - $group_target}]
      set worst [expr {max($worst, abs($error))}]
      if {abs($error) <= $tolerance || $round == 3} continue
      set candidates [dict get $group candidates]
      set arrivals [arrivals_of [concat [list $net] $candidates]]
      set x [dict get $group x]
      set y [dict get $group y]
      set wire [wire_delay [distance_to_net $net $x $y]]
      set stage [expr {$group_target + $error - [dict get $arrivals $net] - $wire}]
      dict incr usage $net -1
      set best [pick_net $candidates $arrivals $usage $x $y $stage $group_target]
      dict incr usage $best
      if {$best ne $net} {
        move_terms $handle $best
        incr moved
      }
    }
    puts [format "cts: round %d, %d groups, worst %.1f ps off the mean, %d moved" $round [llength $hung] [expr {$worst * 1e12}] $moved]
    if {$moved == 0} break
  }

  # Candidates stay valid until every group is placed.
  foreach net [dict keys $old_nets] {
    prune_net $net
  }
}
set hang_count 0

# SRAM CLOCK PINS ON
# Each macro hangs on a buffer of its own beside its clock pins, within the
# branch of the gate that clocked it, at the mean arrival of the registers.
set groups {}
set macro_pins {}
foreach entry $macro_clocks {
  lassign $entry term root
  dict lappend macro_pins [list [$term getInst] $root] $term
}
dict for {key terms} $macro_pins {
  lassign $key inst root
  set pins [lmap term $terms {get_pins [$inst getName]/[[$term getMTerm] getName]}]
  lappend groups [dict create name [$inst getName] terms $terms pins $pins candidates [gated_branch $root] \
    offset [dict get $macro_offsets [$inst getName]]]
}
hang_groups $groups BUFx12_ASAP7_75t_L 100e-12 15e-12

# PORT REGISTERS
# Port budgets count from the mean register arrival, and signoff holds the
# port registers to 47 ps either side of it at every corner. The tree
# builder balances gated branches only coarsely, so a branch whose port
# registers sit more than 20 ps off the mean at the slow corner moves with
# its clock gate, which is then driven from another net of the branch above.
proc is_register {master} {
  return [regexp {^(DFF|SDF|ASYNC)} [$master getName]]
}

# Registers on a path from or to a host, DRAM, allocator or scan port,
# traced through the gates from every such port at once until a register or
# a macro. Up to ae51a85 the trace stopped after eight cells and left the
# scan ports out, and sign-off's late port registers then included the
# first flop of scan chain 5 (u_pipeline.u_summary.retire_row[64]), which
# the tree stage had never counted (record r43).
proc port_registers {} {
  global block
  set found {}
  foreach input {1 0} {
    set frontier {}
    set seen {}
    foreach bterm [$block getBTerms] {
      if {![regexp {^(m2s_|s2m_|dram_|alloc_|scan_in|scan_out)} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
      if {([$bterm getIoType] eq "INPUT") != $input} continue
      lappend frontier [$bterm getNet]
      dict set seen [$bterm getNet] 1
    }
    while {[llength $frontier] > 0} {
      set next {}
      foreach net $frontier {
        foreach term [$net getITerms] {
          if {$input ? ![$term isInputSignal] : ![$term isOutputSignal]} continue
          set inst [$term getInst]
          if {[[$inst getMaster] isBlock]} continue
          if {[is_register [$inst getMaster]]} {
            dict set found [$inst getName] 1
            continue
          }
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL" || [dict exists $seen $other_net]} continue
            if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
              dict set seen $other_net 1
              lappend next $other_net
            }
          }
        }
      }
      set frontier $next
    }
  }
  return $found
}

proc off_port_pins {registers tolerance} {
  refresh_timing
  set target [mean_arrival [all_registers -clock_pins -clock clk]]
  set pins {}
  foreach pin [all_registers -clock_pins -clock clk] {
    set term [sta::sta_to_db_pin $pin]
    if {![dict exists $registers [[$term getInst] getName]]} continue
    set arrival [clock_arrival $pin]
    if {$arrival ne "" && abs($arrival - $target) > $tolerance} {
      lappend pins $pin
    }
  }
  return $pins
}

set registers [port_registers]
set off_pins [off_port_pins $registers 20e-12]
puts "cts: [dict size $registers] port registers, [llength $off_pins] more than 20 ps off the mean"
set branches {}
foreach pin $off_pins {
  set root [branch_root [[sta::sta_to_db_pin $pin] getNet]]
  set gate [net_driver $root]
  if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} continue
  dict lappend branches [[$gate getInst] getName] $pin
}
set groups {}
dict for {name pins} $branches {
  set clock_term [[$block findInst $name] findITerm CLK]
  set clock_net [$clock_term getNet]
  set stage [expr {[mean_arrival $pins] - [net_arrival $clock_net]}]
  lappend groups [dict create name $name direct 1 terms [list $clock_term] pins $pins stage $stage \
    candidates [gated_branch $clock_net]]
}
hang_groups $groups BUFx12_ASAP7_75t_L 45e-12 15e-12

# Port registers still more than 30 ps off the mean hang, in groups within
# 40 um of each other, on a buffer of their own beside them, driven from the
# net of their own branch whose arrival brings them nearest the mean: the
# ungated tree for a register without a gate, the nets of its gate and the
# gate's copies for a gated one. The branch move above only takes gated
# branches, and moves each by its mean: on pass D's second repair 9 of the
# 13 port registers that sign-off found late were ungated, about 70 ps after
# the mean behind the chain of delay buffers that the tree builder put ahead
# of the ungated tree, and one was a deep leaf of a gated branch (record
# r42). A trial that hung the 9 from the ungated tree's root read them at
# 584.9 ps against 592.0 ps at the reference register.
proc report_port_skew {registers label} {
  refresh_timing
  set target [mean_arrival [all_registers -clock_pins -clock clk]]
  set offsets {}
  foreach pin [all_registers -clock_pins -clock clk] {
    set term [sta::sta_to_db_pin $pin]
    if {![dict exists $registers [[$term getInst] getName]]} continue
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      lappend offsets [expr {abs($arrival - $target)}]
    }
  }
  set counts {}
  foreach tolerance {20e-12 30e-12 47e-12} {
    set count 0
    foreach offset $offsets {
      if {$offset > $tolerance} {
        incr count
      }
    }
    lappend counts "$count over [expr {round($tolerance * 1e12)}] ps"
  }
  puts [format "cts: port registers off the mean %s: %s, worst %.1f ps" $label [join $counts {, }] \
    [expr {[tcl::mathfunc::max 0 {*}$offsets] * 1e12}]]
}
report_port_skew $registers "after the branch move"
set clock_root [[$block findBTerm clk] getNet]
set outliers {}
foreach pin [off_port_pins $registers 30e-12] {
  set term [sta::sta_to_db_pin $pin]
  set root [branch_root [$term getNet]]
  if {$root eq $clock_root} {
    set key [$root getName]
    set candidates [branch_nets $root]
  } else {
    set gate [net_driver $root]
    if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} continue
    set key [[$gate getInst] getName]
    set candidates [gated_branch $root]
  }
  dict lappend outliers $key [list $term $pin]
  set outlier_candidates($key) $candidates
}
set groups {}
dict for {key members} $outliers {
  set clusters {}
  foreach member $members {
    lassign [[lindex $member 0] getAvgXY] found x y
    set placed 0
    for {set i 0} {$i < [llength $clusters]} {incr i} {
      lassign [[lindex $clusters $i 0 0] getAvgXY] found first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) < 40 * [$block getDbUnitsPerMicron]} {
        lset clusters $i [concat [lindex $clusters $i] [list $member]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $member]
    }
  }
  foreach cluster $clusters {
    lappend groups [dict create name $key terms [lmap member $cluster {lindex $member 0}] \
      pins [lmap member $cluster {lindex $member 1}] candidates $outlier_candidates($key)]
  }
}
puts "cts: [llength $groups] groups of port registers over 30 ps off the mean get a buffer of their own"
if {[llength $groups] > 0} {
  hang_groups $groups BUFx12_ASAP7_75t_L 35e-12 10e-12
}
report_port_skew $registers "after the register move"

# CLOCK SLEW
# Signoff allows 60 ps at the clock pins at TT. The tree builder leaves
# some leaf nets too long for that, so the far half of such a net's sinks
# moves to a copy of its buffer. The limit is taken at the slow corner and
# 10 ps lower, since the routed wires come out longer than the estimate.
set slew_limit 50e-12
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  sta::find_delays
  set slow_nets {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    if {max([$vertex slew rise max], [$vertex slew fall max]) <= $slew_limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[is_buffer [net_driver $net]]} {
      dict set slow_nets [$net getName] $net
    }
  }
  puts "cts: pass $pass, [dict size $slow_nets] leaf nets over the clock slew limit"
  if {[dict size $slow_nets] == 0} break
  dict for {name net} $slow_nets {
    lassign [[net_driver $net] getAvgXY] found driver_x driver_y
    set loads {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      lassign [$term getAvgXY] found x y
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $term]
    }
    set loads [lsort -integer -index 0 $loads]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    split_leaf $net [lmap load $far {lindex $load 1}]
  }
}
global_connect

# LEGALIZATION OF THE TREE
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS AFTER THE TREE
# The SDC counts port delays from the mean clock arrival at the registers,
# which exists only now.
set ::clock_tree_built 1
source flow/constraints.tcl
# Scan enable is static in functional mode, where sign-off holds it by case
# analysis. The flow leaves it free so that shift paths get hold repair, and
# cuts only its setup here.
set_false_path -setup -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# TIMING REPAIR
# Setup repair would swap clock buffers to LVT, the root among them, and
# move half the tree 35 ps early. The tree is held for the repair.
set clock_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [is_buffer [net_driver $net]]} {
    lappend clock_buffers [[net_driver $net] getInst]
  }
}
foreach inst $clock_buffers {
  $inst setDoNotTouch 1
}

# The last-gasp pass over every endpoint is skipped. On a design far from
# closure it runs for hours with little gain.
repair_timing -setup -repair_tns $::env(SETUP_REPAIR_PERCENT) -max_passes 50 -skip_last_gasp -verbose
# Hold repair stops with RSZ-0060 once its buffers reach 5% of the cells,
# and the buffers placed until then stay in. It may use the kit's hold
# buffers (flow/hold_cells.tcl).
source flow/hold_cells.tcl
free_hold_cells
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 5 -verbose} message]
    && ![string match *RSZ-0060* $message]} {
  error $message
}
bar_hold_cells
foreach inst $clock_buffers {
  $inst setDoNotTouch 0
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} > build/zpe/cts/paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} >> build/zpe/cts/paths.txt

write_db build/zpe/cts/zpe.odb
