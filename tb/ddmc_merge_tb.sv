// ----------------------------------------------------------------
// ddmc_merge_tb.sv  Directed test of merged status records
// ----------------------------------------------------------------

`ifndef DDMC_NUM_CHANNELS
`define DDMC_NUM_CHANNELS 5
`endif

module ddmc_merge_tb;
  timeunit 1ns;
  timeprecision 100fs;

  localparam int N            = `DDMC_NUM_CHANNELS;
  localparam int PERIODS      = 40;
  localparam int MAP_WORDS    = 34;
  localparam int STATUS_WORDS = 2;
  localparam int PACKETS      = 8;
  localparam int TYPE_MAP     = 1;
  localparam int TYPE_STATUS  = 2;

  localparam logic [15:0] MAP_SUM = 16'd1000;

  localparam logic [5:0] ADDR_START      = 6'h00;
  localparam logic [5:0] ADDR_DELAY_RATE = 6'h03;
  localparam logic [5:0] ADDR_GAIN       = 6'h05;
  localparam logic [5:0] ADDR_BAD        = 6'h08;

  // status word bits 31 to 24
  localparam logic [7:0] MAP_DROPPED = 8'h80;
  localparam logic [7:0] REJECTED    = 8'h40;
  localparam logic [7:0] CANCELLED   = 8'h20;
  localparam logic [7:0] ACTIVATED   = 8'h10;
  localparam logic [7:0] FLUSHED     = 8'h04;
  localparam logic [7:0] MERGED      = 8'h01;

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
  // Run settings and errors
  // ----------------------------------------------------------------
  real     core_period;
  real     dl_period;
  realtime watchdog_ns;
  int      error_count;
  string   first_error;

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 40)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------
  // Core edges fall on whole picoseconds and downlink edges half a
  // picosecond off them, so that no two edges meet.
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
    #(3.0005);
    forever begin
      #(dl_period / 2.0);
      clk_dl = ~clk_dl;
    end
  end

  // ----------------------------------------------------------------
  // Lane driver
  // ----------------------------------------------------------------
  int          channel;
  logic        lane_valid;
  logic [31:0] lane_word;
  logic [31:0] packet_words [$];

  assign cor_valid = N'(lane_valid) << channel;
  assign cor_data  = (32 * N)'(lane_word) << (32 * channel);

  function automatic logic [31:0] config_word(logic [5:0] address, logic [23:0] value, bit commit);
    return {1'b1, commit, address, value};
  endfunction

  // I = 3 and Q = 4 in every bin, power 25
  function automatic logic [31:0] bin_word(int index);
    return {1'b0, 2'b00, index[8:0], 10'd3, 10'd4};
  endfunction

  task automatic send_word(logic [31:0] word);
    @(negedge clk_core);
    lane_valid = 1'b1;
    lane_word  = word;
  endtask

  task automatic lane_idle(int cycles);
    @(negedge clk_core);
    lane_valid = 1'b0;
    lane_word  = '0;
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic add_dropped_words(int count);
    repeat (count)
      packet_words.push_back(config_word(ADDR_GAIN, 24'd33, 1'b0));
  endtask

  task automatic add_good_packet(logic [23:0] gain);
    packet_words.push_back(config_word(ADDR_START, 24'h0, 1'b0));
    packet_words.push_back(config_word(ADDR_DELAY_RATE, 24'd5, 1'b0));
    packet_words.push_back(config_word(ADDR_GAIN, gain, 1'b1));
  endtask

  task automatic add_bad_packet(logic [5:0] address, logic [23:0] value);
    packet_words.push_back(config_word(ADDR_START, 24'h0, 1'b0));
    packet_words.push_back(config_word(address, value, 1'b0));
    packet_words.push_back(config_word(ADDR_GAIN, 24'd20, 1'b1));
  endtask

  // One integration at the reset length of 40 periods. The queued packet
  // words go in the middle of period 10. Each swap exchanges bins 100 and
  // 101 in a period of its own, which puts three bins out of order.
  task automatic send_integration(int swaps);
    for (int period = 0; period < PERIODS; period++) begin
      for (int index = 0; index < 512; index++) begin
        int sent;
        sent = index;
        if (period >= 20 && period < 20 + swaps && (index == 100 || index == 101))
          sent = 201 - index;
        if (period == 10 && index == 256)
          while (packet_words.size() != 0)
            send_word(packet_words.pop_front());
        send_word(bin_word(sent));
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Expected packets
  // ----------------------------------------------------------------
  int          expected_type   [PACKETS];
  int          expected_number [PACKETS];
  logic [63:0] expected_status [PACKETS];

  function automatic logic [63:0] status_word(int discarded, int out_of_order, int dropped, logic [7:0] flags);
    return {discarded[15:0], out_of_order[7:0], dropped[7:0], flags, 24'h0};
  endfunction

  function automatic void expect_packet(int position, int packet_type, int number, logic [63:0] status = '0);
    expected_type[position]   = packet_type;
    expected_number[position] = number;
    expected_status[position] = status;
  endfunction

  // ----------------------------------------------------------------
  // Stream receiver
  // ----------------------------------------------------------------
  bit ready_level;
  bit checking;
  int packet_count;
  int packet_type;
  int packet_length;
  int word_position;
  bit packet_open;

  always @(negedge clk_dl)
    dl_ready = ready_level;

  always @(posedge clk_dl) begin
    if (checking) begin
      if ($isunknown(dl_valid))
        fail("dl_valid unknown");
      else if (dl_valid && dl_ready)
        receive_word(dl_data, dl_first, dl_last);
    end
  end

  function automatic void check_header(logic [63:0] word);
    int          position;
    logic [63:0] expected;
    position = packet_count - 1;
    if (position >= PACKETS) begin
      fail($sformatf("extra packet with header %016h", word));
      return;
    end
    if (packet_type != expected_type[position]) begin
      fail($sformatf("packet %0d has header %016h, expected type %0d", position, word, expected_type[position]));
      return;
    end
    // Equal sums put the peak at bin 0, undetected, so a map header has
    // exponent, first row and peak bin all zero.
    if (packet_type == TYPE_STATUS)
      expected = {4'h2, 3'(channel), 25'd0, 16'(expected_number[position]), 16'(STATUS_WORDS)};
    else
      expected = {4'h1, 3'(channel), 25'd0, 16'(expected_number[position]), 16'(MAP_WORDS)};
    if (word !== expected)
      fail($sformatf("packet %0d header %016h, expected %016h", position, word, expected));
  endfunction

  // Every sum, the peak's included, is 40 periods of power 25
  function automatic void check_map_word(logic [63:0] word);
    logic [63:0] expected;
    if (word_position == 1)
      expected = {16'h0, MAP_SUM, MAP_SUM, MAP_SUM};
    else if (word_position == MAP_WORDS - 1)
      expected = {MAP_SUM, MAP_SUM, 32'h0};
    else
      expected = {MAP_SUM, MAP_SUM, MAP_SUM, MAP_SUM};
    if (word !== expected)
      fail($sformatf("packet %0d: map word %0d is %016h, expected %016h", packet_count - 1, word_position, word,
                     expected));
  endfunction

  function automatic void check_status(logic [63:0] word);
    int position;
    position = packet_count - 1;
    if (position >= PACKETS || expected_type[position] != TYPE_STATUS)
      return;
    if (word !== expected_status[position])
      fail($sformatf("status word of integration %0d is %016h, expected %016h", expected_number[position], word,
                     expected_status[position]));
  endfunction

  function automatic void receive_word(logic [63:0] data, logic first, logic last);
    if ($isunknown({first, last})) begin
      fail("dl_first or dl_last unknown on a transferred word");
      return;
    end
    if (first) begin
      if (packet_open)
        fail($sformatf("packet %0d ended after %0d of %0d words", packet_count - 1, word_position + 1, packet_length));
      packet_count++;
      packet_open   = 1'b1;
      word_position = 0;
      packet_type   = int'(data[63:60]);
      case (packet_type)
        TYPE_MAP:    packet_length = MAP_WORDS;
        TYPE_STATUS: packet_length = STATUS_WORDS;
        default: begin
          fail($sformatf("packet header %016h of unknown type", data));
          packet_length = STATUS_WORDS;
        end
      endcase
      check_header(data);
    end else begin
      if (!packet_open) begin
        fail($sformatf("stream word %016h outside a packet", data));
        return;
      end
      word_position++;
      if (packet_type == TYPE_STATUS && word_position == 1)
        check_status(data);
      if (packet_type == TYPE_MAP && word_position < MAP_WORDS)
        check_map_word(data);
    end
    if (last != (word_position == packet_length - 1))
      fail($sformatf("packet %0d: dl_last %0b on word %0d of %0d", packet_count - 1, last, word_position,
                     packet_length));
    if (last || word_position == packet_length - 1)
      packet_open = 1'b0;
  endfunction

  // ----------------------------------------------------------------
  // Run control
  // ----------------------------------------------------------------
  task automatic start_up();
    repeat (12) @(negedge clk_core);
    #(core_period / 3.0);
    rst_dl_n = 1'b1;
    @(posedge clk_core);
    #(core_period / 2.0);
    rst_core_n = 1'b1;
    repeat (3) @(posedge clk_core);
    @(negedge clk_core);
    checking = 1'b1;
  endtask

  // Raise dl_ready until the packets up to the given count are complete
  task automatic drain(int count);
    int cycles;
    ready_level = 1'b1;
    cycles      = 0;
    while ((packet_count < count || packet_open) && cycles < 4000) begin
      @(posedge clk_dl);
      cycles++;
    end
    if (packet_count < count || packet_open)
      fail($sformatf("packet %0d missing, %0d of %0d received", packet_count, packet_count, count));
    repeat (50) @(posedge clk_dl);
  endtask

  task automatic finish_run();
    if (packet_count != PACKETS || packet_open)
      fail($sformatf("%0d packets received, %0d expected", packet_count, PACKETS));
    $display("run merge: channel %0d of %0d, %0d packets received", channel, N, packet_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  initial begin
    forever begin
      #(10us);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog at %0.1f ns", $realtime));
        finish_run();
      end
    end
  end

  // ----------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------
  // In each episode dl_ready stays low from before the first integration
  // ends, so its map fills the stream and holds the packer. The records of
  // the next two integrations then merge, and both of their swaps are
  // refused (bit 31). Every status bit is fixed by the stimulus. The bins
  // have equal power, so no peak is detected (bit 27), and the power-on
  // flush is the only flush, so the first status packet alone has bit 26
  // and none has bit 25.
  initial begin
    real period_argument;
    period_argument = 8.695;
    channel         = 0;
    void'($value$plusargs("period_ns=%f", period_argument));
    void'($value$plusargs("channel=%d", channel));
    core_period     = period_argument;
    dl_period       = 20.0;
    watchdog_ns     = 2000us;
    error_count     = 0;
    first_error     = "";
    rst_core_n      = 1'b0;
    rst_dl_n        = 1'b0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = '0;
    lane_valid      = 1'b0;
    lane_word       = '0;
    ready_level     = 1'b0;
    dl_ready        = 1'b0;
    checking        = 1'b0;
    packet_count    = 0;
    packet_type     = 0;
    packet_length   = 0;
    word_position   = 0;
    packet_open     = 1'b0;

    // packet order and status words
    expect_packet(0, TYPE_STATUS, 0, status_word(3, 0, 1, REJECTED | ACTIVATED | FLUSHED));
    expect_packet(1, TYPE_MAP,    0);
    expect_packet(2, TYPE_STATUS, 2, status_word(0, 9, 2, MAP_DROPPED | REJECTED | CANCELLED | MERGED));
    expect_packet(3, TYPE_STATUS, 3, status_word(0, 0, 0, REJECTED | CANCELLED));
    expect_packet(4, TYPE_MAP,    3);
    expect_packet(5, TYPE_STATUS, 5, status_word(0, 3, 3, MAP_DROPPED | REJECTED | CANCELLED | MERGED));
    expect_packet(6, TYPE_STATUS, 6, status_word(0, 3, 0, 8'h00));
    expect_packet(7, TYPE_MAP,    6);

    if (channel < 0 || channel >= N) begin
      fail($sformatf("no channel %0d in a design of %0d channels", channel, N));
      finish_run();
    end

    start_up();

    // episode A, older record cancelled
    // integration 0, three bins discarded, rejected, then activated
    for (int index = 509; index < 512; index++)
      send_word(bin_word(index));
    add_dropped_words(1);
    add_bad_packet(ADDR_GAIN, 24'd300);
    add_good_packet(24'd80);
    send_integration(0);

    // integration 1, cancelled
    add_dropped_words(2);
    add_good_packet(24'd70);
    add_bad_packet(ADDR_BAD, 24'd0);
    send_integration(2);

    // integration 2, no packet words
    send_integration(1);
    lane_idle(200);
    drain(3);

    // episode B, newer record cancelled
    // integration 3, cancelled, sent alone
    ready_level = 1'b0;
    add_good_packet(24'd90);
    add_bad_packet(ADDR_GAIN, 24'd257);
    send_integration(0);

    // integration 4, activated
    add_dropped_words(1);
    add_good_packet(24'd100);
    send_integration(1);

    // integration 5, cancelled
    add_dropped_words(2);
    add_good_packet(24'd110);
    add_bad_packet(ADDR_BAD, 24'd0);
    send_integration(0);
    lane_idle(200);
    drain(6);

    // integration 6, plain record with the stream running
    send_integration(1);
    lane_idle(200);
    drain(8);

    // no further packet
    repeat (2000) @(negedge clk_core);
    finish_run();
  end

endmodule
