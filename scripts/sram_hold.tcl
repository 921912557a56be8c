# Hold at the SRAM input pins

source [file join [file dirname [info script]] .. flow lib stage.tcl]

# Load the final layout at both corners on its own parasitics
read_views [list $slow_corner $fast_corner]
read_stage final
apply_tech
read_clocked_constraints $main_mode
set spef [file join $build_dir final.spef]
foreach corner $view_corners {
  read_spef -corner $corner $spef
}

# Walk every input of every SRAM, and count the hold buffers that drive it
set worst 1e30
set worst_pin ""
set pins 0
set padded 0
foreach inst [[design_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match {fake*} $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm isClocked]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_min]
    incr pins
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match {hold*} [[$driver getInst] getName]]} {
        incr padded
      }
    }
  }
}
puts "SRAM_HOLD $level pins $pins worst_hold_ps [format %.1f $worst] at $worst_pin hold_buffers_driving $padded"
