// Nerite-HTF top-level testbench

`timescale 1ns/1ps

module nerite_htf_tb;

  localparam int MAX_CYCLES = 65536;
  localparam int MAX_FRAMES = 4096;
  localparam int MAX_EVENTS = 256;
  localparam int MAX_OPS = 1024;
  localparam int MAX_VERSIONS = 256;
  localparam int MAX_CHECKS = 16;
  localparam int FRAME_LINES = 48;
  localparam int EVENT_LINES = 33;
  localparam int CHECK_LINES = 18;
  localparam logic [23:0] NONE = 24'hFFFFFF;
  localparam int LOST_AGE = 200;
  localparam int DROPPED_MAX = 255;
  localparam real TRG_RESET_NS = 125.0;

  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_CFG_RESET = 3;
  localparam int OP_CFG_RESET_READ = 4;
  localparam int OP_READ_LOST = 5;
  localparam int OP_READ_QUEUE = 6;
  localparam int OP_READ_RANGE = 7;
  localparam int OP_READ_OR_ZERO = 8;
  localparam int OP_READ_SUM = 9;

  localparam int CHECK_REGION = 1;
  localparam int CHECK_TRACKS = 2;

  // clocks and resets
  logic trg_clk = 1'b0;
  logic cfg_clk = 1'b0;
  // Start the resets high, and keep them high through the power-up cycles below, so that their
  // assertion is a falling edge on every register's reset pin.
  logic trg_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  // segment input, accept, readout ready
  logic seg_valid = 1'b0;
  logic seg_first = 1'b0;
  logic [2:0] seg_layer = 3'd0;
  logic [127:0] seg_hits = '0;
  logic l1a_valid = 1'b0;
  logic ro_ready = 1'b0;

  // register port
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;

  // scan held off
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [36:0] scan_in = '0;

  // outputs
  wire trk_valid;
  wire trk_first;
  wire [63:0] trk_data;
  wire ro_valid;
  wire ro_last;
  wire [63:0] ro_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [36:0] scan_out;

  nerite_htf dut (
    .trg_clk(trg_clk),
    .cfg_clk(cfg_clk),
    .trg_rst_n(trg_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .seg_valid(seg_valid),
    .seg_first(seg_first),
    .seg_layer(seg_layer),
    .seg_hits(seg_hits),
    .trk_valid(trk_valid),
    .trk_first(trk_first),
    .trk_data(trk_data),
    .l1a_valid(l1a_valid),
    .ro_valid(ro_valid),
    .ro_ready(ro_ready),
    .ro_last(ro_last),
    .ro_data(ro_data),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  logic [191:0] stim [0:MAX_CYCLES-1];
  logic [63:0] frame_mem [0:MAX_FRAMES*FRAME_LINES-1];
  logic [63:0] event_mem [0:MAX_EVENTS*EVENT_LINES-1];
  logic [127:0] op_mem [0:MAX_OPS-1];
  logic [31:0] version_mem [0:MAX_VERSIONS-1];
  logic [63:0] check_mem [0:MAX_CHECKS*CHECK_LINES-1];
  logic [31:0] params [0:15];

  string test;
  string folder;
  int load;
  real trg_period;
  int cycles;
  int frames;
  int events;
  int ops;
  int versions;
  int rows;
  int figures;
  int checks;

  // run state
  int cycle = 0;
  bit started = 1'b0;
  bit ops_done = 1'b0;
  int beats_checked = 0;
  int words_checked = 0;
  int lost_seen = 0;
  int optional_skipped = 0;
  int version_floor = 0;
  logic [MAX_VERSIONS-1:0] version_mask [0:MAX_FRAMES-1];
  int worst_latency = 0;
  realtime traffic_from = 0.0;
  realtime traffic_to = 0.0;
  int first_track = -1;
  int last_track = -1;
  realtime trg_reset_from = 0.0;

  // requirement checks
  logic [31:0] frame_words [0:7];
  int checks_done = 0;
  int checks_failed = 0;

  // readout state
  int event_index = 0;
  bit in_event = 1'b0;
  bit live [0:1];
  int alt_frame [0:1];
  int alt_word [0:1];
  int alt_threshold [0:1];
  bit alt_lost [0:1];
  int dropped_carry = 0;
  bit held = 1'b0;
  logic [63:0] held_data;
  logic held_last;
  string mismatch;

  // order of accepts and frame starts
  int cycle_epoch [0:MAX_CYCLES-1];
  int next_frame [0:MAX_EVENTS-1];
  int last_frame [0:MAX_EVENTS-1];
  bit event_read [0:MAX_EVENTS-1];
  int event_oldest [0:MAX_EVENTS-1];
  int event_newest [0:MAX_EVENTS-1];
  bit frame_read [0:MAX_FRAMES-1];

  // register reads by address
  logic [31:0] last_read [0:255];

  // Report only the first mismatch, since $finish lets the current time step run on.
  bit failed = 1'b0;
  task automatic fail(input string text);
    if (!failed) $display("BENCH FAIL: %s: cycle %0d: %s", test, cycle, text);
    failed = 1'b1;
    $finish;
  endtask

  function automatic int frame_line(input int gid, input int line);
    return gid * FRAME_LINES + line;
  endfunction

  function automatic logic [2:0] version_threshold(input int v);
    return version_mem[v][2:0];
  endfunction

  // load the case
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("load=%d", load)) load = 30;
    if (!$value$plusargs("period_ns=%f", trg_period)) trg_period = 8.333;
    folder = (test == "workload") ? $sformatf("tests/cases/workload_%0d", load) : {"tests/cases/", test};
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/cycles.hex"}, stim);
    $readmemh({folder, "/frames.hex"}, frame_mem);
    $readmemh({folder, "/events.hex"}, event_mem);
    $readmemh({folder, "/ops.hex"}, op_mem);
    $readmemh({folder, "/versions.hex"}, version_mem);
    $readmemh({folder, "/checks.hex"}, check_mem);
    cycles = params[0];
    frames = params[1];
    events = params[2];
    ops = params[3];
    versions = params[4];
    rows = params[5];
    figures = params[6];
    checks = params[7];
    $display("bench: %s from %s, %0d cycles, %0d frames, %0d events, %0d register operations, %0d rule checks, ROWS %0d,",
             test, folder, cycles, frames, events, ops, checks, rows, " trg_clk %0.3f ns", trg_period);
    if (cycles == 0 || cycles > MAX_CYCLES || frames > MAX_FRAMES || events > MAX_EVENTS || ops > MAX_OPS
        || versions > MAX_VERSIONS || checks > MAX_CHECKS || ^params[7] === 1'bx)
      fail("case files missing or too large");

    // number the trigger epochs and find the frames that start on either side of each accept
    for (int n = 0; n < cycles; n++) begin
      cycle_epoch[n] = (n > 0) ? cycle_epoch[n - 1] : 0;
      if (!stim[n][135] && (n == 0 || stim[n - 1][135])) cycle_epoch[n]++;
    end
    for (int e = 0; e < events; e++) begin
      int at;
      at = int'(event_mem[e * EVENT_LINES][31:0]);
      next_frame[e] = -1;
      last_frame[e] = -1;
      for (int g = 0; g < frames; g++) begin
        logic [63:0] place;
        place = frame_mem[frame_line(g, 44)];
        if (int'(place[63:32]) != cycle_epoch[at]) continue;
        if (int'(place[31:0]) <= at) last_frame[e] = g;
        else if (next_frame[e] < 0) next_frame[e] = g;
      end
    end
    started = 1'b1;
  end

  // clocks, asynchronous phase
  initial begin
    wait (started);
    forever #(trg_period / 2.0) trg_clk = ~trg_clk;
  end

  initial begin
    wait (started);
    #3.7;
    forever #12.5 cfg_clk = ~cfg_clk;
  end

  // Power-up: both clocks run for a few cycles with both resets high before the case starts. The reset
  // synchronizers then release, and the case's first assertion of each reset falls on every register's
  // reset pin. A two-state simulator applies an asynchronous reset only on its falling edge or on a clock
  // edge, so a reset that is low from time zero, behind a synchronizer that starts at 0, leaves the
  // registers behind closed clock gates at their random start values. In silicon the reset acts on its
  // level.
  localparam int POWER_UP_CFG_CYCLES = 4;
  bit powered = 1'b0;
  initial begin
    wait (started);
    repeat (POWER_UP_CFG_CYCLES) @(posedge cfg_clk);
    @(posedge trg_clk);
    powered = 1'b1;
  end

  // watchdog
  initial begin
    wait (powered);
    #((cycles + 4000) * trg_period);
    $display("BENCH FAIL: %s: watchdog at cycle %0d", test, cycle);
    $finish;
  end

  function automatic int find_check(input int gid);
    for (int i = 0; i < checks; i++)
      if (int'(check_mem[i * CHECK_LINES][23:0]) == gid) return i;
    return -1;
  endfunction

  // judge a frame by the requirement instead of the model
  task automatic judge_frame(input int index, input int gid);
    logic [63:0] head;
    logic [63:0] shape;
    string got;
    string verdict;
    bit good;
    int kind;
    int threshold;
    int valid;
    int total;

    head = check_mem[index * CHECK_LINES];
    shape = check_mem[index * CHECK_LINES + 1];
    kind = int'(head[31:24]);
    threshold = int'(head[34:32]);
    got = "";
    valid = 0;
    total = 0;
    good = 1'b1;
    for (int w = 0; w < 8; w++) begin
      if (frame_words[w][31]) begin
        valid++;
        got = {got, $sformatf(" (phi %0d, row %0d, size %0d)", frame_words[w][30:24], frame_words[w][23:19],
                              frame_words[w][18:15])};
      end
    end
    if (got == "") got = " none";

    if (kind == CHECK_REGION) begin
      int cells;
      int low;
      int width;
      string region;
      cells = int'(shape[15:0]);
      low = int'(shape[22:16]);
      width = int'(shape[28:24]);
      region = "";
      for (int k = 0; k < width; k++)
        if (check_mem[index * CHECK_LINES + 2 + k] != 0)
          region = {region, $sformatf(" %0d:%h", (low + k) % 128, check_mem[index * CHECK_LINES + 2 + k][23:0])};

      // sum the clusters whose reference cell lies in the region, each within its four columns
      for (int w = 0; w < 8; w++) begin
        int k;
        int held_cells;
        logic [63:0] column;
        if (!frame_words[w][31]) continue;
        k = (int'(frame_words[w][30:24]) - low + 128) % 128;
        if (k >= width) continue;
        column = check_mem[index * CHECK_LINES + 2 + k];
        if (!column[frame_words[w][23:19]]) continue;
        held_cells = 0;
        for (int j = k; j < k + 4 && j < width; j++)
          held_cells += $countones(check_mem[index * CHECK_LINES + 2 + j]);
        total += int'(frame_words[w][18:15]);
        if (int'(frame_words[w][18:15]) > held_cells) begin
          good = 1'b0;
          got = {got, $sformatf("; phi %0d claims %0d cells, but phi %0d to %0d hold %0d", frame_words[w][30:24],
                                frame_words[w][18:15], frame_words[w][30:24], (int'(frame_words[w][30:24]) + 3) % 128,
                                held_cells)};
        end
      end
      if (total != cells) good = 1'b0;
      $display("bench: cycle %0d: frame %0d, threshold %0d, active region (phi:rows)%s", cycle, gid, threshold,
               region);
      $display("bench: cycle %0d: frame %0d: expected clusters of at most four columns that cover its %0d cells once",
               cycle, gid, cells);
      if (good) verdict = "as required";
      else verdict = "REQUIREMENT NOT MET";
      $display("bench: cycle %0d: frame %0d: got%s, covering %0d cells: %s", cycle, gid, got, total, verdict);
    end else if (kind == CHECK_TRACKS) begin
      good = (valid == int'(shape[7:0]));
      if (good) verdict = "as required";
      else verdict = "REQUIREMENT NOT MET";
      $display("bench: cycle %0d: frame %0d, threshold %0d: expected %0d valid tracks, got %0d:%s: %s", cycle, gid,
               threshold, shape[7:0], valid, got, verdict);
    end else begin
      fail($sformatf("rule check %0d has unknown kind %0d", index, kind));
    end
    checks_done++;
    if (!good) checks_failed++;
  endtask

  function automatic int lowest_version(input logic [MAX_VERSIONS-1:0] mask);
    for (int v = 0; v < MAX_VERSIONS; v++)
      if (mask[v]) return v;
    return -1;
  endfunction

  function automatic int highest_version(input logic [MAX_VERSIONS-1:0] mask);
    for (int v = MAX_VERSIONS - 1; v >= 0; v--)
      if (mask[v]) return v;
    return -1;
  endfunction

  function automatic string version_text(input int v);
    return $sformatf("configuration %0d (threshold %0d, ro_offset %0d, ro_length %0d)", v, version_mem[v][2:0],
                     version_mem[v][15:8], version_mem[v][19:16]);
  endfunction

  // A copy lands at one moment, so an accept uses no newer configuration than a frame that starts after it,
  // and no older one than a frame that started in its cycle or before.
  task automatic check_order(input int e);
    int at;
    int gid;
    int v;
    at = int'(event_mem[e * EVENT_LINES][31:0]);
    gid = next_frame[e];
    if (gid >= 0 && frame_read[gid]) begin
      v = highest_version(version_mask[gid]);
      if (event_oldest[e] > v)
        fail($sformatf("accept in cycle %0d used %s, newer than %s of the frame that starts after it in cycle %0d",
                       at, version_text(event_oldest[e]), version_text(v), frame_mem[frame_line(gid, 44)][31:0]));
    end
    gid = last_frame[e];
    if (gid >= 0 && frame_read[gid]) begin
      v = lowest_version(version_mask[gid]);
      if (v > event_newest[e])
        fail($sformatf("accept in cycle %0d used %s, older than %s of the frame that started in cycle %0d",
                       at, version_text(event_newest[e]), version_text(v), frame_mem[frame_line(gid, 44)][31:0]));
    end
  endtask

  // track bus check
  task automatic check_track(input logic [191:0] line);
    int gid;
    int beat;
    int lo;
    int hi;
    int last;
    int index;
    logic [MAX_VERSIONS-1:0] mask;
    logic [63:0] expect_data;

    if (!line[136]) begin
      if (trk_valid !== 1'b0)
        fail($sformatf("unexpected track beat %h", trk_data));
      return;
    end
    gid = int'(line[159:140]);
    beat = int'(line[139:138]);
    if (trk_valid !== 1'b1 || trk_first !== line[137])
      fail($sformatf("frame %0d beat %0d: trk_valid %b trk_first %b, expected 1 %b", gid, beat, trk_valid,
                     trk_first, line[137]));

    // resolve the threshold that the frame used
    if (beat == 0) begin
      lo = int'(frame_mem[frame_line(gid, 0)][31:24]);
      hi = int'(frame_mem[frame_line(gid, 0)][39:32]);
      if (lo < version_floor) lo = version_floor;
      mask = '0;
      for (int v = lo; v <= hi; v++) mask[v] = 1'b1;
      if (mask == 0) begin
        fail($sformatf("frame %0d: no configuration left after version %0d", gid, version_floor));
        return;
      end
      version_mask[gid] = mask;
    end
    mask = version_mask[gid];

    // a frame with a rule check is judged on its last beat, not against the model
    frame_words[2 * beat] = trk_data[31:0];
    frame_words[2 * beat + 1] = trk_data[63:32];
    index = find_check(gid);
    if (index >= 0) begin
      if (beat == 3) judge_frame(index, gid);
    end else begin
      expect_data = '0;
      for (int v = versions - 1; v >= 0; v--) begin
        if (mask[v]) begin
          logic [63:0] candidate;
          candidate = frame_mem[frame_line(gid, 2 + 4 * version_threshold(v) + beat)];
          expect_data = candidate;
          if (candidate !== trk_data) mask[v] = 1'b0;
        end
      end
      if (mask == 0) begin
        string seen;
        seen = "";
        for (int t = 0; t < 8; t++)
          if (frame_mem[frame_line(gid, 2 + 4 * t + beat)] === trk_data) seen = {seen, $sformatf(" %0d", t)};
        fail($sformatf("frame %0d (number %0d) beat %0d: expected %h, got %h (matches thresholds:%s)", gid,
                       frame_mem[frame_line(gid, 0)][23:0], beat, expect_data, trk_data, seen));
        return;
      end
    end
    version_mask[gid] = mask;
    beats_checked++;
    if (beat == 0) begin
      if (first_track < 0) first_track = cycle;
      last_track = cycle;
    end
    traffic_to = $realtime;
    if (beat == 3) begin
      int v;
      v = 0;
      while (!mask[v]) v++;
      if (v > version_floor)
        $display("bench: cycle %0d: frame %0d (number %0d) is the first on configuration %0d, threshold %0d",
                 cycle, gid, frame_mem[frame_line(gid, 0)][23:0], v, version_threshold(v));
      version_floor = v;
      frame_read[gid] = 1'b1;
      for (int e = 0; e < event_index; e++)
        if (event_read[e] && (next_frame[e] == gid || last_frame[e] == gid)) check_order(e);
      last = int'(frame_mem[frame_line(gid, 0)][63:40]);
      if (frame_mem[frame_line(gid, 0)][63:40] != NONE && cycle - last > worst_latency)
        worst_latency = cycle - last;
    end
  endtask

  // expected readout word of one alternative; returns 0 on a mismatch
  function automatic bit readout_word(input int a, input logic [63:0] data, input logic last,
                                      input logic [191:0] line);
    int base;
    int length;
    logic [63:0] entry;
    logic [23:0] number;
    logic [23:0] gid;
    int w;
    logic [63:0] expect_data;
    logic expect_last;
    int dropped;

    base = event_index * EVENT_LINES + 1 + 16 * a;
    length = int'(event_mem[base][3:0]);
    dropped = 0;
    if (alt_frame[a] == 0) begin
      dropped = int'(event_mem[base][31:16]) + dropped_carry;
      if (dropped > DROPPED_MAX) dropped = DROPPED_MAX;
    end
    if (alt_frame[a] >= length) begin
      mismatch = "word after the end of the event";
      return 1'b0;
    end
    entry = event_mem[base + 1 + alt_frame[a]];
    number = entry[23:0];
    gid = entry[47:24];
    w = alt_word[a];
    expect_last = 1'b0;
    if (w == 0) begin
      if (data[19]) begin
        expect_data = {number, 40'd0} | 64'h80000 | (64'(dropped) << 5);
        alt_lost[a] = 1'b1;
        if (gid != NONE) begin
          logic [23:0] age;
          age = line[183:160] - number;
          if (!line[184] || age < LOST_AGE) begin
            mismatch = $sformatf("frame %0d sent as lost at age %0d", number, age);
            return 1'b0;
          end
        end
        expect_last = (alt_frame[a] == length - 1);
      end else begin
        logic [63:0] threshold_set;
        if (gid == NONE) begin
          mismatch = $sformatf("frame %0d was never written and must be lost, got header %h", number, data);
          return 1'b0;
        end
        alt_lost[a] = 1'b0;
        alt_threshold[a] = int'(data[15:13]);
        threshold_set = '0;
        for (int v = 0; v < versions; v++)
          if (version_mask[gid][v]) threshold_set[version_threshold(v)] = 1'b1;
        if (!threshold_set[data[15:13]]) begin
          mismatch = $sformatf("frame %0d header threshold %0d, not the one seen on the track bus", number,
                               data[15:13]);
          return 1'b0;
        end
        expect_data = frame_mem[frame_line(int'(gid), 1)] | (64'(data[15:13]) << 13) | (64'(dropped) << 5);
      end
    end else if (w <= 4) begin
      expect_data = frame_mem[frame_line(int'(gid), 2 + 4 * alt_threshold[a] + w - 1)];
    end else begin
      expect_data = frame_mem[frame_line(int'(gid), 34 + w - 5)];
      expect_last = (w == 14 && alt_frame[a] == length - 1);
    end
    if (data !== expect_data || last !== expect_last) begin
      mismatch = $sformatf("frame %0d word %0d: expected %h last %b, got %h last %b", number, w, expect_data,
                           expect_last, data, last);
      return 1'b0;
    end
    if (w == 0 && data[19]) begin
      alt_frame[a]++;
    end else if (w == 14) begin
      alt_frame[a]++;
      alt_word[a] = 0;
    end else begin
      alt_word[a]++;
    end
    return 1'b1;
  endfunction

  // A dropped optional accept adds itself and the drops that it would have reported to the next event's count.
  task automatic skip_event();
    $display("bench: cycle %0d: event %0d was dropped by a full queue", cycle, event_index);
    dropped_carry += int'(event_mem[event_index * EVENT_LINES + 1][31:16]) + 1;
    optional_skipped++;
    event_index++;
    in_event = 1'b0;
  endtask

  task automatic check_readout(input logic [191:0] line, input logic [191:0] previous);
    bit any;
    bit header;
    bit first_word;
    string first_mismatch;

    // stream rules
    if (!previous[135] && ro_valid !== 1'b0)
      fail("ro_valid high after trg_rst_n");
    if (held && previous[135]) begin
      if (ro_valid !== 1'b1 || ro_data !== held_data || ro_last !== held_last)
        fail($sformatf("readout word changed without a transfer: %h last %b to valid %b %h last %b", held_data,
                       held_last, ro_valid, ro_data, ro_last));
    end
    held = (ro_valid === 1'b1) && !line[134];
    held_data = ro_data;
    held_last = ro_last;
    if (!(ro_valid === 1'b1 && line[134])) return;

    // transfer; an event that a full queue may have dropped is skipped when its first word does not fit
    first_word = !in_event;
    forever begin
      if (!in_event) begin
        if (event_index >= events)
          fail($sformatf("readout word %h with no event expected", ro_data));
        in_event = 1'b1;
        for (int a = 0; a < 2; a++) begin
          live[a] = a < int'(event_mem[event_index * EVENT_LINES][38:32]);
          alt_frame[a] = 0;
          alt_word[a] = 0;
        end
      end
      header = live[0] ? (alt_word[0] == 0) : (alt_word[1] == 0);
      any = 1'b0;
      first_mismatch = "";
      for (int a = 0; a < 2; a++) begin
        if (live[a]) begin
          if (readout_word(a, ro_data, ro_last, line)) begin
            any = 1'b1;
          end else begin
            live[a] = 1'b0;
            if (first_mismatch == "") first_mismatch = mismatch;
          end
        end
      end
      if (any || !first_word || !event_mem[event_index * EVENT_LINES][39] || failed) break;
      skip_event();
    end
    if (any && first_word) begin
      if (ro_data[12:5] != 0)
        $display("bench: cycle %0d: event %0d reports %0d dropped accepts", cycle, event_index, ro_data[12:5]);
      dropped_carry = 0;
    end
    if (!any)
      fail($sformatf("event %0d (accept in cycle %0d): %s", event_index,
                     event_mem[event_index * EVENT_LINES][31:0], first_mismatch));
    words_checked++;
    if (header && ro_data[19]) lost_seen++;
    if (ro_last) begin
      string which;
      which = "";
      if (event_mem[event_index * EVENT_LINES][38:32] > 1) which = live[0] ? ", first window" : ", second window";
      $display("bench: cycle %0d: event %0d complete%s", cycle, event_index, which);

      // keep the configurations of the windows that the event matched
      event_oldest[event_index] = MAX_VERSIONS;
      event_newest[event_index] = -1;
      for (int a = 0; a < 2; a++) begin
        if (live[a]) begin
          logic [63:0] head;
          head = event_mem[event_index * EVENT_LINES + 1 + 16 * a];
          if (int'(head[39:32]) < event_oldest[event_index]) event_oldest[event_index] = int'(head[39:32]);
          if (int'(head[47:40]) > event_newest[event_index]) event_newest[event_index] = int'(head[47:40]);
        end
      end
      if (event_newest[event_index] >= 0) begin
        event_read[event_index] = 1'b1;
        check_order(event_index);
      end
      in_event = 1'b0;
      event_index++;
    end
  endtask

  task automatic release_trg_reset(input real delay);
    fork
      begin
        #(delay);
        trg_rst_n = 1'b1;
      end
    join_none
  endtask

  // trigger side: check the outputs of a cycle, then drive its inputs
  logic [191:0] previous_line = '0;
  always @(negedge trg_clk) begin
    if (failed) begin
    end else if (powered && cycle < cycles) begin
      logic [191:0] line;
      line = stim[cycle];

      if (event_index < events && !in_event && event_mem[event_index * EVENT_LINES][39]
          && cycle > int'(event_mem[event_index * EVENT_LINES][63:40])) begin
        skip_event();
      end
      if (event_index < events && cycle > int'(event_mem[event_index * EVENT_LINES][63:40]))
        fail($sformatf("event %0d (accept in cycle %0d) not complete by cycle %0d", event_index,
                       event_mem[event_index * EVENT_LINES][31:0], event_mem[event_index * EVENT_LINES][63:40]));
      if (cycle > 0) check_track(line);

      // drop the events that a trigger reset cuts; no word counts as taken in its first cycle
      if (!line[135] && previous_line[135]) begin
        in_event = 1'b0;
        held = 1'b0;
        lost_seen = 0;
        optional_skipped = 0;
        dropped_carry = 0;
        while (event_index < events && int'(event_mem[event_index * EVENT_LINES][31:0]) < cycle) event_index++;
      end else if (cycle > 0) begin
        check_readout(line, previous_line);
      end

      if (frames > 0 && cycle == int'(frame_mem[frame_line(0, 44)][31:0])) traffic_from = $realtime;
      // Stretch a 15-cycle trg_rst_n to the full 125 ns, which 15 periods of 8.333 ns miss by 5 ps.
      if (!line[135] && trg_rst_n) trg_reset_from = $realtime;
      if (line[135] && !trg_rst_n && $realtime - trg_reset_from < TRG_RESET_NS)
        release_trg_reset(TRG_RESET_NS - ($realtime - trg_reset_from));
      else
        trg_rst_n <= line[135];
      ro_ready <= line[134];
      l1a_valid <= line[133];
      seg_valid <= line[132];
      seg_first <= line[131];
      seg_layer <= line[130:128];
      seg_hits <= line[127:0];
      previous_line = line;
      if (cycle % 500 == 0)
        $display("bench: cycle %0d: %0d track beats, %0d readout words, %0d of %0d events checked", cycle,
                 beats_checked, words_checked, event_index, events);
      cycle++;
    end else if (powered && cycle == cycles) begin
      if (in_event || event_index != events)
        fail($sformatf("end of run with %0d of %0d events read out", event_index, events));
      if (!ops_done)
        fail("end of run with register operations pending");
      if (figures != 0) begin
        $display("FIGURE frame_interval %0.2f", real'(last_track - first_track) / real'(frames - 1));
        $display("FIGURE latency %0d", worst_latency);
        $display("FIGURE traffic_from_ns %0.1f", traffic_from);
        $display("FIGURE traffic_to_ns %0.1f", traffic_to);
      end
      $display("bench: %0d track beats, %0d readout words, %0d events, %0d lost headers, worst latency %0d",
               beats_checked, words_checked, events, lost_seen, worst_latency);
      if (checks_done != checks)
        fail($sformatf("%0d of %0d rule checks were reached", checks_done, checks));
      if (checks_failed != 0)
        fail($sformatf("%0d of %0d rule checks failed", checks_failed, checks));
      if (!failed) $display("BENCH PASS");
      $finish;
    end
  end

  // register side
  task automatic wait_cfg(input int count);
    repeat (count) @(negedge cfg_clk);
  endtask

  // The acknowledge must follow each edge of the request by exactly two cycles, except after a cfg_rst_n.
  // The read data must lie in low to high, or be zero where zero is set, when reg_ack rises, and hold that value
  // for as long as reg_ack is high.
  task automatic handshake(input logic we, input logic [7:0] address, input logic [31:0] data,
                           input bit check, input logic [31:0] low, input logic [31:0] high, input bit strict,
                           input bit zero = 1'b0);
    int waited;
    logic [31:0] taken;
    reg_we = we;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 64) fail($sformatf("no reg_ack for address %h", address));
    end while (reg_ack !== 1'b1);
    if (strict && waited != 2)
      fail($sformatf("reg_ack for address %h rose %0d cycles after reg_req", address, waited));
    taken = reg_rdata;
    if (!we) last_read[address] = taken;
    if (check && low == high && !zero && taken !== low)
      fail($sformatf("register %h: expected %h, got %h", address, low, taken));
    if (check && low != high && !zero && (^taken === 1'bx || taken < low || taken > high))
      fail($sformatf("register %h: expected %0d to %0d, got %0d", address, low, high, taken));
    if (check && zero && taken !== 32'd0 && (^taken === 1'bx || taken < low || taken > high))
      fail($sformatf("register %h: expected %0d to %0d or 0, got %0d", address, low, high, taken));
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 64) fail($sformatf("reg_ack stuck high for address %h", address));
      if (reg_ack === 1'b1 && reg_rdata !== taken)
        fail($sformatf("register %h: reg_rdata changed from %h to %h while reg_ack was high", address, taken,
                       reg_rdata));
    end while (reg_ack !== 1'b0);
    if (waited != 2)
      fail($sformatf("reg_ack for address %h fell %0d cycles after reg_req", address, waited));
  endtask

  initial begin
    wait (powered);
    @(negedge cfg_clk);
    for (int i = 0; i < ops; i++) begin
      logic [127:0] op;
      int at;
      op = op_mem[i];
      at = int'(op[127:96]);
      while (cycle < at) @(negedge cfg_clk);
      case (int'(op[95:88]))
        OP_WRITE: handshake(1'b1, op[87:80], op[63:32], 1'b1, 32'd0, 32'd0, 1'b1);
        OP_READ: handshake(1'b0, op[87:80], 32'd0, 1'b1, op[31:0], op[31:0], 1'b1);
        OP_READ_RANGE: handshake(1'b0, op[87:80], 32'd0, 1'b1, op[31:0], op[63:32], 1'b1);
        OP_READ_OR_ZERO: handshake(1'b0, op[87:80], 32'd0, 1'b1, op[31:0], op[63:32], 1'b1, 1'b1);
        // read in a range, then check the value plus one earlier read against another
        OP_READ_SUM: begin
          handshake(1'b0, op[87:80], 32'd0, 1'b1, op[31:0], op[63:32], 1'b1);
          if (op[71:64] != 0 && last_read[op[87:80]] + last_read[op[71:64]] != last_read[op[79:72]])
            fail($sformatf("register %h reads %0d, and with %0d from register %h that makes %0d, not the %0d of register %h",
                           op[87:80], last_read[op[87:80]], last_read[op[71:64]], op[71:64],
                           last_read[op[87:80]] + last_read[op[71:64]], last_read[op[79:72]], op[79:72]));
        end
        OP_READ_LOST: handshake(1'b0, op[87:80], 32'd0, 1'b1, 32'(lost_seen), 32'(lost_seen), 1'b1);
        OP_READ_QUEUE: begin
          logic [31:0] count;
          count = (op[87:80] == 8'h07) ? op[31:0] + 32'(optional_skipped) : op[31:0] - 32'(optional_skipped);
          handshake(1'b0, op[87:80], 32'd0, 1'b1, count, count, 1'b1);
        end
        // assert cfg_rst_n at the given phase after a falling edge, for whole cfg_clk periods
        OP_CFG_RESET, OP_CFG_RESET_READ: begin
          if (op[63:32] != 0) #(real'(op[63:32]));
          cfg_rst_n = 1'b0;
          repeat (int'(op[79:64])) begin
            @(negedge cfg_clk);
            if (reg_ack !== 1'b0) fail("reg_ack high during cfg_rst_n");
          end
          if (op[63:32] != 0) #(real'(op[63:32]));
          cfg_rst_n = 1'b1;
          if (int'(op[95:88]) == OP_CFG_RESET && op[63:32] != 0) @(negedge cfg_clk);
          if (int'(op[95:88]) == OP_CFG_RESET_READ)
            handshake(1'b0, op[87:80], 32'd0, 1'b1, op[31:0], op[31:0], 1'b0);
        end
        default: fail($sformatf("unknown register operation %h", op));
      endcase
    end
    ops_done = 1'b1;
  end

endmodule
