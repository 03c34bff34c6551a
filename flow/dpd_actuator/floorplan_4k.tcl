# ---------------------------------------------------------------------------
# floorplan_4k.tcl : deep-capture derivative's outline, SRAMs and pins
# ---------------------------------------------------------------------------

set corners {SS}
source flow/dpd_actuator/setup.tcl
source flow/common/spine.tcl
source flow/dpd_actuator/spine_cut.tcl
source flow/common/spares.tcl

read_physical_views
read_verilog $build_dir/synth.v
link_design $design
read_constraints $flow_sdc
check_constraints

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

scan_swap scan_en

# ---------------------------------------------------------------------------
# Masters and instances
# ---------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} { expr {double($value) / $::dbu} }

# Every offset is a whole number of sites (0.054 um) across and of rows
# (0.27 um) up, so that macros sit on the placement grid.
proc on_sites {value} { expr {0.054 * round($value / 0.054)} }
proc on_rows  {value} { expr {0.27  * round($value / 0.27)} }
proc rows_below  {value} { expr {0.27  * floor($value / 0.27 + 1e-6)} }
proc sites_below {value} { expr {0.054 * floor($value / 0.054 + 1e-6)} }
proc sites_above {value} { expr {0.054 * ceil($value / 0.054 - 1e-6)} }

set tile        [$db findMaster dpd_lane]
set sram        [$db findMaster $sram_macro]
set tile_width  [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
set sram_width  [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]

proc instances_of {master} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set inst
    }
}

# Instances whose name matches pattern, in the order of the number that
# the pattern captures.
proc numbered {pattern insts} {
    set found {}
    foreach inst $insts {
        if {[regexp $pattern [$inst getName] -> number]} {
            lappend found [list $number $inst]
        }
    }
    lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

set lanes        [numbered {^u_lane([0-9]+)$} [instances_of dpd_lane]]
set input_srams  [numbered {in_ram([0-9]+)}  [instances_of $sram_macro]]
set output_srams [numbered {out_ram([0-9]+)} [instances_of $sram_macro]]

proc tile_bits {pattern} {
    llength [lsearch -all -glob [lmap term [$::tile getMTerms] { $term getName }] $pattern]
}

# ---------------------------------------------------------------------------
# Spine and outline
# ---------------------------------------------------------------------------

# Two rows of four tiles with the spine between them, and two columns of
# 256x128 SRAMs at each end. An 84 um SRAM stands two high in a column only
# where the core is two SRAMs and a band tall, so the height follows from
# the stacks:
#   height = 2 tiles + spine >= 2 SRAMs + band
# The spine grows from the rows that put both tile rows on the M4 tracks,
# in steps of 8 rows (2.16 um), until the band between two stacked SRAMs
# is FLOW_STACK_BAND um or more. The width then follows from the start
# utilization over every instance.

set stack_band 18.0
if {[info exists ::env(FLOW_STACK_BAND)] && $::env(FLOW_STACK_BAND) ne ""} {
    set stack_band $::env(FLOW_STACK_BAND)
}
set west_single outer
if {[info exists ::env(FLOW_WEST_SINGLE)] && $::env(FLOW_WEST_SINGLE) ne ""} {
    set west_single $::env(FLOW_WEST_SINGLE)
}
if {$west_single ni {outer inner}} {
    flow_fail "FLOW_WEST_SINGLE is outer or inner, not '$west_single'"
}

# The north tiles stand flipped in y and the south tiles do not, so their
# M4 pins fall on the same tracks only where the two rows stand a whole
# number of M4 pitches apart, after the flip.
proc tile_pin_centres {layer_name} {
    set centres {}
    foreach term [$::tile getMTerms] {
        foreach mpin [$term getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne $layer_name} continue
                lappend centres [expr {([$shape yMin] + [$shape yMax]) / 2}]
            }
        }
    }
    return $centres
}

set m4_pitch    [[[$db getTech] findLayer M4] getPitch]
set row_dbu     [expr {round(0.27 * $dbu)}]
set tile_dbu    [$tile getHeight]
set pin_centre  [lindex [tile_pin_centres M4] 0]
set spine_rows  [spine_measured_rows]
while {(2 * $tile_dbu + $spine_rows * $row_dbu - 2 * $pin_centre) % $m4_pitch} {
    incr spine_rows
}
set aligned     $spine_rows
set sram_step   [expr {0.27 * ceil($sram_height / 0.27 - 1e-6)}]
while {2 * $tile_height + $spine_rows * 0.27 < 2 * $sram_step + $stack_band - 1e-6} {
    incr spine_rows 8
}
set spine_height [expr {$spine_rows * 0.27}]
puts [format "spine: %d rows for the measured cut of %d wires, %d aligned, %d rows for a %.1f um band, %.2f um" \
    [spine_measured_rows] $spine_measured_cut $aligned $spine_rows $stack_band $spine_height]

# Instances at the floorplan: tiles, SRAMs and the top's own cells after
# the scan swap.
set instance_area 0.0
set cell_area     0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set instance_area [expr {$instance_area + $size}]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + $size}]
    }
}

set channel      [on_sites 10.0]
set sram_column  [on_sites 27.0]
set start        0.52
# The margin is a whole number of sites, rows and M4 and M5 pitches, so
# that the core's rows and sites meet the tracks.
set margin       2.16

set core_height  [on_rows [expr {2 * $tile_height + $spine_height}]]
set core_width   [sites_above [expr {$instance_area / ($start * $core_height)}]]
set tiles_span   [expr {4 * $tile_width + 3 * $channel}]
set end_width    [sites_below [expr {($core_width - $tiles_span) / 2}]]
if {$end_width < 2 * $sram_column + $channel} {
    flow_fail [format "each end is %.2f um wide, less than two SRAM columns and a channel" $end_width]
}
set die_width    [expr {$core_width + 2 * $margin}]
set die_height   [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
apply_stage_settings

set core_north  [expr {$margin + $core_height}]
set spine_south [expr {$margin + $tile_height}]
set spine_north [expr {$spine_south + $spine_height}]
set tiles_west  [expr {$margin + $end_width}]
set tiles_east  [expr {$tiles_west + $tiles_span}]

puts [format "floorplan: die %.3f x %.3f um, %.3f:1, %.0f um2, tile %.3f x %.3f um, spine %.2f um" \
    $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}] \
    $tile_width $tile_height $spine_height]
puts [format "floorplan: instances %.0f um2 (cells %.0f um2) over a core of %.0f um2, %.2f%% at the start" \
    $instance_area $cell_area [expr {$core_width * $core_height}] \
    [expr {100.0 * $instance_area / ($core_width * $core_height)}]]
puts [format "floorplan: ends %.2f um wide, two %.2f um SRAM columns and a %.2f um channel each" \
    $end_width $sram_column $channel]

# ---------------------------------------------------------------------------
# Tiles
# ---------------------------------------------------------------------------

# Lanes 0 to 3 run west to east in the north row, flipped north to south
# (FS, written MX) so that their spine pins face the spine. Lanes 7 to 4 run
# west to east in the south row, flipped east to west (FN, written MY) so
# that their lane+1 pins face west. Every neighbour pair then faces across
# one channel, lanes 3 and 4 across the east end and lanes 7 and 0 across
# the west end.

# Pins of a macro that lie on no routing track of their layer. A pin on a
# horizontal layer must sit on a track in y, one on a vertical layer in x.
proc off_track_pins {inst} {
    set block [ord::get_db_block]
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                if {[$layer getRoutingLevel] < 2} continue
                set box [odb::Rect]
                $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                [$inst getTransform] apply $box
                set grid [$block findTrackGrid $layer]
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    lassign [$grid getGridPatternY 0] origin tracks step
                    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                } else {
                    lassign [$grid getGridPatternX 0] origin tracks step
                    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                }
                if {($centre - $origin) % $step} {
                    incr count
                }
            }
        }
    }
    return $count
}

# Places a macro on the site grid at x y, then moves it by whole sites and
# rows, the fewest that put its pins on the tracks. A y_direction of -1
# moves it only down, 1 only up, 0 either way.
proc place_fixed {inst x y orientation {y_direction 0}} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x0 y0
    set site [expr {round(0.054 * $::dbu)}]
    set row  [expr {round(0.27 * $::dbu)}]
    set best {}
    foreach dy {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7} {
        if {$y_direction < 0 && $dy > 0} continue
        if {$y_direction > 0 && $dy < 0} continue
        foreach dx {0 1 -1 2 -2 3 -3 4 -4} {
            $inst setLocation [expr {$x0 + $dx * $site}] [expr {$y0 + $dy * $row}]
            if {![off_track_pins $inst]} {
                set best [list $dx $dy]
                break
            }
        }
        if {[llength $best]} break
    }
    if {![llength $best]} {
        flow_fail "[$inst getName] finds no place within 4 sites and 7 rows with its pins on tracks"
    }
    $inst setPlacementStatus FIRM
}

for {set column 0} {$column < 4} {incr column} {
    set x [expr {$tiles_west + $column * ($tile_width + $channel)}]
    place_fixed [lindex $lanes $column]              $x $spine_north MX
    place_fixed [lindex $lanes [expr {7 - $column}]] $x $margin      MY
}



# ---------------------------------------------------------------------------
# SRAM columns
# ---------------------------------------------------------------------------

# Each end holds two columns next to its channel, each an SRAM and the
# wiring strip on its pin side. Input SRAMs stand at the west end mirrored
# (FN, written MY), pins facing east towards the feeders; output SRAMs at
# the east end unmirrored, pins facing west towards the output stage. A
# full column holds one SRAM flush with the south edge of the core and one
# as high at the north edge as the M4 tracks allow, with the band between
# them. At the west end one column holds a single SRAM at the north edge
# (FLOW_WEST_SINGLE), so that the south of that column stays free for the
# clock entry and the APB logic. The rest of each end, between the outer
# column and the die edge, is free for the port buffers.

set sram_south $margin
set sram_north [rows_below [expr {$core_north - $sram_height}]]
set band_south [expr {$sram_south + $sram_height}]
set band_north $sram_north

set west_inner [expr {$tiles_west - $channel - $sram_column}]
set west_outer [expr {$west_inner - $sram_column}]
set east_inner [expr {$tiles_east + $channel}]
set east_outer [expr {$east_inner + $sram_column}]

if {$west_single eq "outer"} {
    set west_slots [list [list $west_inner south] [list $west_inner north] [list $west_outer north]]
    set free_west  $west_outer
} else {
    set west_slots [list [list $west_outer south] [list $west_outer north] [list $west_inner north]]
    set free_west  $west_inner
}
set free_east [expr {$free_west + $sram_column}]
set east_slots [list [list $east_outer north] [list $east_inner north] [list $east_inner south] [list $east_outer south]]

foreach inst $input_srams slot $west_slots {
    lassign $slot column side
    if {$side eq "south"} {
        place_fixed $inst [on_sites $column] $sram_south MY 1
    } else {
        place_fixed $inst [on_sites $column] $sram_north MY -1
    }
}

foreach inst $output_srams slot $east_slots {
    lassign $slot column side
    set x [sites_below [expr {$column + $sram_column - $sram_width}]]
    if {$side eq "south"} {
        place_fixed $inst $x $sram_south R0 1
    } else {
        place_fixed $inst $x $sram_north R0 -1
    }
}

check_macros {MX MY R0}

set off_track 0
foreach inst [concat $lanes $input_srams $output_srams] {
    incr off_track [off_track_pins $inst]
}
if {$off_track} {
    flow_fail "$off_track macro pins lie on no track of their layer"
}
puts "floorplan: every macro pin lies on a track of its layer"

# The band as the SRAMs stand, since the moves onto the tracks take the
# north ones a few rows down.
set band_south [microns [tcl::mathfunc::max {*}[lmap inst $output_srams {
    set box [$inst getBBox]
    if {[$box yMin] > $core_north * $dbu / 2} continue
    $box yMax
}]]]
set band_north [microns [tcl::mathfunc::min {*}[lmap inst $output_srams {
    set box [$inst getBBox]
    if {[$box yMin] < $core_north * $dbu / 2} continue
    $box yMin
}]]]
puts [format "floorplan: west SRAM columns at %.2f and %.2f um, single SRAM in the %s column, free south of it from %.2f to %.2f um" \
    $west_outer $west_inner $west_single $free_west $free_east]
puts [format "floorplan: east SRAM columns at %.2f and %.2f um, band between stacked SRAMs %.2f to %.2f um" \
    $east_inner $east_outer $band_south $band_north]

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

# The top's cells go in the spine and at both ends. Each tile row, with
# the channels between its tiles, is blocked, and each SRAM keeps a halo
# of 2.16 um (8 rows) free for the wires to its pins. Rows left in a channel
# are dropped by their least width. A row's blockage reaches as far as its
# tiles do, since the moves onto the tracks take some of them a few sites
# past the nominal row.

set sram_halo 2.16
foreach row [list [lrange $lanes 0 3] [lrange $lanes 4 7]] {
    set boxes [lmap inst $row { $inst getBBox }]
    set west  [expr {min($tiles_west, [microns [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]])}]
    set east  [expr {max($tiles_east, [microns [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]])}]
    set south [microns [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]]
    set north [microns [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
    create_blockage -region [list $west $south $east $north]
}
foreach inst [concat $input_srams $output_srams] {
    set halo [expr {round($sram_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# The spine's rows at the mouth of each channel carry the wires that pass
# on to the farther tiles and those that turn to the pins at the tile
# ends, and its global route came within a track of full there. Cells in
# those rows add pins of their own, so the rows within 3 um of a tile row
# are kept free from 3 um inside one tile to 3 um inside the next.
#
# On this outline the rows within 6 um of the tiles are kept free along
# the whole of each tile row as well. The repair buffers of the
# coefficient broadcast lined up in the first rows under the tiles'
# coef_in pins, chained from tile to tile, and their wires filled the
# gcells there: with the mouths alone, and with a 3 um edge, the route
# stage left one track over (capacity 22 to 24, usage one more) under
# lanes 0 and 1. The spine is 12.96 um taller than its measured cut needs,
# since the SRAM stacks set the height, so 6 um at each edge costs no
# room. The mouths and the edges are blocked after the taps, row by row
# around them (below).
set mouth_depth 3.0
set mouth_reach 3.0
set edge_depth  6.0
# FLOW_TILE_EDGE (grades.mk) sets another edge depth in um, 0 for the
# mouths alone, for the record of the attempts.
if {[info exists ::env(FLOW_TILE_EDGE)] && $::env(FLOW_TILE_EDGE) ne ""} {
    set edge_depth $::env(FLOW_TILE_EDGE)
}
set mouths {}
foreach row [list [lrange $lanes 0 3] [lrange $lanes 4 7]] {
    set boxes [lmap inst $row { $inst getBBox }]
    set west  [microns [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]]
    set east  [microns [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]]
    set south [microns [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]]
    if {$edge_depth <= 0} {
        continue
    } elseif {$south > $spine_south} {
        lappend mouths [list $west [expr {$spine_north - $edge_depth}] $east $spine_north]
    } else {
        lappend mouths [list $west $spine_south $east [expr {$spine_south + $edge_depth}]]
    }
}
foreach row [list [lrange $lanes 0 3] [lrange $lanes 4 7]] {
    set boxes [lsort -real -index 0 [lmap inst $row {
        set box [$inst getBBox]
        list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
    }]]
    for {set index 1} {$index < [llength $boxes]} {incr index} {
        lassign [lindex $boxes [expr {$index - 1}]] x0 y0 x1 y1
        lassign [lindex $boxes $index] next_x0
        if {$y0 > $spine_south} {
            set band [list [expr {$spine_north - $mouth_depth}] $spine_north]
        } else {
            set band [list $spine_south [expr {$spine_south + $mouth_depth}]]
        }
        lappend mouths [list [expr {$x1 - $mouth_reach}] [lindex $band 0] [expr {$next_x0 + $mouth_reach}] [lindex $band 1]]
    }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Samples in on the west edge across the spine, and out on the east edge in
# the band between the stacked output SRAMs, on M4 and M6. APB and pclk on
# the south edge in the free south of the single SRAM's column, with
# clk_dsp and rst_dsp_n at its east side, so that the trunk climbs that
# column to the spine. The scan ports stand under the tile columns, as in
# the released top.

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

set clock_x [on_sites [expr {$free_east - 4.0}]]

set_io_pin_constraint -pin_names [port_names {in_data* in_valid tx_on}] \
    -region left:$spine_south-$spine_north
set_io_pin_constraint -pin_names [port_names {out_data* out_valid}] \
    -region right:[expr {$band_south + 1.0}]-[expr {$band_north - 1.0}]
set_io_pin_constraint -pin_names [port_names {apb_* pclk presetn}] \
    -region bottom:$free_west-[expr {$clock_x - 2.0}]
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$tiles_west + $column * ($tile_width + $channel)}]
    set south [expr {7 - $column}]
    set_io_pin_constraint -pin_names [list "scan_in\[$column\]" "scan_out\[$column\]" \
                                           "scan_in\[$south\]" "scan_out\[$south\]"] \
        -region bottom:$x-[expr {$x + $tile_width}]
}
set_io_pin_constraint -pin_names {scan_en scan_mode scan_in[8] scan_out[8]} \
    -region bottom:$tiles_west-[expr {$tiles_west + $tile_width}]

place_pin -pin_name clk_dsp   -layer M7 -location [list $clock_x 0] -force_to_die_boundary
place_pin -pin_name rst_dsp_n -layer M5 -location [list [expr {$clock_x + 2.0}] 0] -force_to_die_boundary
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.0

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width 12.0

# Mouth blockages, one a row, split around the taps of that row. On this
# outline the taps' pitch puts some of them inside the mouths, and a whole
# blockage over a fixed tap fails the placement check. A soft blockage
# let repair put 170 to 320 buffers there, and the global route then ran
# one or two tracks over at the mouths.
set taps [lmap inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    $inst getBBox
}]
set mouth_blockages 0
foreach mouth $mouths {
    lassign [lmap value $mouth { expr {round($value * $dbu)} }] west south east north
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $south || [$box yMin] >= $north} continue
        if {[$box xMax] <= $west || [$box xMin] >= $east} continue
        set inside [lsort -integer -index 0 [lmap tap $taps {
            if {[$tap yMin] != [$box yMin] || [$tap xMax] <= $west || [$tap xMin] >= $east} continue
            list [$tap xMin] [$tap xMax]
        }]]
        set x $west
        foreach span [concat $inside [list [list $east $east]]] {
            lassign $span low high
            if {$low > $x} {
                create_blockage -region [list [microns $x] [microns [$box yMin]] [microns $low] [microns [$box yMax]]]
                incr mouth_blockages
            }
            set x [expr {max($x, $high)}]
        }
    }
}
puts "floorplan: [llength $mouths] channel mouths blocked in $mouth_blockages row pieces around their taps"

# ---------------------------------------------------------------------------
# Register access
# ---------------------------------------------------------------------------

# Register access reads the SRAMs at both ends within one cycle, from its
# command register through the read multiplexers to its response register,
# so its registers and their clock gates are fixed in the rows nearest the
# middle of the spine. Left to the placer, they went anywhere between the
# west end and the middle, and a read of the east SRAMs then crossed the
# die twice. The window ends just west of the clock trunk's H-tree root,
# so that its clock trees stay within the west half of the spine and none
# of their wires crosses the spine's centre.

set access [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {
        if {![string match u_dsp_regs.* [$inst getName]]} continue
        set inst
    }]]
set access_count [llength $access]
set access_right [expr {round(([spine_centre_x] - 1.0) * $dbu)}]
set access_left  [expr {$access_right - round(20.0 * $dbu)}]
set access_y     [expr {($spine_south + $spine_north) / 2 * $dbu}]

# Rows across the 20 um window, nearest the spine's middle first. The cells
# go side by side, clear of the taps already there. The west end of the
# middle row is kept free for a group of spare gates, which a change of
# the register block can then reach.
set spare_room [spare_width]
set access_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $access_left || [$box xMax] < $access_right} continue
    lappend access_rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $access_y)}] $row]
}
foreach entry [lsort -real -index 0 $access_rows] {
    if {![llength $access]} break
    set row   [lindex $entry 1]
    set box   [$row getBBox]
    set site  [[$row getSite] getWidth]
    set taken [lmap inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set other [$inst getBBox]
        if {[$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} continue
        list [$other xMin] [$other xMax]
    }]
    set x [expr {[$box xMin] + $site * int(ceil(double($access_left - [$box xMin]) / $site))}]
    if {$spare_room} {
        lappend taken [list $x [expr {$x + $spare_room}]]
        set spare_room 0
    }
    while {[llength $access]} {
        set inst       [lindex $access 0]
        set cell_width [[$inst getMaster] getWidth]
        if {$x + $cell_width > $access_right} break
        set moved 0
        foreach span $taken {
            lassign $span low high
            if {$x < $high && $low < $x + $cell_width} {
                set x [expr {[$box xMin] + $site * int(ceil(double($high - [$box xMin]) / $site))}]
                set moved 1
            }
        }
        if {$moved} continue
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        lappend taken [list $x [expr {$x + $cell_width}]]
        set x [expr {$x + $cell_width}]
        set access [lrange $access 1 end]
    }
}
if {[llength $access]} {
    flow_fail "[llength $access] register access cells found no room, such as [[lindex $access 0] getName]"
}
puts "floorplan: $access_count register access cells fixed at the middle of the spine"

# ---------------------------------------------------------------------------
# Utilization of the top's own region
# ---------------------------------------------------------------------------

report_region_utilization floorplan dpd_lane 0.52

write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
