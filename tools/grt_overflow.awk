# ==============================================================================
# grt_overflow.awk: global-route overflow from a global-route stage's log
# ==============================================================================
#
# Prints the tracks over the adjusted capacity at the end of the first route
# (the Total line of the router's final congestion report) and after the
# stage's repairs (its last "exceed the adjusted capacity" message after the
# last incremental update; none means none over). Exits 1 without a final
# congestion report.
/Final congestion report/ { report = 1; next }
report && /^Total/ { first = $NF; report = 0 }
/-end_incremental/ { last = 0 }
/exceed the adjusted capacity by/ { for (i = 1; i <= NF; i++) if ($i == "by") last = $(i + 1) }
END {
  if (first == "") { print "global route: no final congestion report in the log"; exit 1 }
  printf "global route: %s tracks over at the end of the first route, %s after the repairs\n", first, (last == "" ? first : last)
}
