# Long-life derates in force in every mode, read back from the timer on the synthesized netlist
# Run: sta -no_init -no_splash -exit scripts/check_sdc_derates.tcl
# DERATE_NETLIST and DERATE_MODES (name=sdc pairs) override the defaults.

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
cd $root
set netlist [expr {[info exists ::env(DERATE_NETLIST)] ? $::env(DERATE_NETLIST) : "build/rainy_avg/synth.v"}]
set modes [expr {[info exists ::env(DERATE_MODES)] ? $::env(DERATE_MODES) : \
  "func=constraints/rainy_avg_func.sdc shift=constraints/rainy_avg_shift.sdc"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform/ihp-sg13g2"}]

# Derates of the specification
set required {
  cell_delay late 1.11
  net_delay late 1.05
  cell_delay early 0.95
  net_delay early 0.95
}

# Each mode is read in a session of its own, because constraints read earlier
# would stay in force under the next mode's SDC.
if {![info exists ::env(DERATE_MODE)]} {
  set failures 0
  file mkdir build/checks
  foreach pair $modes {
    lassign [split $pair =] mode sdc
    set ::env(DERATE_MODE) $mode
    set ::env(DERATE_SDC) $sdc
    set log build/checks/derates_$mode.log
    set ended [catch {exec sta -no_init -no_splash -exit $script > $log 2>@1}]
    set file [open $log]
    set verdict [lsearch -inline -regexp [split [read $file] "\n"] "^(PASS|FAIL) derates "]
    close $file
    if {$verdict eq ""} {
      set verdict "FAIL derates $mode: the session ended without a verdict, see $log"
    }
    puts $verdict
    if {$ended || ![string match PASS* $verdict]} {
      incr failures
    }
  }
  puts "check_sdc_derates: $failures of [llength $modes] modes failed"
  exit [expr {$failures ? 1 : 0}]
}

set mode $::env(DERATE_MODE)
set sdc $::env(DERATE_SDC)
proc give_up {message} {
  puts "FAIL derates $::mode: $message"
  exit 1
}
foreach file [list $netlist $sdc] {
  if {![file exists $file]} {
    give_up "no $file"
  }
}

if {[catch {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
  read_verilog $netlist
  link_design rainy_avg
} message]} {
  give_up "netlist not read: $message"
}
# Derates on cells or instances would replace the global ones where they apply, and
# write_sdc leaves out those on instances, so every call is recorded as it is read.
set calls {}
rename set_timing_derate ::sdc_set_timing_derate
proc set_timing_derate {args} {
  lappend ::calls $args
  uplevel 1 [list ::sdc_set_timing_derate {*}$args]
}
if {[catch {read_sdc $sdc} message]} {
  give_up "$sdc not read: $message"
}
set object_derates {}
foreach call $calls {
  set objects {}
  foreach word $call {
    if {[string match -* $word] || [string is double -strict $word]} {
      continue
    }
    foreach object $word {
      lappend objects [expr {[catch {get_full_name $object} name] ? $object : $name}]
    }
  }
  if {[llength $objects]} {
    lappend object_derates "set_timing_derate [lrange $call 0 end-1] on [join [lrange $objects 0 4] {, }]"
  }
}

# Derates as the timer holds them
set written [file join [pwd] build/checks/derates_$mode.sdc]
file mkdir [file dirname $written]
write_sdc $written
set file [open $written]
set lines [split [string map {"\\\n" " "} [read $file]] "\n"]
close $file

# Every combination a line covers
set found [dict create]
foreach line $lines {
  if {![regexp {^\s*set_timing_derate\s+(.*)$} $line -> arguments]} {
    continue
  }
  set types {}
  set edges {}
  set value ""
  set objects {}
  foreach word $arguments {
    switch -- $word {
      -cell_delay { lappend types cell_delay }
      -net_delay { lappend types net_delay }
      -cell_check { lappend types cell_check }
      -early { lappend edges early }
      -late { lappend edges late }
      -rise - -fall - -clock - -data {}
      default {
        if {$value eq "" && [string is double -strict $word]} {
          set value $word
        } else {
          lappend objects $word
        }
      }
    }
  }
  if {$types eq ""} {
    set types {cell_delay net_delay}
  }
  if {$edges eq ""} {
    set edges {early late}
  }
  if {[llength $objects]} {
    lappend object_derates [string trim $line]
    continue
  }
  foreach type $types {
    foreach edge $edges {
      dict lappend found "$type $edge" $value
    }
  }
}

# Compare
set problems {}
set seen {}
foreach {type edge value} $required {
  set values [expr {[dict exists $found "$type $edge"] ? [lsort -unique [dict get $found "$type $edge"]] : {}}]
  lappend seen "$edge [string map {_delay {}} $type] [expr {$values eq {} ? "none" : [join $values /]}]"
  if {[llength $values] != 1 || abs([lindex $values 0] - $value) > 1e-6} {
    lappend problems "$edge $type is [expr {$values eq {} ? "not set" : [join $values /]}], not $value"
  }
}
foreach derate [lsort -unique $object_derates] {
  lappend problems "derate on objects: $derate"
}
if {[llength $problems]} {
  give_up "[join $problems {; }] (from $sdc)"
}
puts "PASS derates $mode: [join $seen {, }] (from $sdc)"
