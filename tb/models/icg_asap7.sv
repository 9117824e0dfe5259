// ==========================================================================
// icg_asap7.sv: behavioural model of the kit's clock gate cell
// ==========================================================================

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_latch;

  // Transparent while CLK is low, so the enable is held through the high phase
  always_latch begin
    if (!CLK) open_latch = ENA || SE;
  end

  assign GCLK = CLK && open_latch;

endmodule
