// ----------------------------------------------------------------
// ddmc_lane_config.sv  Configuration packets and register sets
// ----------------------------------------------------------------
module ddmc_lane_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        config_valid,
  input  logic        config_commit,
  input  logic [5:0]  config_address,
  input  logic [23:0] config_value,
  input  logic        integration_end,
  // active set
  output logic [23:0] pred_delay,
  output logic [23:0] pred_doppler,
  output logic [23:0] delay_rate,
  output logic [23:0] doppler_rate,
  output logic [8:0]  gain,
  output logic [11:0] threshold,
  output logic [9:0]  int_length,
  output logic        delay_written,
  output logic        doppler_written,
  // status
  output logic        pending_flag,
  output logic [7:0]  dropped_count,
  output logic        packet_rejected,
  output logic        packet_cancelled
);

  typedef struct packed {
    logic [23:0] pred_delay;
    logic [23:0] pred_doppler;
    logic [23:0] delay_rate;
    logic [23:0] doppler_rate;
    logic [8:0]  gain;
    logic [11:0] threshold;
    logic [9:0]  int_length;
    logic        delay_written;
    logic        doppler_written;
  } register_set_t;

  localparam register_set_t RESET_SET = {24'd0, 24'd0, 24'd0, 24'd0, 9'd64, 12'd48, 10'd40, 1'b0, 1'b0};

  localparam logic [2:0] ADDRESS_PRED_DELAY   = 3'd1;
  localparam logic [2:0] ADDRESS_PRED_DOPPLER = 3'd2;
  localparam logic [2:0] ADDRESS_DELAY_RATE   = 3'd3;
  localparam logic [2:0] ADDRESS_DOPPLER_RATE = 3'd4;
  localparam logic [2:0] ADDRESS_GAIN         = 3'd5;
  localparam logic [2:0] ADDRESS_THRESHOLD    = 3'd6;
  localparam logic [2:0] ADDRESS_INT_LENGTH   = 3'd7;

  register_set_t staging;
  register_set_t pending;
  register_set_t active;
  register_set_t staging_next;

  logic packet_open;
  logic packet_bad;

  // ----------------------------------------------------------------
  // Word checks
  // ----------------------------------------------------------------
  logic start_word;
  logic register_word;
  logic value_bad;
  logic word_bad;

  assign start_word    = config_valid & (config_address == 6'd0);
  assign register_word = config_valid & (config_address != 6'd0);

  always_comb begin
    case (config_address[2:0])
      ADDRESS_GAIN:       value_bad = (config_value > 24'd256);
      ADDRESS_THRESHOLD:  value_bad = (config_value > 24'd4095) | (config_value < 24'd16);
      ADDRESS_INT_LENGTH: value_bad = (config_value > 24'd1000) | (config_value < 24'd40);
      default:            value_bad = 1'b0;
    endcase
  end

  assign word_bad = (config_address[5:3] != 3'd0) | value_bad;

  // ----------------------------------------------------------------
  // Packet events
  // ----------------------------------------------------------------
  logic packet_word;
  logic dropped;
  logic bad_so_far;
  logic register_write;
  logic commit_good;
  logic commit_bad;
  logic abandon;

  assign packet_word    = register_word & packet_open;
  assign dropped        = register_word & ~packet_open;
  assign bad_so_far     = packet_bad | word_bad;
  assign register_write = packet_word & ~bad_so_far;
  assign commit_good    = config_commit & (start_word | register_write);
  assign commit_bad     = config_commit & packet_word & bad_so_far;
  assign abandon        = start_word & packet_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      packet_bad  <= 1'b0;
    end else if (start_word) begin
      packet_open <= ~config_commit;
      packet_bad  <= 1'b0;
    end else if (packet_word) begin
      packet_open <= ~config_commit;
      packet_bad  <= bad_so_far;
    end
  end

  // Pending flag
  // A configuration word and the last bin of an integration never share a
  // cycle, so the commit point and the packet events need no priority.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_flag <= 1'b0;
    end else if (commit_good) begin
      pending_flag <= 1'b1;
    end else if (commit_bad || integration_end) begin
      pending_flag <= 1'b0;
    end
  end

  // Counts since the last status record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count    <= '0;
      packet_rejected  <= 1'b0;
      packet_cancelled <= 1'b0;
    end else if (integration_end) begin
      dropped_count    <= '0;
      packet_rejected  <= 1'b0;
      packet_cancelled <= 1'b0;
    end else begin
      if (dropped && (dropped_count != 8'hFF)) begin
        dropped_count <= dropped_count + 8'd1;
      end
      if (commit_bad || abandon) begin
        packet_rejected <= 1'b1;
      end
      if (commit_bad && pending_flag) begin
        packet_cancelled <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Register sets
  // ----------------------------------------------------------------
  always_comb begin
    staging_next = staging;
    if (start_word) begin
      if (pending_flag) begin
        staging_next = pending;
      end else begin
        staging_next = active;
      end
      staging_next.delay_written   = 1'b0;
      staging_next.doppler_written = 1'b0;
    end else if (register_write) begin
      case (config_address[2:0])
        ADDRESS_PRED_DELAY: begin
          staging_next.pred_delay    = config_value;
          staging_next.delay_written = 1'b1;
        end
        ADDRESS_PRED_DOPPLER: begin
          staging_next.pred_doppler    = config_value;
          staging_next.doppler_written = 1'b1;
        end
        ADDRESS_DELAY_RATE:   staging_next.delay_rate   = config_value;
        ADDRESS_DOPPLER_RATE: staging_next.doppler_rate = config_value;
        ADDRESS_GAIN:         staging_next.gain         = config_value[8:0];
        ADDRESS_THRESHOLD:    staging_next.threshold    = config_value[11:0];
        ADDRESS_INT_LENGTH:   staging_next.int_length   = config_value[9:0];
        default:              staging_next              = staging;
      endcase
    end
  end

  // A packet that replaces a still pending one keeps that one's
  // predictions. Marks copied into the staging set at its start would
  // apply an old prediction again once the pending set has become active.
  register_set_t pending_next;

  always_comb begin
    pending_next                 = staging_next;
    pending_next.delay_written   = staging_next.delay_written | (pending_flag & pending.delay_written);
    pending_next.doppler_written = staging_next.doppler_written | (pending_flag & pending.doppler_written);
  end

  // Clock gates of the register sets
  // The gates are open during reset. A reset that is low from the start of
  // a two-state or random-start simulation has no falling edge, and the sets
  // are then reset at the first clock edge instead.
  logic staging_clock;
  logic pending_clock;
  logic active_clock;

  ddmc_clock_gate u_staging_gate (
    .clock       (clk),
    .enable      (start_word | register_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (staging_clock)
  );

  ddmc_clock_gate u_pending_gate (
    .clock       (clk),
    .enable      (commit_good | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (pending_clock)
  );

  ddmc_clock_gate u_active_gate (
    .clock       (clk),
    .enable      ((integration_end & pending_flag) | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (active_clock)
  );

  always_ff @(posedge staging_clock or negedge rst_n) begin
    if (!rst_n) begin
      staging <= RESET_SET;
    end else begin
      staging <= staging_next;
    end
  end

  always_ff @(posedge pending_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending <= RESET_SET;
    end else begin
      pending <= pending_next;
    end
  end

  always_ff @(posedge active_clock or negedge rst_n) begin
    if (!rst_n) begin
      active <= RESET_SET;
    end else begin
      active <= pending;
    end
  end

  // Active set
  assign pred_delay      = active.pred_delay;
  assign pred_doppler    = active.pred_doppler;
  assign delay_rate      = active.delay_rate;
  assign doppler_rate    = active.doppler_rate;
  assign gain            = active.gain;
  assign threshold       = active.threshold;
  assign int_length      = active.int_length;
  assign delay_written   = active.delay_written;
  assign doppler_written = active.doppler_written;

endmodule
