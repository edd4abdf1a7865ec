# Shared by the view sessions of model_timing.tcl and port_timing.tcl
set view $::env(COMPARE_VIEW)
set corner $::env(COMPARE_CORNER)
set mode $::env(COMPARE_MODE)
puts "session $view $mode $corner"

# Kit and SRAM views of the corner. The SRAMs' fast corner is at -55 C.
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_corner [string map {m40C m55C} $corner]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner.lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_dir/${sram}_$sram_corner.lib
}

# Worst slack of the paths that start at, pass through or end at an object,
# by check and by the data edge there, as path reports give it. A pin's own
# slack property is no such reading: OpenSTA's required time at a pin carries
# the clock reconvergence credit of its endpoints' own worst paths, so that
# at a tile output's loads in the top it reads above the worst path from the
# tile, and by a different amount with views and flat.
proc path_slacks {kind object} {
  set slacks {}
  foreach {delay edge} {max rise max fall min rise min fall} {
    set found none
    foreach path [find_timing_paths -path_delay $delay -${edge}_$kind $object -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {[string is double -strict $slack] && abs($slack) < 1e6 && ($found eq "none" || $slack < $found)} {
        set found $slack
      }
    }
    lappend slacks $found
  }
  return $slacks
}

# One line a pin: the worst slack of its paths (path_slacks) by check and
# data edge, then for a view's input its transition, which the view's checks
# take as theirs, or for a view's output the load on its net
proc pin_line {name direction kind object view_pin} {
  set slacks [path_slacks $kind $object]
  set slews {none none none none}
  if {$::view eq "models" && $direction eq "input"} {
    set slews [lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {get_property $view_pin $property}]
  } elseif {$::view eq "models"} {
    set load [[get_nets -of_objects $view_pin] capacitance [sta::cmd_scene] max]
    set slews [lrepeat 4 [sta::capacitance_sta_ui $load]]
  }
  puts [format "pin %s %s %s" $name $direction \
    [join [lmap value [concat $slacks $slews] {expr {$value eq "none" ? $value : [format %.4f $value]}}]]]
}
