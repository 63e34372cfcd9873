# expect: orientation
# stage: placed
# A west-column merge-buffer macro turned to R0, so its pins face the die edge.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}
