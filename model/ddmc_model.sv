// ----------------------------------------------------------------
// ddmc_model.sv  Transaction-level reference model of one lane
// ----------------------------------------------------------------

package ddmc_model_pkg;
  timeunit 1ns;
  timeprecision 100fs;

  // ----------------------------------------------------------------
  // Sizes and register map
  // ----------------------------------------------------------------
  localparam int NUM_BINS          = 512;
  localparam int WINDOW_BINS       = 128;
  localparam int MAP_WORDS         = 34;
  localparam int STATUS_WORDS      = 2;
  localparam int WINDOW_LATENCY    = 10;
  localparam int NOISE_POSITIONS   = 448;
  localparam longint unsigned NOISE_MAX = 64'h0000_001F_FFFF_FFFF;
  localparam int DETECT_MIN_BINS   = 480;

  localparam logic [5:0] ADDR_START        = 6'h00;
  localparam logic [5:0] ADDR_PRED_DELAY   = 6'h01;
  localparam logic [5:0] ADDR_PRED_DOPPLER = 6'h02;
  localparam logic [5:0] ADDR_DELAY_RATE   = 6'h03;
  localparam logic [5:0] ADDR_DOPPLER_RATE = 6'h04;
  localparam logic [5:0] ADDR_GAIN         = 6'h05;
  localparam logic [5:0] ADDR_THRESHOLD    = 6'h06;
  localparam logic [5:0] ADDR_INT_LENGTH   = 6'h07;

  // The power-on reset is a reset of both ports, so the first status
  // packet after it is taken to report a flush (bit 26).
  localparam bit POWER_ON_FLUSH_REPORTED = 1'b1;

  typedef struct packed {
    logic [23:0] pred_delay;
    logic [23:0] pred_doppler;
    logic [23:0] delay_rate;
    logic [23:0] doppler_rate;
    logic [8:0]  gain;
    logic [11:0] threshold;
    logic [9:0]  int_length;
    logic        delay_marked;
    logic        doppler_marked;
  } config_set_t;

  function automatic config_set_t reset_config();
    config_set_t value;
    value                = '0;
    value.gain           = 9'd64;
    value.threshold      = 12'd48;
    value.int_length     = 10'd40;
    return value;
  endfunction

  function automatic logic [31:0] config_word(logic [5:0] address, logic [23:0] value, bit commit);
    return {1'b1, commit, address, value};
  endfunction

  function automatic logic [31:0] bin_word(int index, int i_value, int q_value);
    logic [9:0] i_bits;
    logic [9:0] q_bits;
    i_bits = i_value[9:0];
    q_bits = q_value[9:0];
    return {1'b0, 2'b00, index[8:0], i_bits, q_bits};
  endfunction

  function automatic longint unsigned saturate(longint unsigned value, longint unsigned limit);
    return (value > limit) ? limit : value;
  endfunction

  function automatic int bit_length(longint unsigned value);
    int length;
    length = 0;
    while (value != 0) begin
      length++;
      value = value >> 1;
    end
    return length;
  endfunction

  // ----------------------------------------------------------------
  // Outcome of one integration
  // ----------------------------------------------------------------
  class ddmc_result;
    int              channel;
    int              number;
    longint          last_cycle;
    realtime         last_time;

    // status record fields, counts unsaturated
    longint unsigned discarded;
    longint unsigned out_of_order;
    longint unsigned dropped_words;
    bit              rejected;
    bit              cancelled;
    bit              activated;
    bit              detected;

    // window update
    logic [23:0]     window_delay;
    logic [23:0]     window_doppler;

    // map packet
    bit              map_known;
    logic [31:0]     peak_sum;
    int              peak_bin;
    int              first_row;
    int              exponent;
    logic [15:0]     mantissa [WINDOW_BINS];
    logic [63:0]     map_word [MAP_WORDS];

    function new();
      map_known = 1'b0;
    endfunction

    function logic [63:0] status_header();
      logic [63:0] word;
      word        = '0;
      word[63:60] = 4'h2;
      word[59:57] = channel[2:0];
      word[31:16] = number[15:0];
      word[15:0]  = 16'd2;
      return word;
    endfunction

    function void build_map_words();
      logic [63:0] word;
      word        = '0;
      word[63:60] = 4'h1;
      word[59:57] = channel[2:0];
      word[56:52] = exponent[4:0];
      word[51:46] = first_row[5:0];
      word[45:37] = peak_bin[8:0];
      word[36]    = detected;
      word[31:16] = number[15:0];
      word[15:0]  = 16'd34;
      map_word[0] = word;
      map_word[1] = {peak_sum, mantissa[0], mantissa[1]};
      for (int w = 2; w <= 32; w++)
        map_word[w] = {mantissa[4*w-6], mantissa[4*w-5], mantissa[4*w-4], mantissa[4*w-3]};
      map_word[33] = {mantissa[126], mantissa[127], 32'h0};
    endfunction
  endclass

  // Status word of the records first..last merged into one, with bits
  // 31, 26 and 25 left at zero because they depend on timing.
  function automatic logic [63:0] status_word(ddmc_result records[$], int first, int last);
    longint unsigned discarded;
    longint unsigned out_of_order;
    longint unsigned dropped_words;
    bit              rejected;
    bit              cancelled;
    logic [63:0]     word;
    discarded     = 0;
    out_of_order  = 0;
    dropped_words = 0;
    rejected      = 1'b0;
    cancelled     = 1'b0;
    for (int k = first; k <= last; k++) begin
      discarded     = saturate(discarded + saturate(records[k].discarded, 65535), 65535);
      out_of_order  = saturate(out_of_order + saturate(records[k].out_of_order, 255), 255);
      dropped_words = saturate(dropped_words + saturate(records[k].dropped_words, 255), 255);
      rejected      = rejected | records[k].rejected;
      cancelled     = cancelled | records[k].cancelled;
    end
    word        = '0;
    word[63:48] = discarded[15:0];
    word[47:40] = out_of_order[7:0];
    word[39:32] = dropped_words[7:0];
    word[30]    = rejected;
    word[29]    = cancelled;
    word[28]    = records[last].activated;
    word[27]    = records[last].detected;
    word[24]    = (first != last);
    return word;
  endfunction

  // ----------------------------------------------------------------
  // One channel: map, configuration, tracker and records
  // ----------------------------------------------------------------
  class ddmc_lane_model;
    int              channel;

    // accumulating map, with a flag per sum that the model knows it
    longint unsigned sum     [NUM_BINS];
    bit              known   [NUM_BINS];
    bit              written [NUM_BINS];
    longint          written_cycle [NUM_BINS];

    // integration and period
    bit              started;
    int              number;
    int              int_length;
    int              periods_done;
    int              period_bins;
    int              previous_index;
    bit              period_peak_valid;
    longint unsigned period_peak_sum;
    int              period_peak_bin;
    bit              period_peak_known;
    longint unsigned period_noise_sum;
    bit              period_noise_known;

    // counts since the previous record
    longint unsigned discarded;
    bit              discard_reported;
    longint unsigned out_of_order;
    longint unsigned dropped_words;
    bit              rejected;
    bit              cancelled;

    // configuration sets
    config_set_t     active;
    config_set_t     pending;
    config_set_t     staging;
    bit              pending_flag;
    bit              packet_open;
    bit              packet_bad;

    // tracker
    logic [23:0]     window_delay;
    logic [23:0]     window_doppler;

    // outcomes of this reset epoch, indexed by integration number
    ddmc_result      results [$];
    longint          bins_taken;

    function new(int channel_number);
      channel = channel_number;
      for (int k = 0; k < NUM_BINS; k++) begin
        sum[k]   = 0;
        known[k] = 1'b0;
      end
      core_reset();
    endfunction

    // The SRAM is not reset, and after a reset the accumulating half is
    // not known, so every sum is taken as unknown until it is written.
    function void core_reset();
      for (int k = 0; k < NUM_BINS; k++) begin
        known[k]   = 1'b0;
        written[k] = 1'b0;
      end
      started          = 1'b0;
      number           = 0;
      periods_done     = 0;
      discarded        = 0;
      discard_reported = 1'b0;
      out_of_order     = 0;
      dropped_words    = 0;
      rejected         = 1'b0;
      cancelled        = 1'b0;
      active           = reset_config();
      pending          = reset_config();
      staging          = reset_config();
      pending_flag     = 1'b0;
      packet_open      = 1'b0;
      packet_bad       = 1'b0;
      window_delay     = '0;
      window_doppler   = '0;
      int_length       = 40;
      bins_taken       = 0;
      results          = {};
      start_period();
    endfunction

    function void start_period();
      period_bins        = 0;
      previous_index     = -1;
      period_peak_valid  = 1'b0;
      period_peak_sum    = 0;
      period_peak_bin    = 0;
      period_peak_known  = 1'b1;
      period_noise_sum   = 0;
      period_noise_known = 1'b1;
    endfunction

    // ----------------------------------------------------------------
    // Lane word taken in the given cycle
    // ----------------------------------------------------------------
    function ddmc_result take(logic [31:0] word, longint cycle, realtime now);
      if (word[31])
        take_config(word[30], word[29:24], word[23:0]);
      else
        return take_bin(int'(word[28:20]), $signed(word[19:10]), $signed(word[9:0]), cycle, now);
      return null;
    endfunction

    function bit value_in_range(logic [5:0] address, logic [23:0] value);
      case (address)
        ADDR_PRED_DELAY, ADDR_PRED_DOPPLER, ADDR_DELAY_RATE, ADDR_DOPPLER_RATE: return 1'b1;
        ADDR_GAIN:       return value <= 24'd256;
        ADDR_THRESHOLD:  return value >= 24'd16 && value <= 24'd4095;
        ADDR_INT_LENGTH: return value >= 24'd40 && value <= 24'd1000;
        default:         return 1'b0;
      endcase
    endfunction

    // A packet's marks are those of its own register words. At a good
    // commit the marks of a packet that is still pending are added, so a
    // packet that replaces a pending one keeps its prediction, and one
    // staged from a set that has since become active does not apply that
    // set's prediction again (interface 4.2).
    function void take_config(bit commit, logic [5:0] address, logic [23:0] value);
      if (address == ADDR_START) begin
        if (packet_open)
          rejected = 1'b1;
        packet_open = 1'b1;
        packet_bad  = 1'b0;
        if (pending_flag)
          staging = pending;
        else
          staging = active;
        staging.delay_marked   = 1'b0;
        staging.doppler_marked = 1'b0;
      end else if (!packet_open) begin
        dropped_words++;
        return;
      end else if (!packet_bad) begin
        if (!value_in_range(address, value)) begin
          packet_bad = 1'b1;
        end else begin
          case (address)
            ADDR_PRED_DELAY: begin
              staging.pred_delay   = value;
              staging.delay_marked = 1'b1;
            end
            ADDR_PRED_DOPPLER: begin
              staging.pred_doppler   = value;
              staging.doppler_marked = 1'b1;
            end
            ADDR_DELAY_RATE:   staging.delay_rate   = value;
            ADDR_DOPPLER_RATE: staging.doppler_rate = value;
            ADDR_GAIN:         staging.gain         = value[8:0];
            ADDR_THRESHOLD:    staging.threshold    = value[11:0];
            ADDR_INT_LENGTH:   staging.int_length   = value[9:0];
            default: ;
          endcase
        end
      end

      if (commit) begin
        if (!packet_bad) begin
          staging.delay_marked   = staging.delay_marked   | (pending_flag & pending.delay_marked);
          staging.doppler_marked = staging.doppler_marked | (pending_flag & pending.doppler_marked);
          pending      = staging;
          pending_flag = 1'b1;
        end else begin
          rejected = 1'b1;
          if (pending_flag)
            cancelled = 1'b1;
          pending_flag = 1'b0;
        end
        packet_open = 1'b0;
        packet_bad  = 1'b0;
      end
    endfunction

    // ----------------------------------------------------------------
    // Bin accumulation, peak and noise
    // ----------------------------------------------------------------
    function ddmc_result take_bin(int index, int i_value, int q_value, longint cycle, realtime now);
      longint unsigned power;
      longint unsigned value;
      bit              value_known;

      if (!started) begin
        if (index != 0) begin
          discarded++;
          return null;
        end
        started = 1'b1;
      end
      bins_taken++;

      power = longint'(i_value * i_value + q_value * q_value);

      if (period_bins == 0 ? index != 0 : index != previous_index + 1)
        out_of_order++;
      previous_index = index;

      // The first period overwrites, except for a copy taken within three
      // clk_core cycles of an earlier copy, whose sum is still in flight.
      // The distance is counted in cycles, so idle cycles and configuration
      // words between the copies count too.
      if (periods_done == 0 && !(written[index] && cycle - written_cycle[index] <= 3)) begin
        value       = power;
        value_known = 1'b1;
      end else begin
        value       = saturate(sum[index] + power, 64'hFFFF_FFFF);
        value_known = known[index] && written[index];
      end
      sum[index]              = value;
      known[index]            = value_known;
      written[index]          = 1'b1;
      written_cycle[index]    = cycle;

      if (!period_peak_valid || value > period_peak_sum) begin
        period_peak_sum = value;
        period_peak_bin = index;
      end
      period_peak_valid = 1'b1;
      if (!value_known)
        period_peak_known = 1'b0;

      // Noise bins are those of index below 32 among the first 448 bins of
      // the period, counted by position.
      if (period_bins < NOISE_POSITIONS && index < 32) begin
        period_noise_sum = period_noise_sum + value;
        if (period_noise_sum > NOISE_MAX)
          period_noise_sum = NOISE_MAX;
        if (!value_known)
          period_noise_known = 1'b0;
      end
      period_bins++;

      if (index != 511)
        return null;

      periods_done++;
      if (periods_done < int_length) begin
        start_period();
        return null;
      end
      return finish_integration(cycle, now);
    endfunction

    // ----------------------------------------------------------------
    // Tracker update, record and map at the end of an integration
    // ----------------------------------------------------------------
    function ddmc_result finish_integration(longint cycle, realtime now);
      ddmc_result      result;
      bit              detected;
      int              row;
      int              column;
      longint signed   delay_step;
      longint signed   doppler_step;

      result            = new();
      result.channel    = channel;
      result.number     = number;
      result.last_cycle = cycle;
      result.last_time  = now;

      // detection with the active set of this integration
      detected = (period_bins >= DETECT_MIN_BINS) &&
                 (period_peak_sum * 512 > longint'(active.threshold) * period_noise_sum);
      row    = period_peak_bin >> 3;
      column = period_peak_bin & 7;

      delay_step   = longint'($signed(active.delay_rate));
      doppler_step = longint'($signed(active.doppler_rate));
      if (detected) begin
        delay_step   = delay_step + longint'(active.gain) * (row - 32);
        doppler_step = doppler_step + longint'(active.gain) * (column - 4);
      end
      window_delay   = window_delay + delay_step[23:0];
      window_doppler = window_doppler + doppler_step[23:0];

      // commit point
      result.activated = pending_flag;
      if (pending_flag) begin
        if (pending.delay_marked)
          window_delay = pending.pred_delay;
        if (pending.doppler_marked)
          window_doppler = pending.pred_doppler;
        active                = pending;
        active.delay_marked   = 1'b0;
        active.doppler_marked = 1'b0;
        pending_flag          = 1'b0;
      end
      result.window_delay   = window_delay;
      result.window_doppler = window_doppler;

      // status record, covering the words up to and including this bin
      result.discarded      = discard_reported ? 0 : discarded;
      discard_reported      = 1'b1;
      result.out_of_order   = out_of_order;
      result.dropped_words  = dropped_words;
      result.rejected       = rejected;
      result.cancelled      = cancelled;
      result.detected       = detected;
      out_of_order          = 0;
      dropped_words         = 0;
      rejected              = 1'b0;
      cancelled             = 1'b0;

      // compressed window
      result.peak_sum  = period_peak_sum[31:0];
      result.peak_bin  = period_peak_bin;
      result.first_row = (row < 8) ? 0 : (row > 56) ? 48 : row - 8;
      result.exponent  = (bit_length(period_peak_sum) > 16) ? bit_length(period_peak_sum) - 16 : 0;
      result.map_known = period_peak_known && period_noise_known;
      for (int k = 0; k < WINDOW_BINS; k++) begin
        longint unsigned shifted;
        int              bin;
        bin     = 8 * result.first_row + k;
        shifted = sum[bin] >> result.exponent;
        if (!known[bin] || !written[bin])
          result.map_known = 1'b0;
        result.mantissa[k] = shifted[15:0];
      end
      result.build_map_words();
      results.push_back(result);

      // next integration
      number     = number + 1;
      int_length = int'(active.int_length);
      periods_done = 0;
      for (int k = 0; k < NUM_BINS; k++)
        written[k] = 1'b0;
      start_period();
      return result;
    endfunction
  endclass

endpackage
