# Deliberate test bug: the write-stall hold lasts nine cycles too long.
# ============================================================================
# bench_hold_tail.tcl: deliberate fault, hold ends late after a stall
# ============================================================================

set file [open $::env(FAULT_FILE)]
set text [read $file]
close $file

# Edit, pattern, replacement
set edits {
  declaration
  {(\n  logic \[STAGE_BITS-1:0\]  stage_count_next;\n)}
  "\\1  logic \[3:0\]             hold_tail;\n"

  reset
  {(\n      up_hold             <= 1'b0;\n)}
  "\\1      hold_tail           <= '0;\n"

  request
  {\n      up_hold     <= \(wr_valid & ~wr_ready\) \| \(stage_count_next != '0\);\n}
  "\n      hold_tail   <= ((wr_valid \\& ~wr_ready) | (stage_count_next != '0)) ? 4'd9 : hold_tail - 4'(hold_tail != '0);\n      up_hold     <= (wr_valid \\& ~wr_ready) | (stage_count_next != '0) | (hold_tail != '0);\n"
}

foreach {name pattern replacement} $edits {
  set count [regsub $pattern $text $replacement text]
  if {$count != 1} {
    error "hold fault: $count matches for the $name edit in $::env(FAULT_FILE), not 1"
  }
}

set file [open $::env(FAULT_FILE) w]
puts -nonewline $file $text
close $file
