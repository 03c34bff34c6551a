# ---------------------------------------------------------------------------
# port_hold_budgets.tcl : lane input hold budgets from the launching side
# ---------------------------------------------------------------------------

# Settings
set step    $::env(HOLD_STEP)
set mode    [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : "func"}]
set corner  FF
set work    $::env(HOLD_WORK)
set block   dpd_lane
set table   $work/${block}_${mode}_$corner.tsv
file mkdir $work

proc check_fail {message} {
    puts "error: $message"
    puts "CHECK FAIL"
    exit 1
}

set inputs [list $::env(FLAT_BLOCK_NETLIST) $::env(FLAT_BLOCK_SPEF)]
if {$step eq "flat"} {
    lappend inputs $::env(FLAT_NETLIST) $::env(FLAT_SPEF) $::env(FLAT_SDC) $table
} elseif {$step eq "check"} {
    lappend inputs $::env(HOLD_BUDGET_SDC) $table $work/flat_${mode}_$corner.tsv
} elseif {$step ne "tile"} {
    check_fail "HOLD_STEP is tile, flat or check, not '$step'"
}
foreach file $inputs {
    if {![file readable $file]} {
        check_fail "$file is missing"
    }
}

# ---------------------------------------------------------------------------
# Views and netlists
# ---------------------------------------------------------------------------

set corners    [list $corner]
set sram_lib   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
set extra_libs [dict create $corner [list $sram_lib]]
set extra_lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef]
source flow/common/platform.tcl
read_physical_views

read_verilog $::env(FLAT_BLOCK_NETLIST)
if {$step eq "flat"} {
    read_verilog $::env(FLAT_NETLIST)
    link_design -hier $::env(FLAT_DESIGN)
} else {
    link_design $block
}

# ---------------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------------

utl::teeStringBegin
set instances {}
if {$step eq "flat"} {
    read_spef $::env(FLAT_SPEF)
    set file [open $::env(FLAT_NETLIST)]
    set text [read $file]
    close $file
    foreach {match name} [regexp -all -inline -line "^\\s*$block\\s+(\\S+)\\s*\\(" $text] {
        lappend instances $name
        read_spef -path $name $::env(FLAT_BLOCK_SPEF)
    }
    if {![llength $instances]} {
        check_fail "$::env(FLAT_NETLIST) holds no $block"
    }
    set sdc $::env(FLAT_SDC)
} else {
    read_spef $::env(FLAT_BLOCK_SPEF)
    set sdc constraints/$block/$mode.sdc

    # The budgets are read as the LP constraints will read them: func.sdc
    # sources the file named by FLOW_PORT_HOLD_BUDGETS after its own port
    # budgets. Until func.sdc carries that line, a run-time copy gets it.
    if {$step eq "check"} {
        set ::env(FLOW_PORT_HOLD_BUDGETS) $::env(HOLD_BUDGET_SDC)
        set file [open $sdc]
        set text [read $file]
        close $file
        if {![string match *FLOW_PORT_HOLD_BUDGETS* $text]} {
            set hook "\\1\nif {\[info exists ::env(FLOW_PORT_HOLD_BUDGETS)\]} {\n    source \$::env(FLOW_PORT_HOLD_BUDGETS)\n}"
            if {![regsub -line {^(set_input_delay\s+\{\*\}\$outside\s+-min\s+0\.0\s+\$data_inputs)$} $text $hook text]} {
                check_fail "$sdc has no minimum input delay to hook the budgets to"
            }
            set sdc $work/${block}_${mode}_budgets.sdc
            set file [open $sdc w]
            puts -nonewline $file $text
            close $file
        }
    }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set hold_slack [sta::worst_slack -min]
set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} [utl::teeStringEnd]]
if {[llength $warnings]} {
    check_fail "[llength $warnings] warnings while reading parasitics and constraints:\n[join $warnings \n]"
}

# Early arrival of the rising clock at a clock pin, in ps
proc clock_early {pin} {
    utl::redirectStringBegin
    report_arrival -digits 4 $pin
    set text [utl::redirectStringEnd]
    if {![regexp {\(clk_dsp \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        check_fail "no clk_dsp arrival at [get_full_name $pin]:\n$text"
    }
    return $early
}

# Leaf loads of a port's net inside the tile
proc port_loads {net} {
    lmap pin [get_pins -quiet -of_objects $net -filter "direction == input"] {get_full_name $pin}
}

# ---------------------------------------------------------------------------
# Tile alone
# ---------------------------------------------------------------------------

# The tile's own constraints count the minimum input delay from the early
# clock at one register, which at_mean_arrival picked while the SDC was
# read. The written SDC names it, so the same pin is taken here and in the
# flat session.
if {$step eq "tile"} {
    set written $work/${block}_${mode}_written.sdc
    write_sdc -digits 4 $written
    set file [open $written]
    set text [read $file]
    close $file
    if {![regexp -line {^set_input_delay \S+ .*-min .*-reference_pin \[get_pins \{([^\}]*)\}\]} $text -> reference]} {
        check_fail "no reference pin in the minimum input delays of $sdc"
    }
    set reference_early [clock_early [get_pins $reference]]

    # Each load keeps its arrival after the reference clock, which is the
    # driving cell plus the wire from the port at a minimum delay of 0, and
    # its hold slack.
    set ports {}
    foreach port [get_ports * -filter "direction == input"] {
        set name [get_full_name $port]
        if {$name in {clk_dsp scan_en scan_in}} continue
        lappend ports $port
    }
    set output [open $table w]
    puts $output "reference\t$reference\t$reference_early"
    foreach port $ports {
        set name [get_full_name $port]
        set loads [port_loads [get_nets -of_objects $port]]
        if {![llength $loads]} {
            puts $output "port\t$name\t-\t-\t-"
            continue
        }
        foreach load $loads {
            set pin [get_pins $load]
            set arrival [get_property $pin arrival_min]
            set slack   [get_property $pin slack_min]
            puts $output [format "port\t%s\t%s\t%.4f\t%.4f" $name $load [expr {$arrival - $reference_early}] $slack]
        }
    }
    close $output
    puts [format "tile alone at %s in %s: reference %s, early clock %.2f ps, worst hold %.2f ps" \
        $corner $mode $reference $reference_early $hold_slack]
    puts "[llength $ports] data inputs, table in $table"
    puts "CHECK PASS"
    exit
}

# ---------------------------------------------------------------------------
# Flat top
# ---------------------------------------------------------------------------

if {$step eq "flat"} {
    set file [open $table]
    set rows [split [string trimright [read $file] \n] \n]
    close $file
    set reference ""
    set ports {}
    foreach row $rows {
        set fields [split $row \t]
        switch [lindex $fields 0] {
            reference { lassign $fields - reference alone_reference_early }
            port {
                lassign $fields - name load alone_arrival alone_slack
                dict lappend ports $name [list $load $alone_arrival $alone_slack]
            }
        }
    }
    if {$reference eq "" || ![dict size $ports]} {
        check_fail "$table holds no reference or no ports"
    }

    # Per instance and port: the flat arrival at each load after the
    # instance's own reference clock, less the tile's view of the port to
    # load delay (arrival figure), and the flat hold slack at each load less
    # the tile's (slack figure). Both are the minimum input delay at which
    # the tile alone would read that load as the flat layout does.
    set measured {}
    set unreached {}
    foreach instance $instances {
        set instance_early [clock_early [get_pins $instance/$reference]]
        dict for {name loads} $ports {
            set best_arrival Inf
            set best_slack   Inf
            set best_load    ""
            foreach entry $loads {
                lassign $entry load alone_arrival alone_slack
                if {$load eq "-"} continue
                set pin [get_pins $instance/$load]
                set arrival [get_property $pin arrival_min]
                set slack   [get_property $pin slack_min]
                if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
                set figure [expr {$arrival - $instance_early - $alone_arrival}]
                if {$figure < $best_arrival} {
                    set best_arrival $figure
                    set best_load $pin
                }
                set best_slack [expr {min($best_slack, $slack - $alone_slack)}]
            }
            if {$best_load eq ""} {
                dict lappend unreached $name $instance
                continue
            }
            dict set measured $name $instance [list $best_arrival $best_slack $best_load $instance_early]
        }
    }

    # Launching register of the earliest arrival
    proc launch_point {pin} {
        set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] min]
        set start [[$path start_path] pin]
        if {[get_property $start is_port]} {
            return [get_full_name $start]
        }
        return [get_full_name [get_cells -of_objects $start]]
    }

    # Per port, the minimum over the instances
    set summary {}
    set output [open $work/flat_${mode}_$corner.tsv w]
    puts $output "# port\tarrival_ps\tslack_ps\tinstance\tlaunch"
    puts [format "%-16s %9s %9s  %-9s %s" port arrival_ps slack_ps instance launch]
    dict for {name per_instance} $measured {
        set arrival Inf
        set slack   Inf
        dict for {instance figures} $per_instance {
            lassign $figures instance_arrival instance_slack load
            if {$instance_arrival < $arrival} {
                set arrival $instance_arrival
                set where $instance
                set where_load $load
            }
            set slack [expr {min($slack, $instance_slack)}]
        }
        set launch [launch_point $where_load]
        dict set summary $name [list $arrival $slack $where $launch]
        puts $output [format "%s\t%.4f\t%.4f\t%s\t%s" $name $arrival $slack $where $launch]
        puts [format "%-16s %9.2f %9.2f  %-9s %s" $name $arrival $slack $where $launch]
    }
    close $output
    dict for {name where} $unreached {
        if {![dict exists $measured $name]} {
            puts [format "%-16s no flat path in %s" $name $where]
        } else {
            puts [format "%-16s no flat path in %s, taken from the other instances" $name $where]
        }
    }

    # Per bus
    set buses {}
    dict for {name figures} $summary {
        regsub {\[[0-9]+\]$} $name {} bus
        lassign $figures arrival slack where launch
        if {![dict exists $buses $bus] || $arrival < [lindex [dict get $buses $bus] 0]} {
            dict set buses $bus [list $arrival $name $where $launch]
        }
        dict lappend slacks $bus $slack
    }
    puts ""
    puts [format "%-12s %9s %9s  %-16s %-9s %s" bus arrival_ps slack_ps port instance launch]
    dict for {bus figures} $buses {
        lassign $figures arrival name where launch
        puts [format "%-12s %9.2f %9.2f  %-16s %-9s %s" $bus $arrival [tcl::mathfunc::min {*}[dict get $slacks $bus]] \
            $name $where $launch]
        puts [format "FIGURE hold_budget_%s_%s_arrival_ps %.2f" $mode $bus $arrival]
        puts [format "FIGURE hold_budget_%s_%s_slack_ps %.2f" $mode $bus [tcl::mathfunc::min {*}[dict get $slacks $bus]]]
    }
    puts [format "FIGURE hold_budget_%s_flat_hold_wns_ps %.2f" $mode $hold_slack]

    # Budgets
    if {![info exists ::env(HOLD_BUDGET_SDC)]} {
        puts "CHECK PASS"
        exit
    }
    if {$mode ne "func" || [llength [dict keys $unreached]]} {
        check_fail "budgets are written for func with every port reached, not $mode with [dict size $unreached] unreached"
    }

    # The scan flops time their data inputs in shift mode too, so the
    # budgets serve both modes, from the earlier of the two arrivals. The
    # shift session's table comes first.
    set shift_table $work/flat_shift_$corner.tsv
    if {![file readable $shift_table]} {
        check_fail "$shift_table is missing: the flat shift session comes first"
    }
    set file [open $shift_table]
    set shift_rows [lrange [split [string trimright [read $file] \n] \n] 1 end]
    close $file
    set shift_buses {}
    foreach row $shift_rows {
        lassign [split $row \t] name arrival
        regsub {\[[0-9]+\]$} $name {} bus
        if {![dict exists $shift_buses $bus] || $arrival < [dict get $shift_buses $bus]} {
            dict set shift_buses $bus $arrival
        }
    }
    set margin $::env(HOLD_MARGIN_PS)
    set budgets {}
    dict for {bus figures} $buses {
        if {![dict exists $shift_buses $bus]} {
            check_fail "$shift_table has no port of $bus"
        }
        set arrival [expr {min([lindex $figures 0], [dict get $shift_buses $bus])}]
        set budget [expr {max(0, int(floor($arrival - $margin)))}]
        dict set budgets $bus $budget
        puts [format "FIGURE hold_budget_shift_%s_arrival_ps %.2f" $bus [dict get $shift_buses $bus]]
        puts [format "FIGURE hold_budget_%s_min_ps %d" $bus $budget]
    }

    set output [open $::env(HOLD_BUDGET_SDC) w]
    puts $output "# [string repeat - 75]"
    puts $output "# [file tail $::env(HOLD_BUDGET_SDC)] : dpd_lane minimum input delays from the launching side"
    puts $output "# [string repeat - 75]"
    puts $output ""
    puts $output "# Generated by scripts/port_hold_budgets.sh, which measures the arrivals"
    puts $output "# at FF in func and shift on the released 1.125 GHz layouts, the top in"
    puts $output "# [file dirname $::env(FLAT_NETLIST)] and the tile in [file dirname $::env(FLAT_BLOCK_NETLIST)]. Run it again rather"
    puts $output "# than edit the values."
    puts $output "#"
    puts $output "# The released minimum of 0 counts no clock-to-output or wire delay on the"
    puts $output "# launching side, so the released tile's hold repair put buffers behind"
    puts $output "# 376 of its 377 data inputs. Each bus here gets the earliest arrival at"
    puts $output "# the tile pin over its bits, the eight lanes and both modes (the scan"
    puts $output "# flops time their data inputs in shift mode too), after the early clock"
    puts $output "# at the lane's reference register, with early derates. The top's"
    puts $output "# registers and the neighbouring lanes launch these paths. The value is"
    puts $output "# [format %g $margin] ps under that arrival, rounded down to the ps. The margin covers"
    puts $output "# the largest amount by which the tile alone, given that arrival, reads"
    puts $output "# better than a flat layout: 5.2 ps on these layouts (top clock derates,"
    puts $output "# CRPR, driving cell) and 12.6 ps on the 1.2 GHz grade's layouts, in"
    puts $output "# which both levels were built again. The 8 ps hold uncertainty is"
    puts $output "# applied by the clock on both sides and is not part of the margin."
    puts $output "#"
    puts $output "# func.sdc, shift.sdc and flow.sdc source this file after their port budgets, so"
    puts $output "# that the minimums count from the same reference pin (outside)."
    puts $output ""
    puts $output "if {!\[info exists outside\]} {"
    puts $output "    error \"[file tail $::env(HOLD_BUDGET_SDC)] needs the reference of the port budgets (outside)\""
    puts $output "}"
    puts $output ""
    puts $output [format "# %-12s %10s %10s %10s  %s" bus func_ps shift_ps budget_ps "func launch"]
    dict for {bus figures} $buses {
        lassign $figures arrival name where launch
        puts $output [format "# %-12s %10.2f %10.2f %10d  %s in %s" $bus $arrival [dict get $shift_buses $bus] \
            [dict get $budgets $bus] $launch $where]
    }
    puts $output ""
    dict for {bus budget} $budgets {
        set ports [expr {[dict exists $summary $bus] ? $bus : "$bus\[*\]"}]
        puts $output [format "set_input_delay {*}\$outside -min %-4d \[get_ports {%s}\]" $budget $ports]
    }
    close $output

    # The same values as port entries of the sign-off configuration
    set output [open $::env(HOLD_BUDGET_TOML) w]
    puts $output "# Minimum input delays of dpd_lane_lp, as in [file tail $::env(HOLD_BUDGET_SDC)]."
    puts $output "# They go ahead of the entries named \"*\", because the first entry that"
    puts $output "# matches a port binds it and an entry after \"*\" can only tighten it."
    foreach {entry_mode maximum} {func 0.4309 shift 4.98} {
        dict for {bus budget} $budgets {
            set ports [expr {[dict exists $summary $bus] ? $bus : "$bus\[*\]"}]
            puts $output ""
            puts $output {[[timing.port]]}
            puts $output [format "name      = \"%s\"" $ports]
            puts $output "modes     = \[\"$entry_mode\"\]"
            puts $output [format "input_ns  = \[%.3f, %s\]" [expr {$budget / 1000.0}] $maximum]
            puts $output "driver    = \"BUFx2_ASAP7_75t_L\""
            puts $output "load_ff   = 4.0"
        }
    }
    close $output
    puts "budgets written to $::env(HOLD_BUDGET_SDC) and $::env(HOLD_BUDGET_TOML)"
    puts "CHECK PASS"
    exit
}

# ---------------------------------------------------------------------------
# Tile alone with the budgets
# ---------------------------------------------------------------------------

# The tile is timed alone with the raised minimums, and each port's hold
# slack at its loads is set beside the flat one. The tile must not read
# better than the flat layout, or its own hold repair would leave a flat
# miss behind.
set file [open $work/flat_${mode}_$corner.tsv]
set rows [lrange [split [string trimright [read $file] \n] \n] 1 end]
close $file
set flat_slack {}
foreach row $rows {
    lassign [split $row \t] name arrival slack
    dict set flat_slack $name $slack
}
set file [open $table]
set rows [split [string trimright [read $file] \n] \n]
close $file
set released_slack {}
foreach row $rows {
    lassign [split $row \t] kind name load alone_arrival alone_slack
    if {$kind ne "port" || $load eq "-"} continue
    set slack [get_property [get_pins $load] slack_min]
    set raised [expr {$slack - $alone_slack}]
    if {![dict exists $released_slack $name] || $raised < [dict get $released_slack $name]} {
        dict set released_slack $name $raised
    }
}

# The flat figure is the flat slack less the tile's slack at a minimum of
# 0, so the tile with the budgets reads its released slack plus the raise,
# and the flat layout its released slack plus the flat figure.
set optimistic {}
puts [format "%-16s %9s %9s %9s" port raise_ps flat_ps excess_ps]
dict for {name raise} $released_slack {
    if {![dict exists $flat_slack $name]} continue
    set excess [expr {$raise - [dict get $flat_slack $name]}]
    lappend excesses [list $excess $name $raise [dict get $flat_slack $name]]
    if {$excess > 0.0} {
        lappend optimistic $name
    }
}
foreach entry [lsort -real -decreasing -index 0 $excesses] {
    lassign $entry excess name raise flat
    puts [format "%-16s %9.2f %9.2f %9.2f" $name $raise $flat $excess]
}
puts [format "FIGURE hold_budget_%s_check_worst_excess_ps %.2f" $mode [lindex [lsort -real -decreasing -index 0 $excesses] 0 0]]
puts [format "FIGURE hold_budget_%s_check_tile_hold_wns_ps %.2f" $mode $hold_slack]
if {[llength $optimistic]} {
    puts "fail: [llength $optimistic] ports read better alone than flat: [lrange $optimistic 0 9]"
    puts "CHECK FAIL"
    exit 1
}
puts "CHECK PASS"
