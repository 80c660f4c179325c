// Track sorter
module htf_sorter (
    input  wire          trg_clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire [959:0]  cand_data,
    input  wire          frame_done,
    input  wire [47:0]   frame_meta,
    input  wire [3:0]    frame_tiles,
    output reg           trk_valid,
    output reg           trk_first,
    output reg  [63:0]   trk_data,
    output wire          ring_write_valid,
    output wire [9:0]    ring_write_entry,
    output wire [63:0]   ring_write_data,
    output wire          frame_written
);

    // Frame timing, bit k high in cycle E+k
    reg [21:3] timing;
    wire       timing_clk;

    htf_clock_gate u_timing_gate (
        .clk(trg_clk),
        .enable(frame_done | (|timing)),
        .test_enable(scan_en),
        .gated_clk(timing_clk)
    );

    always @(posedge timing_clk or negedge rst_n) begin
        if (!rst_n) begin
            timing <= 19'd0;
        end else begin
            timing <= {timing[20:3], frame_done};
        end
    end

    assign frame_written = timing[21];

    // Carry the frame header to E+15 and the tiles' data flags to E+13
    reg  [47:0] meta_middle;
    reg  [47:0] meta_late;
    reg  [3:0]  tiles_middle;
    reg  [3:0]  tiles_late;
    reg  [9:0]  frame_base;
    wire        middle_clk;
    wire        late_clk;
    wire        base_clk;

    htf_clock_gate u_middle_gate (
        .clk(trg_clk),
        .enable(timing[6]),
        .test_enable(scan_en),
        .gated_clk(middle_clk)
    );

    htf_clock_gate u_late_gate (
        .clk(trg_clk),
        .enable(timing[11]),
        .test_enable(scan_en),
        .gated_clk(late_clk)
    );

    htf_clock_gate u_base_gate (
        .clk(trg_clk),
        .enable(timing[14]),
        .test_enable(scan_en),
        .gated_clk(base_clk)
    );

    always @(posedge middle_clk or negedge rst_n) begin
        if (!rst_n) begin
            meta_middle <= 48'd0;
            tiles_middle <= 4'd0;
        end else begin
            meta_middle <= frame_meta;
            tiles_middle <= frame_tiles;
        end
    end

    always @(posedge late_clk or negedge rst_n) begin
        if (!rst_n) begin
            meta_late <= 48'd0;
            tiles_late <= 4'd0;
        end else begin
            meta_late <= meta_middle;
            tiles_late <= tiles_middle;
        end
    end

    // Ring entry 5f mod 1024 of the frame
    always @(posedge base_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_base <= 10'd0;
        end else begin
            frame_base <= meta_late[33:24] + {meta_late[31:24], 2'b00};
        end
    end

    // Put the size ahead of the global column in each candidate
    // A tile without data in the frame still shows its last frame's candidates, so their valid bits
    // are cleared here and the merges zero the rest of each word.
    wire [1023:0] tile_words;

    genvar tile;
    genvar slot;
    generate
        for (tile = 0; tile < 4; tile = tile + 1) begin : g_tile
            for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
                wire [29:0] candidate = cand_data[240 * tile + 30 * slot +: 30];
                wire [1:0]  tile_index = tile;
                wire        valid = candidate[29] & tiles_late[tile];

                assign tile_words[256 * tile + 32 * slot +: 32] = {valid, candidate[18:15], tile_index,
                                                                   candidate[28:19], candidate[14:0]};
            end
        end
    endgenerate

    // Merge tiles 0 with 1 and 2 with 3 (E+14)
    wire [255:0] pair_low;
    wire [255:0] pair_high;

    htf_merge u_merge_01 (
        .trg_clk(trg_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .load(timing[13]),
        .list_a(tile_words[255:0]),
        .list_b(tile_words[511:256]),
        .merged(pair_low)
    );

    htf_merge u_merge_23 (
        .trg_clk(trg_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .load(timing[13]),
        .list_a(tile_words[767:512]),
        .list_b(tile_words[1023:768]),
        .merged(pair_high)
    );

    // Merge the pairs (E+15)
    wire [255:0] final_words;

    htf_merge u_merge_final (
        .trg_clk(trg_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .load(timing[14]),
        .list_a(pair_low),
        .list_b(pair_high),
        .merged(final_words)
    );

    // Select the beat of the cycle (E+16 to E+19)
    wire [63:0] beat_merged = ({64{timing[16]}} & final_words[63:0])
                            | ({64{timing[17]}} & final_words[127:64])
                            | ({64{timing[18]}} & final_words[191:128])
                            | ({64{timing[19]}} & final_words[255:192]);
    wire [63:0] beat_words;

    // Move the size back behind the row
    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : g_track
            wire [31:0] word = beat_merged[32 * half +: 32];

            assign beat_words[32 * half +: 32] = {word[31], word[26:15], word[30:27], word[14:0]};
        end
    endgenerate

    // Flag the beat's content by its first word's valid bit
    wire beat_nonzero = beat_merged[31];
    wire beat_slot = |timing[20:16];

    // Track bus (E+17 to E+20)
    reg  trk_nonzero;
    wire trk_control_clk;
    wire trk_data_clk;

    htf_clock_gate u_trk_control_gate (
        .clk(trg_clk),
        .enable(beat_slot),
        .test_enable(scan_en),
        .gated_clk(trk_control_clk)
    );

    htf_clock_gate u_trk_data_gate (
        .clk(trg_clk),
        .enable(beat_slot & (beat_nonzero | trk_nonzero)),
        .test_enable(scan_en),
        .gated_clk(trk_data_clk)
    );

    always @(posedge trk_control_clk or negedge rst_n) begin
        if (!rst_n) begin
            trk_valid <= 1'b0;
            trk_first <= 1'b0;
        end else begin
            trk_valid <= |timing[19:16];
            trk_first <= timing[16];
        end
    end

    always @(posedge trk_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            trk_nonzero <= 1'b0;
            trk_data <= 64'd0;
        end else begin
            trk_nonzero <= beat_nonzero;
            trk_data <= beat_words;
        end
    end

    // Track ring requests, written a cycle later (header in E+16, beats in E+17 to E+20)
    wire [4:0]  received = meta_late[8:4];
    wire [63:0] header = {meta_late[47:9], received, 1'b0, meta_late[3], ~received[0], ~&received, meta_late[2:0],
                          13'd0};
    wire [2:0]  ring_index = {timing[19], timing[17] | timing[18], timing[16] | timing[18]};

    assign ring_write_valid = |timing[19:15];
    assign ring_write_entry = frame_base + {7'd0, ring_index};
    assign ring_write_data = ({64{timing[15]}} & header) | beat_words;

endmodule
