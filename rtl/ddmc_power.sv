// ----------------------------------------------------------------
// ddmc_power.sv  Power of one correlator bin
// ----------------------------------------------------------------
module ddmc_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  bin_i,
  input  logic [9:0]  bin_q,
  output logic [19:0] power
);

  logic signed [19:0] i_square;
  logic signed [19:0] q_square;

  assign i_square = $signed(bin_i) * $signed(bin_i);
  assign q_square = $signed(bin_q) * $signed(bin_q);

  // Both squares are at most 2^18, so their sum fits unsigned in 20 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
    end else begin
      power <= $unsigned(i_square) + $unsigned(q_square);
    end
  end

endmodule
