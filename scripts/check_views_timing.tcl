# ---------------------------------------------------------------------------
# check_views_timing.tcl : one timing session for the view checks
# ---------------------------------------------------------------------------

# Settings
set run    $::env(VIEWS_RUN)
set corner $::env(VIEWS_CORNER)
set sdc    $::env(VIEWS_SDC)

proc check_fail {message} {
    puts "error: $message"
    puts "CHECK FAIL"
    exit 1
}

proc require {files} {
    foreach file $files {
        if {![file readable $file]} {
            check_fail "$file is missing"
        }
    }
}

# Paths from the data inputs and to the outputs, the worst of each kind.
proc worst_port_slack {side} {
    set worst {}
    foreach {kind ports} [list inputs [all_inputs -no_clocks] outputs [all_outputs]] {
        set key [expr {$kind eq "inputs" ? "-from" : "-to"}]
        set slack Inf
        foreach path [find_timing_paths $key $ports -path_delay $side -group_path_count 1] {
            set slack [expr {min($slack, [get_property $path slack])}]
        }
        lappend worst $kind $slack
    }
    return $worst
}

# A warning while the parasitics or constraints are read means a name that
# matched nothing, a net that was not joined or a command that was dropped.
# Some come only with the first timing update.
set spef_text {}
proc read_checked_sdc {file} {
    utl::teeStringBegin
    read_sdc $file
    set_propagated_clock [all_clocks]
    sta::worst_slack -max
    set ::sdc_text [utl::teeStringEnd]
}

proc report_warnings {} {
    set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} "$::spef_text\n$::sdc_text"]
    if {[llength $warnings]} {
        puts "fail: [llength $warnings] warnings while the parasitics and constraints were read"
        foreach warning [lrange $warnings 0 4] {
            puts "fail: $warning"
        }
        puts "CHECK FAIL"
        exit 1
    }
}

# ---------------------------------------------------------------------------
# Slack of the routed level
# ---------------------------------------------------------------------------

# The level is timed as sign-off times it, one corner a session, with the
# tile and the SRAM by their Liberty at the top.
if {$run eq "slack"} {
    set level $::env(VIEWS_LEVEL)
    set side  [expr {$corner eq "FF" ? "min" : "max"}]
    require [list $::env(FLOW_BUILD)/final.odb $::env(FLOW_BUILD)/final.spef $sdc]
    set corners [list $corner]
    source flow/$level/setup.tcl
    if {$design eq "dpd_actuator" && $corner ne "SS"} {
        require [list $tile_dir/dpd_lane_$corner.lib]
        read_liberty -corner $corner $tile_dir/dpd_lane_$corner.lib
        read_liberty -corner $corner $sram_lib
    }
    read_db $build_dir/final.odb
    utl::teeStringBegin
    read_spef $build_dir/final.spef
    set ::spef_text [utl::teeStringEnd]
    set ::clock_tree_built 1
    read_checked_sdc $sdc

    set label [expr {$side eq "max" ? "setup" : "hold"}]
    puts [format "FIGURE %s_ps %.3f" $label [sta::worst_slack -$side]]
    foreach {kind slack} [worst_port_slack $side] {
        puts [format "FIGURE %s_%s_ps %.3f" $label $kind $slack]
    }
    report_warnings
    puts "CHECK PASS"
    exit 0
}

# ---------------------------------------------------------------------------
# Port timing of the flat level or of its model
# ---------------------------------------------------------------------------

# Both sides are timed from the edge at the clock port, with no port delay,
# uncertainty or driving cell, as the model was written. The clocks, loads,
# modes, exceptions and derates come from the written SDC. The model's setup
# and hold arcs already hold the derates, and its delay arcs take them from
# the SDC, as they will in the chip's timer. The SRAM's own derates apply
# inside the model and are left out of its session.
set ports $::env(VIEWS_PORTS)
require [list $sdc]
set corners [list $corner]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sram_macro fakeram_256x64
if {[info exists ::env(FLOW_SRAM_MACRO)] && $::env(FLOW_SRAM_MACRO) ne ""} {
    set sram_macro $::env(FLOW_SRAM_MACRO)
}
set sram_lib   $platform_dir/lib/NLDM/$sram_macro.lib
set extra_libs [dict create $corner [list $sram_lib]]
set extra_lefs [list $platform_dir/lef/$sram_macro.lef]

if {$run eq "flat"} {
    set design $::env(VIEWS_DESIGN)
    set block  $::env(VIEWS_BLOCK)
    require [list $::env(VIEWS_NETLIST) $::env(VIEWS_SPEF) $::env(VIEWS_BLOCK_NETLIST) $::env(VIEWS_BLOCK_SPEF)]
    source flow/common/platform.tcl
    read_physical_views
    read_verilog $::env(VIEWS_BLOCK_NETLIST)
    read_verilog $::env(VIEWS_NETLIST)
    link_design -hier $design
    utl::teeStringBegin
    read_spef $::env(VIEWS_SPEF)
    set file [open $::env(VIEWS_NETLIST)]
    set text [read $file]
    close $file
    set instances [regexp -all -inline -line "^\\s*$block\\s+(\\S+)\\s*\\(" $text]
    if {![llength $instances]} {
        check_fail "$::env(VIEWS_NETLIST) holds no $block"
    }
    foreach {match name} $instances {
        read_spef -path $name $::env(VIEWS_BLOCK_SPEF)
    }
    set ::spef_text [utl::teeStringEnd]
} elseif {$run eq "model"} {
    set model $::env(VIEWS_MODEL)
    set lef   $::env(VIEWS_LEF)
    require [list $model $lef]
    set extra_libs {}
    set extra_lefs [list $lef]
    source flow/common/platform.tcl
    read_physical_views
    read_liberty -corner $corner $model

    # A wrapper with the model's ports places it as the one instance.
    set design [file rootname [file tail $lef]]
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        check_fail "$lef has no macro $design"
    }
    set buses {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set name [$term getName]
        set direction [string tolower [$term getIoType]]
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
            dict set directions $base $direction
        } else {
            dict set buses $name {}
            dict set directions $name $direction
        }
    }
    set declarations {}
    set connections {}
    dict for {name bits} $buses {
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
        lappend declarations "    [dict get $directions $name] $range$name;"
        lappend connections ".$name\($name\)"
    }
    set wrapper $::env(VIEWS_WORK)/${design}_model.v
    set file [open $wrapper w]
    puts $file "module ${design}_model ([join [dict keys $buses] {, }]);"
    puts $file [join $declarations \n]
    puts $file "    $design u_model ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${design}_model
} else {
    check_fail "no run named $run"
}

set source_file [open $sdc]
set lines [split [read $source_file] \n]
close $source_file
set clocks {}
set measure $::env(VIEWS_WORK)/measure_$run.sdc
set file [open $measure w]
foreach line $lines {
    if {[regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{(\S+)\}\]$} $line -> kind clock port]} {
        dict set clocks $port $clock
        continue
    }
    if {[regexp {^(set_clock_uncertainty|set_driving_cell)\M} $line]} continue
    if {$run eq "model" && [regexp {^current_design\M|get_lib_cells} $line]} continue
    puts $file $line
}
foreach port $ports {
    if {![dict exists $clocks $port]} {
        check_fail "$sdc gives $port no port delay"
    }
    set kind [expr {[get_property [get_ports $port] direction] eq "input" ? "input" : "output"}]
    puts $file "set_${kind}_delay 0.0 -clock [dict get $clocks $port] \[get_ports {$port}\]"
}
close $file
set ::clock_tree_built 1
read_checked_sdc $measure

# An input's setup is the period less its setup slack and its hold the
# negative hold slack. An output's latest arrival after the clock edge is
# the period less its setup slack and its earliest arrival its hold slack.
foreach port $ports {
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
        foreach {side label} {max setup min hold} {
            set paths [find_timing_paths -from $object -path_delay $side -group_path_count 1]
            if {![llength $paths]} {
                check_fail "no $label path from $port"
            }
            set figure -Inf
            foreach path $paths {
                set slack [get_property $path slack]
                if {$side eq "max"} {
                    set period [get_property [get_property $path endpoint_clock] period]
                    set figure [expr {max($figure, $period - $slack)}]
                } else {
                    set figure [expr {max($figure, -$slack)}]
                }
            }
            puts [format "FIGURE %s_%s_ps %.3f" $port $label $figure]
        }
    } else {
        foreach {side label} {max latest min earliest} {
            set paths [find_timing_paths -to $object -path_delay $side -group_path_count 1]
            if {![llength $paths]} {
                check_fail "no $label path to $port"
            }
            set figure [expr {$side eq "max" ? -Inf : Inf}]
            foreach path $paths {
                set slack [get_property $path slack]
                if {$side eq "max"} {
                    set period [get_property [get_property $path endpoint_clock] period]
                    set figure [expr {max($figure, $period - $slack)}]
                } else {
                    set figure [expr {min($figure, $slack)}]
                }
            }
            puts [format "FIGURE %s_%s_ps %.3f" $port $label $figure]
        }
    }
}
report_warnings
puts "CHECK PASS"
