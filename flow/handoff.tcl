# Hand-off views of the block after the ECO, one step a session
source [file join [file dirname [info script]] common.tcl]

set views $::out_dir/handoff
file mkdir $views
set step $::env(HANDOFF_STEP)
if {$step ni {layout constraints timing}} {
  error "unknown hand-off step $step"
}
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

# The SRAM's fast view is characterized at -55 C, the cells' at -40 C
proc read_corner_libraries {corner} {
  read_liberty $::platform_dir/lib/sg13g2_stdcell_${corner}.lib
  read_liberty $::platform_dir/lib/${::sram_master}_[string map {m40C m55C} $corner].lib
}

proc read_file {path} {
  set in [open $path]
  set text [read $in]
  close $in
  return $text
}

proc write_file {path text} {
  set out [open $path w]
  puts -nonewline $out $text
  close $out
}

# Abstract, netlists and parasitics
if {$step eq "layout"} {
  read_corner_libraries slow_1p08V_125C
  read_db $::out_dir/eco2.odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # Abstract
  # Every layer the block uses is blocked over the whole outline. TopMetal1 holds
  # only the supply straps, which are pins, so it gets no obstruction and the chip's
  # TopVia2 can land on the straps.
  foreach name {clk apb_pclk} {
    [$block findBTerm $name] setSigType CLOCK
  }
  write_abstract_lef -bloat_occupied_layers $views/$::design.lef
  set lef [read_file $views/$::design.lef]
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $lef span]} {
    error "no OBS section in the abstract"
  }
  set die [$block getDieArea]
  set outline [format "%.3f %.3f %.3f %.3f" \
    [to_micron [$die xMin]] [to_micron [$die yMin]] [to_micron [$die xMax]] [to_micron [$die yMax]]]
  set obstruction "\n  OBS\n"
  foreach {match layer} [regexp -all -inline {LAYER (\S+) ;} [string range $lef {*}$span]] {
    if {$layer eq "TopMetal2"} {
      error "the block has shapes on TopMetal2"
    }
    if {$layer ne "TopMetal1"} {
      append obstruction "    LAYER $layer ;\n      RECT $outline ;\n"
    }
  }
  append obstruction "  END\n"
  write_file $views/$::design.lef [string replace $lef {*}$span $obstruction]

  # Netlists
  # The netlist that sign-off judged has no fill. The simulation netlist also drops
  # decaps and antenna diodes, and keeps the tie cells.
  file copy -force $::out_dir/eco2.v $views/$::design.v
  set physical_cells {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp {^sg13g2_(fill|decap)_\d+$|^sg13g2_antennanp$} $name]} {
        lappend physical_cells $name
      }
    }
  }
  write_verilog -remove_cells $physical_cells $views/${::design}_sim.v

  # Parasitics
  # Extracted once, as sign-off does, with the cut resistances of the technology LEF,
  # which the rules lack. The corners differ only by the capacitance unit.
  set cut_layer ""
  set cut_ohms {}
  foreach line [split [read_file $::platform_dir/lef/sg13g2_tech.lef] "\n"] {
    if {[regexp {^LAYER (\S+)} $line -> name]} {
      set layer $name
      set cut_layer ""
    } elseif {[regexp {^\s+TYPE\s+CUT\s*;} $line]} {
      set cut_layer $layer
    } elseif {$cut_layer ne "" && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      [$tech findLayer $cut_layer] setResistance $ohms
      dict set cut_ohms $cut_layer $ohms
      set cut_layer ""
    } elseif {[regexp {^END LIBRARY|^VIA } $line]} {
      break
    }
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT" && ![dict exists $cut_ohms [$layer getName]]} {
      error "no resistance for [$layer getName] in the technology LEF"
    }
  }
  puts "handoff: cut resistances $cut_ohms"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
  write_spef $views/nominal.spef.tmp
  set spef [read_file $views/nominal.spef.tmp]
  file delete $views/nominal.spef.tmp
  set header [string range $spef 0 [string first "*D_NET" $spef]]
  if {[string first "*C_UNIT 1 PF" $header] < 0 || [string first "*D_NET" $spef] < 0} {
    error "extraction gave no routed net or no C_UNIT line"
  }

  # A name with a bare slash would be read as hierarchy, although the block is flat
  if {[regexp -line {^\*\d+ \S*[^\\\s]/} $header]} {
    set spef [string map {"*DIVIDER /" "*DIVIDER |"} $spef]
  }

  # Capacitance of slow with max RC, typical with nominal and fast with min RC
  foreach corner $corners scale {1.12 1 0.88} {
    set first [string first "*C_UNIT 1 PF" $spef]
    write_file $views/${::design}_$corner.spef \
      [string replace $spef $first [expr {$first + 11}] "*C_UNIT $scale PF"]
  }
}

# Boundary constraints of one mode, with the port budgets placed on the built tree
if {$step eq "constraints"} {
  set mode $::env(HANDOFF_MODE)
  read_corner_libraries slow_1p08V_125C
  read_db $::out_dir/eco2.odb
  read_spef $views/${::design}_slow_1p08V_125C.spef
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  write_sdc $views/${::design}_$mode.sdc

  # Timing models are written without the clock ports' driving cells, because the
  # model would count that driver into every arc and the chip's own tree drives them.
  # write_timing_model ignores timing derates, so they are left out of the model's
  # constraints too, and the chip applies the long-life derates to the block.
  if {$mode eq "func"} {
    set kept {}
    set drivers 0
    set derates 0
    foreach line [split [read_file $views/${::design}_$mode.sdc] "\n"] {
      if {[regexp {^set_driving_cell .*\[get_ports \{(clk|apb_pclk)\}\]$} $line]} {
        incr drivers
      } elseif {[regexp {^set_timing_derate } $line]} {
        incr derates
      } else {
        lappend kept $line
      }
    }
    if {$drivers != 2 || $derates == 0} {
      error "expected driving cells on clk and apb_pclk and the derates, found $drivers and $derates"
    }
    write_file $views/${::design}_${mode}_model.sdc [join $kept "\n"]
  }
}

# Liberty model of one corner, with only that corner's libraries and parasitics
if {$step eq "timing"} {
  set corner $::env(HANDOFF_CORNER)
  read_corner_libraries $corner
  read_db $::out_dir/eco2.odb
  read_spef $views/${::design}_$corner.spef
  read_sdc $views/${::design}_func_model.sdc
  write_timing_model -library_name ${::design}_$corner $views/${::design}_$corner.lib

  # Annotation, for the log
  report_parasitic_annotation
}
