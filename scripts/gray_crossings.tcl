# Delay and bit-to-bit spread of every Gray-coded crossing at ss in func mode

# limits in ns
set delay_limit 10.0
set spread_limit 1.0

source [file join [file dirname [info script]] routed_design.tcl]

# Each bus is found by the first stages of its synchronizers, and has its width.
set buses {
  "write pointer" {u_lane*.u_elastic.gen_pointer_sync*.u_write_sync.first_stage*/D} 4
  "read pointer"  {u_lane*.u_elastic.gen_pointer_sync*.u_read_sync.first_stage*/D}  4
  "PRBS count"    {u_lane*.gen_prbs_count_sync*.u_sync.first_stage*/D}              16
}

# Late arrival of the rising clock edge at a register clock pin, in ns.
proc clock_latency {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  regexp {\^max (\S+) \^} [$path tag] -> clock
  return [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
}

# The delay is from the launching register's clock pin, as the set_max_delay on
# these pins counts it. The spread adds each launching register's clock latency.
array unset delay
array unset arrival
set missed 0
foreach {kind pattern width} $buses {
  foreach pin [get_pins -hierarchical $pattern] {
    regexp {^(u_lane\d)\.} [get_full_name $pin] -> lane
    set ends [find_timing_paths -to $pin -path_delay max]
    if {[llength $ends] == 0} {
      puts "FAIL: no timed path to [get_full_name $pin]"
      incr missed
      continue
    }
    set end [lindex $ends 0]
    set launch ""
    foreach path_pin [[$end path] pins] {
      set port [$path_pin liberty_port]
      if {$port ne "NULL" && [get_property $port is_register_clock]} {
        set launch $path_pin
      }
    }
    if {$launch eq ""} {
      puts "FAIL: no launching register on the path to [get_full_name $pin]"
      incr missed
      continue
    }
    set bit_delay [expr {[$end data_arrival_time] * 1e9}]
    lappend delay($lane,$kind) $bit_delay
    lappend arrival($lane,$kind) [expr {[clock_latency $launch] + $bit_delay}]
  }
}

puts "func mode, ss_100C_1v60, parasitics from [file tail $::env(CHECK_SPEF)]"
puts [format "%-6s %-14s %4s %13s %10s  %s" lane bus bits "max delay ns" "spread ns" result]
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  foreach {kind pattern width} $buses {
    if {![info exists delay($lane,$kind)]} {
      puts [format "%-6s %-14s %4d %24s  FAIL (not found)" $lane $kind 0 ""]
      incr missed
      continue
    }
    set bits [llength $delay($lane,$kind)]
    set worst [tcl::mathfunc::max {*}$delay($lane,$kind)]
    set spread [expr {[tcl::mathfunc::max {*}$arrival($lane,$kind)] - [tcl::mathfunc::min {*}$arrival($lane,$kind)]}]
    set result PASS
    if {$bits != $width || $worst > $delay_limit || $spread > $spread_limit} {
      set result FAIL
      incr missed
    }
    puts [format "%-6s %-14s %4d %13.3f %10.3f  %s" $lane $kind $bits $worst $spread $result]
  }
}

if {$missed > 0} {
  puts "Gray crossings: $missed misses, limits $delay_limit ns delay and $spread_limit ns spread"
  exit 1
}
puts "Gray crossings: every bus within $delay_limit ns delay and $spread_limit ns spread"
