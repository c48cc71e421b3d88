# gatesyn tools/synth.tcl TOP SDC OUT_DIR [BLOCK_LIB ..]
# Each hardened block is a black box timed by its slow Liberty view. The
# sources are RTL_FILES, else every file in rtl/, and the first flavour of
# ASAP7_USE_VT gives the flops and tie cells.
set top [lindex $argv 0]
set sdc [lindex $argv 1]
set out [lindex $argv 2]
set block_libs [lrange $argv 3 end]
file mkdir $out

set_thread_count $::env(NUM_CORES)

# slow corner libraries
set platform $::env(FLOW_HOME)/platforms/asap7
set flavours $::env(ASAP7_USE_VT)
foreach flavour $flavours {
  set tag [string map {VT {}} $flavour]
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_SS_nldm_220123.lib
  foreach group {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group${tag}VT_SS_nldm_$date.lib.gz
  }
}
set boxes {}
foreach lib $block_libs {
  read_liberty $lib
  set channel [open $lib]
  set text [read $channel]
  close $channel
  if {![regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> module]} {
    error "no cell in $lib"
  }
  lappend boxes -blackbox $module
}

# DFFHQx4 has no scan twin, and the scan swap after the floorplan expects
# DFFHQN flops. Clock gates come only from the RTL wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG*}
set primary [string map {VT {}} [lindex $flavours 0]]
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$primary H] -low [list TIELOx1_ASAP7_75t_$primary L] -per_port

# wires
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  set tag [string map {VT {}} $flavour]
  read_lef -library $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# design
if {[info exists ::env(RTL_FILES)]} {
  set sources $::env(RTL_FILES)
} else {
  set sources [lsort [glob rtl/*.sv]]
}
read_rtl -top $top {*}$boxes $sources

# Registers keep their names and are neither merged nor dropped as constants,
# so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out/stages

# reports and netlist
report_results
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
