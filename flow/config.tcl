# ==========================================================================
# config.tcl: settings of the layout stages
# ==========================================================================

# Sizes are in um. scripts/check_floorplan.py reads the plain 'set' lines.

# ==========================================================================
# Floorplan
# ==========================================================================

set utilization        0.54
set utilization_limit  0.70

# Outline fixed at RTL freeze: the L core sized for release 1.0's cells at
# the target utilization, 2.16 um inside the die on every side
set core_width         256.824
set core_height        220.320
set core_notch_width   65.016
set core_notch_height  40.230
set slvt_limit         0.35
set notch_width        65.0
set notch_height       40.0
set core_margin        2.16
set site               asap7sc7p5t

# ==========================================================================
# Macros
# ==========================================================================

set coef_ram           fakeram_256x128
set ctx_ram            fakeram7_128x64
set macro_halo         2.0
set pin_channel        8.0
set ctx_channel        10.0
set corner_zone        20.0

# ==========================================================================
# Rows and taps
# ==========================================================================

set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25
set tap_reach          30
set row_min_width      14.0

# ==========================================================================
# Pins
# ==========================================================================

set pin_layer_across   M4
set pin_layer_along    M5
set pin_corner_gap     5.0
set pin_end_gap        2.0
set pin_macro_gap      2.0
set pin_depth          0.3

# ==========================================================================
# Power grid
# ==========================================================================

set rail_width         0.018
set m5_width           0.12
set m5_spacing         0.072
set m5_pitch           5.4
set m6_width           0.288
set m6_spacing         0.096
set m6_pitch           5.4
set m7_width           0.544
set m8_width           1.6
set m9_width           1.6
set upper_pitch        21.6
set m67_cut_pitch      0.078
set m89_cut_pitch      0.114
set supply_pin_layer   M9

# ==========================================================================
# Spare cells
# ==========================================================================

# Groups of LVT cells (type, cell, count) on a grid of at most this pitch.
# The inputs of the types in spare_tie_high go to the group's TIEHI, all
# others to its TIELO. Keep-outs are {x0 y0 x1 y1} boxes. The reach bounds
# the Manhattan distance from every cell to the nearest group's centre.
set spare_pitch        22.0
set spare_reach        36.5
set spare_flavour      _ASAP7_75t_L
set spare_cells        {nand2 NAND2x1 2 nor2 NOR2x1 2 inv INVx2 2 buf BUFx4 1 aoi22 AOI22x1 1 oai22 OAI22x1 1 ao22 AO22x1 1 xor2 XOR2x1 1 sdfh SDFHx1 1 tiehi TIEHIx1 1 tielo TIELOx1 1}
set spare_tie_high     {nor2 aoi22 oai22}
set spare_keepouts     {}

# ==========================================================================
# Scan
# ==========================================================================

set scan_chains        48
set scan_chain_limit   1000
set scan_hclk_chain    47

# ==========================================================================
# Routing layers
# ==========================================================================

set signal_layers      M2-M7
set clock_layers       M4-M7
set top_signal_layer   M7

# ==========================================================================
# Placement
# ==========================================================================

# Release 1.0 placed 23,800 um2 of synthesized cells at 0.60. Clock gating
# took 12.5% of that area away in the same outline, and at 0.60 the cells
# then gathered in lane 1's centre, where global routing overflowed. The
# density is lowered in the same proportion, so the cells spread as before.
set place_density      0.53
set loop_registers     *.u_loop.state*

# Setup reserve of the context loop in repair (ps): its target of 45 ps and
# 5 ps that routing has taken from it before. The loop's clock pins carry
# the clock's setup uncertainty plus this while repair runs.
set loop_reserve       50
set setup_uncertainty  35

# Start box of the output merge, west of the corner zone below the notch
set merge_width        40.0
set merge_height       80.0

# ==========================================================================
# Clock tree and repair
# ==========================================================================

# Times are in ps, as in the libraries.
set clock_buffer       BUFx12_ASAP7_75t_L
set clock_wire_layer   M5
set clock_max_skew     40
set sram_clock_lead    30
set clock_balance_band 8
set clock_delay_buffer BUFx2_ASAP7_75t_L
set hold_margin        5
# The routed repair pads the ends under 8 ps at FF and mends setup paths
# under 30 ps at SS. The hold goal is 5 ps, and sign-off's extraction read
# hold at FF 1.5 ps below the flow's on the release's first layout.
set eco_hold_margin    8
set eco_setup_margin   30
# A gated branch whose latest register arrives at SS more than this after
# the earliest flip-flop on the routed layout takes the low-threshold gate
# cell: the skew target of 35 ps less 5 ps for the wires that the repair
# reroutes and for sign-off's own extraction (specification, section 15).
set late_gate_window   30
set delay_cells        HB*xp67_ASAP7_75t_*
set scan_reorder       1

# ==========================================================================
# Global routing
# ==========================================================================

# Share of each layer's tracks that global routing leaves to the detailed
# router. M3 keeps a quarter for pin access and vias, and the horizontal
# M2 and M4 a fifth: with a quarter, the clock-gated design left one gcell
# of lane 1's rate logic one horizontal track over. M5 to M7 reach no cell
# pin, and over an SRAM M6 is the only horizontal layer left, so a quarter
# there overfilled the gcells at lane 1's SRAM corners.
set route_adjustment   {M2 0.20 M3 0.25 M4 0.20 M5 0.10 M6 0.10 M7 0.10}

# ==========================================================================
# Fill
# ==========================================================================

set fill_cells         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
