# ---------------------------------------------------------------------------
# routed_checks.tcl : router wiring check reached from the flow
# ---------------------------------------------------------------------------

# check_wiring belongs to laypnr, not to OpenROAD, so the flow scripts reach
# it through this proc. It returns the count of opens, dead ends, rings and
# joints found in the metal alone.
proc check_routed_wiring {} {
    check_wiring
}
