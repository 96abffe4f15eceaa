module eoc_partition
  import eoc_pkg::*;
#(
  parameter int BARREL_DEPTH = 12,
  parameter int COLUMN_QUEUE_DEPTH = 4,
  parameter int STREAM_CREDITS = 8,
  parameter int HOLD_THRESHOLD = 252
) (
  input  logic clk,
  input  logic rst_n,
  input  logic window_close_i,
  input  logic [7:0] window_ts_i,
  input  logic [49:0] column_mask_i,
  input  logic [255:0] col_data_i,
  input  logic [49:0] col_fast_or_i,
  output logic [49:0] col_select_o,
  output logic [7:0] ts_query_o,
  output logic [7:0] ts_tag_o,
  output logic [31:0] stream_data_o,
  output logic stream_valid_o,
  input  logic stream_credit_i,
  output logic [1:0] hit_words_o,
  output logic hold_o,
  input  logic scan_en_i,
  input  logic test_mode_i,
  // verilator lint_off UNUSEDSIGNAL
  // scan chains are stitched by the flow
  input  logic [3:0] scan_in_i,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0] scan_out_o
);

  assign scan_out_o = '0;

  // sweeper and scan buffer
  logic capture;
  logic [5:0] capture_column;
  logic [7:0] capture_stamp;
  logic capture_last;
  logic capture_masked;
  logic dequeue;
  logic [49:0] sweep_select;

  sweeper #(
    .COLUMN_QUEUE_DEPTH(COLUMN_QUEUE_DEPTH),
    .HOLD_THRESHOLD(HOLD_THRESHOLD)
  ) u_sweeper (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en_i(scan_en_i),
    .window_close_i(window_close_i),
    .window_ts_i(window_ts_i),
    .column_mask_i(column_mask_i),
    .col_fast_or_i(col_fast_or_i),
    .credit_return_i(dequeue),
    .col_select_o(sweep_select),
    .ts_query_o(ts_query_o),
    .ts_tag_o(ts_tag_o),
    .hold_o(hold_o),
    .capture_o(capture),
    .capture_column_o(capture_column),
    .capture_stamp_o(capture_stamp),
    .capture_last_o(capture_last),
    .capture_masked_o(capture_masked)
  );

  // the selects are held low in test mode, because a scan pattern sets many select flops at once
  // and the columns would then drive the shared bus lines against each other
  assign col_select_o = sweep_select & ~{50{test_mode_i}};

  // column queue
  logic [7:0] freed;
  logic [255:0] head_data;
  logic [31:0] head_zone_fired;
  logic [15:0] head_lower_count;
  logic [31:0] head_hit_count;
  logic [5:0] head_column;
  logic [7:0] head_stamp;
  logic head_last;

  column_queue #(
    .DEPTH(COLUMN_QUEUE_DEPTH),
    .BARREL_DEPTH(BARREL_DEPTH)
  ) u_column_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en_i(scan_en_i),
    .capture_i(capture),
    .capture_column_i(capture_column),
    .capture_stamp_i(capture_stamp),
    .capture_last_i(capture_last),
    .capture_masked_i(capture_masked),
    .col_data_i(col_data_i),
    .freed_i(freed),
    .dequeue_o(dequeue),
    .head_data_o(head_data),
    .head_zone_fired_o(head_zone_fired),
    .head_lower_count_o(head_lower_count),
    .head_hit_count_o(head_hit_count),
    .head_column_o(head_column),
    .head_stamp_o(head_stamp),
    .head_last_o(head_last)
  );

  // sparsifiers and second-level barrels, one per quarter of the bus
  logic [4*ENTRY_WIDTH-1:0] head_entry;
  logic [4*ENTRY_WIDTH-1:0] second_entry;
  logic [7:0] head_valid;
  logic [7:0] pop;

  for (genvar k = 0; k < 4; k++) begin : g_quarter
    logic [7:0] slot_valid;
    logic [8*ENTRY_WIDTH-1:0] slot_entry;

    sparsifier #(
      .INDEX(k)
    ) u_sparsifier (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en_i(scan_en_i),
      .load_i(dequeue),
      .data_i(head_data[64 * k +: 64]),
      .zone_fired_i(head_zone_fired[8 * k +: 8]),
      .lower_count_i(head_lower_count[4 * k +: 4]),
      .hit_count_i(head_hit_count[8 * k +: 8]),
      .column_i(head_column),
      .stamp_i(head_stamp),
      .last_i(head_last),
      .slot_valid_o(slot_valid),
      .slot_entry_o(slot_entry)
    );

    barrel #(
      .DEPTH(BARREL_DEPTH)
    ) u_barrel (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en_i(scan_en_i),
      .slot_valid_i(slot_valid),
      .slot_entry_i(slot_entry),
      .pop_i(pop[2 * k +: 2]),
      .head_entry_o(head_entry[ENTRY_WIDTH * k +: ENTRY_WIDTH]),
      .second_entry_o(second_entry[ENTRY_WIDTH * k +: ENTRY_WIDTH]),
      .head_valid_o(head_valid[2 * k +: 2]),
      .freed_o(freed[2 * k +: 2])
    );
  end

  // concentrator, first-level barrel and stream
  concentrator #(
    .STREAM_CREDITS(STREAM_CREDITS)
  ) u_concentrator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en_i(scan_en_i),
    .head_entry_i(head_entry),
    .second_entry_i(second_entry),
    .head_valid_i(head_valid),
    .pop_o(pop),
    .stream_data_o(stream_data_o),
    .stream_valid_o(stream_valid_o),
    .stream_credit_i(stream_credit_i),
    .hit_words_o(hit_words_o)
  );

endmodule
