// Track sorter
module htf_sorter (
    input  wire         trg_clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [959:0] cand_data,
    input  wire         frame_done,
    input  wire [47:0]  frame_meta,
    output reg          trk_valid,
    output reg          trk_first,
    output reg  [63:0]  trk_data,
    output wire         ring_write_valid,
    output wire [9:0]   ring_write_entry,
    output wire [63:0]  ring_write_data,
    output wire         frame_written
);

    // Rank by size, then by lower column, with empty words last
    function [11:0] sort_key;
        input       valid;
        input [6:0] phi;
        input [3:0] size;
        begin
            sort_key = {valid, size, ~phi};
        end
    endfunction

    // Merge two sorted lists of eight and keep the first eight.
    // On equal keys list A ranks first, which only happens for empty words.
    function [255:0] merge_lists;
        input [255:0] list_a;
        input [255:0] list_b;
        reg   [63:0]  b_first;
        reg           pick;
        integer       i;
        integer       j;
        integer       k;
        begin
            for (i = 0; i < 8; i = i + 1) begin
                for (j = 0; j < 8; j = j + 1) begin
                    b_first[8 * i + j] = sort_key(list_b[32 * j + 31], list_b[32 * j + 24 +: 7], list_b[32 * j + 15 +: 4])
                                       > sort_key(list_a[32 * i + 31], list_a[32 * i + 24 +: 7], list_a[32 * i + 15 +: 4]);
                end
            end
            merge_lists = 256'd0;
            for (k = 0; k < 8; k = k + 1) begin
                for (i = 0; i <= k; i = i + 1) begin
                    if (i == k) begin
                        pick = ~b_first[8 * i];
                    end else begin
                        pick = b_first[8 * i + k - i - 1] & ~b_first[8 * i + k - i];
                    end
                    merge_lists[32 * k +: 32] = merge_lists[32 * k +: 32] | (list_a[32 * i +: 32] & {32{pick}});
                end
                for (j = 0; j <= k; j = j + 1) begin
                    if (j == k) begin
                        pick = b_first[j];
                    end else begin
                        pick = ~b_first[8 * (k - j - 1) + j] & b_first[8 * (k - j) + j];
                    end
                    merge_lists[32 * k +: 32] = merge_lists[32 * k +: 32] | (list_b[32 * j +: 32] & {32{pick}});
                end
            end
        end
    endfunction

    // Valid slots 0, 2, 4 and 6 of a merge, from the two lists' valid bits alone
    function [3:0] merge_valid;
        input [7:0] valid_a;
        input [7:0] valid_b;
        integer     i;
        integer     k;
        begin
            for (k = 0; k < 4; k = k + 1) begin
                merge_valid[k] = valid_a[2 * k] | valid_b[2 * k];
                for (i = 0; i < 2 * k; i = i + 1) begin
                    merge_valid[k] = merge_valid[k] | (valid_a[i] & valid_b[2 * k - 1 - i]);
                end
            end
        end
    endfunction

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

    // Carry the frame header to E+15
    reg  [47:0] meta_middle;
    reg  [47:0] meta_late;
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
        end else begin
            meta_middle <= frame_meta;
        end
    end

    always @(posedge late_clk or negedge rst_n) begin
        if (!rst_n) begin
            meta_late <= 48'd0;
        end else begin
            meta_late <= meta_middle;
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

    // Turn candidates into track words
    wire [1023:0] tile_words;
    wire [31:0]   tile_valid;

    genvar tile;
    genvar slot;
    generate
        for (tile = 0; tile < 4; tile = tile + 1) begin : g_tile
            for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
                wire [29:0] candidate = cand_data[240 * tile + 30 * slot +: 30];
                wire [1:0]  tile_index = tile;

                assign tile_words[256 * tile + 32 * slot +: 32] = {candidate[29], tile_index & {2{candidate[29]}},
                                                                   candidate[28:0]};
                assign tile_valid[8 * tile + slot] = candidate[29];
            end
        end
    endgenerate

    // Merge tiles 0 with 1 and 2 with 3 (E+14)
    wire [255:0] pair_low_in = merge_lists(tile_words[255:0], tile_words[511:256]);
    wire [255:0] pair_high_in = merge_lists(tile_words[767:512], tile_words[1023:768]);
    wire [3:0]   pair_low_valid = merge_valid(tile_valid[7:0], tile_valid[15:8]);
    wire [3:0]   pair_high_valid = merge_valid(tile_valid[23:16], tile_valid[31:24]);
    wire [255:0] pair_low;
    wire [255:0] pair_high;

    // Merge the pairs (E+15)
    wire [255:0] final_in = merge_lists(pair_low, pair_high);
    wire [3:0]   final_valid = merge_valid({pair_low[255], pair_low[223], pair_low[191], pair_low[159],
                                            pair_low[127], pair_low[95], pair_low[63], pair_low[31]},
                                           {pair_high[255], pair_high[223], pair_high[191], pair_high[159],
                                            pair_high[127], pair_high[95], pair_high[63], pair_high[31]});
    wire [255:0] final_words;
    wire [3:0]   final_nonzero;

    // Gate each beat's pair of words on its own
    genvar beat;
    generate
        for (beat = 0; beat < 4; beat = beat + 1) begin : g_beat
            wire       low_clk;
            wire       high_clk;
            wire       final_clk;
            wire       low_incoming = pair_low_valid[beat];
            wire       high_incoming = pair_high_valid[beat];
            wire       final_incoming = final_valid[beat];
            reg        low_nonzero;
            reg        high_nonzero;
            reg        final_nonzero_q;
            reg [63:0] low_words;
            reg [63:0] high_words;
            reg [63:0] final_words_q;

            htf_clock_gate u_low_gate (
                .clk(trg_clk),
                .enable(timing[13] & (low_incoming | low_nonzero)),
                .test_enable(scan_en),
                .gated_clk(low_clk)
            );

            htf_clock_gate u_high_gate (
                .clk(trg_clk),
                .enable(timing[13] & (high_incoming | high_nonzero)),
                .test_enable(scan_en),
                .gated_clk(high_clk)
            );

            htf_clock_gate u_final_gate (
                .clk(trg_clk),
                .enable(timing[14] & (final_incoming | final_nonzero_q)),
                .test_enable(scan_en),
                .gated_clk(final_clk)
            );

            always @(posedge low_clk or negedge rst_n) begin
                if (!rst_n) begin
                    low_nonzero <= 1'b0;
                    low_words <= 64'd0;
                end else begin
                    low_nonzero <= low_incoming;
                    low_words <= pair_low_in[64 * beat +: 64];
                end
            end

            always @(posedge high_clk or negedge rst_n) begin
                if (!rst_n) begin
                    high_nonzero <= 1'b0;
                    high_words <= 64'd0;
                end else begin
                    high_nonzero <= high_incoming;
                    high_words <= pair_high_in[64 * beat +: 64];
                end
            end

            always @(posedge final_clk or negedge rst_n) begin
                if (!rst_n) begin
                    final_nonzero_q <= 1'b0;
                    final_words_q <= 64'd0;
                end else begin
                    final_nonzero_q <= final_incoming;
                    final_words_q <= final_in[64 * beat +: 64];
                end
            end

            assign pair_low[64 * beat +: 64] = low_words;
            assign pair_high[64 * beat +: 64] = high_words;
            assign final_words[64 * beat +: 64] = final_words_q;
            assign final_nonzero[beat] = final_nonzero_q;
        end
    endgenerate

    // Select the beat of the cycle (E+16 to E+19)
    wire [63:0] beat_words = ({64{timing[16]}} & final_words[63:0])
                           | ({64{timing[17]}} & final_words[127:64])
                           | ({64{timing[18]}} & final_words[191:128])
                           | ({64{timing[19]}} & final_words[255:192]);
    wire        beat_nonzero = (timing[16] & final_nonzero[0])
                             | (timing[17] & final_nonzero[1])
                             | (timing[18] & final_nonzero[2])
                             | (timing[19] & final_nonzero[3]);
    wire        beat_slot = |timing[20:16];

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
