// ----------------------------------------------------------------
// ddmc_peak.sv  Map peak, noise sum and peak detection
// ----------------------------------------------------------------
module ddmc_peak (
  input  logic        clk,
  input  logic        rst_n,
  // stage 3
  input  logic        tag_last,
  input  logic        tag_start,
  input  logic        tag_noise,
  input  logic        tag_snapshot,
  input  logic        tag_long,
  // stage 5
  input  logic [8:0]  sum_index,
  input  logic [31:0] sum,
  input  logic [11:0] threshold,
  output logic [31:0] peak_sum,
  output logic [8:0]  peak_bin,
  output logic        peak_detected
);

  localparam logic [3:0] PRODUCT_STEPS = 4'd12;

  // ----------------------------------------------------------------
  // Tag pipeline (stages 4 and 5)
  // ----------------------------------------------------------------
  logic last_4;
  logic start_4;
  logic noise_4;
  logic snapshot_4;
  logic long_4;
  logic last_5;
  logic start_5;
  logic noise_5;
  logic snapshot_5;
  logic long_5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_4     <= 1'b0;
      start_4    <= 1'b0;
      noise_4    <= 1'b0;
      snapshot_4 <= 1'b0;
      long_4     <= 1'b0;
      last_5     <= 1'b0;
      start_5    <= 1'b0;
      noise_5    <= 1'b0;
      snapshot_5 <= 1'b0;
      long_5     <= 1'b0;
    end else begin
      last_4     <= tag_last;
      start_4    <= tag_start;
      noise_4    <= tag_noise;
      snapshot_4 <= tag_snapshot;
      long_4     <= tag_long;
      last_5     <= last_4;
      start_5    <= start_4;
      noise_5    <= noise_4;
      snapshot_5 <= snapshot_4;
      long_5     <= long_4;
    end
  end

  // ----------------------------------------------------------------
  // Peak of the last period (stage 6)
  // ----------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_sum <= '0;
      peak_bin <= '0;
    end else if (last_5 && (start_5 || (sum > peak_sum))) begin
      peak_sum <= sum;
      peak_bin <= sum_index;
    end
  end

  // Noise sum over delay rows 0 to 3
  // The sum saturates, since repeated noise bins near saturation can
  // exceed 37 bits on an out-of-order stream.
  logic [36:0] noise_sum;
  logic [37:0] noise_total;

  assign noise_total = {1'b0, noise_sum} + {6'd0, sum};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_sum <= '0;
    end else if (start_5) begin
      noise_sum <= noise_5 ? {5'd0, sum} : 37'd0;
    end else if (noise_5) begin
      noise_sum <= noise_total[37] ? {37{1'b1}} : noise_total[36:0];
    end
  end

  // ----------------------------------------------------------------
  // Threshold product
  // ----------------------------------------------------------------
  // Shift-add multiply of THRESHOLD by the noise sum, started at bin
  // position 448 of the last period, when no further noise bin can come.
  // The twelve steps end long before position 479, the earliest last bin
  // of a period that has a noise floor.
  logic [36:0] product_high;
  logic [11:0] product_low;
  logic [3:0]  product_steps;
  logic        product_done;
  logic        period_long;
  logic [37:0] partial;

  assign partial = {1'b0, product_high} + (product_low[0] ? {1'b0, noise_sum} : 38'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_high  <= '0;
      product_low   <= '0;
      product_steps <= '0;
      product_done  <= 1'b0;
    end else if (start_5) begin
      product_steps <= '0;
      product_done  <= 1'b0;
    end else if (snapshot_5) begin
      product_high  <= '0;
      product_low   <= threshold;
      product_steps <= PRODUCT_STEPS;
    end else if (product_steps != 4'd0) begin
      product_high  <= partial[37:1];
      product_low   <= {partial[0], product_low[11:1]};
      product_steps <= product_steps - 4'd1;
      product_done  <= (product_steps == 4'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_long <= 1'b0;
    end else if (start_5) begin
      period_long <= 1'b0;
    end else if (long_5) begin
      period_long <= 1'b1;
    end
  end

  // Detection of the current peak
  assign peak_detected = product_done & period_long & ({8'd0, peak_sum, 9'd0} > {product_high, product_low});

endmodule
