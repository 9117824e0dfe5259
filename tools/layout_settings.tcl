# ==========================================================================
# layout_settings.tcl: settings of laypnr beyond OpenROAD's commands
# ==========================================================================

# Repair would otherwise buffer nets against crosstalk, which no sign-off
# limit asks for, at the cost of area and routing tracks. The setting is
# kept in the database, so the later stages inherit it.
set_signoff_parts -noise_cures 0

# The inputs of a gate that one net drives are timed one by one, as
# sign-off times them. Timed as switching together, their early edges read
# faster, and hold repair padded ends that sign-off finds met.
set_joint_inputs 0

# Hold repair that pads only the ends under the margin. Without the option
# the repair also keeps slack in hand at ends that meet it narrowly, which
# on the routed layout of release 1.2 took 2,040 cells for 20 ends.
proc repair_missed_hold {margin args} {
    repair_timing -hold -hold_margin $margin -hold_missed_only {*}$args
}
