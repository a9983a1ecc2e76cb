# Tools of the flow

SYNTHESIS := gatesyn
PLACE_ROUTE := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Run the synthesis script
SYNTH_RUN = $(SYNTHESIS) tools/synth.tcl

# Run a layout stage script
PNR_RUN = $(PLACE_ROUTE) -exit

# Steps that use the router's own commands
PNR_HOOKS := tools/hooks

# Rules of the equivalence check, included at the end of the flow
EQUIVALENCE_RULES := tools/equivalence.mk
