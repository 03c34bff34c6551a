# ---------------------------------------------------------------------------
# place.tcl : dpd_actuator global placement, scan stitch and legal placement
# ---------------------------------------------------------------------------

set corners {SS}
source flow/dpd_actuator/setup.tcl
source flow/common/spares.tcl
source flow/common/figures.tcl

read_db $build_dir/pdn.odb
apply_stage_settings
read_constraints $flow_sdc

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

# The top's cells fill about an eighth of its free rows. A low target
# spreads the coefficient banks and the broadcast registers (some 1,450
# cells) along the middle of the spine, where every east-west wire passes
# as well. At 0.60 they packed into about 80 um of it, and the global
# route overflowed there. At 0.35 in the 184-row spine they still formed
# one block 60 um wide across the centre, and the global route left 3
# tracks over the adjusted capacity inside it. At 0.25 they spread over
# about 115 um. The placer also looks at global routes and spreads cells
# out of the gcells that they fill.
set density 0.25

global_placement -timing_driven -routability_driven -density $density

# The neighbour nets between tiles (T4 export, lead and lane 0's T3 export)
# have no budget at the top, since each tile takes half of the period on
# its side. Timing-driven placement then strings buffers on them, up to six
# a net, and as the channels hold no cells the chains run down into the
# spine and back through the channel mouths. With the 1.2 GHz netlist the
# mouth of columns 0 and 1 came to one track over the adjusted capacity
# (runs/2026-12-24-grade-1200). Where the speed grade asks for it
# (FLOW_REBUILD_NEIGHBOURS, grades.mk), those buffers are taken out here,
# and repair after the incremental placement builds the nets again from
# the cells' places, for slew, load and length. Other loads of these nets
# (the top's own logic) stay as they are.
proc neighbour_buffers {} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "dpd_lane"} continue
        foreach iterm [$inst getITerms] {
            if {![regexp {^nb_(t4_out|lead_out|p2_t3_out)} [[$iterm getMTerm] getName]]} continue
            set frontier [list [$iterm getNet]]
            while {[llength $frontier]} {
                set next {}
                foreach net $frontier {
                    if {$net eq "NULL"} continue
                    foreach load [$net getITerms] {
                        if {[$load isOutputSignal]} continue
                        set cell [$load getInst]
                        if {[[$cell getMaster] getName] eq "dpd_lane"} continue
                        if {![string match BUF* [[$cell getMaster] getName]] || [string match spare_* [$cell getName]]} continue
                        lappend found [$cell getName]
                        lappend next [[$cell findITerm Y] getNet]
                    }
                }
                set frontier $next
            }
        }
    }
    lsort -unique $found
}
if {[info exists ::env(FLOW_REBUILD_NEIGHBOURS)] && $::env(FLOW_REBUILD_NEIGHBOURS) ne ""} {
    set chained [neighbour_buffers]
    if {[llength $chained]} {
        remove_buffers {*}$chained
    }
    puts "place: [llength $chained] buffers taken off the neighbour nets, [llength [neighbour_buffers]] left"
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# A group about every 40 um over the spine and the end columns, and one
# within the register-access window, where a change of the register block
# finds its gates close by. The deep-capture derivative's ends are mostly
# SRAM, so its grid is finer (FLOW_SPARE_PITCH, grades.mk).
set spare_pitch 40.0
if {[info exists ::env(FLOW_SPARE_PITCH)] && $::env(FLOW_SPARE_PITCH) ne ""} {
    set spare_pitch $::env(FLOW_SPARE_PITCH)
}
set spare_groups [insert_spare_grid $spare_pitch]
insert_spare_near u_dsp_regs.* $spare_groups

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Chain 8 holds the pclk flops, from scan_in[8] to scan_out[8]. The clk_dsp
# flops are shared among chains 0 to 7 by place: chain k enters tile k from
# scan_in[k], as the RTL connects it, and runs from the tile's scan_out
# through its share to scan_out[k].

set block [ord::get_db_block]
set flops [lmap inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
}]
set pclk_flops [lmap cell [all_registers -clock pclk -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ni $flops} continue
    set inst
}]
set dsp_flops [lmap inst $flops {
    if {$inst in $pclk_flops} continue
    set inst
}]

set scan_in  [$block findBTerm {scan_in[8]}]
set scan_out [$block findBTerm {scan_out[8]}]
set order [scan_order $pclk_flops [pin_centre $scan_in] [pin_centre $scan_out]]
scan_drive_port {scan_out[8]} [scan_link $order [$scan_in getNet]]
puts "scan chain 8: [llength $order] flops"

# Timing-driven placement may have buffered the tile's scan_out on its way
# to the port. The chain now ends there from the top's flops, so those
# buffers and their nets go, and the port is left free.
proc drop_buffer_chain {net} {
    set dropped 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            flow_fail "[$net getName] reaches [$inst getName] on its way to a scan port"
        }
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        incr dropped
        if {$output ne "NULL"} {
            incr dropped [drop_buffer_chain $output]
        }
    }
    foreach bterm [$net getBTerms] {
        $bterm disconnect
    }
    odb::dbNet_destroy $net
    return $dropped
}

# The clk_dsp flops are cut into four equal groups from west to east, one
# for each tile column, and each group into a north and a south half, for
# the tiles of that column.
set lanes [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dpd_lane"} continue
    list [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] $inst
}]
set lanes [lsort -integer -index 0 [lsort -integer -index 1 $lanes]]
set by_x [lsort -integer -index 0 [lmap inst $dsp_flops { list {*}[$inst getLocation] $inst }]]
set count [llength $by_x]
for {set column 0} {$column < 4} {incr column} {
    set group [lrange $by_x [expr {$column * $count / 4}] [expr {($column + 1) * $count / 4 - 1}]]
    set group [lsort -integer -index 1 $group]
    set half  [expr {[llength $group] / 2}]
    set south [lindex $lanes [expr {2 * $column}] 2]
    set north [lindex $lanes [expr {2 * $column + 1}] 2]
    foreach lane [list $south $north] part [list [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]] {
        regexp {u_lane([0-9]+)} [$lane getName] -> chain
        set tile_output [$lane findITerm scan_out]
        set port [$block findBTerm "scan_out\[$chain\]"]
        set order [scan_order [lmap entry $part { lindex $entry 2 }] [pin_centre $tile_output] [pin_centre $port]]
        set old_net [$tile_output getNet]
        $tile_output disconnect
        set dropped [drop_buffer_chain $old_net]
        set tile_net [odb::dbNet_create $block "[$lane getName]_scan_out"]
        $tile_output connect $tile_net
        $port connect [scan_link $order $tile_net]
        puts "scan chain $chain: [$lane getName], then [llength $order] flops ($dropped buffers to the port removed)"
    }
}

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# These inputs reach logic and clock-gate enables with no register at the
# pin, scan_in[8] meets the first flop of chain 8 directly, and each
# scan_out is a flop's output that also feeds logic. Each gets a buffer of
# its own, kept by dont_touch so that repair leaves it.
set port_buffer BUFx4_ASAP7_75t_L
set port_buffers {}
foreach port {apb_penable in_valid tx_on scan_in[8]} {
    set name [string map {[ {} ] {}} $port]
    lappend port_buffers [insert_buffer -buffer_cell $port_buffer -net [get_nets $port] \
        -buffer_name ${name}_buffer -net_name ${name}_buffered]
}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend port_buffers [insert_buffer -buffer_cell $port_buffer -load_pins [get_ports "scan_out\[$chain\]"] \
        -buffer_name scan_out${chain}_buffer -net_name scan_out${chain}_buffered]
}
set_dont_touch $port_buffers

global_placement -timing_driven -incremental -density $density
check_constraints

# ---------------------------------------------------------------------------
# Repair and legal placement
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement
check_macros {R0 MX MY R180}
check_supplies

# ---------------------------------------------------------------------------
# Timing at the slow corner
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing place
report_region_utilization place dpd_lane 0.52
report_cell_figures place

# ---------------------------------------------------------------------------
# Database, DEF and netlist
# ---------------------------------------------------------------------------

write_db      $build_dir/place.odb
write_def     $build_dir/place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $build_dir/place.v
