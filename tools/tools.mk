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

# The model check times the flat block with the timer that writes the
# models. laypnr counts two inputs of a cell on one net as switching
# together and OpenSTA does not, which put 5.8 to 10.4 ps between them on
# the hold of res_ready (tools/README.rst).
MODEL_TIMER = $(PNR_TOOL) -no_init -no_splash -exit
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: tool-versions
tool-versions:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do $$tool --version; done

# Equivalence of a netlist with the RTL
EQUIV = tclsh tools/equiv.tcl
