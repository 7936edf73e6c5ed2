# Analysis for record r43, not a flow stage: the clock arrival at every clk
# register pin of a tree-stage database at SS, by the placement estimate
# with the clock wire RC that the tree stage uses (set_wire_rc -clock
# -layer M5) or another one, written as "pin<TAB>arrival in ns". Compared
# with sign-off's routed arrivals by runs/r43_drift_compare.py. Run from
# the project's root:
#   DRIFT_DB=.../cts/zpe.odb DRIFT_OUT=tree.tsv [CLOCK_WIRE='-layer M6'] \
#     openroad -no_init -exit -threads 2 runs/r43_tree_estimate_drift.tcl
set corners {slow}
source flow/load.tcl
read_db $::env(DRIFT_DB)
set ::clock_tree_built 1
source flow/constraints.tcl
source flow/rc.tcl
if {[info exists ::env(CLOCK_WIRE)]} {
  set_wire_rc -clock {*}$::env(CLOCK_WIRE)
} else {
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set pins [all_registers -clock_pins -clock clk]
set written 0
set out [open $::env(DRIFT_OUT) w]
foreach pin $pins {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} continue
  puts $out "[get_full_name $pin]\t[format %.6f [expr {[$path arrival] * 1e9}]]"
  incr written
}
close $out
if {$written == 0} {
  error "drift: no clock arrival written for [llength $pins] clk register pins"
}
puts "drift: $written of [llength $pins] clk register pins written to $::env(DRIFT_OUT)"
