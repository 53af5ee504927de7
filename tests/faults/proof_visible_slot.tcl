# Deliberate test bug: the proof is given a mutant that the ports show.
# ============================================================================
# proof_visible_slot.tcl: deliberate fault, byte 14 also lands in slot 11
# ============================================================================
# With a prefix of 10 and byte 15 active, slot 11 is inside the tile's
# count, so the proof must fail.

set file [open $::env(FAULT_FILE)]
set text [read $file]
close $file

set count [regsub {\(\{prefix\[3:2\], 1'b1, prefix\[0\]\} == 4'd11\)} $text {({prefix[3:1], 1'b1} == 4'd11)} text]
if {$count != 1} {
  error "proof fault: $count mutated compares in $::env(FAULT_FILE), not 1"
}

set file [open $::env(FAULT_FILE) w]
puts -nonewline $file $text
close $file
