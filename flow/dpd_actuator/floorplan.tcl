# ---------------------------------------------------------------------------
# floorplan.tcl : dpd_actuator outline, tiles, SRAMs and pins
# ---------------------------------------------------------------------------

set corners {SS}
source flow/dpd_actuator/setup.tcl
source flow/common/spine.tcl
source flow/dpd_actuator/spine_cut.tcl
source flow/common/spares.tcl
source flow/common/reference.tcl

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
set sram        [$db findMaster fakeram_256x64]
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
set input_srams  [numbered {in_ram([0-9]+)}  [instances_of fakeram_256x64]]
set output_srams [numbered {out_ram([0-9]+)} [instances_of fakeram_256x64]]

proc tile_bits {pattern} {
    llength [lsearch -all -glob [lmap term [$::tile getMTerms] { $term getName }] $pattern]
}

# ---------------------------------------------------------------------------
# Spine
# ---------------------------------------------------------------------------

set spine        [spine_height [tile_bits x_in*] [tile_bits y_out*] [tile_bits coef_in*]]
set spine_height [dict get $spine height]
report_spine $spine

# The north tiles stand flipped in y and the south tiles do not, so their
# M4 pins fall on the same tracks only where the two rows stand a whole
# number of M4 pitches apart, after the flip. The spine is grown by whole
# rows until they do, which is every 8 rows (2.16 um).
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
set spine_rows  [expr {round($spine_height / 0.27)}]
set derived     $spine_rows
while {(2 * $tile_dbu + $spine_rows * $row_dbu - 2 * $pin_centre) % $m4_pitch} {
    incr spine_rows
}
set aligned $spine_rows

# The planned cut left out the clock wires and the coefficient banks' read
# and select logic, which the routed top showed to cross the spine as well.
# The spine is therefore sized from the cut at the centre that the routed
# top's global route measured, at the same fill, in whole steps of 8 rows
# from the aligned height, so that both tile rows stay on the M4 tracks.
set measured      [spine_wire_height $spine_measured_cut]
set measured_rows [spine_measured_rows]
set spine_rows    [expr {$aligned + 8 * int(ceil(($measured_rows - $aligned) / 8.0))}]
set spine_height  [expr {$spine_rows * 0.27}]
puts [format "spine: %d rows planned, %d aligned, %d wires measured need %.2f um, %d rows, %.2f um" \
    $derived $aligned $spine_measured_cut $measured $spine_rows $spine_height]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Two rows of four tiles with the spine between them and SRAM stacks at
# both ends:
#   width  = west stacks + 4 tiles + 5 channels + east stacks
#   height = 2 tiles + spine
# An SRAM stands beside a tile row, never in the spine, where the sample
# pins enter and leave. A tile row lower than two SRAMs therefore holds one
# SRAM in each stack, and a die lower than four SRAMs and the output pin
# window puts the output SRAMs in two stacks of two.

set channel      [on_sites 10.0]
set sram_column  [on_sites 21.0]
# The margin is a whole number of sites, rows and M4 and M5 pitches, so
# that the core's rows and sites meet the tracks, which count from the
# die's corner, every 8 rows and every 8 sites.
set margin       2.16

set per_stack    [expr {2 * int($tile_height / $sram_height)}]
set west_stacks  [expr {([llength $input_srams]  + $per_stack - 1) / $per_stack}]
set east_stacks  [expr {([llength $output_srams] + $per_stack - 1) / $per_stack}]
set stack_pitch  [expr {$sram_column + $channel}]
set west_width   [expr {$west_stacks * $stack_pitch - $channel}]
set east_width   [expr {$east_stacks * $stack_pitch - $channel}]

set core_width   [sites_above [expr {$west_width + $east_width + 4 * $tile_width + 5 * $channel}]]
set core_height  [on_rows     [expr {2 * $tile_height + $spine_height}]]
set die_width    [expr {$core_width + 2 * $margin}]
set die_height   [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# A grade that drops in for another must come to that grade's die, since
# its macros are placed from the same terms (flow/common/reference.tcl).
set reference [floorplan_reference dpd_actuator]
if {$reference ne ""} {
    set solved [lmap value [list $die_width $die_height] { expr {round($value * $dbu)} }]
    set given  [lmap value [lrange [reference_die $reference] 0 1] { expr {round($value * $dbu)} }]
    if {$solved ne $given} {
        flow_fail "the solved die $solved is not the reference die $given"
    }
}
apply_stage_settings

set core_north  [expr {$margin + $core_height}]
set spine_south [expr {$margin + $tile_height}]
set spine_north [expr {$spine_south + $spine_height}]
set tiles_west  [expr {$margin + $west_width + $channel}]
set tiles_east  [expr {$tiles_west + 4 * $tile_width + 3 * $channel}]

puts [format "floorplan: die %.3f x %.3f um, %.2f:1, tile %.3f x %.3f um, spine %.2f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $tile_width $tile_height $spine_height]
puts [format "floorplan: die height %.1f um against 4 SRAMs and the pin window %.1f um, %d SRAMs a stack, stacks %d west and %d east" \
    $die_height [expr {4 * $sram_height + $spine_height}] $per_stack $west_stacks $east_stacks]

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
# moves it only down, 0 either way.
proc place_fixed {inst x y orientation {y_direction 0}} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x0 y0
    set site [expr {round(0.054 * $::dbu)}]
    set row  [expr {round(0.27 * $::dbu)}]
    set best {}
    foreach dy {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7} {
        if {$y_direction < 0 && $dy > 0} continue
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
# SRAM stacks
# ---------------------------------------------------------------------------

# Input SRAMs stand at the west end, mirrored (FN, written MY) so that their
# pins face east towards the feeders. Output SRAMs stand at the east end
# unmirrored, pins facing west towards the output stage. Each stack holds
# one SRAM flush with the south edge of the core and one near its north
# edge, as high as the M4 tracks allow, and the stack next to the tiles
# fills first. The pins keep
# the rest of the 21 um column free on their side.

set sram_step  [expr {0.27 * ceil($sram_height / 0.27 - 1e-6)}]
set sram_south $margin
set sram_north [rows_below [expr {$core_north - $sram_height}]]
set per_half   [expr {$per_stack / 2}]

proc sram_slot {slot} {
    global per_half per_stack sram_south sram_north sram_step
    set stack [expr {$slot / $per_stack}]
    set level [expr {$slot % $per_stack}]
    if {$level < $per_half} {
        set y [expr {$sram_south + $level * $sram_step}]
    } else {
        set y [expr {$sram_north - ($level - $per_half) * $sram_step}]
    }
    list $stack $y
}

set slot 0
foreach inst $input_srams {
    lassign [sram_slot $slot] stack y
    set column_west [expr {$tiles_west - $channel - $sram_column - $stack * $stack_pitch}]
    place_fixed $inst [on_sites $column_west] $y MY -1
    incr slot
}

set slot 0
foreach inst $output_srams {
    lassign [sram_slot $slot] stack y
    set column_east [expr {$tiles_east + $channel + $sram_column + $stack * $stack_pitch}]
    place_fixed $inst [sites_below [expr {$column_east - $sram_width}]] $y R0 -1
    incr slot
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
# are kept free from 3 um inside one tile to 3 um inside the next. A
# speed grade may keep them deeper (FLOW_MOUTH_DEPTH, grades.mk).
set mouth_depth 3.0
if {[info exists ::env(FLOW_MOUTH_DEPTH)] && $::env(FLOW_MOUTH_DEPTH) ne ""} {
    set mouth_depth $::env(FLOW_MOUTH_DEPTH)
}
set mouth_reach 3.0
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
        create_blockage -region [list [expr {$x1 - $mouth_reach}] [lindex $band 0] \
                                      [expr {$next_x0 + $mouth_reach}] [lindex $band 1]]
    }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Samples in on the west edge and out on the east edge, on M4 and M6 and
# centred on the spine. APB and pclk on the south edge under the west
# stacks. clk_dsp enters at the foot of the west channel, where its trunk
# climbs to the spine, with rst_dsp_n beside it. The scan ports follow
# east of them. Chain k enters tile k first, so its two ports stand under
# that tile's column, and its wires cross the south tile on M7 rather than
# run along the spine. Chain 8 and the scan controls stand under lane 7.

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

set west_channel [expr {$tiles_west - $channel / 2}]

# A grade that drops in for another places its pins as that grade's stand.
if {$reference ne ""} {
    read_reference_pins $reference
} else {
set_io_pin_constraint -pin_names [port_names {in_data* in_valid tx_on}] \
    -region left:$spine_south-$spine_north
set_io_pin_constraint -pin_names [port_names {out_data* out_valid}] \
    -region right:$spine_south-$spine_north
set_io_pin_constraint -pin_names [port_names {apb_* pclk presetn}] \
    -region bottom:0-[expr {$tiles_west - $channel}]
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$tiles_west + $column * ($tile_width + $channel)}]
    set south [expr {7 - $column}]
    set_io_pin_constraint -pin_names [list "scan_in\[$column\]" "scan_out\[$column\]" \
                                           "scan_in\[$south\]" "scan_out\[$south\]"] \
        -region bottom:$x-[expr {$x + $tile_width}]
}
set_io_pin_constraint -pin_names {scan_en scan_mode scan_in[8] scan_out[8]} \
    -region bottom:$tiles_west-[expr {$tiles_west + $tile_width}]

place_pin -pin_name clk_dsp   -layer M7 -location [list $west_channel 0] -force_to_die_boundary
place_pin -pin_name rst_dsp_n -layer M5 -location [list [expr {$west_channel + 2.0}] 0] -force_to_die_boundary
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.0
}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width 12.0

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
