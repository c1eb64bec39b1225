// ----------------------------------------------------------------
// ddmc.sv  Delay-Doppler map accumulator and compressor
// ----------------------------------------------------------------

// The channel count defaults to five, the count of release 1.0. A
// derivative sets DDMC_NUM_CHANNELS in its design description; no other
// line depends on it.
`ifndef DDMC_NUM_CHANNELS
`define DDMC_NUM_CHANNELS 5
`endif

module ddmc #(
  parameter int NUM_CHANNELS = `DDMC_NUM_CHANNELS
) (
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic                       clk_dl,
  input  logic                       rst_dl_n,
  input  logic [NUM_CHANNELS-1:0]    cor_valid,
  input  logic [32*NUM_CHANNELS-1:0] cor_data,
  output logic [NUM_CHANNELS-1:0]    win_valid,
  output logic [24*NUM_CHANNELS-1:0] win_delay,
  output logic [24*NUM_CHANNELS-1:0] win_doppler,
  output logic                       dl_valid,
  input  logic                       dl_ready,
  output logic [63:0]                dl_data,
  output logic                       dl_first,
  output logic                       dl_last,
  input  logic                       scan_en,
  input  logic                       test_mode,
  // The chains are stitched to the scan ports in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                 scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                 scan_out
);

  // ================================================================
  // Resets
  // ================================================================

  logic core_rst_n;
  logic dl_rst_n;

  ddmc_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  ddmc_reset_sync u_dl_reset (
    .clk       (clk_dl),
    .rst_in_n  (rst_dl_n),
    .test_mode (test_mode),
    .rst_out_n (dl_rst_n)
  );

  // ================================================================
  // Lanes
  // ================================================================

  logic [NUM_CHANNELS-1:0]       lane_win_valid;
  logic [NUM_CHANNELS-1:0][23:0] lane_win_delay;
  logic [NUM_CHANNELS-1:0][23:0] lane_win_doppler;
  logic [NUM_CHANNELS-1:0]       status_pending;
  logic [NUM_CHANNELS-1:0][15:0] status_integration;
  logic [NUM_CHANNELS-1:0][63:0] status_word;
  logic [NUM_CHANNELS-1:0]       status_take;
  logic [NUM_CHANNELS-1:0]       map_pending;
  logic [NUM_CHANNELS-1:0][15:0] map_integration;
  logic [NUM_CHANNELS-1:0][4:0]  map_exponent;
  logic [NUM_CHANNELS-1:0][5:0]  map_start_row;
  logic [NUM_CHANNELS-1:0][8:0]  map_peak_bin;
  logic [NUM_CHANNELS-1:0]       map_detected;
  logic [NUM_CHANNELS-1:0][31:0] map_peak_sum;
  logic [NUM_CHANNELS-1:0]       map_take;
  logic [NUM_CHANNELS-1:0]       mant_valid;
  logic [NUM_CHANNELS-1:0][15:0] mant_data;
  logic [NUM_CHANNELS-1:0]       mant_ready;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : gen_lane
    ddmc_lane u_lane (
      .clk                (clk_core),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .cor_valid          (cor_valid[c]),
      .cor_data           (cor_data[32*c +: 32]),
      .win_valid          (lane_win_valid[c]),
      .win_delay          (lane_win_delay[c]),
      .win_doppler        (lane_win_doppler[c]),
      .status_pending     (status_pending[c]),
      .status_integration (status_integration[c]),
      .status_word        (status_word[c]),
      .status_take        (status_take[c]),
      .map_pending        (map_pending[c]),
      .map_integration    (map_integration[c]),
      .map_exponent       (map_exponent[c]),
      .map_start_row      (map_start_row[c]),
      .map_peak_bin       (map_peak_bin[c]),
      .map_detected       (map_detected[c]),
      .map_peak_sum       (map_peak_sum[c]),
      .map_take           (map_take[c]),
      .mant_valid         (mant_valid[c]),
      .mant_data          (mant_data[c]),
      .mant_ready         (mant_ready[c])
    );
  end

  // ================================================================
  // Window update, cycles 9 and 10
  // ================================================================

  // Transit registers are placed in the east region, output
  // registers next to the east pins
  logic [NUM_CHANNELS-1:0]       win_transit_valid;
  logic [NUM_CHANNELS-1:0][23:0] win_transit_delay;
  logic [NUM_CHANNELS-1:0][23:0] win_transit_doppler;
  logic [NUM_CHANNELS-1:0]       win_out_valid;
  logic [NUM_CHANNELS-1:0][23:0] win_out_delay;
  logic [NUM_CHANNELS-1:0][23:0] win_out_doppler;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      win_transit_valid   <= '0;
      win_transit_delay   <= '0;
      win_transit_doppler <= '0;
      win_out_valid       <= '0;
      win_out_delay       <= '0;
      win_out_doppler     <= '0;
    end else begin
      win_transit_valid   <= lane_win_valid;
      win_transit_delay   <= lane_win_delay;
      win_transit_doppler <= lane_win_doppler;
      win_out_valid       <= win_transit_valid;
      win_out_delay       <= win_transit_delay;
      win_out_doppler     <= win_transit_doppler;
    end
  end

  assign win_valid   = win_out_valid;
  assign win_delay   = win_out_delay;
  assign win_doppler = win_out_doppler;

  // ================================================================
  // Map stream
  // ================================================================

  logic        pack_valid;
  logic [65:0] pack_data;
  logic        pack_ready;
  logic        stream_flushing;
  logic        stream_valid;
  logic [65:0] stream_data;
  logic        stream_pop;
  logic        stream_clear;

  ddmc_packer #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_packer (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .status_pending     (status_pending),
    .status_integration (status_integration),
    .status_word        (status_word),
    .status_take        (status_take),
    .map_pending        (map_pending),
    .map_integration    (map_integration),
    .map_exponent       (map_exponent),
    .map_start_row      (map_start_row),
    .map_peak_bin       (map_peak_bin),
    .map_detected       (map_detected),
    .map_peak_sum       (map_peak_sum),
    .map_take           (map_take),
    .mant_valid         (mant_valid),
    .mant_data          (mant_data),
    .mant_ready         (mant_ready),
    .fifo_valid         (pack_valid),
    .fifo_data          (pack_data),
    .fifo_ready         (pack_ready),
    .fifo_flushing      (stream_flushing)
  );

  ddmc_stream_fifo #(
    .WIDTH (66)
  ) u_stream_fifo (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .wr_valid    (pack_valid),
    .wr_data     (pack_data),
    .wr_ready    (pack_ready),
    .wr_flushing (stream_flushing),
    .clk_dl      (clk_dl),
    .rst_dl_n    (dl_rst_n),
    .rd_valid    (stream_valid),
    .rd_data     (stream_data),
    .rd_pop      (stream_pop),
    .rd_clear    (stream_clear)
  );

  ddmc_downlink u_downlink (
    .clk        (clk_dl),
    .rst_n      (dl_rst_n),
    .fifo_valid (stream_valid),
    .fifo_data  (stream_data),
    .fifo_clear (stream_clear),
    .fifo_pop   (stream_pop),
    .dl_valid   (dl_valid),
    .dl_ready   (dl_ready),
    .dl_data    (dl_data),
    .dl_first   (dl_first),
    .dl_last    (dl_last)
  );

  assign scan_out = '0;

endmodule
