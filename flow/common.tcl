# Shared by the OpenROAD stages
source [file join [file dirname [info script]] settings.tcl]

set ::design $::env(DESIGN)
set ::out_dir $::env(OUT_DIR)
set ::sdc_file $::env(SDC_FILE)
set ::shift_sdc_file [file join [file dirname $::sdc_file] rainy_avg_shift.sdc]
set_thread_count $::env(NUM_CORES)

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc load_stage {name} {
  read_libraries
  read_db $::out_dir/$name.odb
  read_sdc $::sdc_file
  set_corner_rc
  set_dont_use $::dont_use_cells
}

# Wire estimates at the sign-off corners
# Sign-off extracts with the nominal rules and scales capacitance by 1.12 at slow
# (max RC) and 0.88 at fast (min RC), with the technology LEF's via resistance. The
# platform's per-layer figures get the same scaling, and its via figures give way to
# the LEF's. A session with one corner takes the slow scale.
set ::rc_scale {slow 1.12 fast 0.88}
proc cut_resistances {} {
  set in [open $::platform_dir/lef/sg13g2_tech.lef]
  set cuts {}
  set layer ""
  set cut 0
  foreach line [split [read $in] "\n"] {
    if {[regexp {^LAYER (\w+)} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^END } $line]} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT} $line]} {
      set cut 1
    } elseif {$cut && ![dict exists $cuts $layer] && [regexp {^\s*RESISTANCE ([\d.eE+-]+)} $line -> ohms]} {
      dict set cuts $layer $ohms
    }
  }
  close $in
  if {[dict size $cuts] < 6} {
    error "cut resistances: found only [dict keys $cuts] in the technology LEF"
  }
  return $cuts
}

proc set_corner_rc {{clock_layer ""}} {
  set corners [sta::scenes]
  set in [open $::platform_dir/setRC.tcl]
  set lines [split [read $in] "\n"]
  close $in
  set cuts [cut_resistances]
  foreach corner $corners {
    set scale [dict get $::rc_scale [expr {[llength $corners] == 1 ? "slow" : $corner}]]
    set flag [expr {[llength $corners] == 1 ? {} : [list -corner $corner]}]
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
        set_layer_rc {*}$flag -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
        if {$layer eq $clock_layer} {
          set clock_rc [list -resistance $ohms -capacitance [expr {$farads * $scale}]]
        }
      } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind ohms farads]} {
        if {$kind eq "-clock" && $clock_layer ne ""} {
          continue
        }
        set_wire_rc {*}$flag $kind -resistance $ohms -capacitance [expr {$farads * $scale}]
      } elseif {[regexp {^set_layer_rc -via (\S+)} $line -> via]} {
        # The LEF gives ohms a cut and the timer takes kilohms.
        set_layer_rc {*}$flag -via $via -resistance [expr {[dict get $cuts $via] / 1000.0}]
      }
    }
    if {$clock_layer ne ""} {
      set_wire_rc {*}$flag -clock {*}$clock_rc
    }
  }
}

# The functional SDC holds scan_en and test_mode at 0, and the tools then skip the
# nets behind them (port buffers, the test enable tree, the scan_out gates). They are
# released for buffering and electrical repair, and held again for timing.
proc release_test_ports {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

proc hold_test_ports {} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Shift constraints over the functional ones
# A later read_sdc keeps the earlier exceptions, so the crossing hold exceptions that
# only the functional constraints set are taken off again. OpenROAD's Tcl leaves out
# OpenSTA's reset_path, so its command is called directly.
proc read_shift_constraints {} {
  read_sdc $::shift_sdc_file
  set in [open $::sdc_file]
  set text [read $in]
  close $in
  set count 0
  foreach {line from to} [regexp -all -inline -line {^set_false_path -hold -from \$(\w+) -to \$(\w+)$} $text] {
    set exception_from [sta::make_exception_from [set ::$from] {} {} rise_fall]
    set exception_to [sta::make_exception_to [set ::$to] {} {} rise_fall rise_fall]
    sta::reset_path_cmd $exception_from {} $exception_to min
    incr count
  }
  if {$count == 0} {
    error "read_shift_constraints: no crossing hold exception found in $::sdc_file"
  }
  puts "read_shift_constraints: $count crossing hold exceptions of func taken off"
}

proc save_stage {name} {
  write_db $::out_dir/$name.odb
}

proc micron {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc to_micron {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc find_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::site]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $::site"
}

# Port names matching glob patterns
proc port_names {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# The eight SRAMs as a dict of "lane bank" to instance
proc find_srams {} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} {
      continue
    }
    set name [$inst getName]
    if {![regexp {^u_lane([12])[./]u_bank([0-3])[./]u_sram$} $name -> lane bank]} {
      error "SRAM $name is not u_lane{1,2}/u_bank{0..3}/u_sram"
    }
    dict set srams "$lane $bank" $inst
  }
  if {[dict size $srams] != 8} {
    error "expected 8 SRAMs, found [dict size $srams]"
  }
  return $srams
}

# Pin sides, set again wherever pins are placed
# Scan and test ports sit on the south edge outside the quads, because a macro is
# flush with that edge. Inputs go under the west region and outputs under the east.
proc pin_constraints {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set west_end [dict get $::floorplan_regions west_end]
  set east_start [dict get $::floorplan_regions east_start]
  set die_right [to_micron [$die xMax]]

  set_io_pin_constraint -pin_names [port_names rx_* rst_n] -region left:*
  set_io_pin_constraint -pin_names [port_names res_* apb_*] -region right:*
  set_io_pin_constraint -pin_names [port_names scan_in* scan_en test_mode] \
    -region bottom:0-$west_end
  set_io_pin_constraint -pin_names [port_names scan_out*] \
    -region bottom:$east_start-$die_right
}

# Edges of the west and east regions, from the placed SRAMs
proc floorplan_regions {} {
  set west_end 1e9
  set east_start 0
  dict for {key inst} [find_srams] {
    set box [$inst getBBox]
    set west_end [expr {min($west_end, [to_micron [$box xMin]])}]
    set east_start [expr {max($east_start, [to_micron [$box xMax]])}]
  }
  set ::floorplan_regions [dict create west_end $west_end east_start $east_start]
}
