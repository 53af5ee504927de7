# ============================================================================
# flat_slow_spine.tcl: deliberate fault, slow spine bit into tile 0
# ============================================================================

set file [open $::env(FAULT_IN)]
set text [read $file]
close $file

# The spine_valid input of u_tile_0 is taken from the end of twelve delay
# cells in the top.
if {![regexp -indices {\n\s*vce_tile\s+u_tile_0\s*\([^;]*\);} $text block]} {
  error "flat timing fault: no u_tile_0 in $::env(FAULT_IN)"
}
lassign $block first last
set instance [string range $text $first $last]
if {![regexp {\.spine_valid\(([^)]+)\)} $instance -> source]} {
  error "flat timing fault: u_tile_0 has no spine_valid connection"
}
regsub {\.spine_valid\([^)]+\)} $instance {.spine_valid(planted_spine_11)} instance
set text [string replace $text $first $last $instance]

set cells ""
set net $source
for {set stage 0} {$stage < 12} {incr stage} {
  append cells " wire planted_spine_$stage;\n"
  append cells " HB4xp67_ASAP7_75t_L planted_spine_delay_$stage (.A($net),\n    .Y(planted_spine_$stage));\n"
  set net planted_spine_$stage
}
if {[regsub {\nendmodule\s*$} $text "\n$cells\nendmodule\n" text] != 1} {
  error "flat timing fault: no end of module in $::env(FAULT_IN)"
}

set file [open $::env(FAULT_OUT) w]
puts -nonewline $file $text
close $file
puts "Planted fault: spine_valid of u_tile_0 behind 12 delay cells from $source"
