source flow/load.tcl
read_verilog build/zpe/synth/zpe.v
link_design zpe

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.270
set site_width 0.054

# OUTLINE
# The outline is frozen with the RTL (96396ab). It was derived then from the
# synthesized cells and macros at 46% utilization, 1.6:1 with the long side
# east-west. Its height and the margin are multiples of 2.16 um (eight rows,
# 45 M4 tracks), so that a macro flush with the top edge still has its M4
# pins on track.
set margin [expr {8 * $row_height}]
set core_width 330.426
set core_height 205.200
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, %.1f%% utilization" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Pins of every macro lie on its west edge on M4. Pairs stand back to back
# (R0 then MY), so each channel between pairs carries the pins of two
# macros and the hold buffers they need at the fast corner. Each band is
# centred between the west and east zones, which hold no macro.
set zone_depth 45.0
set channel 12.0
set core_left $margin
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set field_left [expr {$core_left + $zone_depth}]
set field_right [expr {$core_left + $core_width - $zone_depth}]

proc width_of {master} {
  global dbu
  return [expr {[[[ord::get_db] findMaster $master] getWidth] / double($dbu)}]
}

proc height_of {master} {
  global dbu
  return [expr {[[[ord::get_db] findMaster $master] getHeight] / double($dbu)}]
}

proc find_macro {token master} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "(^|\\.)${token}(\\.|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: expected one $master instance in $token, found [llength $found]"
  }
  return [lindex $found 0]
}

proc place {token master x y orientation} {
  global field_right
  set inst [find_macro $token $master]
  set right [expr {$x + [width_of $master]}]
  if {$right > $field_right + 1e-6} {
    error "floorplan: $token ends at x $right, inside the east zone"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  return $right
}

proc band_start {width} {
  global field_left field_right
  if {$width > $field_right - $field_left} {
    error "floorplan: a macro band of $width um does not fit between the zones"
  }
  return [expr {$field_left + floor(($field_right - $field_left - $width) / 2.0 / 0.054) * 0.054}]
}

# North band, leaf data
set leaf_width [width_of fakeram_256x64]
set x [band_start [expr {8 * $leaf_width + 3 * $channel}]]
set y [expr {$core_top - [height_of fakeram_256x64]}]
foreach pair {{0 1} {2 3} {4 5} {6 7}} {
  set x [place u_leaf_data_[lindex $pair 0].u_macro fakeram_256x64 $x $y R0]
  set x [place u_leaf_data_[lindex $pair 1].u_macro fakeram_256x64 $x $y MY]
  set x [expr {$x + $channel}]
}

# South band, west to east
set south_width [expr {[width_of fakeregfile_32x46] + 4 * [width_of fakeram_256x128] \
  + 2 * [width_of fakeram7_256x34] + [width_of fakeram7_256x32] + 4 * $channel}]
set x [band_start $south_width]
set regfile_height [height_of fakeregfile_32x46]
foreach part {0 1 2} {
  set right [place u_candidate.u_macro_$part fakeregfile_32x46 $x [expr {$core_bottom + $regfile_height * $part}] R0]
}
set x [expr {$right + $channel}]
set x [place u_summary_0.u_macro fakeram_256x128 $x $core_bottom R0]
set x [place u_summary_1.u_macro fakeram_256x128 $x $core_bottom MY]
set x [expr {$x + $channel}]
# Stacked macros stand one row apart, not abutted. The upper macro's lowest
# pin sits 48 nm above its edge on M4, inside the 72 nm wide-metal spacing
# to the lower macro's obstruction (three router markers, record r37).
proc stacked_above {master} {
  global core_bottom row_height
  return [expr {$core_bottom + ceil([height_of $master] / $row_height - 1e-9) * $row_height}]
}
set upper [stacked_above fakeram7_256x34]
place u_leaf_tag_0.u_macro fakeram7_256x34 $x $core_bottom R0
set x [place u_leaf_tag_1.u_macro fakeram7_256x34 $x $upper R0]
place u_leaf_tag_2.u_macro fakeram7_256x34 $x $core_bottom MY
set x [place u_leaf_tag_3.u_macro fakeram7_256x34 $x $upper MY]
set x [expr {$x + $channel}]
set pattern_left $x
set x [place u_pattern_data_0.u_macro fakeram_256x128 $x $core_bottom R0]
set x [place u_pattern_data_1.u_macro fakeram_256x128 $x $core_bottom MY]
set pattern_right $x
set pattern_top [expr {$core_bottom + [height_of fakeram_256x128]}]
set x [expr {$x + $channel}]
place u_pattern_tag_0.u_macro fakeram7_256x32 $x $core_bottom R0
place u_pattern_tag_1.u_macro fakeram7_256x32 $x [stacked_above fakeram7_256x32] R0

# Every macro must now be placed, inside the core, on the grid and clear
# of the others.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![$inst isPlaced]} {
    error "floorplan: macro [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: macros [$inst getName] and [$other getName] overlap"
    }
  }
  $inst setPlacementStatus FIRM
  lappend macros $inst
}
if {[llength $macros] != 21} {
  error "floorplan: found [llength $macros] macros, expected 21"
}

# ROWS AND TAPS
# The 2 um keep-out around every macro comes from the row cut.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 -halo_width_y 2.0

# LATE-CHANGE AREA
# The corridor strip above the pattern-data macros is held at half density,
# so that the logic of the late change can be placed beside the pattern.
set reserve_bottom [expr {round(($pattern_top + 2.0) * $dbu)}]
set blockage [odb::dbBlockage_create $block [expr {round($pattern_left * $dbu)}] $reserve_bottom \
  [expr {round($pattern_right * $dbu)}] [expr {$reserve_bottom + 20 * $dbu}]]
$blockage setMaxDensity 50.0

# PINS
suppress_message PPL 70
source flow/pins.tcl

write_db build/zpe/floorplan/zpe.odb
