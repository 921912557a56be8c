# Layout picture from a DEF

set root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(LEVEL)
set def $::env(IMAGE_DEF)
set image $::env(IMAGE_FILE)
source [file join $root flow lib libraries.tcl]
source [file join $root flow $level setup.tcl]

# Read the views and the layout
puts "reading $def"
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $level_macros {
  read_lef $macro_lef($macro)
}
read_def $def

# Hide the supply grid and tracks, and the routing unless it is asked for
set hidden {Nets/Power Nets/Ground Tracks/Pref Tracks/Non\ Pref}
if {![info exists ::env(IMAGE_ROUTES)] || !$::env(IMAGE_ROUTES)} {
  lappend hidden Nets/Signal Nets/Clock
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}

# Keep the picture small enough for the README
set width 640
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width {*}$options $image
puts "wrote $image ([file size $image] bytes)"
