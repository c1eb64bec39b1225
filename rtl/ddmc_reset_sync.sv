// ----------------------------------------------------------------
// ddmc_reset_sync.sv  Reset synchronizer with test bypass
// ----------------------------------------------------------------

module ddmc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic reset_stage1;
  logic reset_stage2;

  // Asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  // Scan test drives the reset straight from the port
  assign rst_out_n = test_mode ? rst_in_n : reset_stage2;

endmodule
