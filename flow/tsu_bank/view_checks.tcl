# TIMING VIEW CHECKS WITH DERATE AND SLEWS
# write_timing_model gives each input's setup and hold check as one number,
# worked out without the SDC's timing derate and with ideal slews at the
# input and at the clock port. The top derates only its own cells, so the
# partition's share of every path into it went underived: on run 10's
# routed top, flat timing read the read bus path into u_bank5's read lane
# 39 ps worse than the view's check (112.6 ps, against 152.0 flat). The
# number is the same path timed in the partition without derate (data 327.9
# ps, clock 243.1 ps, setup 27.8 ps); with the derate it is 141.1 ps, and
# the rest comes from the input's 35 ps slew on its first buffer.
#
# Here each check is timed again in the partition's own session, derated,
# with the slews that the top gives at the partition's pins, and the model
# takes those numbers. Setup: the latest path from the pin, with zero input
# delay, to any register or gate, so the check is the period less the slack;
# hold: the earliest, so the check is minus the slack. Clock uncertainty is
# left to the top, which adds its own.

# Input pins of the model that carry setup or hold checks to the clock
proc view_check_pins {liberty} {
  set pins {}
  set pin ""
  set handle [open $liberty]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line] && $pin ne ""} {
      if {[lindex $pins end] ne $pin} {
        lappend pins $pin
      }
    }
  }
  close $handle
  return $pins
}

# Worst slack in ps over paths from a pin edge that end at a register or a
# gate rather than an output port; empty if none
proc view_check_slack {port min_max edge} {
  set flag [expr {$edge eq "rise" ? "-rise_from" : "-fall_from"}]
  set ends [find_timing_paths -path_delay $min_max $flag $port -group_path_count 50 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $ends {
    if {[get_ports -quiet [get_full_name [$path_end pin]]] ne ""} {
      continue
    }
    return [expr {[$path_end slack] * 1e12}]
  }
  return ""
}

# Returns a dictionary: pin -> {setup_rise setup_fall hold_rise hold_fall}
proc view_checks {liberty data_slew_ps clock_slew_ps} {
  set pins [view_check_pins $liberty]
  set ports [get_ports $pins]
  set clock [get_clocks clk]
  set period [expr {[get_property $clock period]}]
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
  set_input_transition $clock_slew_ps [get_ports clk]
  set_input_transition $data_slew_ps $ports
  unset_input_delay $ports
  set_input_delay 0 -clock $clock $ports
  set checks [dict create]
  foreach pin $pins {
    set port [get_ports $pin]
    set values {}
    foreach {min_max edge} {max rise max fall min rise min fall} {
      set slack [view_check_slack $port $min_max $edge]
      if {$slack eq ""} {
        lappend values ""
      } elseif {$min_max eq "max"} {
        lappend values [expr {$period - $slack}]
      } else {
        lappend values [expr {-$slack}]
      }
    }
    dict set checks $pin $values
  }
  return $checks
}

# Copies the model with each check replaced; a check with no timed path
# keeps the model's number. Returns the largest change in ps.
proc patch_view_checks {liberty output checks} {
  set in [open $liberty]
  set out [open $output w]
  set pin ""
  set type ""
  set edge ""
  set replaced 0
  set kept 0
  set largest 0.0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set type ""
    } elseif {[regexp {timing_type : (\w+);} $line -> timing_type]} {
      set type $timing_type
    } elseif {[regexp {(rise|fall)_constraint\(scalar\)} $line -> constraint_edge]} {
      set edge $constraint_edge
    } elseif {[regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail] \
        && $edge ne "" && [dict exists $checks $pin] && $type in {setup_rising hold_rising}} {
      set index [expr {($type eq "setup_rising" ? 0 : 2) + ($edge eq "rise" ? 0 : 1)}]
      set new [lindex [dict get $checks $pin] $index]
      if {$new ne ""} {
        set largest [expr {max($largest, abs($new - $value))}]
        set line [format "%s%.5f%s" $head $new $tail]
        incr replaced
      } else {
        incr kept
      }
      set edge ""
    }
    puts $out $line
  }
  close $in
  close $out
  return [list $replaced $kept $largest]
}
