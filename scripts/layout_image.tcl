# Layout picture from a DEF

set root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(LEVEL)
set def $::env(IMAGE_DEF)
set image $::env(IMAGE_FILE)
source [file join $root flow lib libraries.tcl]

# Read the views and the layout
puts "reading $def"
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $level_macros($level) {
  read_lef $macro_lef($macro)
}
read_def $def

# Hide the supply grid and routing
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Tracks/Pref Tracks/Non\ Pref} {
  lappend options -display_option [list $control false]
}

# Keep the picture small enough for the README
set width 640
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width {*}$options $image
puts "wrote $image ([file size $image] bytes)"
