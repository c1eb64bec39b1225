// ----------------------------------------------------------------
// scan_clock_gate.sv  Model of the kit's clock gate for simulation
// ----------------------------------------------------------------

// The Liberty gives this cell as a state table, which the cell models
// generated from it leave out, so its behaviour is written here.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  // Enable latch, open while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
