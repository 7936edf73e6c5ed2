# Test of flow/incremental_route.tcl on a one-flop block, with the router
# replaced by a stand-in that stops as the real one did (DRT-1231 on an
# escaped flat pin name) on its first call and passes on its second, for
# an instance whose name the database keeps without escapes and for one
# that keeps them.
# Then the time limit must stop the router's table, and a stand-in that
# stops with an unparsable message must stop the proc.
# Run by 'make test-incremental-route'; prints PASS or stops with an error.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
source flow/incremental_route.tcl

set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip top]
set inst [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] {u_fifo.storage[3][563]$_DFF_P_}]
set net [odb::dbNet_create $block n_d]
[$inst findITerm D] connect $net
set wire [odb::dbWire_create $net]
set log [file join $::env(TEST_DIR) route.log]

# The router's step commands are stand-ins too: one marker after the first
# step, none after the second, so the route ends after two steps.
set ::steps {}
proc drt::step_dr {args} {
  lappend ::steps $args
}
proc drt::detailed_route_num_drvs {} {
  return [expr {[llength $::steps] < 2}]
}
proc drt::step_end {} {
  lappend ::steps end
}

set ::calls 0
proc detailed_route {args} {
  incr ::calls
  if {$::calls == 1} {
    utl::error DRT 1231 {Pin u_fifo.storage\[3\]\[563\]$_DFF_P_/D does not have access point}
  }
}
incremental_detailed_route $log -verbose 1
if {$::calls != 2} {
  error "test: the router ran $::calls times, expected 2"
}
if {[$net getWire] ne "NULL"} {
  error "test: the wires of n_d were not destroyed"
}
if {[lindex $::steps 0] ne {14 0 3 8 8 8 0.950 3 0} || [lindex $::steps 1] ne [lindex [router_table] 0]
    || [lindex $::steps 2] ne "end" || [llength $::steps] != 3} {
  error "test: the router's steps were $::steps"
}

# A database read from a netlist keeps the escapes in its flat names, as
# the router prints them; the pin is found by that name too (record r44).
set escaped [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] {u_pipe.ev\[117\]$_DFF_P_}]
set escaped_net [odb::dbNet_create $block n_e]
[$escaped findITerm D] connect $escaped_net
odb::dbWire_create $escaped_net
set ::steps {}
set ::calls 0
proc detailed_route {args} {
  incr ::calls
  if {$::calls == 1} {
    utl::error DRT 1231 {Pin u_pipe.ev\[117\]$_DFF_P_/D does not have access point}
  }
}
incremental_detailed_route $log -verbose 1
if {$::calls != 2 || [$escaped_net getWire] ne "NULL"} {
  error "test: with an escaped name the router ran $::calls times and the wires of n_e were\
    [expr {[$escaped_net getWire] eq "NULL" ? "" : "not "}]destroyed"
}

# With many markers left, the steps on 14-gcell workers run first, until
# the count is at or below the limit: 20,000, 9,000, 5,000 and then none
# after the first four steps.
set ::steps {}
set ::counts {20000 9000 5000 0}
proc drt::detailed_route_num_drvs {} {
  return [lindex $::counts [expr {[llength $::steps] - 1}]]
}
proc detailed_route {args} {}
incremental_detailed_route $log -verbose 1
set expected [list {14 0 3 8 8 8 0.950 3 0} [lindex [coarse_steps] 0] [lindex [coarse_steps] 1] \
  [lindex [router_table] 0] end]
if {$::steps ne $expected} {
  error "test: with many markers the router's steps were $::steps, expected $expected"
}

# With the time limit passed, the router's table takes no step, and the
# markers left are handed back in ::route_violations_left.
set ::steps {}
set ::counts {3 3 3 3}
set ::route_deadline [clock seconds]
incremental_detailed_route $log -verbose 1
unset ::route_deadline
set expected [list {14 0 3 8 8 8 0.950 3 0} end]
if {$::steps ne $expected || $::route_violations_left != 3} {
  error "test: past the time limit the router's steps were $::steps with\
    $::route_violations_left violations left, expected $expected with 3"
}

proc detailed_route {args} {
  utl::error DRT 1231 {Pin somewhere without a name}
}
if {![catch {incremental_detailed_route $log -verbose 1} message]} {
  error "test: an unparsable DRT-1231 message did not stop the route"
}
puts "stopped as expected: $message"

proc detailed_route {args} {
  utl::error DRT 9999 {another error}
}
if {![catch {incremental_detailed_route $log -verbose 1} message] || $message ne "DRT-9999"} {
  error "test: another router error did not stop the route"
}
puts "stopped as expected: $message"
puts "test-incremental-route: PASS"
