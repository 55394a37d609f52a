# ======================================================================
# operators_built.awk
# Operators that gatesyn built whole, as a plain table
# ======================================================================

# Reads report_estimate's output. Each line of its operator list holds the planned area, the input and
# output times, then "N bits, STRUCTURE, FORM"; the form is the last item after a comma.
BEGIN {
  OFS = "\t"
  print "area_um2", "input_ns", "output_ns", "bits", "structure", "form"
}

/^Module / { report = 1 }

/^Operators that were built whole/ { inside = 1; next }

inside && /^ *$/ { inside = 0; next }

inside {
  if (!match($0, /^ +[0-9.]+ +[-0-9.]+ +[-0-9.]+ +[0-9]+ bits, .*, [^,]+$/)) {
    print "operators built: unparsed line " FNR " of " FILENAME ": " $0 > "/dev/stderr"
    failed = 1
    exit 1
  }
  area = $1; input = $2; output = $3
  text = $0
  sub(/^ +[^ ]+ +[^ ]+ +[^ ]+ +/, "", text)
  bits = text; sub(/ bits, .*/, "", bits)
  structure = text; sub(/^[0-9]+ bits, /, "", structure); sub(/, [^,]+$/, "", structure)
  form = text; sub(/.*, /, "", form)
  print area, input, output, bits, structure, form
  count++
}

END {
  if (failed) exit 1
  if (!report) {
    print "operators built: " FILENAME " is no estimate report" > "/dev/stderr"
    exit 1
  }
}
