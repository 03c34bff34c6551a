# ---------------------------------------------------------------------------
# views.tcl : dpd_lane hand-off views, one corner or mode a session
# ---------------------------------------------------------------------------

# Each session loads one corner. With several loaded, a fast view takes
# the slow clock-to-output delays and hides hold misses at the top. A
# session with FLOW_CORNER writes that corner's timing view, and the SS
# session also the abstract and netlists. Sessions with FLOW_MODE as well
# write that mode's constraints, SS first and then FF.
set corner  $::env(FLOW_CORNER)
set corners [list $corner]
source flow/dpd_lane/setup.tcl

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

if {[info exists ::env(FLOW_MODE)]} {
    set mode $::env(FLOW_MODE)
    set ::clock_tree_built 1
    read_constraints constraints/$design/$mode.sdc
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
# clk_dsp into every arc.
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
read_constraints $view_sdc

write_timing_model -corner $corner -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# ---------------------------------------------------------------------------
# Abstract and netlists
# ---------------------------------------------------------------------------

# The abstract blocks M1 to M6 over the whole tile, so that the top routes
# across it on M7 alone. The abstract and netlists do not change with the
# corner and are written with the slow view. The routed netlist keeps every
# cell with its supplies. The simulation netlist leaves out the cells that
# have no function, found by their LEF class.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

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
}
