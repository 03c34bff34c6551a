# ---------------------------------------------------------------------------
# check_views_lef.tcl : abstract against the pin edges and supply layers
# ---------------------------------------------------------------------------

# Settings
set lef    $::env(VIEWS_LEF)
set design $::env(VIEWS_DESIGN)
set bumps  [expr {[info exists ::env(VIEWS_BUMPS)] ? $::env(VIEWS_BUMPS) : ""}]

proc check_fail {message} {
    puts "error: $message"
    puts "CHECK FAIL"
    exit 1
}

# Pin edges of each level, supply layer and blocked layers. The tile's
# edges are those of its floorplan, the top's those of the specification.
# The last pattern that matches gives the edge, so the lag bits without a
# partner in the T4 export (48 to 59) go north.
set rules {
    dpd_lane {
        edges {
            east  {nb_t4_out* nb_lead_in*}
            west  {nb_lag_in* nb_lead_out* nb_p2_t3_out*}
            north {x_in* coef_in* adv_in y_out* scan_en scan_in scan_out clk_dsp
                   {nb_lag_in\[4[89]\]} {nb_lag_in\[5[0-9]\]}}
        }
        supply  M6
        blocked {M1 M2 M3 M4 M5 M6}
    }
    dpd_actuator {
        edges {
            west  {in_data* in_valid tx_on}
            east  {out_data* out_valid}
            south {apb_* pclk presetn clk_dsp rst_dsp_n scan_*}
        }
        supply  M9
        blocked {M1 M2 M3 M4 M5 M6 M7}
    }
}
if {![dict exists $rules $design]} {
    check_fail "no pin rules for $design"
}
set rule [dict get $rules $design]

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

foreach file [list $lef $bumps] {
    if {$file ne "" && ![file readable $file]} {
        check_fail "$file is missing"
    }
}
if {[catch {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
    read_lef $lef
} message]} {
    check_fail "$lef does not read: $message"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    check_fail "$lef has no macro $design"
}
set dbu    [[ord::get_db] getDbuPerMicron]
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
puts [format "FIGURE %s_width_um %.3f" $design $width]
puts [format "FIGURE %s_height_um %.3f" $design $height]

set failures {}

# ---------------------------------------------------------------------------
# Signal pins
# ---------------------------------------------------------------------------

# Each shape of a pin must touch exactly the edge that its rule gives.
proc shape_edges {box} {
    global dbu width height
    set edges {}
    foreach {edge touches} [list \
        west  [expr {[$box xMin] == 0}] \
        east  [expr {abs([$box xMax] / double($dbu) - $width) < 0.001}] \
        south [expr {[$box yMin] == 0}] \
        north [expr {abs([$box yMax] / double($dbu) - $height) < 0.001}]] {
        if {$touches} {
            lappend edges $edge
        }
    }
    return $edges
}

set counts {}
set south_x {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set expected ""
    dict for {edge patterns} [dict get $rule edges] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $edge
            }
        }
    }
    if {$expected eq ""} {
        lappend failures "$name has no edge in the rules"
        continue
    }
    set shapes 0
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            incr shapes
            set edges [shape_edges $box]
            if {$edges ne [list $expected]} {
                lappend failures "$name lies on [expr {[llength $edges] ? [join $edges { and }] : {no edge}}], not $expected"
            }
            if {$expected eq "south"} {
                dict lappend south_x $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    if {!$shapes} {
        lappend failures "$name has no shape"
    }
    dict incr counts $expected
}
dict for {edge count} $counts {
    puts "FIGURE ${design}_${edge}_pins $count"
}

# At the top, APB, the clocks and the resets stand at the west end of the
# south edge, within its first fifth, and the scan ports east of them.
if {$design eq "dpd_actuator"} {
    set west_end {}
    set scan {}
    dict for {name xs} $south_x {
        if {[string match scan_* $name]} {
            lappend scan {*}$xs
        } else {
            lappend west_end {*}$xs
            if {[tcl::mathfunc::max {*}$xs] > $width / 5} {
                lappend failures [format "%s stands at x %.2f um, east of the south edge's first fifth" $name [tcl::mathfunc::max {*}$xs]]
            }
        }
    }
    if {[llength $scan] && [llength $west_end]
        && [tcl::mathfunc::min {*}$scan] < [tcl::mathfunc::max {*}$west_end]} {
        lappend failures "a scan port stands west of the APB, clock or reset pins"
    }
}

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------

set supply_layer [dict get $rule supply]
set supply_boxes {}
foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    set net [$term getName]
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer ne $supply_layer} {
                lappend failures "$net has a shape on $layer, not $supply_layer"
            }
            dict lappend supply_boxes $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
foreach net {VDD VSS} {
    if {![dict exists $supply_boxes $net]} {
        lappend failures "no supply pin $net"
        continue
    }
    puts "FIGURE ${design}_${net}_shapes [llength [dict get $supply_boxes $net]]"
}

# Every feed point of the bump map lies on a supply pin of its net, and
# every supply pin holds one.
if {$bumps ne ""} {
    set file [open $bumps]
    set text [read $file]
    close $file
    foreach net {VDD VSS} {
        if {![regexp "\n$net = \\\[\n(.*?)\n\\\]" $text -> body]} {
            check_fail "$bumps has no $net"
        }
        set boxes [dict get $supply_boxes $net]
        set used {}
        set outside 0
        foreach {match x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body] {
            set inside 0
            set x [expr {round($x * $dbu)}]
            set y [expr {round($y * $dbu)}]
            foreach box $boxes {
                lassign $box left bottom right top
                if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                    set inside 1
                    dict set used $box 1
                }
            }
            if {!$inside} {
                incr outside
            }
        }
        if {$outside} {
            lappend failures "$outside feed points of $net lie on no $net pin"
        }
        set empty [expr {[llength $boxes] - [dict size $used]}]
        if {$empty} {
            lappend failures "$empty $net pins hold no feed point of the bump map"
        }
        puts "FIGURE ${design}_${net}_bump_pins [dict size $used]"
    }
}

# ---------------------------------------------------------------------------
# Blockages
# ---------------------------------------------------------------------------

# Each blocked layer carries one obstruction over the whole outline.
set whole {}
foreach box [$master getObstructions] {
    if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$master getWidth] && [$box yMax] == [$master getHeight]} {
        lappend whole [[$box getTechLayer] getName]
    }
}
foreach layer [dict get $rule blocked] {
    if {$layer ni $whole} {
        lappend failures "$layer is not blocked over the whole outline"
    }
}
puts "FIGURE ${design}_blocked_layers [llength [lsort -unique [lsearch -all -inline -regexp $whole {^M[0-9]$}]]]"

# Verdict
foreach failure [lrange $failures 0 19] {
    puts "fail: $failure"
}
if {[llength $failures]} {
    puts "[llength $failures] faults"
    puts "CHECK FAIL"
    exit 1
}
puts "CHECK PASS"
