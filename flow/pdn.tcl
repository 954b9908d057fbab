# Power grid
source [file join [file dirname [info script]] common.tcl]

load_stage scan

# Strap sizes
# The budget is 2% of 1.2 V (24 mV) per rail, with the current limits of the copied
# technology LEF (half the kit's): Metal1 0.5 mA/um, Metal2 to Metal5 1 mA/um,
# TopMetal1 7.5 mA/um, Via1 to Via4 0.2 mA and TopVia1 0.7 mA a cut. We size for
# 80 mW in all, with one SRAM at its full rate (91 pJ an access at 115 MHz, 10.5 mW
# or 8.7 mA) and the logic at 57 mW/mm2 where placement packs it.
#
# Metal1 rails (0.44 um, 0.307 ohm/um) carry 0.36 uA/um and are fed from both ends
# by the TopMetal1 straps. At a strap pitch of 100.8 um a rail drops 0.12 mV and
# carries at most 18 uA (limit 220 uA). A rail-to-strap via stack has about nine cuts
# a level, about 10 ohm for 36 uA, so 0.4 mV.
#
# Metal5 straps feed the SRAMs' Metal4 pins. The VDD! pins of a macro span only
# 38.8 um, so a VDD strap must recur within that: 1.2 um straps at 30.24 um (eight
# rows) always cross at least one. If one strap feeds a whole macro, 8.7 mA over
# 784 um gives 11 uA/um; between TopMetal1 straps 100.8 um apart that is at most
# 0.56 mA in the strap (limit 1.2 mA) and 1.2 mV of drop. A TopMetal1 crossing then
# passes about 1.1 mA through four TopVia1 cuts (limit 2.8 mA).
#
# TopMetal1 straps are the block's supply pins. Fed only at the core's north and south
# ends, a 2.2 um strap carries 2.8 mA (limit 16.5 mA) and drops 10.2 mV, so the grid
# stays under 11 mV of the 24 mV with the chip's connection still to come.

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap positions
# Metal5 straps run along the middle of a row, clear of the rails, so that every
# rail-to-TopMetal1 via stack has room. TopMetal1 straps go in VDD and VSS pairs with
# one pair on the street's centre line, so that the rails in the streets between the
# SRAMs reach both supplies.
set row_height [to_micron [[find_site] getHeight]]
set metal5_spacing [expr {$::metal5_pitch / 2 - $::metal5_width}]
set metal5_offset [expr {2.5 * $row_height - $::metal5_width / 2}]
set core [[ord::get_db_block] getCoreArea]
set srams [find_srams]
set street_middle [expr {([to_micron [[[dict get $srams "1 0"] getBBox] xMax]] \
  + [to_micron [[[dict get $srams "1 1"] getBBox] xMin]]) / 2 - [to_micron [$core xMin]]}]
set pair_half [expr {$::topmetal1_width + $::topmetal1_spacing / 2}]
set topmetal1_offset [expr {fmod($street_middle - $pair_half, $::topmetal1_pitch)}]

# Core grid
# No ring and nothing on TopMetal2, which is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $::metal5_width -pitch $::metal5_pitch \
  -spacing $metal5_spacing -offset $metal5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $::topmetal1_width \
  -pitch $::topmetal1_pitch -spacing $::topmetal1_spacing -offset $topmetal1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM supply pins
# The core's Metal5 straps cross the macros' upright Metal4 pins.
define_pdn_grid -name sram -macro -cells $::sram_master -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

save_stage pdn
