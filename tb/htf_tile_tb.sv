// Hough tile testbench

`timescale 1ns/1ps

module htf_tile_tb;

  localparam int ROWS = 12;
  localparam int LAYERS = 5;
  localparam int WINDOW = 86;
  localparam int REACH = 27;
  localparam int KEEP = 8;
  localparam int SIZE_MAX = 15;
  localparam int HALO_DELAY = 4;
  localparam int CAND_DELAY = 12;
  localparam int RESET_CYCLES = 15;
  localparam int MAX_FRAMES = 8192;

  localparam int KIND_SILENT = 0;
  localparam int KIND_BLANK = 1;
  localparam int KIND_TRACKS = 2;
  localparam int KIND_NOISE = 3;
  localparam int KIND_EDGE = 4;

  logic trg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic win_valid = 1'b0;
  logic [2:0] win_layer = 3'd0;
  logic [85:0] win_hits = '0;
  logic win_end = 1'b0;
  logic [2:0] win_threshold = 3'd0;
  logic [ROWS-1:0] halo_lo_in = '0;
  logic [3*ROWS-1:0] halo_hi_in = '0;

  wire [7:0] scan_out;
  wire [3*ROWS-1:0] halo_lo_out;
  wire [ROWS-1:0] halo_hi_out;
  wire [239:0] cand_data;

  htf_tile dut (
    .trg_clk       (trg_clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .win_valid     (win_valid),
    .win_layer     (win_layer),
    .win_hits      (win_hits),
    .win_end       (win_end),
    .win_threshold (win_threshold),
    .halo_lo_out   (halo_lo_out),
    .halo_hi_out   (halo_hi_out),
    .halo_lo_in    (halo_lo_in),
    .halo_hi_in    (halo_hi_in),
    .cand_data     (cand_data)
  );

  // run settings
  real period;
  int seed;
  int frames;
  bit started = 1'b0;
  int cycle = 0;

  // expected outputs per frame, from the cycle of its win_end
  int end_cycle [MAX_FRAMES];
  int frame_kind [MAX_FRAMES];
  int frame_threshold [MAX_FRAMES];
  int found [MAX_FRAMES];
  logic [3*ROWS-1:0] expect_lo [MAX_FRAMES];
  logic [ROWS-1:0] expect_hi [MAX_FRAMES];
  logic [239:0] expect_cand [MAX_FRAMES];
  int sent = 0;
  int first_live = 0;
  bit in_reset = 1'b0;
  int halo_next = 0;
  int cand_next = 0;

  // tallies
  int cycles_checked = 0;
  int frames_with_tracks = 0;
  int frames_after_empty = 0;
  int resets = 0;
  int kinds [5] = '{default: 0};

  bit failed = 1'b0;
  task automatic fail(input string text);
    if (!failed) $display("BENCH FAIL: seed %0d: cycle %0d: %s", seed, cycle, text);
    failed = 1'b1;
    $finish;
  endtask

  // Random numbers
  // A local xorshift keeps the stimulus of a seed fixed whatever the simulator does to $urandom.
  int unsigned state = 32'h1;

  function automatic int unsigned next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int below(input int count);
    return int'(next_random() % count);
  endfunction

  function automatic logic [85:0] random_bits();
    return {next_random(), next_random(), next_random()};
  endfunction

  // Bits of density 2 to the minus level
  function automatic logic [85:0] sparse_bits(input int level);
    logic [85:0] bits;
    bits = '1;
    for (int i = 0; i < level; i++) bits &= random_bits();
    return bits;
  endfunction

  // Shift table
  function automatic int row_shift(input int layer, input int row);
    int gain;
    int q;
    int divisor;
    int magnitude;
    case (layer)
      0: gain = 9387;
      1: gain = 12673;
      2: gain = 15958;
      3: gain = 19244;
      default: gain = 23468;
    endcase
    q = 2 * row + 1 - ROWS;
    divisor = 1024 * (ROWS - 1);
    magnitude = (2 * gain * (q < 0 ? -q : q) + divisor) / (2 * divisor);
    return q < 0 ? -magnitude : magnitude;
  endfunction

  int shift [LAYERS][ROWS];

  // Column operations
  function automatic logic [ROWS-1:0] dil(input logic [ROWS-1:0] v);
    return v | (v << 1) | (v >> 1);
  endfunction

  function automatic logic [ROWS-1:0] fill(input logic [ROWS-1:0] x, input logic [ROWS-1:0] m);
    logic [ROWS-1:0] y;
    y = x & m;
    for (int i = 0; i < ROWS; i++) y = dil(y) & x;
    return y;
  endfunction

  // Reference inputs of one frame
  logic [85:0] windows [LAYERS];
  logic [ROWS-1:0] plane [0:35];

  // Halo inputs of the frame being built, applied from its cycle E+5
  logic [ROWS-1:0] halo_lo_in_next;
  logic [3*ROWS-1:0] halo_hi_in_next;
  int halo_at [MAX_FRAMES];
  logic [ROWS-1:0] halo_lo_at [MAX_FRAMES];
  logic [3*ROWS-1:0] halo_hi_at [MAX_FRAMES];
  int halo_applied = 0;

  // Work out a frame's halo and candidates from its windows
  task automatic expect_frame(input int index, input int threshold);
    int level;
    int count;
    int total;
    int column [32];
    int row [32];
    int size [32];
    bit taken [32];
    logic [239:0] cand;
    logic [ROWS-1:0] x_left, x0, x1, x2, x3, seed_run, e1, e2, e3, w0, w1, w2, low;

    // Threshold the masks of the own columns
    level = (threshold == 0) ? 1 : threshold;
    for (int c = 0; c < 32; c++) begin
      plane[c + 1] = '0;
      for (int r = 0; r < ROWS; r++) begin
        count = 0;
        for (int s = 0; s < LAYERS; s++) count += int'(windows[s][c + REACH + shift[s][r]]);
        if (count >= level) plane[c + 1][r] = 1'b1;
      end
    end
    plane[0] = halo_lo_in_next;
    for (int k = 0; k < 3; k++) plane[33 + k] = halo_hi_in_next[k * ROWS +: ROWS];
    expect_lo[index] = {plane[3], plane[2], plane[1]};
    expect_hi[index] = plane[32];

    // Find one candidate per seed column
    count = 0;
    for (int c = 0; c < 32; c++) begin
      x_left = plane[c];
      x0 = plane[c + 1];
      x1 = plane[c + 2];
      x2 = plane[c + 3];
      x3 = plane[c + 4];
      if (x0 == 0) continue;
      low = x0 & (~x0 + 1'b1);
      seed_run = fill(x0, low);
      e1 = fill(x1, dil(seed_run));
      e2 = fill(x2, dil(e1));
      e3 = fill(x3, dil(e2));
      w2 = fill(x2, dil(e1) | dil(e3));
      w1 = fill(x1, dil(seed_run) | dil(w2));
      w0 = fill(x0, seed_run | dil(w1));
      if ((w0 & dil(x_left)) != 0) continue;
      total = $countones(w0) + $countones(w1) + $countones(w2) + $countones(e3);
      column[count] = c;
      row[count] = $clog2(int'(low) + 1) - 1;
      size[count] = (total > SIZE_MAX) ? SIZE_MAX : total;
      taken[count] = 1'b0;
      count++;
    end

    // Keep the eight largest, lower column first on ties, and trace them back
    cand = '0;
    for (int slot = 0; slot < KEEP; slot++) begin
      int best;
      logic [14:0] offsets;
      best = -1;
      for (int i = 0; i < count; i++)
        if (!taken[i] && (best < 0 || size[i] > size[best])) best = i;
      if (best < 0) break;
      taken[best] = 1'b1;
      offsets = '0;
      for (int s = 0; s < LAYERS; s++) begin
        int start;
        logic [2:0] code;
        start = column[best] + REACH + shift[s][row[best]];
        code = 3'b100;
        for (int step = 0; step < 7; step++) begin
          int d;
          d = (step + 1) / 2;
          if (step % 2 == 1) d = -d;
          if (windows[s][start + d]) begin
            code = 3'(d);
            break;
          end
        end
        offsets[3 * s +: 3] = code;
      end
      cand[30 * slot +: 30] = {1'b1, 5'(column[best]), 5'(row[best]), 4'(size[best]), offsets};
    end
    expect_cand[index] = cand;
    found[index] = count > KEEP ? KEEP : count;
  endtask

  // settings and clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period)) period = 8.333;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("frames=%d", frames)) frames = 3000;
    if (frames > MAX_FRAMES - 16) frames = MAX_FRAMES - 16;
    state = 32'h9E3779B9 ^ 32'(seed);
    for (int s = 0; s < LAYERS; s++)
      for (int r = 0; r < ROWS; r++) shift[s][r] = row_shift(s, r);
    $display("tile bench: seed %0d, %0d frames, ROWS %0d, trg_clk %0.3f ns", seed, frames, ROWS, period);
    started = 1'b1;
    forever #(period / 2.0) trg_clk = ~trg_clk;
  end

  always @(posedge trg_clk) cycle <= cycle + 1;

  // watchdog
  initial begin
    wait (started);
    #((frames * 40 + 2000) * period);
    $display("BENCH FAIL: seed %0d: watchdog at cycle %0d", seed, cycle);
    $finish;
  end

  // Neighbour halo registers
  // Each neighbour's halo register holds one frame's columns from its E+5 until the next frame's.
  always @(posedge trg_clk) begin
    #(period / 8.0);
    while (halo_applied < sent && halo_at[halo_applied] <= cycle) begin
      halo_lo_in = halo_lo_at[halo_applied];
      halo_hi_in = halo_hi_at[halo_applied];
      halo_applied++;
    end
  end

  // Output checks
  // cand_data holds a frame's candidates from E+13 and the halo outputs its edge columns from E+5, each
  // until the next frame's. Frames sent before a reset are not judged.
  function automatic string candidate_text(input logic [239:0] data);
    string text;
    text = "";
    for (int k = 0; k < KEEP; k++)
      if (data[30 * k + 29])
        text = {text, $sformatf(" (column %0d, row %0d, size %0d, offsets %h)", data[30 * k + 24 +: 5],
                                data[30 * k + 19 +: 5], data[30 * k + 15 +: 4], data[30 * k +: 15])};
    if (text == "") text = " none";
    return text;
  endfunction

  always @(negedge trg_clk) begin
    if (started && !failed && !in_reset) begin
      int f;
      while (halo_next < sent && end_cycle[halo_next] + HALO_DELAY <= cycle) halo_next++;
      while (cand_next < sent && end_cycle[cand_next] + CAND_DELAY <= cycle) cand_next++;
      f = halo_next - 1;
      if (f >= first_live) begin
        if (halo_lo_out !== expect_lo[f] || halo_hi_out !== expect_hi[f])
          fail($sformatf("frame %0d, E+%0d: halo_lo_out %h halo_hi_out %h, expected %h %h", f,
                         cycle - end_cycle[f] + 1, halo_lo_out, halo_hi_out, expect_lo[f], expect_hi[f]));
      end
      f = cand_next - 1;
      if (f >= first_live) begin
        if (cand_data !== expect_cand[f])
          fail($sformatf("frame %0d (threshold %0d, after a frame of kind %0d), E+%0d: cand_data%s, expected%s",
                         f, frame_threshold[f], (f > 0) ? frame_kind[f - 1] : -1, cycle - end_cycle[f] + 1,
                         candidate_text(cand_data), candidate_text(expect_cand[f])));
        cycles_checked++;
        if (cycle == end_cycle[f] + CAND_DELAY && found[f] > 0) begin
          frames_with_tracks++;
          if (f > first_live && frame_kind[f - 1] <= KIND_BLANK) frames_after_empty++;
        end
      end
    end
  end

  // Stimulus
  // Step to the drive point of the next cycle
  task automatic step();
    @(posedge trg_clk);
    #(period / 4.0);
  endtask

  task automatic idle_inputs();
    win_valid = 1'b0;
    win_end = 1'b0;
    win_layer = 3'(below(8));
    win_hits = random_bits();
    win_threshold = 3'(below(8));
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      step();
      idle_inputs();
    end
  endtask

  // Assert rst_n for whole cycles, then drive noise, win_valid and win_end included, in the first cycle
  // after it, which the tile ignores
  task automatic tile_reset(input int length);
    step();
    rst_n = 1'b0;
    in_reset = 1'b1;
    first_live = sent;
    idle_inputs();
    resets++;
    repeat (length - 1) begin
      step();
      idle_inputs();
    end
    step();
    rst_n = 1'b1;
    in_reset = 1'b0;
    idle_inputs();
    win_valid = 1'b1;
    win_end = next_random() % 2 == 1;
  endtask

  // Votes of one segment track, or part of one
  task automatic plant(inout logic [85:0] maps [LAYERS], input int column, input int row, input int permille);
    for (int s = 0; s < LAYERS; s++)
      if (below(1000) < permille) maps[s][column + REACH + shift[s][row]] = 1'b1;
  endtask

  // Send one frame of five slot cycles, or stop after beat abort_at and reset the tile
  task automatic send_frame(input int kind, input int abort_at = 5, input int set_threshold = -1);
    logic [85:0] maps [LAYERS];
    int threshold;
    int received;
    int index;

    // Choose the hits of each superlayer
    for (int s = 0; s < LAYERS; s++) maps[s] = '0;
    threshold = 2 + below(4);
    received = 900;
    case (kind)
      KIND_TRACKS: begin
        repeat (1 + below(12)) plant(maps, below(32), below(ROWS), 850);
        if (set_threshold >= 0) plant(maps, 4 + below(24), below(ROWS), 1000);
        for (int s = 0; s < LAYERS; s++) maps[s] |= sparse_bits(5);
        if (below(8) == 0) threshold = below(8);
      end
      KIND_NOISE: begin
        for (int s = 0; s < LAYERS; s++) maps[s] = sparse_bits(1 + below(3));
        threshold = 1 + below(5);
      end
      KIND_EDGE: begin
        repeat (2 + below(6)) plant(maps, (below(2) == 0) ? below(8) - 4 : 28 + below(8), below(ROWS), 900);
        repeat (below(3)) plant(maps, below(32), below(ROWS), 850);
        if (set_threshold >= 0) plant(maps, 4 + below(24), below(ROWS), 1000);
        for (int s = 0; s < LAYERS; s++) maps[s] |= sparse_bits(6);
      end
      KIND_SILENT: begin
        received = 0;
        threshold = below(8);
      end
      default: threshold = below(8);
    endcase

    if (set_threshold >= 0) threshold = set_threshold;

    // Neighbour columns for the halo
    halo_lo_in_next = (below(4) == 0) ? '0 : ROWS'(sparse_bits(1 + below(3)));
    halo_hi_in_next = (below(4) == 0) ? '0 : (3 * ROWS)'(sparse_bits(1 + below(3)));

    // Drive the slot, ORing the received beats into the reference windows
    for (int s = 0; s < LAYERS; s++) windows[s] = '0;
    for (int k = 0; k < 5; k++) begin
      int layer;
      if (k == abort_at) begin
        tile_reset(RESET_CYCLES);
        return;
      end
      step();
      layer = (below(4) == 0 && set_threshold < 0) ? below(LAYERS) : k;
      win_layer = 3'(layer);
      win_valid = below(1000) < received || set_threshold >= 0;
      win_end = k == 4;
      win_threshold = (k == 4) ? 3'(threshold) : 3'(below(8));
      if (!win_valid) begin
        win_hits = random_bits();
        if (below(4) == 0) win_layer = 3'(5 + below(3));
      end else if (kind == KIND_BLANK) begin
        win_hits = '0;
      end else begin
        win_hits = maps[layer] | sparse_bits(7);
        windows[layer] |= win_hits;
      end
    end

    // Record what the frame must give
    index = sent;
    end_cycle[index] = cycle;
    frame_kind[index] = kind;
    frame_threshold[index] = threshold;
    expect_frame(index, threshold);
    halo_at[index] = cycle + HALO_DELAY;
    halo_lo_at[index] = halo_lo_in_next;
    halo_hi_at[index] = halo_hi_in_next;
    kinds[kind]++;
    sent++;
  endtask

  function automatic int random_kind();
    int pick;
    pick = below(100);
    if (pick < 15) return KIND_SILENT;
    if (pick < 25) return KIND_BLANK;
    if (pick < 65) return KIND_TRACKS;
    if (pick < 80) return KIND_NOISE;
    return KIND_EDGE;
  endfunction

  initial begin
    wait (started);

    // Power up with rst_n high, so that its assertion is an edge
    idle(4);
    tile_reset(RESET_CYCLES);

    // Frames without hits just before frames with tracks
    // Each frame with tracks must give candidates, or the case proves nothing.
    $display("tile bench: cycle %0d: frames without hits, then tracks", cycle);
    for (int gap = 0; gap < 4; gap++) begin
      send_frame(gap % 2 == 0 ? KIND_SILENT : KIND_BLANK);
      idle(3 * gap);
      send_frame(gap < 2 ? KIND_TRACKS : KIND_EDGE, 5, 3);
      if (found[sent - 1] == 0) fail($sformatf("frame %0d of the opening case has no candidate", sent - 1));
    end

    // Random traffic with resets
    $display("tile bench: cycle %0d: random traffic", cycle);
    for (int n = 0; n < frames; n++) begin
      int gap;
      gap = below(3) == 0 ? below(8) : 0;
      if (below(40) == 0) gap = 8 + below(20);
      idle(gap);
      if (below(150) == 0) begin
        tile_reset(RESET_CYCLES + below(4));
        if (below(2) == 0) idle(below(20));
      end
      send_frame(random_kind(), (below(200) == 0) ? below(5) : 5);
      if (n % 500 == 499)
        $display("tile bench: cycle %0d: %0d frames sent, %0d with tracks checked, %0d resets", cycle, sent,
                 frames_with_tracks, resets);
    end
    idle(CAND_DELAY + 4);

    // Tally what was judged
    $display("tile bench: %0d frames (%0d silent, %0d without hits, %0d tracks, %0d noise, %0d edge), %0d resets",
             sent, kinds[KIND_SILENT], kinds[KIND_BLANK], kinds[KIND_TRACKS], kinds[KIND_NOISE], kinds[KIND_EDGE],
             resets);
    $display("tile bench: %0d cycles checked, %0d frames with candidates, %0d of them after a frame without hits",
             cycles_checked, frames_with_tracks, frames_after_empty);
    if (frames_with_tracks < frames / 4 || frames_after_empty < frames / 40 || cand_next != sent)
      fail("too few frames were judged");
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
