# ==========================================================================
# view_settings.tcl: settings of laypnr for writing the timing models
# ==========================================================================

# laypnr times the inputs of a gate that carry one signal as switching
# together (set_joint_inputs 1, its default), which makes such a gate's
# early edge faster than its Liberty table. Sign-off and a chip's timer
# take each input's arc on its own. On the routed layout of release 1.1 at
# SS, regs._053_ (AO32x1, A2 and A3 on one net from ahb_haddr[6]) took
# 32.2 ps with joint inputs and 48.9 ps without, against 48.9 ps in
# OpenSTA, so the models read that port's hold 16.7 ps stricter than the
# block. The models are therefore written with each input timed alone.
set_joint_inputs 0
