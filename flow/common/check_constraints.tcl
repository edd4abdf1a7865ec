# Flow checks on the constraints: every name in the SDC matches an object, and
# every timing endpoint is constrained. A scan data pin with no net yet is left
# out, because the chains are stitched after placement.

proc read_sdc_checked {file} {
  sta::redirect_string_begin
  read_sdc $file
  set log [sta::redirect_string_end]
  puts -nonewline $log
  set misses [regexp -all -line {STA-0366|STA-0471|STA-0349|not found} $log]
  if {$misses > 0} {
    error "$file: $misses constraints match nothing"
  }
}

proc check_endpoints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set log [sta::redirect_string_end]
  set misses {}
  foreach line [split $log "\n"] {
    set name [string trim $line]
    if {![regexp {^\S+/\S+$} $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_property $pin lib_pin_name] eq "SCD"
        && [$pin net] eq "NULL"} continue
    lappend misses $name
  }
  if {[llength $misses] > 0} {
    puts [join [lrange $misses 0 19] "\n"]
    error "[llength $misses] unconstrained endpoints"
  }
  puts "check_endpoints: every endpoint is constrained"
}
