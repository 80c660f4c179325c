// Hough tile
module htf_tile (
    trg_clk,
    rst_n,
    scan_en,
    scan_mode,
    scan_in,
    scan_out,
    win_valid,
    win_layer,
    win_hits,
    win_end,
    win_threshold,
    halo_lo_out,
    halo_hi_out,
    halo_lo_in,
    halo_hi_in,
    cand_data
);

    localparam ROWS = 12;

    input  wire              trg_clk;
    input  wire              rst_n;
    input  wire              scan_en;
    input  wire              scan_mode;
    input  wire [7:0]        scan_in;
    output wire [7:0]        scan_out;
    input  wire              win_valid;
    input  wire [2:0]        win_layer;
    input  wire [85:0]       win_hits;
    input  wire              win_end;
    input  wire [2:0]        win_threshold;
    output wire [3*ROWS-1:0] halo_lo_out;
    output wire [ROWS-1:0]   halo_hi_out;
    input  wire [ROWS-1:0]   halo_lo_in;
    input  wire [3*ROWS-1:0] halo_hi_in;
    output wire [239:0]      cand_data;

    // Retime the reset, bypassed in test mode
    reg  rst_retimed;
    wire rst_tile_n = scan_mode ? rst_n : rst_retimed;

    always @(posedge trg_clk or negedge rst_n)
        if (!rst_n)
            rst_retimed <= 1'b0;
        else
            rst_retimed <= 1'b1;

    // Register the beat controls at the edge
    reg       beat_valid;
    reg [2:0] beat_layer;
    reg       beat_end;
    reg [2:0] beat_threshold;

    always @(posedge trg_clk or negedge rst_tile_n)
        if (!rst_tile_n) begin
            beat_valid <= 1'b0;
            beat_layer <= 3'd0;
            beat_end <= 1'b0;
            beat_threshold <= 3'd0;
        end
        else begin
            beat_valid <= win_valid;
            beat_layer <= win_layer;
            beat_end <= win_end;
            beat_threshold <= win_threshold;
        end

    // Track each frame through the pipeline
    // Token k holds the frame in cycle E+k. Live k is set as well when the frame's
    // active map holds a cell, which is what most clock enables look at.
    reg  [12:3] token;
    reg  [12:4] live;
    wire        active_any;

    always @(posedge trg_clk or negedge rst_tile_n)
        if (!rst_tile_n) begin
            token <= 10'd0;
            live <= 9'd0;
        end
        else begin
            token <= {token[11:3], beat_end};
            live <= {live[11:4], token[3] & active_any};
        end

    // Check the frame spacing that the pipeline relies on. The cluster unit reads
    // each frame's map until E+8, and the rank registers take the first two
    // batches' results three and two cycles after those load (flow constraints):
    // both hold while frame ends stay at least five cycles apart, as the feeder
    // keeps them. Track-back's token copies follow token[12], and its offset
    // registers for slots 0 to 3 load at the end of E+11, so the flow constraints
    // give the paths between them two cycles: token[12] is low in E+10 and E+11.
    // The checks start at the tile's first reset, which the flag marks for them.
    reg reset_seen = 1'b0;
    always @(posedge trg_clk or negedge rst_tile_n)
        if (!rst_tile_n) reset_seen <= 1'b1;
    always @(posedge trg_clk) begin
        if (reset_seen && token[9]) assert (token[8:5] == 4'd0);
        if (reset_seen && (token[10] | token[11])) assert (!token[12]);
    end

    // Vote into the superlayer windows
    wire [429:0]        windows;
    wire [160*ROWS-1:0] masks;
    wire                frame_hits;

    htf_vote #(
        .ROWS (ROWS)
    ) u_vote (
        .clk        (trg_clk),
        .rst_n      (rst_tile_n),
        .scan_en    (scan_en),
        .win_valid  (win_valid),
        .win_hits   (win_hits),
        .beat_valid (beat_valid),
        .beat_layer (beat_layer),
        .beat_end   (beat_end),
        .windows    (windows),
        .masks      (masks),
        .frame_hits (frame_hits)
    );

    // Form the active map and halo outputs
    wire [32*ROWS-1:0] active;

    htf_threshold #(
        .ROWS (ROWS)
    ) u_threshold (
        .clk            (trg_clk),
        .rst_n          (rst_tile_n),
        .scan_en        (scan_en),
        .masks          (masks),
        .beat_threshold (beat_threshold),
        .frame_end      (beat_end),
        .map_load       (token[3]),
        .frame_hits     (frame_hits),
        .halo_load      (token[4]),
        .halo_live      (live[4]),
        .active         (active),
        .active_any     (active_any),
        .halo_lo_out    (halo_lo_out),
        .halo_hi_out    (halo_hi_out)
    );

    // Find the clusters
    wire [319:0] result;

    htf_cluster #(
        .ROWS (ROWS)
    ) u_cluster (
        .clk        (trg_clk),
        .rst_n      (rst_tile_n),
        .scan_en    (scan_en),
        .active     (active),
        .halo_lo_in (halo_lo_in),
        .halo_hi_in (halo_hi_in),
        .token      (token[8:3]),
        .live       (live[8:4]),
        .result     (result)
    );

    // Select the eight largest
    wire [119:0] slots;

    htf_select u_select (
        .clk       (trg_clk),
        .rst_n     (rst_tile_n),
        .scan_en   (scan_en),
        .result    (result),
        .rank_load (token[9]),
        .rank_live (live[9]),
        .slot_load (token[10]),
        .slot_live (live[10]),
        .slots     (slots)
    );

    // Trace back and register the candidates
    htf_trackback #(
        .ROWS (ROWS)
    ) u_trackback (
        .clk        (trg_clk),
        .rst_n      (rst_tile_n),
        .scan_en    (scan_en),
        .windows    (windows),
        .hold_load  (token[3]),
        .frame_hits (frame_hits),
        .keep_live  (live[8]),
        .slots      (slots),
        .first_live (live[11]),
        .last_next  (token[11]),
        .last_load  (token[12]),
        .last_live  (live[12]),
        .cand_data  (cand_data)
    );

    // Tie off the chains, stitched after synthesis
    assign scan_out = 8'd0;

endmodule
