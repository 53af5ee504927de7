# ============================================================================
# reset_bvalid.tcl: deliberate fault, write response valid not reset
# ============================================================================

set file [open $::env(FAULT_FILE)]
set text [read $file]
close $file

set count [regsub -line {^\s*s_axil_bvalid\s*<=\s*1'b0;\n} $text "" text]
if {$count != 1} {
  error "reset fault: $count reset assignments of s_axil_bvalid in $::env(FAULT_FILE), not 1"
}

set file [open $::env(FAULT_FILE) w]
puts -nonewline $file $text
close $file
puts "Planted fault: s_axil_bvalid keeps its value through the csr reset"
