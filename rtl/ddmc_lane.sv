// ----------------------------------------------------------------
// ddmc_lane.sv  One reflection channel
// ----------------------------------------------------------------
module ddmc_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // correlator lane
  input  logic        cor_valid,
  input  logic [31:0] cor_data,
  // window update
  output logic        win_valid,
  output logic [23:0] win_delay,
  output logic [23:0] win_doppler,
  // status record
  output logic        status_pending,
  output logic [15:0] status_integration,
  output logic [63:0] status_word,
  input  logic        status_take,
  // finished map
  output logic        map_pending,
  output logic [15:0] map_integration,
  output logic [4:0]  map_exponent,
  output logic [5:0]  map_start_row,
  output logic [8:0]  map_peak_bin,
  output logic        map_detected,
  output logic [31:0] map_peak_sum,
  input  logic        map_take,
  output logic        mant_valid,
  output logic [15:0] mant_data,
  input  logic        mant_ready
);

  // ----------------------------------------------------------------
  // Input stage
  // ----------------------------------------------------------------
  logic        bin_read;
  logic [8:0]  bin_index;
  logic [9:0]  bin_i;
  logic [9:0]  bin_q;
  logic        config_valid;
  logic        config_commit;
  logic [5:0]  config_address;
  logic [23:0] config_value;
  logic        integration_end;
  logic [7:0]  out_of_order_total;
  logic [15:0] discard_count;
  logic        tag_valid;
  logic [8:0]  tag_index;
  logic        tag_integration;
  logic        tag_first;
  logic        tag_last;
  logic        tag_start;
  logic        tag_noise;
  logic        tag_snapshot;
  logic        tag_long;
  logic [9:0]  int_length;
  logic        record_make;

  ddmc_lane_input u_input (
    .clk                (clk),
    .rst_n              (rst_n),
    .cor_valid          (cor_valid),
    .cor_data           (cor_data),
    .int_length         (int_length),
    .discard_clear      (record_make),
    .bin_read           (bin_read),
    .bin_index          (bin_index),
    .bin_i              (bin_i),
    .bin_q              (bin_q),
    .config_valid       (config_valid),
    .config_commit      (config_commit),
    .config_address     (config_address),
    .config_value       (config_value),
    .integration_end    (integration_end),
    .out_of_order_total (out_of_order_total),
    .discard_count      (discard_count),
    .tag_valid          (tag_valid),
    .tag_index          (tag_index),
    .tag_integration    (tag_integration),
    .tag_first          (tag_first),
    .tag_last           (tag_last),
    .tag_start          (tag_start),
    .tag_noise          (tag_noise),
    .tag_snapshot       (tag_snapshot),
    .tag_long           (tag_long)
  );

  // ----------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------
  logic [23:0] pred_delay;
  logic [23:0] pred_doppler;
  logic [23:0] delay_rate;
  logic [23:0] doppler_rate;
  logic [8:0]  gain;
  logic [11:0] threshold;
  logic        delay_written;
  logic        doppler_written;
  logic        pending_flag;
  logic [7:0]  dropped_count;
  logic        packet_rejected;
  logic        packet_cancelled;

  ddmc_lane_config u_config (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .config_valid     (config_valid),
    .config_commit    (config_commit),
    .config_address   (config_address),
    .config_value     (config_value),
    .integration_end  (integration_end),
    .pred_delay       (pred_delay),
    .pred_doppler     (pred_doppler),
    .delay_rate       (delay_rate),
    .doppler_rate     (doppler_rate),
    .gain             (gain),
    .threshold        (threshold),
    .int_length       (int_length),
    .delay_written    (delay_written),
    .doppler_written  (doppler_written),
    .pending_flag     (pending_flag),
    .dropped_count    (dropped_count),
    .packet_rejected  (packet_rejected),
    .packet_cancelled (packet_cancelled)
  );

  // ----------------------------------------------------------------
  // Power and accumulation
  // ----------------------------------------------------------------
  logic [19:0] power;

  ddmc_power u_power (
    .clk   (clk),
    .rst_n (rst_n),
    .bin_i (bin_i),
    .bin_q (bin_q),
    .power (power)
  );

  logic        compress_busy;
  logic        compress_read;
  logic [8:0]  compress_address;
  logic [31:0] compress_data;
  logic        read_enable_0;
  logic [8:0]  read_address_0;
  logic [31:0] read_data_0;
  logic        read_enable_1;
  logic [8:0]  read_address_1;
  logic [31:0] read_data_1;
  logic        write_enable_0;
  logic        write_enable_1;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic [8:0]  sum_index;
  logic [31:0] sum;

  ddmc_accumulate u_accumulate (
    .clk              (clk),
    .rst_n            (rst_n),
    .bin_read         (bin_read),
    .bin_index        (bin_index),
    .integration_end  (integration_end),
    .compress_busy    (compress_busy),
    .tag_valid        (tag_valid),
    .tag_index        (tag_index),
    .tag_integration  (tag_integration),
    .tag_first        (tag_first),
    .power            (power),
    .compress_read    (compress_read),
    .compress_address (compress_address),
    .compress_data    (compress_data),
    .read_enable_0    (read_enable_0),
    .read_address_0   (read_address_0),
    .read_data_0      (read_data_0),
    .read_enable_1    (read_enable_1),
    .read_address_1   (read_address_1),
    .read_data_1      (read_data_1),
    .write_enable_0   (write_enable_0),
    .write_enable_1   (write_enable_1),
    .write_address    (write_address),
    .write_data       (write_data),
    .sum_index        (sum_index),
    .sum              (sum)
  );

  ddmc_sram u_half0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (read_enable_0),
    .read_address  (read_address_0),
    .read_data     (read_data_0),
    .write_enable  (write_enable_0),
    .write_address (write_address),
    .write_data    (write_data)
  );

  ddmc_sram u_half1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (read_enable_1),
    .read_address  (read_address_1),
    .read_data     (read_data_1),
    .write_enable  (write_enable_1),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // ----------------------------------------------------------------
  // Peak and noise
  // ----------------------------------------------------------------
  logic [31:0] peak_sum;
  logic [8:0]  peak_bin;
  logic        peak_detected;

  ddmc_peak u_peak (
    .clk           (clk),
    .rst_n         (rst_n),
    .tag_last      (tag_last),
    .tag_start     (tag_start),
    .tag_noise     (tag_noise),
    .tag_snapshot  (tag_snapshot),
    .tag_long      (tag_long),
    .sum_index     (sum_index),
    .sum           (sum),
    .threshold     (threshold),
    .peak_sum      (peak_sum),
    .peak_bin      (peak_bin),
    .peak_detected (peak_detected)
  );

  // ----------------------------------------------------------------
  // Update event (stages 3 to 6) and record snapshot
  // ----------------------------------------------------------------
  // Counts and flags are taken at the last bin, so that words after it
  // count towards the next record while the update is still in flight.
  logic [6:3] end_stage;
  logic [7:0] snap_out_of_order;
  logic [7:0] snap_dropped;
  logic       snap_rejected;
  logic       snap_cancelled;
  logic       snap_refused;
  logic       snap_activated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_stage <= '0;
    end else begin
      end_stage <= {end_stage[5:3], integration_end};
    end
  end

  assign record_make = end_stage[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_out_of_order <= '0;
      snap_dropped      <= '0;
      snap_rejected     <= 1'b0;
      snap_cancelled    <= 1'b0;
      snap_refused      <= 1'b0;
      snap_activated    <= 1'b0;
    end else if (integration_end) begin
      snap_out_of_order <= out_of_order_total;
      snap_dropped      <= dropped_count;
      snap_rejected     <= packet_rejected;
      snap_cancelled    <= packet_cancelled;
      snap_refused      <= compress_busy;
      snap_activated    <= pending_flag;
    end
  end

  // ----------------------------------------------------------------
  // Tracker and compressor
  // ----------------------------------------------------------------
  ddmc_tracker u_tracker (
    .clk             (clk),
    .rst_n           (rst_n),
    .integration_end (integration_end),
    .delay_rate      (delay_rate),
    .doppler_rate    (doppler_rate),
    .gain            (gain),
    .peak_ready      (record_make),
    .peak_bin        (peak_bin),
    .peak_detected   (peak_detected),
    .activated       (snap_activated),
    .pred_delay      (pred_delay),
    .pred_doppler    (pred_doppler),
    .delay_written   (delay_written),
    .doppler_written (doppler_written),
    .win_valid       (win_valid),
    .win_delay       (win_delay),
    .win_doppler     (win_doppler)
  );

  logic [15:0] integration_count;

  ddmc_compress u_compress (
    .clk             (clk),
    .rst_n           (rst_n),
    .map_make        (record_make & ~snap_refused),
    .peak_sum        (peak_sum),
    .peak_bin        (peak_bin),
    .peak_detected   (peak_detected),
    .integration     (integration_count),
    .busy            (compress_busy),
    .map_pending     (map_pending),
    .map_integration (map_integration),
    .map_exponent    (map_exponent),
    .map_start_row   (map_start_row),
    .map_peak_bin    (map_peak_bin),
    .map_detected    (map_detected),
    .map_peak_sum    (map_peak_sum),
    .map_take        (map_take),
    .read_issue      (compress_read),
    .read_address    (compress_address),
    .read_data       (compress_data),
    .mant_valid      (mant_valid),
    .mant_data       (mant_data),
    .mant_ready      (mant_ready)
  );

  // ----------------------------------------------------------------
  // Status record (stage 7)
  // ----------------------------------------------------------------
  logic        merge;
  logic [15:0] status_discarded;
  logic [7:0]  status_out_of_order;
  logic [7:0]  status_dropped;
  logic        status_refused;
  logic        status_rejected;
  logic        status_cancelled;
  logic        status_activated;
  logic        status_detected;
  logic        status_overwritten;
  logic [8:0]  out_of_order_merged;
  logic [8:0]  dropped_merged;

  assign merge               = status_pending & ~status_take;
  assign out_of_order_merged = {1'b0, status_out_of_order} + {1'b0, snap_out_of_order};
  assign dropped_merged      = {1'b0, status_dropped} + {1'b0, snap_dropped};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integration_count <= '0;
    end else if (record_make) begin
      integration_count <= integration_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_pending <= 1'b0;
    end else if (record_make) begin
      status_pending <= 1'b1;
    end else if (status_take) begin
      status_pending <= 1'b0;
    end
  end

  // The discard count is non-zero only up to the first record, so a merged
  // record never holds two non-zero counts and OR gives their sum.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_integration  <= '0;
      status_discarded    <= '0;
      status_out_of_order <= '0;
      status_dropped      <= '0;
      status_refused      <= 1'b0;
      status_rejected     <= 1'b0;
      status_cancelled    <= 1'b0;
      status_activated    <= 1'b0;
      status_detected     <= 1'b0;
      status_overwritten  <= 1'b0;
    end else if (record_make) begin
      status_integration <= integration_count;
      status_refused     <= snap_refused;
      status_activated   <= snap_activated;
      status_detected    <= peak_detected;
      status_overwritten <= merge;
      if (merge) begin
        status_discarded    <= status_discarded | discard_count;
        status_out_of_order <= out_of_order_merged[8] ? 8'hFF : out_of_order_merged[7:0];
        status_dropped      <= dropped_merged[8] ? 8'hFF : dropped_merged[7:0];
        status_rejected     <= status_rejected | snap_rejected;
        status_cancelled    <= status_cancelled | snap_cancelled;
      end else begin
        status_discarded    <= discard_count;
        status_out_of_order <= snap_out_of_order;
        status_dropped      <= snap_dropped;
        status_rejected     <= snap_rejected;
        status_cancelled    <= snap_cancelled;
      end
    end
  end

  assign status_word = {status_discarded,
                        status_out_of_order,
                        status_dropped,
                        status_refused,
                        status_rejected,
                        status_cancelled,
                        status_activated,
                        status_detected,
                        2'b00,
                        status_overwritten,
                        24'd0};

endmodule
