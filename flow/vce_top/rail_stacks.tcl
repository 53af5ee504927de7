# ==============================================================================
# rail_stacks.tcl: the stacks from the rails to M7, finished
# ==============================================================================
#
# The grid step lays one stack of single cuts from each rail to each M7 strap
# that crosses it, on the routing tracks (pdn.tcl). Three steps follow here:
# the M6 landings are cut back to the minimum width, each stack's M5 pieces
# become one rectangle, and each stack below M6 is copied once to each side
# along its rail.

set block [ord::get_db_block]

# The grid builder pads each stack's M6 landing to 54 nm, a width that the
# kit spaces 72 nm from other M6 shapes, so that each landing closed three M6
# tracks. The landing is cut back to the 32 nm of its vias' M6 bars, on its
# own centre line (its V5 is the kit's VIA56, 32 nm high on M6).
set m6    [[ord::get_db_tech] findLayer M6]
set width [$m6 getWidth]
set cut   0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6 || [$box getDY] <= $width || [$box getDX] >= 2000} {
        continue
      }
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      set x0     [$box xMin]
      set x1     [$box xMax]
      set type   [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $m6 $x0 [expr {$middle - $width / 2}] $x1 [expr {$middle + $width / 2}] $type
      incr cut
    }
  }
}
puts "Rail stacks: $cut M6 landings cut back to [expr {double($width) / [$block getDbUnitsPerMicron]}] um"

# Where a stack's M4 and M6 tracks lie apart, the grid builder draws its M5
# as a narrow run and a wider pad that only abut, and the kit wants M5
# shapes to be plain rectangles (1,332 such shapes stopped detailed routing
# clean). The M5 pieces of each stack, which share their centre line, are
# merged into their bounding rectangle, which also covers the M5 ends of the
# stack's V4 and V5 cuts.
set m5 [[ord::get_db_tech] findLayer M5]
set merged 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set columns [dict create]
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box getDX] >= 200 || [$box getDY] >= 200} {
        continue
      }
      dict lappend columns [expr {[$box xMin] + [$box xMax]}] \
        [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] $box]
    }
    dict for {centre pieces} $columns {
      set runs {}
      set reach {}
      foreach piece [lsort -integer -index 0 $pieces] {
        if {$reach ne {} && [lindex $piece 0] <= $reach} {
          lset runs end [concat [lindex $runs end] [list $piece]]
          set reach [expr {max($reach, [lindex $piece 1])}]
        } else {
          lappend runs [list $piece]
          set reach [lindex $piece 1]
        }
      }
      foreach run $runs {
        if {[llength $run] < 2} {
          continue
        }
        set ymin  [tcl::mathfunc::min {*}[lmap piece $run {lindex $piece 0}]]
        set ymax  [tcl::mathfunc::max {*}[lmap piece $run {lindex $piece 1}]]
        set xmin  [tcl::mathfunc::min {*}[lmap piece $run {lindex $piece 2}]]
        set xmax  [tcl::mathfunc::max {*}[lmap piece $run {lindex $piece 3}]]
        set type  [[lindex $run 0 4] getWireShapeType]
        foreach piece $run {
          odb::dbSBox_destroy [lindex $piece 4]
        }
        odb::dbSBox_create $swire $m5 $xmin $ymin $xmax $ymax $type
        incr merged
      }
    }
  }
}
puts "Rail stacks: $merged M5 landings merged into rectangles"

# Each stack below M6 (its V2 to V5 cuts and their M3 to M5 landings) is
# copied once to each side along its rail, at a pitch of 0.144 um, four M3
# and three M5 tracks, so that the copies stay on the tracks and land on the
# same M6 bar, whose V6 array joins the strap. The pitch leaves 60 nm between
# the M4 landings on their shared track, over the kit's 40 nm end-to-end
# spacing, and 98 nm between the M5 landings.
set pitch [expr {int(round(0.144 * [$block getDbUnitsPerMicron]))}]
set stacks 0
set shapes 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    set parts {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set via_name [$via getName]
        if {$via_name eq "VIA23"} {
          incr stacks
        }
        if {$via_name in {VIA23 VIA34 VIA45 VIA56} || [string match via5_6_* $via_name]} {
          lassign [$box getViaXY] x y
          lappend parts [list via $via $x $y [$box getWireShapeType]]
        }
      } else {
        # The landings of the single cuts on M3 to M5; the rails, straps and
        # M6 bars are larger.
        set layer [$box getTechLayer]
        if {[$layer getName] in {M3 M4 M5} && [$box getDX] < 200 && [$box getDY] < 200} {
          lappend parts [list wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
        }
      }
    }
    foreach part $parts {
      foreach dx [list [expr {-$pitch}] $pitch] {
        if {[lindex $part 0] eq "via"} {
          lassign $part kind via x y type
          odb::dbSBox_create $swire $via [expr {$x + $dx}] $y $type
        } else {
          lassign $part kind layer x0 y0 x1 y1 type
          odb::dbSBox_create $swire $layer [expr {$x0 + $dx}] $y0 [expr {$x1 + $dx}] $y1 $type
        }
        incr shapes
      }
    }
  }
}
if {$stacks == 0} {
  error "rail stacks: no stack from the rails found"
}
puts [format "Rail stacks: %d stacks from the rails, %d shapes added beside them" $stacks $shapes]
