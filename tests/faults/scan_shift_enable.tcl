# ============================================================================
# scan_shift_enable.tcl: deliberate fault, one scan enable tied low
# ============================================================================

set file [open $::env(FAULT_IN)]
set text [read $file]
close $file

# The scan flop halfway through the netlist takes its data input while
# shifting, so the chain that holds it breaks there.
set flops [regexp -all -inline -indices {\n\s*SDFH\w+\s+(\S+)\s*\([^;]*\);} $text]
if {[llength $flops] == 0} {
  error "scan shift fault: no scan flop in $::env(FAULT_IN)"
}
set pick  [expr {([llength $flops] / 2) / 2 * 2}]
lassign [lindex $flops $pick] first last
lassign [lindex $flops [expr {$pick + 1}]] name_first name_last
set name  [string range $text $name_first $name_last]
set cell  [string range $text $first $last]
if {[regsub {\.SE\([^)]*\)} $cell {.SE(1'b0)} cell] != 1} {
  error "scan shift fault: $name has no scan enable pin"
}
set text [string replace $text $first $last $cell]

set file [open $::env(FAULT_OUT) w]
puts -nonewline $file $text
close $file
puts "Planted fault: scan enable of $name tied low"
