# ---------------------------------------------------------------------------
# checks.tcl : stage checks that stop the flow
# ---------------------------------------------------------------------------

# Each check prints what it found and ends the run with exit code 1, so
# that make stops at the stage that broke.

proc flow_fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Any warning while the SDC is read means that a name matched nothing or a
# command was dropped, and the constraints are then not the ones written.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set text [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $text]
    if {[llength $warnings]} {
        flow_fail "$sdc: [llength $warnings] warnings while reading:\n[join $warnings \n]"
    }
}

# check_setup is clean when it prints no finding of its own: every
# endpoint is constrained, every port has its delays and every register its
# clock. Notes of other tools that it passes on are printed and let through.
proc check_constraints {} {
    utl::redirectStringBegin
    check_setup -verbose
    set text [utl::redirectStringEnd]
    if {[regexp -line {^Warning: } $text]} {
        flow_fail "check_setup:\n$text"
    }
    puts [string trim $text]
    puts "check_setup: clean"
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

proc check_supplies {args} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        flow_fail "[llength $open] supply pins unconnected, such as [lrange $open 0 9]"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        if {[catch {check_power_grid -net [$net getName] {*}$args} message]} {
            flow_fail "grid of [$net getName]: $message"
        }
    }
    puts "supplies: every supply pin connected, grid joined"
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# A macro must be fixed, inside the core, on the site grid and clear of
# every other macro.
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set macros [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }]
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            lappend faults "$name is not fixed"
        }
        if {[$inst getOrient] ni $orientations} {
            lappend faults "$name stands in [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % $site_width
            || ([$box yMin] - [$core yMin]) % $row_height} {
            lappend faults "$name is off the site grid"
        }
        foreach other $macros {
            if {[string compare [$other getName] $name] <= 0} continue
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
                && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        flow_fail "illegal macros:\n[join $faults \n]"
    }
    puts "macros: [llength $macros] placed legally"
}
