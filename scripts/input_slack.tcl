# Worst paths from the inputs at slow in func, with the long-life derates and without
# Run: make input-slack, or INPUT_SLACK_DB=... INPUT_SLACK_SPEF=... openroad -no_init -exit scripts/input_slack.tcl

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
cd $root
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set database [setting INPUT_SLACK_DB build/rainy_avg/eco2.odb]
set spef [setting INPUT_SLACK_SPEF build/signoff/rainy_avg/parasitics/slow_1p08V_125C.spef]
set sdc [setting INPUT_SLACK_SDC constraints/rainy_avg_func.sdc]
set platform [setting PLATFORM_DIR build/platform/ihp-sg13g2]
set out_dir [setting INPUT_SLACK_DIR build/checks]
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set libraries [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/${sram}_slow_1p08V_125C.lib]
set_thread_count [setting INPUT_SLACK_THREADS 1]

# Rows of the integration table: check, capture clock
set rows {
  setup clk
  hold clk
  setup apb_pclk
}

set summary {}
proc say {line} {
  puts $line
  lappend ::summary $line
}
proc write_summary {} {
  file mkdir $::out_dir
  set file [open $::out_dir/input_slack.rpt w]
  puts $file [join $::summary "\n"]
  close $file
}
proc give_up {message} {
  say "FAIL input_slack: $message"
  write_summary
  exit 1
}
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Inputs
foreach file [concat $libraries [list $database $spef $sdc]] {
  if {![file exists $file]} {
    give_up "no $file"
  }
}
say "NOTE input_slack database $database"
say "NOTE input_slack parasitics $spef"
say "NOTE input_slack constraints $sdc, libraries [join [lmap lib $libraries {file tail $lib}] {, }]"

# Libraries, database and parasitics
suppress_message STA 1212
if {[catch {
  foreach lib $libraries {
    read_liberty $lib
  }
  read_db $database
} message]} {
  give_up "design not read: $message"
}
# A flat layout's SPEF may divide names with | because its names hold slashes.
if {[catch {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
} message]} {
  give_up "$spef not read: $message"
}

# Unannotated drivers
# The tree builder's dummy loads and the unread inputs drive no pin, so they have no
# parasitics and time nothing. Only a driver with loads counts against the SPEF.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set block [ord::get_db_block]
set listed 0
set expected 0
set loaded {}
foreach line $annotation {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
    incr expected $count
    continue
  }
  set name [plain $line]
  set slash [string last / $name]
  if {$slash < 0} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      give_up "unparsed line in the annotation report: $line"
    }
    set net [$bterm getNet]
  } else {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      give_up "unparsed line in the annotation report: $line"
    }
    set net [$iterm getNet]
  }
  incr listed
  if {$net eq "NULL"} {
    continue
  }
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  incr loads [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}}]]
  if {$loads} {
    lappend loaded $name
  }
}
if {$listed != $expected} {
  give_up "the annotation report counts $expected unannotated drivers but lists $listed"
}
if {[llength $loaded]} {
  give_up "[llength $loaded] drivers with loads have no parasitics in $spef: [join [lrange $loaded 0 4] {, }]"
}
say "NOTE input_slack parasitics on every driven net, $listed drivers without loads left unannotated"

# Constraints
# The port budgets are placed at the mean clock arrival, measured as the SDC is read,
# so the parasitics and the built tree must be in before it, as at sign-off.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  give_up "$sdc not read: $message"
}

# Derates as the timer holds them
# write_sdc leaves out a derate of exactly 1, so a line means a derate in force.
proc derates_in_force {file} {
  write_sdc $file
  set handle [open $file]
  set lines [split [string map {"\\\n" " "} [read $handle]] "\n"]
  close $handle
  set derates {}
  foreach line $lines {
    if {[regexp {^\s*set_timing_derate\s+(.*)$} $line -> arguments]} {
      lappend derates [string trim $arguments]
    }
  }
  return $derates
}
file mkdir $out_dir
set derates [derates_in_force $out_dir/input_slack_with.sdc]
if {[llength $derates] == 0} {
  give_up "no timing derate in force after $sdc, so the runs with and without would be the same"
}
say "NOTE input_slack derates from the SDC: [join $derates {; }]"

# Worst path of a row
# Every endpoint gets one path and a group holds at most one per output port, so asking
# for one more than the outputs per group reaches the worst register pin when it exists.
# Recovery and removal ends, such as the reset ports' maximum delay paths, are left out
# because the row is a setup or a hold check.
set inputs [all_inputs -no_clocks]
set per_group [expr {[llength [all_outputs]] + 1}]
proc worst_path {check clock} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set found {}
  set ::skipped {}
  foreach path_end [find_timing_paths -from $::inputs -to [get_clocks $clock] -path_delay $side \
      -group_path_count $::per_group -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    if {[get_property $end is_port] || ![get_property $start is_port]} {
      dict incr ::skipped "port ends"
      continue
    }
    if {[$path_end check_role] ne $check} {
      dict incr ::skipped "[$path_end check_role] ends"
      continue
    }
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {$found eq {} || $slack < [lindex $found 0]} {
      set found [list $slack [plain [get_full_name $start]] [plain [get_full_name $end]]]
    }
  }
  return $found
}

# Slack of one path, from its port to its pin
proc path_slack {check start end} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set path_ends [find_timing_paths -from [get_ports $start] -to [get_pins $end] -path_delay $side]
  if {[llength $path_ends] == 0} {
    return ""
  }
  return [get_property [lindex $path_ends 0] slack]
}

proc report_path {title check start end file} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set handle [open $file a]
  puts $handle "# $check $title\n"
  close $handle
  report_checks -from [get_ports $start] -to [get_pins $end] -path_delay $side \
    -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $file
}

# With the derates
set paths_file $out_dir/input_slack_paths.rpt
file delete $paths_file
if {[catch {
  foreach {check clock} $rows {
    set with($check,$clock) [worst_path $check $clock]
    if {[dict size $::skipped]} {
      say "NOTE input_slack $check $clock left out: [join [lmap {kind count} $::skipped {string cat $count " " $kind}] {, }]"
    }
    if {$with($check,$clock) ne {}} {
      lassign $with($check,$clock) slack start end
      report_path "$clock, with derates" $check $start $end $paths_file
    }
  }
} message]} {
  give_up "paths with derates not found: $message"
}

# Without
# unset_timing_derate is OpenSTA's command for PrimeTime's reset_timing_derate and
# removes every derate. The rest of the constraints stays as read, including the
# reference pins that the port budgets were placed on.
unset_timing_derate
set left [derates_in_force $out_dir/input_slack_without.sdc]
if {[llength $left]} {
  give_up "derates still in force after unset_timing_derate: [join $left {; }]"
}
if {[catch {
  foreach {check clock} $rows {
    set without($check,$clock) [worst_path $check $clock]
    if {$without($check,$clock) ne {}} {
      lassign $without($check,$clock) slack start end
      report_path "$clock, without derates" $check $start $end $paths_file
    }
    if {$with($check,$clock) ne {}} {
      lassign $with($check,$clock) slack start end
      set same($check,$clock) [path_slack $check $start $end]
    }
  }
} message]} {
  give_up "paths without derates not found: $message"
}

# Rows
say "NOTE input_slack every row at slow_1p08V_125C in func, the hold row too (sign-off's hold at the fast corner is not repeated here)"
set failures 0
foreach {check clock} $rows {
  set row [format "%-5s %-8s" $check $clock]
  if {$with($check,$clock) eq {} || $without($check,$clock) eq {}} {
    say "FAIL input_slack: $check $clock has no $check path from an input port to a register pin\
 [expr {$with($check,$clock) eq {} ? "with" : "without"}] derates"
    incr failures
    continue
  }
  lassign $with($check,$clock) with_slack with_start with_end
  lassign $without($check,$clock) without_slack without_start without_end
  if {![string is double -strict $same($check,$clock)]} {
    say "FAIL input_slack: $check $clock, the path $with_start to $with_end is not timed without derates"
    incr failures
    continue
  }
  say [format "ROW %s with %+.3f ns %s -> %s | without %+.3f ns %s -> %s | same path without %+.3f ns" \
    $row $with_slack $with_start $with_end $without_slack $without_start $without_end $same($check,$clock)]
  if {abs($with_slack - $same($check,$clock)) < 0.0005} {
    say "FAIL input_slack: $check $clock, the derates did not change the slack of $with_start to $with_end"
    incr failures
  }
}
if {$failures} {
  give_up "$failures of [expr {[llength $rows] / 2}] rows failed"
}
say "PASS input_slack: [expr {[llength $rows] / 2}] rows, paths in $paths_file"
write_summary
