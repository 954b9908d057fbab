# Markers of the detailed router on an untouched routed database
# Runs detailed_route once on a routed database with no change, with the markers of
# each iteration written, then sorts the first iteration's markers: for each, whether
# a wire of its own net on its layer, as it was before the route, runs in the layer's
# non-preferred direction over it. It also lists the nets whose shapes the router
# changed. The database is not written back.
# Run: ROUTE_MARKERS_DB=build/rainy_avg/final.odb ROUTE_MARKERS_DIR=build/route_markers \
#   NUM_CORES=4 openroad -no_init -exit scripts/route_markers.tcl
set database $::env(ROUTE_MARKERS_DB)
set work $::env(ROUTE_MARKERS_DIR)
if {![file exists $database]} {
  error "route_markers: no database $database"
}
file mkdir $work
set_thread_count $::env(NUM_CORES)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_shapes {net} {
  set lines {}
  if {[$net getWire] eq "NULL"} {
    return $lines
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer "via:[$via getName]"
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend lines [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $lines]
}

set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_shapes $net]
  }
}
set_routing_layers -signal Metal2-Metal5
detailed_route -or_seed 42 -output_drc $work/violations.rpt -drc_report_iter_step 1 -verbose 1
set changed {}
dict for {name shapes} $before {
  if {[net_shapes [$block findNet $name]] ne $shapes} {
    lappend changed $name
  }
}
puts "route_markers: [llength $changed] nets changed their shapes: $changed"

# First iteration's markers
set report $work/violations.rpt-1.rpt
if {![file exists $report]} {
  error "route_markers: the router wrote no $report"
}
set in [open $report]
set text [read $in]
close $in
set markers {}
set marker {}
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    set marker [list $type]
  } elseif {[regexp {^srcs: (.*)$} $line -> sources]} {
    lappend marker $sources
  } elseif {[regexp {^bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\S+)} $line \
      -> x1 y1 x2 y2 layer]} {
    lappend marker [list $x1 $y1 $x2 $y2] $layer
    lappend markers $marker
  }
}
set counts [dict create]
foreach marker $markers {
  lassign $marker type sources box layer
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  set nets {}
  set rules {}
  set kind other
  foreach source $sources {
    if {![regexp {^net:(.*)$} $source -> name]} {
      continue
    }
    lappend nets $name
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set rule [$net getNonDefaultRule]
    lappend rules [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
    set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
    foreach shape [dict get $before $name] {
      lassign $shape shape_layer sx1 sy1 sx2 sy2
      if {$shape_layer ne $layer} {
        continue
      }
      set across [expr {($direction eq "HORIZONTAL" && $sy2 - $sy1 > $sx2 - $sx1) \
        || ($direction eq "VERTICAL" && $sx2 - $sx1 > $sy2 - $sy1)}]
      if {$across && $sx1 <= $x2 && $x1 <= $sx2 && $sy1 <= $y2 && $y1 <= $sy2} {
        set kind non_preferred
      }
    }
  }
  dict incr counts "$type | $layer | $kind | [lsort -unique $rules]"
  puts "route_markers: marker $type on $layer at $box, nets $nets, rules $rules, $kind"
}
puts "route_markers: [llength $markers] markers in the first iteration"
dict for {key count} $counts {
  puts "route_markers: $count x $key"
}
