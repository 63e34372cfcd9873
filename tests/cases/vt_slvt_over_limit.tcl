# expect: slvt mattoon_slice
# Every LVT cell of the slice is renamed to its SLVT twin, which puts the SLVT
# share near 36 %.
foreach path [dict keys $texts] {
  dict set texts $path [string map {_ASAP7_75t_L\  _ASAP7_75t_SL\ } [dict get $texts $path]]
}
