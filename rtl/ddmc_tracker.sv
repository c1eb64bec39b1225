// ----------------------------------------------------------------
// ddmc_tracker.sv  Specular window tracking of one channel
// ----------------------------------------------------------------
module ddmc_tracker (
  input  logic        clk,
  input  logic        rst_n,
  // commit point (stage 2), active set of the ending integration
  input  logic        integration_end,
  input  logic [23:0] delay_rate,
  input  logic [23:0] doppler_rate,
  input  logic [8:0]  gain,
  // final peak (stage 6)
  input  logic        peak_ready,
  input  logic [8:0]  peak_bin,
  input  logic        peak_detected,
  // active set of the next integration
  input  logic        activated,
  input  logic [23:0] pred_delay,
  input  logic [23:0] pred_doppler,
  input  logic        delay_written,
  input  logic        doppler_written,
  // window update (stage 8)
  output logic        win_valid,
  output logic [23:0] win_delay,
  output logic [23:0] win_doppler
);

  // ----------------------------------------------------------------
  // Advanced prediction
  // ----------------------------------------------------------------
  // Taken at the commit point, where the active set still belongs to the
  // ending integration and the window no longer changes before the update.
  logic [23:0] advance_delay;
  logic [23:0] advance_doppler;
  logic [8:0]  blend_gain;

`ifdef DDMC_SPEED_GRADE
  // The speed grade adds in two halves over two cycles. The window sum
  // reads the advance five cycles after the commit point, and the next
  // commit point is at least one integration away.
  logic        advance_high;
  logic [12:0] delay_low;
  logic [12:0] doppler_low;
  logic [11:0] delay_high;
  logic [11:0] doppler_high;
  logic [11:0] delay_rate_high;
  logic [11:0] doppler_rate_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_high      <= 1'b0;
      delay_low         <= '0;
      doppler_low       <= '0;
      delay_high        <= '0;
      doppler_high      <= '0;
      delay_rate_high   <= '0;
      doppler_rate_high <= '0;
      blend_gain        <= '0;
    end else begin
      advance_high <= integration_end;
      if (integration_end) begin
        delay_low         <= {1'b0, win_delay[11:0]} + {1'b0, delay_rate[11:0]};
        doppler_low       <= {1'b0, win_doppler[11:0]} + {1'b0, doppler_rate[11:0]};
        delay_high        <= win_delay[23:12];
        doppler_high      <= win_doppler[23:12];
        delay_rate_high   <= delay_rate[23:12];
        doppler_rate_high <= doppler_rate[23:12];
        blend_gain        <= gain;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_delay   <= '0;
      advance_doppler <= '0;
    end else if (advance_high) begin
      advance_delay   <= {delay_high + delay_rate_high + {11'd0, delay_low[12]}, delay_low[11:0]};
      advance_doppler <= {doppler_high + doppler_rate_high + {11'd0, doppler_low[12]}, doppler_low[11:0]};
    end
  end
`else
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_delay   <= '0;
      advance_doppler <= '0;
      blend_gain      <= '0;
    end else if (integration_end) begin
      advance_delay   <= win_delay + delay_rate;
      advance_doppler <= win_doppler + doppler_rate;
      blend_gain      <= gain;
    end
  end
`endif

  // ----------------------------------------------------------------
  // Gain times peak offset (stage 7)
  // ----------------------------------------------------------------
  // Row minus 32 and column minus 4 are the peak bin's row and column
  // fields with the top bit inverted, read as two's complement.
  logic signed [5:0]  row_offset;
  logic signed [2:0]  column_offset;
  logic signed [15:0] delay_product;
  logic signed [12:0] doppler_product;
  logic signed [15:0] delay_offset;
  logic signed [12:0] doppler_offset;
  logic               offset_valid;

  assign row_offset      = {~peak_bin[8], peak_bin[7:3]};
  assign column_offset   = {~peak_bin[2], peak_bin[1:0]};
  assign delay_product   = $signed({1'b0, blend_gain}) * row_offset;
  assign doppler_product = $signed({1'b0, blend_gain}) * column_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_offset   <= '0;
      doppler_offset <= '0;
      offset_valid   <= 1'b0;
    end else begin
      delay_offset   <= peak_detected ? delay_product : 16'sd0;
      doppler_offset <= peak_detected ? doppler_product : 13'sd0;
      offset_valid   <= peak_ready;
    end
  end

  // ----------------------------------------------------------------
  // Window sum (stage 8)
  // ----------------------------------------------------------------
  logic [23:0] blend_delay;
  logic [23:0] blend_doppler;

  assign blend_delay   = advance_delay + {{8{delay_offset[15]}}, delay_offset};
  assign blend_doppler = advance_doppler + {{11{doppler_offset[12]}}, doppler_offset};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid   <= 1'b0;
      win_delay   <= '0;
      win_doppler <= '0;
    end else begin
      win_valid <= offset_valid;
      if (offset_valid) begin
        win_delay   <= (activated && delay_written) ? pred_delay : blend_delay;
        win_doppler <= (activated && doppler_written) ? pred_doppler : blend_doppler;
      end
    end
  end

endmodule
