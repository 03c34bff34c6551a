# ---------------------------------------------------------------------------
# repair_scope.tcl : router repair scope reached from the flow
# ---------------------------------------------------------------------------

# set_signoff_parts belongs to laypnr, not to OpenROAD, so the flow scripts
# reach it through this proc. With -noise_cures 0, repair_design buffers for
# the slew, capacitance and fanout limits alone, and no longer cuts the nets
# into and over hardened blocks that switching neighbours might slow.
proc repair_to_limits_only {} {
    set_signoff_parts -noise_cures 0
}
