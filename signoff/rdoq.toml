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

# Structure
[[allow]]
what   = "constant_output"
names  = ["ahb_hreadyout", "ahb_hresp"]
reason = "every AHB transfer completes with zero wait states and an OKAY response (interface, section 1.6)"

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_hsize[2]", "ahb_htrans[0]", "ahb_hwdata[31]", "ahb_hwdata[30]",
          "ahb_hwdata[29]", "ahb_hwdata[28]", "ahb_hwdata[27]", "ahb_hwdata[26]", "ahb_hwdata[25]",
          "ahb_hwdata[24]", "ahb_hwdata[23]", "ahb_hwdata[22]", "ahb_hwdata[21]", "ahb_hwdata[20]",
          "ahb_hwdata[19]", "ahb_hwdata[18]", "ahb_hwdata[17]", "ahb_hwdata[16]", "ahb_hwdata[15]",
          "ahb_hwdata[14]", "ahb_hwdata[13]", "ahb_hwdata[12]", "ahb_hwdata[11]", "ahb_hwdata[10]",
          "ahb_hwdata[9]", "ahb_hwdata[8]", "ahb_hwdata[7]", "ahb_hwdata[6]", "ahb_hwdata[5]",
          "ahb_hwdata[4]", "ahb_hwdata[3]", "ahb_hwdata[2]", "ahb_hwdata[1]"]
reason = "hburst and hprot are ignored, no transfer is wider than a word, NONSEQ and SEQ are served alike, and CTRL bit 0 is the only writable bit (interface, sections 1.6 and 2)"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode selects the shift mode for timing only; the clock gates take their test enable from scan_en (specification, section 12)"

# Crossings
[[crossing]]
scheme = "synchroniser"
from   = ["regs.config_crossing.request", "regs.config_crossing.acknowledge",
          "regs.counter_crossing.request", "regs.counter_crossing.acknowledge"]
reason = "toggle handshakes of the configuration and counter crossings, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["hrst_n"]
to     = ["regs.fabric_reset_sync.stage_first"]
reason = "the compute domain sees the fabric reset through its own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["reset_tree.rst_n_out[3]"]
reason = "the fabric domain sees the compute reset through its own synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["regs.counter_crossing.snapshot"]
to     = ["regs.counter_crossing.copies"]
reason = "the snapshot is held from its request toggle until the acknowledge returns, and the copies load when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from   = ["regs.config_crossing.request_value"]
to     = ["regs.config_crossing.cfg_sdh"]
reason = "the value is held from its request toggle until the acknowledge returns, and cfg_sdh loads when the synchronized request changes"

# Power
[power]
mode     = "func"
workload = "test=workload"

# Mutants
[[mutants.keep]]
module = "rdoq_clock_gate"
reason = "the gate's latch cell must run as the kit models it, or the gated registers sample a cycle early"
