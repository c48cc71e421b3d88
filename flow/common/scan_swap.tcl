# Every flop becomes the kit's scan flop of the same drive, with its scan
# enable on scan_en. The scan inputs stay open until the chains are stitched
# after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net scan_en"
}

# The masters differ in their pins, so each flop is built anew under its
# own name, with D, CLK and QN on the nets of the old one.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "scan swap: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
  }
  set inst_name [$inst getName]
  set nets [lmap pin {D CLK QN} {[$inst findITerm $pin] getNet}]
  $inst rename "${inst_name}_unscanned"
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  foreach pin {D CLK QN} net $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

# nothing may be left without scan
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name]} {
    error "scan swap: [$inst getName] is a $name without a scan twin"
  }
}
puts "scan swap: $swapped flops"
