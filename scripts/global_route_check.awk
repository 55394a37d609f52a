# ----------------------------------------------------------------------
# global_route_check.awk
# Overflow after the last global route of a stage log
# ----------------------------------------------------------------------

/GRT-0096/ {
  table = 1
  over = 0
  total = ""
}

/GRT-9010/ {
  over = 1
}

table && /^Total/ {
  total = $0
  table = 0
}

END {
  if (total == "") {
    print "global route: no congestion table"
    exit 1
  }
  count = split(total, field, " ")
  if (over || field[count] != 0 || field[count - 2] != 0 || field[count - 4] != 0) {
    print "global route: overflow after the last route: " total
    exit 1
  }
  print "global route: no overflow after the last route"
}
