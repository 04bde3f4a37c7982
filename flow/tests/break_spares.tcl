read_db $::env(SPARE_GOOD_DB)
set block [ord::get_db_block]
set out $::env(SPARE_BAD_DIR)

proc save_case {name} {
  file mkdir $::out/$name
  write_db $::out/$name/spares.odb
}

# The first grid cluster's NAND2 moved 5 um east, out of its cluster
set inst [$block findInst $::env(SPARE_MOVED)]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [ord::microns_to_dbu 5.0]}] $y
$inst setPlacementStatus FIRM
save_case moved
$inst setPlacementStatus PLACED
$inst setLocation $x $y
$inst setPlacementStatus FIRM

# An island cluster's NOR2 taken out
set inst [$block findInst $::env(SPARE_REMOVED)]
$inst setDoNotTouch 0
odb::dbInst_destroy $inst
save_case removed
