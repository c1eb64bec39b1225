// ----------------------------------------------------------------
// ddmc_lane_input.sv  Lane word registers and bin sequencing
// ----------------------------------------------------------------
module ddmc_lane_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cor_valid,
  input  logic [31:0] cor_data,
  input  logic [9:0]  int_length,
  input  logic        discard_clear,
  // stage 2
  output logic        bin_read,
  output logic [8:0]  bin_index,
  output logic [9:0]  bin_i,
  output logic [9:0]  bin_q,
  output logic        config_valid,
  output logic        config_commit,
  output logic [5:0]  config_address,
  output logic [23:0] config_value,
  output logic        integration_end,
  output logic [7:0]  out_of_order_total,
  output logic [15:0] discard_count,
  // stage 3
  output logic        tag_valid,
  output logic [8:0]  tag_index,
  output logic        tag_integration,
  output logic        tag_first,
  output logic        tag_last,
  output logic        tag_start,
  output logic        tag_noise,
  output logic        tag_snapshot,
  output logic        tag_long
);

  localparam logic [8:0] LAST_INDEX     = 9'd511;
  localparam logic [8:0] NOISE_POSITION = 9'd448;
  localparam logic [8:0] LONG_POSITION  = 9'd479;

  // ----------------------------------------------------------------
  // Input register (stage 1) and lane register (stage 2)
  // ----------------------------------------------------------------
  logic        word_valid_1;
  logic [31:0] word_1;
  logic        word_valid_2;
  logic [31:0] word_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_1 <= 1'b0;
      word_1       <= '0;
      word_valid_2 <= 1'b0;
      word_2       <= '0;
    end else begin
      word_valid_1 <= cor_valid;
      word_1       <= cor_data;
      word_valid_2 <= word_valid_1;
      word_2       <= word_1;
    end
  end

  // Word fields
  assign bin_read       = word_valid_2 & ~word_2[31];
  assign bin_index      = word_2[28:20];
  assign bin_i          = word_2[19:10];
  assign bin_q          = word_2[9:0];
  assign config_valid   = word_valid_2 & word_2[31];
  assign config_commit  = word_2[30];
  assign config_address = word_2[29:24];
  assign config_value   = word_2[23:0];

  // ----------------------------------------------------------------
  // Bin sequencing
  // ----------------------------------------------------------------
  logic       started;
  logic [8:0] expected_index;
  logic [9:0] period_number;
  logic [8:0] position;
  logic [7:0] out_of_order_count;
  logic       integration_parity;

  logic accept;
  logic period_end;
  logic first_period;
  logic last_period;
  logic out_of_order;

  assign accept          = bin_read & (started | (bin_index == 9'd0));
  assign period_end      = accept & (bin_index == LAST_INDEX);
  assign first_period    = (period_number == 10'd1);
  assign last_period     = (period_number == int_length);
  assign integration_end = period_end & last_period;
  assign out_of_order    = accept & (bin_index != expected_index);

  always_comb begin
    out_of_order_total = out_of_order_count;
    if (out_of_order && (out_of_order_count != 8'hFF)) begin
      out_of_order_total = out_of_order_count + 8'd1;
    end
  end

  // Discarded bins before the first index 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started       <= 1'b0;
      discard_count <= '0;
    end else begin
      if (accept) begin
        started <= 1'b1;
      end
      if (discard_clear) begin
        discard_count <= '0;
      end else if (bin_read && !accept && (discard_count != 16'hFFFF)) begin
        discard_count <= discard_count + 16'd1;
      end
    end
  end

  // Period and position counters
  // The expected index wraps from 511 to 0, so one compare covers both the
  // step within a period and the start of the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_index     <= '0;
      period_number      <= 10'd1;
      position           <= '0;
      out_of_order_count <= '0;
      integration_parity <= 1'b0;
    end else begin
      if (accept) begin
        expected_index <= bin_index + 9'd1;
      end

      if (period_end) begin
        position <= '0;
        if (last_period) begin
          period_number <= 10'd1;
        end else begin
          period_number <= period_number + 10'd1;
        end
      end else if (accept && (position != 9'h1FF)) begin
        position <= position + 9'd1;
      end

      if (integration_end) begin
        out_of_order_count <= '0;
        integration_parity <= ~integration_parity;
      end else begin
        out_of_order_count <= out_of_order_total;
      end
    end
  end

  // ----------------------------------------------------------------
  // Bin tags (stage 3)
  // ----------------------------------------------------------------
  logic last_accept;

  assign last_accept = accept & last_period;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid       <= 1'b0;
      tag_index       <= '0;
      tag_integration <= 1'b0;
      tag_first       <= 1'b0;
      tag_last        <= 1'b0;
      tag_start       <= 1'b0;
      tag_noise       <= 1'b0;
      tag_snapshot    <= 1'b0;
      tag_long        <= 1'b0;
    end else begin
      tag_valid       <= accept;
      tag_index       <= bin_index;
      tag_integration <= integration_parity;
      tag_first       <= first_period;
      tag_last        <= last_accept;
      tag_start       <= last_accept & (position == 9'd0);
      tag_noise       <= last_accept & (bin_index[8:5] == 4'd0) & (position < NOISE_POSITION);
      tag_snapshot    <= last_accept & (position == NOISE_POSITION);
      tag_long        <= last_accept & (position == LONG_POSITION);
    end
  end

endmodule
