# ==============================================================================
# grt_overflow.awk: global-route overflow from a global-route stage's log
# ==============================================================================
#
# Prints the tracks over the adjusted capacity at the end of the first route
# (the Total line of the router's final congestion report) and at the end of
# the stage: the final report of a later full route, or after an incremental
# update its last "exceed the adjusted capacity" message, none meaning none
# over. Exits 1 without a final congestion report.
/Final congestion report/ { report = 1; routes++; next }
report && /^Total/ { if (routes == 1) first = $NF; last = $NF; report = 0 }
/-end_incremental/ { last = 0 }
/exceed the adjusted capacity by/ { for (i = 1; i <= NF; i++) if ($i == "by") last = $(i + 1) }
END {
  if (first == "") { print "global route: no final congestion report in the log"; exit 1 }
  printf "global route: %s tracks over at the end of the first route, %s at the end of the stage\n", first, last
}
