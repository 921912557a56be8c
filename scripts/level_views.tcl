# Views that a level takes from its hardened blocks

set level [lindex $argv 0]
source flow/lib/libraries.tcl
source [file join flow $level setup.tcl]

# Print each block's LEF and timing views
foreach block $hardened_blocks {
  set views [list $macro_lef($block)]
  foreach name [lsort [array names macro_corner_liberty $block,*]] {
    lappend views $macro_corner_liberty($name)
  }
  puts [join $views \n]
}
