# Stitches the scan flops by location after the first global placement.
# SCAN_CHAINS pairs each clock with its number of chains, in the order of the
# scan ports from scan_in[SCAN_FIRST_CHAIN] on.
set block [ord::get_db_block]
set max_length 250
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]

# The clock of a flop is the port that its clock pin leads back to, through
# buffers, inverters and clock gates.
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan stitch: clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
}

proc location {inst} {
  [$inst getBBox] xMin
}

proc height {inst} {
  [$inst getBBox] yMin
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend flops [clock_root [[$inst findITerm CLK] getNet]] $inst
}

set chain $first_chain
foreach {clock count} $::env(SCAN_CHAINS) {
  if {![dict exists $flops $clock]} {
    error "scan stitch: no flop on clock $clock"
  }
  set members [dict get $flops $clock]
  dict unset flops $clock
  if {[llength $members] > $count * $max_length} {
    error "scan stitch: [llength $members] flops on $clock need more than $count chains"
  }

  # this clock's ports, from west to east
  set ports {}
  for {set index 0} {$index < $count} {incr index} {
    set number [expr {$chain + $index}]
    set scan_in [$block findBTerm "scan_in\[$number\]"]
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan stitch: no port scan_in or scan_out \[$number\]"
    }
    lappend ports [list [[$scan_in getBBox] xMin] $scan_in $scan_out $number]
  }
  set ports [lsort -integer -index 0 $ports]

  # Strips of equal size from west to east, one a chain. Each chain runs
  # north along the west half of its strip and back south along the east
  # half, so both of its ends lie near the south edge and its ports.
  set members [lsort -command {apply {{a b} {expr {[location $a] - [location $b]}}}} $members]
  set total [llength $members]
  for {set index 0} {$index < $count} {incr index} {
    set strip [lrange $members [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set north [lsort -command {apply {{a b} {expr {[height $a] - [height $b]}}}} [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -command {apply {{a b} {expr {[height $b] - [height $a]}}}} [lrange $strip $half end]]
    set order [concat $north $south]

    # A synchronizer's first stage must not drive scan_out, so it moves to the head.
    if {[string match $::env(SCAN_NOT_LAST) [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    if {[string match $::env(SCAN_NOT_LAST) [[lindex $order end] getName]]} {
      error "scan stitch: chain ends on two synchronizer stages"
    }

    # wire the chain
    lassign [lindex $ports $index] x scan_in scan_out number
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$scan_in getName]]
      $scan_in connect $previous
    }
    foreach inst $order {
      set serial [$inst findITerm SI]
      $serial disconnect
      $serial connect $previous
      set previous [net_of [$inst findITerm QN]]
    }

    # The port is tied off in the RTL. The chain's last flop also feeds logic,
    # so it reaches the port through a buffer of its own, placed by the port.
    set tied [$scan_out getNet]
    $scan_out disconnect
    set flavour [lindex [split [[[lindex $order end] getMaster] getName] _] end]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour] scan_out_buffer_$number]
    [$buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block scan_out_port_$number]
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    set pin [$scan_out getBBox]
    set core [$block getCoreArea]
    set master [$buffer getMaster]
    $buffer setLocation \
      [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}] \
      [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setPlacementStatus PLACED
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tied getITerms]] == 1} {
          odb::dbInst_destroy $tie
        }
      }
      if {[llength [$tied getITerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    puts "scan chain [$scan_in getName]: clock $clock, [llength $order] flops"
  }
  incr chain $count
}

if {[dict size $flops]} {
  error "scan stitch: no chains for clocks [dict keys $flops]"
}
global_connect
