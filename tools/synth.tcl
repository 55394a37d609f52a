# ----------------------------------------------------------------------
# synth.tcl
# Synthesis of the block with gatesyn
# ----------------------------------------------------------------------

# Settings come from the make files through the environment
set top       $::env(DESIGN_TOP)
set out_dir   $::env(FLOW_DIR)
set netlist   $::env(SYNTH_NETLIST)
set words     $::env(SYNTH_WORD_NETLIST)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# Standard cells first, since the first Liberty sets the units; macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Flops stay plain single-drive cells with a clear, so that each one swaps to the scan flop of the same
# pins after the floorplan. Clock gates come only from the wrapper that instantiates them.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# Registers keep their names, values and polarity, so that the sign-off's register-by-register check
# and the equivalence check pair them with the RTL. The area analysis asks instead for the registers that
# gatesyn would drop by its default policy, listed in removed.txt
set removed_list {}
if {[info exists ::env(SYNTH_FREE_REGISTERS)] && $::env(SYNTH_FREE_REGISTERS)} {
  set removed_list [list -removed $out_dir/removed.txt]
} else {
  set_register_policy keep
  set_keep_registers
}
set_design_rules -same_polarity

# Units stay modules so that every cell carries its unit's name into the layout, which places by unit
set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)

read_rtl -top $top {*}$::env(RTL_INCLUDES) {*}$::env(RTL_FILES)
foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir $::env(SIGNOFF_DIR) $sdc
}

# ----------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------

# The word-level netlist keeps the RTL's operators with the netlist's flip-flop names, so that the
# equivalence job can pair every register; it leaves the netlist as it is
synthesize {*}$removed_list -stages $out_dir/synth_stages -words $words
report_results                > $out_dir/synth_results.rpt
report_estimate               > $out_dir/synth_estimate.rpt
report_cell_usage -flat       > $out_dir/synth_cells.rpt
report_checks -path_count 20  > $out_dir/synth_paths.rpt
write_netlist -flat -paths $netlist
