# ---------------------------------------------------------------------------
# picture.tcl : PNG picture of a level from its DEF
# ---------------------------------------------------------------------------

# OpenROAD runs this with its GUI on an offscreen display, which the
# display controls need. The Makefile passes PICTURE_* in the environment.
# An error would leave the GUI waiting for input, so any failure exits.

proc draw {} {
    foreach lef $::env(PICTURE_LEFS) {
        read_lef $lef
    }
    read_def $::env(PICTURE_DEF)

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]

    # Cells as outlines at any scale, without the supply grid, pin shapes
    # or blockage hatching that would hide them.
    gui::set_display_controls "Misc/Detailed view"       visible true
    gui::set_display_controls "Nets/Power"               visible false
    gui::set_display_controls "Nets/Ground"              visible false
    gui::set_display_controls "Misc/Instances/Pins"      visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Blockages/Placement"      visible false

    # Instances whose names match the patterns of PICTURE_GROUPS, one
    # highlight colour for each pattern; a pattern given as master:PATTERN
    # matches the cell's master instead (master:*_SL for the SLVT cells),
    # and then leaves out fillers, taps and decaps, which carry an implant
    # but no function. The other cells and the wires are left out.
    set group 0
    foreach pattern $::env(PICTURE_GROUPS) {
        set by_master [regsub {^master:} $pattern {} pattern]
        foreach inst [$block getInsts] {
            set name [expr {$by_master ? [[$inst getMaster] getName] : [$inst getName]}]
            if {$by_master && [regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
            if {[string match $pattern $name]} {
                gui::highlight_inst [$inst getName] $group
            }
        }
        incr group
    }
    if {$group} {
        gui::set_display_controls "Instances/StdCells/*" visible false
        gui::set_display_controls "Instances/Physical/*" visible false
        gui::set_display_controls "Nets/*"               visible false
    }

    # Instances whose names match a pattern of PICTURE_LABELS carry a short
    # name at their centre: the last level of the wrapped macro's name
    # ('in_ram2' for u_capture.u_in_ram2.u_macro). The viewer names large
    # instances in full along their long side as well.
    if {[info exists ::env(PICTURE_LABELS)]} {
        foreach inst [$block getInsts] {
            foreach pattern $::env(PICTURE_LABELS) {
                if {[string match $pattern [$inst getName]]} {
                    set box [$inst getBBox]
                    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                    set label [regsub {^u_} [lindex [split [regsub {\.u_macro$} [$inst getName] {}] .] end] {}]
                    gui::add_label $x $y $label center white 13
                    break
                }
            }
        }
    }

    # Gcells over capacity, from the router's report, as markers
    # The router writes no congestion report when nothing is over the
    # capacity, which the route stage's log states on its own.
    if {$::env(PICTURE_MARKERS) ne "" && ![file exists $::env(PICTURE_MARKERS)]} {
        puts "picture: no congestion report, so no gcell is marked"
    } elseif {$::env(PICTURE_MARKERS) ne ""} {
        set markers [odb::dbMarkerCategory_fromTR [$block getChip] "global route overflow" \
            $::env(PICTURE_MARKERS)]
        puts "picture: [$markers getMarkerCount] gcells over capacity"
        gui::select_marker_category $markers
    }

    # The whole die, or the instances of PICTURE_ZOOM with 10 um around them
    set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    if {[info exists ::env(PICTURE_ZOOM)] && $::env(PICTURE_ZOOM) ne ""} {
        set boxes {}
        foreach inst [$block getInsts] {
            foreach pattern $::env(PICTURE_ZOOM) {
                if {[string match $pattern [$inst getName]]} {
                    lappend boxes [$inst getBBox]
                    break
                }
            }
        }
        if {![llength $boxes]} {
            error "no instance matches $::env(PICTURE_ZOOM)"
        }
        set area [list [expr {double([tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]) / $dbu - 10.0}] \
                       [expr {double([tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]) / $dbu - 10.0}] \
                       [expr {double([tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]) / $dbu + 10.0}] \
                       [expr {double([tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]) / $dbu + 10.0}]]
    }
    save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_OUT)
}

if {[catch draw message]} {
    puts "picture: $message"
    exit 1
}
exit
