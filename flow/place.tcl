# Global placement
# Timing-driven placement stays off, because it fails on IHP once scan flops are in.
source [file join [file dirname [info script]] common.tcl]

load_stage pdn
floorplan_regions

# Port buffers
release_test_ports
buffer_ports
hold_test_ports
global_connect

# Rough pass for the pins
# It only needs to show where each port's logic lies, so it stops at 30% overflow.
global_placement -skip_io -density $::place_density -overflow 0.3

# Pins near their logic, on their own sides
pin_constraints
place_pins -hor_layers $::pin_layer_horizontal -ver_layers $::pin_layer_vertical \
  -min_distance 2

# Final pass
global_placement -density $::place_density

save_stage place
