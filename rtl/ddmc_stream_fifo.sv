// ----------------------------------------------------------------
// ddmc_stream_fifo.sv  Map stream FIFO from core to downlink
// ----------------------------------------------------------------

module ddmc_stream_fifo #(
  parameter int WIDTH = 66
) (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic             wr_flushing,
  input  logic             clk_dl,
  input  logic             rst_dl_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_pop,
  output logic             rd_clear
);

  localparam int DEPTH     = 8;
  localparam int ADDR_BITS = 3;
  localparam int PTR_BITS  = ADDR_BITS + 1;

  function automatic logic [PTR_BITS-1:0] gray_to_binary(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] binary;
    binary[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int bit_index = PTR_BITS - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // ================================================================
  // Storage
  // ================================================================

  // Neither the words nor the pointers have a reset: the other side
  // may be sampling them while this side is reset. The flush clears
  // the pointers synchronously instead.
  logic [WIDTH-1:0]    storage [DEPTH];
  logic [PTR_BITS-1:0] wr_binary;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] rd_binary;
  logic [PTR_BITS-1:0] rd_gray;

  // Handshake state bits
  logic                wr_flush;
  logic                wr_done;
  logic                rd_hold;
  logic                rd_wait;

  // ================================================================
  // Write side
  // ================================================================

  // State {wr_flush, wr_done}: IDLE 00, FLUSH_REQ 10, FLUSH_DONE 01.
  // Both bits are flops because wr_flush crosses to the read side.
  logic                wr_flush_next;
  logic                wr_done_next;
  logic                wr_idle;
  logic                rd_hold_seen;
  logic                rd_wait_seen;
  logic                rd_ack_seen;
  logic [PTR_BITS-1:0] rd_gray_seen;
  logic [PTR_BITS-1:0] rd_copy;
  logic                wr_clear;
  logic                wr_full;
  logic                wr_push;
  logic [PTR_BITS-1:0] wr_binary_next;

  ddmc_sync #(
    .WIDTH (2)
  ) u_sync_rd_state (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     ({rd_wait, rd_hold}),
    .q     ({rd_wait_seen, rd_hold_seen})
  );

  ddmc_sync #(
    .WIDTH (PTR_BITS)
  ) u_sync_rd_gray (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rd_gray),
    .q     (rd_gray_seen)
  );

  assign wr_idle     = !wr_flush && !wr_done;
  assign rd_ack_seen = rd_hold_seen && !rd_wait_seen;
  assign wr_clear    = wr_flush && rd_ack_seen;

  // Handshake states
  always_comb begin
    wr_flush_next = wr_flush;
    wr_done_next  = wr_done;
    if (wr_idle) begin
      wr_flush_next = rd_hold_seen || rd_wait_seen;
    end else if (wr_flush) begin
      wr_flush_next = !rd_ack_seen;
      wr_done_next  = rd_ack_seen;
    end else begin
      // A read side reset after its acknowledge leaves it waiting in
      // HOLD, so the request is raised again to avoid a deadlock.
      wr_flush_next = rd_wait_seen;
      wr_done_next  = rd_hold_seen && !rd_wait_seen;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wr_flush <= 1'b1;
      wr_done  <= 1'b0;
    end else begin
      wr_flush <= wr_flush_next;
      wr_done  <= wr_done_next;
    end
  end

  // Read pointer copy, held at zero outside IDLE
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rd_copy <= '0;
    end else if (wr_idle) begin
      rd_copy <= gray_to_binary(rd_gray_seen);
    end else begin
      rd_copy <= '0;
    end
  end

  assign wr_full        = (wr_binary[ADDR_BITS] != rd_copy[ADDR_BITS]) && (wr_binary[ADDR_BITS-1:0] == rd_copy[ADDR_BITS-1:0]);
  assign wr_ready       = wr_idle && !wr_full;
  assign wr_flushing    = !wr_idle;
  assign wr_push        = wr_valid && wr_ready;
  assign wr_binary_next = wr_binary + PTR_BITS'(1);

  // Write pointer
  always_ff @(posedge clk_core) begin
    if (wr_clear) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_push) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge clk_core) begin
    if (wr_push) begin
      storage[wr_binary[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // ================================================================
  // Read side
  // ================================================================

  // State {rd_hold, rd_wait}: RUN 00, HOLD_ACK 10, HOLD 11. Every
  // handshake step changes one bit, so the write side never decodes
  // a state that the read side did not pass through.
  logic                rd_hold_next;
  logic                rd_wait_next;
  logic                wr_flush_seen;
  logic [PTR_BITS-1:0] wr_gray_seen;
  logic [PTR_BITS-1:0] wr_copy;
  logic                rd_start;
  logic [PTR_BITS-1:0] rd_binary_next;

  ddmc_sync #(
    .WIDTH (1)
  ) u_sync_wr_flush (
    .clk   (clk_dl),
    .rst_n (rst_dl_n),
    .d     (wr_flush),
    .q     (wr_flush_seen)
  );

  ddmc_sync #(
    .WIDTH (PTR_BITS)
  ) u_sync_wr_gray (
    .clk   (clk_dl),
    .rst_n (rst_dl_n),
    .d     (wr_gray),
    .q     (wr_gray_seen)
  );

  // RUN and HOLD both answer a request
  assign rd_start = wr_flush_seen && (!rd_hold || rd_wait);

  always_comb begin
    rd_hold_next = rd_hold;
    rd_wait_next = rd_wait;
    if (rd_start) begin
      rd_hold_next = 1'b1;
      rd_wait_next = 1'b0;
    end else if (!rd_wait && !wr_flush_seen) begin
      rd_hold_next = 1'b0;
    end
  end

  always_ff @(posedge clk_dl or negedge rst_dl_n) begin
    if (!rst_dl_n) begin
      rd_hold <= 1'b1;
      rd_wait <= 1'b1;
    end else begin
      rd_hold <= rd_hold_next;
      rd_wait <= rd_wait_next;
    end
  end

  // Write pointer copy, held at zero while the read side holds
  always_ff @(posedge clk_dl or negedge rst_dl_n) begin
    if (!rst_dl_n) begin
      wr_copy <= '0;
    end else if (rd_clear) begin
      wr_copy <= '0;
    end else begin
      wr_copy <= gray_to_binary(wr_gray_seen);
    end
  end

  assign rd_clear       = rd_hold || wr_flush_seen;
  assign rd_valid       = !rd_clear && (rd_binary != wr_copy);
  assign rd_data        = storage[rd_binary[ADDR_BITS-1:0]];
  assign rd_binary_next = rd_binary + PTR_BITS'(1);

  // Read pointer
  always_ff @(posedge clk_dl) begin
    if (rd_start) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_pop) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

endmodule
