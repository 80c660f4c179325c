// Active map and halo outputs
module htf_threshold #(
    parameter ROWS = 16
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire [160*ROWS-1:0]  masks,
    input  wire [2:0]           beat_threshold,
    input  wire                 frame_end,
    input  wire                 map_load,
    input  wire                 frame_hits,
    input  wire                 halo_load,
    input  wire                 halo_live,
    output wire [32*ROWS-1:0]   active,
    output wire                 active_any,
    output wire [3*ROWS-1:0]    halo_lo_out,
    output wire [ROWS-1:0]      halo_hi_out
);

    // Capture the frame's threshold, 0 acting as 1
    reg [2:0] threshold;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            threshold <= 3'd4;
        else if (frame_end)
            threshold <= (beat_threshold == 3'd0) ? 3'd1 : beat_threshold;

    // Count the superlayers of every cell
    wire [32*ROWS-1:0] active_next;

    genvar site;
    generate
        for (site = 0; site < 32 * ROWS; site = site + 1) begin : g_site
            wire [4:0] mask = masks[5*site +: 5];
            wire [2:0] count = {2'd0, mask[0]} + {2'd0, mask[1]} + {2'd0, mask[2]} + {2'd0, mask[3]} + {2'd0, mask[4]};
            assign active_next[site] = (count >= threshold);
        end
    endgenerate

    assign active_any = |active_next;

    // Load the active map, clearing it only when it may hold cells
    reg map_content;
    wire [32*ROWS-1:0] map;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            map_content <= 1'b1;
        else if (map_load)
            map_content <= frame_hits;

    wire map_enable = map_load & (frame_hits | map_content);

    genvar quarter;
    generate
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_quarter
            wire map_clk;
            reg  [8*ROWS-1:0] part;

            htf_clock_gate u_gate (
                .clk         (clk),
                .enable      (map_enable),
                .test_enable (scan_en),
                .gated_clk   (map_clk)
            );

            always @(posedge map_clk)
                part <= active_next[8*ROWS*quarter +: 8*ROWS];

            assign map[8*ROWS*quarter +: 8*ROWS] = part;
        end
    endgenerate

    assign active = map;

    // Register own columns 0 to 2 and 31 for the neighbours
    reg halo_content;
    reg [4*ROWS-1:0] halo;
    wire halo_clk;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            halo_content <= 1'b1;
        else if (halo_load)
            halo_content <= halo_live;

    htf_clock_gate u_halo_gate (
        .clk         (clk),
        .enable      (halo_load & (halo_live | halo_content)),
        .test_enable (scan_en),
        .gated_clk   (halo_clk)
    );

    always @(posedge halo_clk or negedge rst_n)
        if (!rst_n)
            halo <= {4*ROWS{1'b0}};
        else
            halo <= {map[31*ROWS +: ROWS], map[0 +: 3*ROWS]};

    assign halo_lo_out = halo[0 +: 3*ROWS];
    assign halo_hi_out = halo[3*ROWS +: ROWS];

endmodule
