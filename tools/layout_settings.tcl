# ==========================================================================
# layout_settings.tcl: settings of laypnr beyond OpenROAD's commands
# ==========================================================================

# Repair would otherwise buffer nets against crosstalk, which no sign-off
# limit asks for, at the cost of area and routing tracks. The setting is
# kept in the database, so the later stages inherit it.
set_signoff_parts -noise_cures 0
