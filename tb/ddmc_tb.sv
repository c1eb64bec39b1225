// ----------------------------------------------------------------
// ddmc_tb.sv  Self-checking top-level testbench
// ----------------------------------------------------------------

// The bench follows the block's channel count, which the design
// description sets for a derivative.
`ifndef DDMC_NUM_CHANNELS
`define DDMC_NUM_CHANNELS 5
`endif

module ddmc_tb;
  timeunit 1ns;
  timeprecision 100fs;

  import ddmc_model_pkg::*;

  localparam int N           = `DDMC_NUM_CHANNELS;
  localparam int MAX_RESULTS = 2048;

  localparam int SEG_WORD = 0;
  localparam int SEG_IDLE = 1;
  localparam int SEG_BINS = 2;

  localparam int PATTERN_RANDOM  = 0;
  localparam int PATTERN_FIXED   = 1;
  localparam int PATTERN_EXTREME = 2;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  localparam byte DROP_UNKNOWN = 0;
  localparam byte DROP_KEPT    = 1;
  localparam byte DROP_DONE    = 2;

  // Gaps of 79 to 85 cycles move the take of a waiting status record from
  // six cycles after the end of the next integration to the cycle in which
  // it ends, across the cycles before that integration's record is made.
  localparam int TAKE_RACE_FIRST_GAP = 79;
  localparam int TAKE_RACE_GAPS      = 7;

  localparam int NO_OFFSET = 99;
  localparam int GAP_OFFSET = 50;

  // ----------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------
  logic                clk_core;
  logic                clk_dl;
  logic                rst_core_n;
  logic                rst_dl_n;
  logic [N-1:0]        cor_valid;
  logic [32*N-1:0]     cor_data;
  logic [N-1:0]        win_valid;
  logic [24*N-1:0]     win_delay;
  logic [24*N-1:0]     win_doppler;
  logic                dl_valid;
  logic                dl_ready;
  logic [63:0]         dl_data;
  logic                dl_first;
  logic                dl_last;
  logic                scan_en;
  logic                test_mode;
  logic [7:0]          scan_in;
  logic [7:0]          scan_out;

  ddmc dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_dl      (clk_dl),
    .rst_dl_n    (rst_dl_n),
    .cor_valid   (cor_valid),
    .cor_data    (cor_data),
    .win_valid   (win_valid),
    .win_delay   (win_delay),
    .win_doppler (win_doppler),
    .dl_valid    (dl_valid),
    .dl_ready    (dl_ready),
    .dl_data     (dl_data),
    .dl_first    (dl_first),
    .dl_last     (dl_last),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ----------------------------------------------------------------
  // Run settings
  // ----------------------------------------------------------------
  string           test_name;
  int              seed;
  real             core_period;
  real             dl_period;
  real             dl_phase;
  realtime         watchdog_ns;
  longint unsigned random_state;
  int              error_count;
  string           first_error;

  // The scenario, the lane drivers and the receiver draw from streams of
  // their own, so that the order in which a simulator runs processes of
  // one time step does not change the run.
  longint unsigned lane_random_state;
  longint unsigned ready_random_state;

  function automatic int unsigned next_random(ref longint unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[31:0];
  endfunction

  function automatic int unsigned random_word();
    return next_random(random_state);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic int lane_range(int low, int high);
    return low + int'(next_random(lane_random_state) % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 40)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void expect_event(bit seen, string name);
    if (!seen)
      fail($sformatf("expected event not seen: %s", name));
  endfunction

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------
  // Core edges fall on whole picoseconds and downlink edges half a
  // picosecond off them, so that no two edges meet and every simulator
  // orders the clocks alike. The clocks start 1 ps after time 0, once the
  // run's settings are in place.
  initial begin
    real low_phase;
    real high_phase;
    clk_core = 1'b0;
    #(1ps);
    high_phase = real'($rtoi(core_period * 500.0)) / 1000.0;
    low_phase  = real'($rtoi(core_period * 1000.0 + 0.5)) / 1000.0 - high_phase;
    forever begin
      #(low_phase);
      clk_core = 1'b1;
      #(high_phase);
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_dl = 1'b0;
    #(1ps);
    #(dl_phase);
    forever begin
      #(dl_period / 2.0);
      clk_dl = ~clk_dl;
    end
  end

  // ----------------------------------------------------------------
  // Lane drivers
  // ----------------------------------------------------------------
  typedef struct packed {
    logic [1:0]  kind;
    logic [31:0] word;
    logic [19:0] count;
    logic [9:0]  first_index;
    logic [9:0]  last_index;
    logic [9:0]  peak_index;
    logic [9:0]  peak_amplitude;
    logic [9:0]  noise_amplitude;
    logic [6:0]  gap_percent;
    logic [1:0]  pattern;
  } segment_t;

  // Queues sit in small classes and are changed only through methods,
  // because the simulator loses pushes to a queue in an array element
  // selected by a variable index.
  class lane_program;
    segment_t items [$];

    function void push(segment_t segment);
      items.push_back(segment);
    endfunction

    function segment_t pop();
      return items.pop_front();
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  lane_program lane_queue [N];
  segment_t    lane_segment [N];
  bit          lane_busy [N];
  int          lane_period [N];
  int          lane_index [N];
  int          lane_wait [N];
  logic [31:0] lane_word [N];
  logic        lane_valid [N];

  always_comb begin
    for (int c = 0; c < N; c++) begin
      cor_valid[c]          = lane_valid[c];
      cor_data[32*c +: 32]  = lane_word[c];
    end
  end

  function automatic logic [31:0] make_bin(segment_t segment, int index);
    int i_value;
    int q_value;
    int noise;
    noise = int'(segment.noise_amplitude);
    case (int'(segment.pattern))
      PATTERN_FIXED: begin
        i_value = (index == int'(segment.peak_index)) ? int'(segment.peak_amplitude) : noise;
        q_value = 0;
      end
      PATTERN_EXTREME: begin
        i_value = (index == int'(segment.peak_index)) ? -512 : lane_range(-noise, noise);
        q_value = (index == int'(segment.peak_index)) ? -512 : lane_range(-noise, noise);
      end
      default: begin
        i_value = lane_range(-noise, noise);
        q_value = lane_range(-noise, noise);
        if (index == int'(segment.peak_index))
          i_value = int'(segment.peak_amplitude) - lane_range(0, 3);
      end
    endcase
    return bin_word(index, i_value, q_value);
  endfunction

  always @(negedge clk_core) begin
    for (int c = 0; c < N; c++)
      drive_lane(c);
  end

  task automatic drive_lane(int c);
    lane_valid[c] = 1'b0;
    lane_word[c]  = next_random(lane_random_state);
    if (!lane_busy[c]) begin
      if (lane_queue[c].size() == 0)
        return;
      lane_segment[c] = lane_queue[c].pop();
      lane_busy[c]    = 1'b1;
      lane_period[c]  = 0;
      lane_index[c]   = int'(lane_segment[c].first_index);
      lane_wait[c]    = 0;
    end
    case (int'(lane_segment[c].kind))
      SEG_WORD: begin
        lane_valid[c] = 1'b1;
        lane_word[c]  = lane_segment[c].word;
        lane_busy[c]  = 1'b0;
      end
      SEG_IDLE: begin
        lane_period[c]++;
        if (lane_period[c] >= int'(lane_segment[c].count))
          lane_busy[c] = 1'b0;
      end
      default: begin
        if (lane_wait[c] > 0) begin
          lane_wait[c]--;
        end else begin
          lane_valid[c] = 1'b1;
          lane_word[c]  = make_bin(lane_segment[c], lane_index[c]);
          lane_index[c]++;
          if (lane_index[c] > int'(lane_segment[c].last_index)) begin
            lane_index[c] = int'(lane_segment[c].first_index);
            lane_period[c]++;
            if (lane_period[c] >= int'(lane_segment[c].count))
              lane_busy[c] = 1'b0;
          end
          if (lane_range(0, 99) < int'(lane_segment[c].gap_percent))
            lane_wait[c] = lane_range(1, 3);
        end
      end
    endcase
  endtask

  // ----------------------------------------------------------------
  // Stimulus tasks
  // ----------------------------------------------------------------
  task automatic add_bins(int c, int periods, int first_index, int last_index, int peak, int peak_amplitude,
                          int noise_amplitude, int gap_percent = 0, int pattern = PATTERN_RANDOM);
    segment_t segment;
    if (c >= N) begin
      fail($sformatf("stimulus for channel %0d, which the design does not have", c));
      return;
    end
    segment                 = '0;
    segment.kind            = SEG_BINS;
    segment.count           = periods;
    segment.first_index     = first_index;
    segment.last_index      = last_index;
    segment.peak_index      = peak;
    segment.peak_amplitude  = peak_amplitude;
    segment.noise_amplitude = noise_amplitude;
    segment.gap_percent     = gap_percent;
    segment.pattern         = pattern;
    lane_queue[c].push(segment);
  endtask

  task automatic add_word(int c, logic [31:0] word);
    segment_t segment;
    if (c >= N) begin
      fail($sformatf("stimulus for channel %0d, which the design does not have", c));
      return;
    end
    segment      = '0;
    segment.kind = SEG_WORD;
    segment.word = word;
    lane_queue[c].push(segment);
  endtask

  task automatic add_idle(int c, int cycles);
    segment_t segment;
    if (c >= N) begin
      fail($sformatf("stimulus for channel %0d, which the design does not have", c));
      return;
    end
    segment       = '0;
    segment.kind  = SEG_IDLE;
    segment.count = cycles;
    if (cycles > 0)
      lane_queue[c].push(segment);
  endtask

  task automatic add_config(int c, logic [5:0] address, logic [23:0] value, bit commit = 1'b0);
    add_word(c, config_word(address, value, commit));
  endtask

  task automatic add_dump(int c, int periods, int peak, int peak_amplitude = 300, int noise_amplitude = 24,
                          int gap_percent = 0, int pattern = PATTERN_RANDOM);
    add_bins(c, periods, 0, 511, peak, peak_amplitude, noise_amplitude, gap_percent, pattern);
  endtask

  function automatic bit lanes_idle();
    for (int c = 0; c < N; c++)
      if (lane_busy[c] || lane_queue[c].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic clear_lanes();
    for (int c = 0; c < N; c++) begin
      lane_queue[c].clear();
      lane_busy[c]  = 1'b0;
    end
  endtask

  task automatic core_cycles(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_lanes();
    while (!lanes_idle())
      @(negedge clk_core);
  endtask

  // ----------------------------------------------------------------
  // Downlink receiver readiness
  // ----------------------------------------------------------------
  int ready_mode;
  int ready_percent;

  always @(negedge clk_dl) begin
    case (ready_mode)
      READY_HIGH:   dl_ready = 1'b1;
      READY_LOW:    dl_ready = 1'b0;
      default:      dl_ready = int'(next_random(ready_random_state) % 100) < ready_percent;
    endcase
  end

  // ----------------------------------------------------------------
  // Reference model and reset tracking
  // ----------------------------------------------------------------
  ddmc_lane_model lane_model [N];

  longint  core_cycle;
  int      core_edges_released;
  bit      core_accept;
  bit      core_checking;
  bit      dl_checking;
  int      dl_edges_released;
  int      flush_count;
  bit      flush_report_due;
  bit      flush_cut_required;
  bit      flush_cut_forbidden;
  bit      flush_by_dl_only;
  bit      release_pending;
  realtime flush_window_end;
  bit      old_epoch_active;
  int      losses_since_flush;
  realtime core_edge_time;

  // After both resets end the flush takes at most 16 downlink cycles.
  // After a core reset the read side may until then still send or
  // withdraw words written before it.
  function automatic bit in_flush_window();
    return release_pending || $realtime < flush_window_end;
  endfunction

  function automatic bit use_old_epoch();
    return old_epoch_active && in_flush_window();
  endfunction

  // ----------------------------------------------------------------
  // Stream coverage per channel and reset epoch
  // ----------------------------------------------------------------
  class stream_cover;
    ddmc_result results [$];
    int         status_next;
    int         map_next;
    int         lost_below;
    byte        drop_state [MAX_RESULTS];
    realtime    map_first  [MAX_RESULTS];
    realtime    map_done   [MAX_RESULTS];

    function void add_result(ddmc_result result);
      results.push_back(result);
    endfunction

    function new();
      status_next = 0;
      map_next    = 0;
      lost_below  = 0;
      for (int k = 0; k < MAX_RESULTS; k++) begin
        drop_state[k] = DROP_UNKNOWN;
        map_first[k]  = 0;
        map_done[k]   = 0;
      end
    endfunction
  endclass

  stream_cover cover_now [N];
  stream_cover cover_old [N];

  typedef struct packed {
    longint      cycle;
    longint      last_cycle;
    logic [23:0] delay;
    logic [23:0] doppler;
  } window_t;

  class window_fifo;
    window_t items [$];

    function void push(window_t window);
      items.push_back(window);
    endfunction

    function window_t pop();
      return items.pop_front();
    endfunction

    function int size();
      return items.size();
    endfunction

    function longint head_cycle();
      return items[0].cycle;
    endfunction

    function longint head_last();
      return items[0].last_cycle;
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  window_fifo  window_queue [N];

  // stream receiver
  bit          rx_open;
  int          rx_type;
  int          rx_channel;
  int          rx_number;
  int          rx_position;
  int          rx_flush_count;
  int          rx_status_first;
  bit          rx_flush_expected;
  bit          rx_valid;
  realtime     rx_time;
  stream_cover rx_cover;
  ddmc_result  rx_result;
  int          previous_channel;
  int          words_since_flush;

  logic [23:0] window_delay_seen [N];
  logic [23:0] window_doppler_seen [N];

  // run statistics
  longint  windows_seen;
  longint  status_seen;
  longint  maps_seen;
  longint  drops_seen;
  longint  merges_seen;
  longint  cuts_seen;
  longint  activations_seen;
  longint  detections_seen;
  longint  rejections_seen;
  longint  bins_lost;
  int      latency_max;
  longint  first_bin_cycle;
  longint  last_bin_cycle;
  longint  bins_total;
  bit      measure_bins;

  function automatic bit stream_idle(realtime now);
    if (rx_open)
      return 1'b0;
    for (int c = 0; c < N; c++) begin
      if (cover_now[c].status_next != cover_now[c].results.size())
        return 1'b0;
      for (int k = cover_now[c].map_next; k < cover_now[c].results.size(); k++)
        if (cover_now[c].drop_state[k] != DROP_DONE)
          return 1'b0;
      if (cover_now[c].results.size() != 0 &&
          cover_now[c].results[cover_now[c].results.size() - 1].last_time > now - 40.0 * core_period)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void start_flush(bit by_core);
    bit idle;
    idle = stream_idle($realtime);
    if (flush_report_due)
      flush_cut_forbidden = flush_cut_forbidden && idle;
    else
      flush_cut_forbidden = idle;
    flush_report_due   = 1'b1;
    flush_count++;
    release_pending    = 1'b1;
    losses_since_flush = 0;
    flush_by_dl_only   = !by_core;
    // The packer's report of an earlier cut goes with its own reset
    if (by_core)
      flush_cut_required = 1'b0;
    old_epoch_active   = by_core;
    previous_channel   = -1;
    words_since_flush  = 0;
    for (int c = 0; c < N; c++)
      cover_now[c].lost_below = cover_now[c].results.size();
  endfunction

  function automatic void end_flush();
    release_pending    = 1'b0;
    flush_window_end   = $realtime + 17.0 * dl_period;
  endfunction

  function automatic void assert_core_reset();
    start_flush(1'b1);
    for (int c = 0; c < N; c++) begin
      cover_old[c]            = cover_now[c];
      cover_old[c].lost_below = MAX_RESULTS;
      cover_now[c]            = new();
      lane_model[c].core_reset();
      window_queue[c].clear();
      window_delay_seen[c]    = '0;
      window_doppler_seen[c]  = '0;
    end
  endfunction

  task automatic core_reset_pulse(real length_ns, real phase_ns);
    @(posedge clk_core);
    #(phase_ns);
    rst_core_n = 1'b0;
    assert_core_reset();
    #(length_ns);
    rst_core_n = 1'b1;
    if (rst_dl_n)
      end_flush();
  endtask

  // Core reset of minimum length asserted just before a downlink edge.
  // The pulse is stretched where its end would fall within 0.5 ns of a
  // core edge, so that the third edge after it is known.
  task automatic core_reset_before_dl_edge();
    real length;
    real phase;
    @(posedge clk_dl);
    #(dl_period - 0.2);
    length = 2.0 * core_period;
    phase  = ($realtime + length - core_edge_time) - core_period * $floor(($realtime + length - core_edge_time) / core_period);
    if (phase < 0.5)
      length = length + 0.6;
    else if (phase > core_period - 0.5)
      length = length + 1.2;
    rst_core_n = 1'b0;
    assert_core_reset();
    #(length);
    rst_core_n = 1'b1;
    if (rst_dl_n)
      end_flush();
  endtask

  task automatic dl_reset_pulse(real length_ns);
    rst_dl_n = 1'b0;
    start_flush(1'b0);
    #(length_ns);
    rst_dl_n = 1'b1;
    if (rst_core_n)
      end_flush();
  endtask

  task automatic both_reset_pulse(real phase_ns);
    @(posedge clk_core);
    #(phase_ns);
    rst_core_n = 1'b0;
    rst_dl_n   = 1'b0;
    assert_core_reset();
    fork
      begin
        #(2.0 * core_period);
        rst_core_n        = 1'b1;
      end
      begin
        #(2.0 * dl_period);
        rst_dl_n = 1'b1;
      end
    join
    end_flush();
  endtask

  // A phase away from the rising edge of the core clock, so that the
  // release is counted against a known edge.
  function automatic real core_phase();
    return 0.5 + (core_period - 1.0) * real'(random_word() % 1000) / 1000.0;
  endfunction

  // ----------------------------------------------------------------
  // Core side: words taken and window updates
  // ----------------------------------------------------------------
  always @(posedge clk_core) begin
    core_cycle++;
    core_edge_time = $realtime;
    if (!rst_core_n)
      core_edges_released = 0;
    else if (core_edges_released < 3)
      core_edges_released++;
    core_accept = rst_core_n && core_edges_released >= 3;

    if (core_checking)
      check_windows();

    if (core_accept) begin
      for (int c = 0; c < N; c++) begin
        if (lane_valid[c]) begin
          ddmc_result result;
          if (!lane_word[c][31] && measure_bins) begin
            if (bins_total == 0)
              first_bin_cycle = core_cycle;
            last_bin_cycle = core_cycle;
            bins_total++;
          end
          result = lane_model[c].take(lane_word[c], core_cycle, $realtime);
          if (result != null)
            new_result(c, result);
        end
      end
    end
  end

  function automatic void new_result(int c, ddmc_result result);
    window_t window;
    if (result.number >= MAX_RESULTS)
      fail("more integrations than the bench tracks");
    window.cycle      = result.last_cycle + WINDOW_LATENCY;
    window.last_cycle = result.last_cycle;
    window.delay      = result.window_delay;
    window.doppler    = result.window_doppler;
    window_queue[c].push(window);
    cover_now[c].add_result(result);
    if (result.activated)
      activations_seen++;
    if (result.detected)
      detections_seen++;
    if (result.rejected)
      rejections_seen++;
  endfunction

  function automatic void check_windows();
    for (int c = 0; c < N; c++) begin
      logic [23:0] delay;
      logic [23:0] doppler;
      delay   = win_delay[24*c +: 24];
      doppler = win_doppler[24*c +: 24];
      if ($isunknown(win_valid[c])) begin
        fail($sformatf("channel %0d: win_valid unknown", c));
        continue;
      end
      if (!rst_core_n || core_edges_released < 3) begin
        if (win_valid[c])
          fail($sformatf("channel %0d: win_valid high in core reset", c));
      end
      if (window_queue[c].size() != 0 && window_queue[c].head_cycle() < core_cycle) begin
        fail($sformatf("channel %0d: window update of the bin in cycle %0d missing", c,
                       window_queue[c].head_last()));
        void'(window_queue[c].pop());
      end
      if (win_valid[c]) begin
        if (window_queue[c].size() == 0 || window_queue[c].head_cycle() != core_cycle) begin
          fail($sformatf("channel %0d: unexpected window update in cycle %0d", c, core_cycle));
        end else begin
          window_t expected;
          int      latency;
          expected = window_queue[c].pop();
          latency  = int'(core_cycle - expected.last_cycle);
          if (latency > latency_max)
            latency_max = latency;
          if (delay !== expected.delay || doppler !== expected.doppler)
            fail($sformatf("channel %0d: window in cycle %0d is %06h %06h, model %06h %06h", c, core_cycle,
                           delay, doppler, expected.delay, expected.doppler));
          windows_seen++;
        end
        window_delay_seen[c]   = delay;
        window_doppler_seen[c] = doppler;
      end else if (delay !== window_delay_seen[c] || doppler !== window_doppler_seen[c]) begin
        fail($sformatf("channel %0d: window changed without win_valid in cycle %0d", c, core_cycle));
        window_delay_seen[c]   = delay;
        window_doppler_seen[c] = doppler;
      end
    end
  endfunction

  // ----------------------------------------------------------------
  // Downlink side: transfers and packets
  // ----------------------------------------------------------------
  realtime     word_time [16];
  int          map_header_count;
  int          status_header_count;
  int          rx_words_in_packet;

  bit          offer_held;
  logic [65:0] offer_value;

  always @(posedge clk_dl) begin
    if (!rst_dl_n)
      dl_edges_released = 0;
    else if (dl_edges_released < 3)
      dl_edges_released++;

    if (dl_checking) begin
      if ($isunknown(dl_valid))
        fail("dl_valid unknown");
      if (!rst_dl_n && dl_valid)
        fail("dl_valid high in downlink reset");
      if (rst_dl_n && dl_edges_released == 1 && dl_valid)
        fail("dl_valid high in the first cycle after the downlink reset");
      if (offer_held && !release_pending && !use_old_epoch() && rst_dl_n &&
          (!dl_valid || {dl_first, dl_last, dl_data} !== offer_value))
        fail("offered word changed before it was taken");
      if (dl_valid && dl_ready)
        receive_word(dl_data, dl_first, dl_last);
      offer_held  = dl_valid && !dl_ready;
      offer_value = {dl_first, dl_last, dl_data};
    end
  end

  function automatic void round_robin_check(int channel);
    realtime reference;
    if (previous_channel < 0 || words_since_flush < 14)
      return;
    reference = word_time[(words_since_flush - 14) % 16];
    for (int step = 1; step < N; step++) begin
      int other;
      other = (previous_channel + step) % N;
      if (other == channel)
        break;
      if (cover_now[other].status_next < cover_now[other].results.size() &&
          cover_now[other].results[cover_now[other].status_next].last_time + 20.0 * core_period <= reference)
        fail($sformatf("round robin: channel %0d granted after %0d while channel %0d waited",
                       channel, previous_channel, other));
    end
  endfunction

  function automatic void lose_packet(string what, int channel, int number, stream_cover record_state);
    if (number >= record_state.lost_below)
      fail($sformatf("channel %0d: %s %0d missing from the stream", channel, what, number));
    losses_since_flush++;
    if (flush_by_dl_only && losses_since_flush > 6)
      fail("more packets lost to one downlink flush than the stream can hold");
  endfunction

  function automatic void receive_header(logic [63:0] word);
    int          packet_type;
    int          channel;
    int          number;
    int          length;
    stream_cover record_state;

    packet_type = int'(word[63:60]);
    channel     = int'(word[59:57]);
    number      = int'(word[31:16]);
    length      = int'(word[15:0]);
    rx_open           = 1'b1;
    rx_valid          = 1'b0;
    rx_type           = packet_type;
    rx_channel        = channel;
    rx_number         = number;
    rx_position       = 0;
    rx_flush_count    = flush_count;
    rx_time           = $realtime;
    rx_flush_expected = 1'b0;

    if (channel >= N) begin
      fail($sformatf("packet header %016h names channel %0d", word, channel));
      return;
    end
    record_state    = use_old_epoch() ? cover_old[channel] : cover_now[channel];
    rx_cover = record_state;

    if (packet_type == 2) begin
      if (length != STATUS_WORDS)
        fail($sformatf("status header %016h has length %0d", word, length));
      if (number >= record_state.results.size()) begin
        fail($sformatf("channel %0d: status packet %0d before its integration ended", channel, number));
        return;
      end
      if (number < record_state.status_next) begin
        fail($sformatf("channel %0d: status packet %0d repeated or out of order", channel, number));
        return;
      end
      rx_result = record_state.results[number];
      if (word !== rx_result.status_header())
        fail($sformatf("channel %0d: status header %016h, model %016h", channel, word, rx_result.status_header()));
      if (!in_flush_window())
        round_robin_check(channel);
      rx_status_first    = record_state.status_next;
      record_state.status_next  = number + 1;
      rx_valid           = 1'b1;
      status_header_count++;
      if (flush_report_due && !release_pending && !use_old_epoch()) begin
        rx_flush_expected = 1'b1;
        flush_report_due  = 1'b0;
      end
    end else if (packet_type == 1) begin
      if (length != MAP_WORDS)
        fail($sformatf("map header %016h has length %0d", word, length));
      if (number >= record_state.results.size()) begin
        fail($sformatf("channel %0d: map packet %0d before its integration ended", channel, number));
        return;
      end
      if (number < record_state.map_next) begin
        fail($sformatf("channel %0d: map packet %0d repeated or out of order", channel, number));
        return;
      end
      if (record_state.status_next <= number) begin
        if (number < record_state.lost_below) begin
          for (int k = record_state.status_next; k <= number; k++)
            lose_packet("status record", channel, k, record_state);
          record_state.status_next = number + 1;
        end else begin
          fail($sformatf("channel %0d: map packet %0d before its status packet", channel, number));
        end
      end
      for (int k = record_state.map_next; k < number; k++)
        if (record_state.drop_state[k] == DROP_KEPT)
          lose_packet("map packet", channel, k, record_state);
      if (record_state.drop_state[number] == DROP_DONE)
        fail($sformatf("channel %0d: map packet %0d sent although its status reports it dropped", channel, number));
      rx_result = record_state.results[number];
      if (!rx_result.map_known)
        fail($sformatf("channel %0d: stimulus leaves map %0d outside what the model predicts", channel, number));
      if (word !== rx_result.map_word[0])
        fail($sformatf("channel %0d: map header %016h, model %016h", channel, word, rx_result.map_word[0]));
      if (!in_flush_window())
        round_robin_check(channel);
      record_state.map_next          = number + 1;
      record_state.map_first[number] = rx_time;
      rx_valid                = 1'b1;
      map_header_count++;
    end else begin
      fail($sformatf("packet header %016h has type %0d", word, packet_type));
    end
    previous_channel = channel;
  endfunction

  function automatic void finish_status(logic [63:0] word);
    logic [63:0] mask;
    logic [63:0] expected;
    int          merged_first;
    bit          found;
    int          earlier;

    mask         = ~64'h0000_0000_8600_0000;
    found        = 1'b0;
    merged_first = rx_number;
    // A record without counts leaves a merged word unchanged, so the search
    // starts at the oldest waiting record. Starting at the newest would
    // report such a record lost although it was merged.
    if (word[24]) begin
      for (int first = rx_status_first; first < rx_number && !found; first++) begin
        expected = status_word(rx_cover.results, first, rx_number);
        if ((word & mask) == (expected & mask)) begin
          found        = 1'b1;
          merged_first = first;
        end
      end
      expected = status_word(rx_cover.results, rx_number - 1 < rx_status_first ? rx_number : rx_number - 1,
                             rx_number);
    end else begin
      expected = status_word(rx_cover.results, rx_number, rx_number);
      found    = (word & mask) == (expected & mask);
    end
    if (!found)
      fail($sformatf("channel %0d: status word %0d is %016h, model %016h (bits 31, 26, 25 free)",
                     rx_channel, rx_number, word, expected));
    if (word[24])
      merges_seen++;
    for (int k = rx_status_first; k < merged_first; k++)
      lose_packet("status record", rx_channel, k, rx_cover);

    // flush report
    if (rx_flush_expected) begin
      if (!word[26])
        fail($sformatf("channel %0d: status packet %0d (%016h), the first after a flush, does not report it",
                       rx_channel, rx_number, word));
      if (flush_cut_required && !word[25])
        fail($sformatf("channel %0d: status packet %0d (%016h) does not report the packet cut by the flush",
                       rx_channel, rx_number, word));
      if (flush_cut_forbidden && word[25])
        fail($sformatf("channel %0d: status packet %0d (%016h) reports a cut packet, but the stream was idle",
                       rx_channel, rx_number, word));
      flush_cut_required  = 1'b0;
      flush_cut_forbidden = 1'b0;
    end else if (word[26] || word[25]) begin
      fail($sformatf("channel %0d: status packet %0d reports a flush that it does not follow", rx_channel,
                     rx_number));
    end

    // swap refusal against the stream's own timing
    rx_cover.drop_state[rx_number] = word[31] ? DROP_DONE : DROP_KEPT;
    if (word[31])
      drops_seen++;
    earlier = rx_number - 1;
    while (earlier >= 0 && rx_cover.drop_state[earlier] == DROP_DONE)
      earlier--;
    if (earlier >= 0 && rx_cover.drop_state[earlier] == DROP_KEPT && earlier >= rx_cover.lost_below) begin
      realtime last_time;
      last_time = rx_cover.results[rx_number].last_time;
      if (word[31] && rx_cover.map_done[earlier] != 0 && rx_cover.map_done[earlier] < last_time)
        fail($sformatf("channel %0d: map %0d dropped although map %0d had been sent", rx_channel, rx_number,
                       earlier));
      // The stream holds far fewer than 34 words between the compressor
      // and the port, so a map that had not started on the port was still
      // being sent.
      if (!word[31] && (rx_cover.map_first[earlier] == 0 || rx_cover.map_first[earlier] > last_time))
        fail($sformatf("channel %0d: map %0d kept although map %0d was still unsent", rx_channel, rx_number,
                       earlier));
    end
    status_seen++;
  endfunction

  function automatic void receive_word(logic [63:0] data, logic first, logic last);
    word_time[words_since_flush % 16] = $realtime;
    words_since_flush++;

    if (first) begin
      if (rx_open) begin
        if (rx_flush_count == flush_count)
          fail("packet cut without a flush");
        cuts_seen++;
        // With at most 8 FIFO words and the output register behind the
        // packer, a packet this short of its end had not been written
        // whole when the flush began, so it counts as cut.
        // A core reset resets the packer, so only a flush that the core
        // side ran through can report the cut (interface 7.3).
        if (rx_valid && flush_by_dl_only && rx_words_in_packet + 12 < ((rx_type == 1) ? MAP_WORDS : STATUS_WORDS))
          flush_cut_required = 1'b1;
        if (rx_valid && rx_type == 1)
          rx_cover.map_done[rx_number] = 0;
      end
      receive_header(data);
      rx_words_in_packet = 1;
    end else begin
      if (!rx_open) begin
        fail($sformatf("stream word %016h outside a packet", data));
        return;
      end
      if (rx_flush_count != flush_count && !release_pending && !use_old_epoch())
        fail("word of a cut packet sent after the flush");
      rx_position++;
      rx_words_in_packet++;
      if (rx_valid) begin
        if (rx_type == 1) begin
          if (rx_position < MAP_WORDS && data !== rx_result.map_word[rx_position]) begin
            fail($sformatf("channel %0d: map %0d word %0d is %016h, model %016h", rx_channel, rx_number,
                           rx_position, data, rx_result.map_word[rx_position]));
            for (int m = 0; m < 4; m++)
              if (data[16*m +: 16] < rx_result.map_word[rx_position][16*m +: 16])
                bins_lost++;
          end
        end else if (rx_position == 1) begin
          finish_status(data);
        end
      end
    end

    if (rx_valid) begin
      int length;
      length = (rx_type == 1) ? MAP_WORDS : STATUS_WORDS;
      if (last != (rx_position == length - 1))
        fail($sformatf("channel %0d: dl_last %0b on word %0d of a %0d-word packet", rx_channel, last,
                       rx_position, length));
      if (rx_position >= length - 1) begin
        if (rx_type == 1) begin
          rx_cover.map_done[rx_number] = $realtime;
          maps_seen++;
        end
        rx_open = 1'b0;
      end
    end else if (last) begin
      rx_open = 1'b0;
    end
  endfunction

  // ----------------------------------------------------------------
  // End of run
  // ----------------------------------------------------------------
  function automatic bit stream_drained();
    if (!lanes_idle() || rx_open)
      return 1'b0;
    for (int c = 0; c < N; c++) begin
      if (window_queue[c].size() != 0)
        return 1'b0;
      if (cover_now[c].status_next != cover_now[c].results.size())
        return 1'b0;
      for (int k = cover_now[c].map_next; k < cover_now[c].results.size(); k++)
        if (cover_now[c].drop_state[k] == DROP_KEPT && k >= cover_now[c].lost_below)
          return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic drain(int limit_cycles = 20000);
    int cycles;
    cycles = 0;
    wait_lanes();
    while (!stream_drained() && cycles < limit_cycles) begin
      @(negedge clk_core);
      cycles++;
    end
    if (!stream_drained()) begin
      for (int c = 0; c < N; c++)
        if (cover_now[c].status_next != cover_now[c].results.size() ||
            cover_now[c].map_next != cover_now[c].results.size())
          fail($sformatf("channel %0d: stream not drained, status %0d and map %0d of %0d integrations sent", c,
                         cover_now[c].status_next, cover_now[c].map_next, cover_now[c].results.size()));
      fail($sformatf("stream not drained: lanes idle %0b, packet open %0b, windows waiting %0d", lanes_idle(),
                     rx_open, window_queue[0].size()));
    end
    core_cycles(20);
  endtask

  task automatic finish_run();
    for (int c = 0; c < N; c++)
      for (int k = cover_now[c].map_next; k < cover_now[c].results.size(); k++)
        if (cover_now[c].drop_state[k] == DROP_KEPT && k >= cover_now[c].lost_below)
          bins_lost += WINDOW_BINS;
    if (windows_seen == 0)
      fail("no window update seen");
    if (status_seen == 0 && test_name != "xcheck")
      fail("no status packet seen");
    $display("FIGURE cycles %0d", core_cycle);
    $display("run %s seed %0d: %0d windows, %0d status and %0d map packets, %0d drops, %0d merges, %0d cuts",
             test_name, seed, windows_seen, status_seen, maps_seen, drops_seen, merges_seen, cuts_seen);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  initial begin
    forever begin
      #(10us);
      if (watchdog_ns > 0 && $realtime > watchdog_ns) begin
        fail($sformatf("watchdog at %0.1f ns", $realtime));
        finish_run();
      end
    end
  end

  // ----------------------------------------------------------------
  // Four-state check of the control outputs
  // ----------------------------------------------------------------
  bit xcheck_on;

  always @(posedge clk_core) begin
    if (xcheck_on && core_checking) begin
      if ($isunknown(win_valid))
        fail("win_valid unknown after reset");
      if ($isunknown(scan_out))
        fail("scan_out unknown after reset");
    end
  end

  always @(posedge clk_dl) begin
    if (xcheck_on && dl_checking && rst_dl_n && dl_edges_released >= 3) begin
      if ($isunknown({dl_valid, dl_first, dl_last}))
        fail("dl_valid, dl_first or dl_last unknown after reset");
    end
  end

  // ----------------------------------------------------------------
  // Start-up
  // ----------------------------------------------------------------
  task automatic start_up(int reset_cycles = 12);
    core_cycles(reset_cycles);
    #(core_phase());
    rst_dl_n = 1'b1;
    @(posedge clk_core);
    #(core_phase());
    rst_core_n = 1'b1;
    end_flush();
    repeat (3) @(posedge clk_core);
    core_checking = 1'b1;
    @(negedge clk_core);
  endtask

  always @(posedge clk_dl)
    if (rst_dl_n && dl_edges_released >= 1 && rst_core_n)
      dl_checking <= 1'b1;

  // ----------------------------------------------------------------
  // Run 1: sustained workload
  // ----------------------------------------------------------------
  task automatic run_workload();
    ready_mode    = READY_RANDOM;
    ready_percent = 85;
    for (int c = 0; c < N; c++) begin
      add_config(c, ADDR_START, 24'h0);
      add_config(c, ADDR_DELAY_RATE, 24'(random_range(-3000, 3000)));
      add_config(c, ADDR_DOPPLER_RATE, 24'(random_range(-3000, 3000)));
      add_config(c, ADDR_GAIN, 24'(random_range(0, 256)), 1'b1);
      add_idle(c, 4 - c % 3);
    end
    wait_lanes();
    measure_bins = 1'b1;
    for (int c = 0; c < N; c++) begin
      for (int k = 0; k < 3; k++) begin
        int peak;
        peak = random_range(0, 511);
        if (c == 2 && k == 1)
          add_dump(c, 40, peak, 0, 40, 0, PATTERN_EXTREME);
        else
          add_dump(c, 40, peak, random_range(60, 511), random_range(8, 60));
      end
    end
    wait_lanes();
    measure_bins = 1'b0;
    drain();
    $display("FIGURE bins_per_cycle %0.3f", real'(bins_total) / real'(N) / real'(last_bin_cycle - first_bin_cycle + 1));
    $display("FIGURE bins_lost %0d", bins_lost);
    $display("FIGURE window_latency_cycles %0d", latency_max);
    if (latency_max != WINDOW_LATENCY)
      fail($sformatf("window latency %0d cycles, the design states %0d", latency_max, WINDOW_LATENCY));
    expect_event(windows_seen == 3 * N && maps_seen == 3 * N && status_seen == 3 * N,
                 "three windows, status and map packets on every channel");
  endtask

  // ----------------------------------------------------------------
  // Run 2: commit timing against the tracker update
  // ----------------------------------------------------------------
  // The commit word of each packet is placed relative to the last bin of
  // its integration: -1 is the cycle before it, 1 to 10 the cycles after
  // it, GAP_OFFSET inside an idle gap after the dump.
  int commit_offset [N];

  task automatic add_commit_word(int c);
    add_config(c, ADDR_GAIN, 24'(random_range(0, 256)), 1'b1);
  endtask

  // First period, with the commit word left over from the packet of the
  // integration before placed at its offset.
  task automatic add_first_period(int c, int gap_percent, int peak);
    int offset;
    int index;
    offset           = commit_offset[c];
    commit_offset[c] = NO_OFFSET;
    if (offset == GAP_OFFSET) begin
      add_idle(c, 15);
      add_commit_word(c);
      add_idle(c, 15);
    end
    if (offset == -1 || offset == NO_OFFSET || offset == GAP_OFFSET) begin
      add_dump(c, 1, peak, 250, 20, gap_percent);
      return;
    end
    index = 0;
    for (int cycle = 1; cycle < offset; cycle++) begin
      if (gap_percent != 0 && random_range(0, 1) == 1) begin
        add_idle(c, 1);
      end else begin
        add_bins(c, 1, index, index, peak, 250, 20, 0);
        index++;
      end
    end
    add_commit_word(c);
    add_bins(c, 1, index, 511, peak, 250, 20, gap_percent);
  endtask

  task automatic add_commit_integration(int c, int offset, int gap_percent, int peak, bit case_one);
    logic [23:0] prediction;
    prediction = 24'(random_word());
    add_first_period(c, gap_percent, peak);
    add_dump(c, 38, peak, 250, 20, gap_percent);
    add_bins(c, 1, 0, 199, peak, 250, 20, gap_percent);
    if (case_one) begin
      // packet A commits and is pending, packet B is still open at the last bin
      add_config(c, ADDR_START, 24'h0);
      add_config(c, ADDR_PRED_DELAY, prediction);
      add_config(c, ADDR_GAIN, 24'(random_range(0, 256)), 1'b1);
      add_bins(c, 1, 200, 300, peak, 250, 20, gap_percent);
      add_config(c, ADDR_START, 24'h0);
      add_config(c, ADDR_PRED_DELAY, prediction ^ 24'h5A5A5A);
      add_config(c, ADDR_DOPPLER_RATE, 24'(random_range(-500, 500)));
      add_bins(c, 1, 301, 511, peak, 250, 20, gap_percent);
      commit_offset[c] = 1 + c;
    end else begin
      add_config(c, ADDR_START, 24'h0);
      add_config(c, ADDR_PRED_DELAY, prediction);
      add_config(c, ADDR_DELAY_RATE, 24'(random_range(-900, 900)));
      add_bins(c, 1, 200, 509, peak, 250, 20, gap_percent);
      add_bins(c, 1, 510, 510, peak, 250, 20, 0);
      if (offset == -1)
        add_commit_word(c);
      add_bins(c, 1, 511, 511, peak, 250, 20, 0);
      commit_offset[c] = offset;
    end
  endtask

  // Packet A (prediction and rate) is pending at the last bin. Packet B
  // starts before it and commits only a gain after it, so B must not
  // apply A's prediction again at the next update.
  task automatic add_marks_integration(int c, int peak);
    add_first_period(c, 0, peak);
    add_dump(c, 38, peak, 250, 20, 0);
    add_bins(c, 1, 0, 199, peak, 250, 20, 0);
    add_config(c, ADDR_START, 24'h0);
    add_config(c, ADDR_PRED_DELAY, 24'(random_word()));
    add_config(c, ADDR_DELAY_RATE, 24'(random_range(100, 900)), 1'b1);
    add_bins(c, 1, 200, 300, peak, 250, 20, 0);
    add_config(c, ADDR_START, 24'h0);
    add_config(c, ADDR_GAIN, 24'(random_range(0, 256)));
    add_bins(c, 1, 301, 511, peak, 250, 20, 0);
    commit_offset[c] = 1 + c;
  endtask

  task automatic run_commit();
    int offsets [12];
    ready_mode = READY_HIGH;
    offsets = '{-1, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, GAP_OFFSET};
    for (int k = 0; k < 7; k++) begin
      for (int c = 0; c < N; c++) begin
        int peak;
        int slot;
        peak = random_range(40, 470);
        slot = (k < 3) ? k * N + c : (k - 3) * N + c + 5;
        if (k < 6)
          add_commit_integration(c, offsets[slot % 12], (k >= 3) ? 25 : 0, peak, 1'b0);
        else
          add_commit_integration(c, 0, 0, peak, 1'b1);
      end
    end
    for (int c = 0; c < N; c++)
      add_marks_integration(c, random_range(40, 470));
    for (int c = 0; c < N; c++) begin
      add_first_period(c, 0, 100);
      add_dump(c, 39, 100, 250, 20);
    end
    wait_lanes();
    drain();
    expect_event(activations_seen >= 5 * N, "pending sets activated at updates");
  endtask

  // ----------------------------------------------------------------
  // Run 3: packet rules
  // ----------------------------------------------------------------
  task automatic add_good_packet(int c);
    add_config(c, ADDR_START, 24'h0);
    add_config(c, ADDR_GAIN, 24'(random_range(0, 256)));
    add_config(c, ADDR_PRED_DOPPLER, 24'(random_word()));
    add_config(c, ADDR_DELAY_RATE, 24'(random_range(-2000, 2000)), 1'b1);
  endtask

  task automatic add_bad_packet(int c, logic [5:0] address, logic [23:0] value);
    add_config(c, ADDR_START, 24'h0);
    add_config(c, ADDR_THRESHOLD, 24'd100);
    add_config(c, address, value);
    add_config(c, ADDR_GAIN, 24'd7, 1'b1);
  endtask

  task automatic run_packets();
    logic [5:0]  bad_address [12];
    logic [23:0] bad_value [12];
    ready_mode    = READY_RANDOM;
    ready_percent = 70;
    // Bad words in four kinds (address, gain, threshold, length) of three
    // values each. Every lane meets each kind once, in its own variant.
    bad_address = '{6'h08, ADDR_GAIN, ADDR_THRESHOLD, ADDR_INT_LENGTH,
                    6'h3F, ADDR_GAIN, ADDR_THRESHOLD, ADDR_INT_LENGTH,
                    6'h20, ADDR_GAIN, ADDR_THRESHOLD, ADDR_INT_LENGTH};
    bad_value   = '{24'h0,     24'd257,    24'd15,     24'd39,
                    24'h123456, 24'h800040, 24'd4096,  24'd1001,
                    24'h0,     24'hFFFFFF, 24'h001030, 24'h000428};
    for (int k = 0; k < 5; k++) begin
      for (int c = 0; c < N; c++) begin
        int peak;
        int slot;
        peak = random_range(0, 511);
        slot = 4 * (c % 3) + (k + c) % 4;
        add_dump(c, 10, peak);
        case (k)
          0, 1, 2, 3: begin
            add_good_packet(c);
            add_dump(c, 10, peak);
            add_bad_packet(c, bad_address[slot], bad_value[slot]);
            add_dump(c, 20, peak);
          end
          default: begin
            case (c)
              0: begin
                // start word inside an open packet
                add_good_packet(c);
                add_config(c, ADDR_START, 24'h0);
                add_config(c, ADDR_GAIN, 24'd3);
                add_config(c, ADDR_START, 24'h0, 1'b0);
                add_config(c, ADDR_DOPPLER_RATE, 24'(random_range(-900, 900)), 1'b1);
              end
              1: begin
                // words with no start word, one of them a commit
                add_config(c, ADDR_GAIN, 24'd9);
                add_config(c, ADDR_THRESHOLD, 24'd200, 1'b1);
                add_config(c, ADDR_DELAY_RATE, 24'd5);
              end
              2: begin
                // a bad commit word, then a good packet
                add_config(c, ADDR_START, 24'h0);
                add_config(c, 6'h09, 24'h0, 1'b1);
                add_good_packet(c);
              end
              3: begin
                // a start word that commits by itself
                add_good_packet(c);
                add_config(c, ADDR_START, 24'h0, 1'b1);
              end
              4: begin
                // bad word, then a good packet replacing nothing
                add_bad_packet(c, ADDR_THRESHOLD, 24'd4096);
                add_good_packet(c);
              end
              default: begin
                add_good_packet(c);
                add_config(c, ADDR_GAIN, 24'd1);
              end
            endcase
            add_dump(c, 30, peak);
          end
        endcase
      end
    end
    // a core reset cuts open packets on every lane
    for (int c = 0; c < N; c++) begin
      add_dump(c, 3, 100);
      add_config(c, ADDR_START, 24'h0);
      add_config(c, ADDR_GAIN, 24'd11);
      add_dump(c, 30, 100);
    end
    while (lane_queue[0].size() > 1)
      @(negedge clk_core);
    core_cycles(300);
    core_reset_pulse(3.0 * core_period, core_phase());
    clear_lanes();
    for (int c = 0; c < N; c++) begin
      add_config(c, ADDR_THRESHOLD, 24'd300);
      add_config(c, ADDR_INT_LENGTH, 24'd50, 1'b1);
      add_bins(c, 1, 300, 511, 0, 0, 20);
      add_dump(c, 40, random_range(0, 511));
    end
    wait_lanes();
    drain();
    expect_event(rejections_seen >= 4 * N + 3, "rejected packets reported");
  endtask

  // ----------------------------------------------------------------
  // Run 4: core reset alone
  // ----------------------------------------------------------------
  // The lane words are laid out so that index 0 of channel c is sampled
  // at the (c + 1)th rising edge after the release, which puts the first
  // taken word (the third edge) on both sides of index 0.
  task automatic core_reset_with_bins(int reset_cycles, bit minimum);
    @(negedge clk_core);
    #(1.0);
    clear_lanes();
    for (int c = 0; c < N; c++) begin
      add_bins(c, 1, 512 - (reset_cycles + c - 1), 511, 600, 0, 20);
      add_dump(c, 40, random_range(0, 511), 300, 24);
    end
    if (!minimum) begin
      add_config(N - 1, ADDR_START, 24'h0);
      add_config(N - 1, ADDR_GAIN, 24'd200, 1'b1);
    end
    rst_core_n = 1'b0;
    assert_core_reset();
    repeat (reset_cycles) @(posedge clk_core);
    #(core_period / 2.0);
    rst_core_n = 1'b1;
    if (rst_dl_n)
      end_flush();
  endtask

  task automatic run_core_reset();
    ready_mode    = READY_RANDOM;
    ready_percent = 60;
    for (int c = 0; c < N; c++) begin
      add_dump(c, 40, random_range(0, 511));
      add_dump(c, 30, random_range(0, 511));
    end
    wait_map_words(4);
    core_reset_with_bins(3, 1'b0);
    wait_lanes();
    for (int c = 0; c < N; c++)
      add_dump(c, 40, random_range(0, 511));
    wait_lanes();
    drain();
    expect_event(cuts_seen >= 1, "a packet cut by the core reset");
    expect_event(status_seen >= 3 * N - 2, "status packets after the core reset");

    // more bins before index 0 than the discard count holds
    core_reset_pulse(3.0 * core_period, core_phase());
    for (int c = 0; c < N; c++) begin
      add_bins(c, 129, 1, 511, 600, 0, 20);
      add_dump(c, 40, random_range(0, 511));
    end
    wait_lanes();
    drain();
  endtask

  // ----------------------------------------------------------------
  // Run 5: downlink reset alone
  // ----------------------------------------------------------------
  task automatic wait_map_words(int words);
    int start_count;
    start_count = map_header_count;
    wait (map_header_count > start_count && rx_type == 1 && rx_words_in_packet >= words);
  endtask

  task automatic run_dl_reset();
    ready_mode = READY_HIGH;
    for (int c = 0; c < N; c++)
      for (int k = 0; k < 3; k++)
        add_dump(c, 40, random_range(0, 511));
    // map packet cut mid-way, asserted just before a core edge
    wait_map_words(10);
    @(posedge clk_core);
    #(core_period - 0.2);
    dl_reset_pulse(real'(random_range(2, 6)) * dl_period + 0.37);
    // status packet cut, random phase
    begin
      int start_count;
      start_count = status_header_count;
      wait (status_header_count > start_count + 1);
    end
    #(real'(random_range(0, 19)) + 0.5);
    dl_reset_pulse(2.0 * dl_period + real'(random_range(0, 19)));
    // reset with the stream idle
    while (!stream_drained())
      @(negedge clk_core);
    core_cycles(400);
    dl_reset_pulse(3.0 * dl_period);
    wait_lanes();
    drain();
    expect_event(cuts_seen >= 2, "packets cut by the downlink reset");
  endtask

  // ----------------------------------------------------------------
  // Run 6: minimum-length resets
  // ----------------------------------------------------------------
  task automatic run_min_reset();
    ready_mode = READY_HIGH;
    for (int c = 0; c < N; c++)
      for (int k = 0; k < 2; k++)
        add_dump(c, 40, random_range(0, 511));
    // downlink reset swept over the core cycles of a word crossing
    for (int sweep = 0; sweep < 8; sweep++) begin
      wait_map_words(2);
      @(posedge clk_core);
      repeat (sweep) @(posedge clk_core);
      #(core_phase());
      dl_reset_pulse(2.0 * dl_period);
    end
    // both resets together
    wait_map_words(5);
    both_reset_pulse(core_phase());
    clear_lanes();
    for (int c = 0; c < N; c++)
      add_dump(c, 41, random_range(0, 511));
    wait_map_words(7);
    core_reset_before_dl_edge();
    clear_lanes();
    for (int c = 0; c < N; c++)
      add_dump(c, 41, random_range(0, 511));
    wait_lanes();
    drain();
    expect_event(cuts_seen >= 8, "packets cut by minimum-length resets");
  endtask

  // ----------------------------------------------------------------
  // Run 11: core reset swept over a word crossing
  // ----------------------------------------------------------------
  task automatic run_core_sweep();
    ready_mode = READY_HIGH;
    for (int sweep = 0; sweep < 6; sweep++) begin
      for (int c = 0; c < N; c++)
        add_dump(c, 41, random_range(0, 511));
      wait_map_words(3);
      @(posedge clk_core);
      repeat (sweep) @(posedge clk_core);
      core_reset_pulse(2.0 * core_period, core_phase());
      clear_lanes();
    end
    for (int c = 0; c < N; c++)
      add_dump(c, 41, random_range(0, 511));
    wait_lanes();
    drain();
    expect_event(cuts_seen >= 6, "packets cut by the swept core resets");
  endtask

  // ----------------------------------------------------------------
  // Run 7: overrun of the stream
  // ----------------------------------------------------------------
  task automatic run_overrun();
    ready_mode = READY_LOW;
    for (int c = 0; c < N; c++) begin
      // With dl_ready low the stream takes ten words, the first status
      // packets of five channels, so from the sixth channel on the first
      // record is merged twice. A dropped word gives that record a count
      // of its own, and the merged word then shows whether it was kept.
      add_config(c, ADDR_GAIN, 24'd1);
      add_dump(c, 40, random_range(0, 511));
      for (int k = 0; k < 2; k++) begin
        // three and six dropped words, so that merged counts carry
        for (int w = 0; w < 3 + 3 * k; w++)
          add_config(c, ADDR_GAIN, 24'd1);
        add_dump(c, 20, 300);
        add_bins(c, 1, 0, 99, 300, 300, 24);
        add_bins(c, 1, 101, 101, 300, 300, 24);
        add_bins(c, 1, 100, 100, 300, 300, 24);
        add_bins(c, 1, 102, 511, 300, 300, 24);
        if (k == 0) begin
          add_dump(c, 19, random_range(0, 511));
        end else begin
          // A last period of 479 bins is never detected, while the waiting
          // map of the first integration was.
          int peak;
          peak = random_range(0, 511);
          add_dump(c, 18, peak);
          add_bins(c, 1, 0, 199, peak, 300, 24);
          add_bins(c, 1, 233, 511, peak, 300, 24);
        end
      end
    end
    wait_lanes();
    core_cycles(200);
    ready_mode = READY_HIGH;
    for (int c = 0; c < N; c++)
      add_dump(c, 40, random_range(0, 511));
    wait_lanes();
    drain();
    expect_event(drops_seen >= 1, "a refused swap reported");
    expect_event(merges_seen >= 1, "an overwritten status record reported");
    expect_event(windows_seen == 4 * N, "a window update for every integration");

    for (int trial = 0; trial < TAKE_RACE_GAPS * N; trial++) begin
      int lane;
      lane = trial % N;
      add_take_race((lane + 1) % N, lane, TAKE_RACE_FIRST_GAP + trial / N);
      wait_lanes();
      drain();
    end
    expect_event(windows_seen == 4 * N + 4 * TAKE_RACE_GAPS * N, "a window update for every short integration");
  endtask

  // One coherent period, then 39 periods of bin 511 alone, which makes an
  // integration of 551 cycles with a map that the model knows
  task automatic add_short_integration(int c);
    add_dump(c, 1, 511, 300, 24);
    add_bins(c, 39, 511, 511, 511, 300, 24);
  endtask

  // The record of integration k on lane b waits behind the map of lane a.
  // Integration k + 1 is 40 periods of bin 511 alone and ends after a swept
  // gap, close to the cycle in which the packer takes that record. The
  // record must report the swap of k and not the refusal that ends k + 1.
  task automatic add_take_race(int a, int b, int gap);
    add_short_integration(a);
    add_idle(b, 20);
    add_short_integration(b);
    add_idle(b, gap);
    add_bins(b, 40, 511, 511, 511, 300, 24);
    add_short_integration(b);
  endtask

  // ----------------------------------------------------------------
  // Run 8: map edges and detection
  // ----------------------------------------------------------------
  task automatic run_edges();
    int rows [18];
    ready_mode = READY_HIGH;
    rows = '{0, 1, 2, 3, 4, 5, 6, 7, 56, 57, 58, 59, 60, 61, 62, 63, 8, 55};
    for (int k = 0; k < 3; k++) begin
      for (int c = 0; c < N; c++) begin
        int row;
        int column;
        row    = rows[(k * N + c) % 18];
        column = ((k + c) % 2 == 0) ? 0 : 7;
        add_dump(c, 20, 8 * row + column, 100, 4, 0, PATTERN_FIXED);
        if (k == 2) begin
          add_config(c, ADDR_START, 24'h0);
          case (c)
            0: add_config(c, ADDR_THRESHOLD, 24'd49, 1'b1);
            1: add_config(c, ADDR_THRESHOLD, 24'd48, 1'b1);
            2: add_config(c, ADDR_GAIN, 24'd256, 1'b1);
            3: add_config(c, ADDR_GAIN, 24'd0, 1'b1);
            4: add_config(c, ADDR_GAIN, 24'd256, 1'b1);
            default: begin
              add_config(c, ADDR_THRESHOLD, 24'd4095);
              add_config(c, ADDR_GAIN, 24'd256, 1'b1);
            end
          endcase
        end
        add_dump(c, 20, 8 * row + column, 100, 4, 0, PATTERN_FIXED);
      end
    end
    for (int c = 0; c < N; c++) begin
      add_config(c, ADDR_START, 24'h0);
      add_config(c, ADDR_THRESHOLD, 24'd49, 1'b1);
      case (c)
        0, 1: add_dump(c, 40, 8 * 20 + 2, 7, 4, 0, PATTERN_FIXED);
        2:    add_dump(c, 40, 8 * 32 + 4, 200, 4, 0, PATTERN_FIXED);
        3:    add_dump(c, 40, 8 * 40 + 1, 200, 4, 0, PATTERN_FIXED);
        4:    add_dump(c, 40, 8 * 20 + 6, 200, 4, 0, PATTERN_FIXED);
        default: add_dump(c, 40, 8 * 9 + 3, 255, 4, 0, PATTERN_FIXED);
      endcase
      // peak exactly at the odd threshold 49 on every channel, not detected
      add_dump(c, 40, 8 * 20 + 2, 7, 4, 0, PATTERN_FIXED);
    end
    wait_lanes();
    drain();
    expect_event(detections_seen >= 3 * N + 3, "detections at the map edges and the reference bin");
  endtask

  // ----------------------------------------------------------------
  // Run 9: long integration and noise rules
  // ----------------------------------------------------------------
  task automatic add_last_period(int c, int variant, int peak);
    case (variant)
      0: begin
        // 480 bins, the least that is detected
        add_bins(c, 1, 0, 199, peak, 300, 20);
        add_bins(c, 1, 232, 511, peak, 300, 20);
      end
      1: begin
        // 479 bins, never detected
        add_bins(c, 1, 0, 199, peak, 300, 20);
        add_bins(c, 1, 233, 511, peak, 300, 20);
      end
      2: begin
        // noise rows after position 448, so the noise sum is zero
        add_bins(c, 1, 32, 479, peak, 30, 20);
        add_bins(c, 1, 0, 31, peak, 30, 20);
        add_bins(c, 1, 480, 511, peak, 30, 20);
      end
      3: begin
        // half of the noise rows after position 448
        add_bins(c, 1, 16, 463, peak, 40, 20);
        add_bins(c, 1, 0, 15, peak, 40, 20);
        add_bins(c, 1, 464, 511, peak, 40, 20);
      end
      5: begin
        // noise rows only after position 448, peak close to the noise
        add_bins(c, 1, 32, 479, peak, 40, 20);
        add_bins(c, 1, 0, 31, peak, 40, 20);
        add_bins(c, 1, 480, 511, peak, 40, 20);
      end
      default: begin
        // noise indexes repeated inside the first 448 positions
        add_bins(c, 1, 0, 31, peak, 60, 20);
        add_bins(c, 1, 0, 31, peak, 60, 20);
        add_bins(c, 1, 32, 511, peak, 60, 20);
      end
    endcase
  endtask

  task automatic run_long();
    ready_mode    = READY_RANDOM;
    ready_percent = 90;
    add_config(0, ADDR_START, 24'h0);
    add_config(0, ADDR_INT_LENGTH, 24'd1000);
    add_config(0, ADDR_DELAY_RATE, 24'd77, 1'b1);
    add_dump(0, 40, random_range(0, 511));
    add_dump(0, 1000, random_range(0, 511), 511, 60);
    for (int c = 1; c < N; c++) begin
      for (int k = 0; k < 2; k++) begin
        int peak;
        peak = random_range(64, 511);
        if (k == 1) begin
          add_config(c, ADDR_START, 24'h0);
          add_config(c, ADDR_THRESHOLD, 24'd4095, 1'b1);
        end
        add_dump(c, 39, peak, 300, 20);
        add_last_period(c, (c - 1 + k) % 5, peak);
      end
    end
    // Noise rows that arrive after position 448 are left out of the noise
    // sum, so the peak is detected even under the largest threshold.
    for (int c = 1; c < N; c++) begin
      int peak;
      peak = random_range(64, 511);
      add_dump(c, 39, peak, 40, 20);
      add_last_period(c, 5, peak);
    end
    wait_lanes();
    drain(40000);
    expect_event(windows_seen == 2 + 3 * (N - 1), "the long integration and the noise cases");
  endtask

  // ----------------------------------------------------------------
  // Run 10: order, repeats and gaps
  // ----------------------------------------------------------------
  task automatic add_repeats(int c, int index, int peak, int amplitude);
    add_bins(c, 1, 0, index, peak, amplitude, 20);
    add_bins(c, 1, index, index, peak, amplitude, 20);
    add_bins(c, 1, index + 1, index + 1, peak, amplitude, 20);
    add_bins(c, 1, index, index, peak, amplitude, 20);
    add_bins(c, 1, index + 2, index + 3, peak, amplitude, 20);
    add_bins(c, 1, index, index, peak, amplitude, 20);
    add_bins(c, 1, index + 4, 511, peak, amplitude, 20);
  endtask

  task automatic add_close_repeats(int c, int index, int peak, int amplitude);
    add_bins(c, 1, 0, index, peak, amplitude, 20);
    add_bins(c, 1, index, index, peak, amplitude, 20);
    add_bins(c, 1, index, index, peak, amplitude, 20);
    add_bins(c, 1, index + 1, index + 1, peak, amplitude, 20);
    add_bins(c, 1, index, index, peak, amplitude, 20);
    add_bins(c, 1, index + 2, index + 3, peak, amplitude, 20);
    add_bins(c, 1, index, index, peak, amplitude, 20);
    add_bins(c, 1, index + 4, 511, peak, amplitude, 20);
  endtask

  // Even indexes, then odd ones, which puts 511 bins out of order
  task automatic add_interleaved_period(int c, int peak, int amplitude);
    for (int start = 0; start < 2; start++)
      for (int index = start; index < NUM_BINS; index += 2)
        add_bins(c, 1, index, index, peak, amplitude, 20);
  endtask

  task automatic run_order();
    ready_mode    = READY_RANDOM;
    ready_percent = 50;
    for (int k = 0; k < 2; k++) begin
      int peak;
      peak = 8 * 12 + 3;
      // swapped neighbours in the first and last periods
      add_bins(0, 1, 0, 99, peak, 200, 20);
      add_bins(0, 1, 101, 101, peak, 200, 20);
      add_bins(0, 1, 100, 100, peak, 200, 20);
      add_bins(0, 1, 102, 511, peak, 200, 20);
      add_dump(0, 38, peak, 200, 20);
      add_bins(0, 1, 0, 99, peak, 200, 20);
      add_bins(0, 1, 101, 101, peak, 200, 20);
      add_bins(0, 1, 100, 100, peak, 200, 20);
      add_bins(0, 1, 102, 511, peak, 200, 20);
      // repeats within three cycles, in the first and a later period
      add_repeats(1, 100, peak, 200);
      add_dump(1, 20, peak, 200, 20);
      add_repeats(1, peak, peak, 200);
      add_dump(1, 18, peak, 200, 20);
      // gaps, with the peak itself repeated in the first and last periods
      add_repeats(2, peak, peak, 150);
      add_dump(2, 38, peak, 150, 20, 30);
      add_repeats(2, peak - 1, peak, 150);
      // a copy far behind its first in the first period overwrites it, then a
      // later period that starts without index 0, and one reversed row
      add_bins(3, 1, 0, 200, peak, 200, 20);
      add_bins(3, 1, 150, 150, peak, 200, 20);
      add_bins(3, 1, 196, 196, peak, 200, 20);
      add_bins(3, 1, 201, 511, peak, 200, 20);
      add_dump(3, 4, peak, 200, 20);
      add_bins(3, 1, 1, 511, peak, 200, 20);
      add_dump(3, 20, peak, 200, 20);
      add_bins(3, 1, 0, 103, peak, 200, 20);
      for (int i = 111; i >= 104; i--)
        add_bins(3, 1, i, i, peak, 200, 20);
      add_bins(3, 1, 112, 511, peak, 200, 20);
      add_dump(3, 13, peak, 200, 20);
      // long idle gaps between periods
      for (int p = 0; p < 40; p++) begin
        add_dump(4, 1, peak, 200, 20, (p % 4 == 0) ? 50 : 0);
        if (p % 10 == 3)
          add_idle(4, 300);
      end
    end
    // Every channel repeats the peak index three times in a row, then behind
    // one and behind two other bins, in the first and the last period. A
    // period between them has more out-of-order bins than the count holds.
    for (int c = 0; c < N; c++) begin
      int peak;
      peak = 8 * 12 + 3;
      add_close_repeats(c, peak, peak, 200);
      add_dump(c, 18, peak, 200, 20);
      add_interleaved_period(c, peak, 200);
      add_dump(c, 19, peak, 200, 20);
      add_close_repeats(c, peak, peak, 200);
    end
    // Index 0 at full power 8,200 times in one first period, which reaches
    // saturation through the bypass, then the rest of the period
    for (int r = 0; r < 8200; r++)
      add_word(0, bin_word(0, -512, -512));
    add_bins(0, 1, 1, 511, 8 * 12 + 3, 200, 20);
    add_dump(0, 39, 8 * 12 + 3, 200, 20);
    wait_lanes();
    drain();
  endtask

  // ----------------------------------------------------------------
  // Run 12: mixed traffic with random resets
  // ----------------------------------------------------------------
  task automatic add_random_packet(int c);
    int words;
    add_config(c, ADDR_START, 24'h0);
    words = random_range(1, 5);
    for (int w = 0; w < words; w++) begin
      logic [5:0]  address;
      logic [23:0] value;
      address = 6'(random_range(1, 7));
      case (address)
        ADDR_GAIN:       value = 24'(random_range(0, 270));
        ADDR_THRESHOLD:  value = 24'(random_range(10, 300));
        ADDR_INT_LENGTH: value = 24'(random_range(38, 60));
        default:         value = 24'(random_word());
      endcase
      if (random_range(0, 19) == 0)
        address = 6'(random_range(8, 63));
      add_config(c, address, value, w == words - 1);
    end
  endtask

  task automatic run_mixed();
    ready_mode = READY_RANDOM;
    for (int round = 0; round < 4; round++) begin
      ready_percent = random_range(30, 100);
      for (int c = 0; c < N; c++) begin
        int peak;
        peak = random_range(0, 511);
        add_dump(c, random_range(5, 25), peak, random_range(30, 511), random_range(4, 80), random_range(0, 20));
        add_random_packet(c);
        if (random_range(0, 3) == 0)
          add_config(c, ADDR_GAIN, 24'd5);
        add_bins(c, 1, 0, 299, peak, 300, 30);
        add_bins(c, 1, 301, 301, peak, 300, 30);
        add_bins(c, 1, 300, 300, peak, 300, 30);
        add_bins(c, 1, 302, 511, peak, 300, 30);
        add_dump(c, random_range(15, 35), peak, random_range(30, 511), random_range(4, 80), random_range(0, 20));
      end
      wait_map_words(random_range(1, 30));
      #(real'(random_range(0, 19999)) / 1000.0);
      dl_reset_pulse(real'(random_range(2, 5)) * dl_period + real'(random_range(0, 19)));
      wait_lanes();
    end
    drain(40000);
    expect_event(cuts_seen >= 1 && rejections_seen >= 1, "cut and rejected packets in mixed traffic");
  endtask

  // ----------------------------------------------------------------
  // Four-state run
  // ----------------------------------------------------------------
  task automatic run_xcheck();
    xcheck_on  = 1'b1;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    for (int c = 0; c < N; c++)
      add_dump(c, 40, random_range(0, 511));
    wait_lanes();
    drain();
  endtask

  // ----------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------
  initial begin
    real period_argument;
    error_count         = 0;
    first_error         = "";
    core_period         = 0.0;
    dl_period           = 0.0;
    seed                = 1;
    test_name           = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    period_argument = 8.695;
    if ($value$plusargs("period_ns=%f", period_argument) && period_argument > 0.0)
      ;
    random_state        = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed) * 64'h0000_0100_0000_01B3;
    lane_random_state   = random_state ^ 64'h5851_F42D_4C95_7F2D;
    ready_random_state  = random_state ^ 64'h1405_7B7E_F767_814F;
    for (int k = 0; k < 8; k++) begin
      void'(random_word());
      void'(next_random(lane_random_state));
      void'(next_random(ready_random_state));
    end
    dl_phase            = real'(random_word() % 20000) / 1000.0 + 0.0005;
    core_checking       = 1'b0;
    dl_checking         = 1'b0;
    core_cycle          = 0;
    core_edges_released = 0;
    dl_edges_released   = 0;
    core_accept         = 1'b0;
    flush_count         = 0;
    flush_report_due    = POWER_ON_FLUSH_REPORTED;
    flush_cut_required  = 1'b0;
    flush_cut_forbidden = 1'b1;
    flush_by_dl_only    = 1'b0;
    release_pending     = 1'b1;
    flush_window_end    = 0;
    old_epoch_active    = 1'b0;
    core_edge_time      = 0;
    losses_since_flush  = 0;
    rx_open             = 1'b0;
    rx_valid            = 1'b0;
    rx_type             = 0;
    rx_words_in_packet  = 0;
    previous_channel    = -1;
    words_since_flush   = 0;
    map_header_count    = 0;
    status_header_count = 0;
    offer_held          = 1'b0;
    offer_value         = '0;
    windows_seen        = 0;
    status_seen         = 0;
    maps_seen           = 0;
    drops_seen          = 0;
    merges_seen         = 0;
    cuts_seen           = 0;
    activations_seen    = 0;
    detections_seen     = 0;
    rejections_seen     = 0;
    bins_lost           = 0;
    latency_max         = 0;
    first_bin_cycle     = 0;
    last_bin_cycle      = 0;
    bins_total          = 0;
    measure_bins        = 1'b0;
    xcheck_on           = 1'b0;
    ready_mode          = READY_HIGH;
    ready_percent       = 100;
    watchdog_ns         = 0;
    for (int k = 0; k < 16; k++)
      word_time[k] = 0;
    for (int c = 0; c < N; c++) begin
      lane_model[c]          = new(c);
      cover_now[c]           = new();
      cover_old[c]           = new();
      lane_busy[c]           = 1'b0;
      lane_valid[c]          = 1'b0;
      lane_word[c]           = '0;
      lane_period[c]         = 0;
      lane_index[c]          = 0;
      lane_wait[c]           = 0;
      lane_segment[c]        = '0;
      lane_queue[c]          = new();
      window_queue[c]        = new();
      window_delay_seen[c]   = '0;
      window_doppler_seen[c] = '0;
      commit_offset[c]       = NO_OFFSET;
    end
    rst_core_n = 1'b0;
    rst_dl_n   = 1'b0;
    dl_ready   = 1'b0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    dl_period   = 20.0;
    core_period = period_argument;

    case (test_name)
      "long":  watchdog_ns = 6000us;
      default: watchdog_ns = 2500us;
    endcase

    start_up();
    case (test_name)
      "workload":   run_workload();
      "commit":     run_commit();
      "packets":    run_packets();
      "core_reset": run_core_reset();
      "dl_reset":   run_dl_reset();
      "min_reset":  run_min_reset();
      "core_sweep": run_core_sweep();
      "overrun":    run_overrun();
      "edges":      run_edges();
      "long":       run_long();
      "order":      run_order();
      "mixed":      run_mixed();
      "xcheck":     run_xcheck();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
