# Detailed route of a routed database after an edit (the last-repair stage
# and the ECO stage).
#
# Run again on a routed database in its normal mode, the router spends its
# first three iterations checking the whole die on 7-gcell workers: on
# pass C, 10% of the first of them took 7 min 47 s (record r37). Here the
# router runs step by step instead. Its first step, in incremental ripup mode
# (3) on 14-gcell workers, routes only the nets without wires and finds the
# violations; steps on 14-gcell workers that rip up around the markers
# follow while many are left (see coarse_steps below), then the router's own
# table (flow/route_table.tcl), and the route ends at the first iteration
# without violations. On a small block with the wires of 62 of its nets destroyed,
# the first step routed them and left 7 violations, which the next step
# removed.
#
# On this design the router stopped with DRT-1231, a pin without an access
# point, when it ran again on a routed database: the pin was on a net that
# nothing had touched (the D pin of a host data FIFO register, in a trial
# that resumed pass C's route). The error reaches Tcl as its id alone, so
# each attempt's messages are also written to LOG.N, and the pin is read
# from there. That net's wires are destroyed and the router runs again, at
# most five times; any other error, or a message this script cannot parse,
# stops the stage.
source flow/route_table.tcl

# While more than 8,000 violations are left, the steps that rip up around
# markers run on 14-gcell workers, as the full reroutes of flow/route.tcl.
# The router's table works on 7-gcell workers and holds a rule checker for
# each worker with a marker until its batch ends: its first step peaked at
# 35.9 GB with 7,787 violations on pass D's route (record r40), and on the
# last repair of that route, with 23,459 violations, it had reached 44.0 GB
# at 20% when the machine ran out of memory (record r41).
set coarse_marker_limit 8000
proc coarse_steps {} {
  return {
    {14 0 8 8 32 16 0.950 0 0}
    {14 -7 8 8 32 16 0.950 0 0}
    {14 -3 8 8 32 16 0.950 0 0}
  }
}

proc incremental_route_steps {args} {
  detailed_route -single_step_dr {*}$args
  drt::step_dr 14 0 3 8 8 8 0.950 3 0
  puts "incremental route: [drt::detailed_route_num_drvs] violations after the first step"
  foreach step [coarse_steps] {
    if {[drt::detailed_route_num_drvs] <= $::coarse_marker_limit} break
    drt::step_dr {*}$step
    puts "incremental route: step {$step} leaves [drt::detailed_route_num_drvs] violations"
  }
  foreach step [router_table] {
    if {[drt::detailed_route_num_drvs] == 0} break
    if {[info exists ::route_deadline] && [clock seconds] >= $::route_deadline} {
      puts "incremental route: time limit reached, stopped with\
        [drt::detailed_route_num_drvs] violations before step {$step}"
      break
    }
    drt::step_dr {*}$step
    puts "incremental route: step {$step} leaves [drt::detailed_route_num_drvs] violations"
  }
  set ::route_violations_left [drt::detailed_route_num_drvs]
  drt::step_end
}

proc incremental_detailed_route {log args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set attempt_log $log.$attempt
    if {![catch {tee -file $attempt_log [concat incremental_route_steps $args]} message]} {
      return
    }
    if {$message ne "DRT-1231" || $attempt > 5} {
      error $message
    }
    set handle [open $attempt_log]
    set text [read $handle]
    close $handle
    if {![regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
      error "incremental_detailed_route: DRT-1231 without a pin name in $attempt_log"
    }
    # The router prints the flat names with their brackets escaped, as the
    # database keeps them; names from the netlist's reader have none. On
    # pass F's last repair the unescaped name found no instance (record r44).
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$split - 1}]]]]
    }
    if {$inst eq "NULL"} {
      error "incremental_detailed_route: no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "incremental_detailed_route: no net on pin $pin"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "incremental_detailed_route: attempt $attempt stopped at $pin without access point;\
      the wires of [$net getName] are destroyed and the router runs again"
  }
}
