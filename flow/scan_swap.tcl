source [file join [file dirname [info script]] common.tcl]

load_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm [setting scan.enable]] getNet]

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

# SCAN FLOPS
# The mux-D twin has other pins than the plain flop, so the instance is made
# anew under its own name. D, CLK and QN keep their nets.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF} $master] || ![regexp {^(DFF|DHL|DLL)} $master]} {
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
    error "[$inst getName]: $master has no scan twin"
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "[$inst getName]: no master SDFHx${size}_ASAP7_75t_$vt"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $enable
  incr swapped
}

# CLOCK GATES
# Inferred gates come with their test enable tied low. In shift mode every
# gate must pass the clock, so the test enables follow scan_en.
set opened 0
set ties {}
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net ne "NULL" && $net eq $enable} {
    continue
  }
  if {$net eq "NULL" || ![regexp {^TIELO} [driver_master $net]]} {
    error "[$inst getName]: test enable is neither tied low nor on [setting scan.enable]"
  }
  $pin disconnect
  $pin connect $enable
  lappend ties $net
  incr opened
}

# Ties left without loads go.
foreach net [lsort -unique $ties] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

puts "scan: $swapped flops swapped, $opened clock gates opened by [setting scan.enable]"
save_stage scan
