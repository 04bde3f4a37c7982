source [file join [file dirname [info script]] common.tcl]

load_stage spares
source $build/stitched/scan_chains.tcl

set block [ord::get_db_block]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    [$inst findITerm QN] connect $net
  }
  return $net
}

# STITCHING
set stitched 0
foreach index [lsort -integer [array names scan_chain]] {
  set net [port_net $block "[setting scan.ports_in]\[$index\]"]
  foreach name $scan_chain($index) {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^SDF} [[$inst getMaster] getName]]} {
      error "$name is no scan flop"
    }
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "$name is on two chains"
    }
    $si connect $net
    set net [output_net $inst]
    incr stitched
  }

  # The port leaves its tie cell for a buffer of its own at the port, which
  # the last flop of the chain drives. That flop can lie far from the port,
  # and its output can feed logic too.
  set bterm [$block findBTerm "[setting scan.ports_out]\[$index\]"]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [setting scan.port_buffer]] scan_out_port$index]
  set port_net [odb::dbNet_create $block [$bterm getName]]
  if {$port_net eq "NULL"} {
    error "a net named [$bterm getName] is left over"
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
}

# Every scan flop must be on a chain.
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "[$inst getName] is on no chain"
  }
}
puts "stitched $stitched scan flops into [array size scan_chain] chains"

save_stage stitched
