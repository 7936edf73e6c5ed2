# Quick look at a finished database's timing in functional mode, with the
# finishing stage's SPEF (record r41), for a figure before sign-off's own
# timing run ends. Not a sign-off figure: sign-off extracts and times on its
# own. Run from a clone whose build/zpe/final holds the database:
#   openroad -no_init -exit -threads 4 runs/r41_quick_timing.tcl
set corners {slow fast}
source flow/load.tcl
read_db build/zpe/final/zpe.odb
set ::clock_tree_built 1
source flow/constraints.tcl
# Functional mode holds scan_en and test_mode at 0, as the functional SDC.
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach {corner name} {slow slow fast fast} {
  set spef build/zpe/final/zpe_$name.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
puts "quick timing: setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
  TNS [format %.2f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns,\
  hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
