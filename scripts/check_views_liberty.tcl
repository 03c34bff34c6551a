# ---------------------------------------------------------------------------
# check_views_liberty.tcl : timing views read into the timer
# ---------------------------------------------------------------------------

# Settings
set lef    $::env(VIEWS_LEF)
set design $::env(VIEWS_DESIGN)
set libs   $::env(VIEWS_LIBS)

proc check_fail {message} {
    puts "error: $message"
    puts "CHECK FAIL"
    exit 1
}

foreach file [concat $lef $libs] {
    if {![file readable $file]} {
        check_fail "$file is missing"
    }
}

# The abstract gives the pins that each view must carry.
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    check_fail "$lef has no macro $design"
}
set lef_pins {}
foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        lappend lef_pins [$term getName]
    }
}
set lef_pins [lsort $lef_pins]

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# Each view is read in a corner of its own. An error or a warning fails it.
set failures {}
set corners {}
foreach lib $libs {
    lappend corners [regsub {^.*_([A-Z]+)\.lib$} $lib {\1}]
}
define_corners {*}$corners
foreach lib $libs corner $corners {
    set name [file rootname [file tail $lib]]
    utl::teeStringBegin
    set failed [catch {read_liberty -corner $corner $lib} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        lappend failures "$lib does not read: $message"
        continue
    }
    set warnings [regexp -all -inline -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $text]
    foreach warning $warnings {
        lappend failures "$lib: $warning"
    }
    set cell [get_lib_cells -quiet $name/$design]
    if {![llength $cell]} {
        lappend failures "$lib has no cell $design in a library $name"
        continue
    }
    set pins [lsort [lmap pin [get_lib_pins -quiet $name/$design/*] { get_property $pin name }]]
    if {$pins ne $lef_pins} {
        set missing [lmap pin $lef_pins { if {$pin in $pins} continue; set pin }]
        set extra   [lmap pin $pins { if {$pin in $lef_pins} continue; set pin }]
        lappend failures "$lib lacks [llength $missing] pins of the LEF ([lrange $missing 0 4]) and has [llength $extra] others ([lrange $extra 0 4])"
    }
    set file [open $lib]
    set arcs [regexp -all {\mtiming\s*\(\s*\)} [read $file]]
    close $file
    puts "FIGURE ${name}_pins [llength $pins]"
    puts "FIGURE ${name}_timing_groups $arcs"
    if {!$arcs} {
        lappend failures "$lib has no timing arcs"
    }
}

# Verdict
foreach failure [lrange $failures 0 19] {
    puts "fail: $failure"
}
if {[llength $failures]} {
    puts "CHECK FAIL"
    exit 1
}
puts "CHECK PASS"
