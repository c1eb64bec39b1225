// ----------------------------------------------------------------
// ddmc_compress.sv  Window readout with shared exponent
// ----------------------------------------------------------------
module ddmc_compress (
  input  logic        clk,
  input  logic        rst_n,
  // finished map (stage 6)
  input  logic        map_make,
  input  logic [31:0] peak_sum,
  input  logic [8:0]  peak_bin,
  input  logic        peak_detected,
  input  logic [15:0] integration,
  output logic        busy,
  // header to the packer
  output logic        map_pending,
  output logic [15:0] map_integration,
  output logic [4:0]  map_exponent,
  output logic [5:0]  map_start_row,
  output logic [8:0]  map_peak_bin,
  output logic        map_detected,
  output logic [31:0] map_peak_sum,
  input  logic        map_take,
  // finished half
  output logic        read_issue,
  output logic [8:0]  read_address,
  input  logic [31:0] read_data,
  // mantissas
  output logic        mant_valid,
  output logic [15:0] mant_data,
  input  logic        mant_ready
);

  localparam int unsigned BUFFER_DEPTH = 4;

  // ----------------------------------------------------------------
  // Header
  // ----------------------------------------------------------------
  logic [4:0] exponent;
  logic [5:0] peak_row;
  logic [5:0] start_row;

  always_comb begin
    exponent = 5'd0;
    for (int bit_index = 16; bit_index < 32; bit_index++) begin
      if (peak_sum[bit_index]) begin
        exponent = 5'(bit_index - 15);
      end
    end
  end

  assign peak_row = peak_bin[8:3];

  always_comb begin
    if (peak_row < 6'd8) begin
      start_row = 6'd0;
    end else if (peak_row > 6'd56) begin
      start_row = 6'd48;
    end else begin
      start_row = peak_row - 6'd8;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_integration <= '0;
      map_exponent    <= '0;
      map_start_row   <= '0;
      map_peak_bin    <= '0;
      map_detected    <= 1'b0;
      map_peak_sum    <= '0;
    end else if (map_make) begin
      map_integration <= integration;
      map_exponent    <= exponent;
      map_start_row   <= start_row;
      map_peak_bin    <= peak_bin;
      map_detected    <= peak_detected;
      map_peak_sum    <= peak_sum;
    end
  end

  // ----------------------------------------------------------------
  // Readout state
  // ----------------------------------------------------------------
  logic       streaming;
  logic [7:0] issue_count;
  logic [2:0] reserved;
  logic       pop;
  logic       last_pop;

  assign pop        = mant_valid & mant_ready;
  assign last_pop   = pop & issue_count[7] & (reserved == 3'd1);
  assign read_issue = streaming & ~issue_count[7] & (reserved != 3'(BUFFER_DEPTH));
  assign busy       = map_pending | streaming;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_pending <= 1'b0;
      streaming   <= 1'b0;
    end else if (map_make) begin
      map_pending <= 1'b1;
    end else if (map_pending && map_take) begin
      map_pending <= 1'b0;
      streaming   <= 1'b1;
    end else if (last_pop) begin
      streaming   <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_count <= '0;
    end else if (map_pending && map_take) begin
      issue_count <= '0;
    end else if (read_issue) begin
      issue_count <= issue_count + 8'd1;
    end
  end

  // Buffer entries plus reads still in the macro or its output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (read_issue && !pop) begin
      reserved <= reserved + 3'd1;
    end else if (pop && !read_issue) begin
      reserved <= reserved - 3'd1;
    end
  end

  // Window rows s to s + 15 in index order
  assign read_address = {map_start_row + {2'd0, issue_count[6:3]}, issue_count[2:0]};

  // ----------------------------------------------------------------
  // Prefetch buffer
  // ----------------------------------------------------------------
  logic                    issued_1;
  logic                    issued_2;
  logic [15:0]             mantissa;
  logic [15:0]             buffer [BUFFER_DEPTH];
  logic [2:0]              write_pointer;
  logic [2:0]              read_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_1 <= 1'b0;
      issued_2 <= 1'b0;
    end else begin
      issued_1 <= read_issue;
      issued_2 <= issued_1;
    end
  end

  assign mantissa = 16'(read_data >> map_exponent);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
        buffer[entry] <= '0;
      end
    end else begin
      if (issued_2) begin
        buffer[write_pointer[1:0]] <= mantissa;
        write_pointer              <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  assign mant_valid = (write_pointer != read_pointer);
  assign mant_data  = buffer[read_pointer[1:0]];

endmodule
