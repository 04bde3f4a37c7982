read_db $::env(TRUNK_GOOD_DB)
set block [ord::get_db_block]
set out $::env(TRUNK_BAD_DIR)

proc save_case {name} {
  file mkdir $::out/$name/placed
  write_db $::out/$name/placed/prc_top.odb
}

# The trunk's cells are FIRM and they and their nets dont_touch, which the
# database holds against every change here, so each hold is lifted for the
# change and put back.
proc with_touch {inst body} {
  set name [$inst getName]
  set nets [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? [continue] : [$iterm getNet]} }]
  foreach object [concat [list $inst] $nets] {
    $object setDoNotTouch 0
  }
  uplevel 1 $body
  foreach net $nets {
    $net setDoNotTouch 1
  }
  set inst [$::block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}

# EIGHTH NODE 1 MOVED 5 UM EAST
set inst [$block findInst clk_trunk_eighth_1]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [ord::microns_to_dbu 5.0]}] $y
$inst setPlacementStatus FIRM
save_case moved
$inst setPlacementStatus PLACED
$inst setLocation $x $y
$inst setPlacementStatus FIRM

# HALF NODE 0 ON ANOTHER BUFFER
set inst [$block findInst clk_trunk_half_0]
set master [$inst getMaster]
with_touch $inst {
  $inst swapMaster [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
}
save_case resized
with_touch $inst {
  $inst swapMaster $master
}

# TAP 5 WITHOUT ITS SECOND BUFFER
set inst [$block findInst clk_tap_root_5]
with_touch $inst {
  odb::dbInst_destroy $inst
}
save_case removed
