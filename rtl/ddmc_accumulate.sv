// ----------------------------------------------------------------
// ddmc_accumulate.sv  Map accumulation with bypass and ping-pong
// ----------------------------------------------------------------
module ddmc_accumulate (
  input  logic        clk,
  input  logic        rst_n,
  // stage 2
  input  logic        bin_read,
  input  logic [8:0]  bin_index,
  input  logic        integration_end,
  input  logic        compress_busy,
  // stage 3
  input  logic        tag_valid,
  input  logic [8:0]  tag_index,
  input  logic        tag_integration,
  input  logic        tag_first,
  input  logic [19:0] power,
  // compressor reads of the finished half
  input  logic        compress_read,
  input  logic [8:0]  compress_address,
  output logic [31:0] compress_data,
  // map halves
  output logic        read_enable_0,
  output logic [8:0]  read_address_0,
  input  logic [31:0] read_data_0,
  output logic        read_enable_1,
  output logic [8:0]  read_address_1,
  input  logic [31:0] read_data_1,
  output logic        write_enable_0,
  output logic        write_enable_1,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,
  // stage 5
  output logic [8:0]  sum_index,
  output logic [31:0] sum
);

  // ----------------------------------------------------------------
  // Ping-pong select
  // ----------------------------------------------------------------
  logic accumulate_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_half <= 1'b0;
    end else if (integration_end && !compress_busy) begin
      accumulate_half <= ~accumulate_half;
    end
  end

  // Port A of the accumulating half reads bins, of the finished half the compressor
  assign read_enable_0  = accumulate_half ? compress_read    : bin_read;
  assign read_address_0 = accumulate_half ? compress_address : bin_index;
  assign read_enable_1  = accumulate_half ? bin_read         : compress_read;
  assign read_address_1 = accumulate_half ? bin_index        : compress_address;
  assign compress_data  = accumulate_half ? read_data_0      : read_data_1;

  // ----------------------------------------------------------------
  // Read-modify-write pipeline
  // ----------------------------------------------------------------
  logic        half_3;

  logic        valid_4;
  logic [8:0]  index_4;
  logic        half_4;
  logic        integration_4;
  logic [19:0] power_4;
  logic        take_previous_4;
  logic        take_bypass_4;
  logic [31:0] bypass_4;
  logic        overwrite_4;

  logic        valid_5;
  logic [8:0]  index_5;
  logic        half_5;
  logic        integration_5;
  logic [31:0] sum_5;

  logic        valid_6;
  logic [8:0]  index_6;
  logic        half_6;
  logic        integration_6;
  logic [31:0] sum_6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_3 <= 1'b0;
    end else begin
      half_3 <= accumulate_half;
    end
  end

  // In-flight sums (stage 3)
  // The three bins ahead of this one have not yet written their sums where
  // port A can read them, the oldest being written in the cycle of this read.
  logic match_4;
  logic match_5;
  logic match_6;
  logic same_integration;

  assign match_4 = valid_4 & (index_4 == tag_index) & (half_4 == half_3);
  assign match_5 = valid_5 & (index_5 == tag_index) & (half_5 == half_3);
  assign match_6 = valid_6 & (index_6 == tag_index) & (half_6 == half_3);

  always_comb begin
    if (match_4) begin
      same_integration = (integration_4 == tag_integration);
    end else if (match_5) begin
      same_integration = (integration_5 == tag_integration);
    end else if (match_6) begin
      same_integration = (integration_6 == tag_integration);
    end else begin
      same_integration = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4         <= 1'b0;
      index_4         <= '0;
      half_4          <= 1'b0;
      integration_4   <= 1'b0;
      power_4         <= '0;
      take_previous_4 <= 1'b0;
      take_bypass_4   <= 1'b0;
      bypass_4        <= '0;
      overwrite_4     <= 1'b0;
    end else begin
      valid_4         <= tag_valid;
      index_4         <= tag_index;
      half_4          <= half_3;
      integration_4   <= tag_integration;
      power_4         <= power;
      take_previous_4 <= match_4;
      take_bypass_4   <= match_5 | match_6;
      bypass_4        <= match_5 ? sum_5 : sum_6;
      overwrite_4     <= tag_first & ~same_integration;
    end
  end

  // Bypass select and saturating add (stage 4)
  logic [31:0] old_sum;
  logic [32:0] total;

  always_comb begin
    if (overwrite_4) begin
      old_sum = '0;
    end else if (take_previous_4) begin
      old_sum = sum_5;
    end else if (take_bypass_4) begin
      old_sum = bypass_4;
    end else if (half_4) begin
      old_sum = read_data_1;
    end else begin
      old_sum = read_data_0;
    end
  end

  assign total = {1'b0, old_sum} + {13'd0, power_4};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_5       <= 1'b0;
      index_5       <= '0;
      half_5        <= 1'b0;
      integration_5 <= 1'b0;
      sum_5         <= '0;
    end else begin
      valid_5       <= valid_4;
      index_5       <= index_4;
      half_5        <= half_4;
      integration_5 <= integration_4;
      sum_5         <= total[32] ? 32'hFFFF_FFFF : total[31:0];
    end
  end

  // Sum being written (stage 6)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_6       <= 1'b0;
      index_6       <= '0;
      half_6        <= 1'b0;
      integration_6 <= 1'b0;
      sum_6         <= '0;
    end else begin
      valid_6       <= valid_5;
      index_6       <= index_5;
      half_6        <= half_5;
      integration_6 <= integration_5;
      sum_6         <= sum_5;
    end
  end

  // Port B of the accumulating half
  assign write_enable_0 = valid_5 & ~half_5;
  assign write_enable_1 = valid_5 & half_5;
  assign write_address  = index_5;
  assign write_data     = sum_5;
  assign sum_index      = index_5;
  assign sum            = sum_5;

endmodule
