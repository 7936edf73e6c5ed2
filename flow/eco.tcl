set corners {slow fast}
source flow/load.tcl
set db [ord::get_db]
interp recursionlimit {} 20000

# NETLIST READER
# Reads the flat netlist that the synthesis script writes: one module,
# scalar wires, concatenations only on macro buses. Names lose their escape.
proc plain {name} {
  return [string trimleft [string trim $name] "\\"]
}

proc pin_direction {master pin} {
  set mterm [[$::db findMaster $master] findMTerm $pin]
  if {$mterm eq "NULL"} {
    error "eco: $master has no pin $pin"
  }
  return [$mterm getIoType]
}

proc read_netlist {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set masters {}
  set drivers {}
  set inputs {}
  set clocked {}
  set ports {}
  set aliases {}
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\(\*[^*]*\*\)} $statement ""]]
    if {[regexp {^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction - high low name]} {
      set name [plain $name]
      if {$high eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
      continue
    }
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target source]} {
      dict set aliases [plain $target] [plain $source]
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name connections]} {
      continue
    }
    if {$master in {module wire input output}} {
      continue
    }
    set name [plain $name]
    dict set masters $name $master
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*(\{[^\}]*\}|[^()]*?)\s*\)} $connections] {
      if {[string index $net 0] eq "\{"} {
        set bits [lreverse [split [string trim $net "\{\} "] ","]]
        set pairs {}
        for {set bit 0} {$bit < [llength $bits]} {incr bit} {
          lappend pairs "$pin\[$bit\]" [plain [lindex $bits $bit]]
        }
      } else {
        set pairs [list $pin [plain $net]]
      }
      foreach {pin net} $pairs {
        if {[pin_direction $master $pin] eq "OUTPUT"} {
          dict set drivers $net [list $name $pin]
        } else {
          dict lappend inputs $name $pin $net
          if {$pin eq "CLK"} {
            dict lappend clocked $net $name
          }
        }
      }
    }
  }

  # Synthesis names clock gates by number, so each is known by the first
  # register with an RTL name that it clocks.
  set gate_names {}
  set gate_registers {}
  dict for {net driver} $drivers {
    lassign $driver inst pin
    if {$pin eq "GCLK" && [dict exists $clocked $net]} {
      set registers [lsort [dict get $clocked $net]]
      set named [lsearch -inline -not -regexp $registers {^_[0-9]+_$}]
      dict set gate_names $inst "gate [expr {$named eq {} ? [lindex $registers 0] : $named}]"
      dict set gate_registers $inst $registers
    }
  }
  return [dict create masters $masters drivers $drivers inputs $inputs ports $ports aliases $aliases \
    gate_names $gate_names gate_registers $gate_registers]
}

proc kind_of {master} {
  foreach {pattern kind} {DFF* register SDF* register DLL* register DHL* register ICG* gate
    fake* macro TIEHI* high TIELO* low BUF* buffer} {
    if {[string match $pattern $master]} {
      return $kind
    }
  }
  return logic
}

# SIGNATURES
# Every net gets a number that stands for the logic before it, down to
# registers, macros and ports, which keep their RTL names. Both netlists
# draw from one table, so an equal number means equal logic. Buffers and
# aliases pass their input's number on.
set signatures [dict create]

proc number {key} {
  global signatures
  if {![dict exists $signatures $key]} {
    dict set signatures $key [dict size $signatures]
  }
  return [dict get $signatures $key]
}

proc net_number {side net} {
  upvar #0 $side netlist
  upvar #0 ${side}_numbers numbers
  if {[dict exists $numbers $net]} {
    return [dict get $numbers $net]
  }
  if {$net in {1'h0 1'b0}} {
    set value [number constant-0]
  } elseif {$net in {1'h1 1'b1}} {
    set value [number constant-1]
  } elseif {[dict exists $netlist aliases $net]} {
    set value [net_number $side [dict get $netlist aliases $net]]
  } elseif {[dict exists $netlist drivers $net]} {
    lassign [dict get $netlist drivers $net] inst pin
    set master [dict get $netlist masters $inst]
    switch [kind_of $master] {
      register {
        set value [number "[register_name $side $inst]/$pin"]
      }
      macro {
        set value [number "$inst/$pin"]
      }
      gate {
        set value [number [dict get $netlist gate_names $inst]]
      }
      high {
        set value [number constant-1]
      }
      low {
        set value [number constant-0]
      }
      buffer {
        set value [net_number $side [lindex [dict get $netlist inputs $inst] 1]]
      }
      default {
        set key [list [regsub {x[0-9p]+[a-zA-Z]*_ASAP7_75t_[A-Z]+$} $master {}] $pin]
        foreach {input source} [dict get $netlist inputs $inst] {
          lappend key $input [net_number $side $source]
        }
        set value [number $key]
      }
    }
  } elseif {[dict exists $netlist ports $net]} {
    set value [number "port $net"]
  } else {
    set value [number "undriven $net"]
  }
  dict set numbers $net $value
  return $value
}

# A few registers get a made-up name in synthesis, which differs between
# the two netlists, and some of them feed each other (the bits of a count).
# The words of a register array are also grouped and named differently in
# each run. They are told apart in rounds: each round gives every such
# register a number from its clock and the logic before it, where the
# others stand by their numbers of the round before. A number that one
# register holds in each netlist pairs the two.
set register_names {}

proc register_name {side inst} {
  global register_names
  if {[dict exists $register_names $side $inst]} {
    return [dict get $register_names $side $inst]
  }
  return $inst
}

proc unshared {side inst} {
  set other [expr {$side eq "frozen" ? "eco" : "frozen"}]
  upvar #0 $other netlist
  return [expr {[regexp {^_[0-9]+_$} $inst] || [regexp {\]\[[0-9]+\]\$} $inst]
    || ![dict exists $netlist masters $inst] || [kind_of [dict get $netlist masters $inst]] ne "register"}]
}

# Synthesis maps a register array to groups of words (NAME[GROUP][BIT]),
# and may group them differently in each netlist. A bit is known by its
# place in the whole array.
proc array_bits {side} {
  upvar #0 $side netlist
  set sizes {}
  set members {}
  dict for {inst master} [dict get $netlist masters] {
    if {[kind_of $master] eq "register" && [regexp {^(.+)\[([0-9]+)\]\[([0-9]+)\](\$.*)$} $inst -> prefix group bit]} {
      if {![dict exists $sizes $prefix $group] || [dict get $sizes $prefix $group] <= $bit} {
        dict set sizes $prefix $group [expr {$bit + 1}]
      }
      lappend members $inst $prefix $group $bit
    }
  }
  set places {}
  foreach {inst prefix group bit} $members {
    set offset 0
    dict for {other size} [dict get $sizes $prefix] {
      if {$other < $group} {
        incr offset $size
      }
    }
    dict set places "$prefix\[[expr {$offset + $bit}]\]" $inst
  }
  return $places
}

# Clock gates are known by a register that both netlists name alike while
# the others are paired, and by their first paired register afterwards.
# A gate that only clocks other gates is known by a register below them.
proc gate_reach {side inst {depth 0}} {
  upvar #0 $side netlist
  set direct {}
  set below {}
  foreach load [dict get $netlist gate_registers $inst] {
    set kind [kind_of [dict get $netlist masters $load]]
    if {$kind eq "register"} {
      lappend direct $load
    } elseif {$kind eq "gate" && [dict exists $netlist gate_registers $load]} {
      lappend below {*}[lindex [gate_reach $side $load [expr {$depth + 1}]] 1]
    }
  }
  if {[llength $direct]} {
    return [list {} [lsort $direct]]
  }
  return [list "above " [lsort $below]]
}

proc name_gates {paired} {
  foreach side {frozen eco} {
    upvar #0 $side netlist
    dict for {inst -} [dict get $netlist gate_registers] {
      lassign [gate_reach $side $inst] above registers
      if {$paired} {
        set names [lsort [lmap register $registers {register_name $side $register}]]
        dict set netlist gate_names $inst "gate $above[lindex $names 0]"
      } else {
        set shared {}
        foreach register $registers {
          if {[dict exists $::register_names $side $register]} {
            lappend shared [dict get $::register_names $side $register]
          } elseif {![unshared $side $register]} {
            lappend shared $register
          }
        }
        set shared [lsort $shared]
        dict set netlist gate_names $inst \
          "gate $above[expr {[llength $shared] ? [lindex $shared 0] : "of [llength $registers] registers"}]"
      }
    }
  }
  set ::frozen_numbers {}
  set ::eco_numbers {}
}

proc name_registers {} {
  global register_names frozen eco
  set frozen_bits [array_bits frozen]
  set eco_bits [array_bits eco]
  dict for {place inst} $frozen_bits {
    if {[dict exists $eco_bits $place]} {
      dict set register_names frozen $inst "frozen $inst"
      dict set register_names eco [dict get $eco_bits $place] "frozen $inst"
    }
  }
  name_gates 0
  foreach side {frozen eco} {
    upvar #0 $side netlist
    dict for {inst master} [dict get $netlist masters] {
      if {[kind_of $master] eq "register" && [unshared $side $inst] && ![dict exists $register_names $side $inst]} {
        dict set register_names $side $inst "round 0"
      }
    }
  }
  set groups 0
  for {set round 1} {$round < 64} {incr round} {
    set next {}
    foreach side {frozen eco} {
      upvar #0 $side netlist
      dict for {inst name} [dict get $register_names $side] {
        if {[string match "frozen *" $name]} {
          dict set next $side $inst $name
          continue
        }
        set key [list round $name]
        foreach {pin net} [dict get $netlist inputs $inst] {
          lappend key $pin [net_number $side $net]
        }
        dict set next $side $inst "round [number $key]"
      }
    }
    set register_names $next
    set ::frozen_numbers {}
    set ::eco_numbers {}
    set count [llength [lsort -unique [concat [dict values [dict get $next frozen]] [dict values [dict get $next eco]]]]]
    if {$count == $groups} {
      break
    }
    set groups $count
  }
  set holders {}
  foreach side {frozen eco} {
    dict for {inst name} [dict get $register_names $side] {
      dict lappend holders $name $side $inst
    }
  }
  dict for {name sides} $holders {
    if {[llength $sides] == 4 && [lindex $sides 0] eq "frozen" && [lindex $sides 2] eq "eco"} {
      dict set register_names frozen [lindex $sides 1] "frozen [lindex $sides 1]"
      dict set register_names eco [lindex $sides 3] "frozen [lindex $sides 1]"
    }
  }

  # Those whose logic changed are paired by clock and by the named ends
  # that they reach, in order of their numbers. Any pairing gives the right
  # logic, since a register whose inputs differ gets its new cone, and so
  # does every reader of one; a close pairing only keeps the cones small.
  set groups {}
  foreach side {frozen eco} {
    upvar #0 $side netlist
    set loads {}
    dict for {inst pins} [dict get $netlist inputs] {
      foreach {pin net} $pins {
        dict lappend loads $net $inst
      }
    }
    dict for {target source} [dict get $netlist aliases] {
      dict lappend loads $source "alias $target"
    }
    set outputs {}
    dict for {net driver} [dict get $netlist drivers] {
      dict lappend outputs [lindex $driver 0] $net
    }
    dict for {inst name} [dict get $register_names $side] {
      if {[string match "frozen *" $name]} {
        continue
      }
      set clock [net_number $side [dict get [dict get $netlist inputs $inst] CLK]]
      set seen {}
      set reached {}
      set stack [dict get $outputs $inst]
      while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen $net] || ![dict exists $loads $net]} {
          continue
        }
        dict set seen $net 1
        foreach load [dict get $loads $net] {
          if {[string match "alias *" $load]} {
            lappend stack [lindex $load 1]
          } elseif {[kind_of [dict get $netlist masters $load]] in {logic buffer}} {
            lappend stack {*}[dict get $outputs $load]
          } elseif {![unshared $side $load]} {
            dict set reached $load 1
          }
        }
      }
      dict lappend groups [list $clock [lsort [dict keys $reached]]] $side $inst
    }
  }
  set left {}
  dict for {key members} $groups {
    set lists {frozen {} eco {}}
    foreach {side inst} $members {
      dict lappend lists $side $inst
    }
    set frozen_list [lsort -dictionary [dict get $lists frozen]]
    set eco_list [lsort -dictionary [dict get $lists eco]]
    if {[llength $frozen_list] != [llength $eco_list]} {
      foreach {side inst} $members {
        dict lappend left [lindex $key 0] [list $side [lindex $key 1] $inst]
      }
      continue
    }
    foreach frozen_inst $frozen_list eco_inst $eco_list {
      dict set register_names frozen $frozen_inst "frozen $frozen_inst"
      dict set register_names eco $eco_inst "frozen $frozen_inst"
    }
  }

  # The rest are paired by clock alone.
  dict for {clock members} $left {
    set lists {frozen {} eco {}}
    foreach member [lsort -index 1 $members] {
      lassign $member side - inst
      dict lappend lists $side $inst
    }
    if {[llength [dict get $lists frozen]] != [llength [dict get $lists eco]]} {
      error "eco: the unnamed registers on one clock differ in number between the netlists"
    }
    foreach frozen_inst [dict get $lists frozen] eco_inst [dict get $lists eco] {
      dict set register_names frozen $frozen_inst "frozen $frozen_inst"
      dict set register_names eco $eco_inst "frozen $frozen_inst"
    }
  }
  name_gates 1
}

# The ends of the logic: register data, clock gate enables, macro inputs
# and output ports.
proc end_points {side} {
  upvar #0 $side netlist
  upvar #0 ${side}_end_pins pins
  set ends {}
  set pins {}
  dict for {inst master} [dict get $netlist masters] {
    set kind [kind_of $master]
    if {![dict exists $netlist inputs $inst]} {
      continue
    }
    foreach {pin net} [dict get $netlist inputs $inst] {
      if {$kind eq "register" && $pin ni {CLK SE SI}} {
        set end "[register_name $side $inst]/$pin"
      } elseif {$kind eq "gate" && $pin eq "ENA" && [dict exists $netlist gate_names $inst]} {
        set end "[dict get $netlist gate_names $inst]/ENA"
      } elseif {$kind eq "macro"} {
        set end "$inst/$pin"
      } else {
        continue
      }
      dict set ends $end $net
      dict set pins $end [list $inst $pin]
    }
  }
  dict for {port direction} [dict get $netlist ports] {
    if {$direction eq "output"} {
      dict set ends "port $port" $port
    }
  }
  return $ends
}

proc root_driver {side net} {
  upvar #0 $side netlist
  while {1} {
    if {[dict exists $netlist aliases $net]} {
      set net [dict get $netlist aliases $net]
    } elseif {[dict exists $netlist drivers $net]
        && [kind_of [dict get $netlist masters [lindex [dict get $netlist drivers $net] 0]]] eq "buffer"} {
      set net [lindex [dict get $netlist inputs [lindex [dict get $netlist drivers $net] 0]] 1]
    } else {
      return $net
    }
  }
}

proc driver_kind {side net} {
  upvar #0 $side netlist
  if {![dict exists $netlist drivers $net]} {
    return none
  }
  return [kind_of [dict get $netlist masters [lindex [dict get $netlist drivers $net] 0]]]
}

# SIMULATION
# Random values on the registers, macros and ports give every net a
# signature of 1024 patterns, which check the patched database below.
set functions {}
foreach vt $vt_tags {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}VT_SS_*.lib.gz] {
    set text [exec zcat $library]
    set heads [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text]
    lappend heads [list [string length $text] 0] {}
    foreach {head name} [lrange $heads 0 end-2] {next -} [lrange $heads 2 end] {
      set cell [string range $text {*}$name]
      set body [string range $text [lindex $head 1] [lindex $next 0]]
      foreach {- pin attributes} [regexp -all -inline {pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^\{\}]*)} $body] {
        if {[regexp {\n\s*function\s*:\s*"([^"]*)"} $attributes -> function]} {
          dict set functions $cell $pin $function
        }
      }
    }
  }
}

set patterns 1024
set all_ones [expr {(1 << $patterns) - 1}]
expr {srand(7)}
set source_values {}

proc random_word {} {
  set word 0
  for {set i 0} {$i < $::patterns / 32} {incr i} {
    set word [expr {($word << 32) | int(rand() * 4294967296.0)}]
  }
  return $word
}

proc source_value {value} {
  global source_values all_ones
  if {$value == [number constant-0]} {
    return 0
  }
  if {$value == [number constant-1]} {
    return $all_ones
  }
  if {![dict exists $source_values $value]} {
    dict set source_values $value [random_word]
  }
  return [dict get $source_values $value]
}

proc gate_value {master pin pins} {
  global functions
  set name value_${master}_$pin
  if {![llength [info procs $name]]} {
    if {![dict exists $functions $master $pin]} {
      error "eco: no function for $master/$pin in the libraries"
    }
    set function [string map {! ~ * & + | ^ ^} [dict get $functions $master $pin]]
    set function [regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $function {$in(\1)}]
    if {[string trim $function] eq "1"} {
      set function {$::all_ones}
    }
    proc $name {pins} "array set in \$pins\nexpr {($function) & \$::all_ones}"
  }
  return [$name $pins]
}

# Values live in a table for each netlist.
proc net_value {side table net} {
  upvar #0 $side netlist
  upvar #0 $table values
  if {[dict exists $values $net]} {
    return [dict get $values $net]
  }
  set driver {}
  if {[dict exists $netlist drivers $net]} {
    set driver [dict get $netlist drivers $net]
  }
  if {[dict exists $netlist aliases $net]} {
    set value [net_value $side $table [dict get $netlist aliases $net]]
  } elseif {$driver ne {} && [kind_of [dict get $netlist masters [lindex $driver 0]]] eq "buffer"} {
    set value [net_value $side $table [lindex [dict get $netlist inputs [lindex $driver 0]] 1]]
  } elseif {$driver ne {} && [kind_of [dict get $netlist masters [lindex $driver 0]]] eq "logic"} {
    lassign $driver inst pin
    set inputs {}
    foreach {input source} [dict get $netlist inputs $inst] {
      lappend inputs $input [net_value $side $table $source]
    }
    set value [gate_value [dict get $netlist masters $inst] $pin $inputs]
  } else {
    set value [source_value [net_number $side $net]]
  }
  dict set values $net $value
  return $value
}

# NETLISTS
set frozen [read_netlist build/zpe/synth/zpe.v]
set eco [read_netlist build/eco/synth/zpe.v]
set frozen_numbers {}
set eco_numbers {}
name_registers

set frozen_ends [end_points frozen]
set eco_ends [end_points eco]
if {[lsort [dict keys $frozen_ends]] ne [lsort [dict keys $eco_ends]]} {
  error "eco: the end points differ between the netlists; the patch needs the same registers, clock gates and macros"
}

# COMPARE NETLISTS
proc verilog_name {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*\[[0-9]+\]$} $name] && [dict exists $::frozen ports $name]} {
    return $name
  }
  return "\\$name "
}

# Copies a netlist with some cells renamed, some of their pins moved to
# other nets, and more text before endmodule.
proc copy_netlist {source target renames edits extra} {
  set handle [open $source]
  set text [read $handle]
  close $handle
  set statements [split $text ";"]
  unset text
  set found 0
  for {set index 0} {$index < [llength $statements]} {incr index} {
    set statement [lindex $statements $index]
    if {![regexp -indices {^\s*(?:\(\*[^*]*\*\)\s*)*\S+\s+(\\\S+|\S+)\s*\(} $statement -> range]} {
      continue
    }
    set name [plain [string range $statement {*}$range]]
    set renamed [dict exists $renames $name]
    set edited [dict exists $edits $name]
    if {!$renamed && !$edited} {
      continue
    }
    if {$edited} {
      foreach {pin net} [dict get $edits $name] {
        if {[regexp {^(.+)\[([0-9]+)\]$} $pin -> bus bit]} {
          set pattern "\\.$bus\\(\\s*\\x7b(\[^\\x7d\]*)\\x7d\\s*\\)"
          if {![regexp -indices $pattern $statement -> range]} {
            error "eco: no bus $bus on $name in $source"
          }
          set items [split [string range $statement {*}$range] ","]
          lset items [expr {[llength $items] - 1 - $bit}] " $net "
          set statement [string replace $statement {*}$range [join $items ","]]
        } elseif {![regsub "\\.$pin\\(\[^()\]*\\)" $statement ".$pin\($net\)" statement]} {
          error "eco: no pin $pin on $name in $source"
        }
      }
      incr found
    }
    if {$renamed} {
      set statement [string replace $statement {*}$range [dict get $renames $name]]
    }
    lset statements $index $statement
  }
  if {$found != [dict size $edits]} {
    error "eco: $found of [dict size $edits] edited cells found in $source"
  }
  set text [join $statements ";"]
  set last [string last endmodule $text]
  set handle [open $target w]
  puts -nonewline $handle [string range $text 0 [expr {$last - 1}]]
  puts -nonewline $handle $extra
  puts -nonewline $handle [string range $text $last end]
  close $handle
}

set pair_names {}
proc pair_name {identity} {
  global pair_names
  if {![dict exists $pair_names $identity]} {
    dict set pair_names $identity paired_[dict size $pair_names]
  }
  return [dict get $pair_names $identity]
}

set port_ends {}
dict for {end net} $eco_ends {
  if {[regexp {^port ([^\[]+)} $end -> port]} {
    dict lappend port_ends $port $end
  } elseif {[regexp {^(.+)/ENA$} $end -> identity] && [string match "gate *" $identity]} {
    dict lappend port_ends [pair_name $identity].ENA $end
  } else {
    regexp {^(.+)/([^/\[]+)} $end -> identity pin
    if {[string match "frozen *" $identity]} {
      set identity [pair_name $identity]
    }
    dict lappend port_ends $identity.$pin $end
  }
}

# Yosys compares a netlist with the ECO netlist at every end, as functions
# of the same register outputs, macro outputs and ports. Registers, clock
# gates and macros are cut out into ports named after instance and pin.
# Those whose names differ are renamed after their pairs first, in the
# text, since renaming thousands of cells one by one in Yosys takes most of
# an hour. Returns the ends that are not proved equal. Buses compare as a
# whole.
proc unproved_ends {path tag} {
  global register_names eco frozen vt_tags platform macro_masters port_ends
  set folder build/eco/patch/$tag
  file mkdir $folder
  foreach {side source target} [list eco build/eco/synth/zpe.v $folder/gold.v frozen $path $folder/gate.v] {
    set renames {}
    dict for {inst identity} [dict get $register_names $side] {
      dict set renames $inst [pair_name $identity]
    }
    dict for {inst identity} [dict get [set $side] gate_names] {
      dict set renames $inst [pair_name $identity]
    }
    copy_netlist $source $target $renames {} {}
  }

  set handle [open $folder/compare.ys w]
  set libraries {}
  foreach vt $vt_tags {
    foreach group {AO_${vt}VT_SS_nldm_211120 INVBUF_${vt}VT_SS_nldm_220122 OA_${vt}VT_SS_nldm_211120 SIMPLE_${vt}VT_SS_nldm_211120} {
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_[subst $group].lib.gz
    }
  }
  puts $handle "read_liberty -ignore_miss_func -ignore_miss_dir $libraries"
  foreach vt $vt_tags {
    puts $handle "read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib"
  }
  foreach master $macro_masters {
    puts $handle "read_liberty -lib $platform/lib/NLDM/$master.lib"
  }
  foreach module {gold gate} {
    puts $handle "read_verilog $folder/$module.v"
    puts $handle "rename zpe $module"
  }
  set cut {}
  foreach module {gold gate} {
    foreach pattern {DFF* SDF* DLL* DHL* ICG* fake*} {
      lappend cut $module/t:$pattern
    }
  }
  puts $handle "flatten gold gate"
  puts $handle "expose -evert $cut"
  puts $handle "opt_clean gold gate"
  puts $handle "miter -equiv -flatten -make_outcmp -ignore_gold_x gold gate miter"
  puts $handle "hierarchy -top miter"
  puts $handle "abc -g AND -script +strash;fraig;"
  puts $handle "opt -full"
  puts $handle "write_verilog -noattr $folder/compare.v"
  close $handle
  exec yosys -q -l $folder/compare.log $folder/compare.ys >@ stdout 2>@ stderr

  set compared {}
  set handle [open $folder/compare.v]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*assign \\?cmp_(\S+)\s*=\s*(.*);$} $line -> signal value]} {
      dict set compared $signal [string trim [string map {\\ {}} $value]]
    }
  }
  close $handle
  set unproved {}
  dict for {signal ends} $port_ends {
    if {![dict exists $compared $signal]} {
      error "eco: Yosys gave no compare output for $signal"
    }
    set value [dict get $compared $signal]
    while {[regexp {^cmp_(\S+)$} $value -> other]} {
      set value [dict get $compared $other]
    }
    if {$value ne "1'h1"} {
      lappend unproved {*}$ends
    }
  }
  return $unproved
}

# CHANGED END POINTS
set changed [unproved_ends build/zpe/synth/zpe.v frozen]
puts "eco: [llength $changed] of [dict size $eco_ends] end points take new logic"
foreach end [lsort $changed] {
  puts "eco: changed $end"
  if {[string match "port *" $end]} {
    error "eco: output $end changes, and output ports are not patched"
  }
}

# PATCH CELLS
# Each changed end takes the ECO netlist's cone at its own pin. A net of
# the cone is taken from the frozen netlist where it has the same logic
# down to the same registers, macros and ports, and is otherwise built from
# the ECO gates. Buffers are left out. A net of the patch is {frozen NET}
# or {new NAME}.
set frozen_by_number {}
dict for {net driver} [dict get $frozen drivers] {
  if {[kind_of [dict get $frozen masters [lindex $driver 0]]] ne "buffer"} {
    set number [net_number frozen $net]
    if {![dict exists $frozen_by_number $number]} {
      dict set frozen_by_number $number $net
    }
  }
}
dict for {port direction} [dict get $frozen ports] {
  if {$direction eq "input"} {
    dict set frozen_by_number [net_number frozen $port] $port
  }
}

set eco_outputs {}
dict for {net driver} [dict get $eco drivers] {
  dict lappend eco_outputs [lindex $driver 0] $net
}

set cells {}
set count 0
set realized {}
set built_cells {}

proc new_ref {} {
  return [list new eco_net_[incr ::count]]
}

proc add_cell {master pins} {
  lappend ::cells [list eco_cell_[incr ::count] $master $pins]
}

proc realize {net} {
  global eco realized built_cells frozen_by_number eco_outputs
  if {[dict exists $realized $net]} {
    return [dict get $realized $net]
  }
  set root [root_driver eco $net]
  set number [net_number eco $root]
  if {$number == [number constant-0] || $number == [number constant-1]} {
    set one [expr {$number == [number constant-1]}]
    set ref [new_ref]
    add_cell [expr {$one ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}] [list [expr {$one ? "H" : "L"}] $ref]
  } elseif {[dict exists $frozen_by_number $number]} {
    set ref [list frozen [dict get $frozen_by_number $number]]
  } elseif {[driver_kind eco $root] eq "logic"} {
    lassign [dict get $eco drivers $root] inst pin
    if {![dict exists $built_cells $inst]} {
      set outputs {}
      foreach output [dict get $eco_outputs $inst] {
        dict set outputs [lindex [dict get $eco drivers $output] 1] [new_ref]
      }
      dict set built_cells $inst $outputs
      set pins {}
      foreach {input source} [dict get $eco inputs $inst] {
        lappend pins $input [realize $source]
      }
      dict for {output ref} $outputs {
        lappend pins $output $ref
      }
      add_cell [dict get $eco masters $inst] $pins
    }
    set ref [dict get $built_cells $inst $pin]
  } else {
    error "eco: $root of the ECO netlist has no counterpart in the frozen netlist"
  }
  dict set realized $net $ref
  return $ref
}

set end_patches {}
foreach end $changed {
  dict set end_patches $end [realize [dict get $eco_ends $end]]
}
puts "eco: [dict size $end_patches] end pins patched with [llength $cells] new cells"

# PATCHED NETLIST
# The frozen netlist with each changed end pin moved to its new net.
proc text_ref {ref} {
  lassign $ref kind name
  if {$kind eq "frozen"} {
    return [verilog_name $name]
  }
  return $name
}

set edits {}
set end_names {}
dict for {end ref} $end_patches {
  lassign [dict get $frozen_end_pins $end] inst pin
  set name eco_pin_[incr count]
  dict lappend edits $inst $pin $name
  dict set end_names $end $name
}

set extra {}
set wires {}
foreach cell $cells {
  foreach {pin ref} [lindex $cell 2] {
    if {[lindex $ref 0] eq "new"} {
      dict set wires [lindex $ref 1] 1
    }
  }
}
foreach name [concat [dict keys $wires] [dict values $end_names]] {
  append extra "  wire $name;\n"
}
foreach cell $cells {
  lassign $cell name master pins
  set connections {}
  foreach {pin ref} $pins {
    lappend connections ".$pin\([text_ref $ref]\)"
  }
  append extra "  $master $name ([join $connections {, }]);\n"
}
dict for {end ref} $end_patches {
  append extra "  assign [dict get $end_names $end] = [text_ref $ref];\n"
}
copy_netlist build/zpe/synth/zpe.v build/eco/patch/zpe.v {} $edits $extra

# PROOF
# Every changed end must be proved equal to the ECO netlist's. The patch
# leaves the cone of every other end as it is, since new nets only reach
# new cells and the changed end pins, so those rest on the first compare.
# Fraig can leave a few of them open in this larger miter.
set unproved [unproved_ends build/eco/patch/zpe.v patched]
set wrong {}
foreach end $unproved {
  if {$end in $changed} {
    lappend wrong $end
  }
}
if {[llength $wrong]} {
  error "eco: the patched netlist is not proved at [llength $wrong] changed ends, first [lrange [lsort $wrong] 0 9]"
}
puts "eco: all [llength $changed] changed end points of the patched netlist proved equal to the ECO netlist,\
  [llength $unproved] unchanged ends left to the first compare"

# Values of the ECO netlist for the check of the patched database.
set eco_values {}
proc eco_value {net} {
  return [net_value eco eco_values $net]
}

# START DATABASE
set start build/zpe/final/zpe.odb
if {[info exists ::env(ECO_START)]} {
  set start $::env(ECO_START)
}
read_db $start
set block [ord::get_db_block]
set routed_start [design_is_routed]

# A placed start has no clock tree yet, so its clocks stay ideal, as in the
# placement stage. Scan enable is cut for setup only, as in the repair
# stages, so that shift paths still get hold repair.
set ::clock_tree_built $routed_start
source flow/constraints.tcl
set_false_path -setup -from [get_ports {scan_en test_mode}]
source flow/rc.tcl
set_thread_count 8
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL* DHL*}
set_dont_use $dont_use

# FROZEN PLACES
set frozen_places {}
foreach inst [$block getInsts] {
  if {![string match {TAPCELL*} [[$inst getMaster] getName]] && ![string match {FILLER*} [[$inst getMaster] getName]]
      && ![$inst isBlock]} {
    dict set frozen_places [$inst getName] [$inst getLocation]
  }
}

# ROUTING STATE
# A routed start gives its filler cells up to the new cells, and keeps its
# global routes, so that only the touched nets are routed again. A placed
# start serves for trials and stops after placement.
if {$routed_start} {
  set stage final
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4 0.10
  set_global_routing_layer_adjustment M5 0.10
  set_global_routing_layer_adjustment M6 0.10
  set_global_routing_layer_adjustment M7 0.10
  remove_fillers
  global_route -start_incremental
} else {
  set stage place
}
file mkdir build/eco/$stage
file copy -force build/eco/patch/zpe.v build/eco/$stage/patched.v

proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc database_inst {name} {
  set inst [$::block findInst [database_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  return $inst
}

# An input port reaches the logic through its port buffer.
proc port_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    set bterm [$::block findBTerm [database_name $port]]
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

proc database_net {driver} {
  lassign $driver inst pin
  if {$inst eq "port"} {
    return [port_net $pin]
  }
  set found [database_inst $inst]
  if {$found eq "NULL"} {
    error "eco: $inst is not in the database"
  }
  set iterm [$found findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst has no pin $pin in the database"
  }
  return [$iterm getNet]
}

# The database pin of an end point.
proc end_iterm {end} {
  lassign [dict get $::frozen_end_pins $end] inst pin
  set found [database_inst $inst]
  if {$found eq "NULL"} {
    error "eco: $inst is not in the database"
  }
  set iterm [$found findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst has no pin $pin in the database"
  }
  return $iterm
}

# Nets of the patch in the database. A frozen net is found at the output
# of its driver.
set database_refs {}
proc database_ref {ref} {
  global database_refs frozen block
  if {[dict exists $database_refs $ref]} {
    return [dict get $database_refs $ref]
  }
  lassign $ref kind name
  if {$kind eq "new"} {
    set net [odb::dbNet_create $block $name]
  } elseif {[dict exists $frozen ports $name]} {
    set net [port_net $name]
  } else {
    set net [database_net [dict get $frozen drivers $name]]
  }
  dict set database_refs $ref $net
  return $net
}

# DATABASE PATCH
set added {}
set touched {}
foreach cell $cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: could not create $name of $master"
  }
  lappend added $inst
  foreach {pin ref} $pins {
    set net [database_ref $ref]
    [$inst findITerm $pin] connect $net
    lappend touched [$net getName]
  }
}

set old_nets {}
dict for {end ref} $end_patches {
  set iterm [end_iterm $end]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [database_ref $ref]
  lappend old_nets [$old getName]
  lappend touched [$old getName]
}

# DATABASE CHECK
# The patched database is simulated with the same patterns, and every end
# must match the ECO netlist. The database escapes the brackets of flat
# names, which the netlists do not.
write_verilog -remove_cells {TAPCELL* FILLER*} build/eco/$stage/database.v
set handle [open build/eco/$stage/database.v]
set text [string map {\\[ [ \\] ]} [read $handle]]
close $handle
set handle [open build/eco/$stage/database.v w]
puts -nonewline $handle $text
close $handle
unset text
set database [read_netlist build/eco/$stage/database.v]
dict set register_names database [dict get $register_names frozen]
set database_numbers {}

# The clock-tree stage copies some clock gates. A copy shares the enable
# logic of its original, so it is known by the original's name.
proc enable_number {inst} {
  set pins [dict create {*}[dict get $::database inputs $inst]]
  return [net_number database [dict get $pins ENA]]
}
set gate_names [dict get $frozen gate_names]
set enables {}
dict for {inst name} $gate_names {
  if {[dict exists $database inputs $inst]} {
    dict set enables [enable_number $inst] $name
  }
}
dict for {inst master} [dict get $database masters] {
  if {[kind_of $master] eq "gate" && ![dict exists $gate_names $inst] && [dict exists $database inputs $inst]} {
    set enable [enable_number $inst]
    if {[dict exists $enables $enable]} {
      dict set gate_names $inst [dict get $enables $enable]
    }
  }
}
dict set database gate_names $gate_names
set database_numbers {}
set database_values {}
set mismatches {}
set checked 0
dict for {end pins} $frozen_end_pins {
  lassign $pins inst pin
  if {![dict exists $database inputs $inst]} {
    lappend mismatches "$end (not in the database)"
    continue
  }
  set net [dict get [dict create {*}[dict get $database inputs $inst]] $pin]
  incr checked
  if {[net_value database database_values $net] != [eco_value [root_driver eco [dict get $eco_ends $end]]]} {
    lappend mismatches $end
  }
}
if {[llength $mismatches]} {
  error "eco: the patched database differs from the ECO netlist at [llength $mismatches] ends, first [lrange [lsort $mismatches] 0 9]"
}
puts "eco: $checked end points of the patched database match the ECO netlist in simulation"
unset database

# DEAD GATES
# Frozen gates that only fed the patched nets are removed, back to the
# first gate that something else still reads.
set removed {}
while {[llength $old_nets]} {
  set net [$block findNet [lindex $old_nets end]]
  set old_nets [lrange $old_nets 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [lindex [$net getITerms] 0]
  if {![$driver isOutputSignal]} {
    continue
  }
  set inst [$driver getInst]
  if {[kind_of [[$inst getMaster] getName]] ni {logic buffer high low}} {
    continue
  }
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"}}]
  if {[tcl::mathop::+ {*}$outputs] > 1} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend old_nets [[$iterm getNet] getName]
      lappend touched [[$iterm getNet] getName]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "eco: [llength $added] cells added, [llength $removed] frozen cells removed"
global_connect

# FIRST PLACES
# Each new cell starts at the mean place of the cells that it connects to,
# and a few passes settle chains of new cells. Nets of high fanout are left
# out, since they say little and cost most of the time. Cells with no
# neighbour start in the late-change area above the pattern data.
set pattern_box {}
foreach inst [$block getInsts] {
  if {[string match *u_pattern_data_* [$inst getName]] && [$inst isBlock]} {
    set box [$inst getBBox]
    if {$pattern_box eq {}} {
      set pattern_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $pattern_box x1 y1 x2 y2
      set pattern_box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
  }
}
lassign $pattern_box x1 y1 x2 y2
set area_x [expr {($x1 + $x2) / 2}]
set area_y [expr {$y2 + 12 * [$block getDbUnitsPerMicron]}]

set places {}
foreach inst $added {
  dict set places $inst [list $area_x $area_y]
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $places $neighbour]} {
          lassign [dict get $places $neighbour] x y
        } else {
          set box [$neighbour getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set places $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
dict for {inst place} $places {
  lassign $place x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# PLACEMENT OF THE NEW CELLS
# Every frozen cell is locked from here until the last legalization, so
# that only the new cells and the repair's buffers move. The placer starts
# from the first places and spreads the new cells among the locked ones.
set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $places $inst]} {
    continue
  }
  dict set statuses $inst [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_placement -skip_initial_place -density 0.90
detailed_placement

# REPAIR OF THE NEW LOGIC
# The new cells are the ECO netlist's gates at unit size, without its
# buffers, and a patched net takes over every load of the frozen one. Every
# net that no new cell touches is held during repair, so that it buffers
# and sizes along the new logic alone. The frozen cells cannot be held as
# well, since buffering in front of a held cell's pin stops the repair
# (ODB-0370).
set masters {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_places [$inst getName]]} {
    dict set masters $inst [$inst getMaster]
  }
}

proc hold_frozen_nets {} {
  global block masters
  set new_nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $masters $inst] || [$inst isBlock] || [string match {TAPCELL*} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set new_nets [$iterm getNet] 1
      }
    }
  }
  foreach net [$block getNets] {
    $net setDoNotTouch [expr {![dict exists $new_nets $net] && [$net getSigType] eq "SIGNAL"}]
  }
}

proc release_nets {} {
  foreach net [$::block getNets] {
    $net setDoNotTouch 0
  }
}

# Sign-off's frozen check compares places, not masters, so a frozen cell
# that the repair resized keeps its new master where it still fits at its
# own place: another Vt of the same width, or a wider cell with free sites
# on its right. Any other gets its own size back at SLVT, which keeps part
# of what the repair wanted from it. A mirrored cell keeps its origin at
# its right edge when it is resized, so every resized cell is first set
# back to its own place, and every frozen cell stands at its own width
# until it is kept at the new one.
proc put_back {inst} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation {*}[dict get $::frozen_places [$inst getName]]
  $inst setPlacementStatus $status
}

proc fit_frozen_cells {} {
  global block masters
  set resized {}
  dict for {inst master} $masters {
    if {[$inst getMaster] ne $master} {
      put_back $inst
      lappend resized $inst
    }
  }
  set rows {}
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      lappend macro_boxes [$inst getBBox]
    } elseif {[dict exists $masters $inst] || [string match {TAPCELL*} [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      set width [expr {[dict exists $masters $inst] ? [[dict get $masters $inst] getWidth] : [$box getDX]}]
      dict set rows [$box yMin] $inst [list [$box xMin] [expr {[$box xMin] + $width}]]
    }
  }
  set core [$block getCoreArea]
  set restored 0
  foreach inst $resized {
    set master [dict get $masters $inst]
    if {[[$inst getMaster] getWidth] <= [$master getWidth]} {
      continue
    }
    set box [$inst getBBox]
    set clash [expr {[$box xMax] > [$core xMax]}]
    dict for {other span} [dict get $rows [$box yMin]] {
      lassign $span x1 x2
      if {$other ne $inst && $x1 < [$box xMax] && $x2 > [$box xMin]} {
        set clash 1
        break
      }
    }
    foreach macro $macro_boxes {
      if {[$macro xMin] < [$box xMax] && [$macro xMax] > [$box xMin] && [$macro yMin] < [$box yMax]
          && [$macro yMax] > [$box yMin]} {
        set clash 1
      }
    }
    if {$clash} {
      set fastest [$::db findMaster [regsub {_(R|L|SL)$} [$master getName] _SL]]
      $inst swapMaster [expr {$fastest eq "NULL" ? $master : $fastest}]
      put_back $inst
      incr restored
    } else {
      dict set rows [$box yMin] $inst [list [$box xMin] [$box xMax]]
    }
  }
  puts "eco: [expr {[llength $resized] - $restored}] frozen cells resized in place, $restored more set back to their own size"
}

# The clock buffers of a routed start are held, as in the repair stages,
# since setup repair would swap them to another Vt and move the tree.
set clock_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend clock_buffers [$iterm getInst]
    }
  }
}
foreach inst $clock_buffers {
  $inst setDoNotTouch 1
}

# ELECTRICAL REPAIR
hold_frozen_nets
estimate_parasitics -placement
set_dont_use *_SL
repair_design -verbose
unset_dont_use *_SL
set_dont_use $dont_use
release_nets

# TIMING REPAIR
# Buffer removal, pin swaps and gate clones stay off, since they would
# remove frozen buffers or rewire held nets. A second round after the
# legalizer takes up what the first left, mostly TNS. Hold is repaired in
# the last round.
foreach round {1 2} {
  hold_frozen_nets
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 10 -max_passes 50 -skip_last_gasp -skip_buffer_removal -skip_pin_swap \
    -skip_gate_cloning -verbose
  if {$round == 2 && [catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 2 -verbose} message]
      && ![string match *RSZ-0060* $message]} {
    error $message
  }
  release_nets
  fit_frozen_cells
  detailed_placement
}
foreach inst $clock_buffers {
  $inst setDoNotTouch 0
}

foreach inst [$block getInsts] {
  if {![dict exists $places $inst] && ![dict exists $masters $inst] && ![$inst isBlock]
      && ![string match {TAPCELL*} [[$inst getMaster] getName]]} {
    dict set places $inst {}
    lappend added $inst
  }
}
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose

# REPORTS
# Before routing, both starts are timed on placement parasitics, as in the
# repair. A routed start is timed again from extraction at the end.
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -through [get_cells eco_*] -format end -group_path_count 5
report_checks -path_delay max -through [get_cells eco_*] -group_path_count 20 \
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
  $kept [dict size $frozen_places] [expr {100.0 * $kept / [dict size $frozen_places]}] [llength $removed] [llength $added]]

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
# Every net of a new cell or of a resized frozen cell is routed again,
# along with the nets that the patch and the dead gates left.
foreach inst [concat $added [dict keys $masters]] {
  if {[dict exists $masters $inst] && [$inst getMaster] eq [dict get $masters $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file build/eco/final/congestion.rpt
detailed_route -output_drc build/eco/final/drc.rpt -verbose 1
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
set physical_only {TAPCELL* FILLER*}
write_verilog -remove_cells $physical_only build/eco/final/zpe.v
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
