module eoc_top
  import eoc_pkg::*;
(
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic [1023:0] col_data_i,
  input  logic [199:0] col_fast_or_i,
  output logic [199:0] col_select_o,
  output logic [31:0] ts_query_o,
  output logic [31:0] ts_tag_o,
  output logic [31:0] ser_data_o,
  output logic ser_valid_o,
  input  logic ser_ready_i,
  input  logic window_strobe_i,
  input  logic [11:0] paddr,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  input  logic scan_en_i,
  input  logic test_mode_i,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0] scan_in_i,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [18:0] scan_out_o
);

  logic readout_rst_n;
  logic apb_rst_n;
  logic holding_rst_n;
  logic readout_in_reset;

  logic [1:0] control;
  logic [15:0] window_length;
  logic [199:0] column_mask;
  logic load_start;
  logic load_busy;
  logic timer_enable;
  logic strobe_enable;
  logic [15:0] window_length_shadow;
  logic [199:0] column_mask_shadow;

  logic snapshot_start;
  logic snapshot_busy;
  logic [PARTITIONS-1:0][31:0] hit_count;
  logic [PARTITIONS-1:0][31:0] overflow_count;
  logic [PARTITIONS-1:0][31:0] hit_count_snapshot;
  logic [PARTITIONS-1:0][31:0] overflow_count_snapshot;

  logic window_close;
  logic [7:0] window_ts;
  logic [PARTITIONS-1:0] overflow;

  logic partition_close_q;
  logic [7:0] partition_ts_q;
  logic [PARTITIONS-1:0] hold_q;
  logic [PARTITIONS-1:0][1:0] hit_words_q;

  logic [PARTITIONS-1:0] hold;
  logic [PARTITIONS-1:0][1:0] hit_words;
  logic [PARTITIONS-1:0][31:0] stream_data;
  logic [PARTITIONS-1:0] stream_valid;
  logic [PARTITIONS-1:0] stream_credit;
  logic [PARTITIONS-1:0][31:0] head_data;
  logic [PARTITIONS-1:0] head_valid;
  logic [PARTITIONS-1:0] pop;
  logic [PARTITIONS-1:0][3:0] partition_scan_out;

  logic [31:0] merged_word;
  logic merged_valid;
  logic merged_ready;

  // reset synchronizers
  reset_sync u_readout_reset_sync (
    .clk(clk),
    .rst_n_i(rst_n),
    .test_mode_i(test_mode_i),
    .rst_n_o(readout_rst_n)
  );

  reset_sync u_apb_reset_sync (
    .clk(pclk),
    .rst_n_i(presetn),
    .test_mode_i(test_mode_i),
    .rst_n_o(apb_rst_n)
  );

  // the counter holding register and the readout side of the snapshot handshake follow the apb
  // reset alone
  reset_sync u_holding_reset_sync (
    .clk(clk),
    .rst_n_i(presetn),
    .test_mode_i(test_mode_i),
    .rst_n_o(holding_rst_n)
  );

  // readout reset state in pclk
  // set asynchronously by the readout reset, so a reset shorter than a pclk period is still seen
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_readout_status_sync (
    .clk(pclk),
    .rst_n(readout_rst_n),
    .data_i(1'b0),
    .data_o(readout_in_reset)
  );

  // apb slave and crossings
  apb_registers u_apb_registers (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .scan_en_i(scan_en_i),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .readout_in_reset_i(readout_in_reset),
    .load_busy_i(load_busy),
    .snapshot_busy_i(snapshot_busy),
    .hit_count_i(hit_count_snapshot),
    .overflow_count_i(overflow_count_snapshot),
    .control_o(control),
    .window_length_o(window_length),
    .column_mask_o(column_mask),
    .load_start_o(load_start),
    .snapshot_start_o(snapshot_start)
  );

  config_crossing u_config_crossing (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .clk(clk),
    .readout_rst_n(readout_rst_n),
    .scan_en_i(scan_en_i),
    .start_i(load_start),
    .readout_in_reset_i(readout_in_reset),
    .control_i(control),
    .window_length_i(window_length),
    .column_mask_i(column_mask),
    .load_busy_o(load_busy),
    .timer_enable_o(timer_enable),
    .strobe_enable_o(strobe_enable),
    .window_length_o(window_length_shadow),
    .column_mask_o(column_mask_shadow)
  );

  snapshot_crossing u_snapshot_crossing (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .clk(clk),
    .holding_rst_n(holding_rst_n),
    .scan_en_i(scan_en_i),
    .start_i(snapshot_start),
    .readout_in_reset_i(readout_in_reset),
    .busy_o(snapshot_busy),
    .hit_count_i(hit_count),
    .overflow_count_i(overflow_count),
    .hit_count_o(hit_count_snapshot),
    .overflow_count_o(overflow_count_snapshot)
  );

  // windows and counters
  window_generator u_window_generator (
    .clk(clk),
    .rst_n(readout_rst_n),
    .scan_en_i(scan_en_i),
    .timer_enable_i(timer_enable),
    .strobe_enable_i(strobe_enable),
    .window_length_i(window_length_shadow),
    .window_strobe_i(window_strobe_i),
    .hold_i(hold_q),
    .window_close_o(window_close),
    .window_ts_o(window_ts),
    .overflow_o(overflow)
  );

  hit_counters u_hit_counters (
    .clk(clk),
    .rst_n(readout_rst_n),
    .scan_en_i(scan_en_i),
    .hit_words_i(hit_words_q),
    .overflow_i(overflow),
    .hit_count_o(hit_count),
    .overflow_count_o(overflow_count)
  );

  // register stage in the top band for the close broadcast, the holds and the hit counts
  always_ff @(posedge clk or negedge readout_rst_n) begin
    if (!readout_rst_n) begin
      partition_close_q <= 1'b0;
      partition_ts_q <= '0;
      hold_q <= '0;
      hit_words_q <= '0;
    end else begin
      partition_close_q <= window_close;
      partition_ts_q <= window_ts;
      hold_q <= hold;
      hit_words_q <= hit_words;
    end
  end

  // partition streams
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_stream
    stream_receiver u_receiver (
      .clk(clk),
      .rst_n(readout_rst_n),
      .scan_en_i(scan_en_i),
      .stream_data_i(stream_data[p]),
      .stream_valid_i(stream_valid[p]),
      .stream_credit_o(stream_credit[p]),
      .head_data_o(head_data[p]),
      .head_valid_o(head_valid[p]),
      .pop_i(pop[p])
    );
  end

  final_concentrator u_final_concentrator (
    .clk(clk),
    .rst_n(readout_rst_n),
    .scan_en_i(scan_en_i),
    .head_data_i(head_data),
    .head_valid_i(head_valid),
    .pop_o(pop),
    .word_o(merged_word),
    .word_valid_o(merged_valid),
    .word_ready_i(merged_ready)
  );

  output_formatter u_output_formatter (
    .clk(clk),
    .rst_n(readout_rst_n),
    .scan_en_i(scan_en_i),
    .word_i(merged_word),
    .word_valid_i(merged_valid),
    .word_ready_o(merged_ready),
    .ser_data_o(ser_data_o),
    .ser_valid_o(ser_valid_o),
    .ser_ready_i(ser_ready_i)
  );

  // partitions
  eoc_partition u_partition0 (
    .clk(clk),
    .rst_n(readout_rst_n),
    .window_close_i(partition_close_q),
    .window_ts_i(partition_ts_q),
    .column_mask_i(column_mask_shadow[49:0]),
    .col_data_i(col_data_i[255:0]),
    .col_fast_or_i(col_fast_or_i[49:0]),
    .col_select_o(col_select_o[49:0]),
    .ts_query_o(ts_query_o[7:0]),
    .ts_tag_o(ts_tag_o[7:0]),
    .stream_data_o(stream_data[0]),
    .stream_valid_o(stream_valid[0]),
    .stream_credit_i(stream_credit[0]),
    .hit_words_o(hit_words[0]),
    .hold_o(hold[0]),
    .scan_en_i(scan_en_i),
    .test_mode_i(test_mode_i),
    .scan_in_i(scan_in_i[3:0]),
    .scan_out_o(partition_scan_out[0])
  );

  eoc_partition u_partition1 (
    .clk(clk),
    .rst_n(readout_rst_n),
    .window_close_i(partition_close_q),
    .window_ts_i(partition_ts_q),
    .column_mask_i(column_mask_shadow[99:50]),
    .col_data_i(col_data_i[511:256]),
    .col_fast_or_i(col_fast_or_i[99:50]),
    .col_select_o(col_select_o[99:50]),
    .ts_query_o(ts_query_o[15:8]),
    .ts_tag_o(ts_tag_o[15:8]),
    .stream_data_o(stream_data[1]),
    .stream_valid_o(stream_valid[1]),
    .stream_credit_i(stream_credit[1]),
    .hit_words_o(hit_words[1]),
    .hold_o(hold[1]),
    .scan_en_i(scan_en_i),
    .test_mode_i(test_mode_i),
    .scan_in_i(scan_in_i[7:4]),
    .scan_out_o(partition_scan_out[1])
  );

  eoc_partition u_partition2 (
    .clk(clk),
    .rst_n(readout_rst_n),
    .window_close_i(partition_close_q),
    .window_ts_i(partition_ts_q),
    .column_mask_i(column_mask_shadow[149:100]),
    .col_data_i(col_data_i[767:512]),
    .col_fast_or_i(col_fast_or_i[149:100]),
    .col_select_o(col_select_o[149:100]),
    .ts_query_o(ts_query_o[23:16]),
    .ts_tag_o(ts_tag_o[23:16]),
    .stream_data_o(stream_data[2]),
    .stream_valid_o(stream_valid[2]),
    .stream_credit_i(stream_credit[2]),
    .hit_words_o(hit_words[2]),
    .hold_o(hold[2]),
    .scan_en_i(scan_en_i),
    .test_mode_i(test_mode_i),
    .scan_in_i(scan_in_i[11:8]),
    .scan_out_o(partition_scan_out[2])
  );

  eoc_partition u_partition3 (
    .clk(clk),
    .rst_n(readout_rst_n),
    .window_close_i(partition_close_q),
    .window_ts_i(partition_ts_q),
    .column_mask_i(column_mask_shadow[199:150]),
    .col_data_i(col_data_i[1023:768]),
    .col_fast_or_i(col_fast_or_i[199:150]),
    .col_select_o(col_select_o[199:150]),
    .ts_query_o(ts_query_o[31:24]),
    .ts_tag_o(ts_tag_o[31:24]),
    .stream_data_o(stream_data[3]),
    .stream_valid_o(stream_valid[3]),
    .stream_credit_i(stream_credit[3]),
    .hit_words_o(hit_words[3]),
    .hold_o(hold[3]),
    .scan_en_i(scan_en_i),
    .test_mode_i(test_mode_i),
    .scan_in_i(scan_in_i[15:12]),
    .scan_out_o(partition_scan_out[3])
  );

  // chains 0 to 15 belong to the partitions, and the flow stitches 16 to 18
  assign scan_out_o = {3'b000, partition_scan_out[3], partition_scan_out[2], partition_scan_out[1],
                       partition_scan_out[0]};

endmodule
