# ENDPOINT TABLE
# An output budget against a reference register carries that register's pin,
# the arrival that the timer took there, its early and late arrival and the
# pessimism given back, so that the report can count it again as sign-off does.
proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return -
  }
  return [get_name $clock]
}

proc launch_object {pin} {
  global launch_objects
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  set inst [$pin instance]
  set name [get_full_name $inst]
  if {![info exists launch_objects($name)]} {
    set launch_objects($name) [get_full_name $pin]
    foreach other [get_pins -of_objects $inst] {
      if {[sta::pin_direction $other] eq "input" && [sta::is_clock $other]} {
        set launch_objects($name) [get_full_name $other]
        break
      }
    }
  }
  return $launch_objects($name)
}

proc is_macro_pin {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

proc rise_arrivals {pin clock} {
  global reference_arrivals
  set name [get_full_name $pin]
  if {![info exists reference_arrivals($name)]} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $clock at $name: $text"
    }
    set reference_arrivals($name) [list $early $late]
  }
  return $reference_arrivals($name)
}

proc group_of {end capture} {
  if {[$end is_path_delay]} {
    return path_delay
  }
  if {[$end check_role] in {recovery removal}} {
    return asynchronous
  }
  return $capture
}

# The timer may free its path ends on any later query, so each end is read
# into plain values first, and the launch objects, macros and reference
# arrivals are looked up once every end has been read.
proc write_endpoints {file_name} {
  set ends {}
  foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
                   -unique_paths_to_endpoint] {
      set capture [clock_name [$end target_clk]]
      set reference {}
      set taken -
      set crpr -
      if {[$end is_output_delay]} {
        set clock_path [$end target_clk_path]
        if {$clock_path ne "NULL" && ![[$clock_path pin] is_top_level_port]} {
          set reference [$clock_path pin]
          set taken [format %.4f [expr {[$end target_clk_delay] * 1e12}]]
          # Sign-off's timer gives no pessimism back at an output budget and has no method for it.
          if {[catch {$end check_crpr} value]} {
            set crpr 0
          } else {
            set crpr [format %.4f [expr {$value * 1e12}]]
          }
        }
      }
      lappend ends [list $side [string map {{ } _} [$end check_role]] [group_of $end $capture] \
        [clock_name [get_property $end startpoint_clock]] $capture [format %.4f [expr {[$end slack] * 1e12}]] \
        [$end pin] [get_property $end startpoint] $reference $taken $crpr]
    }
  }
  if {[llength $ends] == 0} {
    error "no timed path end"
  }

  set file [open $file_name w]
  puts $file [join {side check group launch capture slack_ps endpoint startpoint from start_macro end_macro
    reference reference_taken_ps reference_early_ps reference_late_ps crpr_ps} \t]
  foreach row $ends {
    lassign $row side check group launch capture slack pin start reference taken crpr
    set early -
    set late -
    set reference_name -
    if {$reference ne ""} {
      lassign [rise_arrivals $reference $capture] early late
      set reference_name [get_full_name $reference]
    }
    puts $file [join [list $side $check $group $launch $capture $slack [get_full_name $pin] [get_full_name $start] \
      [launch_object $start] [is_macro_pin $start] [is_macro_pin $pin] $reference_name $taken $early $late $crpr] \t]
  }
  close $file
  puts "ENDPOINTS: [llength $ends] path ends in $file_name"
}

# CONSTRAINTS
# A constraint that matches nothing only warns in the timer, so any warning
# stops the session.
proc read_constraints {sdc} {
  tee -variable sdc_log [list read_sdc $sdc]
  foreach line [split $sdc_log \n] {
    if {[regexp {WARNING|ERROR} $line]} {
      error "constraints: $line"
    }
  }
}

proc get_pins_or_ports {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    return $pins
  }
  set ports [get_ports -quiet $name]
  if {[llength $ports]} {
    return $ports
  }
  error "no pin or port $name"
}
