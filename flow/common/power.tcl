# the router's power settings, where the tools give them
if {[info exists ::env(ROUTER_POWER_TCL)] && $::env(ROUTER_POWER_TCL) ne ""} {
  source $::env(ROUTER_POWER_TCL)
}
