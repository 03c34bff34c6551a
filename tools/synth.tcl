# ---------------------------------------------------------------------------
# synth.tcl : synthesis of one level for gatesyn
# ---------------------------------------------------------------------------

# The Makefile passes every setting in the environment (tools.mk names them).

proc env_list {name} {
    expr {[info exists ::env($name)] ? $::env($name) : {}}
}

foreach name {SYNTH_TOP SYNTH_RTL SYNTH_RTL_DIR SYNTH_SDC SYNTH_LIBS SYNTH_NETLIST SYNTH_REPORTS SYNTH_THREADS} {
    if {[env_list $name] eq ""} {
        puts stderr "synth.tcl: $name is not set"
        exit 1
    }
}

set top     $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# Standard cells first, since the first file sets the units (ps, fF).
# Macros' Liberty comes last, the SRAM's in ns among it.
read_liberty {*}$::env(SYNTH_LIBS)
foreach lib [env_list SYNTH_MACRO_LIBS] {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------

# Registers keep their source names and stored polarity, and equal or
# constant ones stay, so that sign-off and the equivalence checker pair
# them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------------------
# Sources and constraints
# ---------------------------------------------------------------------------

# Hardened blocks below the top stay instances, timed by their own views.
set rtl_options [list -top $top]
foreach assignment [env_list SYNTH_PARAMETERS] {
    lappend rtl_options -parameter $assignment
}
foreach module [env_list SYNTH_BLACKBOXES] {
    lappend rtl_options -blackbox $module
}
# Modules below the top come from the RTL folder, one module a file.
read_rtl {*}$rtl_options -library_dir $::env(SYNTH_RTL_DIR) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ---------------------------------------------------------------------------
# Build and write
# ---------------------------------------------------------------------------

set build_options {}
if {[env_list SYNTH_STAGES] ne ""} {
    file delete -force $::env(SYNTH_STAGES)
    lappend build_options -stages $::env(SYNTH_STAGES)
}
synthesize {*}$build_options

write_netlist $::env(SYNTH_NETLIST)
report_results                  > $reports/synth_results.txt
report_cell_usage               > $reports/synth_cells.txt
report_estimate -path_count 4   > $reports/synth_estimate.txt
report_checks -path_count 20    > $reports/synth_paths.txt
