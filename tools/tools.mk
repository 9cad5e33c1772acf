# -----------------------------------------------------------------------------
# tools.mk  Commands of synthesis, layout, simulation and equivalence
# -----------------------------------------------------------------------------

SYNTHESIS   = gatesyn tools/synth.tcl
LAYOUT      = laypnr -exit
SIMULATOR   = poppy sim
EQUIVALENCE = tools/eqcheck.sh

TOOL_SOURCES = tools/synth.tcl tools/eqcheck.sh

# Summary line of a synthesis log, printed after each run
SYNTH_SUMMARY = grep -h "FLOW-040"

tool-versions:
	@gatesyn --version
	@laypnr --version
	@poppy --version
	@eqcheck --version
