# ------------------------------------------------------------------
# tools.mk
# Tool commands for synthesis, layout and equivalence
# ------------------------------------------------------------------

THREADS ?= 8

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT     = laypnr -exit -no_init -no_splash -threads $(THREADS)

# Tool settings that every layout stage sources after its design
LAYOUT_HOOKS = tools/layout_hooks.tcl
export LAYOUT_HOOKS

include tools/handoff_tools.mk
include tools/units.mk
include tools/mutant_equiv.mk
