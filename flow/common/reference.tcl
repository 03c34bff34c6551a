# ---------------------------------------------------------------------------
# reference.tcl : a level's outline and pins taken from another grade's
# ---------------------------------------------------------------------------

# A speed grade that drops in for another takes that grade's die, core and
# pins as they stand in its floorplan DEF, so that outline, pin sides, pin
# order and pin places are the same by construction. The Makefile's grade
# settings name the DEF (FLOW_LANE_REFERENCE, FLOW_TOP_REFERENCE); with
# none, the level solves its own floorplan and places its own pins.

# The reference DEF of a level, or "" where the grade has none.
proc floorplan_reference {level} {
    set name [dict get {dpd_lane FLOW_LANE_REFERENCE dpd_actuator FLOW_TOP_REFERENCE} $level]
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        return ""
    }
    if {![file readable $::env($name)]} {
        flow_fail "the reference floorplan $::env($name) is missing"
    }
    return $::env($name)
}

proc reference_text {reference} {
    set file [open $reference]
    set text [read $file]
    close $file
    return $text
}

# The die and the core of the reference in microns, as
# {die_width die_height core_x0 core_y0 core_x1 core_y1}. The core is the
# box of the rows of the floorplan's start, which tap cells had not cut in
# the tile; a level whose rows were cut compares the die alone.
proc reference_die {reference} {
    set text [reference_text $reference]
    if {![regexp -line {^UNITS DISTANCE MICRONS ([0-9]+) ;$} $text -> dbu]} {
        flow_fail "$reference has no UNITS"
    }
    if {![regexp -line {^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \) ;$} $text -> width height]} {
        flow_fail "$reference has no DIEAREA from the origin"
    }
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach {match x y count step} [regexp -all -inline -line \
            {^ROW \S+ asap7sc7p5t ([0-9]+) ([0-9]+) \S+ DO ([0-9]+) BY 1 STEP ([0-9]+) 0 ;$} $text] {
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x + $count * $step)}]
        set y1 [expr {max($y1, $y + 270)}]
    }
    if {$x0 == Inf} {
        flow_fail "$reference has no rows"
    }
    lmap value [list $width $height $x0 $y0 $x1 $y1] { expr {double($value) / $dbu} }
}

# Places every port as the reference's pin of the same name stands, from
# a copy of the reference with its header, die and pins alone.
proc read_reference_pins {reference} {
    set text [reference_text $reference]
    if {![regexp {^(.*?\n)ROW } $text -> header] || ![regexp -line {^DIEAREA .*$} $text die]} {
        flow_fail "$reference has no header, die or rows"
    }
    regsub -line {^DIEAREA .*$\n} $header "" header
    if {![regexp {\nPINS ([0-9]+) ;\n.*?\nEND PINS\n} $text pins count]} {
        flow_fail "$reference holds no pins"
    }
    set copy $::build_dir/reference_pins.def
    set file [open $copy w]
    puts -nonewline $file "$header$die\n[string trimleft $pins]END DESIGN\n"
    close $file
    read_def -incremental $copy
    set block  [ord::get_db_block]
    set placed 0
    foreach bterm [$block getBTerms] {
        set pins [$bterm getBPins]
        if {[llength $pins] && [[lindex $pins 0] getPlacementStatus] in {PLACED FIRM FIXED LOCKED COVER}} {
            incr placed
        }
    }
    if {$placed != $count || $placed != [llength [$block getBTerms]]} {
        flow_fail "$placed of [llength [$block getBTerms]] ports placed from the $count pins of $reference"
    }
    puts "floorplan: $placed pins as they stand in $reference"
}
