# ---------------------------------------------------------------------------
# floorplan.tcl : dpd_lane die, rows, scan flops, pins and taps
# ---------------------------------------------------------------------------

set corners {SS}
source flow/dpd_lane/setup.tcl
source flow/common/spine.tcl
source flow/common/reference.tcl

read_physical_views
read_verilog $build_dir/synth.v
link_design $design
read_constraints $flow_sdc
check_constraints

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

# The swap comes before the die is sized, so that the scan flops count in
# the utilization.
scan_swap scan_en

# ---------------------------------------------------------------------------
# Die size
# ---------------------------------------------------------------------------

# The core holds the cells at 58%. Its aspect makes the top outline 2.4:1,
# with two rows of four tiles round the spine and stacks of SRAMs at both
# ends, in the top's own terms (flow/dpd_actuator/floorplan.tcl):
#   top width  = west stacks + 4 tile widths + 5 channels + east stacks + 2 margins
#   top height = 2 tile heights + spine + 2 margins
# The spine takes the rows that the measured cut across its centre needs,
# rounded up to a whole step of 8 rows, as the top grows it from its
# aligned height. An SRAM (42 um) stands beside a tile row, never in the
# spine, so a stack holds two SRAMs for every SRAM height that the tile
# row spans, and the solution is repeated until the stacks hold.
#
# The height is solved first and rounded to the nearest pair of rows, and
# the width then takes the whole sites that hold the core area at 58%, so
# the start is never denser than planned. The die keeps a margin of 1.08 um
# (20 sites, 4 rows) round the core.

set utilization   0.58
set top_aspect    2.4
set sram_height   42.0
set input_srams   3
set output_srams  4
set margin        1.08

# The top's terms: SRAM column and channel in whole sites, and its margin.
set sram_column   [expr {0.054 * round(21.0 / 0.054)}]
set channel       [expr {0.054 * round(10.0 / 0.054)}]
set top_margin    2.16

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$cell_area / $utilization}]

set spine [spine_height [llength [get_ports x_in*]] [llength [get_ports y_out*]] [llength [get_ports coef_in*]]]
report_spine $spine
set spine_rows   [expr {8 * int(ceil([spine_measured_rows] / 8.0))}]
set spine_height [expr {$spine_rows * 0.27}]
puts [format "spine: %d wires measured need %d rows, %d in steps of 8 rows, %.2f um" \
    $spine_measured_cut [spine_measured_rows] $spine_rows $spine_height]

proc stacks_width {stacks} {
    global sram_column channel
    expr {$stacks * ($sram_column + $channel) - $channel}
}

proc top_outline {die_width die_height stacks} {
    global channel top_margin spine_height
    lassign $stacks west east
    set width  [expr {[stacks_width $west] + [stacks_width $east] \
                      + 4 * $die_width + 5 * $channel + 2 * $top_margin}]
    set height [expr {2 * $die_height + $spine_height + 2 * $top_margin}]
    list $width $height
}

proc top_width_excess {core_height stacks} {
    global core_area margin top_aspect
    lassign [top_outline [expr {$core_area / $core_height + 2 * $margin}] \
                         [expr {$core_height + 2 * $margin}] $stacks] width height
    expr {$width - $top_aspect * $height}
}

proc solve_core_height {stacks} {
    set low  10.0
    set high 1000.0
    while {$high - $low > 0.001} {
        set middle [expr {($low + $high) / 2}]
        if {[top_width_excess $middle $stacks] > 0} {
            set low $middle
        } else {
            set high $middle
        }
    }
    return $low
}

set stacks {1 1}
while 1 {
    set solved_height [solve_core_height $stacks]
    set per_stack [expr {2 * int(($solved_height + 2 * $margin) / $sram_height)}]
    if {$per_stack == 0} {
        flow_fail "a tile row of [format %.1f $solved_height] um is lower than one SRAM"
    }
    set needed [list [expr {($input_srams + $per_stack - 1) / $per_stack}] \
                     [expr {($output_srams + $per_stack - 1) / $per_stack}]]
    if {$needed eq $stacks} break
    set stacks $needed
}

set row_height  0.27
set site_width  0.054
set core_height [expr {2 * $row_height * round($solved_height / (2 * $row_height))}]
set core_width  [expr {$site_width * ceil($core_area / $core_height / $site_width - 1e-9)}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

# A grade that drops in for another takes that grade's die and core
# instead (flow/common/reference.tcl); the cells must then fit that core.
set reference [floorplan_reference dpd_lane]
if {$reference ne ""} {
    lassign [reference_die $reference] die_width die_height core_x0 core_y0 core_x1 core_y1
    if {$core_x0 != $margin || $core_y0 != $margin} {
        flow_fail "the reference core starts at $core_x0 $core_y0, not at the margin of $margin um"
    }
    set core_width  [expr {$core_x1 - $core_x0}]
    set core_height [expr {$core_y1 - $core_y0}]
}
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
apply_stage_settings

lassign [top_outline $die_width $die_height $stacks] top_width top_height
puts [format "floorplan: cells %.1f um2 with scan flops, core %.3f x %.3f um, %.1f%%, die %.3f x %.3f um" \
    $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}] \
    $die_width $die_height]
puts [format "floorplan: die area %.1f um2, top about %.1f x %.1f um, %.3f:1, SRAM stacks %d west and %d east, %d SRAMs each" \
    [expr {$die_width * $die_height}] $top_width $top_height [expr {$top_width / $top_height}] {*}$stacks $per_stack]

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Spine pins on the north edge, with the clock at its middle. The lane+1
# exchange is on the east edge and the lane-1 exchange on the west edge.
# nb_p2_t3_out also leaves by the west edge, since lane 0's west side faces
# lane 7 across the west end. Each bit of an east output faces the same bit
# of its west partner, so that tiles of one row join straight across the
# channel.

# A grade that drops in for another places its pins as that grade's stand.
if {$reference ne ""} {
    read_reference_pins $reference
} else {

proc port_names {patterns} {
    lmap port [get_ports -quiet $patterns] { get_full_name $port }
}

proc bit_count {pattern} {
    llength [get_ports -quiet $pattern]
}

set north [port_names {x_in* coef_in* adv_in y_out* scan_en scan_in scan_out}]
set east  [port_names {nb_t4_out* nb_lead_in*}]
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $east  -region right:*

# Pairs across the channel: the T4 export against the lag input, and the
# lead input against the lead output where the tile has one.
set facing {}
set pairs  [list nb_t4_out nb_lag_in [bit_count nb_t4_out*] \
                 nb_lead_in nb_lead_out [bit_count nb_lead_out*]]
foreach {east_port west_port width} $pairs {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend facing "$east_port\[$bit\]" "$west_port\[$bit\]"
    }
}
set_io_pin_constraint -mirrored_pins $facing

# The lag inputs without a partner (p2 of lane n-2 at TAPS = 2) come along
# the spine from two tiles away, so they stand on the north edge with the
# other spine pins. On the west edge they turned down into the channel
# beside the wires that leave it, and that channel mouth was the most used
# gcell of the top's global route. Lane 0's T3 export keeps the half of
# the west edge nearer the north edge.
set unpartnered [lmap name [port_names {nb_lag_in* nb_lead_out* nb_p2_t3_out*}] {
    if {$name in $facing} continue
    set name
}]
set spine_lag [lsearch -all -inline -glob $unpartnered nb_lag_in*]
set west      [lsearch -all -inline -not -glob $unpartnered nb_lag_in*]
if {[llength $spine_lag]} {
    set_io_pin_constraint -pin_names $spine_lag -region top:*
}
if {[llength $west]} {
    set_io_pin_constraint -pin_names $west -region left:[expr {$die_height / 2}]-$die_height
}

place_pin -pin_name clk_dsp -layer M5 -location [list [expr {$die_width / 2}] $die_height] \
    -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0

}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
