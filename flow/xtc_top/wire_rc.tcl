# The top's long wires cross the tiles on M6 and M7, the only layers free
# there, so the estimates of signal wires take those layers' values.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -signal -layers {M6 M7}
