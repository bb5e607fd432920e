# ============================================================================
# timing_options.tcl : layout tool timing readings for the hand-off models
# ============================================================================

# laypnr times the inputs of a gate that carry one signal as switching
# together, which hastens their early edges; the sign-off timer and a
# parent's timer take them one by one. The timing models are written with
# them one by one, so that their hold arcs read as flat timing does.
proc model_timing_readings {} {
    set_joint_inputs 0
}
