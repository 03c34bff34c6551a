# ---------------------------------------------------------------------------
# power_netlist.tcl : stage netlist written from its database
# ---------------------------------------------------------------------------

read_db $::env(POWER_DB)

# Taps, fillers and decaps have no function and no model.
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[$cell getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(POWER_NETLIST)
puts "note: [llength $physical] physical masters left out of $::env(POWER_NETLIST)"
