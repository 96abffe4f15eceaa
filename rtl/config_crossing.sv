module config_crossing
  import eoc_pkg::*;
(
  input  logic pclk,
  input  logic apb_rst_n,
  input  logic clk,
  input  logic readout_rst_n,
  input  logic scan_en_i,
  input  logic start_i,
  input  logic readout_in_reset_i,
  input  logic [1:0] control_i,
  input  logic [15:0] window_length_i,
  input  logic [199:0] column_mask_i,
  output logic load_busy_o,
  output logic timer_enable_o,
  output logic strobe_enable_o,
  output logic [15:0] window_length_o,
  output logic [199:0] column_mask_o
);

  localparam logic [1:0] CONTROL_RESET = 2'b11;
  localparam logic [15:0] WINDOW_LENGTH_RESET = 16'd133;

  logic reload_q;
  logic transfer_q;
  logic transfer_loaded_q;
  logic request_q;
  logic acknowledge_sync;
  logic reload_start;
  logic readout_in_reset;
  logic [1:0] control_transfer_q;
  logic [15:0] length_transfer_q;
  logic timing_transfer_clk;

  logic request_sync;
  logic acknowledge_q;
  logic capture;
  logic [1:0] control_shadow_q;
  logic [15:0] length_shadow_q;
  logic timing_clk;

  // apb side
  // a reload is owed after the apb reset and after every readout reset, and starts once the
  // readout domain is out of reset and the previous handshake has finished
  sync_2ff u_acknowledge_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .data_i(acknowledge_q),
    .data_o(acknowledge_sync)
  );

  // the status input rises asynchronously with the readout reset, so it is synchronized before it
  // steers the reload
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_readout_reset_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .data_i(readout_in_reset_i),
    .data_o(readout_in_reset)
  );

  assign reload_start = reload_q && !readout_in_reset && !transfer_q && !transfer_loaded_q && !request_q &&
                        !acknowledge_sync;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      reload_q <= 1'b1;
    end else if (readout_in_reset) begin
      reload_q <= 1'b1;
    end else if (reload_start) begin
      reload_q <= 1'b0;
    end
  end

  // transfer sequence
  // the transfer registers load one edge after the start, and the request rises one edge after
  // the load. An apb reset that cuts into the load edge holds the request low, so a transfer
  // register bank that took part of its bits is never requested.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      transfer_q <= 1'b0;
      transfer_loaded_q <= 1'b0;
      request_q <= 1'b0;
    end else begin
      transfer_q <= start_i || reload_start;
      transfer_loaded_q <= transfer_q;
      if (transfer_loaded_q) begin
        request_q <= 1'b1;
      end else if (acknowledge_sync) begin
        request_q <= 1'b0;
      end
    end
  end

  assign load_busy_o = reload_q || transfer_q || transfer_loaded_q || request_q || acknowledge_sync;

  // transfer registers
  // no reset, so that an apb reset never changes them under a capture. They are read only
  // while a request is up, and every request follows a load.
  clock_gate u_timing_transfer_gate (
    .clk_i(pclk),
    .enable_i(transfer_q),
    .test_enable_i(scan_en_i),
    .gated_clk_o(timing_transfer_clk)
  );

  always_ff @(posedge timing_transfer_clk) begin
    control_transfer_q <= control_i;
    length_transfer_q <= window_length_i;
  end

  // readout side
  // reset by the readout reset alone. After an apb reset it may still take a request that was up,
  // and it is done with it four clk edges later, long before the transfer registers load again.
  sync_2ff u_request_sync (
    .clk(clk),
    .rst_n(readout_rst_n),
    .data_i(request_q),
    .data_o(request_sync)
  );

  assign capture = request_sync && !acknowledge_q;

  always_ff @(posedge clk or negedge readout_rst_n) begin
    if (!readout_rst_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_sync;
    end
  end

  // shadow registers
  // the timing bank's gate also opens during reset, so that a simulation starting in reset loads
  // its nonzero reset values
  clock_gate u_timing_gate (
    .clk_i(clk),
    .enable_i(capture || !readout_rst_n),
    .test_enable_i(scan_en_i),
    .gated_clk_o(timing_clk)
  );

  always_ff @(posedge timing_clk or negedge readout_rst_n) begin
    if (!readout_rst_n) begin
      control_shadow_q <= CONTROL_RESET;
      length_shadow_q <= WINDOW_LENGTH_RESET;
    end else begin
      control_shadow_q <= control_transfer_q;
      length_shadow_q <= length_transfer_q;
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_mask
    logic [COLUMNS-1:0] mask_transfer_q;
    logic [COLUMNS-1:0] mask_shadow_q;
    logic mask_transfer_clk;
    logic mask_clk;

    clock_gate u_mask_transfer_gate (
      .clk_i(pclk),
      .enable_i(transfer_q),
      .test_enable_i(scan_en_i),
      .gated_clk_o(mask_transfer_clk)
    );

    always_ff @(posedge mask_transfer_clk) begin
      mask_transfer_q <= column_mask_i[COLUMNS*p +: COLUMNS];
    end

    clock_gate u_mask_gate (
      .clk_i(clk),
      .enable_i(capture),
      .test_enable_i(scan_en_i),
      .gated_clk_o(mask_clk)
    );

    always_ff @(posedge mask_clk or negedge readout_rst_n) begin
      if (!readout_rst_n) begin
        mask_shadow_q <= '0;
      end else begin
        mask_shadow_q <= mask_transfer_q;
      end
    end

    assign column_mask_o[COLUMNS*p +: COLUMNS] = mask_shadow_q;
  end

  assign timer_enable_o = control_shadow_q[0];
  assign strobe_enable_o = control_shadow_q[1];
  assign window_length_o = length_shadow_q;

endmodule
