# ==============================================================================
# bumps.tcl: vce_top bump list, read from the built power grid
# ==============================================================================

# ------------------------------------------------------------------------------
# Bump array
# ------------------------------------------------------------------------------
# Bumps alternate VDD and VSS on a square array. Each is recorded at one
# point, on the centre line of the M9 strap of its own net nearest the bump's
# centre, where the drop analysis feeds the grid. The straps are read back from the grid as built, since the
# builder decides which net of each pair comes first.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set pitch  $::env(BUMP_PITCH)
set width  [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

set centres {VDD {} VSS {}}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend centres $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  if {[llength [dict get $centres $name]] == 0} {
    error "bump array: no M9 strap of $name"
  }
}

proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

set bumps [open $::env(REPORTS_DIR)/bumps.tsv w]
puts $bumps "net\tlayer\tx_um\ty_um"
for {set column 0} {($column + 0.5) * $pitch < $width} {incr column} {
  for {set row 0} {($row + 0.5) * $pitch < $height} {incr row} {
    set x [expr {($column + 0.5) * $pitch}]
    set y [expr {($row + 0.5) * $pitch}]
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set strap [nearest [lsort -unique [dict get $centres $net]] $x]
    if {abs($strap - $x) > 3.2} {
      error "bump array: $net bump at ($x, $y) has no strap of its net within 3.2 um"
    }
    puts $bumps [format "%s\tM9\t%.3f\t%.3f" $net $strap $y]
  }
}
close $bumps
