# expect: components mattoon_slice
# The COMPONENTS section is cut out of the DEF.
foreach path [dict keys $texts] {
  set text [dict get $texts $path]
  set start [string first "\nCOMPONENTS " $text]
  set end [string first "\nEND COMPONENTS" $text]
  dict set texts $path [string replace $text $start [expr {$end + [string length "\nEND COMPONENTS"]}]]
}
