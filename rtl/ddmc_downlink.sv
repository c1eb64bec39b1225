// ----------------------------------------------------------------
// ddmc_downlink.sv  Map stream output register on clk_dl
// ----------------------------------------------------------------

module ddmc_downlink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_valid,
  input  logic [65:0] fifo_data,
  input  logic        fifo_clear,
  output logic        fifo_pop,
  output logic        dl_valid,
  input  logic        dl_ready,
  output logic [63:0] dl_data,
  output logic        dl_first,
  output logic        dl_last
);

  assign fifo_pop = fifo_valid && (!dl_valid || dl_ready);

  // A flush withdraws the word on offer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_valid <= 1'b0;
    end else if (fifo_clear) begin
      dl_valid <= 1'b0;
    end else if (fifo_pop) begin
      dl_valid <= 1'b1;
    end else if (dl_ready) begin
      dl_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_first <= 1'b0;
      dl_last  <= 1'b0;
      dl_data  <= '0;
    end else if (fifo_pop) begin
      dl_first <= fifo_data[65];
      dl_last  <= fifo_data[64];
      dl_data  <= fifo_data[63:0];
    end
  end

endmodule
