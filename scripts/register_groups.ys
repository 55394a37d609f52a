# ======================================================================
# register_groups.ys
# Flop cells of the RTL after enable extraction, for register_groups.py
# ======================================================================

# No opt_merge on the flops: two RTL registers with the same inputs stay two groups

proc
opt_expr
opt_clean
write_json proc.json

# Unpacked arrays become flops, one cell a word
memory_collect
memory_map
opt_expr
opt_clean
tee -q -o pre.stat stat
write_json pre.json

# Feedback multiplexers become enables, synchronous clears resets
opt_expr
opt_muxtree
opt_reduce
opt_dff
opt_clean
opt_expr
opt_dff
opt_clean
opt_expr
opt_dff
opt_clean
tee -q -o coarse.stat stat
write_json coarse.json

# For the record: the flops that opt_merge would share (same inputs)
design -save coarse
opt_merge
opt_clean
write_json merged.json
design -load coarse

# A copy at gate level with functionally equal nets merged (SAT sweeping),
# which tells which of the cells that opt_dff sliced share one enable
# (equal outputs of ABC stay separate nets until opt_merge)
techmap
opt_expr
opt_merge
opt_clean
abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX -script +strash;fraig;map
opt_merge
opt_clean
write_json fine.json
