// ----------------------------------------------------------------
// ddmc_packer.sv  Round-robin packet drain into 64-bit words
// ----------------------------------------------------------------

module ddmc_packer #(
  parameter int NUM_CHANNELS = 6
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [NUM_CHANNELS-1:0]             status_pending,
  input  logic [NUM_CHANNELS-1:0][15:0]       status_integration,
  input  logic [NUM_CHANNELS-1:0][63:0]       status_word,
  output logic [NUM_CHANNELS-1:0]             status_take,
  input  logic [NUM_CHANNELS-1:0]             map_pending,
  input  logic [NUM_CHANNELS-1:0][15:0]       map_integration,
  input  logic [NUM_CHANNELS-1:0][4:0]        map_exponent,
  input  logic [NUM_CHANNELS-1:0][5:0]        map_start_row,
  input  logic [NUM_CHANNELS-1:0][8:0]        map_peak_bin,
  input  logic [NUM_CHANNELS-1:0]             map_detected,
  input  logic [NUM_CHANNELS-1:0][31:0]       map_peak_sum,
  output logic [NUM_CHANNELS-1:0]             map_take,
  input  logic [NUM_CHANNELS-1:0]             mant_valid,
  input  logic [NUM_CHANNELS-1:0][15:0]       mant_data,
  output logic [NUM_CHANNELS-1:0]             mant_ready,
  output logic                                fifo_valid,
  output logic [65:0]                         fifo_data,
  input  logic                                fifo_ready,
  input  logic                                fifo_flushing
);

  localparam int CHANNEL_BITS = 3;

  typedef enum logic [1:0] {
    ARBITRATE = 2'd0,
    TAKE      = 2'd1,
    STATUS    = 2'd2,
    MANTISSA  = 2'd3
  } packer_state_t;

  packer_state_t                 state;
  packer_state_t                 state_next;
  logic [NUM_CHANNELS-1:0]       status_seen;
  logic [NUM_CHANNELS-1:0]       map_seen;
  logic [NUM_CHANNELS-1:0]       last_grant;
  logic [NUM_CHANNELS-1:0]       grant;
  logic [CHANNEL_BITS-1:0]       grant_channel;
  logic                          grant_status;
  logic [63:0]                   pack;
  logic [6:0]                    mantissa_count;
  logic                          word_valid;
  logic                          word_first;
  logic                          word_last;
  logic                          word_status;
  logic [63:0]                   word_data;
  logic                          discard;
  logic                          flushed_flag;
  logic                          cut_flag;

  // ================================================================
  // Round-robin grant
  // ================================================================

  // Requests are registered at the east end of the long lane wires.
  // A lane drops its pending level at the end of its take pulse, and
  // the next grant is at least two cycles later, so no record is
  // granted twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_seen <= '0;
      map_seen    <= '0;
    end else begin
      status_seen <= status_pending;
      map_seen    <= map_pending;
    end
  end

  logic [NUM_CHANNELS-1:0] request;
  logic [NUM_CHANNELS-1:0] request_after;
  logic [NUM_CHANNELS-1:0] pick;
  logic [CHANNEL_BITS-1:0] pick_channel;
  logic                    pick_status;
  logic                    start_packet;

  // First requester after the last grant, with wrap
  always_comb begin
    logic after_last;
    after_last = 1'b0;
    request    = status_seen | map_seen;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      request_after[channel] = request[channel] && after_last;
      after_last             = after_last || last_grant[channel];
    end
  end

  always_comb begin
    logic [NUM_CHANNELS-1:0] candidates;
    candidates   = (|request_after) ? request_after : request;
    pick         = '0;
    pick_channel = '0;
    for (int channel = NUM_CHANNELS - 1; channel >= 0; channel--) begin
      if (candidates[channel]) begin
        pick          = '0;
        pick[channel] = 1'b1;
        pick_channel  = CHANNEL_BITS'(channel);
      end
    end
    pick_status  = |(pick & status_seen);
    start_packet = (state == ARBITRATE) && (|request) && !word_valid && !fifo_flushing;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant    <= NUM_CHANNELS'(1) << (NUM_CHANNELS - 1);
      grant         <= '0;
      grant_channel <= '0;
      grant_status  <= 1'b0;
      status_take   <= '0;
      map_take      <= '0;
    end else begin
      status_take <= '0;
      map_take    <= '0;
      if (start_packet) begin
        last_grant    <= pick;
        grant         <= pick;
        grant_channel <= pick_channel;
        grant_status  <= pick_status;
        status_take   <= pick_status ? pick : '0;
        map_take      <= pick_status ? '0 : pick;
      end
    end
  end

  // ================================================================
  // Record selection
  // ================================================================

  logic [15:0] selected_status_integration;
  logic [63:0] selected_status_word;
  logic [15:0] selected_map_integration;
  logic [4:0]  selected_exponent;
  logic [5:0]  selected_start_row;
  logic [8:0]  selected_peak_bin;
  logic        selected_detected;
  logic [31:0] selected_peak_sum;
  logic        mant_accept;
  logic [15:0] selected_mantissa;

  always_comb begin
    selected_status_integration = '0;
    selected_status_word        = '0;
    selected_map_integration    = '0;
    selected_exponent           = '0;
    selected_start_row          = '0;
    selected_peak_bin           = '0;
    selected_detected           = 1'b0;
    selected_peak_sum           = '0;
    selected_mantissa           = '0;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      selected_status_integration |= status_integration[channel] & {16{grant[channel]}};
      selected_status_word        |= status_word[channel] & {64{grant[channel]}};
      selected_map_integration    |= map_integration[channel] & {16{grant[channel]}};
      selected_exponent           |= map_exponent[channel] & {5{grant[channel]}};
      selected_start_row          |= map_start_row[channel] & {6{grant[channel]}};
      selected_peak_bin           |= map_peak_bin[channel] & {9{grant[channel]}};
      selected_detected           |= map_detected[channel] & grant[channel];
      selected_peak_sum           |= map_peak_sum[channel] & {32{grant[channel]}};
      selected_mantissa           |= mant_data[channel] & {16{mant_ready[channel]}};
    end
    mant_accept = |(mant_valid & mant_ready);
  end

  // ================================================================
  // Header words
  // ================================================================

  logic [63:0] status_header;
  logic [63:0] map_header;

  assign status_header = {4'h2, grant_channel, 25'd0, selected_status_integration, 16'd2};
  assign map_header    = {4'h1, grant_channel, selected_exponent, selected_start_row, selected_peak_bin, selected_detected, 4'd0, selected_map_integration, 16'd34};

  // ================================================================
  // Mantissa packing
  // ================================================================

  // The record header fills slots 0 and 1 of word 1, so mantissa k
  // goes to slot (k + 2) mod 4 and a word is complete at k mod 4 = 1.
  logic [1:0]  slot;
  logic [63:0] pack_filled;
  logic        word_complete;

  assign slot          = {~mantissa_count[1], mantissa_count[0]};
  assign word_complete = (mantissa_count[1:0] == 2'b01) || (mantissa_count == 7'd127);

  always_comb begin
    pack_filled = pack;
    case (slot)
      2'd0:    pack_filled[63:48] = selected_mantissa;
      2'd1:    pack_filled[47:32] = selected_mantissa;
      2'd2:    pack_filled[31:16] = selected_mantissa;
      default: pack_filled[15:0]  = selected_mantissa;
    endcase
  end

  // ================================================================
  // Packet sequence
  // ================================================================

  logic        word_push;
  logic        word_room;
  logic        dropping;
  logic        in_progress;
  logic        word_load;
  logic [63:0] word_load_data;
  logic        word_load_first;
  logic        word_load_last;
  logic        word_load_status;
  logic        word_valid_next;
  logic [6:0]  mantissa_count_next;
  logic        ready_next;
  logic [63:0] status_flagged;

  assign word_push      = word_valid && fifo_ready;
  assign word_room      = !word_valid || word_push;
  assign dropping       = discard || fifo_flushing;
  assign in_progress    = (state != ARBITRATE) || word_valid;
  assign status_flagged = {pack[63:27], pack[26] | flushed_flag, pack[25] | cut_flag, pack[24:0]};

  always_comb begin
    state_next          = state;
    word_load           = 1'b0;
    word_load_data      = pack_filled;
    word_load_first     = 1'b0;
    word_load_last      = 1'b0;
    word_load_status    = 1'b0;
    mantissa_count_next = mantissa_count;
    case (state)
      ARBITRATE: begin
        if (start_packet) begin
          state_next = TAKE;
        end
      end
      TAKE: begin
        word_load           = 1'b1;
        word_load_data      = grant_status ? status_header : map_header;
        word_load_first     = 1'b1;
        mantissa_count_next = '0;
        state_next          = grant_status ? STATUS : MANTISSA;
      end
      STATUS: begin
        word_load_data   = status_flagged;
        word_load_last   = 1'b1;
        word_load_status = 1'b1;
        if (word_room || dropping) begin
          word_load  = 1'b1;
          state_next = ARBITRATE;
        end
      end
      default: begin
        word_load_last = mantissa_count == 7'd127;
        if (mant_accept) begin
          word_load           = word_complete;
          mantissa_count_next = mantissa_count + 7'd1;
          if (mantissa_count == 7'd127) begin
            state_next = ARBITRATE;
          end
        end
      end
    endcase
    word_valid_next = !dropping && (word_load || (word_valid && !word_push));
  end

  // Ready for the next cycle only where a completed word can be held
  always_comb begin
    logic complete_next;
    complete_next = (mantissa_count_next[1:0] == 2'b01) || (mantissa_count_next == 7'd127);
    ready_next    = (state_next == MANTISSA) && !(complete_next && word_valid_next);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= ARBITRATE;
      mantissa_count <= '0;
      mant_ready     <= '0;
      discard        <= 1'b0;
    end else begin
      state          <= state_next;
      mantissa_count <= mantissa_count_next;
      mant_ready     <= ready_next ? grant : '0;
      discard        <= dropping && (state_next != ARBITRATE);
    end
  end

  // Record header and mantissas
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack <= '0;
    end else if (state == TAKE) begin
      pack <= grant_status ? selected_status_word : {selected_peak_sum, 32'd0};
    end else if (state == MANTISSA && mant_accept) begin
      pack <= word_complete ? 64'd0 : pack_filled;
    end
  end

  // Word register in front of the FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid  <= 1'b0;
      word_first  <= 1'b0;
      word_last   <= 1'b0;
      word_status <= 1'b0;
      word_data   <= '0;
    end else begin
      word_valid <= word_valid_next;
      if (word_load) begin
        word_first  <= word_load_first;
        word_last   <= word_load_last;
        word_status <= word_load_status;
        word_data   <= word_load_data;
      end
    end
  end

  // ================================================================
  // Flush report
  // ================================================================

  // A core reset flushes the stream, so the flushed flag resets set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushed_flag <= 1'b1;
      cut_flag     <= 1'b0;
    end else if (fifo_flushing) begin
      flushed_flag <= 1'b1;
      cut_flag     <= cut_flag || in_progress;
    end else if (word_push && word_status) begin
      flushed_flag <= 1'b0;
      cut_flag     <= 1'b0;
    end
  end

  assign fifo_valid = word_valid;
  assign fifo_data  = {word_first, word_last, word_data};

endmodule
