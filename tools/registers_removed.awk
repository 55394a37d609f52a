# ======================================================================
# registers_removed.awk
# Register bits that gatesyn would drop, as a plain table
# ======================================================================

# Reads the list that synthesize -removed writes (source, class, why; class kept = stays) and names each
# finding in the project's terms. A pair of class and reason that is not known here fails.
BEGIN {
  FS = "\t"; OFS = "\t"
  kind["kept\t-"]                          = "kept\t-"
  kind["spare\ttwin"]                      = "duplicate\tequals another bit"
  kind["plain\tconstant"]                  = "constant\tconstant by wiring and constants"
  kind["fixed\tconstant from any state"]   = "constant\tconstant from any state"
  kind["plain\tunread"]                    = "unread\tnothing reads it"
  kind["dead\tread to no effect"]          = "unread\tread to no effect on an output"
  print "register_bit", "kind", "reason"
}

/^#/ { next }

{
  if (NF != 3 || !(($2 "\t" $3) in kind)) {
    print "registers removed: unparsed or unknown line " FNR " of " FILENAME ": " $0 > "/dev/stderr"
    failed = 1
    exit 1
  }
  source = $1
  sub(/\//, ".", source)
  print source, kind[$2 "\t" $3]
  count++
}

END {
  if (failed) exit 1
  if (!count) {
    print "registers removed: no register in " FILENAME > "/dev/stderr"
    exit 1
  }
}
