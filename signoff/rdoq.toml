# ==========================================================================
# rdoq.toml: sign-off configuration of the rdoq block
# ==========================================================================

include = "signoff/rdoq.limits.toml"
design  = "design.json"
patience = 3

# Built views
[files]
synth = "build/rdoq/synth.v"
def   = "build/rdoq/final.def"
gds   = "build/rdoq/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after placement"

# Power
[power]
mode     = "func"
workload = "test=workload"

# Mutants
[[mutants.keep]]
module = "rdoq_clock_gate"
reason = "the gate's latch cell must run as the kit models it, or the gated registers sample a cycle early"

# Runs beyond the design description's twelve
[[extra_bench]]
top      = "rdoq_tb"
files    = ["tb/models/fakeram7_128x64.sv", "tb/rdoq_tb.sv"]
plusargs = ["+test=marker_reset", "+test=marker_malformed"]
