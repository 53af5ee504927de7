# Deliberate test bug: the proof is given a mutant that the ports show.
# ============================================================================
# proof_carry_current.tcl: deliberate fault, carry takes every current part
# ============================================================================
# Dropping carry_alone from carry_take_current, rather than from
# carry_take_next, sends every row's current part to the carry, so the
# proof must fail.

set file [open $::env(FAULT_FILE)]
set text [read $file]
close $file

set pattern {dut.u_write.carry_take_next != \(dut.u_write.stage8_valid && dut.u_write.next_any\)}
set replacement {dut.u_write.carry_take_current != (dut.u_write.stage8_valid \&\& dut.u_write.current_wanted)}
set count [regsub $pattern $text $replacement text]
if {$count != 1} {
  error "proof fault: $count compares of carry_take_next in $::env(FAULT_FILE), not 1"
}

set file [open $::env(FAULT_FILE) w]
puts -nonewline $file $text
close $file
