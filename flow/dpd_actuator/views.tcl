# ---------------------------------------------------------------------------
# views.tcl : dpd_actuator hand-off views, one corner or mode a session
# ---------------------------------------------------------------------------

# Each session loads one corner, with the tile's view of that corner. A
# session with FLOW_CORNER writes that corner's timing view, and the SS
# session also the abstract and netlists. Sessions with FLOW_MODE as well
# write that mode's constraints, SS first and then FF.
set corner  $::env(FLOW_CORNER)
set corners [list $corner]
source flow/dpd_actuator/setup.tcl
if {$corner ne "SS"} {
    read_liberty -corner $corner $tile_dir/dpd_lane_$corner.lib
    read_liberty -corner $corner $sram_lib
}

set view_dir $build_dir/views
file mkdir $view_dir

read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The project's SDC counts each port budget from the clock arrival at one
# register (-reference_pin), which the chip's timer need not take. The
# written copy adds that arrival to each budget, the late one for an input
# maximum and the early one for an output maximum, and the reverse for the
# minimum. Maximum delays come from the SS session and minimum ones from the
# FF session, since sign-off reads setup at SS and hold at FF, each with the
# reference that a session of that corner alone picks.
#
# The timer also credits an output path with the reconvergence pessimism of
# the clock path that its launching register shares with the reference
# register. Each output therefore gets the late less the early arrival at
# the last shared pin. The credit differs from port to port, because a
# register can leave the reference's clock path anywhere below the stem.
# Input paths get no credit from the timer, so none is added.
proc clock_arrival {pin clock side} {
    utl::redirectStringBegin
    report_arrival -digits 4 $pin
    set text [utl::redirectStringEnd]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        flow_fail "no arrival of $clock at [get_full_name $pin]:\n$text"
    }
    expr {$side eq "early" ? $early : $late}
}

# Pins from the clock port to a clock pin, through one clock input a cell
proc clock_network_path {pin} {
    set path [list $pin]
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            set port [get_ports -quiet -of_objects $net -filter "direction == input"]
            if {[llength $port] == 1} {
                set path [linsert $path 0 $port]
            }
            break
        }
        set inputs {}
        foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            if {[sta::is_clock $input]} {
                lappend inputs $input
            }
        }
        if {[llength $inputs] != 1} break
        set pin [lindex $inputs 0]
        set path [linsert $path 0 $pin $driver]
    }
    return $path
}

# Where several registers launch to the ports, only the path that all of
# them share with the reference counts, so that no output path gets more
# credit than the timer gives it. A startpoint that is not a clock pin, or a
# clock path that does not start at the clock's port, shares nothing.
proc reconvergence_credit {clock reference ports} {
    set source [get_full_name [get_property [get_clocks $clock] sources]]
    set shared [clock_network_path $reference]
    foreach start [get_fanin -to $ports -startpoints_only] {
        if {![sta::is_clock $start]} {
            set shared {}
            break
        }
        set launch [clock_network_path $start]
        if {[get_full_name [lindex $launch 0]] ne $source} {
            set shared {}
            break
        }
        set length 0
        foreach first $shared second $launch {
            if {$first eq "" || $first ne $second} break
            incr length
        }
        set shared [lrange $shared 0 [expr {$length - 1}]]
    }
    set common "no pin"
    set credit 0.0
    if {[llength $shared]} {
        set pin [lindex $shared end]
        set credit [expr {[clock_arrival $pin $clock late] - [clock_arrival $pin $clock early]}]
        set common [get_full_name $pin]
    }
    dict set ::shared_ends [list $clock $common [format %.2f $credit]] [lmap port $ports {get_full_name $port}] 1
    return $credit
}

proc plain_port_delays {written} {
    set source [open $written]
    set lines [split [string trimright [read $source] \n] \n]
    close $source
    set plain {}
    foreach line $lines {
        if {[string match "# libraries:*" $line]} continue
        regsub { -library \S+} $line {} line
        if {![regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
                  $line -> kind value options pin ports]} {
            lappend plain $line
            continue
        }
        if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $options -> clock] || [regexp {\-clock_fall} $options]} {
            flow_fail "cannot resolve the reference pin in: $line"
        }
        if {[regexp {\-(min|max)\M} $options -> side]} {
            set sides [list $side $options]
        } else {
            set sides [list max "$options -max" min "$options -min"]
        }
        set pin [get_pins $pin]
        set credit 0.0
        if {$kind eq "output"} {
            set port_objects {}
            foreach {match name} [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $ports] {
                lappend port_objects {*}[get_ports $name]
            }
            if {![llength $port_objects]} {
                flow_fail "no ports found in: $line"
            }
            set credit [reconvergence_credit $clock $pin $port_objects]
        }
        foreach {side options} $sides {
            switch $kind,$side {
                input,max  { set delay [expr {$value + [clock_arrival $pin $clock late]}] }
                input,min  { set delay [expr {$value + [clock_arrival $pin $clock early]}] }
                output,max { set delay [expr {$value - [clock_arrival $pin $clock early] - $credit}] }
                output,min { set delay [expr {$value - [clock_arrival $pin $clock late] + $credit}] }
            }
            lappend plain [format "set_%s_delay %.4f %s %s" $kind $delay $options $ports]
        }
    }
    return $plain
}

# The SDC is read as in the finish stage, without the check on warnings,
# which the tile's timing model can raise where one net reaches a tile's
# scan input and one of its data inputs. check-views-sdc reads the written
# copy with that check.
if {[info exists ::env(FLOW_MODE)]} {
    set mode $::env(FLOW_MODE)
    set ::clock_tree_built 1
    read_sdc constraints/$design/$mode.sdc
    set written $view_dir/${design}_${mode}_$corner.sdc
    write_sdc -digits 4 $written.raw
    set shared_ends {}
    set plain [plain_port_delays $written.raw]
    file delete $written.raw
    dict for {key outputs} $shared_ends {
        lassign $key clock common credit
        puts "views: [dict size $outputs] outputs of $clock share the reference's clock path up to $common, $credit ps of credit"
    }

    # The FF session takes the minimum port delays into the SS copy.
    if {$corner eq "FF"} {
        if {![file exists $view_dir/${design}_${mode}_SS.sdc]} {
            flow_fail "${design}_${mode}_SS.sdc is missing: the SS session comes first"
        }
        set slow_file [open $view_dir/${design}_${mode}_SS.sdc]
        set slow [split [string trimright [read $slow_file] \n] \n]
        close $slow_file
        set fast {}
        foreach line $plain {
            if {[regexp {^(set_(?:in|out)put_delay) \S+ (.* -min .*)$} $line -> command rest]} {
                dict set fast "$command $rest" $line
            }
        }
        set plain [list [lindex $slow 0] \
            "# Port delays count from the clock edge at the port: maximum ones at SS, minimum ones at FF."]
        foreach line [lrange $slow 1 end] {
            if {[regexp {^(set_(?:in|out)put_delay) \S+ (.* -min .*)$} $line -> command rest]} {
                if {![dict exists $fast "$command $rest"]} {
                    flow_fail "the FF constraints have no counterpart of: $line"
                }
                set line [dict get $fast "$command $rest"]
            }
            lappend plain $line
        }
        file delete $view_dir/${design}_${mode}_SS.sdc
        set written $view_dir/${design}_$mode.sdc
    }
    set target [open $written w]
    puts $target [join $plain \n]
    close $target
    puts "views: [file tail $written] written with plain port delays"
    exit
}

# ---------------------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------------------

# The view is written from a run-time copy of the functional SDC without
# set_driving_cell, since the timing model would count the driving cell of
# each clock into every arc.
set source_file [open constraints/$design/func.sdc]
set lines [split [read $source_file] \n]
close $source_file
set view_sdc $view_dir/func_view_$corner.sdc
set view_file [open $view_sdc w]
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    puts $view_file $line
}
close $view_file

set ::clock_tree_built 1
read_sdc $view_sdc

write_timing_model -corner $corner -library_name ${design}_$corner $view_dir/${design}_$corner.lib

if {$corner ne "SS"} {
    exit
}

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

# The routed netlist keeps every cell with its supplies. The simulation
# netlist leaves out the cells that have no function, found by their LEF
# class.
write_verilog -include_pwr_gnd $view_dir/$design.v
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $view_dir/${design}_sim.v

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# The abstract blocks M1 to M7 over the whole block. M8 and M9 carry only
# the supply mesh, which is kept out as drawn, so that the chip can route
# between its straps. The supply pins are the M9 straps under the bumps of
# the map that the drop analysis assumes, each 16 um pad's length of strap.
set raw_lef $view_dir/$design.raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr {double($value) / $::dbu}]
    }
}

set bump_text [exec python3 scripts/bump_map.py --def $build_dir/final.def]
set pins {}
set mesh {}
foreach net {VDD VSS} {
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M9"} {
                lappend straps [microns $box]
            } elseif {$layer eq "M8"} {
                dict lappend mesh M8 [microns $box]
            }
        }
    }

    # The map lists a feed point every micron along each pad.
    if {![regexp "$net = \\\[\n(.*?)\n\\\]" $bump_text -> body]} {
        flow_fail "the bump map has no $net"
    }
    set pads {}
    foreach {match x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body] {
        set last [lindex $pads end]
        if {[llength $last] && [lindex $last 0] == $x && $y - [lindex $last 2] < 1.5} {
            lset pads end 2 $y
        } else {
            lappend pads [list $x $y $y]
        }
    }

    foreach strap $straps {
        lassign $strap left bottom right top
        set cuts {}
        foreach pad $pads {
            lassign $pad x low high
            if {$x < $left || $x > $right} continue
            dict lappend pins $net [list $left $low $right $high]
            lappend cuts [list $low $high]
        }
        foreach cut [lsort -real -index 0 $cuts] {
            lassign $cut low high
            if {$low > $bottom} {
                dict lappend mesh M9 [list $left $bottom $right $low]
            }
            set bottom $high
        }
        if {$bottom < $top} {
            dict lappend mesh M9 [list $left $bottom $right $top]
        }
    }
    set count [expr {[dict exists $pins $net] ? [llength [dict get $pins $net]] : 0}]
    if {$count != [llength $pads]} {
        flow_fail "$count of the [llength $pads] $net bumps of the map lie on an M9 strap"
    }
    puts "views: $net has $count bump pins on M9"
}

proc rectangles {boxes indent} {
    join [lmap box $boxes { format "%sRECT  %s %s %s %s ;" $indent {*}$box }] \n
}

# The abstract's own supply pins and its M8 and M9 blockages are replaced.
set source_file [open $raw_lef]
set text [read $source_file]
close $source_file
foreach net {VDD VSS} {
    set use [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    set pin "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M9 ;\n[rectangles [dict get $pins $net] {        }]\n    END\n  END $net\n"
    if {![regsub "  PIN $net\n.*?  END $net\n" $text $pin text]} {
        flow_fail "the abstract has no supply pin $net"
    }
}
set blockages {}
foreach layer {M8 M9} {
    append blockages "    LAYER $layer ;\n[rectangles [dict get $mesh $layer] {     }]\n"
}
if {![regsub {    LAYER M8 ;\n.*?(  END\nEND )} $text "$blockages\\1" text]} {
    flow_fail "the abstract has no M8 blockage"
}
set target [open $view_dir/$design.lef w]
puts -nonewline $target $text
close $target
file delete $raw_lef
