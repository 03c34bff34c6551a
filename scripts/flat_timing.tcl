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
set sram_lib   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
set extra_libs [dict create $corner [list $sram_lib]]
set extra_lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef]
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
# the interpolator and the DAC interface. The latency report takes the
# early derate for the earliest arrival and the late one for the latest.
utl::redirectStringBegin
report_clock_latency -clock clk_dsp -digits 1
set latency [utl::redirectStringEnd]
if {![regexp -line {^\s*([0-9.]+)\s+([0-9.]+) latency$} $latency -> earliest latest]} {
    check_fail "no clock latency of clk_dsp:\n$latency"
}

# Skew is taken as the timer gives it between related registers, with
# CRPR and without the uncertainty. The spread of all arrivals holds the
# derate of the common trunk as well, so it is printed but not judged.
proc related_skew {check} {
    utl::redirectStringBegin
    report_clock_skew -clock clk_dsp -$check -digits 1
    set text [utl::redirectStringEnd]
    set skew 0.0
    foreach term {{source latency} {target latency} CRPR} {
        if {[regexp -line "^\\s*(-?\[0-9.\]+) $term" $text -> value]} {
            set skew [expr {$skew + $value}]
        }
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
    spread_ps     [expr {$latest - $earliest}] \
    setup_skew_ps $setup_skew \
    hold_skew_ps  $hold_skew]
if {$corner eq "SS"} {
    lappend figures setup_wns_ps $setup_slack setup_tns_ps $setup_tns
    if {$setup_slack < 0} {
        lappend failures "setup misses by [format %.1f $setup_slack] ps"
    }
}
if {$corner eq "FF"} {
    lappend figures hold_wns_ps $hold_slack hold_tns_ps $hold_tns
    if {$hold_slack < 0} {
        lappend failures "hold misses by [format %.1f $hold_slack] ps"
    }
}
if {$latest > $insertion_limit} {
    lappend failures "insertion delay $latest ps over $insertion_limit ps"
}
if {max($setup_skew, $hold_skew) > $skew_limit} {
    lappend failures "skew [expr {max($setup_skew, $hold_skew)}] ps over $skew_limit ps"
}
if {[llength $unannotated] || ![regexp {Found 0 partially unannotated} $annotation]} {
    lappend failures "nets without parasitics"
}
if {[llength $warnings]} {
    lappend failures "[llength $warnings] warnings while reading parasitics and constraints"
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
