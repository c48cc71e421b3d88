# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_KEPT_SCRIPT := tools/synth_kept.tcl
SYNTH_REF := gatesyn ref

# place and route, also the OpenROAD executable of the stock flow
ROUTER := laypnr
export OPENROAD_EXE := $(shell command -v laypnr)

# equivalence
EQUIV := tools/equivalence.sh
