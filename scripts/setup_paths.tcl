# Worst setup paths of a later stage against an earlier one
# Two sessions, one database each, at the slow corner with the stage's own extracted
# parasitics (STAGE_slow.spef, written by the flow). The first (SETUP_PATHS_STEP=later)
# reads the later stage, writes its worst paths in full to SETUP_PATHS_DIR/later.rpt and,
# for each of them, the endpoint, slack, data arrival, capture clock delay, clock skew
# and the cells on the launch clock and data paths to later_paths.txt, and every cell's
# master, place, and number of input pins driven and antenna diodes among them to
# later_cells.txt. The second (SETUP_PATHS_STEP=earlier) reads the earlier stage,
# writes the same paths there in full to earlier.rpt, and writes a table (table.txt):
# for each path its endpoint's slack, data arrival, capture clock delay and skew before
# and after, and the cells on it that the later stage added, resized or moved.
# Run: make setup-paths SETUP_PATHS_EARLIER=final SETUP_PATHS_LATER=eco2
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]

set step $::env(SETUP_PATHS_STEP)
set stage $::env(SETUP_PATHS_STAGE)
set dir $::env(SETUP_PATHS_DIR)
set count [expr {[info exists ::env(SETUP_PATHS_COUNT)] ? $::env(SETUP_PATHS_COUNT) : 20}]
file mkdir $dir
foreach file [list $::out_dir/$stage.odb $::out_dir/${stage}_slow.spef] {
  if {![file exists $file]} {
    error "setup_paths: no $file"
  }
}
set ::clock_tree_built 1
read_libraries
read_db $::out_dir/$stage.odb
read_sdc $::sdc_file
set_corner_rc
read_spef $::out_dir/${stage}_slow.spef

# Master and place of every cell, and for a cell with one output the input pins that it
# drives and how many of them are antenna diodes
proc cell_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set loads 0
    set diodes 0
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
      foreach iterm [[[lindex $outputs 0] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
          if {[[[$iterm getInst] getMaster] getName] eq $::antenna_diode} {
            incr diodes
          }
        }
      }
    }
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $loads $diodes]
  }
  return $record
}

# Instances on a path end's path: the launch clock's path and the data path
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    lappend cells [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
  }
  return [lsort -unique $cells]
}

# Slack, data arrival, capture clock delay and skew in ns (the path end's methods give
# seconds)
proc end_figures {path_end} {
  return [list [format %.3f [get_property $path_end slack]] \
    [format %.3f [expr {[$path_end data_arrival_time] * 1e9}]] \
    [format %.3f [expr {[$path_end target_clk_delay] * 1e9}]] \
    [format %.3f [expr {[$path_end clk_skew] * 1e9}]]]
}

if {$step eq "later"} {
  # The worst endpoints of every path group, sorted by slack; the first count of them
  set path_ends [lrange [find_timing_paths -path_delay max -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack] 0 [expr {$count - 1}]]
  if {[llength $path_ends] < $count} {
    error "setup_paths: only [llength $path_ends] paths found"
  }
  set out [open $dir/later_paths.txt w]
  foreach path_end $path_ends {
    set end [get_full_name [get_property $path_end endpoint]]
    set start [get_full_name [get_property $path_end startpoint]]
    puts $out [list $end $start {*}[end_figures $path_end] [path_cells $path_end]]
  }
  close $out
  # A report frees the path ends that find_timing_paths returned, so it comes last.
  report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $dir/later.rpt
  set out [open $dir/later_cells.txt w]
  dict for {name entry} [cell_record] {
    puts $out [list $name {*}$entry]
  }
  close $out
  puts "setup_paths: [llength $path_ends] paths of $stage written to $dir"
} elseif {$step eq "earlier"} {
  set later [dict create]
  set in [open $dir/later_cells.txt]
  foreach line [split [read $in] "\n"] {
    if {$line ne ""} {
      dict set later [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $in
  set earlier [cell_record]
  set in [open $dir/later_paths.txt]
  set paths [split [string trim [read $in]] "\n"]
  close $in
  if {[llength $paths] == 0} {
    error "setup_paths: no paths in $dir/later_paths.txt"
  }
  file delete $dir/earlier.rpt
  set out [open $dir/table.txt w]
  puts $out "# slack, data arrival, capture clock delay and skew (ns) at $stage -> later stage"
  set added_total 0
  foreach line $paths {
    lassign $line end start slack arrival clock skew cells
    set path_ends [find_timing_paths -to [get_pins $end] -path_delay max]
    if {[llength $path_ends] != 1} {
      error "setup_paths: endpoint $end has [llength $path_ends] paths at $stage"
    }
    lassign [end_figures [lindex $path_ends 0]] slack0 arrival0 clock0 skew0
    # After the figures, since a report frees the path ends
    # The same path as at the later stage, from its startpoint
    set from [expr {[string first / $start] >= 0 ? [get_pins $start] : [get_ports $start]}]
    report_checks -from $from -to [get_pins $end] -path_delay max -format full_clock_expanded \
      -fields {fanout cap slew} -digits 3 >> $dir/earlier.rpt
    set notes {}
    foreach cell $cells {
      lassign [dict get $later $cell] master x y loads diodes
      if {![dict exists $earlier $cell]} {
        lappend notes "added $cell ($master, drives $loads pins, $diodes of them antenna diodes)"
        incr added_total
      } else {
        lassign [dict get $earlier $cell] master0 x0 y0 loads0 diodes0
        if {$master0 ne $master} {
          lappend notes "resized $cell ($master0 -> $master)"
        } elseif {$x0 != $x || $y0 != $y} {
          lappend notes "moved $cell ([to_micron [expr {abs($x - $x0) + abs($y - $y0)}]] um)"
        }
        if {$loads0 != $loads} {
          lappend notes "$cell ($master) drives $loads0 -> $loads pins, $diodes0 -> $diodes antenna diodes"
        }
      }
    }
    puts $out "$end from $start: slack $slack0 -> $slack, arrival $arrival0 -> $arrival,\
 capture clock $clock0 -> $clock, skew $skew0 -> $skew; [llength $cells] cells, [llength $notes] changed"
    foreach note $notes {
      puts $out "    $note"
    }
  }
  close $out
  puts "setup_paths: table in $dir/table.txt"
} else {
  error "setup_paths: SETUP_PATHS_STEP is later or earlier, not $step"
}
