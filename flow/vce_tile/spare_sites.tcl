# ==============================================================================
# spare_sites.tcl: vce_tile spare-cell island sites
# ==============================================================================

# Islands stand on a grid of SPARE_COLUMNS by SPARE_ROWS over the core, one
# at the middle of each cell of the grid, so that no point of the core is
# further than half a grid cell in x and in y from an island.
proc spare_sites {} {
  set core    [[ord::get_db_block] getCoreArea]
  set columns $::env(SPARE_COLUMNS)
  set rows    $::env(SPARE_ROWS)
  set width   [expr {[$core xMax] - [$core xMin]}]
  set height  [expr {[$core yMax] - [$core yMin]}]
  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend sites [list [expr {[$core xMin] + int(($column + 0.5) * $width / $columns)}] \
                          [expr {[$core yMin] + int(($row + 0.5) * $height / $rows)}]]
    }
  }
  return $sites
}
