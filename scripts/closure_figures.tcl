# ---------------------------------------------------------------------------
# closure_figures.tcl : adv and coefficient broadcast closure, flat
# ---------------------------------------------------------------------------

# Settings
set design       $::env(FLAT_DESIGN)
set sdc          $::env(FLAT_SDC)
set block        $::env(FLAT_BLOCK)
set layout       $::env(CLOSURE_DEF)
set block_layout $::env(CLOSURE_BLOCK_DEF)
set report_file  $::env(CLOSURE_REPORT)
set sdc_files    $::env(CLOSURE_SDCS)
set inputs [list $::env(FLAT_NETLIST) $::env(FLAT_SPEF) $::env(FLAT_BLOCK_NETLIST) $::env(FLAT_BLOCK_SPEF) \
                $sdc $layout $block_layout {*}$sdc_files]

set advance   u_advance
set broadcast u_broadcast
set setup_scene SS
set hold_scene  FF
set started [clock seconds]

proc check_fail {message} {
    puts "error: $message"
    puts "CHECK FAIL"
    exit 1
}

foreach file $inputs {
    if {![file readable $file]} {
        check_fail "$file is missing"
    }
}

# ---------------------------------------------------------------------------
# Views, netlists, parasitics and constraints
# ---------------------------------------------------------------------------

set corners    [list $setup_scene $hold_scene]
set sram_macro fakeram_256x64
if {[info exists ::env(FLOW_SRAM_MACRO)] && $::env(FLOW_SRAM_MACRO) ne ""} {
    set sram_macro $::env(FLOW_SRAM_MACRO)
}
set sram_lib   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$sram_macro.lib
set extra_libs [dict create $setup_scene [list $sram_lib] $hold_scene [list $sram_lib]]
set extra_lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/$sram_macro.lef]
source flow/common/platform.tcl
read_physical_views

read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_NETLIST)
link_design -hier $design

# A warning here means a name that did not match or a net that was not
# joined across the tile's edge, and the figures would not hold.
utl::teeStringBegin
read_spef $::env(FLAT_SPEF)
set file [open $::env(FLAT_NETLIST)]
set text [read $file]
close $file
set tiles {}
foreach {match name} [regexp -all -inline -line "^\\s*$block\\s+(\\S+)\\s*\\(" $text] {
    lappend tiles $name
    read_spef -path $name $::env(FLAT_BLOCK_SPEF)
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::worst_slack -max
set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} [utl::teeStringEnd]]
if {![llength $tiles]} {
    check_fail "$::env(FLAT_NETLIST) holds no $block"
}

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

set failures {}
set report   {}
set coverage {}

proc say {{line ""}} {
    lappend ::report $line
}

proc fault {message} {
    lappend ::failures $message
}

proc tile_of {name} {
    if {[regexp {^([^/]+)/(.*)$} $name -> head tail] && $head in $::tiles} {
        return [list $head $tail]
    }
    return [list "" $name]
}

proc is_ena {pin} {
    set cell [get_cells -of_objects $pin]
    expr {[get_property $pin name] eq "ENA" && [get_property $cell is_clock_gate]}
}

proc is_register_data {pin} {
    set cell [get_cells -of_objects $pin]
    expr {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]}
}

proc repeater_range {pins} {
    set counts {}
    foreach pin $pins {
        set count 0
        foreach cell [get_fanin -to $pin -only_cells] {
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                incr count
            }
        }
        lappend counts $count
    }
    set low  [tcl::mathfunc::min {*}$counts]
    set high [tcl::mathfunc::max {*}$counts]
    expr {$low == $high ? $low : "$low to $high"}
}

proc register_starts {pins} {
    set starts {}
    foreach pin [get_fanin -to $pins -startpoints_only] {
        if {[get_property $pin is_register_clock]} {
            lappend starts [get_cells -of_objects $pin]
        }
    }
    return $starts
}

proc clock_arrival {pin scene} {
    utl::redirectStringBegin
    report_arrival -scene $scene -digits 3 $pin
    set text [utl::redirectStringEnd]
    if {![regexp {\(clk_dsp \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        check_fail "no clk_dsp arrival at [get_full_name $pin]:\n$text"
    }
    return [list $early $late]
}

# Worst path of a group at one scene
proc worst_path {label scene through ends} {
    set check [expr {$scene eq $::setup_scene ? "max" : "min"}]
    set found [find_timing_paths -through $through -to $ends -path_delay $check -scenes $scene \
                   -group_path_count 1 -endpoint_path_count 1]
    if {![llength $found]} {
        fault "$label: no timed path at $scene"
        return ""
    }
    lappend ::coverage [list $label $scene $through $ends]
    return [path_terms [lindex $found 0] $scene $check]
}

# Every end's worst path is held to one cycle of clk_dsp: a setup check one
# period after launch and a hold check at the launch edge, in the clk_dsp
# group and without a path delay. An exception would move the capture edge,
# change the group or remove the end.
proc check_ends {label scene through ends} {
    set check [expr {$scene eq $::setup_scene ? "max" : "min"}]
    set edge  [expr {$check eq "max" ? $::period : 0.0}]
    set timed {}
    foreach end [find_timing_paths -through $through -to $ends -path_delay $check -scenes $scene \
                     -group_path_count [llength $ends] -endpoint_path_count 1] {
        set pin [get_full_name [get_property $end endpoint]]
        dict set timed $pin 1
        set capture [expr {[$end target_clk_time] * 1e12}]
        if {abs($capture - $edge) > 0.01 || [$end is_path_delay] || [$end path_group_name] ne "clk_dsp"} {
            fault "$label: the path to $pin is captured at $capture ps in group [$end path_group_name]"
        }
    }
    if {[dict size $timed] != [llength $ends]} {
        fault "$label: [dict size $timed] of [llength $ends] ends have a timed path at $scene"
    }
    return [dict size $timed]
}

# Time along a path, in the parts that can limit it. A wire belongs to the
# level of its driver, so the wire from the top into a tile pin is the
# top's.
proc path_terms {end scene check} {
    set start [get_cells -of_objects [get_property $end startpoint]]
    set clock_pin [get_pins -of_objects $start -filter "is_register_clock"]
    lassign [clock_arrival $clock_pin $scene] early late
    set launch  [expr {$check eq "max" ? $late : $early}]
    set capture [expr {([$end target_clk_arrival] - [$end target_clk_time]) * 1e12}]
    set terms [dict create start [get_full_name $start] end [get_full_name [get_property $end endpoint]] \
        slack [get_property $end slack] launch $launch capture $capture \
        crpr [expr {[$end crpr] * 1e12}] check_time [expr {[$end margin] * 1e12}] \
        top_cells 0.0 top_count 0 top_wire 0.0 tile_cells 0.0 tile_count 0 tile_wire 0.0 chain {} nets {}]
    set previous $launch
    set level ""
    foreach point [get_property $end points] {
        set pin     [get_property $point pin]
        set arrival [get_property $point arrival]
        set step    [expr {$arrival - $previous}]
        set name    [get_full_name $pin]
        set net     [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [get_full_name $net] ni [dict get $terms nets]} {
            dict lappend terms nets [get_full_name $net]
        }
        if {$level eq ""} {
            dict set terms clock_to_q $step
        } elseif {[get_property $pin direction] eq "input"} {
            dict set terms ${level}_wire [expr {[dict get $terms ${level}_wire] + $step}]
        } else {
            set cell  [get_cells -of_objects $pin]
            set level [expr {[lindex [tile_of $name] 0] eq "" ? "top" : "tile"}]
            dict set terms ${level}_cells [expr {[dict get $terms ${level}_cells] + $step}]
            dict incr terms ${level}_count
            dict lappend terms chain [list [get_full_name $cell] [get_property $cell ref_name] $step]
        }
        set level [expr {[lindex [tile_of $name] 0] eq "" ? "top" : "tile"}]
        set previous $arrival
    }
    dict set terms arrival [get_property $end arrival]
    dict set terms required [get_property $end required]
    if {$check eq "max"} {
        dict set terms uncertainty [expr {$::period + $capture + [dict get $terms crpr] \
            - [dict get $terms check_time] - [dict get $terms required]}]
    } else {
        dict set terms uncertainty [expr {[dict get $terms required] - $capture - [dict get $terms crpr] \
            - [dict get $terms check_time]}]
    }
    return $terms
}

# For setup, the largest consumer of the period that the layout sets: skew
# (launch less capture), the top's cells, the top's wires or the tile's own
# cells and wires. For hold, the largest of the delays that hold the path
# against the skew.
proc limit_of {terms check} {
    set parts [list top-cells [dict get $terms top_cells] top-wire [dict get $terms top_wire] \
        tile [expr {[dict get $terms tile_cells] + [dict get $terms tile_wire]}]]
    if {$check eq "max"} {
        lappend parts skew [expr {[dict get $terms launch] - [dict get $terms capture]}]
    }
    set largest ""
    foreach {name value} $parts {
        if {$largest eq "" || $value > [dict get $parts $largest]} {
            set largest $name
        }
    }
    return $largest
}

set period [get_property [get_clocks clk_dsp] period]

# ---------------------------------------------------------------------------
# adv into each tile
# ---------------------------------------------------------------------------

set groups {}
foreach tile $tiles {
    set port [get_pins -quiet $tile/adv_in]
    if {$port eq ""} {
        fault "$tile has no adv_in"
        continue
    }
    set enables {}
    foreach pin [get_fanout -from $port -endpoints_only] {
        if {[is_ena $pin]} {
            lappend enables $pin
        }
    }
    set drivers [register_starts $port]
    set gates [llength [get_cells -quiet -filter "is_clock_gate" $tile/*]]
    if {![llength $enables] || ![llength $drivers]} {
        fault "$tile/adv_in: no clock-gate enable is reached from a register through it\
               ([llength $enables] enables, [llength $drivers] registers)"
        continue
    }
    set copies [lmap cell $drivers {get_full_name $cell}]
    if {[llength $copies] != 1 || ![string match $advance.* [lindex $copies 0]]} {
        fault "$tile/adv_in is driven by [join $copies {, }], not by one $advance register"
    }
    # A walk back from a pin inside a tile stops at the tile's edge, so the
    # repeaters of each level are counted from its own end.
    dict set groups adv $tile [dict create copy [lindex $copies 0] enables [llength $enables] gates $gates \
        top_depth [repeater_range [list $port]] tile_depth [repeater_range $enables] \
        setup [worst_path "$tile adv" $setup_scene $port $enables] \
        hold  [worst_path "$tile adv" $hold_scene $port $enables]]
}

# ---------------------------------------------------------------------------
# Input ports into the copies
# ---------------------------------------------------------------------------

# The copies take their D input from in_valid and tx_on within the ports'
# input budget. A copy placed away from the west edge moves the long wire
# from adv_in onto this path, which is why both paths are reported.
set copy_ports  {in_valid tx_on}
set copy_inputs {}
set copies {}
if {[dict exists $groups adv]} {
    set copies [lsort -unique [lmap {tile group} [dict get $groups adv] {dict get $group copy}]]
}
foreach copy $copies {
    set data [get_pins -quiet -of_objects [get_cells $copy] -filter "name == D"]
    foreach name $copy_ports {
        dict set copy_inputs $copy $name ""
        set port [get_ports -quiet $name]
        if {$data eq ""} {
            fault "$copy has no D pin"
            continue
        }
        if {$port eq ""} {
            fault "$design has no port $name"
            continue
        }
        set found [find_timing_paths -from $port -to $data -path_delay max -scenes $setup_scene \
                       -group_path_count 1 -endpoint_path_count 1]
        if {![llength $found]} {
            fault "$copy: no timed path from $name to its D pin at $setup_scene"
            continue
        }
        set end   [lindex $found 0]
        set slack [get_property $end slack]
        if {![string is double -strict $slack] || abs($slack) >= 1e20} {
            fault "$copy: the slack from $name cannot be read ($slack)"
            continue
        }

        # Launch is the arrival at the port, its input delay included
        set terms [dict create start $name end [get_full_name $data] slack $slack launch "" \
            capture [expr {([$end target_clk_arrival] - [$end target_clk_time]) * 1e12}] \
            crpr [expr {[$end crpr] * 1e12}] check_time [expr {[$end margin] * 1e12}] \
            arrival [get_property $end arrival] top_cells 0.0 top_count 0 top_wire 0.0 chain {} nets {}]
        foreach point [get_property $end points] {
            set pin     [get_property $point pin]
            set arrival [get_property $point arrival]
            set net     [get_nets -quiet -of_objects $pin]
            if {$net ne "" && [get_full_name $net] ni [dict get $terms nets]} {
                dict lappend terms nets [get_full_name $net]
            }
            if {[dict get $terms launch] eq ""} {
                dict set terms launch $arrival
            } elseif {[get_property $pin direction] eq "input"} {
                dict set terms top_wire [expr {[dict get $terms top_wire] + $arrival - $previous}]
            } else {
                set cell [get_cells -of_objects $pin]
                dict set terms top_cells [expr {[dict get $terms top_cells] + $arrival - $previous}]
                dict incr terms top_count
                dict lappend terms chain [list [get_full_name $cell] [get_property $cell ref_name] \
                    [expr {$arrival - $previous}]]
            }
            set previous $arrival
        }
        dict set terms uncertainty [expr {$period + [dict get $terms capture] + [dict get $terms crpr] \
            - [dict get $terms check_time] - [get_property $end required]}]
        dict set copy_inputs $copy $name $terms
        lappend coverage [list "$copy $name" $setup_scene $port $data]
    }
}

# ---------------------------------------------------------------------------
# adv into the top's own clock gates
# ---------------------------------------------------------------------------

# The top's own clock gates take adv from the register named adv, as the
# column copies reach only the tiles. The flush counter and adv_forced also
# reach enables of the top through rst_int, and those paths are not part of
# this group.
set top_enables {}
set top_sources {}
foreach cell [get_cells -quiet -filter "is_sequential" $advance.*] {
    if {![string match "$advance.adv\$*" [get_full_name $cell]]} {
        continue
    }
    lappend top_sources $cell
    foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only] {
        if {[lindex [tile_of [get_full_name $pin]] 0] eq "" && [is_ena $pin] && $pin ni $top_enables} {
            lappend top_enables $pin
        }
    }
}
set gates 0
set others {}
foreach cell [get_cells -quiet -filter "is_clock_gate" *] {
    set name [get_full_name $cell]
    if {[lindex [tile_of $name] 0] ne ""} continue
    incr gates
    if {[get_pins -of_objects $cell -filter "name == ENA"] ni $top_enables} {
        dict incr others [lindex [split $name .] 0]
    }
}
if {![llength $top_sources] || ![llength $top_enables]} {
    fault "no clock-gate enable of the top is reached from $advance.adv"
} else {
    set sources [get_pins -of_objects $top_sources -filter "direction == output"]
    dict set groups top [dict create sources [lmap cell $top_sources {get_full_name $cell}] \
        enables [llength $top_enables] gates $gates others $others \
        setup [worst_path "top adv" $setup_scene $sources $top_enables] \
        hold  [worst_path "top adv" $hold_scene $sources $top_enables]]
}

# ---------------------------------------------------------------------------
# Coefficient broadcast into each tile
# ---------------------------------------------------------------------------

set broadcast_nets {}
set broadcast_cells {}
foreach tile $tiles {
    set ports [get_pins -quiet $tile/coef_in*]
    if {![llength $ports]} {
        fault "$tile has no coef_in"
        continue
    }
    set registers {}
    foreach pin [get_fanout -from $ports -endpoints_only] {
        if {[is_register_data $pin]} {
            lappend registers $pin
        }
    }
    set sources 0
    set others {}
    foreach cell [register_starts $ports] {
        if {[string match $broadcast.* [get_full_name $cell]]} {
            incr sources
        } else {
            lappend others [get_full_name $cell]
        }
    }
    if {![llength $registers] || !$sources} {
        fault "$tile/coef_in: no coefficient input register is reached from $broadcast\
               ([llength $registers] registers, $sources $broadcast registers)"
        continue
    }
    if {[llength $others]} {
        fault "$tile/coef_in is also driven by [lrange $others 0 4]"
    }
    foreach cell [get_fanin -to $ports -only_cells] {
        set name [get_full_name $cell]
        if {$name ni $broadcast_cells} {
            lappend broadcast_cells $name
        }
    }
    dict set groups coef $tile [dict create inputs [llength $ports] registers [llength $registers] \
        sources $sources top_depth [repeater_range $ports] tile_depth [repeater_range $registers] \
        setup [worst_path "$tile coef_in" $setup_scene $ports $registers] \
        hold  [worst_path "$tile coef_in" $hold_scene $ports $registers]]
}

# Repeaters of the broadcast and the nets that they drive, for all tiles
set repeaters {}
set broadcast_flops {}
foreach name $broadcast_cells {
    if {[lindex [tile_of $name] 0] ne ""} continue
    set cell [get_cells $name]
    if {[get_property $cell is_sequential]} {
        lappend broadcast_flops $name
    } else {
        dict incr repeaters [get_property $cell ref_name]
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            lappend broadcast_nets [get_full_name $net]
        }
    }
}

# ---------------------------------------------------------------------------
# Every end of every group
# ---------------------------------------------------------------------------

# The timer's path objects stop giving their points after about 2,000 path
# ends in one session, so the worst paths are read first and the ends are
# counted here.
set timed_ends 0
foreach group $coverage {
    incr timed_ends [check_ends {*}$group]
}

# ---------------------------------------------------------------------------
# Places and wires from the routed layouts
# ---------------------------------------------------------------------------

# Names in DEF escape the bus brackets. Lengths are summed from the path
# points of every routed segment, per layer, in microns.
proc wire_lengths {text scale} {
    regsub -all {RECT\s*\([^)]*\)} $text {} text
    regsub -all {\m(ROUTED|FIXED|COVER|NEW)\M} $text "\n&" text
    set lengths {}
    foreach segment [split $text \n] {
        if {![regexp {^(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)(.*)$} $segment -> layer rest]} {
            continue
        }
        set x ""
        set y ""
        set length 0
        foreach {match px py} [regexp -all -inline {\(\s*([-0-9*]+)\s+([-0-9*]+)(?:\s+[-0-9]+)?\s*\)} $rest] {
            if {$px eq "*"} {set px $x}
            if {$py eq "*"} {set py $y}
            if {$x ne ""} {
                set length [expr {$length + abs($px - $x) + abs($py - $y)}]
            }
            set x $px
            set y $py
        }
        dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $length / $scale}]
    }
    return $lengths
}

proc read_layout {file components nets} {
    set places {}
    set wires {}
    set scale 1000.0
    set die {}
    set section ""
    set current ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {$section eq ""} {
            if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units]} {
                set scale [expr {double($units)}]
            }
            regexp {^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $line -> x0 y0 x1 y1
            if {[regexp {^(COMPONENTS|NETS) } $line -> section]} {
                continue
            }
        } elseif {[string match "END *" $line]} {
            set section ""
        } elseif {$section eq "COMPONENTS"} {
            if {[regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)} $line -> name master x y orient]} {
                set name [string map {\\ {}} $name]
                if {[dict exists $components $name]} {
                    dict set places $name [list [expr {$x / $scale}] [expr {$y / $scale}] $orient $master]
                }
            }
        } elseif {$current ne ""} {
            append text " $line"
            if {[regexp {;\s*$} $line]} {
                dict set wires $current [wire_lengths $text $scale]
                set current ""
            }
        } elseif {$section eq "NETS" && [regexp {^\s*- (\S+)} $line -> name]} {
            set name [string map {\\ {}} $name]
            if {[dict exists $nets $name]} {
                set current $name
                set text $line
                if {[regexp {;\s*$} $line]} {
                    dict set wires $current [wire_lengths $text $scale]
                    set current ""
                }
            }
        }
    }
    close $channel
    if {[info exists x1]} {
        set die [list [expr {($x1 - $x0) / $scale}] [expr {($y1 - $y0) / $scale}]]
    }
    return [list $places $wires $die]
}

# Names wanted from each layout: the adv registers and the cells and nets
# on each worst path, the tiles and the broadcast flops.
set top_cells   [dict create]
set top_nets    [dict create]
set tile_cells  [dict create]
set tile_nets   [dict create]
foreach tile $tiles {
    dict set top_cells $tile 1
}
foreach name $broadcast_flops {
    dict set top_cells $name 1
}
foreach name $broadcast_nets {
    dict set top_nets $name 1
}
set worst_paths {}
foreach kind {adv top coef} {
    if {![dict exists $groups $kind]} continue
    set members [expr {$kind eq "top" ? [list top [dict get $groups top]] : [dict get $groups $kind]}]
    foreach {tile group} $members {
        if {$kind eq "adv"} {
            dict set top_cells [dict get $group copy] 1
        }
        foreach check {setup hold} {
            set terms [dict get $group $check]
            if {$terms eq ""} continue
            lappend worst_paths $terms
            dict set top_cells [dict get $terms start] 1
            foreach link [dict get $terms chain] {
                lassign [tile_of [lindex $link 0]] inside local
                dict set [expr {$inside eq "" ? "top_cells" : "tile_cells"}] $local 1
            }
            foreach net [dict get $terms nets] {
                lassign [tile_of $net] inside local
                dict set [expr {$inside eq "" ? "top_nets" : "tile_nets"}] $local 1
            }
        }
    }
}
if {[dict exists $groups top]} {
    foreach name [dict get $groups top sources] {
        dict set top_cells $name 1
    }
}

# The worse input path of each copy
dict for {copy ports} $copy_inputs {
    dict set top_cells $copy 1
    set worse ""
    dict for {name terms} $ports {
        if {$terms ne "" && ($worse eq "" || [dict get $terms slack] < [dict get $worse slack])} {
            set worse $terms
        }
    }
    if {$worse eq ""} continue
    lappend worst_paths $worse
    foreach link [dict get $worse chain] {
        lassign [tile_of [lindex $link 0]] inside local
        dict set [expr {$inside eq "" ? "top_cells" : "tile_cells"}] $local 1
    }
    foreach net [dict get $worse nets] {
        lassign [tile_of $net] inside local
        dict set [expr {$inside eq "" ? "top_nets" : "tile_nets"}] $local 1
    }
}
lassign [read_layout $layout $top_cells $top_nets] top_places top_wires die
lassign [read_layout $block_layout $tile_cells $tile_nets] tile_places tile_wires tile_die

proc place_of {name} {
    lassign [tile_of $name] inside local
    set places [expr {$inside eq "" ? $::top_places : $::tile_places}]
    if {![dict exists $places $local]} {
        fault "$name is not placed in [expr {$inside eq "" ? $::layout : $::block_layout}]"
        return [list . .]
    }
    lrange [dict get $places $local] 0 1
}

proc layers_of {name} {
    lassign [tile_of $name] inside local
    set wires [expr {$inside eq "" ? $::top_wires : $::tile_wires}]
    if {![dict exists $wires $local]} {
        fault "net $name has no wire in [expr {$inside eq "" ? $::layout : $::block_layout}]"
        return ""
    }
    set parts {}
    foreach {layer length} [lsort -stride 2 -index 0 [dict get $wires $local]] {
        if {$length > 0} {
            lappend parts [format "%s %.2f" $layer $length]
        }
    }
    join $parts ", "
}

# ---------------------------------------------------------------------------
# Exceptions in the constraints
# ---------------------------------------------------------------------------

# Every exception of each level's constraint files and of the files they
# source is quoted. Only the file read here can touch these paths, and the
# path checks above show that none of its lines does.
set exception_pattern {^\s*(set_multicycle_path|set_false_path|set_max_delay|set_min_delay|set_clock_groups)\M}
set exceptions {}
set scanned {}
set queue $sdc_files
while {[llength $queue]} {
    set queue [lassign $queue file]
    if {$file in $scanned} continue
    lappend scanned $file
    if {![file readable $file]} {
        fault "$file, sourced by a constraint file, is missing"
        continue
    }
    set channel [open $file]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^\s*source\s+(\S+)} $line -> sourced]} {
            # A file named by a setting is read only when the setting is.
            if {[regexp {^\$::env\((\w+)\)$} $sourced -> setting]} {
                if {![info exists ::env($setting)] || $::env($setting) eq ""} {
                    puts "note: $file:$number sources \$::env($setting) only when it is set, which it is not here"
                    continue
                }
                set sourced $::env($setting)
            }
            lappend queue $sourced
        }
        if {[regexp $exception_pattern $line]} {
            lappend exceptions [list $file $number [string trim $line]]
        }
    }
    close $channel
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

proc path_line {label terms} {
    if {$terms eq ""} {
        return [format "%-10s %s" $label "no path"]
    }
    format "%-10s %8.1f %8.1f %8.1f %8.1f %6.1f %6.1f %3d %6.1f %6.1f %3d %6.1f %6.1f %6.1f %6.1f  %s" $label \
        [dict get $terms slack] [dict get $terms launch] [dict get $terms capture] \
        [expr {[dict get $terms launch] - [dict get $terms capture]}] [dict get $terms clock_to_q] \
        [dict get $terms top_cells] [dict get $terms top_count] [dict get $terms top_wire] \
        [dict get $terms tile_cells] [dict get $terms tile_count] [dict get $terms tile_wire] \
        [dict get $terms check_time] [dict get $terms uncertainty] [dict get $terms crpr] \
        [limit_of $terms [expr {$label eq "hold" ? "min" : "max"}]]
}

set heading [format "%-10s %8s %8s %8s %8s %6s %6s %3s %6s %6s %3s %6s %6s %6s %6s  %s" \
    path slack launch capture skew clk-q top-c n top-w tile-c n tile-w check unc crpr limit]

say "Enable and broadcast closure of $design"
say "netlists  $::env(FLAT_NETLIST) $::env(FLAT_BLOCK_NETLIST)"
say "SPEF      $::env(FLAT_SPEF), $::env(FLAT_BLOCK_SPEF) under read_spef -path for [llength $tiles] tiles"
say "DEF       $layout $block_layout"
say "SDC       $sdc, propagated clocks"
say [format "setup at %s and hold at %s, clk_dsp period %.1f ps" $setup_scene $hold_scene $period]
say [format "die %.2f x %.2f um, tile %.2f x %.2f um" {*}$die {*}$tile_die]
say
say "Times are in ps. Launch and capture are the clock arrivals at the two"
say "clock pins, skew is launch less capture, top-c and tile-c are cell"
say "delays and n their count, top-w and tile-w wire delays (the wire into a"
say "tile counts to the top), check the setup or hold time, unc the clock"
say "uncertainty and crpr the reconvergence credit. For setup, limit names the"
say "largest consumer of the period among skew, the top's cells (repeaters, and"
say "logic on the way to the top's own gates), the top's wire and the tile's own"
say "path. For hold, it names the largest delay among the last three, which"
say "holds the path against the skew."
say

say "1 Tiles"
foreach tile $tiles {
    if {[dict exists $top_places $tile]} {
        say [format "%-8s at %9.3f %9.3f %s" $tile {*}[lrange [dict get $top_places $tile] 0 2]]
    } else {
        fault "$tile is not placed in $layout"
    }
}
say

say "2 adv into the tiles' clock gates"
if {[dict exists $groups adv]} {
    set copies {}
    dict for {tile group} [dict get $groups adv] {
        dict lappend copies [dict get $group copy] $tile
    }
    say "2.1 Copies"
    dict for {copy served} $copies {
        lassign [place_of $copy] x y
        say [format "%-34s at %9.3f %9.3f drives %s" $copy $x $y [join $served ", "]]
    }
    say
    say "2.2 Worst paths per tile"
    dict for {tile group} [dict get $groups adv] {
        say "$tile: [dict get $group enables] of [dict get $group gates] clock gates reached from adv_in,\
             repeaters [dict get $group top_depth] in the top and\
             [dict get $group tile_depth] in the tile"
        say $heading
        foreach check {setup hold} {
            say [path_line $check [dict get $group $check]]
        }
    }
    say
    say "2.3 Input ports into the copies, setup at $setup_scene"
    say "Launch is the arrival at the port, which holds its input delay, and arrival"
    say "the time at the copy's D pin. Cells and wire are the delays between them."
    dict for {copy ports} $copy_inputs {
        lassign [place_of $copy] x y
        say [format "%-34s at %9.3f %9.3f" $copy $x $y]
        say [format "%-10s %8s %8s %6s %3s %6s %8s %8s %6s %6s %6s" \
            port slack launch cells n wire arrival capture check unc crpr]
        dict for {name terms} $ports {
            if {$terms eq ""} {
                say [format "%-10s %s" $name "no path"]
                continue
            }
            say [format "%-10s %8.1f %8.1f %6.1f %3d %6.1f %8.1f %8.1f %6.1f %6.1f %6.1f" $name \
                [dict get $terms slack] [dict get $terms launch] [dict get $terms top_cells] \
                [dict get $terms top_count] [dict get $terms top_wire] [dict get $terms arrival] \
                [dict get $terms capture] [dict get $terms check_time] [dict get $terms uncertainty] \
                [dict get $terms crpr]]
        }
    }
    say
}

say "3 adv into the top's own clock gates"
if {[dict exists $groups top]} {
    foreach name [dict get $groups top sources] {
        lassign [place_of $name] x y
        say [format "%-34s at %9.3f %9.3f" $name $x $y]
    }
    say "[dict get $groups top enables] of the top's [dict get $groups top gates] clock gates are reached"
    set counts {}
    dict for {module count} [dict get $groups top others] {
        lappend counts "$count in $module"
    }
    say "the other gates are [join $counts {, }]"
    say $heading
    foreach check {setup hold} {
        say [path_line $check [dict get $groups top $check]]
    }
}
say

say "4 Coefficient broadcast into the tiles"
if {[llength $broadcast_flops]} {
    set xs {}
    set ys {}
    foreach name $broadcast_flops {
        lassign [place_of $name] x y
        if {$x ne "."} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs]} {
        set x_mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y_mean [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        say [format "%d $broadcast flops: x %.3f to %.3f, y %.3f to %.3f, centroid %.3f %.3f, die centre %.3f %.3f" \
            [llength $broadcast_flops] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
            [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $x_mean $y_mean \
            [expr {[lindex $die 0] / 2}] [expr {[lindex $die 1] / 2}]]
    }
    set counts {}
    foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $repeaters] {
        lappend counts "$count $master"
    }
    say "[tcl::mathop::+ 0 {*}[dict values $repeaters]] repeaters between them and the tiles: [join $counts {, }]"
    set totals {}
    foreach net [lsort -unique $broadcast_nets] {
        if {![dict exists $top_wires $net]} {
            fault "broadcast net $net has no wire in $layout"
            continue
        }
        dict for {layer length} [dict get $top_wires $net] {
            dict set totals $layer [expr {([dict exists $totals $layer] ? [dict get $totals $layer] : 0.0) + $length}]
        }
    }
    set parts {}
    foreach {layer length} [lsort -stride 2 -index 0 $totals] {
        if {$length >= 0.5} {
            lappend parts [format "%s %.0f" $layer $length]
        }
    }
    say "wire of the [llength [lsort -unique $broadcast_nets]] broadcast nets per layer (um): [join $parts {, }]"
}
if {[dict exists $groups coef]} {
    dict for {tile group} [dict get $groups coef] {
        say "$tile: [dict get $group registers] coefficient registers behind [dict get $group inputs] coef_in bits,\
             [dict get $group sources] $broadcast sources, repeaters [dict get $group top_depth]\
             in the top and [dict get $group tile_depth] in the tile"
        say $heading
        foreach check {setup hold} {
            say [path_line $check [dict get $group $check]]
        }
    }
}
say

say "5 Cells and wires of the worst paths"
foreach terms $worst_paths {
    say "[dict get $terms start] -> [dict get $terms end] ([format %.1f [dict get $terms slack]] ps)"
    foreach link [dict get $terms chain] {
        lassign $link name master delay
        lassign [place_of $name] x y
        lassign [tile_of $name] inside
        set frame [expr {$inside eq "" ? "top" : "in tile"}]
        if {$x eq "."} {
            say [format "    %-52s %-22s %6.1f" $name $master $delay]
        } else {
            say [format "    %-52s %-22s %6.1f  %s %9.3f %9.3f" $name $master $delay $frame $x $y]
        }
    }
    foreach net [dict get $terms nets] {
        say [format "    net %-48s %s" $net [layers_of $net]]
    }
}
say

say "6 Exceptions"
foreach exception $exceptions {
    lassign $exception file number line
    say "$file:$number: $line"
}
say "[llength $exceptions] exception lines in [llength $scanned] files. Only the lines of $sdc"
say "are in force in this run. Each of the $timed_ends ends of the groups above, counted"
say "at each scene that times it, has its worst path captured one period after launch"
say "for setup and at the launch edge for hold, in group clk_dsp, with no path delay,"
say "so none of those lines touches the adv, input or broadcast paths. The lines of"
say "the other files are quoted and were not applied here."
say

# Figures and verdict
set figures {}
foreach kind {adv coef} {
    if {![dict exists $groups $kind]} continue
    dict for {tile group} [dict get $groups $kind] {
        foreach check {setup hold} {
            if {[dict get $group $check] ne ""} {
                lappend figures closure_${kind}_${tile}_${check}_ps [dict get $group $check slack]
            }
        }
    }
}
if {[dict exists $groups top]} {
    foreach check {setup hold} {
        if {[dict get $groups top $check] ne ""} {
            lappend figures closure_adv_top_${check}_ps [dict get $groups top $check slack]
        }
    }
}
dict for {copy ports} $copy_inputs {
    regsub -all {[^A-Za-z0-9_]} [regsub {\$_.*$} [string map [list $advance. ""] $copy] ""] "" label
    dict for {name terms} $ports {
        if {$terms ne ""} {
            lappend figures closure_input_${label}_${name}_setup_ps [dict get $terms slack]
        }
    }
}
foreach {name value} $figures {
    if {$value < 0} {
        fault "$name misses by [format %.1f $value] ps"
    }
}
if {[llength $warnings]} {
    fault "[llength $warnings] warnings while reading parasitics and constraints: [lindex $warnings 0]"
}
say "run time [expr {[clock seconds] - $started}] s"

set channel [open $report_file w]
puts $channel [join $report \n]
foreach failure $failures {
    puts $channel "fail: $failure"
}
puts $channel [expr {[llength $failures] ? "CHECK FAIL" : "CHECK PASS"}]
close $channel

puts [join $report \n]
foreach {name value} $figures {
    puts [format "FIGURE %s %.1f" $name $value]
}
foreach failure $failures {
    puts "fail: $failure"
}
puts "report written to $report_file"
if {[llength $failures]} {
    puts "CHECK FAIL"
    exit 1
}
puts "CHECK PASS"
