# ---------------------------------------------------------------------------
# capture_clear.tcl : metal-only ECO, STATE write clears CAPTURE_DONE
# ---------------------------------------------------------------------------

set corners {SS FF}
source flow/dpd_actuator/setup.tcl
source flow/dpd_actuator/trunk.tcl
source flow/common/figures.tcl
source tools/routed_checks.tcl
read_liberty -corner FF $tile_dir/dpd_lane_FF.lib
read_liberty -corner FF $sram_lib

read_db $::env(FLOW_BASE)/final.odb
apply_stage_settings
source $build_dir/eco_nets.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Start
# ---------------------------------------------------------------------------

# Every instance with its master and place, so that the end can show that
# the ECO added, removed, moved and resized none.
proc instance_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set places_before [instance_places]

# ---------------------------------------------------------------------------
# Logic of the change
# ---------------------------------------------------------------------------

# A write to STATE executes with the sequence in EXECUTE (state 1) and the
# command address 1. With bit 6 of its data set it clears the done flop,
# unless the capture ends at the same edge, and it is no longer refused.
#
#   is_state   = address[13:3] == 0 & address[2:0] == 1
#   error      = error_before & ~is_state
#   clear      = state[0] & ~state[1] & write & data[6] & is_state
#   done_first = ~done | clear    (first term of the done flop's AOI21)
#
# Each row: gate, spare kind, input pins and their nets, output net. A net
# in eco_net() is one of the routed top's, found by its function.
set gates {
    not_state  nand2 {A address_high_zero B address_state_low} eco_not_state
    state      inv   {A eco_not_state}                         eco_state
    error_keep nand2 {A error_before B eco_not_state}          eco_error_keep_n
    error      inv   {A eco_error_keep_n}                      eco_error_next
    data_idle  nor2  {A data_clear_n B sequence1}              eco_data_idle
    clear_low  nand2 {A eco_data_idle B eco_state}             eco_clear_low_n
    clear_high nand2 {A sequence0 B command_write}             eco_clear_high_n
    done       inv   {A done_n}                                eco_done
    done_first oai21 {A1 eco_clear_high_n A2 eco_clear_low_n B eco_done} eco_done_first
}

# The two pins that move onto the new logic.
set error_flop [$block findInst $eco_error_flop]
set done_gate  [$block findInst $eco_done_gate]
if {$error_flop eq "NULL" || $done_gate eq "NULL"} {
    flow_fail "the error flop or the done gate is not in the routed top"
}
set error_pin [$error_flop findITerm D]
set done_pin  [$done_gate findITerm $eco_done_pin]
set eco_net(error_before) [[$error_pin getNet] getName]
set eco_net(done_n)       [[$done_pin getNet] getName]

# ---------------------------------------------------------------------------
# Spare gates
# ---------------------------------------------------------------------------

proc centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Where a net starts: its driver's pin, or for a new net the spare gate
# that drives it.
proc source_point {name} {
    global chosen_at
    if {[info exists chosen_at($name)]} {
        return $chosen_at($name)
    }
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        flow_fail "net $name is not in the routed top"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre $iterm]
        }
    }
    flow_fail "net $name has no driver"
}

# Free spares by kind, with their places.
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_[0-9]+_(nand2|nor2|inv|aoi21|oai21|xor2|buf)(_[0-9])?$} [$inst getName] -> kind]} continue
    dict lappend free $kind $inst
}

set used {}
foreach {gate kind inputs output} $gates {
    set points {}
    foreach {pin role} $inputs {
        set name [expr {[info exists eco_net($role)] ? $eco_net($role) : $role}]
        lappend points [source_point $name]
    }
    if {$gate eq "error"} {
        lappend points [centre $error_pin]
    } elseif {$gate eq "done_first"} {
        lappend points [centre $done_pin]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]

    set best ""
    foreach inst [dict get $free $kind] {
        if {$inst in $used} continue
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        flow_fail "no free spare $kind for $gate"
    }
    lappend used $best
    set chosen($gate) $best
    set chosen_at($output) [centre [$best findITerm Y]]
    puts [format "eco: %-10s %-5s %-20s %.1f um from the middle of its pins" $gate $kind [$best getName] \
        [expr {double($best_distance) / $dbu}]]
}

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------

# Pins of every net before the edits, so that the nets that they change
# lose their wires and are routed again.
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        dict set pins [$net getName] [lsort [concat $names [lmap bterm [$net getBTerms] { $bterm getName }]]]
    }
    return $pins
}
set pins_before [net_pins]

global_route -start_incremental

proc net_of {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# A spare is kept from repair by dont_touch, which also bars new
# connections, so each gate in use and its tie net lose it for the edits.
set tie_nets {}
foreach inst $used {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_*_low [$net getName]] && $net ni $tie_nets} {
            $net setDoNotTouch 0
            lappend tie_nets $net
        }
    }
}

foreach {gate kind inputs output} $gates {
    set inst $chosen($gate)
    foreach {pin role} $inputs {
        set name [expr {[info exists eco_net($role)] ? $eco_net($role) : $role}]
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect [net_of $name]
    }
    set iterm [$inst findITerm Y]
    if {[$iterm getNet] ne "NULL"} {
        flow_fail "the output of [$inst getName] is not open"
    }
    $iterm connect [net_of $output]
}

$error_pin disconnect
$error_pin connect [net_of eco_error_next]
$done_pin disconnect
$done_pin connect [net_of eco_done_first]
foreach net $tie_nets {
    $net setDoNotTouch 1
}

set pins_after [net_pins]
set changed {}
dict for {name pins} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
}
puts "eco: [llength $used] spare gates connected, [llength $changed] nets to route: [join [lsort $changed] {, }]"

global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations violations left by the router"
if {$violations} {
    flow_fail "$violations router violations after the ECO, listed in reports/eco_drc.rpt"
}
global_connect

# ---------------------------------------------------------------------------
# Cells kept
# ---------------------------------------------------------------------------

set places_after [instance_places]
set moved 0
dict for {name place} $places_before {
    if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
        puts "eco: $name changed from $place"
        incr moved
    }
}
set added [expr {[dict size $places_after] - [dict size $places_before] + $moved}]
puts "eco: $moved cells removed, moved or resized, [expr {[dict size $places_after] - [dict size $places_before]}] added"
if {$moved || [dict size $places_after] != [dict size $places_before]} {
    flow_fail "the ECO changed cells"
}

check_placement
check_supplies
report_cell_figures eco

set wiring_faults [check_routed_wiring]
if {$wiring_faults} {
    flow_fail "$wiring_faults faults in the routed wiring"
}

drt::check_drc -output_file $build_dir/reports/final_drc.rpt
set violations [[[ord::get_db_block] findMarkerCategory DRC] getMarkerCount]
puts "eco: $violations design rule violations"
if {$violations} {
    flow_fail "$violations design rule violations, listed in reports/final_drc.rpt"
}

# ---------------------------------------------------------------------------
# Database, DEF and netlist
# ---------------------------------------------------------------------------

set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $build_dir/final.v

# Wire length of each net of the change
foreach name [lsort $changed] {
    set wire [[$block findNet $name] getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    puts [format "eco wire: %-28s %7.2f um" $name [expr {double($length) / $dbu}]]
}

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

set gds_lefs [list $lef_dir/asap7_tech_1x_201209.lef \
                   $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                   $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $sram_lef \
                   $tile_dir/dpd_lane.lef]
set gds_cells [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
                    $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds \
                    [file dirname $tile_dir]/final.gds]

exec $::env(PYTHON_EXE) flow/common/gds.py \
    --def         $build_dir/final.def \
    --top         $design \
    --tech        $platform_dir/KLayout/asap7.lyt \
    --lef         {*}$gds_lefs \
    --cells       {*}$gds_cells \
    --allow-empty fakeram_256x64 \
    --out         $build_dir/final.gds >@ stdout 2>@ stderr

# ---------------------------------------------------------------------------
# Parasitics and timing of the change
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/final.spef
}
set ::clock_tree_built 1
read_sdc $flow_sdc

set file [open $build_dir/reports/eco_paths.txt w]
foreach corner {SS FF} {
    foreach net {eco_error_next eco_done_first} {
        set slacks {}
        foreach delay {max min} {
            utl::redirectStringBegin
            report_checks -scene $corner -path_delay $delay -through [get_nets $net] -digits 1
            set path [utl::redirectStringEnd]
            puts $file $path
            if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $path -> slack]} {
                flow_fail "no $delay path through $net at $corner"
            }
            lappend slacks $slack
        }
        puts [format "eco timing at %s through %s: setup %s ps, hold %s ps" $corner $net {*}$slacks]
    }
}
close $file
report_trunk_figures eco SS
report_trunk_figures eco FF
report_stage_timing eco
report_corner_slack eco
