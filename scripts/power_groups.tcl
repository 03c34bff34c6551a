# ---------------------------------------------------------------------------
# power_groups.tcl : workload power of one stage, per instance
# ---------------------------------------------------------------------------

set level  $::env(POWER_LEVEL)
set stage  $::env(POWER_STAGE)
set corner $::env(POWER_CORNER)
set out    $::env(POWER_OUT)
file mkdir $out

proc power_fail {message} {
    puts "fail: $message"
    puts "CHECK FAIL"
    exit 1
}

foreach name {POWER_DB POWER_SDC POWER_SAIF} {
    if {![file isfile $::env($name)]} {
        power_fail "$::env($name) is missing"
    }
}

# ---------------------------------------------------------------------------
# Timing views
# ---------------------------------------------------------------------------

# All three thresholds are read, so that a netlist with RVT cells is
# priced as well. The tile's and the SRAM's views come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
        read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.$suffix
    }
}
foreach lib $::env(POWER_MACRO_LIBS) {
    if {![file isfile $lib]} {
        power_fail "$lib is missing"
    }
    read_liberty $lib
}

read_db $::env(POWER_DB)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Wires
# ---------------------------------------------------------------------------

# Estimates use the kit's wire values, with clock wires on M5 once the tree
# stands, as the flow's stages do.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built [expr {$stage ne "place"}]
if {$::clock_tree_built} {
    set_wire_rc -clock -layer M5
}

switch $stage {
    place - cts {
        set wires "placement estimates"
        estimate_parasitics -placement
    }
    route_global {
        # The stage's database keeps the guides of its global route.
        set routed 0
        foreach net [$block getNets] {
            if {[llength [$net getGuides]]} {
                incr routed
            }
        }
        if {!$routed} {
            power_fail "$::env(POWER_DB) holds no global route"
        }
        set wires "global route estimates on $routed nets"
        estimate_parasitics -global_routing
    }
    final {
        if {![file isfile $::env(POWER_SPEF)]} {
            power_fail "$::env(POWER_SPEF) is missing"
        }
        set wires "extracted parasitics"
        read_spef $::env(POWER_SPEF)
    }
    default {
        power_fail "no stage '$stage'"
    }
}

# The SDC is read after the wires, so that its port budgets count from the
# clock arrival on them.
read_sdc $::env(POWER_SDC)

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------

if {[catch {read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)} message]} {
    power_fail "$::env(POWER_SAIF) could not be read: $message"
}

utl::redirectStringBegin
report_activity_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set pins 0
set unannotated 0
set listed {}
foreach line [split $annotation \n] {
    if {[regexp {^(\S+)\s+([0-9]+)$} $line -> source count]} {
        incr pins $count
        if {$source eq "unannotated"} {
            set unannotated $count
        }
    } elseif {[string trim $line] ne ""} {
        lappend listed [string trim $line]
    }
}
if {!$pins} {
    power_fail "no pin counts in the annotation report:\n$annotation"
}
set file [open $out/unannotated.txt w]
puts $file [join $listed \n]
close $file

# ---------------------------------------------------------------------------
# Places in the netlist
# ---------------------------------------------------------------------------

# Each instance gets a role. Logic cells also get the unit that they
# belong to: the hierarchy prefix of their name, or for flattened logic
# the unit of the registers that they feed. Hold buffers get the side of
# the path that they sit on.
proc role_of {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        return physical
    } elseif {[string match ICG* $name]} {
        return gate
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
        return register
    }
    return logic
}

proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

proc unit_of {inst} {
    set name [plain_name $inst]
    if {[regexp {^([^.]+)\.} $name -> prefix]} {
        return $prefix
    }
    if {[[$inst getMaster] getName] eq "dpd_lane"} {
        return tiles
    }
    return $name
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set roles [dict create]
set logic {}
foreach inst [$block getInsts] {
    set role [role_of $inst]
    dict set roles $inst $role
    if {$role eq "logic"} {
        lappend logic $inst
    }
}

# Sinks are numbered, one bit each in a mask: a unit's registers or
# macros, an SRAM pin, an output port.
set sink_bits [dict create]
proc sink_bit {label} {
    global sink_bits
    if {![dict exists $sink_bits $label]} {
        dict set sink_bits $label [dict size $sink_bits]
    }
    expr {1 << [dict get $sink_bits $label]}
}
set sram_bit [sink_bit "SRAM pins"]
set port_bit [sink_bit "output ports"]

set forward  [dict create]
set backward [dict create]
set next     [dict create]
set pending  [dict create]
foreach inst $logic {
    dict set forward  $inst 0
    dict set backward $inst 0
    dict set next     $inst {}
    dict set pending  $inst 0
}
foreach inst $logic {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $clock_ports} {
                    dict set backward $inst 1
                }
            }
            continue
        }
        if {![$iterm isOutputSignal]} continue
        set mask 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set other [$load getInst]
            switch [dict get $roles $other] {
                logic {
                    dict lappend next $inst $other
                    dict incr pending $other
                }
                register - gate {
                    set mask [expr {$mask | [sink_bit [unit_of $other]]}]
                }
                macro {
                    set mask [expr {$mask | [sink_bit [unit_of $other]]}]
                    if {[string match fakeram* [[$other getMaster] getName]]} {
                        set mask [expr {$mask | $sram_bit}]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                set mask [expr {$mask | $port_bit}]
            }
        }
        dict set forward $inst [expr {[dict get $forward $inst] | $mask}]
    }
}

# Topological order of the logic, then masks forward along it for the
# input ports and backward for the sinks.
set order {}
foreach inst $logic {
    if {![dict get $pending $inst]} {
        lappend order $inst
    }
}
for {set index 0} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    foreach other [dict get $next $inst] {
        dict set backward $other [expr {[dict get $backward $other] | [dict get $backward $inst]}]
        dict incr pending $other -1
        if {![dict get $pending $other]} {
            lappend order $other
        }
    }
}
if {[llength $order] != [llength $logic]} {
    power_fail "[expr {[llength $logic] - [llength $order]}] logic cells lie on combinational loops"
}
foreach inst [lreverse $order] {
    set mask [dict get $forward $inst]
    foreach other [dict get $next $inst] {
        set mask [expr {$mask | [dict get $forward $other]}]
    }
    dict set forward $inst $mask
}

set unit_names [dict create]
dict for {label bit} $sink_bits {
    dict set unit_names [expr {1 << $bit}] $label
}
proc place_of {inst} {
    global forward backward sram_bit port_bit unit_names
    set name [plain_name $inst]
    set mask [dict get $forward $inst]
    if {[string match hold* $name]} {
        if {$mask & $sram_bit} {
            return "into SRAM pins"
        } elseif {[dict get $backward $inst]} {
            return "from input ports"
        } elseif {$mask == $port_bit} {
            return "into output ports"
        }
        return "between registers"
    }
    if {[regexp {^([^.]+)\.} $name -> prefix]} {
        return $prefix
    }
    set units [expr {$mask & ~$sram_bit & ~$port_bit}]
    if {!$units} {
        return [expr {$mask & $port_bit ? "output ports" : "no sink"}]
    }
    if {$units & ($units - 1)} {
        return "several units"
    }
    dict get $unit_names $units
}

# ---------------------------------------------------------------------------
# Power by instance
# ---------------------------------------------------------------------------

set scene [lindex [sta::scenes] 0]
set file [open $out/instances.tsv w]
puts $file [join {instance cell internal_w switching_w leakage_w total_w role place} \t]
set totals {0.0 0.0 0.0 0.0}
foreach inst [$block getInsts] {
    set role [dict get $roles $inst]
    set name [plain_name $inst]
    set values [sta::instance_power [get_cells [$inst getName]] $scene]
    if {[llength $values] != 4} {
        power_fail "no power for $name"
    }
    set totals [lmap total $totals value $values { expr {$total + $value} }]
    set place [expr {$role eq "logic" ? [place_of $inst] : [unit_of $inst]}]
    puts $file [join [list $name [[$inst getMaster] getName] {*}$values $role $place] \t]
}
close $file

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

lassign $totals internal switching leakage total
puts "note: $level $stage at $corner, $wires, activity of $::env(POWER_SCOPE)"
puts [format "FIGURE pins %d" $pins]
puts [format "FIGURE unannotated_pins %d" $unannotated]
puts [format "FIGURE unannotated_pct %.3f" [expr {100.0 * $unannotated / $pins}]]
puts [format "FIGURE internal_mw %.5f" [expr {$internal * 1e3}]]
puts [format "FIGURE switching_mw %.5f" [expr {$switching * 1e3}]]
puts [format "FIGURE leakage_mw %.5f" [expr {$leakage * 1e3}]]
puts [format "FIGURE cells_mw %.5f" [expr {$total * 1e3}]]
report_power -digits 4
puts "CHECK PASS"
