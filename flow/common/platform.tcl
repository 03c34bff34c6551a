# ---------------------------------------------------------------------------
# platform.tcl : ASAP7 views, corners and wire values
# ---------------------------------------------------------------------------

# Every view is read where the kit lies, at run time. A block's setup sets
# extra_lefs and extra_libs for its macros, and a stage sets corners before
# sourcing this file when it needs fewer than all three.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM

if {![info exists corners]} {
    set corners {SS TT FF}
}

# ---------------------------------------------------------------------------
# Timing views
# ---------------------------------------------------------------------------

# Groups of the kit's Liberty files, with the release date of each group.
set lib_groups {
    AO     211120
    INVBUF 220122
    OA     211120
    SIMPLE 211120
    SEQ    220123
}

# The low-power revision adds RVT (FLOW_VT_RVT, grades.mk). The released
# parts read LVT and SLVT alone, so that no repair can pick an RVT cell.
set flavours {LVT SLVT}
set lef_flavours {L SL}
if {[info exists ::env(FLOW_VT_RVT)] && $::env(FLOW_VT_RVT) ne ""} {
    lappend flavours RVT
    lappend lef_flavours R
}

define_corners {*}$corners
foreach corner $corners {
    foreach flavour $flavours {
        foreach {group date} $lib_groups {
            set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
            read_liberty -corner $corner \
                $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.$suffix
        }
    }
    if {[dict exists $extra_libs $corner]} {
        foreach lib [dict get $extra_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# ---------------------------------------------------------------------------
# Physical views and wire values
# ---------------------------------------------------------------------------

# Only the first stage reads LEF. Later stages take the technology and
# cells from their database.
proc read_physical_views {} {
    read_lef $::lef_dir/asap7_tech_1x_201209.lef
    foreach flavour $::lef_flavours {
        read_lef $::lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach lef $::extra_lefs {
        read_lef $lef
    }
}

proc set_wire_values {} {
    source $::platform_dir/setRC.tcl
}
