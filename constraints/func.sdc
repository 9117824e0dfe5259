# ==========================================================================
# func.sdc: functional mode constraints of rdoq
# ==========================================================================

# Units are ps and fF, as in the ASAP7 libraries.

source /opt/signoff/sdc.tcl

set clk_period  1250
set hclk_period 2500
set driver      BUFx4_ASAP7_75t_L

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  10 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==========================================================================
# Derates
# ==========================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# ==========================================================================
# Mode
# ==========================================================================

# test_mode is tied off in functional operation.
set_case_analysis 0 [get_ports test_mode]

# Sign-off holds scan_en at 0 here. The flow leaves it free (RDOQ_SCAN_EN_FREE)
# so that placement buffers the enable and repairs the shift paths for hold.
if {![info exists ::env(RDOQ_SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# ==========================================================================
# Drivers and loads
# ==========================================================================

# The timing views for integration are written without drivers, which a
# timing model would otherwise count into every arc (RDOQ_VIEW).
if {![info exists ::env(RDOQ_VIEW)]} {
    set_driving_cell -lib_cell $driver [all_inputs]
}

set_load 5  [get_ports {lvl_* coef_ready ctx_ready scan_out[*]}]
set_load 10 [get_ports {cost_* ahb_*}]

# ==========================================================================
# clk interfaces
# ==========================================================================

set outside [at_mean_arrival clk]

# Scan chains 0 to 46 hold the clk registers and chain 47 the hclk ones.
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 47} {incr chain} {
    lappend clk_scan_in  "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}

# coefficient input
set_input_delay  {*}$outside -max 500 [get_ports {coef_valid coef_data* coef_first coef_last coef_ctu coef_table* coef_size* coef_comp* coef_qp* coef_lambda* coef_scan* coef_tag*}]
set_input_delay  {*}$outside -min 0   [get_ports {coef_valid coef_data* coef_first coef_last coef_ctu coef_table* coef_size* coef_comp* coef_qp* coef_lambda* coef_scan* coef_tag*}]
set_output_delay {*}$outside -max 500 [get_ports coef_ready]
set_output_delay {*}$outside -min 0   [get_ports coef_ready]

# level output
set_input_delay  {*}$outside -max 500 [get_ports lvl_ready]
set_input_delay  {*}$outside -min 0   [get_ports lvl_ready]
set_output_delay {*}$outside -max 500 [get_ports {lvl_valid lvl_data* lvl_first lvl_last lvl_tag*}]
set_output_delay {*}$outside -min 0   [get_ports {lvl_valid lvl_data* lvl_first lvl_last lvl_tag*}]

# context-table input
set_input_delay  {*}$outside -max 560 [get_ports {ctx_valid ctx_data* ctx_first ctx_last ctx_table*}]
set_input_delay  {*}$outside -min 0   [get_ports {ctx_valid ctx_data* ctx_first ctx_last ctx_table*}]
set_output_delay {*}$outside -max 560 [get_ports ctx_ready]
set_output_delay {*}$outside -min 0   [get_ports ctx_ready]

# cost output
set_input_delay  {*}$outside -max 680 [get_ports cost_ready]
set_input_delay  {*}$outside -min 0   [get_ports cost_ready]
set_output_delay {*}$outside -max 680 [get_ports {cost_valid cost_data*}]
set_output_delay {*}$outside -min 0   [get_ports {cost_valid cost_data*}]

# reset and scan chains
set_input_delay  {*}$outside -max 500 [get_ports [concat rst_n $clk_scan_in]]
set_input_delay  {*}$outside -min 0   [get_ports [concat rst_n $clk_scan_in]]
set_output_delay {*}$outside -max 500 [get_ports $clk_scan_out]
set_output_delay {*}$outside -min 0   [get_ports $clk_scan_out]

# ==========================================================================
# hclk interfaces
# ==========================================================================

set fabric [at_mean_arrival hclk]

# AHB slave
set_input_delay  {*}$fabric -max 1350 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_input_delay  {*}$fabric -min 0    [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric -max 1350 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$fabric -min 0    [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# reset and scan chain
set_input_delay  {*}$fabric -max 1000 [get_ports {hrst_n scan_in[47]}]
set_input_delay  {*}$fabric -min 0    [get_ports {hrst_n scan_in[47]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[47]}]
set_output_delay {*}$fabric -min 0    [get_ports {scan_out[47]}]

# ==========================================================================
# Test ports
# ==========================================================================

# scan_en and test_mode reach registers of both clocks.
set_input_delay {*}$outside -max 500  [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0    [get_ports {scan_en test_mode}]
set_input_delay {*}$fabric  -max 1000 [get_ports {scan_en test_mode}] -add_delay
set_input_delay {*}$fabric  -min 0    [get_ports {scan_en test_mode}] -add_delay

# The enable switches only at the slow shift clock, so in the flow it gets
# four clk cycles to reach every flop. Sign-off times it in the
# shift mode instead.
if {[info exists ::env(RDOQ_SCAN_EN_FREE)]} {
    set_multicycle_path 4 -setup -from [get_ports scan_en]
    set_multicycle_path 3 -hold  -end -from [get_ports scan_en]
}

# ==========================================================================
# Clock-domain crossings
# ==========================================================================

# Only the register block crosses between clk and hclk: toggles and resets
# through rdoq_sync first stages, and configuration and status words that are
# held still while the toggle crosses.
proc crossing_pins {clock pattern pin} {
    set found {}
    foreach register [all_registers -clock $clock -cells] {
        if {[string match $pattern [get_full_name $register]]} {
            lappend found [get_pins [get_full_name $register]/$pin]
        }
    }
    return $found
}

set clk_sync_first  [crossing_pins clk  *stage_first* D]
set hclk_sync_first [crossing_pins hclk *stage_first* D]
set clk_held_data   [concat [crossing_pins clk *config_crossing*cfg_sdh* D] \
                         [crossing_pins clk *config_crossing*counters_clear* D]]
set hclk_held_data  [crossing_pins hclk *counter_crossing*copies* D]

# Synchronizer first stages are asynchronous to their data. Bound the wire
# and logic to one clk period and drop hold, which has no meaning here.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to $clk_sync_first
set_false_path -hold -from [get_clocks hclk] -to $clk_sync_first
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $hclk_sync_first
set_false_path -hold -from [get_clocks clk] -to $hclk_sync_first

# The fabric reset reaches the compute domain only at a synchronizer's first
# stage, straight from its port, behind the port's 1 ns input delay, which
# leaves no room for the clock latency after the tree within one clk period.
# Its bound is one hclk period, the clock that the reset is released on, and
# hold is again meaningless. Both are stated from the port to the clock, so
# that a chip reading the block's constraints finds them at the port.
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hrst_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports hrst_n] -to [get_clocks clk]

# The configuration bits (SDH and the counter clear) and the counter
# snapshot are held still from their toggle until the acknowledge returns,
# and are taken only after the toggle has passed a synchronizer. The same bound keeps their skew inside one
# synchronizer delay, and hold is again meaningless.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to $clk_held_data
set_false_path -hold -from [get_clocks hclk] -to $clk_held_data
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $hclk_held_data
set_false_path -hold -from [get_clocks clk] -to $hclk_held_data
