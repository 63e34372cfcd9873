# expect: utilization
# stage: floorplan
# A core sized as if one merge-buffer macro were missing: the area left over
# drops the utilization below its target.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    odb::dbInst_destroy $inst
    break
  }
}
