# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_REF := gatesyn ref

# place and route, also the OpenROAD executable of the stock flow
ROUTER := laypnr
export OPENROAD_EXE := $(shell command -v laypnr)

# power pricing in the router's steps, and its estimate on a test's ports
export ROUTER_POWER_TCL := $(abspath tools/power.tcl)
POWER_ESTIMATE_SCRIPT := tools/power_estimate.tcl

# equivalence
EQUIV := tools/equivalence.sh
