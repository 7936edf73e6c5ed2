# TIE CELLS
# Synthesis leaves one tie cell of each polarity for the whole block, and
# their nets reach over a hundred pins across the core (6.9 ns of slew at
# the far end). Each load gets a tie cell of its own beside it. Placement
# has moved the ties to LVT, and the repair finds only instances of the
# Liberty cell it is given, so both thresholds are named. The tree stage
# repairs them, and the last-repair stage again, for a database whose tree
# was built before both thresholds were named. A tie cell that still drives
# more than one pin stops the stage.
proc repair_ties {stage} {
  foreach port {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
    repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$port] 0]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 2} {
        error "$stage: tie cell [$inst getName] still drives more than one pin"
      }
    }
  }
}
