`timescale 1ns/1ps
module snapshot_status_tb;

  localparam realtime CLK_PERIOD = 7.5;
  localparam realtime PCLK_PERIOD = 25.0;
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] SNAPSHOT = 12'h00C;
  localparam logic [11:0] COUNTERS = 12'h040;

  typedef logic [7:0][31:0] copy_t;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire [199:0] col_select_o;
  wire [31:0] ts_query_o;
  wire [31:0] ts_tag_o;
  wire [31:0] ser_data_o;
  wire ser_valid_o;
  wire [18:0] scan_out_o;

  eoc_top dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .col_data_i(1024'd0),
    .col_fast_or_i(200'd0),
    .col_select_o(col_select_o),
    .ts_query_o(ts_query_o),
    .ts_tag_o(ts_tag_o),
    .ser_data_o(ser_data_o),
    .ser_valid_o(ser_valid_o),
    .ser_ready_i(1'b1),
    .window_strobe_i(1'b0),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en_i(1'b0),
    .test_mode_i(1'b0),
    .scan_in_i(19'd0),
    .scan_out_o(scan_out_o)
  );

  int errors = 0;
  int seed = 1;
  integer rng = 1;
  string scene = "start-up";
  bit checking = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns, %s: %s", $realtime, scene, message);
  endtask

  function automatic int pick(input int low, input int high);
    return low + int'($unsigned($random(rng)) % (high - low + 1));
  endfunction

  // clocks
  // Every rising edge is numbered and its time kept. The numbers are updated before the edge, so a
  // process woken by the edge sees the new one.
  int clk_edge = 0;
  realtime clk_times [$];
  int stamp = 1;

  initial begin
    clk_times.push_back(0.0);
    forever begin
      #(CLK_PERIOD / 2);
      clk_edge++;
      clk_times.push_back($realtime);
      clk = 1'b1;
      #(CLK_PERIOD / 2);
      stamp = clk_edge + 1;
      clk = 1'b0;
    end
  end

  int pclk_edge = 0;
  realtime pclk_times [$];
  realtime pclk_phase = 0.0;
  realtime pclk_stretch = 0.0;
  bit pclk_run = 1'b0;

  initial begin
    pclk_times.push_back(0.0);
    wait (pclk_run);
    #(pclk_phase);
    forever begin
      pclk_edge++;
      pclk_times.push_back($realtime);
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2 + pclk_stretch);
      pclk_stretch = 0.0;
    end
  end

  // rising clk edges lie at 3.75 ns + 7.5k and rising pclk edges 25 ns apart, so every pclk edge has
  // the same offset from the clk grid modulo 2.5 ns
  function automatic bit clear_of_clk(input realtime t);
    realtime r;
    r = t - 3.75;
    r = r - 2.5 * $floor(r / 2.5);
    return r >= 0.3 && r <= 2.2;
  endfunction

  function automatic bit near_clk(input realtime t);
    realtime r;
    r = t - 3.75;
    r = r - CLK_PERIOD * $floor(r / CLK_PERIOD);
    return r < 0.2 || r > CLK_PERIOD - 0.2;
  endfunction

  // one longer low phase moves pclk against clk, called just after a rising pclk edge
  task automatic shift_pclk();
    realtime stretch;
    stretch = pick(0, 7499) / 1000.0;
    while (!clear_of_clk(pclk_times[pclk_edge] + PCLK_PERIOD + stretch)) stretch += 0.25;
    pclk_stretch = stretch;
    @(posedge pclk);
  endtask

  // counter inputs of the crossing
  // Word 2p is HIT_COUNT_p and word 2p+1 OVERFLOW_COUNT_p. Both carry the number of the rising clk
  // edge they are held at, times 8, plus the word number, so every copy names the edge it was taken at.
  logic [3:0][31:0] stamped_hits;
  logic [3:0][31:0] stamped_overflows;

  always @(stamp) begin
    for (int p = 0; p < 4; p++) begin
      stamped_hits[p] = {stamp[28:0], 3'(2 * p)};
      stamped_overflows[p] = {stamp[28:0], 3'(2 * p + 1)};
    end
  end

  function automatic int copy_edge(input copy_t copy);
    logic [31:0] word;
    logic [31:0] first;
    if (copy === '0) return 0;
    first = copy[0];
    for (int i = 0; i < 8; i++) begin
      word = copy[i];
      if ($isunknown(word) || word[2:0] !== 3'(i) || word[31:3] !== first[31:3]) return -1;
    end
    return int'(first[31:3]);
  endfunction

  function automatic string show(input copy_t copy);
    string text;
    logic [31:0] word;
    text = "";
    for (int i = 0; i < 8; i++) begin
      word = copy[i];
      if (i > 0) text = {text, " "};
      text = {text, $sformatf("%0d.%0d", word[31:3], word[2:0])};
    end
    return {"(clk edge.word) ", text};
  endfunction

  function automatic copy_t readable_copy();
    copy_t copy;
    copy[0] = dut.u_snapshot_crossing.g_partition[0].hit_readable_q;
    copy[1] = dut.u_snapshot_crossing.g_partition[0].overflow_readable_q;
    copy[2] = dut.u_snapshot_crossing.g_partition[1].hit_readable_q;
    copy[3] = dut.u_snapshot_crossing.g_partition[1].overflow_readable_q;
    copy[4] = dut.u_snapshot_crossing.g_partition[2].hit_readable_q;
    copy[5] = dut.u_snapshot_crossing.g_partition[2].overflow_readable_q;
    copy[6] = dut.u_snapshot_crossing.g_partition[3].hit_readable_q;
    copy[7] = dut.u_snapshot_crossing.g_partition[3].overflow_readable_q;
    return copy;
  endfunction

  function automatic copy_t holding_copy();
    copy_t copy;
    copy[0] = dut.u_snapshot_crossing.g_partition[0].hit_holding_q;
    copy[1] = dut.u_snapshot_crossing.g_partition[0].overflow_holding_q;
    copy[2] = dut.u_snapshot_crossing.g_partition[1].hit_holding_q;
    copy[3] = dut.u_snapshot_crossing.g_partition[1].overflow_holding_q;
    copy[4] = dut.u_snapshot_crossing.g_partition[2].hit_holding_q;
    copy[5] = dut.u_snapshot_crossing.g_partition[2].overflow_holding_q;
    copy[6] = dut.u_snapshot_crossing.g_partition[3].hit_holding_q;
    copy[7] = dut.u_snapshot_crossing.g_partition[3].overflow_holding_q;
    return copy;
  endfunction

  // readout resets
  // For each reset: the fall, the last pclk edge before it, the rise and the release, which is the
  // second rising clk edge after the rise.
  realtime reset_fall [$];
  int reset_edge [$];
  realtime reset_rise [$];
  realtime reset_release [$];
  int release_count = 0;

  always @(negedge rst_n) begin
    if (checking) begin
      reset_fall.push_back($realtime);
      reset_edge.push_back(pclk_times[pclk_edge] < $realtime ? pclk_edge : pclk_edge - 1);
      reset_rise.push_back(0.0);
      reset_release.push_back(0.0);
    end
  end

  always @(posedge rst_n) begin
    if (checking && reset_fall.size() > 0) begin
      reset_rise[reset_rise.size() - 1] = $realtime;
      release_count = 0;
    end
  end

  always @(posedge clk) begin
    int last;
    last = reset_fall.size() - 1;
    if (last >= 0 && reset_rise[last] > 0.0 && reset_release[last] == 0.0) begin
      release_count++;
      if (release_count == 2) reset_release[last] = $realtime;
    end
  end

  function automatic int first_pclk_after(input realtime t);
    int s;
    if (t == 0.0 || pclk_times[pclk_edge] <= t) return 0;
    s = pclk_edge;
    while (s > 1 && pclk_times[s - 1] > t) s--;
    return s;
  endfunction

  // How the slave must judge a transfer that completes at edge done: 1 with the readout domain in
  // reset, 0 running, -1 either. The first three edges after the fall may still be served as running,
  // and the synchronized view falls at the fourth pclk edge after the release.
  function automatic int slave_view(input int done);
    int view;
    int first;
    view = 0;
    for (int r = (reset_fall.size() > 4 ? reset_fall.size() - 4 : 0); r < reset_fall.size(); r++) begin
      first = first_pclk_after(reset_release[r]);
      if (done > reset_edge[r] && (first == 0 || done < first + 4)) begin
        if (done > reset_edge[r] + 3) view = 1;
        else if (view == 0) view = -1;
      end
    end
    return view;
  endfunction

  // STATUS.readout_in_reset for a read completing at edge done: 1 once the setup edge is 1 ns or more
  // after the fall, until the fourth pclk edge after the release
  function automatic int status_view(input int done);
    int view;
    int first;
    view = 0;
    for (int r = (reset_fall.size() > 4 ? reset_fall.size() - 4 : 0); r < reset_fall.size(); r++) begin
      first = first_pclk_after(reset_release[r]);
      if (done > reset_edge[r] && (first == 0 || done < first + 4)) begin
        if (pclk_times[done - 1] >= reset_fall[r] + 1.0) view = 1;
        else if (view == 0) view = -1;
      end
    end
    return view;
  endfunction

  // snapshot requests, one at a time
  int accept_edge = -1;
  int requests = 0;
  int requests_ended = 0;
  int request_edge = 0;
  realtime request_time = 0.0;
  copy_t request_previous;
  copy_t request_copy;
  bit request_loaded = 1'b0;
  int request_copies = 0;
  bit request_touched = 1'b0;

  // figures for the notes
  int loads_kept = 0;
  int loads_new = 0;
  int copies_dropped = 0;
  int early_accepted = 0;
  int early_refused = 0;
  int shortest_busy = 1000;
  int longest_busy = 0;
  int tightest_margin = 1000;
  int status_reads = 0;
  int status_ones = 0;
  int status_zeros = 0;
  int status_first = 0;
  int counter_reads = 0;
  int counter_refused = 0;
  int last_done = 0;
  int config_edge = 0;
  int shortest_load = 1000;
  int longest_load = 0;

  // apb master
  // The master drives at rising pclk edges like a synchronous bridge, so that the slave outputs may
  // move only at those edges. A task is called just after a rising edge and returns just after the
  // edge that completes the transfer, so calls run back to back.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic error, output logic [31:0] read_data);
    logic busy;
    logic load;
    copy_t readable;
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    @(posedge pclk);
    last_done = pclk_edge;
    error = pslverr;
    read_data = prdata;
    busy = dut.snapshot_busy;
    load = dut.load_busy;
    readable = readable_copy();
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
    if (checking) check_transfer(write, address, error, read_data, pclk_edge, busy, load, readable);
  endtask

  task automatic check_transfer(input bit write, input logic [11:0] address, input logic error,
                                input logic [31:0] read_data, input int done, input logic busy, input logic load,
                                input copy_t readable);
    int view;
    int expected;
    int index;
    string name;
    name = $sformatf("read of 0x%03h completing at pclk edge %0d", address, done);
    if (write) name = {"write", name.substr(4, name.len() - 1)};
    view = slave_view(done);
    if (pready !== 1'b1) fail($sformatf("%s: pready %b", name, pready));
    if ($isunknown(error) || $isunknown(read_data)) fail($sformatf("%s: pslverr %b prdata %h", name, error, read_data));
    if (error === 1'b1 && read_data !== '0) fail($sformatf("%s: PSLVERR with prdata %h", name, read_data));

    if (write && address == SNAPSHOT) begin
      if (view == -1) begin
        if (error) early_refused++;
        else early_accepted++;
      end
      if (error === 1'b0) begin
        if (busy !== 1'b0) fail($sformatf("%s: accepted while snapshot_busy was %b", name, busy));
        if (view == 1) fail($sformatf("%s: accepted while the readout domain was in reset", name));
        if (requests != requests_ended) fail($sformatf("%s: accepted while the write at edge %0d was still running", name, request_edge));
        requests++;
        accept_edge = done;
        request_edge = done;
        request_time = pclk_times[done];
        request_previous = readable;
        request_loaded = 1'b0;
        request_copies = 0;
        request_touched = view != 0;
      end else if (busy === 1'b0 && view == 0) begin
        fail($sformatf("%s: PSLVERR with snapshot_busy 0 and the readout domain running", name));
      end
    end else if (write && address == CONTROL) begin
      if (error === 1'b0 && load !== 1'b0) fail($sformatf("%s: accepted with load_busy %b", name, load));
      if (error === 1'b0 && view == 1) fail($sformatf("%s: accepted while the readout domain was in reset", name));
      if (error === 1'b1 && load === 1'b0 && view == 0) fail($sformatf("%s: PSLVERR with load_busy 0 and the readout domain running", name));
      if (error === 1'b0) config_edge = done;
    end else if (!write && address == STATUS) begin
      status_reads++;
      if (error !== 1'b0) begin
        fail($sformatf("%s: PSLVERR", name));
      end else begin
        expected = status_view(done);
        if (read_data[31:3] !== '0) fail($sformatf("%s: unused bits set, %h", name, read_data));
        if (read_data[1] !== busy)
          fail($sformatf("%s: snapshot_busy reads %b while the crossing held %b", name, read_data[1], busy));
        if (read_data[0] !== load) fail($sformatf("%s: load_busy reads %b while the crossing held %b", name, read_data[0], load));
        if (expected >= 0 && read_data[2] !== expected[0]) begin
          if (expected == 1)
            fail($sformatf("%s: readout_in_reset reads 0, setup edge %0d at %0.3f ns, rst_n fell at %0.3f ns", name, done - 1,
                           pclk_times[done - 1], reset_fall[reset_fall.size() - 1]));
          else
            fail($sformatf("%s: readout_in_reset reads 1 after its release", name));
        end
        if (expected == 1) status_ones++;
        if (expected == 0) status_zeros++;
        if (expected == 1 && reset_fall.size() > 0 && pclk_times[done - 1] - reset_fall[reset_fall.size() - 1] < PCLK_PERIOD)
          status_first++;
      end
    end else if (!write && address >= COUNTERS && address < COUNTERS + 12'h020) begin
      counter_reads++;
      index = (address - COUNTERS) / 4;
      if (error === 1'b1) counter_refused++;
      if (error === 1'b0 && view == 1) fail($sformatf("%s: served while the readout domain was in reset", name));
      if (error === 1'b1 && view == 0) fail($sformatf("%s: PSLVERR with the readout domain running", name));
      if (error === 1'b0 && read_data !== readable[index])
        fail($sformatf("%s: returned %h while the readable register held %h", name, read_data, readable[index]));
    end
  endtask

  // slave outputs
  // The RTL has no delays, so prdata and pslverr may move only in the time step of a rising pclk edge.
  always @(prdata or pslverr) begin
    if (checking && presetn === 1'b1 && $realtime != pclk_times[pclk_edge])
      fail($sformatf("prdata %h pslverr %b changed %0.3f ns after pclk edge %0d, psel %b penable %b", prdata, pslverr,
                     $realtime - pclk_times[pclk_edge], pclk_edge, psel, penable));
  end

  // holding registers
  realtime holding_changes [$];
  copy_t holding_before;

  always @(dut.u_snapshot_crossing.g_partition[0].hit_holding_q or dut.u_snapshot_crossing.g_partition[0].overflow_holding_q or
           dut.u_snapshot_crossing.g_partition[1].hit_holding_q or dut.u_snapshot_crossing.g_partition[1].overflow_holding_q or
           dut.u_snapshot_crossing.g_partition[2].hit_holding_q or dut.u_snapshot_crossing.g_partition[2].overflow_holding_q or
           dut.u_snapshot_crossing.g_partition[3].hit_holding_q or dut.u_snapshot_crossing.g_partition[3].overflow_holding_q) begin
    if (checking) begin
      if (holding_changes.size() == 0 || holding_changes[$] != $realtime) holding_changes.push_back($realtime);
      if ($realtime != clk_times[clk_edge]) fail($sformatf("holding registers changed %0.3f ns after clk edge %0d",
                                                          $realtime - clk_times[clk_edge], clk_edge));
    end
  end

  always @(negedge clk) begin
    copy_t now;
    if (checking) begin
      now = holding_copy();
      if (now !== holding_before) begin
        if (copy_edge(now) != clk_edge)
          fail($sformatf("holding registers at clk edge %0d hold %s", clk_edge, show(now)));
        if (requests == requests_ended) begin
          fail($sformatf("holding registers copied at clk edge %0d with no snapshot running", clk_edge));
        end else begin
          if (request_copies > 0)
            fail($sformatf("holding registers copied again at clk edge %0d for the write at pclk edge %0d", clk_edge, request_edge));
          if (clk_times[clk_edge] <= request_time)
            fail($sformatf("holding registers copied at clk edge %0d, before the write at pclk edge %0d", clk_edge, request_edge));
          request_copies++;
        end
      end
      holding_before = now;
    end
  end

  // Earliest edge at which snapshot_busy may fall: the request passes two clk flops, the copy and its
  // acknowledge take one more clk edge at least, and the acknowledge passes two pclk flops. This is
  // the second pclk edge after the third clk edge after the write.
  function automatic int earliest_busy_fall(input realtime written);
    int c;
    int s;
    c = clk_edge;
    while (c > 1 && clk_times[c - 1] > written) c--;
    c += 2;
    if (c > clk_edge) return pclk_edge + 2;
    s = first_pclk_after(clk_times[c]);
    if (s == 0) return pclk_edge + 2;
    return s + 1;
  endfunction

  // busy and readable registers, 1 ns after every rising pclk edge
  logic busy_before;
  logic load_before;
  copy_t readable_before;

  always @(posedge pclk) begin
    int edge_now;
    copy_t holding_at_edge;
    edge_now = pclk_edge;
    holding_at_edge = holding_copy();
    #1;
    if (checking) check_edge(edge_now, holding_at_edge);
  end

  task automatic check_edge(input int edge_now, input copy_t holding_at_edge);
    logic busy;
    copy_t readable;
    int copied;
    int bound;
    busy = dut.snapshot_busy;
    readable = readable_copy();
    if ($isunknown(busy)) fail($sformatf("snapshot_busy %b after pclk edge %0d", busy, edge_now));

    if (busy === 1'b1 && busy_before === 1'b0 && accept_edge != edge_now)
      fail($sformatf("snapshot_busy rose at pclk edge %0d, no SNAPSHOT write was accepted there", edge_now));
    if (accept_edge == edge_now && busy !== 1'b1) fail($sformatf("snapshot_busy 0 after the write accepted at pclk edge %0d", edge_now));

    // readable registers
    if (readable !== readable_before) begin
      copied = copy_edge(readable);
      if (busy_before !== 1'b1) fail($sformatf("readable registers changed at pclk edge %0d with snapshot_busy 0", edge_now));
      else if (requests == requests_ended) fail($sformatf("readable registers changed at pclk edge %0d with no snapshot running", edge_now));
      else if (request_loaded) fail($sformatf("readable registers loaded again at pclk edge %0d for the write at edge %0d", edge_now, request_edge));
      if (copied < 0 || copied > clk_edge) begin
        fail($sformatf("readable registers changed at pclk edge %0d to %s, from %s", edge_now, show(readable), show(readable_before)));
      end else begin
        if (clk_times[copied] <= request_time)
          fail($sformatf("copy loaded at pclk edge %0d was taken at clk edge %0d (%0.3f ns), not after the write at pclk edge %0d (%0.3f ns)",
                         edge_now, copied, clk_times[copied], request_edge, request_time));
        // a readout reset between the write and the load withdraws the snapshot, also one that fell
        // before the write and released after it
        foreach (reset_fall[r])
          if ((reset_release[r] == 0.0 || reset_release[r] > request_time) && clk_times[copied] >= reset_fall[r])
            fail($sformatf("copy loaded at pclk edge %0d was taken at clk edge %0d (%0.3f ns), not before the readout reset from %0.3f ns to %0.3f ns",
                           edge_now, copied, clk_times[copied], reset_fall[r], reset_release[r]));
      end
      foreach (holding_changes[i])
        if (holding_changes[i] > pclk_times[edge_now - 1] && holding_changes[i] < pclk_times[edge_now])
          fail($sformatf("holding registers changed at %0.3f ns, in the pclk period before the load at edge %0d", holding_changes[i],
                         edge_now));
      if (readable !== holding_at_edge)
        fail($sformatf("readable registers loaded %s at pclk edge %0d while the holding registers held %s", show(readable),
                       edge_now, show(holding_at_edge)));
      request_loaded = 1'b1;
      request_copy = readable;
    end

    // end of a snapshot
    if (busy_before === 1'b1 && busy === 1'b0) begin
      if (requests == requests_ended) begin
        fail($sformatf("snapshot_busy fell at pclk edge %0d with no snapshot running", edge_now));
      end else begin
        requests_ended++;
        bound = earliest_busy_fall(request_time);
        if (edge_now < bound)
          fail($sformatf("snapshot_busy fell at pclk edge %0d for the write at edge %0d, its acknowledge can be back at edge %0d at the earliest",
                         edge_now, request_edge, bound));
        if (edge_now - bound < tightest_margin) tightest_margin = edge_now - bound;
        if (!request_touched) begin
          if (edge_now - request_edge < shortest_busy) shortest_busy = edge_now - request_edge;
          if (edge_now - request_edge > longest_busy) longest_busy = edge_now - request_edge;
        end
        if (request_loaded) begin
          loads_new++;
          if (readable !== request_copy) fail($sformatf("readable registers at the end hold %s, not the copy %s", show(readable), show(request_copy)));
        end else begin
          loads_kept++;
          if (request_copies > 0) copies_dropped++;
          if (readable !== request_previous) fail($sformatf("readable registers at the end hold %s, neither the previous copy nor a new one", show(readable)));
          if (!request_touched)
            fail($sformatf("snapshot for the write at pclk edge %0d ended at edge %0d without a new copy and without a readout reset",
                           request_edge, edge_now));
        end
      end
    end

    if (load_before === 1'b1 && dut.load_busy === 1'b0 && config_edge > 0) begin
      if (edge_now - config_edge < shortest_load) shortest_load = edge_now - config_edge;
      if (edge_now - config_edge > longest_load) longest_load = edge_now - config_edge;
      config_edge = 0;
    end

    busy_before = busy;
    load_before = dut.load_busy;
    readable_before = readable;
    if (holding_changes.size() > 16) void'(holding_changes.pop_front());
  endtask

  always @(negedge rst_n) begin
    if (checking && requests != requests_ended) request_touched = 1'b1;
  end

  // common sequences
  task automatic settle();
    logic error;
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      transfer(0, STATUS, '0, error, data);
      polls++;
    end while ((error !== 1'b0 || data[2:0] !== 3'b000) && polls < 400);
    if (polls >= 400) fail($sformatf("STATUS still %h after %0d reads", data, polls));
  endtask

  task automatic read_counters();
    logic error;
    logic [31:0] data;
    copy_t value;
    for (int i = 0; i < 8; i++) begin
      transfer(0, COUNTERS + 12'(4 * i), '0, error, data);
      value[i] = data;
      if (error !== 1'b0) fail($sformatf("counter read of 0x%03h refused", COUNTERS + 12'(4 * i)));
    end
    if (copy_edge(value) < 0) fail($sformatf("counters read %s, not one copy", show(value)));
    else if (requests > 0 && requests == requests_ended && value !== (request_loaded ? request_copy : request_previous))
      fail($sformatf("counters read %s after the write at pclk edge %0d, expected %s", show(value), request_edge,
                     show(request_loaded ? request_copy : request_previous)));
  endtask

  task automatic plain_snapshot();
    logic error;
    logic [31:0] data;
    transfer(1, SNAPSHOT, $random(rng), error, data);
    if (error !== 1'b0) fail("SNAPSHOT write refused outside of resets");
    settle();
  endtask

  // write, then STATUS until the bit falls, optionally one idle edge after the write
  task automatic measure(input bit configuration, input bit gap, output int edges);
    logic error;
    logic [31:0] data;
    int written;
    int polls;
    shift_pclk();
    if (configuration) transfer(1, CONTROL, 32'h3, error, data);
    else transfer(1, SNAPSHOT, $random(rng), error, data);
    written = last_done;
    if (error !== 1'b0) fail($sformatf("write of 0x%03h refused", configuration ? CONTROL : SNAPSHOT));
    if (gap) @(posedge pclk);
    polls = 0;
    do begin
      transfer(0, STATUS, '0, error, data);
      polls++;
    end while (data[configuration ? 0 : 1] !== 1'b0 && polls < 100);
    edges = last_done - written;
  endtask

  // test 1
  function automatic string variant_name(input int variant);
    case (variant)
      0: return "idle";
      1: return "STATUS reads";
      2: return "SNAPSHOT writes";
      default: return "counter reads";
    endcase
  endfunction

  task automatic handshake_case(input int offset, input int variant);
    realtime delay;
    realtime length;
    int edge_p;
    logic error;
    logic [31:0] data;

    settle();
    plain_snapshot();
    shift_pclk();

    // rst_n falls just after edge P and rises clear of a clk edge, so the release edge is defined
    edge_p = pclk_edge + 2;
    delay = pick(200, 4000) / 1000.0;
    length = pick(8000, 20000) / 1000.0;
    while (near_clk(pclk_times[pclk_edge] + 2 * PCLK_PERIOD + delay + length)) length += 0.5;
    scene = $sformatf("write at P+%0d then %s, pclk edges at %0.3f ns mod 7.5, rst_n low %0.3f ns after P for %0.3f ns", offset,
                      variant_name(variant), pclk_times[pclk_edge] - CLK_PERIOD * $floor(pclk_times[pclk_edge] / CLK_PERIOD),
                      delay, length);

    fork
      begin
        while (pclk_edge < edge_p) @(posedge pclk);
        #(delay);
        rst_n = 1'b0;
        #(length);
        rst_n = 1'b1;
      end
      begin
        while (pclk_edge < edge_p + offset - 2) @(posedge pclk);
        transfer(1, SNAPSHOT, $random(rng), error, data);
        case (variant)
          1: repeat (24) transfer(0, STATUS, '0, error, data);
          2: repeat (24) transfer(1, SNAPSHOT, $random(rng), error, data);
          3: for (int i = 0; i < 24; i++) transfer(0, COUNTERS + 12'(4 * (i % 8)), '0, error, data);
          default: ;
        endcase
      end
    join

    settle();
    read_counters();
    if (requests != requests_ended) fail($sformatf("%0d snapshots accepted, snapshot_busy fell %0d times", requests, requests_ended));
    scene = "between cases";
  endtask

  task automatic run_handshake();
    int edges;
    int most_snapshot [2];
    int most_config [2];
    for (int gap = 0; gap < 2; gap++) begin
      most_snapshot[gap] = 0;
      most_config[gap] = 0;
    end
    scene = "measurement";
    for (int i = 0; i < 32; i++) begin
      settle();
      measure(1'b0, i % 2, edges);
      if (edges > most_snapshot[i % 2]) most_snapshot[i % 2] = edges;
      settle();
      measure(1'b1, i % 2, edges);
      if (edges > most_config[i % 2]) most_config[i % 2] = edges;
    end
    $display("NOTE measured, edges from the write to the first STATUS read with the bit at 0, polling back to back / after one idle edge: SNAPSHOT M %0d / %0d, CONTROL N %0d / %0d",
             most_snapshot[0], most_snapshot[1], most_config[0], most_config[1]);

    for (int variant = 0; variant < 4; variant++)
      for (int offset = 1; offset <= 12; offset++) handshake_case(offset, variant);
    $display("NOTE handshake: %0d snapshots, %0d loaded a new copy, %0d kept the previous one (%0d of them after a copy into the holding registers)",
             requests, loads_new, loads_kept, copies_dropped);
    $display("NOTE handshake: writes completing at P+1 to P+3: %0d accepted, %0d refused; counter reads %0d, %0d refused",
             early_accepted, early_refused, counter_reads, counter_refused);
    $display("NOTE handshake: snapshot_busy high for %0d to %0d pclk edges outside of resets, at least %0d edges beyond the bound, load_busy after CONTROL for %0d to %0d",
             shortest_busy, longest_busy, tightest_margin, shortest_load, longest_load);
  endtask

  // test 2
  int fall_bins [5];

  task automatic run_status(input int resets);
    bit reading;
    logic error;
    logic [31:0] data;
    realtime offset;
    realtime length;
    reading = 1'b1;
    for (int bin = 0; bin < 5; bin++) fall_bins[bin] = 0;
    scene = "STATUS reads across readout resets";
    fork
      while (reading) transfer(0, STATUS, '0, error, data);
      begin
        for (int i = 0; i < resets; i++) begin
          shift_pclk();
          offset = pick(0, 24999) / 1000.0;
          length = (i % 2 == 0) ? pick(3000, 24000) / 1000.0 : pick(26000, 90000) / 1000.0;
          while (near_clk($realtime + offset + length)) length += 0.5;
          fall_bins[int'($floor(offset / 5.0))]++;
          #(offset);
          rst_n = 1'b0;
          #(length);
          rst_n = 1'b1;
          repeat (2) @(posedge clk);
          #(pick(0, 250000) / 1000.0);
        end
        repeat (8) @(posedge pclk);
        reading = 1'b0;
      end
    join
    $display("NOTE status: %0d readout resets, falls per 5 ns of the pclk period %0d %0d %0d %0d %0d", resets, fall_bins[0],
             fall_bins[1], fall_bins[2], fall_bins[3], fall_bins[4]);
    $display("NOTE status: %0d STATUS reads, %0d had to show readout_in_reset 1 (%0d with the setup edge in the first pclk period after the fall), %0d had to show 0",
             status_reads, status_ones, status_first, status_zeros);
  endtask

  initial begin
    string test;
    int resets;
    test = "";
    resets = 400;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%d", resets));
    rng = seed;

    force dut.u_snapshot_crossing.hit_count_i = stamped_hits;
    force dut.u_snapshot_crossing.overflow_count_i = stamped_overflows;

    pclk_phase = 1.0 + pick(0, 24999) / 1000.0;
    while (!clear_of_clk(pclk_phase)) pclk_phase += 0.25;
    pclk_run = 1'b1;
    $display("NOTE seed %0d, first rising pclk edge at %0.3f ns", seed, pclk_phase);

    #(20 * CLK_PERIOD);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge pclk);
    settle();
    busy_before = dut.snapshot_busy;
    load_before = dut.load_busy;
    readable_before = readable_copy();
    holding_before = holding_copy();
    checking = 1'b1;
    scene = "first snapshot";
    plain_snapshot();

    if (test == "handshake") run_handshake();
    else if (test == "status") run_status(resets);
    else fail($sformatf("unknown test '%s'", test));
    $display("RESULT errors %0d", errors);
    $finish;
  end

  initial begin
    #(2ms);
    fail("watchdog");
    $display("RESULT errors %0d", errors);
    $finish;
  end

endmodule
