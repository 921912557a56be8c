# Views that a level takes from its macros

set level [lindex $argv 0]
set kind [lindex $argv 1]
source flow/lib/libraries.tcl
source [file join flow $level setup.tcl]

# Print the LEF of every macro, or each hardened block's LEF and timing views
if {$kind eq "lef"} {
  foreach macro $level_macros {
    puts $macro_lef($macro)
  }
  exit 0
}
foreach block $hardened_blocks {
  set views [list $macro_lef($block)]
  foreach name [lsort [array names macro_corner_liberty $block,*]] {
    lappend views $macro_corner_liberty($name)
  }
  puts [join $views \n]
}
