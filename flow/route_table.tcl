# The detailed router's own table of iterations from its fourth on (costs
# of 8 for a shape and 32 for a marker): worker size in gcells, offset,
# maze iterations, shape, marker and fixed-shape costs, decay, ripup mode
# (0 around markers, 1 all, 2 near markers) and whether the guides bind.
# route_every_net runs it after its full reroutes and stops at the first
# iteration without violations.
proc router_table {} {
  return {
    {7 0 8 8 32 16 0.950 0 0}
    {7 -1 8 8 32 16 0.950 0 0}
    {7 -2 8 8 32 16 0.950 0 0}
    {7 -3 8 8 32 16 0.950 0 0}
    {7 -4 8 8 32 16 0.950 0 0}
    {7 -5 8 8 32 16 0.950 0 0}
    {7 -6 8 8 32 16 0.950 0 0}
    {7 0 8 16 32 24 0.950 0 0}
    {7 -1 8 16 32 24 0.950 0 0}
    {7 -2 8 16 32 24 0.950 0 0}
    {7 -3 8 16 32 24 0.950 0 0}
    {7 -4 8 16 32 24 0.950 0 0}
    {7 -5 8 16 32 32 0.950 0 0}
    {7 -6 8 16 32 32 0.950 0 0}
    {7 -3 8 8 32 32 0.950 1 0}
    {7 0 8 32 32 32 0.950 0 0}
    {7 -1 8 32 32 32 0.950 0 0}
    {7 -2 8 32 32 80 0.950 0 0}
    {7 -3 8 32 32 80 0.950 0 0}
    {7 -4 8 32 32 80 0.950 0 0}
    {7 -5 8 8 32 80 0.950 2 0}
    {7 -6 8 32 32 80 0.950 0 0}
    {5 -2 8 8 32 80 0.950 1 0}
    {7 0 8 64 64 80 0.950 0 0}
    {7 -1 8 64 64 80 0.950 0 0}
    {7 -2 8 64 64 80 0.950 0 0}
    {7 -3 8 64 64 80 0.950 0 0}
    {7 -4 8 8 32 400 0.950 2 0}
    {7 -5 8 64 64 400 0.950 0 0}
    {7 -6 8 64 64 400 0.950 0 0}
    {3 -1 8 8 32 400 0.950 1 0}
    {7 0 8 128 128 400 0.950 0 0}
    {7 -1 8 128 128 400 0.950 0 0}
    {7 -2 8 128 128 400 0.950 0 0}
    {7 -3 8 8 32 400 0.950 2 0}
    {7 -4 8 128 128 400 0.950 0 0}
    {7 -5 8 128 128 400 0.950 0 0}
    {7 -6 8 128 128 800 0.990 0 0}
    {3 -2 8 8 32 800 0.990 1 0}
    {7 0 16 128 128 800 0.990 0 0}
    {7 -1 16 128 128 800 0.990 0 0}
    {7 -2 16 8 32 800 0.990 2 0}
    {7 -3 16 128 128 800 0.990 0 0}
    {7 -4 16 128 128 800 0.990 0 0}
    {7 -5 16 128 128 800 0.990 0 0}
    {7 -6 16 128 128 800 0.990 0 0}
    {3 0 8 8 32 800 0.990 1 0}
    {7 0 32 256 256 800 0.999 0 0}
    {7 -1 32 8 32 800 0.999 2 0}
    {7 -2 32 256 256 800 0.999 0 0}
    {7 -3 32 256 256 800 0.999 0 0}
    {7 -4 32 256 256 800 0.999 0 0}
    {7 -5 32 256 256 800 0.999 0 0}
    {7 -6 32 256 256 800 0.999 0 0}
    {3 -1 8 8 32 800 0.999 1 0}
    {7 0 64 8 32 800 0.999 2 0}
    {7 -1 64 512 512 800 0.999 0 0}
    {7 -2 64 512 512 800 0.999 0 0}
    {7 -3 64 512 512 800 0.999 0 0}
    {7 -4 64 512 512 800 0.999 0 0}
    {7 -5 64 512 512 800 0.999 0 0}
    {7 -6 64 512 512 800 0.999 0 0}
  }
}

# ROUTE OF EVERY NET
# The route stage, the last repair and the ECO route every net from the
# global router's guides. The router keeps the rule checker of every worker
# in a batch of up to 1,024 until the batch ends, and each checker covers a
# 2 um border around its worker. On 7-gcell workers (3.78 um) a batch held
# most of the die four times over, 47 GB in all (record r37). The iterations
# that reroute every net therefore run on 14-gcell workers: one batch per
# quarter of the die, with half the overlap.
#
# Two such iterations, not the router's three. On pass C the third full
# reroute took 64 min to go from 8,410 to 5,348 violations, and the first
# iteration that rips up only around markers then took 31 min to reach 133
# (record r37). On pass D the second full reroute left 7,787 violations, and
# the third still held 7,091 half-way, after 30 min (record r39).
#
# An incremental route on a routed database (ripup mode 3) stopped with
# DRT-1231 on scan-enable pins of nets it had not touched, once it ripped
# them up around a marker, in three attempts on pass F's last repair
# (record r44). Every wire is therefore destroyed and every net routed again
# from its guides, as in the route stage, whose pin access covers every pin.
# LAST_ITERATION caps the iterations (empty: the whole table), and
# ::route_deadline, when set, stops the table (not the full reroutes) at the
# first step that would start after it.
proc destroy_signal_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  puts "route: the wires of $count nets are destroyed"
}

proc route_every_net {last_iteration args} {
  detailed_route -single_step_dr {*}$args
  set iterations [concat {
    {14 0 3 8 0 8 0.950 1 1}
    {14 -2 3 8 8 8 0.950 1 1}
  } [router_table]]
  if {$last_iteration eq ""} {
    set last_iteration [llength $iterations]
  }
  set index 0
  foreach step [lrange $iterations 0 [expr {$last_iteration - 1}]] {
    if {$index >= 2 && [info exists ::route_deadline] && [clock seconds] >= $::route_deadline} {
      puts "route: time limit reached, stopped with [drt::detailed_route_num_drvs] violations before step {$step}"
      break
    }
    drt::step_dr {*}$step
    puts "route: step {$step} leaves [drt::detailed_route_num_drvs] violations"
    incr index
    if {[drt::detailed_route_num_drvs] == 0} break
  }
  set ::route_violations_left [drt::detailed_route_num_drvs]
  drt::step_end
}
