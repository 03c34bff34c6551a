# ---------------------------------------------------------------------------
# cts.tcl : dpd_actuator clock trunk and trees
# ---------------------------------------------------------------------------

# Setup is repaired at SS and hold at FF, so both corners are loaded. The
# SRAM's typical view stands in at FF as at SS.
set corners {SS FF}
source flow/dpd_actuator/setup.tcl
source flow/dpd_actuator/trunk.tcl
source flow/common/figures.tcl
read_liberty -corner FF $tile_dir/dpd_lane_FF.lib
read_liberty -corner FF $sram_lib

read_db $build_dir/place.odb
apply_stage_settings
read_constraints $flow_sdc
report_cell_figures place

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_point {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Clock wires are estimated as M5, near the layers that they take, in place
# of the platform's clock value, whose resistance is nearly three times as
# high.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# The tree builder puts macro clock pins on a tree of their own, which
# clocks them well ahead of the registers. The SRAM pins are taken off their
# gates here and joined again once the register trees stand. Each SRAM gets
# a clock gate of its own beside its pin, a copy of the one that clocked
# it, so that the leaf of its column reaches the gate on the tree and no
# long gated wire runs along the stack. With one gate for a stack, the far
# SRAMs of the taller die were clocked 40 to 75 ps after the registers.
set sram_clocks {}
set sram_gates  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_macro} continue
    set pin  [$inst findITerm clk]
    set net  [$pin getNet]
    set gate {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        flow_fail "[$inst getName] is clocked by no clock gate"
    }
    $pin disconnect
    lassign [pin_point $pin] x y
    if {$gate ni $sram_gates} {
        lappend sram_gates $gate
        set own_gate $gate
        set own_net  $net
    } else {
        set name "[$gate getName]_[lindex [split [$inst getName] .] end-1]"
        set own_gate [odb::dbInst_create $block [$gate getMaster] $name]
        set own_net  [odb::dbNet_create $block ${name}_clock]
        foreach term {CLK ENA SE} {
            [$own_gate findITerm $term] connect [[$gate findITerm $term] getNet]
        }
        [$own_gate findITerm GCLK] connect $own_net
    }
    $own_gate setLocation [expr {round(($x + 1.0) * $dbu)}] [expr {round($y * $dbu)}]
    $own_gate setPlacementStatus PLACED
    lappend sram_clocks [list $pin $own_net]
}
detailed_placement

# ---------------------------------------------------------------------------
# Trunk geometry
# ---------------------------------------------------------------------------

# The trunk climbs the west channel from the clk_dsp pin to the middle of
# the spine, runs east to the H-tree root at the middle of the tile row and
# splits twice into one tap for each tile column. A column's tap sits
# between its two tile clock pins, which face each other across the spine.
set clock_port [$block findBTerm clk_dsp]
set clock_net  [$clock_port getNet]
lassign [pin_point $clock_port] root_x root_y

# Lanes 0 to 3 stand west to east in the north row and lanes 7 to 4 in the
# south row, so lanes n and 7 - n share a column. The two tiles of a column
# stand up to a few sites apart, where their pins meet the tracks.
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dpd_lane"} continue
    if {![regexp {^u_lane([0-9]+)$} [$inst getName] -> lane]} continue
    dict lappend columns [expr {min($lane, 7 - $lane)}] [$inst findITerm clk_dsp]
}
set column_keys [lsort -integer [dict keys $columns]]
if {[llength $column_keys] != 4} {
    flow_fail "found [llength $column_keys] tile columns, not 4"
}

set tap_points {}
foreach key $column_keys {
    set pins [dict get $columns $key]
    lassign [pin_point [lindex $pins 0]] x_first y_first
    lassign [pin_point [lindex $pins 1]] x_second y_second
    lappend tap_points [list [expr {($x_first + $x_second) / 2}] [expr {($y_first + $y_second) / 2}]]
}
set spine_y [expr {([lindex $tap_points 0 1] + [lindex $tap_points 3 1]) / 2}]
set west_x  [expr {([lindex $tap_points 0 0] + [lindex $tap_points 1 0]) / 2}]
set east_x  [expr {([lindex $tap_points 2 0] + [lindex $tap_points 3 0]) / 2}]
set centre_x [expr {($west_x + $east_x) / 2}]
puts [format "trunk: root (%.2f, %.2f), spine at %.2f, H-tree root %.2f, branches %.2f and %.2f" \
    $root_x $root_y $spine_y $centre_x $west_x $east_x]

# ---------------------------------------------------------------------------
# Trunk cells
# ---------------------------------------------------------------------------

set trunk_buffer BUFx12f_ASAP7_75t_L
set tap_buffer   BUFx8_ASAP7_75t_L
set leaf_buffer  BUFx8_ASAP7_75t_L

set trunk_cells {}
set trunk_nets  {}

# Adds a buffer of master at x y, driven by input_net, and returns the net
# that it drives.
proc trunk_stage {name master x y input_net} {
    global block db trunk_cells trunk_nets
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output
    place_inst -name $name -location [list $x $y] -status PLACED
    lappend trunk_cells $inst
    lappend trunk_nets $output
    return $output
}

# The root stands at the foot of the west channel, the corner buffer at the
# spine, and one repeater halves the 140 um run east to the H-tree root.
set root_net   [trunk_stage clock_trunk_root   $trunk_buffer $root_x [expr {$root_y + 1.0}] $clock_net]
set corner_net [trunk_stage clock_trunk_corner $trunk_buffer $root_x $spine_y $root_net]
set middle_net [trunk_stage clock_trunk_middle $trunk_buffer [expr {($root_x + $centre_x) / 2}] $spine_y $corner_net]
set centre_net [trunk_stage clock_trunk_centre $trunk_buffer $centre_x $spine_y $middle_net]
set west_net   [trunk_stage clock_trunk_west   $trunk_buffer $west_x $spine_y $centre_net]
set east_net   [trunk_stage clock_trunk_east   $trunk_buffer $east_x $spine_y $centre_net]

# Each column gets a tap buffer for its two tile pins, and two leaf buffers
# beside it for the top's registers near that column: one for the clock
# gates and one for the registers that no gate holds, so that each group
# can be delayed on its own once its tree stands.
set tap_nets   {}
set gate_nets  {}
set plain_nets {}
foreach key $column_keys point $tap_points column {0 1 2 3} {
    lassign $point x y
    set branch [expr {$column < 2 ? $west_net : $east_net}]
    lappend tap_nets   [trunk_stage clock_tap$column   $tap_buffer  $x [expr {$y + 0.54}] $branch]
    lappend gate_nets  [trunk_stage clock_gates$column $leaf_buffer [expr {$x - 1.0}] [expr {$y - 0.54}] $branch]
    lappend plain_nets [trunk_stage clock_plain$column $leaf_buffer [expr {$x + 1.0}] [expr {$y - 0.54}] $branch]
    foreach pin [dict get $columns $key] {
        $pin disconnect
        $pin connect [lindex $tap_nets end]
    }
}
set leaf_nets [concat $gate_nets $plain_nets]

# ---------------------------------------------------------------------------
# Clock gates by column
# ---------------------------------------------------------------------------

# A clock gate whose flops stand nearer to more than one column's tap gets
# a copy for each further column, with the same enables, so that no gated
# tree leaves its column. As one gate, the coefficient banks' and broadcast
# register's gates drove trees across the spine's centre, and 103 clock
# nets crossed it after routing. Every gate then moves to the middle of
# its flops, since the placer had put some of them a column away, by
# their enables.
set tap_xs [lmap point $tap_points { lindex $point 0 }]

proc nearest_column {x} {
    set nearest 0
    foreach column {1 2 3} {
        if {abs($x - [lindex $::tap_xs $column]) < abs($x - [lindex $::tap_xs $nearest])} {
            set nearest $column
        }
    }
    return $nearest
}

set copies 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]] || [[$inst findITerm CLK] getNet] ne $clock_net} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set by_column {}
    foreach pin [$output getITerms] {
        if {[$pin isOutputSignal]} continue
        lassign [pin_point $pin] x y
        dict lappend by_column [nearest_column $x] [list $pin $x $y]
    }
    if {[dict size $by_column] < 2} continue
    set kept [lindex [lsort -integer -decreasing -stride 2 -index 1 \
        [concat {*}[lmap {column pins} $by_column { list $column [llength $pins] }]]] 0]
    dict for {column pins} $by_column {
        if {$column == $kept} continue
        set name "[$inst getName]_column$column"
        set copy [odb::dbInst_create $block $master $name]
        set copy_net [odb::dbNet_create $block ${name}_clock]
        foreach term {CLK ENA SE} {
            [$copy findITerm $term] connect [[$inst findITerm $term] getNet]
        }
        [$copy findITerm GCLK] connect $copy_net
        set xs {}
        set ys {}
        foreach entry $pins {
            lassign $entry pin x y
            $pin disconnect
            $pin connect $copy_net
            lappend xs $x
            lappend ys $y
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $copy setPlacementStatus PLACED
        incr copies
    }
}

set centred 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[[$inst findITerm CLK] getNet] ne $clock_net} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set points [lmap pin [$output getITerms] {
        if {[$pin isOutputSignal]} continue
        pin_point $pin
    }]
    if {![llength $points]} continue
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    incr centred
}
puts "clock gates: $copies copies for further columns, $centred gates moved to their flops"

# ---------------------------------------------------------------------------
# Top registers to the leaves
# ---------------------------------------------------------------------------

# Every register and clock gate still on the port net moves to a leaf of
# the nearest column. Those beyond the end columns take the end leaves.
set moved {0 0 0 0}
foreach pin [$clock_net getITerms] {
    set inst [$pin getInst]
    if {$inst in $trunk_cells} continue
    lassign [pin_point $pin] x y
    set nearest [nearest_column $x]
    set leaves [expr {[string match ICG* [[$inst getMaster] getName]] ? $gate_nets : $plain_nets}]
    $pin disconnect
    $pin connect [lindex $leaves $nearest]
    lset moved $nearest [expr {[lindex $moved $nearest] + 1}]
}
puts "trunk: clock sinks moved to columns 0 to 3: $moved"

# ICGx1 drives a gated tree of up to 32 registers spread along the spine
# slowly enough to set the latest arrival of the block, so the gates on
# clk_dsp take a larger size. The register access gates stay, since the
# floorplan fixed them among their registers with no room to grow.
set gate_size ICGx3_ASAP7_75t_L
foreach net $gate_nets {
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin isOutputSignal] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst swapMaster [$db findMaster $gate_size]
    }
}

detailed_placement
global_connect

# ---------------------------------------------------------------------------
# Trunk wires
# ---------------------------------------------------------------------------

# Double width and spacing on M6 and M7, where the trunk runs, so that its
# resistance halves and neighbours couple less. The nets below the taps
# stay on the default rule.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net [concat $root_net $corner_net $middle_net $centre_net $west_net $east_net $tap_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

set trunk_held [concat \
    [lmap inst $trunk_cells { get_cells [$inst getName] }] \
    [lmap net [concat $clock_net $root_net $corner_net $middle_net $centre_net $west_net $east_net $tap_nets] {
        get_nets [$net getName]
    }]]
set_dont_touch $trunk_held

# ---------------------------------------------------------------------------
# Register trees
# ---------------------------------------------------------------------------

# Trees are built below the leaves, below every clock gate but the SRAMs',
# and on pclk, in one call, since each call replaces the trees before it.
proc gated_nets {clock_nets} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set input [[$inst findITerm CLK] getNet]
        set output [[$inst findITerm GCLK] getNet]
        if {$input eq "NULL" || $output eq "NULL" || $input ni $clock_nets} continue
        if {[llength [$output getITerms]] < 2} continue
        lappend found $output
    }
    return $found
}
set pclk_net   [[$block findBTerm pclk] getNet]
set tree_roots [concat $leaf_nets [gated_nets $leaf_nets] $pclk_net [gated_nets [list $pclk_net]]]

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tree_skew     20.0

# The trees get no wide-spacing rule of their own. By default the upper
# half of each tree's levels takes double spacing, and the coefficient
# banks' gated trees run 120 um along the middle of the spine on M4 and
# M6, where the spine's track budget has no room for them twice over.
# With FLOW_TOP_TREE_NO_WAIT (grades.mk) no tree is delayed to spare hold
# buffers on the paths into it. In the deep-capture top the tree of an
# input hold register group, loaded straight from A1, waited 48 ps for
# hold (CTS-0957), and the balance then raised every other group by 80 ps
# to meet it. Hold repair mends those short paths with data buffers.
set tree_options {}
if {[info exists ::env(FLOW_TOP_TREE_NO_WAIT)] && $::env(FLOW_TOP_TREE_NO_WAIT) ne ""} {
    lappend tree_options -no_tree_balance
}
clock_tree_synthesis -buf_list $clock_buffers -max_skew $tree_skew -apply_ndr none {*}$tree_options \
    -clk_nets [lmap net $tree_roots { $net getName }]
report_cts -out_file $build_dir/reports/cts_tree.txt

# ---------------------------------------------------------------------------
# SRAM clock pins again
# ---------------------------------------------------------------------------

foreach entry $sram_clocks {
    lassign $entry pin net
    $pin connect $net
}
global_connect

# ---------------------------------------------------------------------------
# Constraints on the built tree
# ---------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers,
# which the SDC finds only once the tree is built, so it is read again.
set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement
report_trunk_figures cts_tree SS

# ---------------------------------------------------------------------------
# Balance into the tiles' window
# ---------------------------------------------------------------------------

# The tree builder balances each tree on its own, so the gated trees, the
# plain leaves and the tile pins reach their registers at different times.
# Every group is delayed by a chain of small buffers at its root until its
# mean arrival at SS meets the latest group. A tile counts with its own
# mean register latency behind its pin.
set delay_buffer BUFx2_ASAP7_75t_L

# The low-power revision builds the chains from a delay cell, which gives
# more delay for less energy per edge (FLOW_TOP_DELAY_CELL, grades.mk).
# Its steps are coarser, and an overshoot of half a step took the port
# registers' skew past 5% of the period, so once a chain is less than one
# such step short of the target, BUFx2 cells finish it.
source flow/common/threshold.tcl
set fine_buffer ""
if {[lp_setting FLOW_TOP_DELAY_CELL] ne ""} {
    set fine_buffer  $delay_buffer
    set delay_buffer [lp_setting FLOW_TOP_DELAY_CELL]
}

proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock pins of the registers and SRAMs (kind register) or clock gates (kind gate)
# that net reaches through the tree's buffers.
proc tree_sinks {net kind} {
    set found {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst   [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
            set found [concat $found [tree_sinks [[$inst findITerm Y] getNet] $kind]]
        } elseif {$kind eq "register" && ([string match SDFH* $master] || $master eq $::sram_macro)} {
            lappend found $pin
        } elseif {$kind eq "gate" && [string match ICG* $master]} {
            lappend found $pin
        }
    }
    return $found
}

proc mid_arrival {pin} {
    lassign [clock_pin_arrival $pin clk_dsp SS] early late
    expr {($early + $late) / 2.0}
}

set arrivals {}
dict for {pin latency} [dict get [::clock_arrival::sinks clk_dsp] SS] {
    dict set arrivals $pin $latency
}

# Each group: a name, its mean arrival, a pin that shows its delay, and the
# load pins before which one more buffer goes.
proc mean_of {pins arrivals} {
    expr {[tcl::mathop::+ {*}[lmap pin $pins { dict get $arrivals $pin }]] / [llength $pins]}
}

set groups {}
foreach net $plain_nets {
    set pins [lmap pin [tree_sinks $net register] { sta_pin $pin }]
    if {![llength $pins]} continue
    set roots [lmap pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        sta_pin $pin
    }]
    lappend groups [list [$net getName] [mean_of $pins $arrivals] [lindex $pins 0] $roots]
}
foreach net $gate_nets {
    foreach gate_pin [tree_sinks $net gate] {
        set gate [$gate_pin getInst]
        set pins [lmap pin [tree_sinks [[$gate findITerm GCLK] getNet] register] { sta_pin $pin }]
        if {![llength $pins]} continue
        lappend groups [list [$gate getName] [mean_of $pins $arrivals] [lindex $pins 0] [list [sta_pin $gate_pin]]]
    }
}
lassign [tile_register_latency] tile_first tile_last
set tile_latency [expr {($tile_first + $tile_last) / 2.0}]
set tile_mean [expr {[mid_arrival u_lane0/clk_dsp] + $tile_latency}]
lappend groups [list tiles $tile_mean [get_pins u_lane0/clk_dsp] [get_pins clock_tap*/A]]

set target [tcl::mathfunc::max {*}[lmap group $groups { lindex $group 1 }]]
puts [format "balance: %d groups, means %.1f to %.1f ps at SS" [llength $groups] \
    [tcl::mathfunc::min {*}[lmap group $groups { lindex $group 1 }]] $target]

# Groups by mean arrival before the chains, latest first
set file [open $build_dir/reports/cts_groups.txt w]
foreach group [lsort -real -decreasing -index 1 $groups] {
    lassign $group name mean probe roots
    puts $file [format "%8.1f ps  %s  (%s)" $mean $name [get_full_name $probe]]
}
close $file

# The loop stops once a group is within half a step of the target. With
# FLOW_TOP_BALANCE_FINISH (grades.mk) that is half a step of the cell that
# would go next, so that a group left less than a delay cell short is
# finished with BUFx2 cells. Otherwise it is half the last step: after a
# delay cell of about 53 ps at SS a group could stop up to 27 ps short, and
# in the low-power top 103 of 151 groups did, which took most of its flat
# skew at SS.
set finish [expr {[lp_setting FLOW_TOP_BALANCE_FINISH] ne ""}]

unset_dont_touch $trunk_held
set padding 0
set coarse_step 0.0
foreach group $groups {
    lassign $group name mean probe roots
    set start [mid_arrival $probe]
    set step  0.0
    set steps [dict create]
    while {1} {
        set before [mid_arrival $probe]
        set short  [expr {$target - ($mean + $before - $start)}]
        set cell $delay_buffer
        if {$fine_buffer ne "" && $coarse_step > 0.0 && $short < $coarse_step} {
            set cell $fine_buffer
        }
        if {$finish} {
            set expected [expr {[dict exists $steps $cell] ? [dict get $steps $cell] : 0.0}]
            if {$short <= $expected / 2.0} break
        } elseif {$short <= $step / 2.0} {
            break
        }
        foreach pin $roots {
            set inst [[sta::sta_to_db_pin $pin] getInst]
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell $cell -load_pins $pin \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clock_delay -net_name clock_delay
            incr padding
        }
        set step [expr {[mid_arrival $probe] - $before}]
        if {$step <= 0.0} {
            flow_fail "a delay buffer before $name added no delay"
        }
        dict set steps $cell $step
        if {$cell ne $fine_buffer} {
            set coarse_step $step
        }
    }
}
set_dont_touch $trunk_held
puts [format "balance: %d delay buffers towards %.1f ps at SS" $padding $target]

detailed_placement
global_connect
estimate_parasitics -placement
report_trunk_figures cts_balanced SS

# ---------------------------------------------------------------------------
# Setup and hold repair
# ---------------------------------------------------------------------------

# The top keeps the tile's 9 ps of hold in hand for flat timing and
# extraction, and a picosecond more for the SRAM pins, whose typical view
# stands in at FF.
set hold_margin 10.0

# Setup repair may size any cell here. The top uses few SLVT cells, and the
# register read path alone misses, by a long wire through the read
# multiplexers, which changing only a few cells left 68 ps short.
repair_timing -setup

# Hold repair needs more buffers than its default cap of a fifth of the
# cells. Each SRAM input needs about 50 ps and the input feeders up to
# 75 ps at FF, and at the cap about 1,800 ends were left failing.
set hold_buffer_percent 40
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_connect
check_placement
check_supplies

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_trunk_figures cts SS
report_trunk_figures cts FF
report_tree_figures cts SS
report_stage_timing cts
report_corner_slack cts
report_cell_figures cts

# ---------------------------------------------------------------------------
# Database and DEF
# ---------------------------------------------------------------------------

write_db  $build_dir/cts.odb
write_def $build_dir/cts.def
