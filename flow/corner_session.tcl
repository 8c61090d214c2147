# One-corner timing sessions

# Read the kit at one corner alone, the final layout and its parasitics
proc open_layout_corner {corner spef} {
  global tech_lef cell_lefs design
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lib [corner_liberty $corner] {
    read_liberty $lib
  }
  read_db $::env(FINAL_DIR)/$design.odb
  read_spef $spef
}

# Give a corner's Liberty with copies of the kit's register libraries without the clock gates' enable condition
# With the test enable held at 1 in shift mode, the timer passes only the falling edge through a clock gate whose
# clock arc has this condition, and every register behind a gate goes unclocked. Sign-off drops it the same way.
proc ungated_corner_liberty {corner liberty_dir} {
  file mkdir $liberty_dir
  set libraries {}
  foreach lib [corner_liberty $corner] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set stream [open $lib]
      set text [read $stream]
      close $stream
      set removed [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
      if {!$removed} {
        error "no clock gate condition found in $lib"
      }
      set lib $liberty_dir/[file tail $lib]
      set stream [open $lib w]
      puts -nonewline $stream $text
      close $stream
      puts "removed $removed clock gate conditions in $lib"
    }
    lappend libraries $lib
  }
  return $libraries
}

# Convert a port path's slack to the arc value that a timing model gives
# With a zero port delay, an input's setup is the period less the slack and its hold the negative slack, and an
# output's clock-to-output is the period less the setup slack or the hold slack.
proc arc_value {kind period slack} {
  switch $kind {
    setup - clock_to_output_max {
      return [expr {$period - $slack}]
    }
    hold {
      return [expr {-$slack}]
    }
    clock_to_output_min {
      return $slack
    }
    default {
      error "unknown arc kind $kind"
    }
  }
}

# Write and print the worst setup and hold slack of the loaded mode
proc write_worst_slacks {figures label mode corner} {
  foreach delay {max min} kind {setup hold} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      error "no $kind path in $mode at $corner"
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $figures [format "%s\t%.2f\t%s\t%s" $kind [get_property $path slack] $start $end]
    puts [format "%s %s %s %s: %.2f ps, %s to %s" $label $mode $corner $kind [get_property $path slack] $start $end]
  }
}
