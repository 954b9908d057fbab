# Pins by side
source [file join [file dirname [info script]] common.tcl]

load_stage macros
set block [ord::get_db_block]
set die [$block getDieArea]
floorplan_regions

# Clock at the spine
# clk enters the west edge level with the middle of the spine, where the trunk starts.
set srams [find_srams]
set spine_bottom [to_micron [[[dict get $srams "2 0"] getBBox] yMax]]
set spine_top [to_micron [[[dict get $srams "1 2"] getBBox] yMin]]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set pin_depth 1.0
set pin_width 0.4
place_pin -pin_name clk -layer $::pin_layer_horizontal \
  -location [list [expr {[to_micron [$die xMin]] + $pin_depth / 2}] $spine_middle] \
  -pin_size [list $pin_depth $pin_width]

# Stream handshakes side by side
# Every tready is the AND of the three tvalid, so the six pins are kept together to
# hold that port-to-port path to a few gates and no long wire. The group is kept in
# the database, so the later pin placement after the rough pass keeps it too.
set_io_pin_constraint -group -order \
  -pin_names {rx_a_tvalid rx_b1_tvalid rx_b2_tvalid rx_a_tready rx_b1_tready rx_b2_tready}

# Other pins
pin_constraints
place_pins -hor_layers $::pin_layer_horizontal -ver_layers $::pin_layer_vertical \
  -min_distance 2

save_stage pins
