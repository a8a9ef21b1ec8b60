source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/corners.tcl
set_thread_count $threads
set view $::env(FLOW_VIEW)
set output $::env(FLOW_OUTPUT)

# The writer's two leading comments name its version and every library file,
# which would make the committed views differ from machine to machine.
proc strip_writer_header {text} {
  regsub -all -line {^# (generated-by|libraries): .*\n} $text {} text
  return $text
}

proc rewrite {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# ABSTRACT
# Every layer that the block uses is blocked over the whole die, so the chip
# routes over it only on layers that the block leaves free.
if {$view eq "abstract"} {
  read_db $::env(FLOW_INPUT)
  write_abstract_lef -bloat_occupied_layers $output.written
  set file [open $output.written]
  rewrite $output [strip_writer_header [read $file]]
  close $file
  file delete $output.written
} elseif {$view in {model constraints}} {
  # DESIGN, CONSTRAINTS AND PARASITICS
  # A timing model is written with one corner loaded, because a second corner
  # in the session leaks into it: beside SS, the FF model took the SS minimum
  # period.
  set corners $::env(FLOW_CORNERS)
  set mode $::env(FLOW_MODE)
  if {$view eq "model" && [llength $corners] != 1} {
    error "a timing model takes exactly one corner, not '$corners'"
  }
  read_corner_libraries $corners
  read_db $::env(FLOW_INPUT)
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  read_spef $::env(FLOW_PARASITICS)

  # SLACK IN THIS SESSION
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # VIEW
  if {$view eq "model"} {
    write_timing_model -corner $corners -library_name mce_${mode}_$corners -cell_name mce $output
  } else {
    write_sdc -no_timestamp -digits 4 $output.written

    # The writer names the first corner's library in every set_driving_cell,
    # which would keep the slow buffer at the fast corner. The name is dropped
    # so that each corner takes the buffer from its own library.
    set file [open $output.written]
    set text [read $file]
    close $file
    regsub -all -line {^(set_driving_cell.*) -library [^ ]+} $text {\1} text
    rewrite $output [strip_writer_header $text]
    file delete $output.written
  }
} else {
  error "unknown view '$view'"
}
