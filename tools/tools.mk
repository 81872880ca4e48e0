# Tool commands for each step of the build

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Synthesis: one Tcl script, settings from the environment
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# Place and route: one flow script of OpenROAD commands per stage
PNR = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# Open tools: the timer for library checks, OpenROAD for checks on DEF
STA = sta -no_init -no_splash -exit
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: tool-versions
tool-versions:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do $$tool --version; done

# Equivalence of a netlist with the RTL
EQUIV = tclsh tools/equiv.tcl
