# ==========================================================================
# rdoq_freeze.toml: sign-off of the released design with FREEZE
# ==========================================================================

include  = "signoff/rdoq.limits.toml"
design   = "build/rdoq_freeze/design.json"
patience = 3

# The patched RTL's netlist and its layout, built in the patched copy
[files]
synth = "build/rdoq_freeze/synth.v"
def   = "build/rdoq_freeze/final.def"
gds   = "build/rdoq_freeze/final.gds"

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
          "ahb_hwdata[4]", "ahb_hwdata[3]"]
reason = "hburst and hprot are ignored, no transfer is wider than a word, NONSEQ and SEQ are served alike, and CTRL bits 0 (SDH), 1 (CLEAR) and 2 (FREEZE) are the only bits written (interface, sections 1.6 and 2)"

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
reason = "the snapshot is held from its request toggle until the acknowledge returns, and the copies load only when the synchronized request changes and FREEZE is 0"

[[crossing]]
scheme = "qualified"
from   = ["regs.config_crossing.request_value"]
to     = ["regs.config_crossing.cfg_sdh"]
reason = "the value is held from its request toggle until the acknowledge returns, and cfg_sdh loads when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from   = ["regs.config_crossing.request_clear"]
to     = ["regs.config_crossing.counters_clear"]
reason = "the clear bit is held with the SDH value from its request toggle until the acknowledge returns, and counters_clear loads it when the synchronized request changes"

# Goals of the release beside the specification's: release 1.3's timing and
# power bars, and its exact cycle count, since the repairs and FREEZE change
# no cycle of the workload.
[[goal]]
figure = "setup_slack_ns"
min    = 0.030

[[goal]]
figure = "hold_slack_ns"
min    = 0.005

[[goal]]
figure = "power_mw"
max    = 63.6

[[goal]]
figure = "bench_cycles"
min    = 21425
max    = 21425

# Power
[power]
mode     = "func"
workload = "test=workload"

# Mutants
[[mutants.keep]]
module = "rdoq_clock_gate"
reason = "the gate's latch cell must run as the kit models it, or the gated registers sample a cycle early"

# Faults of the own checks, each planted in sign-off's copy of the project
# and its build. The checks run in the patched copy on the released design's
# build folder. A fault planted in that build runs with -o, which keeps make
# from writing the copy again. An RTL fault is planted in the project's
# sources instead, and make then writes the copy with it, because the patch
# tool follows no path through the build folder's link.
[[fault]]
name    = "turned_coefficient_sram"
build   = "python3 tests/faults/edit_def.py build/rdoq_freeze/final.def --turn 'lane\\[1\\].core.u_buffer.u_sram.u_macro' S"
command = "make -o build/rdoq_freeze/design.json eco-check CHECK=layout-checks"
says    = "is not upright"
needs   = ["build/rdoq_freeze/final.def"]

[[fault]]
name    = "lifted_coefficient_sram"
build   = "python3 tests/faults/edit_def.py build/rdoq_freeze/final.def --move 'lane\\[1\\].core.u_buffer.u_sram.u_macro' 0 10"
command = "make -o build/rdoq_freeze/design.json eco-check CHECK=layout-checks"
says    = "does not stand on the south edge"
needs   = ["build/rdoq_freeze/final.def"]

[[fault]]
name    = "pin_on_west_edge"
build   = "python3 tests/faults/edit_def.py build/rdoq_freeze/final.def --pin 'ahb_haddr[1]' 0.15 60"
command = "make -o build/rdoq_freeze/design.json eco-check CHECK=layout-checks"
says    = "is not on the south"
needs   = ["build/rdoq_freeze/final.def"]

[[fault]]
name    = "dropped_spare_group"
build   = "python3 tests/faults/edit_def.py build/rdoq_freeze/final.def --drop-group 17"
command = "make -o build/rdoq_freeze/design.json eco-check CHECK=layout-checks"
says    = "spare groups, where the"
needs   = ["build/rdoq_freeze/final.def"]

[[fault]]
patch   = "tests/faults/unreset_level_head.patch"
command = "make eco-check CHECK=xcheck"
says    = "XCHECK FAIL"

[[fault]]
patch   = "tests/faults/reloaded_config_value.patch"
command = "make eco-check CHECK=held-checks THREADS=2"
says    = "held value changed while the handshake was busy"

[[fault]]
name    = "broken_scan_chain"
build   = "python3 tests/faults/edit_netlist.py build/rdoq_freeze/final.v 'coef_skid.in_ready$_SDFF_PP0_' --tie SI"
command = "make -o build/rdoq_freeze/design.json eco-check CHECK=scan-shift-final THREADS=2"
says    = "SCAN FAIL"
needs   = ["build/rdoq_freeze/final.v", "build/rdoq_freeze/models/asap7_cells.v"]
release = true

[[fault]]
name    = "swapped_gate"
build   = "python3 tests/faults/edit_netlist.py build/rdoq_freeze/final.v coef_skid._0532_ --cell OR2x2_ASAP7_75t_L"
command = "make -o build/rdoq_freeze/design.json eco-check CHECK=equivalence-final THREADS=2"
says    = "equivalence_final failed"
needs   = ["build/rdoq_freeze/final.v", "build/rdoq_freeze/stages/*"]
release = true

[[fault]]
name    = "slow_context_loop"
build   = "make -o build/rdoq_freeze/design.json eco-check CHECK='layout-script SCRIPT=tests/faults/slow_loop.tcl' THREADS=2"
command = "make -o build/rdoq_freeze/design.json eco-check CHECK=loop-slack THREADS=2"
says    = "the context loop misses setup at SS"
needs   = ["build/rdoq_freeze/final.odb"]
release = true

[[fault]]
name    = "late_context_loop"
build   = "python3 tests/faults/edit_figure.py build/rdoq_freeze/final_loop.txt '^context loop:' 30.0"
command = "make -o build/rdoq_freeze/design.json eco-check CHECK=loop-margin"
says    = "FAIL rdoq-loop-margin"
needs   = ["build/rdoq_freeze/final_loop.txt"]

# The skew check against its bound of 35 ps: the layout meets it and the
# planted 99 ps does not.
[[fault]]
name    = "wide_clock_skew"
build   = "python3 tests/faults/edit_figure.py build/rdoq_freeze/final_figures.txt '^clk +slow' 99.0"
command = "make -o build/rdoq_freeze/design.json eco-check CHECK=clock-skew"
says    = "FAIL rdoq-clock-skew"
needs   = ["build/rdoq_freeze/final_figures.txt"]

[[fault]]
name    = "many_hold_cells"
build   = "python3 tests/faults/edit_figure.py build/rdoq_freeze/final_timing.txt '^hold buffers' 9999"
command = "make -o build/rdoq_freeze/design.json eco-check CHECK=hold-cells"
says    = "FAIL rdoq-hold-cells"
needs   = ["build/rdoq_freeze/final_timing.txt"]

