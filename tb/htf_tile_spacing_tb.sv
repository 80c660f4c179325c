// Tile frame-spacing bench

`timescale 1ns/1ps

module htf_tile_spacing_tb;

  localparam int FRAMES = 12;

  logic trg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic win_valid = 1'b0;
  logic [2:0] win_layer = 3'd0;
  logic [85:0] win_hits = '0;
  logic win_end = 1'b0;
  int gap;
  int upset;

  wire [7:0] scan_out;
  wire [35:0] halo_lo_out;
  wire [11:0] halo_hi_out;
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
    .win_threshold (3'd2),
    .halo_lo_out   (halo_lo_out),
    .halo_hi_out   (halo_hi_out),
    .halo_lo_in    (12'd0),
    .halo_hi_in    (36'd0),
    .cand_data     (cand_data)
  );

  always #4.1665 trg_clk = ~trg_clk;

  // With +upset=1, hold track-back's second unit's token copy high for a
  // cycle in the middle of the run, which its assertion must stop
  initial begin
    int frames_gap;
    if (!$value$plusargs("gap=%d", frames_gap)) frames_gap = 5;
    if ($value$plusargs("upset=%d", upset) && upset != 0) begin
      repeat (8 + 6 * frames_gap) @(posedge trg_clk);
      #1 force dut.u_trackback.g_unit[1].late = 1'b1;
      @(posedge trg_clk);
      #1 release dut.u_trackback.g_unit[1].late;
    end
  end

  // Send frames whose ends lie the given number of cycles apart
  initial begin
    if (!$value$plusargs("gap=%d", gap)) gap = 5;
    if (!$value$plusargs("upset=%d", upset)) upset = 0;
    $display("spacing: frame ends %0d cycles apart", gap);
    repeat (4) @(posedge trg_clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge trg_clk);
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int beat = 0; beat < gap; beat++) begin
        win_valid <= beat < 5;
        win_layer <= 3'(beat % 5);
        win_hits <= {43{2'(frame + beat)}};
        win_end <= beat == gap - 1;
        @(posedge trg_clk);
      end
    end
    win_valid <= 1'b0;
    win_end <= 1'b0;
    repeat (20) @(posedge trg_clk);
    $display("spacing: %0d frames sent", FRAMES);
    $display("BENCH PASS");
    $finish;
  end

endmodule
