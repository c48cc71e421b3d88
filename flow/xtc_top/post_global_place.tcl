source [file join [file dirname [info script]] .. common scan_stitch.tcl]

if {[info exists ::env(TOP_PORT_BUFFERS_IN_STRIPS)] && $::env(TOP_PORT_BUFFERS_IN_STRIPS)} {
  source [file join [file dirname [info script]] port_strips.tcl]
}
