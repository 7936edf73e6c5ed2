set corners {slow fast}
source flow/load.tcl
set db [ord::get_db]
set patch build/eco/patch
file mkdir $patch

# START DATABASE
# The start and its chain listing are read ahead of the compare, so that
# a wrong pair stops the stage at once.
set start build/zpe/final/zpe.odb
if {[info exists ::env(ECO_START)]} {
  set start $::env(ECO_START)
}
read_db $start
set block [ord::get_db_block]
set routed_start [design_is_routed]

# SCAN CHAINS OF THE START
# New flops are counted into the chains that placement listed, so the
# listing must hold exactly the start's scan flops. Its names keep the
# database's escapes, so its lines are split on spaces.
set chain_listing build/zpe/place/zpe.chains
if {[info exists ::env(ECO_CHAINS)]} {
  set chain_listing $::env(ECO_CHAINS)
}
set chain_entries [dict create]
set chain_lengths [dict create]
set chain_of [dict create]
set handle [open $chain_listing]
while {[gets $handle line] >= 0} {
  lassign [split $line] chain position name domain
  dict lappend chain_entries $chain [list $position $name $domain]
  if {$position ne "lockup"} {
    dict set chain_of $name $chain
    dict incr chain_lengths $chain
  }
}
close $handle
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  incr scan_flops
  if {![dict exists $chain_of [$inst getName]]} {
    error "eco: [$inst getName] is in no chain of $chain_listing"
  }
}
if {$scan_flops != [dict size $chain_of]} {
  error "eco: $chain_listing lists [dict size $chain_of] flops where the start has $scan_flops"
}

# CHANGED END POINTS AND THEIR CONES
# Yosys compares the frozen and ECO netlists between the same cut points:
# registers, clock gates, latches and macros become ports named after
# instance and pin. The ends that equiv_simple cannot prove are the changed
# ones, and their cones are then taken from the ECO netlist as a table of
# cells and signals. Synthesis numbers its clock gates, so each is named
# after the first register that it clocks, and the frozen names are listed
# for the database.
set yosys_script {
yosys -import
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set patch build/eco/patch

foreach vt {R L SL} {
  read_liberty -lib $library/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  foreach group [list AO_${vt}VT_SS_nldm_211120 INVBUF_${vt}VT_SS_nldm_220122 OA_${vt}VT_SS_nldm_211120 \
      SIMPLE_${vt}VT_SS_nldm_211120] {
    read_liberty -ignore_miss_func $library/asap7sc7p5t_$group.lib.gz
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_256x32 fakeregfile_32x46} {
  read_liberty -lib $library/$macro.lib
}

# NETLISTS
# A gate is named after the first register of the frozen netlist that it
# clocks, so that a gate which also clocks new registers keeps its name.
set gate_names [open $patch/gates.txt w]
set frozen_registers [dict create]
foreach {module path} {frozen build/zpe/synth/zpe.v eco build/eco/synth/zpe.v} {
  read_verilog $path
  yosys rename zpe $module
  if {$module eq "frozen"} {
    foreach cell [tee -q -s result.string select -list frozen/t:DFF*] {
      dict set frozen_registers [lindex [split $cell /] 1] 1
    }
  }
  foreach gate [tee -q -s result.string select -list $module/t:ICG*] {
    set name [lindex [split $gate /] 1]
    if {![regexp {^_[0-9]+_$} $name]} {
      continue
    }
    set registers [lmap cell [tee -q -s result.string select -list $gate %x:+\[GCLK\] $gate %d %co $module/t:DFF* %i] {
      lindex [split $cell /] 1
    }]
    set known [lmap register $registers {
      if {![dict exists $frozen_registers $register]} continue
      set register
    }]
    if {[llength $known] > 0} {
      set registers $known
    }
    set register [lindex [lsort $registers] 0]
    yosys cd $module
    yosys rename $name gate:$register
    yosys cd ..
    if {$module eq "frozen"} {
      puts $gate_names "gate:$register $name"
    }
  }
}
close $gate_names

# NEW REGISTERS
# Each register that only the ECO netlist has is listed with its master and
# the frozen registers on its clock net. It must map to a scan flop as the
# frozen flops do, and share its clock net with a frozen register, whose
# gate or port then clocks it in the database.
proc exact {name} {
  string map {[ \\[ ] \\]} $name
}

set new_registers [dict create]
foreach master [tee -q -s result.string select -list =DFF*] {
  foreach cell [tee -q -s result.string select -list eco/t:$master] {
    set register [lindex [split $cell /] 1]
    if {![dict exists $frozen_registers $register]} {
      dict set new_registers $register $master
    }
  }
}
set problems {}
set handle [open $patch/registers.txt w]
dict for {register master} $new_registers {
  set cell eco/[exact $register]
  set siblings [lmap sibling [tee -q -s result.string select -list $cell %x:+\[CLK\] $cell %d %co:+\[CLK\] eco/t:DFF* %i] {
    set sibling [lindex [split $sibling /] 1]
    if {![dict exists $frozen_registers $sibling]} continue
    set sibling
  }]
  if {![regexp {^DFF[HL]QNx[0-9]_} $master]} {
    lappend problems "$register is a $master, which has no scan twin"
  }
  if {[llength $siblings] == 0} {
    lappend problems "$register shares its clock net with no frozen register"
  }
  puts $handle [list $register $master {*}[lsort $siblings]]
}
close $handle
if {[llength $problems] > 0} {
  error "eco: [join $problems {; }]"
}
copy eco cone

# COMPARISON
# equiv_make hands every reader of a compared signal the output of its
# $equiv cell, so a changed end would hide the ends that read the same net.
# A buffer between each cut-out pin and its net keeps the readers off it.
flatten frozen eco
yosys rename -hide frozen/w:* frozen/x:* %d eco/w:* eco/x:* %d
opt_clean frozen eco
expose -evert frozen/t:DFF* frozen/t:ICG* frozen/t:DLL* frozen/t:DHL* frozen/t:fake* \
  eco/t:DFF* eco/t:ICG* eco/t:DLL* eco/t:DHL* eco/t:fake*
splitnets -ports frozen eco
insbuf frozen eco

# A register that only the frozen netlist keeps (synthesis may merge
# duplicates in one run and not in the other) becomes an unread input of
# the ECO netlist, and its own ends are left out. A new register's output
# becomes an unread input of the frozen netlist, and its D pin a changed end
# outside the compare. A gate, latch or macro that only the ECO netlist has
# stops the stage, since the patch does not create one.
foreach module {frozen eco} {
  foreach direction {i o} {
    set ports($module,$direction) [dict create]
    foreach port [tee -q -s result.string select -list $module/$direction:*] {
      dict set ports($module,$direction) [lindex [split $port /] 1] 1
    }
  }
}
dict for {port -} $ports(frozen,i) {
  if {![dict exists $ports(eco,i) $port]} {
    yosys add -input $port 1 eco
  }
}
dict for {port -} $ports(frozen,o) {
  if {![dict exists $ports(eco,o) $port]} {
    yosys delete -port frozen/w:[exact $port]
  }
}
set new_ends {}
foreach direction {i o} {
  dict for {port -} $ports(eco,$direction) {
    if {[dict exists $ports(frozen,$direction) $port]} {
      continue
    }
    if {![regexp {^(.+)\.([^.]+)$} $port -> cell pin] || ![dict exists $new_registers $cell]} {
      error "eco: the ECO netlist has $port, which the frozen netlist lacks"
    }
    if {$direction eq "i"} {
      yosys add -input $port 1 frozen
    } else {
      yosys delete -port eco/w:[exact $port]
      if {$pin eq "D"} {
        lappend new_ends $port
      }
    }
  }
}

# Merging the logic that both netlists share leaves equiv_simple little
# more than the changed cones to prove.
equiv_make frozen eco equiv
opt_merge -share_all equiv/t:* {equiv/t:$equiv} %d
equiv_simple equiv
tee -q -o $patch/equiv_status.txt equiv_status equiv
equiv_remove equiv
set handle [open $patch/ends.txt w]
foreach wire [tee -q -s result.string select -list {equiv/t:$equiv} %x:+\[Y\] {equiv/t:$equiv} %d] {
  puts $handle cone/[lindex [split $wire /] 1]
}
foreach end $new_ends {
  puts $handle cone/$end
}
close $handle

# CONES
expose -evert cone/t:DFF* cone/t:ICG* cone/t:DLL* cone/t:DHL* cone/t:fake*
splitnets -ports cone
select -set ends -read $patch/ends.txt
select -set cells @ends %ci* cone/t:* %i
yosys delete cone/t:* @cells %d
yosys delete frozen eco equiv
write_table $patch/cone.txt
}
set handle [open $patch/cone.tcl w]
puts $handle $yosys_script
close $handle
exec yosys -q -c $patch/cone.tcl >@ stdout 2>@ stderr

set changed {}
set handle [open $patch/ends.txt]
foreach line [split [string trim [read $handle]] \n] {
  if {$line ne ""} {
    lappend changed [string range $line 5 end]
  }
}
close $handle
puts "eco: [llength $changed] end points take new logic"

set frozen_gates [dict create]
set handle [open $patch/gates.txt]
foreach line [split [string trim [read $handle]] \n] {
  dict set frozen_gates {*}$line
}
close $handle

# The table has one row for each cell pin and module port of the cone,
# with its signal. A port's signal is its net in the cone, so an input
# port gives the net that stands for a frozen register, macro or port.
set masters [dict create]
set connections {}
set cut_points [dict create]
set end_signals [dict create]
set handle [open $patch/cone.txt]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] module cell master pin direction signal
  if {$module ne "cone"} {
    continue
  }
  set signal [string trimleft $signal \\]
  switch $direction {
    pi {
      dict set cut_points $signal $cell
    }
    po {
      dict set end_signals $cell $signal
    }
    default {
      dict set masters $cell $master
      lappend connections $cell $pin $direction $signal
    }
  }
}
close $handle
foreach end $changed {
  if {[regexp {\.CLK$} $end] || ![string match *.* $end]} {
    error "eco: $end changes; clock pins and output ports are not patched"
  }
}

# A placed start has no clock tree yet, so its clocks stay ideal, as in the
# placement stage. Scan enable is cut for setup only, as in the repair
# stages, so that shift paths still get hold repair.
set ::clock_tree_built $routed_start
source flow/constraints.tcl
set_false_path -setup -from [get_ports {scan_en test_mode}]
source flow/rc.tcl
source flow/route_table.tcl
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL* DHL* *_R}
set_dont_use $dont_use
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

set frozen_places [dict create]
set frozen_sizes [dict create]
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [string match {TAPCELL*} [[$inst getMaster] getName]]
      || [string match {FILLER*} [[$inst getMaster] getName]]} {
    continue
  }
  dict set frozen_places [$inst getName] [$inst getLocation]
  dict set frozen_sizes [$inst getName] [$inst getMaster]
}

# A routed start gives its filler cells up to the new cells, and keeps its
# global routes, so that only the touched nets get new guides. A placed
# start serves for trials and stops after placement.
if {$routed_start} {
  set stage final
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4-M7 0.15
  remove_fillers
  global_route -start_incremental
} else {
  set stage place
}
file mkdir build/eco/$stage

# DATABASE NAMES
# The database escapes the brackets of flat instance names, and knows the
# clock gates by their frozen numbers. An input port reaches the logic
# through its port buffer.
proc find_inst {name} {
  if {[dict exists $::frozen_gates $name]} {
    set name [dict get $::frozen_gates $name]
  }
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco: $name is not in the database"
  }
  return $inst
}

proc cut_point_net {name} {
  global block
  if {![regexp {^(.+)\.([^.]+)$} $name -> inst_name pin]} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "eco: no port $name in the database"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
      set buffer [[lindex $loads 0] getInst]
      if {[string match BUF* [[$buffer getMaster] getName]]} {
        return [[$buffer findITerm Y] getNet]
      }
    }
    return $net
  }
  return [[[find_inst $inst_name] findITerm $pin] getNet]
}

# NEW REGISTERS
# A register that only the ECO netlist has becomes the scan flop that the
# frozen flow makes of its master, in LVT like the frozen flops after
# placement. It takes the clock net of a frozen register that shares its
# clock in the ECO netlist, and its scan enable once it joins a chain.
set new_registers [dict create]
set handle [open $patch/registers.txt]
while {[gets $handle line] >= 0} {
  set siblings [lassign $line name master]
  regexp {^DFF([HL])QNx(\d)_} $master -> edge drive
  set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_L] \
    [string map {[ \\[ ] \\]} $name]]
  # On a routed start the clock pin stays open through global placement:
  # hung on its first sibling's leaf net, a new flop was drawn towards that
  # leaf, wherever it lay (record r42). It joins the leaf of its nearest
  # sibling after placement.
  if {!$routed_start} {
    [$inst findITerm CLK] connect [[[find_inst [lindex $siblings 0]] findITerm CLK] getNet]
  }
  [$inst findITerm QN] connect [odb::dbNet_create $block eco_net[regsub -all {[^A-Za-z0-9]+} $name _]QN]
  dict set new_registers [$inst getName] [lmap sibling $siblings {string map {[ \\[ ] \\]} $sibling}]
}
close $handle
puts "eco: [dict size $new_registers] new registers"

# NEW CELLS
# A constant gets a tie cell of its own at each use.
set new_nets [dict create]
proc patch_net {signal} {
  global block new_nets cut_points
  if {[dict exists $new_nets $signal]} {
    return [dict get $new_nets $signal]
  }
  if {[regexp {^1'([01])$} $signal -> value]} {
    set name eco_tie_[llength [$block getInsts]]
    set tie [odb::dbInst_create $block [$::db findMaster [lindex {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R} $value]] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm [lindex {L H} $value]] connect $net
    return $net
  } elseif {[dict exists $cut_points $signal]} {
    set net [cut_point_net [dict get $cut_points $signal]]
  } else {
    set net [odb::dbNet_create $block eco_net[regsub -all {[^A-Za-z0-9]+} $signal _]]
  }
  dict set new_nets $signal $net
  return $net
}

# The new cells take the LVT twins of their RVT masters, as the frozen
# cells did at placement.
set cells [dict create]
dict for {cell master} $masters {
  set twin [$db findMaster [regsub {_R$} $master _L]]
  if {$twin eq "NULL"} {
    set twin [$db findMaster $master]
  }
  dict set cells $cell [odb::dbInst_create $block $twin eco[regsub -all {[^A-Za-z0-9]+} $cell _]]
}
foreach {cell pin direction signal} $connections {
  [[dict get $cells $cell] findITerm $pin] connect [patch_net $signal]
}

# CHANGED END PINS
# A clock gate that the tree stage copied shares its enable with the copies
# through a buffer, whose input is then the end pin.
foreach end $changed {
  regexp {^(.+)\.([^.]+)$} $end -> inst_name pin
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  set enable_buffer [$block findInst [$inst getName]_enable]
  if {$pin eq "ENA" && $enable_buffer ne "NULL"} {
    set iterm [$enable_buffer findITerm A]
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [patch_net [dict get $end_signals $end]]
}

# DEAD GATES
# Frozen gates that only fed the changed end pins are removed, and listed
# for sign-off's frozen check.
eliminate_dead_logic
set removed {}
set frozen_masters [dict create]
dict for {name master} $frozen_sizes {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
  } else {
    dict set frozen_masters $inst $master
  }
}
puts "eco: [dict size $cells] cells added, [llength $removed] frozen cells removed"
global_connect

# PLACEMENT OF THE NEW CELLS
# Every frozen cell is locked until the last legalization, so that only
# the new cells and the repair's buffers move. Global placement starts the
# new cells at the places that their connections give.
proc lock_frozen_cells {} {
  dict for {inst -} $::frozen_masters {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      dict set ::locked $inst 1
    }
  }
}

proc unlock_frozen_cells {} {
  dict for {inst -} $::locked {
    $inst setPlacementStatus PLACED
  }
  set ::locked [dict create]
}

set locked [dict create]

lock_frozen_cells
global_placement -density 0.90
detailed_placement

# On a routed start each new flop hangs on the leaf net of its nearest
# sibling after global placement, since the tree has split the gates.
proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc connect_nearest_leaf {inst} {
  set nearest NULL
  set best inf
  foreach sibling_name [dict get $::new_registers [$inst getName]] {
    set sibling [$::block findInst $sibling_name]
    if {$sibling ne "NULL" && [distance $inst $sibling] < $best} {
      set nearest $sibling
      set best [distance $inst $sibling]
    }
  }
  if {$nearest eq "NULL"} {
    error "eco: no sibling of [$inst getName] is in the database"
  }
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    $clock_pin disconnect
  }
  $clock_pin connect [[$nearest findITerm CLK] getNet]
}

# PLACES OF THE NEW FLOPS
# A rule that moved a new flop to the cells that it drives when its input
# had at least 100 ps more setup slack than its outputs (f405964) moved
# none on pass D's repaired database: taken before the repair, both sides
# of the fold registers were unbuffered and slow alike (record r43).

# SCAN CHAINS
# Each new flop enters the chain just ahead of the nearest listed flop on
# its clock net, so the chain changes neither clock nor branch there and
# needs no lockup latch. A chain takes it only while every chain stays
# within 5% of the shortest. On a routed start the flop first moves to the
# leaf net of its nearest sibling (connect_nearest_leaf above).

set new_flops {}
foreach name [lsort [dict keys $new_registers]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lappend new_flops $inst
  if {$routed_start} {
    connect_nearest_leaf $inst
  }

  set target NULL
  set best inf
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    set flop [$iterm getInst]
    if {![dict exists $chain_of [$flop getName]]} {
      continue
    }
    set chain [dict get $chain_of [$flop getName]]
    set lengths [dict replace $chain_lengths $chain [expr {[dict get $chain_lengths $chain] + 1}]]
    if {[tcl::mathfunc::max {*}[dict values $lengths]] > 1.05 * [tcl::mathfunc::min {*}[dict values $lengths]]} {
      continue
    }
    if {[distance $inst $flop] < $best} {
      set target $flop
      set best [distance $inst $flop]
    }
  }
  if {$target eq "NULL"} {
    error "eco: no chain can take [$inst getName] beside a flop of its clock net within 5%"
  }

  set scan_input [$target findITerm SI]
  set chain_net [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SI] connect $chain_net
  $scan_input connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$target findITerm SE] getNet]

  set chain [dict get $chain_of [$target getName]]
  set entries [dict get $chain_entries $chain]
  set index [lsearch -exact -index 1 $entries [$target getName]]
  dict set chain_entries $chain [linsert $entries $index [list new [$inst getName] [lindex $entries $index 2]]]
  dict set chain_of [$inst getName] $chain
  dict incr chain_lengths $chain
}

set handle [open build/eco/$stage/zpe.chains w]
dict for {chain entries} $chain_entries {
  set position 0
  foreach entry $entries {
    lassign $entry kind name domain
    if {$kind eq "lockup"} {
      puts $handle "$chain lockup $name"
    } else {
      puts $handle "$chain $position $name $domain"
      incr position
    }
  }
}
close $handle
puts "eco: [llength $new_flops] new flops in the chains, which hold [tcl::mathfunc::min {*}[dict values $chain_lengths]]\
  to [tcl::mathfunc::max {*}[dict values $chain_lengths]] flops"

# CLOCK LEAVES OF THE NEW FLOPS
# On a routed start each new flop hangs on the leaf net of its nearest
# sibling, and those leaves were built for the frozen flops alone. On pass
# D's repaired database one leaf buffer took 104 loads (86.8 fF): the new
# flops' clock pins saw 375 ps of slew and a clock 124 ps after the leaf
# buffer's output, and the new compare into u_pipeline.r_equal_view missed
# by 128.61 ps by the stage's estimate (record r41). So the new flops of
# each leaf get a leaf buffer of their own, a copy of the leaf's driver on
# the same input net, placed at their centre: they stay at the leaf's level
# of the tree, and the frozen flops keep their leaf as it was. On the same
# start the compare then read -51.05 ps by the estimate, and no new flop's
# clock pin was over the slew limit (record r42). Leaves of at most 12 new
# flops, each at its group's centre, read -105.32 ps, since those leaves
# sat far from their input net.
set new_leaves {}
if {$routed_start} {
  set leaf_groups [dict create]
  foreach inst $new_flops {
    dict lappend leaf_groups [[$inst findITerm CLK] getNet] $inst
  }
  dict for {net flops} $leaf_groups {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      puts "eco: [llength $flops] new flops stay on [$net getName], whose driver is no clock buffer"
      continue
    }
    set index [llength $new_leaves]
    set leaf [odb::dbInst_create $block [$driver getMaster] eco_clock_leaf_$index]
    set leaf_net [odb::dbNet_create $block eco_clock_leaf_net_$index]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect [[$driver findITerm A] getNet]
    [$leaf findITerm Y] connect $leaf_net
    set x 0
    set y 0
    foreach flop $flops {
      lassign [$flop getLocation] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
      [$flop findITerm CLK] disconnect
      [$flop findITerm CLK] connect $leaf_net
    }
    $leaf setLocation [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
    $leaf setPlacementStatus PLACED
    lappend new_leaves $leaf
  }
  global_connect
  puts "eco: [llength $new_leaves] new clock leaf buffers for [llength $new_flops] new flops"
}

# REPAIR OF THE NEW LOGIC
# Every net that no new cell touches is held, so that repair buffers and
# sizes along the new logic alone. The frozen cells cannot be held as well,
# since buffering in front of a held cell's pin stops the repair
# (ODB-0370). Sign-off's frozen check compares places, so a frozen cell
# that repair sizes keeps another Vt of its own width and goes back to its
# own master otherwise. Clock buffers of a routed start are held, since
# setup repair would swap them and move the tree.
proc hold_frozen_nets {} {
  global block frozen_masters
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $frozen_masters $inst] || [$inst isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [$iterm getNet] 1
      }
    }
  }
  foreach net [$block getNets] {
    $net setDoNotTouch [expr {[$net getSigType] eq "SIGNAL" && ![dict exists $touched $net]}]
  }
}

proc release_nets {} {
  foreach net [$::block getNets] {
    $net setDoNotTouch 0
  }
}

proc restore_frozen_sizes {} {
  global frozen_masters frozen_places
  set kept 0
  set restored 0
  dict for {inst master} $frozen_masters {
    if {[$inst getMaster] eq $master} {
      continue
    }
    if {[[$inst getMaster] getWidth] == [$master getWidth]} {
      incr kept
    } else {
      $inst swapMaster $master
      incr restored
    }
    $inst setPlacementStatus PLACED
    $inst setLocation {*}[dict get $frozen_places [$inst getName]]
  }
  puts "eco: $kept frozen cells take another Vt, $restored keep their own size"
}

set clock_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend clock_buffers [$iterm getInst]
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

unlock_frozen_cells
hold_frozen_nets
estimate_parasitics -placement
set_dont_use *_SL
repair_design
unset_dont_use *_SL
set_dont_use $dont_use

# Buffer removal, pin swaps and cloning stay off, since they would remove
# frozen buffers or rewire held nets. The second round takes up what the
# legalizer left. Hold is repaired in the last round.
foreach round {1 2} {
  hold_frozen_nets
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 10 -max_passes 50 -skip_last_gasp -skip_buffer_removal -skip_pin_swap \
    -skip_gate_cloning
  if {$round == 2 && [catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 2} message]
      && ![string match *RSZ-0060* $message]} {
    error $message
  }
  release_nets
  restore_frozen_sizes
  lock_frozen_cells
  detailed_placement
  unlock_frozen_cells
}
foreach inst $clock_buffers {
  $inst setDoNotTouch 0
}
check_placement -verbose

set added [lmap inst [$block getInsts] {
  if {[dict exists $frozen_masters $inst] || [$inst isBlock] || [string match {TAPCELL*} [[$inst getMaster] getName]]} {
    continue
  }
  set inst
}]

# REPORTS
# Both starts are timed here on placement parasitics, as in the repair. A
# routed start is timed again from extraction at the end.
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
set new_cells [get_cells eco*]
report_checks -path_delay max -through $new_cells -format end -group_path_count 5
set new_flop_cells [lmap inst $new_flops {sta::find_instance [$inst getName]}]
report_checks -path_delay max -to $new_flop_cells -format end -group_path_count 5
report_checks -path_delay max -from $new_flop_cells -format end -group_path_count 5
report_checks -path_delay max -through $new_cells -group_path_count 20 \
  -format full_clock_expanded -fields {slew cap fanout} > build/eco/$stage/paths.txt

# UNMOVED CELLS
set kept 0
dict for {name location} $frozen_places {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] eq $location} {
    incr kept
  }
}
puts [format "eco: %d of %d frozen cells keep their place (%.2f%%), %d removed, %d added" \
  $kept [dict size $frozen_places] [expr {100.0 * $kept / [dict size $frozen_places]}] [llength $removed] \
  [llength $added]]

# REMOVED CELLS FOR SIGN-OFF
set handle [open build/eco/$stage/removed.toml w]
puts $handle "# Written by flow/eco.tcl: the frozen cells that the patch removes."
puts $handle "\[frozen\]"
puts $handle "except = \["
foreach name [lsort $removed] {
  puts $handle "  \"[string map {\\ {}} $name]\","
}
puts $handle "\]"
close $handle

if {!$routed_start} {
  write_db build/eco/place/zpe.odb
  puts "eco: the start is only placed, so the stage ends before routing"
  exit
}

# ROUTING
# The nets of new and changed cells get guides of their own, and every net
# is routed again from its guides (flow/route_table.tcl).
global_route -end_incremental -congestion_report_file build/eco/final/congestion.rpt
# Checkpoint before the detailed route, as in the last-repair stage.
write_db build/eco/final/zpe_placed.odb
destroy_signal_wires
route_every_net "" -output_drc build/eco/final/drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}

# FILLER CELLS
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement
global_connect

# DATABASE AND NETLISTS
write_db build/eco/final/zpe.odb
write_def build/eco/final/zpe.def
write_verilog -remove_cells {TAPCELL* FILLER*} build/eco/final/zpe.v
write_verilog -include_pwr_gnd build/eco/final/zpe_power.v

# GDS
# KLayout reads the LEF paths of the technology file relative to the DEF's
# folder, so the technology file is written beside the DEF.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set cell_gds {}
foreach vt $vt_tags {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach master $macro_masters {
  lappend lefs $platform/lef/$master.lef
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output build/eco/final/zpe.lyt --lef-files {*}$lefs --reference-dir build/eco/final >@ stdout 2>@ stderr
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=zpe -rd in_def=build/eco/final/zpe.def -rd in_files=[join $cell_gds] \
  -rd seal_file= -rd layer_map= -rd out_file=build/eco/final/zpe.gds -rd tech_file=build/eco/final/zpe.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# TIMING AFTER ROUTING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef build/eco/final/zpe_$corner.spef
  read_spef -corner $corner build/eco/final/zpe_$corner.spef
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
