# Deliberate test bug: the proof loses the rule that chains spine rows.
# ============================================================================
# proof_spine_rule.tcl: deliberate fault, a row may start anywhere
# ============================================================================
# Without the rule that a compress row starts where the row before it
# ended, the carry of one row can meet a row that wraps, so the proof must
# fail. This shows that the rule is what the proof rests on.

set file [open $::env(FAULT_FILE)]
set text [read $file]
close $file

set count [regsub {start == known_finish\[6:0\] &&} $text {} text]
if {$count != 1} {
  error "proof fault: $count start rules in $::env(FAULT_FILE), not 1"
}

set file [open $::env(FAULT_FILE) w]
puts -nonewline $file $text
close $file
