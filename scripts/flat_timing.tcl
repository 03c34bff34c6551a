# ---------------------------------------------------------------------------
# flat_timing.tcl : timing through the hierarchy at one corner and mode
# ---------------------------------------------------------------------------

# Settings
set corner  $::env(FLAT_CORNER)
set mode    $::env(FLAT_MODE)
set design  $::env(FLAT_DESIGN)
set sdc     $::env(FLAT_SDC)
set inputs  [list $::env(FLAT_NETLIST) $::env(FLAT_SPEF) $sdc]
set block   [expr {[info exists ::env(FLAT_BLOCK)] ? $::env(FLAT_BLOCK) : ""}]
if {$block ne ""} {
    lappend inputs $::env(FLAT_BLOCK_NETLIST) $::env(FLAT_BLOCK_SPEF)
}

proc check_fail {message} {
    puts "error: $message"
    puts "CHECK FAIL"
    exit 1
}

# Inputs
foreach file $inputs {
    if {![file readable $file]} {
        check_fail "$file is missing"
    }
}

# ---------------------------------------------------------------------------
# Views and netlists
# ---------------------------------------------------------------------------

set corners    [list $corner]
set sram_macro fakeram_256x64
if {[info exists ::env(FLOW_SRAM_MACRO)] && $::env(FLOW_SRAM_MACRO) ne ""} {
    set sram_macro $::env(FLOW_SRAM_MACRO)
}
set sram_lib   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$sram_macro.lib
set extra_libs [dict create $corner [list $sram_lib]]
set extra_lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/$sram_macro.lef]
source flow/common/platform.tcl
read_physical_views

if {$block ne ""} {
    read_verilog $::env(FLAT_BLOCK_NETLIST)
}
read_verilog $::env(FLAT_NETLIST)
link_design -hier $design

# ---------------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------------

# A warning here means a name that did not match, a net that was not joined
# across the block's edge or a constraint that was not applied. Some come
# only with the first timing update, which worst_slack starts.
utl::teeStringBegin
read_spef $::env(FLAT_SPEF)
set instances {}
if {$block ne ""} {
    set file [open $::env(FLAT_NETLIST)]
    set text [read $file]
    close $file
    foreach {match name} [regexp -all -inline -line "^\\s*$block\\s+(\\S+)\\s*\\(" $text] {
        lappend instances $name
        read_spef -path $name $::env(FLAT_BLOCK_SPEF)
    }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set setup_slack [sta::worst_slack -max]
set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} [utl::teeStringEnd]]
if {$block ne "" && ![llength $instances]} {
    check_fail "$::env(FLAT_NETLIST) holds no $block"
}

# A driver without parasitics counts only where its net has a load. The
# unused carry outputs of adders have nets that were never routed.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set unannotated {}
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
    set pattern [string map {[ \\[ ] \\]} $name]
    set driver  [get_pins -quiet $pattern]
    if {$driver eq ""} {
        set driver [get_ports $pattern]
    }
    set net [get_nets -of_objects $driver]
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend unannotated $name
    }
}
puts "[llength $unannotated] loaded drivers without parasitics [lrange $unannotated 0 9]"

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

# Only clk_dsp is held to the insertion and skew limits, which match it to
# the interpolator and the DAC interface. The latency report covers the
# clock pins of registers and macros, with the early derate on the earliest
# arrival and the late one on the latest, for the rising edge and then the
# falling edge. The falling edge counts only where a flip-flop captures on
# it.
utl::redirectStringBegin
report_clock_latency -clock clk_dsp -digits 1
set latency [utl::redirectStringEnd]
set edges [regexp -all -inline -line {^\s*([0-9.]+)\s+([0-9.]+) latency$} $latency]
if {[llength $edges] != 6} {
    check_fail "no rise and fall latency of clk_dsp:\n$latency"
}
set falling [llength [all_registers -edge_triggered -fall_clock [get_clocks clk_dsp]]]
puts "$falling flip-flops capture on the falling edge of clk_dsp"
if {!$falling} {
    set edges [lrange $edges 0 2]
}
set earliest Inf
set latest   0.0
set spread   0.0
foreach {match early late} $edges {
    set earliest [expr {min($earliest, $early)}]
    set latest   [expr {max($latest, $late)}]
    set spread   [expr {max($spread, $late - $early)}]
}

# The stem of the tree, from the port to the first cell that drives more
# than one load, is common to every pair of registers, so the difference
# of its own late and early arrival is taken off the spread, as clock
# reconvergence pessimism removal does for each pair.
proc clock_stem {port} {
    set stem {}
    set net [get_nets -of_objects [get_ports $port]]
    while {1} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] != 1} break
        set cell [get_cells -of_objects $loads]
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {[llength $outputs] != 1 || ![regexp {^(BUF|INV)} [get_property [get_lib_cells -of_objects $cell] name]]} break
        set stem $outputs
        set net [get_nets -of_objects $outputs]
    }
    return $stem
}

proc stem_credit {pin} {
    utl::redirectStringBegin
    report_arrival -digits 3 $pin
    set text [utl::redirectStringEnd]
    set credit Inf
    foreach pattern {{\(clk_dsp \^\) r ([0-9.]+):([0-9.]+)} {\(clk_dsp v\) r \S+ f ([0-9.]+):([0-9.]+)}} {
        if {![regexp $pattern $text -> early late]} {
            check_fail "no clk_dsp arrival at [get_full_name $pin]:\n$text"
        }
        set credit [expr {min($credit, $late - $early)}]
    }
    return $credit
}

set stem [clock_stem clk_dsp]
set stem_name [expr {[llength $stem] ? [get_full_name $stem] : "clk_dsp"}]
set credit [expr {[llength $stem] ? [stem_credit $stem] : 0.0}]
puts [format "clock stem of clk_dsp ends at %s, %.1f ps of derate in common" $stem_name $credit]
set spread [expr {$spread - $credit}]

# Skew is judged as that spread, which bounds the skew of every pair of
# registers, since it takes credit only for the stem. The timer's
# skew between related registers also counts clock-gating checks, whose
# clock pin lies inside the tree ahead of the gated branch, so it is
# printed and not judged.
proc related_skew {check} {
    utl::redirectStringBegin
    report_clock_skew -clock clk_dsp -$check -digits 1
    set text [utl::redirectStringEnd]
    set skew 0.0
    foreach term {{source latency} {target latency} CRPR} {
        if {![regexp -line "^\\s*(-?\[0-9.\]+) $term" $text -> value]} {
            check_fail "no $term in the $check skew report:\n$text"
        }
        set skew [expr {$skew + $value}]
    }
    return [expr {abs($skew)}]
}

set setup_skew [related_skew setup]
set hold_skew  [related_skew hold]
set setup_tns  [sta::total_negative_slack -max]
set hold_slack [sta::worst_slack -min]
set hold_tns   [sta::total_negative_slack -min]

# Limits
set insertion_limit 595.0
set skew_limit      100.0
set failures        {}
set figures [list \
    insertion_ps  $latest \
    earliest_ps   $earliest \
    skew_ps       $spread \
    related_setup_skew_ps $setup_skew \
    related_hold_skew_ps  $hold_skew]
lappend figures setup_wns_ps $setup_slack setup_tns_ps $setup_tns
lappend figures hold_wns_ps $hold_slack hold_tns_ps $hold_tns
if {$setup_slack < 0} {
    lappend failures "setup misses by [format %.1f $setup_slack] ps"
}
if {$hold_slack < 0} {
    lappend failures "hold misses by [format %.1f $hold_slack] ps"
}
if {$latest > $insertion_limit} {
    lappend failures "insertion delay [format %.1f $latest] ps over $insertion_limit ps"
}
if {$spread > $skew_limit} {
    lappend failures "skew [format %.1f $spread] ps over $skew_limit ps"
}
if {[llength $unannotated] || ![regexp {Found 0 partially unannotated} $annotation]} {
    lappend failures "nets without parasitics"
}
if {[llength $warnings]} {
    lappend failures "[llength $warnings] warnings while reading parasitics and constraints"
}

# Worst paths, on request (FLAT_PATHS, a count, and FLAT_PATHS_REPORT, a
# file): the worst setup paths inside the blocks, from the top's registers
# into them, out of them to the top's, and among the top's own, one path to
# an endpoint, with the full report of the worst of each kind. They are
# for the run records and judge nothing.
if {[info exists ::env(FLAT_PATHS)] && $block ne ""} {
    set inside {}
    set outside {}
    foreach register [all_registers] {
        if {[string match "u_lane*/*" [get_full_name $register]]} {
            lappend inside $register
        } else {
            lappend outside $register
        }
    }
    set report [open $::env(FLAT_PATHS_REPORT) w]
    puts $report "# worst setup paths at $corner in $mode, clk_dsp period [get_property [get_clocks clk_dsp] period] ps"
    foreach {kind from to} [list inside_blocks $inside $inside into_blocks $outside $inside \
                                 out_of_blocks $inside $outside top_only $outside $outside] {
        set ends [find_timing_paths -path_delay max -from $from -to $to -group_path_count $::env(FLAT_PATHS) \
                      -endpoint_path_count 1 -sort_by_slack]
        puts $report "\n## $kind: [llength $ends] paths"
        foreach end $ends {
            puts $report [format "%8.1f  %s -> %s" [get_property $end slack] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
        if {[llength $ends]} {
            utl::redirectStringBegin
            report_checks -path_delay max -from $from -to $to -format full_clock_expanded -fields {fanout cap slew} -digits 1
            puts $report [utl::redirectStringEnd]
        }
    }
    close $report
}

# Report
set label ${design}_${mode}_$corner
if {$block ne ""} {
    puts "$label: [llength $instances] instances of $block read with their parasitics"
}
foreach {name value} $figures {
    puts [format "FIGURE flat_%s_%s %.1f" $label $name $value]
}
foreach failure $failures {
    puts "fail: $failure"
}
if {[llength $failures]} {
    puts "CHECK FAIL"
    exit 1
}
puts "CHECK PASS"
