# ---------------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by location
# ---------------------------------------------------------------------------

# The router has no scan commands, so both steps edit the database. The
# swap runs after the floorplan, the stitch after the first global
# placement, when the flops have places to order them by.

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

# Each DFFHQN becomes the SDFH of its drive and threshold, under its own
# name so that registers still pair with the RTL. SDFH has only QN, as
# DFFHQN has, so no data path changes polarity. Any other flip-flop or latch
# has no scan twin and stops the flow.
proc scan_swap {scan_enable} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]

    set swapped 0
    set unswappable {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(ICG|SDFH)} $master]} continue
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} $master -> drive flavour]} {
            if {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
                lappend unswappable "[$inst getName] ($master)"
            }
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable_net
        incr swapped
    }
    if {[llength $unswappable]} {
        flow_fail "[llength $unswappable] registers without a scan twin, such as [lrange $unswappable 0 9]"
    }
    puts "scan swap: $swapped flip-flops now SDFH"
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

proc pin_centre {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders the flops for one chain from the point start towards the point
# finish. They are taken in vertical stripes about stripe_width um wide, an
# even number of them, along one stripe and back along the next, beginning
# at the end of the first stripe nearer start. A chain whose ends lie on one
# edge thus starts and ends on that edge. A synchronizer's first stage never
# ends a chain, since its output may feed only the second stage.
proc scan_order {flops start finish {stripe_width 10.0}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs [lmap inst $flops { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $flops { lindex [$inst getLocation] 1 }]
    set left    [tcl::mathfunc::min {*}$xs]
    set width   [expr {[tcl::mathfunc::max {*}$xs] - $left + 1}]
    set middle  [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set stripes [expr {max(2, 2 * round($width / ($stripe_width * $dbu) / 2.0))}]
    set pitch   [expr {double($width) / $stripes}]
    set westward [expr {[lindex $start 0] > [lindex $finish 0]}]
    set downward [expr {[lindex $start 1] > $middle}]

    set keyed {}
    foreach inst $flops x $xs y $ys {
        set stripe [expr {min($stripes - 1, int(($x - $left) / $pitch))}]
        if {$westward} {
            set stripe [expr {$stripes - 1 - $stripe}]
        }
        set height [expr {($stripe % 2) == $downward ? $y : -$y}]
        lappend keyed [list $stripe $height [$inst getName] $inst]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lindex $entry 3
    }]
    if {[llength $order] > 1 && [string match *stage1* [[lindex $order end] getName]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }
    return $order
}

# Joins each flop's scan input to the output of the one before it, the
# first to the net from_net. Returns the net of the last flop's output.
proc scan_link {order from_net} {
    set block [ord::get_db_block]
    set previous $from_net
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }
    return $previous
}

# Moves a scan output port from its tie cell, which the RTL puts there until
# the chain exists, to the chain's last net. The tie cell goes with the old
# net when nothing else reads it.
proc scan_drive_port {port net} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set tied  [$bterm getNet]
    $bterm disconnect
    set readers [lmap iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    if {![llength $readers] && ![llength [$tied getBTerms]]} {
        foreach iterm [$tied getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
    }
    $bterm connect $net
}
