# ---------------------------------------------------------------------------
# pdn.tcl : dpd_actuator power grid from M1 rails to the M9 mesh
# ---------------------------------------------------------------------------

set corners {SS}
source flow/dpd_actuator/setup.tcl

read_db $build_dir/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# M1 rails with M2 followers, M5 and M6 straps over the top's own rows, M7
# straps across the whole core, and an M8 and M9 mesh over the whole block.
# The bumps land on M9. The M5 and M6 straps stop at the tiles, whose
# abstracts fill M1 to M6.
#
# The stacks from the M2 rails to the M5 straps keep their M3 and M4 pads
# on the routing tracks. Off the tracks, the pads at each M5 strap closed
# about a third of the M4 tracks there, and every east-west wire of the
# spine crosses fifty such straps.
#
# The M7 straps repeat every 5.4 um, as the tiles' M6 pins do. Sign-off
# feeds each tile's current at one point of its pins, near its middle, and
# the drop there was set by the M6 pin between that point and the nearest
# M7 straps: at a 10.8 um pitch the worst tile read 2.22% of VDD, at twice
# the width 1.97%, and at 5.4 um 1.66%.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe  -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe  -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe  -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe  -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe  -grid top -layer M7 -width 0.544 -spacing 0.416 -pitch 5.4  -offset 2.000
add_pdn_stripe  -grid top -layer M8 -width 1.600 -spacing 1.600 -pitch 21.6 -offset 4.000
add_pdn_stripe  -grid top -layer M9 -width 1.600 -spacing 1.600 -pitch 21.6 -offset 4.000
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5} -ongrid {M3 M4}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's own V6 arrays put cuts 34 nm apart, where the kit wants 45 nm
# between its 32 nm cuts, and its V8 arrays fail sign-off's check of the
# GDS wires, so both connections get an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------------
# Tiles
# ---------------------------------------------------------------------------

# The tiles' M6 supply pins join the M7 straps that cross them.
define_pdn_grid -name tiles -macro -cells dpd_lane -voltage_domains CORE -halo 1.0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------

# M5 straps cross each SRAM's M4 supply stripes and meet the core's M6
# straps above. The stripes end 0.048 um inside the SRAM's edges, so the
# straps start 0.94 um in and repeat every 2.4 um, which keeps the last
# pair clear of the east edge: a strap over the end of a stripe leaves no
# room for a via.
define_pdn_grid -name srams -macro -cells $sram_macro -voltage_domains CORE -halo 1.0
add_pdn_stripe  -grid srams -layer M5 -width 0.120 -spacing 0.072 -pitch 2.4 -offset 1.000
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

check_supplies -floorplanning

write_db $build_dir/pdn.odb
