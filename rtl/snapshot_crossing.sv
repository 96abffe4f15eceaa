module snapshot_crossing
  import eoc_pkg::*;
(
  input  logic pclk,
  input  logic apb_rst_n,
  input  logic clk,
  input  logic holding_rst_n,
  input  logic scan_en_i,
  input  logic start_i,
  input  logic readout_in_reset_i,
  output logic busy_o,
  input  logic [PARTITIONS-1:0][31:0] hit_count_i,
  input  logic [PARTITIONS-1:0][31:0] overflow_count_i,
  output logic [PARTITIONS-1:0][31:0] hit_count_o,
  output logic [PARTITIONS-1:0][31:0] overflow_count_o
);

  logic request_q;
  logic withdrawn_q;
  logic acknowledge_sync;
  logic readout_in_reset;
  logic capture;

  logic request_sync;
  logic request_seen_q;
  logic copied_q;
  logic acknowledge_q;
  logic take;

  // apb side
  sync_2ff u_acknowledge_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .data_i(acknowledge_q),
    .data_o(acknowledge_sync)
  );

  // the readout reset state rises asynchronously to pclk, so it is synchronized before it takes
  // part in any decision
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_readout_reset_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .data_i(readout_in_reset_i),
    .data_o(readout_in_reset)
  );

  // A readout reset withdraws the snapshot: the readable registers are not loaded. The request is
  // still held until its acknowledge, and only the acknowledge ends it, so every acknowledge that
  // reaches this side belongs to the request that is up. The readout side is not cleared by the
  // readout reset and always completes the handshake. A copy that a readout reset cuts into is
  // acknowledged at the next clk edge, after the reset has set readout_in_reset_i, so the
  // synchronized copy here shows the reset no later than the synchronized acknowledge.
  assign capture = request_q && acknowledge_sync && !withdrawn_q && !readout_in_reset;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request_q <= 1'b0;
      withdrawn_q <= 1'b0;
    end else if (start_i) begin
      request_q <= 1'b1;
      withdrawn_q <= 1'b0;
    end else if (request_q) begin
      if (acknowledge_sync) begin
        request_q <= 1'b0;
        withdrawn_q <= 1'b0;
      end else if (readout_in_reset) begin
        withdrawn_q <= 1'b1;
      end
    end
  end

  assign busy_o = request_q || acknowledge_sync;

  // readout side
  // cleared by the apb reset alone. After it the request counts as seen until it has been low, and
  // the acknowledge rises one edge after the copy and falls once the request has been seen low.
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(holding_rst_n),
    .data_i(request_q),
    .data_o(request_sync)
  );

  assign take = request_sync && !request_seen_q;

  always_ff @(posedge clk or negedge holding_rst_n) begin
    if (!holding_rst_n) begin
      request_seen_q <= 1'b1;
      copied_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      request_seen_q <= request_sync;
      copied_q <= take || (copied_q && request_sync);
      acknowledge_q <= copied_q;
    end
  end

  // holding registers in clk, readable registers in pclk
  // the holding registers are cleared by the apb reset alone, like the readout side, so that a
  // readout reset cannot change them while the apb side loads them
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    logic [31:0] hit_holding_q;
    logic [31:0] overflow_holding_q;
    logic [31:0] hit_readable_q;
    logic [31:0] overflow_readable_q;
    logic hit_take_clk;
    logic overflow_take_clk;
    logic hit_capture_clk;
    logic overflow_capture_clk;

    clock_gate u_hit_take_gate (
      .clk_i(clk),
      .enable_i(take),
      .test_enable_i(scan_en_i),
      .gated_clk_o(hit_take_clk)
    );

    always_ff @(posedge hit_take_clk or negedge holding_rst_n) begin
      if (!holding_rst_n) begin
        hit_holding_q <= '0;
      end else begin
        hit_holding_q <= hit_count_i[p];
      end
    end

    clock_gate u_overflow_take_gate (
      .clk_i(clk),
      .enable_i(take),
      .test_enable_i(scan_en_i),
      .gated_clk_o(overflow_take_clk)
    );

    always_ff @(posedge overflow_take_clk or negedge holding_rst_n) begin
      if (!holding_rst_n) begin
        overflow_holding_q <= '0;
      end else begin
        overflow_holding_q <= overflow_count_i[p];
      end
    end

    clock_gate u_hit_capture_gate (
      .clk_i(pclk),
      .enable_i(capture),
      .test_enable_i(scan_en_i),
      .gated_clk_o(hit_capture_clk)
    );

    always_ff @(posedge hit_capture_clk or negedge apb_rst_n) begin
      if (!apb_rst_n) begin
        hit_readable_q <= '0;
      end else begin
        hit_readable_q <= hit_holding_q;
      end
    end

    clock_gate u_overflow_capture_gate (
      .clk_i(pclk),
      .enable_i(capture),
      .test_enable_i(scan_en_i),
      .gated_clk_o(overflow_capture_clk)
    );

    always_ff @(posedge overflow_capture_clk or negedge apb_rst_n) begin
      if (!apb_rst_n) begin
        overflow_readable_q <= '0;
      end else begin
        overflow_readable_q <= overflow_holding_q;
      end
    end

    assign hit_count_o[p] = hit_readable_q;
    assign overflow_count_o[p] = overflow_readable_q;
  end

endmodule
