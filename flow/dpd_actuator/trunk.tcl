# ---------------------------------------------------------------------------
# trunk.tcl : dpd_actuator clock arrival figures at tiles and registers
# ---------------------------------------------------------------------------

# Early and late clock arrival at one pin (a name or a pin) and corner, in
# ps, from the timer's arrival report.
proc clock_pin_arrival {pin clock corner} {
    utl::redirectStringBegin
    report_arrival -scene $corner -digits 3 $pin
    set text [utl::redirectStringEnd]
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        flow_fail "no $clock arrival at [get_full_name $pin] at $corner:\n$text"
    }
    list $early $late
}

# The earliest and latest register clock of the routed tile at SS, from the
# tile's own final timing report, or at another corner from the tile's
# report at that corner (flow/common/tile_latency.tcl).
proc tile_register_latency {{corner SS}} {
    set report [file dirname $::tile_dir]/reports/final_func_clock.txt
    if {$corner ne "SS"} {
        set report [file dirname $::tile_dir]/reports/final_func_${corner}_clock.txt
    }
    set file [open $report]
    set text [read $file]
    close $file
    if {![regexp -line {^\s+([0-9.]+)\s+([0-9.]+) latency$} $text -> earliest latest]} {
        flow_fail "no register latency in $report"
    }
    list $earliest $latest
}

# Prints the clk_dsp arrival at every tile pin and the spread of the top's
# own registers at one corner, and the insertion delay and skew through the
# hierarchy with the tile's own register latency added at SS. Writes the
# lines to STAGE_trunk.txt as well.
proc report_trunk_figures {stage corner} {
    set lines {}
    set pins {}
    foreach inst [lsort [get_cells u_lane*]] {
        set pin [get_full_name $inst]/clk_dsp
        lassign [clock_pin_arrival $pin clk_dsp $corner] early late
        lappend pins $late
        lappend lines [format "%s trunk at %s: %-18s %6.1f ps" $stage $corner $pin $late]
    }
    set pin_first [tcl::mathfunc::min {*}$pins]
    set pin_last  [tcl::mathfunc::max {*}$pins]

    set registers [dict get [::clock_arrival::sinks clk_dsp] $corner]
    set times [dict values $registers]
    set register_first [tcl::mathfunc::min {*}$times]
    set register_last  [tcl::mathfunc::max {*}$times]
    set register_mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

    lappend lines [format "%s trunk at %s: tile pins %.1f to %.1f ps, spread %.1f ps" \
        $stage $corner $pin_first $pin_last [expr {$pin_last - $pin_first}]]
    lappend lines [format "%s trunk at %s: top registers %.1f to %.1f ps, mean %.1f ps, %d registers" \
        $stage $corner $register_first $register_last $register_mean [llength $times]]

    set tile_report [file dirname $::tile_dir]/reports/final_func_${corner}_clock.txt
    if {$corner eq "SS" || [file exists $tile_report]} {
        lassign [tile_register_latency $corner] tile_first tile_last
        set first [expr {min($register_first, $pin_first + $tile_first)}]
        set last  [expr {max($register_last, $pin_last + $tile_last)}]
        lappend lines [format "%s trunk at %s: tile registers %.1f to %.1f ps behind their pins" \
            $stage $corner $tile_first $tile_last]
        lappend lines [format "%s trunk at %s: through the hierarchy %.1f to %.1f ps, insertion %.1f ps, skew %.1f ps" \
            $stage $corner $first $last $last [expr {$last - $first}]]
    }

    set file [open $::build_dir/reports/${stage}_trunk_$corner.txt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
}
