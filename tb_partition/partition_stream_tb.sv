module partition_stream_tb;

  localparam int STREAM_CREDITS = 8;
  localparam int HOLD_THRESHOLD = 252;
  localparam int SLOTS = 1024;
  localparam realtime PERIOD = 7.5;
  localparam longint CYCLE_LIMIT = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic window_close_i = 1'b0;
  logic [7:0] window_ts_i = '0;
  logic [49:0] column_mask_i = '0;
  logic [255:0] col_data_i = '0;
  logic [49:0] col_fast_or_i = '0;
  logic [49:0] col_select_o;
  logic [7:0] ts_query_o;
  logic [7:0] ts_tag_o;
  logic [31:0] stream_data_o;
  logic stream_valid_o;
  logic stream_credit_i = 1'b0;
  logic [1:0] hit_words_o;
  logic hold_o;
  logic [3:0] scan_out_o;

  eoc_partition dut (
    .clk(clk),
    .rst_n(rst_n),
    .window_close_i(window_close_i),
    .window_ts_i(window_ts_i),
    .column_mask_i(column_mask_i),
    .col_data_i(col_data_i),
    .col_fast_or_i(col_fast_or_i),
    .col_select_o(col_select_o),
    .ts_query_o(ts_query_o),
    .ts_tag_o(ts_tag_o),
    .stream_data_o(stream_data_o),
    .stream_valid_o(stream_valid_o),
    .stream_credit_i(stream_credit_i),
    .hit_words_o(hit_words_o),
    .hold_o(hold_o),
    .scan_en_i(1'b0),
    .test_mode_i(1'b0),
    .scan_in_i(4'd0),
    .scan_out_o(scan_out_o)
  );

  always #(PERIOD / 2) clk = ~clk;

  longint cycle = 0;
  int errors = 0;

  // loop bounds are variables, so that Verilator does not unroll the bench's loops and the build
  // stays short
  int column_count = 50;
  int zone_count = 32;
  int row_count = 256;
  int stamp_count = 256;
  int slot_count = SLOTS;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // bench state, cleared with the readout reset
  int closes;
  int ended;
  int words_sent;
  int credits_returned;
  int buffered;
  int hits_received;
  longint hit_words_total;
  logic [7:0] tag_expected;
  int query_countdown;
  logic [7:0] query_stamp;
  logic [49:0] mask_previous;
  bit in_window;
  int quarter_last [4];
  bit got_flag [50][32];
  logic [7:0] got_pattern [50][32];

  // matrix: pixels[c][s] holds the rows of column c with a hit tagged s
  logic [255:0] pixels [50][256];
  logic [255:0] occupied [50];
  logic [7:0] sampled_tag;
  int driven_column;
  logic [7:0] driven_query;
  logic [255:0] driven_rows;
  int arrivals[$];

  // expectation: rows stored for window w, and how each of its columns was read
  logic [255:0] window_rows [SLOTS][50];
  bit read_seen [SLOTS][50];
  bit read_masked [SLOTS][50];

  // figures
  int windows_total = 0;
  int hit_words_checked = 0;
  int masked_reads = 0;
  int most_outstanding = 0;
  int most_backlog = 0;
  int stalled_cycles = 0;

  // sequence controls
  int drain_percent = 100;
  bit vary_drain = 1'b0;
  int hit_rate = 0;
  bit vary_mask = 1'b0;
  logic [7:0] stamp = '0;

  function automatic int window_of(logic [7:0] tag);
    return closes - int'(8'(closes[7:0] - tag));
  endfunction

  function automatic void clear_state();
    closes = 0;
    ended = 0;
    words_sent = 0;
    credits_returned = 0;
    buffered = 0;
    hits_received = 0;
    hit_words_total = 0;
    tag_expected = '0;
    query_countdown = 0;
    query_stamp = '0;
    mask_previous = '0;
    in_window = 1'b0;
    sampled_tag = '0;
    driven_column = -1;
    driven_query = '0;
    driven_rows = '0;
    arrivals.delete();
    for (int c = 0; c < column_count; c++) begin
      occupied[c] = '0;
      for (int s = 0; s < stamp_count; s++) pixels[c][s] = '0;
      for (int w = 0; w < slot_count; w++) begin
        window_rows[w][c] = '0;
        read_seen[w][c] = 1'b0;
        read_masked[w][c] = 1'b0;
      end
    end
  endfunction

  function automatic void open_window();
    in_window = 1'b1;
    for (int k = 0; k < 4; k++) quarter_last[k] = -1;
    for (int c = 0; c < column_count; c++)
      for (int z = 0; z < zone_count; z++) begin
        got_flag[c][z] = 1'b0;
        got_pattern[c][z] = '0;
      end
  endfunction

  // hit words of window w against the pixels stored with its stamp
  function automatic void close_window(int w);
    int slot;
    int mismatches;
    slot = w % SLOTS;
    mismatches = 0;
    for (int c = 0; c < column_count; c++) begin
      logic [255:0] rows;
      rows = window_rows[slot][c];
      if (rows != '0 && !read_seen[slot][c])
        fail($sformatf("window %0d: column %0d holds hits and was not read before the end word", w, c));
      for (int z = 0; z < zone_count; z++) begin
        logic [7:0] expected;
        expected = (read_seen[slot][c] && !read_masked[slot][c]) ? rows[8 * z +: 8] : 8'd0;
        if (expected != got_pattern[c][z]) begin
          string note;
          note = "";
          if (read_masked[slot][c] && rows != '0) note = " (masked)";
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("window %0d: column %0d zone %0d pattern %02h, expected %02h%s", w, c, z,
                           got_pattern[c][z], expected, note));
        end
      end
      window_rows[slot][c] = '0;
      read_seen[slot][c] = 1'b0;
      read_masked[slot][c] = 1'b0;
    end
    in_window = 1'b0;
    windows_total++;
  endfunction

  // one word of the partition stream
  function automatic void check_word(logic [31:0] word);
    logic [7:0] window_stamp;
    window_stamp = 8'(ended);
    case (word[31:30])
      2'b01: begin
        if (in_window) begin
          fail($sformatf("header %08h inside window %0d", word, ended));
          close_window(ended);
          ended++;
          window_stamp = 8'(ended);
        end
        if (word[29:27] != 3'd0) fail($sformatf("header %08h: bits [29:27] not 0", word));
        if (word[18:0] != 19'd0) fail($sformatf("header %08h: bits [18:0] not 0", word));
        if (word[26:19] != window_stamp)
          fail($sformatf("header %08h: stamp %0d, expected %0d", word, word[26:19], window_stamp));
        if (ended >= closes) fail($sformatf("header %08h of window %0d before its close", word, ended));
        open_window();
      end
      2'b00: begin
        int column;
        int zone;
        int key;
        column = int'(word[18:13]);
        zone = int'(word[12:8]);
        key = 32 * column + zone;
        if (!in_window) fail($sformatf("hit word %08h outside a window", word));
        if (word[29:28] != 2'd0) fail($sformatf("hit word %08h: sub-matrix field %0d, expected 0", word, word[29:28]));
        if (word[27] != 1'b0) fail($sformatf("hit word %08h: bit 27 not 0", word));
        if (word[26:19] != window_stamp)
          fail($sformatf("hit word %08h: stamp %0d, expected %0d", word, word[26:19], window_stamp));
        if (word[7:0] == 8'd0) fail($sformatf("hit word %08h: empty pattern", word));
        if (column > 49) begin
          fail($sformatf("hit word %08h: column %0d", word, column));
        end else if (in_window) begin
          if (got_flag[column][zone]) fail($sformatf("hit word %08h: column %0d zone %0d sent twice", word, column, zone));
          if (key <= quarter_last[zone / 8])
            fail($sformatf("hit word %08h: column %0d zone %0d out of order within quarter %0d", word, column, zone,
                           zone / 8));
          quarter_last[zone / 8] = key;
          got_flag[column][zone] = 1'b1;
          got_pattern[column][zone] = word[7:0];
        end
        hits_received++;
        hit_words_checked++;
      end
      2'b10: begin
        if (word[29:27] != 3'd0) fail($sformatf("end word %08h: bits [29:27] not 0", word));
        if (word[18:0] != 19'd0) fail($sformatf("end word %08h: bits [18:0] not 0", word));
        if (word[26:19] != window_stamp)
          fail($sformatf("end word %08h: stamp %0d, expected %0d", word, word[26:19], window_stamp));
        if (!in_window) begin
          fail($sformatf("end word %08h without a header", word));
        end else begin
          close_window(ended);
          ended++;
        end
      end
      default: fail($sformatf("word %08h of type 11", word));
    endcase
  endfunction

  // outputs held at 0 in reset
  always @(posedge clk) begin
    if (!rst_n && {col_select_o, ts_query_o, ts_tag_o, stream_data_o, stream_valid_o, hit_words_o, hold_o,
                   scan_out_o} != '0)
      fail("an output is not 0 while rst_n is low");
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_state();
      col_data_i <= '0;
      col_fast_or_i <= '0;
      stream_credit_i <= 1'b0;
    end else begin
      logic [255:0] noise;
      logic [49:0] fast_or;

      // matrix ports
      if (ts_tag_o != tag_expected) fail($sformatf("ts_tag_o %0d, expected %0d", ts_tag_o, tag_expected));
      if (!$onehot0(col_select_o)) fail($sformatf("col_select_o %013h has more than one bit set", col_select_o));
      if (scan_out_o != '0) fail("scan_out_o not 0");

      // map query loaded two edges after the close
      if (query_countdown > 0) begin
        query_countdown--;
        if (query_countdown == 0 && (col_select_o != '0 || ts_query_o != query_stamp))
          fail($sformatf("no map query for stamp %0d two edges after its close (select %013h, query %0d)", query_stamp,
                         col_select_o, ts_query_o));
      end

      // the read of the last cycle clears the pixels that it drove
      if (driven_column >= 0) begin
        pixels[driven_column][driven_query] &= ~driven_rows;
        occupied[driven_column] &= ~driven_rows;
      end

      // hits of the last cycle take the tag sampled at its start
      foreach (arrivals[i]) begin
        int column;
        int row;
        int slot;
        column = arrivals[i] >> 8;
        row = arrivals[i] & 'hFF;
        if (!occupied[column][row]) begin
          slot = window_of(sampled_tag) % SLOTS;
          occupied[column][row] = 1'b1;
          pixels[column][sampled_tag][row] = 1'b1;
          window_rows[slot][column][row] = 1'b1;
        end
      end
      arrivals.delete();

      // select and query loaded at the last edge, mask bit taken at that edge
      driven_column = -1;
      driven_rows = '0;
      if (col_select_o != '0 && $onehot(col_select_o)) begin
        int window;
        int slot;
        for (int c = 0; c < column_count; c++)
          if (col_select_o[c]) driven_column = c;
        window = window_of(ts_query_o);
        slot = window % SLOTS;
        if (window >= closes) fail($sformatf("column %0d selected for stamp %0d, which is not closed", driven_column,
                                             ts_query_o));
        if (read_seen[slot][driven_column])
          fail($sformatf("column %0d selected twice for window %0d", driven_column, window));
        if (pixels[driven_column][ts_query_o] == '0)
          fail($sformatf("column %0d selected for window %0d without a hit", driven_column, window));
        read_seen[slot][driven_column] = 1'b1;
        read_masked[slot][driven_column] = mask_previous[driven_column];
        if (mask_previous[driven_column]) masked_reads++;
        driven_query = ts_query_o;
        driven_rows = pixels[driven_column][ts_query_o];
      end
      for (int c = 0; c < column_count; c++) fast_or[c] = |pixels[c][ts_query_o];
      noise = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      col_data_i <= (driven_column >= 0) ? driven_rows : noise;
      col_fast_or_i <= fast_or;
      sampled_tag = ts_tag_o;
      mask_previous = column_mask_i;

      // receive buffer of the top: a freed word returns one credit pulse
      if (buffered > 0 && $urandom_range(99) < drain_percent) begin
        buffered--;
        stream_credit_i <= 1'b1;
      end else begin
        stream_credit_i <= 1'b0;
      end
      if (buffered > 0 && drain_percent == 0) stalled_cycles++;
      if (stream_valid_o) begin
        words_sent++;
        buffered++;
        if (words_sent - credits_returned > STREAM_CREDITS)
          fail($sformatf("%0d words outstanding, %0d credits", words_sent - credits_returned, STREAM_CREDITS));
        if (words_sent - credits_returned > most_outstanding) most_outstanding = words_sent - credits_returned;
        check_word(stream_data_o);
      end
      credits_returned += int'(stream_credit_i);

      // hit word count and hold
      if (hit_words_o == 2'd3) fail("hit_words_o is 3");
      hit_words_total += hit_words_o;
      if (hit_words_total < hits_received)
        fail($sformatf("%0d hit words on the stream, only %0d counted on hit_words_o", hits_received, hit_words_total));
      if (closes - ended > most_backlog) most_backlog = closes - ended;
      if (hold_o && closes - ended < HOLD_THRESHOLD - 8)
        fail($sformatf("hold_o is 1 with %0d windows closed and not ended", closes - ended));

      // window close sampled here
      if (window_close_i) begin
        if (window_ts_i != tag_expected) fail($sformatf("bench: window_ts_i %0d, ts_tag_o %0d", window_ts_i, tag_expected));
        tag_expected = window_ts_i + 8'd1;
        query_countdown = 3;
        query_stamp = window_ts_i;
        closes++;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("cycle limit reached, %0d windows closed, %0d ended on the stream", closes, ended));
      verdict();
    end
    if (errors >= 100) verdict();
  end

  // stimulus, driven at the falling edge
  function automatic logic [49:0] random_mask();
    int pick;
    pick = $urandom_range(9);
    if (pick < 5) return '0;
    if (pick < 9) return 50'({$urandom, $urandom} & {$urandom, $urandom} & {$urandom, $urandom});
    return '1;
  endfunction

  function automatic void add_hits();
    int column;
    int pick;
    logic [255:0] rows;
    if ($urandom_range(999) >= hit_rate) return;
    column = $urandom_range(49);
    pick = $urandom_range(99);
    rows = '0;
    if (pick < 70) begin
      rows[$urandom_range(255)] = 1'b1;
    end else if (pick < 95) begin
      int first;
      int length;
      first = $urandom_range(255);
      length = $urandom_range(24, 2);
      for (int r = first; r < first + length && r < row_count; r++) rows[r] = 1'b1;
    end else begin
      rows = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
    for (int r = 0; r < row_count; r++)
      if (rows[r]) arrivals.push_back((column << 8) | r);
  endfunction

  task automatic step();
    @(negedge clk);
    window_close_i = 1'b0;
    add_hits();
    if (vary_mask && $urandom_range(39) == 0) column_mask_i = random_mask();
    if (vary_drain && $urandom_range(149) == 0) begin
      case ($urandom_range(7))
        0: drain_percent = 0;
        1: drain_percent = 20;
        2: drain_percent = 60;
        default: drain_percent = 100;
      endcase
    end
  endtask

  // a close due while hold_o is high is deferred and the window runs on, as in the top
  task automatic close_after(int length);
    repeat (length) step();
    while (hold_o) repeat (length) step();
    window_close_i = 1'b1;
    window_ts_i = stamp;
    stamp++;
  endtask

  function automatic int random_length();
    int pick;
    pick = $urandom_range(9);
    if (pick < 3) return 8;
    if (pick < 8) return $urandom_range(20, 9);
    return $urandom_range(60, 21);
  endfunction

  task automatic readout_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    window_close_i = 1'b0;
    stamp = '0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // with no credit returned after reset, exactly STREAM_CREDITS words leave
  task automatic credit_start(int reset_number);
    vary_drain = 1'b0;
    drain_percent = 0;
    hit_rate = 0;
    repeat (3) step();
    repeat (6) close_after(8);
    repeat (150) step();
    if (words_sent != STREAM_CREDITS)
      fail($sformatf("reset %0d: %0d words sent with no credit returned, expected %0d", reset_number, words_sent,
                     STREAM_CREDITS));
    drain_percent = 100;
  endtask

  task automatic traffic(int windows, int rate);
    hit_rate = rate;
    vary_mask = 1'b1;
    vary_drain = 1'b1;
    repeat (windows) close_after(random_length());
  endtask

  task automatic verdict();
    $display("NOTE cycles %0d, windows %0d, hit words %0d, masked reads %0d, most outstanding %0d, %s %0d, %s %0d",
             cycle, windows_total, hit_words_checked, masked_reads, most_outstanding, "most windows behind",
             most_backlog, "stalled cycles", stalled_cycles);
    if (errors == 0) $display("PARTITION STREAM PASS");
    else $display("PARTITION STREAM FAIL: %0d errors", errors);
    $finish;
  endtask

  // drain everything and check that every closed window ended
  task automatic settle(string phase);
    int waited;
    hit_rate = 0;
    vary_drain = 1'b0;
    drain_percent = 100;
    close_after(8);
    close_after(8);
    waited = 0;
    while (ended < closes && waited < 20000) begin
      step();
      waited++;
    end
    repeat (50) step();
    if (ended != closes) fail($sformatf("%s: %0d windows closed, %0d ended on the stream", phase, closes, ended));
    if (in_window) fail($sformatf("%s: window %0d has no end word", phase, ended));
    for (int c = 0; c < column_count; c++)
      if (occupied[c] != '0) fail($sformatf("%s: column %0d still holds hits", phase, c));
    if (hit_words_total != hits_received)
      fail($sformatf("%s: hit_words_o counted %0d hit words, %0d on the stream", phase, hit_words_total,
                     hits_received));
    if (buffered != 0 || words_sent != credits_returned)
      fail($sformatf("%s: %0d words sent, %0d credits returned", phase, words_sent, credits_returned));
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // reset asserted by an edge before the first clock, since flops behind clock gates take it only there
    #1 rst_n = 1'b0;
    readout_reset(4);
    credit_start(1);
    traffic(800, 200);
    settle("first run");

    // reset with words outstanding and windows pending
    traffic(20, 200);
    drain_percent = 0;
    vary_drain = 1'b0;
    repeat (4) close_after(8);
    readout_reset(3);
    credit_start(2);
    traffic(60, 160);
    settle("after reset");

    verdict();
  end

endmodule
