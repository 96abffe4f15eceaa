module apb_registers
  import eoc_pkg::*;
(
  input  logic pclk,
  input  logic rst_n,
  input  logic scan_en_i,
  input  logic [11:0] paddr,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  input  logic readout_in_reset_i,
  input  logic load_busy_i,
  input  logic snapshot_busy_i,
  input  logic [PARTITIONS-1:0][31:0] hit_count_i,
  input  logic [PARTITIONS-1:0][31:0] overflow_count_i,
  output logic [1:0] control_o,
  output logic [15:0] window_length_o,
  output logic [199:0] column_mask_o,
  output logic load_start_o,
  output logic snapshot_start_o
);

  localparam int MASK_WORDS = 7;
  localparam logic [1:0] CONTROL_RESET = 2'b11;
  localparam logic [15:0] WINDOW_LENGTH_RESET = 16'd133;

  logic [11:0] address_q;
  logic write_q;
  logic setup_q;
  logic [1:0] control_q;
  logic [15:0] window_length_q;
  logic [31:0] mask_word [MASK_WORDS-1];
  logic [7:0] mask_last_q;
  logic [199:0] column_mask_q;

  logic [9:0] word_address;
  logic aligned;
  logic select_control;
  logic select_length;
  logic select_status;
  logic select_snapshot;
  logic [MASK_WORDS-1:0] select_mask;
  logic select_counter;
  logic select_config;
  logic mapped;
  logic access_error;
  logic access;
  logic write_accept;
  logic [31:0] read_data;
  logic length_clk;
  logic mask_last_clk;
  logic readout_in_reset;
  logic readout_reset_seen_q;
  logic readout_reset_status;

  // setup phase capture
  // paddr and pwrite are held into the access phase, so the decode works from these registers
  // and only psel and penable pass straight through to pslverr
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      address_q <= '0;
      write_q <= 1'b0;
      setup_q <= 1'b0;
    end else begin
      address_q <= paddr;
      write_q <= pwrite;
      setup_q <= psel && !penable;
    end
  end

  // readout reset state
  // readout_in_reset_i rises asynchronously to pclk, so every decision takes the synchronized
  // copy. STATUS shows a register that samples the input at every edge, so that a read whose setup
  // phase is sampled after the readout reset has asserted shows it, or the copy, which keeps the bit
  // high until the decisions have seen the release. Both are pclk registers, so prdata changes only
  // at pclk edges. The sampling register has the access phase to settle before the master samples
  // prdata.
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_readout_reset_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .data_i(readout_in_reset_i),
    .data_o(readout_in_reset)
  );

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      readout_reset_seen_q <= 1'b1;
    end else begin
      readout_reset_seen_q <= readout_in_reset_i;
    end
  end

  assign readout_reset_status = readout_reset_seen_q || readout_in_reset;

  // address decode and read mux
  assign word_address = address_q[11:2];
  assign aligned = address_q[1:0] == 2'b00;

  always_comb begin
    select_control = 1'b0;
    select_length = 1'b0;
    select_status = 1'b0;
    select_snapshot = 1'b0;
    select_mask = '0;
    select_counter = 1'b0;
    read_data = '0;
    case (word_address)
      10'h000: begin
        select_control = 1'b1;
        read_data = {30'd0, control_q};
      end
      10'h001: begin
        select_length = 1'b1;
        read_data = {16'd0, window_length_q};
      end
      10'h002: begin
        select_status = 1'b1;
        read_data = {29'd0, readout_reset_status, snapshot_busy_i, load_busy_i};
      end
      10'h003: begin
        select_snapshot = 1'b1;
      end
      10'h004: begin
        select_mask[0] = 1'b1;
        read_data = column_mask_q[31:0];
      end
      10'h005: begin
        select_mask[1] = 1'b1;
        read_data = column_mask_q[63:32];
      end
      10'h006: begin
        select_mask[2] = 1'b1;
        read_data = column_mask_q[95:64];
      end
      10'h007: begin
        select_mask[3] = 1'b1;
        read_data = column_mask_q[127:96];
      end
      10'h008: begin
        select_mask[4] = 1'b1;
        read_data = column_mask_q[159:128];
      end
      10'h009: begin
        select_mask[5] = 1'b1;
        read_data = column_mask_q[191:160];
      end
      10'h00A: begin
        select_mask[6] = 1'b1;
        read_data = {24'd0, column_mask_q[199:192]};
      end
      10'h010: begin
        select_counter = 1'b1;
        read_data = hit_count_i[0];
      end
      10'h011: begin
        select_counter = 1'b1;
        read_data = overflow_count_i[0];
      end
      10'h012: begin
        select_counter = 1'b1;
        read_data = hit_count_i[1];
      end
      10'h013: begin
        select_counter = 1'b1;
        read_data = overflow_count_i[1];
      end
      10'h014: begin
        select_counter = 1'b1;
        read_data = hit_count_i[2];
      end
      10'h015: begin
        select_counter = 1'b1;
        read_data = overflow_count_i[2];
      end
      10'h016: begin
        select_counter = 1'b1;
        read_data = hit_count_i[3];
      end
      10'h017: begin
        select_counter = 1'b1;
        read_data = overflow_count_i[3];
      end
      default: begin
      end
    endcase
  end

  // error rules
  assign select_config = select_control || select_length || (|select_mask);
  assign mapped = aligned && (select_config || select_status || select_snapshot || select_counter);

  always_comb begin
    access_error = !mapped;
    if (write_q && (select_status || select_counter)) begin
      access_error = 1'b1;
    end
    if (write_q && select_config && (load_busy_i || readout_in_reset)) begin
      access_error = 1'b1;
    end
    if (write_q && select_snapshot && (snapshot_busy_i || readout_in_reset)) begin
      access_error = 1'b1;
    end
    if (!write_q && select_counter && readout_in_reset) begin
      access_error = 1'b1;
    end
  end

  // an access phase without a captured setup phase means the slave was still in reset
  assign access = psel && penable;
  assign pready = 1'b1;
  assign pslverr = access && (!setup_q || access_error);
  assign prdata = (setup_q && !write_q && !access_error) ? read_data : '0;

  assign write_accept = access && setup_q && write_q && !access_error;
  assign load_start_o = write_accept && select_config;
  assign snapshot_start_o = write_accept && select_snapshot;

  // CONTROL
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      control_q <= CONTROL_RESET;
    end else if (write_accept && select_control) begin
      control_q <= pwdata[1:0];
    end
  end

  // WINDOW_LENGTH
  // open during reset as well, so that a simulation starting in reset loads the nonzero value
  clock_gate u_length_gate (
    .clk_i(pclk),
    .enable_i((write_accept && select_length) || !rst_n),
    .test_enable_i(scan_en_i),
    .gated_clk_o(length_clk)
  );

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_length_q <= WINDOW_LENGTH_RESET;
    end else begin
      window_length_q <= pwdata[15:0];
    end
  end

  // COLUMN_MASK0..5
  for (genvar i = 0; i < MASK_WORDS - 1; i++) begin : g_mask
    logic [31:0] mask_q;
    logic mask_clk;

    clock_gate u_mask_gate (
      .clk_i(pclk),
      .enable_i(write_accept && select_mask[i]),
      .test_enable_i(scan_en_i),
      .gated_clk_o(mask_clk)
    );

    always_ff @(posedge mask_clk or negedge rst_n) begin
      if (!rst_n) begin
        mask_q <= '0;
      end else begin
        mask_q <= pwdata;
      end
    end

    assign mask_word[i] = mask_q;
  end

  // COLUMN_MASK6
  clock_gate u_mask_last_gate (
    .clk_i(pclk),
    .enable_i(write_accept && select_mask[MASK_WORDS-1]),
    .test_enable_i(scan_en_i),
    .gated_clk_o(mask_last_clk)
  );

  always_ff @(posedge mask_last_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_last_q <= '0;
    end else begin
      mask_last_q <= pwdata[7:0];
    end
  end

  assign column_mask_q = {mask_last_q, mask_word[5], mask_word[4], mask_word[3], mask_word[2],
                          mask_word[1], mask_word[0]};

  assign control_o = control_q;
  assign window_length_o = window_length_q;
  assign column_mask_o = column_mask_q;

endmodule
