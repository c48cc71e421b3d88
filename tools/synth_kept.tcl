# gatesyn tools/synth_kept.tcl TOP SDC OUT_DIR [BLOCK_LIB ..]
# The synthesis of synth.tcl, with the modules named in KEEP_HIERARCHY kept
# as modules with their ports and names. The release 1.1 ECO finds the nets
# at the border of the AHB-Lite slave in the routed netlist so.
rename read_rtl read_rtl_flat
proc read_rtl {args} {
  read_rtl_flat {*}$args
  set_keep_hierarchy -ports {*}$::env(KEEP_HIERARCHY)
}
source [file join [file dirname [info script]] synth.tcl]
