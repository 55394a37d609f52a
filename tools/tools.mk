# ----------------------------------------------------------------------
# tools.mk
# Tool commands and their own options
# ----------------------------------------------------------------------

THREADS        ?= 6

# Synthesis
SYNTH_TOOL     ?= gatesyn
SYNTH_SCRIPT   ?= tools/synth.tcl
SYNTH_DONT_USE ?= sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 \
                  sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*
SYNTH_RUN       = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Layout: OpenROAD's command line
LAYOUT_TOOL    ?= laypnr
LAYOUT_RUN      = $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS)

# Pictures and DEF reading need the open OpenROAD, which draws
PICTURE_TOOL   ?= openroad
PICTURE_RUN     = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_init -threads $(THREADS)

# The hand-off's parasitics come from the open OpenROAD's extraction, as the sign-off's do; laypnr's
# extract_parasitics gave 5 % more capacitance on the same DEF
EXTRACT_TOOL   ?= openroad
EXTRACT_RUN     = $(EXTRACT_TOOL) -exit -no_init -threads $(THREADS)

# The hand-off's constraints are written in the open OpenROAD, in which the sign-off times each corner:
# its at_mean_arrival names the sign-off's reference register for each clock, where the layout tool's,
# built from its own arrival reports, names another up to 20 ps away from it at the fast corner
CONSTRAINTS_TOOL ?= openroad
CONSTRAINTS_RUN   = $(CONSTRAINTS_TOOL) -exit -no_init -threads $(THREADS)

# The hand-off's netlist, parasitics and constraints are timed in OpenSTA, the timer that the sign-off
# runs: laypnr reads a memory's output slew without its library's slew thresholds and derate (30 to
# 70 %, 0.5), a third more than OpenSTA (run V8)
TIMER_TOOL     ?= sta
TIMER_RUN       = $(TIMER_TOOL) -exit -no_init -threads $(THREADS)

# Equivalence
EQUIV_SCRIPT   ?= tools/equivalence.sh
EQUIV_RUN       = THREADS=$(THREADS) SYNTH_TOOL=$(SYNTH_TOOL) bash $(EQUIV_SCRIPT)

# Four-state simulation
SIM_TOOL       ?= poppy
FOURSTATE_RUN   = $(SIM_TOOL) sim -nospecify --seed 1 --threads 1 --build-threads 3

# Gate-level runs of the top-level testbench: four states from unknown flops, or two states from a seed
GATESIM_RUN     = $(SIM_TOOL) sim -nospecify --timescale 1ns/1ps --threads 1 --build-threads 3 --top dewarp_tb
GATESIM_RANDOM  = --two-state-module $(DESIGN_TOP) --two-state=random:

# Area analysis: operators mapped alone, and plain tables of synthesis's own findings
OPERATOR_AREA_FILES = tools/operator_area.sh tools/operator_area.tcl
OPERATOR_AREA_RUN   = SYNTH_TOOL=$(SYNTH_TOOL) bash tools/operator_area.sh
SYNTH_BUILT_FILES   = tools/operators_built.awk
SYNTH_BUILT_TABLE   = awk -f tools/operators_built.awk
SYNTH_REMOVED_FILES = tools/registers_removed.awk
SYNTH_REMOVED_TABLE = awk -f tools/registers_removed.awk

# Register proofs: each unit against release 3.0's from reset
PROOF_SCRIPT   ?= tools/register_proofs.sh
PROOF_RUN       = THREADS=$(THREADS) SYNTH_TOOL=$(SYNTH_TOOL) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" bash $(PROOF_SCRIPT)
