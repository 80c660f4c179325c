// Segment feeder
module htf_feeder (
    input  wire         trg_clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         ready,
    input  wire [2:0]   threshold,
    input  wire         seg_valid,
    input  wire         seg_first,
    input  wire [2:0]   seg_layer,
    input  wire [127:0] seg_hits,
    output wire [3:0]   win_valid,
    output wire [11:0]  win_layer,
    output wire [319:0] win_hits,
    output wire [3:0]   win_end,
    output wire [11:0]  win_threshold,
    output wire         ring_write_valid,
    output wire         ring_write_first,
    output wire [9:0]   ring_write_entry,
    output wire [127:0] ring_write_data,
    output reg          frame_end,
    output reg          frame_done,
    output reg  [47:0]  frame_meta,
    output reg  [15:0]  frames_count,
    output reg  [15:0]  errors_count
);

    // Decode the beat on the pins
    wire beat = seg_valid & ready;
    wire tag_ok = ~seg_layer[2] | (seg_layer[1:0] == 2'b00);

    // Slot state
    reg       slot_active;
    reg [2:0] slot_phase;
    reg       slot_ended;
    reg       late_armed;

    wire       slot_last = slot_active & (slot_phase == 3'd4);
    wire       open_first = beat & seg_first & ~slot_active;
    wire       open_late = beat & ~seg_first & ~slot_active & late_armed;
    wire       in_slot = slot_active | open_first | open_late;
    wire       received = beat & tag_ok & (slot_active ? ~seg_first : (seg_first | late_armed));
    wire [2:0] slot_index = slot_active ? slot_phase : {2'b00, open_late};

    always @(posedge trg_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_active <= 1'b0;
            slot_phase <= 3'd0;
            slot_ended <= 1'b0;
            late_armed <= 1'b0;
        end else begin
            slot_active <= in_slot & ~slot_last;
            slot_phase <= slot_index + 3'd1;
            slot_ended <= slot_last;
            late_armed <= slot_ended & ~beat;
        end
    end

    // Capture the threshold of slot cycle 0
    reg [2:0] threshold_previous;
    reg [2:0] frame_threshold;

    always @(posedge trg_clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold_previous <= 3'd0;
            frame_threshold <= 3'd0;
        end else begin
            threshold_previous <= threshold;
            if (!slot_active) begin
                frame_threshold <= open_late ? threshold_previous : threshold;
            end
        end
    end

    // Register the slot decision beside the tile copies
    reg       stage_in_slot;
    reg       stage_open;
    reg       stage_open_late;
    reg [2:0] stage_index;
    reg       stage_received;
    reg       stage_error;
    reg [2:0] stage_layer;
    wire      stage_clk;

    htf_clock_gate u_stage_gate (
        .clk(trg_clk),
        .enable(beat | slot_active | stage_in_slot | stage_error),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
    );

    always @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_in_slot <= 1'b0;
            stage_open <= 1'b0;
            stage_open_late <= 1'b0;
            stage_index <= 3'd0;
            stage_received <= 1'b0;
            stage_error <= 1'b0;
            stage_layer <= 3'd0;
            frame_end <= 1'b0;
        end else begin
            stage_in_slot <= in_slot;
            stage_open <= open_first | open_late;
            stage_open_late <= open_late;
            stage_index <= slot_index;
            stage_received <= received;
            stage_error <= beat & ~received;
            stage_layer <= seg_layer;
            frame_end <= slot_last;
        end
    end

    // Tile copies and windows
    wire [319:0] windows;

    genvar tile;
    genvar group;
    generate
        for (tile = 0; tile < 4; tile = tile + 1) begin : g_tile
            wire [79:0] window_in;

            // Window of tile t from phi 32t-24, wrapping for tiles 0 and 3
            if (tile == 0) begin : g_wrap_low
                assign window_in = {seg_hits[55:0], seg_hits[127:104]};
            end else if (tile == 3) begin : g_wrap_high
                assign window_in = {seg_hits[23:0], seg_hits[127:72]};
            end else begin : g_straight
                assign window_in = seg_hits[32 * tile - 24 +: 80];
            end

            // The window groups load from the pins, so their enables come from the pins too
            for (group = 0; group < 5; group = group + 1) begin : g_group
                wire       incoming = |window_in[16 * group +: 16];
                wire       group_clk;
                reg        group_nonzero;
                reg [15:0] group_hits;

                htf_clock_gate u_gate (
                    .clk(trg_clk),
                    .enable(beat & (incoming | group_nonzero)),
                    .test_enable(scan_en),
                    .gated_clk(group_clk)
                );

                always @(posedge group_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        group_nonzero <= 1'b0;
                        group_hits <= 16'd0;
                    end else begin
                        group_nonzero <= incoming;
                        group_hits <= window_in[16 * group +: 16];
                    end
                end

                assign windows[80 * tile + 16 * group +: 16] = group_hits;
            end

            // Beat control, one copy per tile
            // The slot decision lies between the pins and these flops, because the tile needs it in the cycle after the beat.
            (* keep *) reg       tile_valid;
            (* keep *) reg [2:0] tile_layer;
            wire                 beat_clk;

            htf_clock_gate u_beat_gate (
                .clk(trg_clk),
                .enable(beat | tile_valid),
                .test_enable(scan_en),
                .gated_clk(beat_clk)
            );

            always @(posedge beat_clk or negedge rst_n) begin
                if (!rst_n) begin
                    tile_valid <= 1'b0;
                    tile_layer <= 3'd0;
                end else begin
                    tile_valid <= received;
                    tile_layer <= seg_layer;
                end
            end

            // Frame end and threshold, one copy per tile
            (* keep *) reg       tile_end;
            (* keep *) reg [2:0] tile_threshold;
            wire                 end_clk;

            htf_clock_gate u_end_gate (
                .clk(trg_clk),
                .enable(slot_last | tile_end),
                .test_enable(scan_en),
                .gated_clk(end_clk)
            );

            always @(posedge end_clk or negedge rst_n) begin
                if (!rst_n) begin
                    tile_end <= 1'b0;
                    tile_threshold <= 3'd0;
                end else begin
                    tile_end <= slot_last;
                    tile_threshold <= frame_threshold;
                end
            end

            assign win_valid[tile] = tile_valid;
            assign win_layer[3 * tile +: 3] = tile_layer;
            assign win_end[tile] = tile_end;
            assign win_threshold[3 * tile +: 3] = tile_threshold;
        end
    endgenerate

    assign win_hits = windows;

    // Reassemble the beat from the centre of each window
    wire [127:0] beat_hits = {windows[295:264], windows[215:184], windows[135:104], windows[55:24]};

    // Frame numbers and ring bases
    reg [23:0] frame_next;
    reg [9:0]  base_next;
    reg [9:0]  frame_base;
    wire       count_clk;

    htf_clock_gate u_count_gate (
        .clk(trg_clk),
        .enable(stage_open),
        .test_enable(scan_en),
        .gated_clk(count_clk)
    );

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_next <= 24'd0;
            base_next <= 10'd0;
            frame_base <= 10'd0;
        end else begin
            frame_next <= frame_next + 24'd1;
            base_next <= base_next + 10'd5;
            frame_base <= base_next;
        end
    end

    // Segment ring request, three cycles after the pins
    wire [9:0] stage_entry = (stage_open ? base_next : frame_base) + {7'd0, stage_index};
    reg        request_valid;
    reg        request_first;
    reg [9:0]  request_entry;
    wire [127:0] request_data;
    wire       request_clk;

    htf_clock_gate u_request_gate (
        .clk(trg_clk),
        .enable(stage_in_slot | request_valid),
        .test_enable(scan_en),
        .gated_clk(request_clk)
    );

    always @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_first <= 1'b0;
            request_entry <= 10'd0;
        end else begin
            request_valid <= stage_in_slot;
            request_first <= stage_index == 3'd0;
            request_entry <= stage_entry;
        end
    end

    generate
        for (group = 0; group < 8; group = group + 1) begin : g_request
            wire [15:0] incoming = beat_hits[16 * group +: 16] & {16{stage_received}};
            wire        data_clk;
            reg         data_nonzero;
            reg  [15:0] data;

            htf_clock_gate u_gate (
                .clk(trg_clk),
                .enable((|incoming) | data_nonzero),
                .test_enable(scan_en),
                .gated_clk(data_clk)
            );

            always @(posedge data_clk or negedge rst_n) begin
                if (!rst_n) begin
                    data_nonzero <= 1'b0;
                    data <= 16'd0;
                end else begin
                    data_nonzero <= |incoming;
                    data <= incoming;
                end
            end

            assign request_data[16 * group +: 16] = data;
        end
    endgenerate

    // A slot opened late still writes its empty entry 0, one cycle before beat 1
    assign ring_write_valid = request_valid | stage_open_late;
    assign ring_write_first = request_first | stage_open_late;
    assign ring_write_entry = stage_open_late ? base_next : request_entry;
    assign ring_write_data = request_data;

    // Collect the header fields of the slot
    wire [14:0] tags_in = {12'd0, stage_layer & {3{stage_received}}} << (3 * stage_index);
    wire [4:0]  received_in = {4'd0, stage_received} << stage_index;
    reg  [23:0] collect_frame;
    reg  [14:0] collect_tags;
    reg  [4:0]  collect_received;
    reg         collect_error;
    reg  [2:0]  collect_threshold;
    wire        collect_clk;

    htf_clock_gate u_collect_gate (
        .clk(trg_clk),
        .enable(stage_in_slot),
        .test_enable(scan_en),
        .gated_clk(collect_clk)
    );

    always @(posedge collect_clk or negedge rst_n) begin
        if (!rst_n) begin
            collect_frame <= 24'd0;
            collect_tags <= 15'd0;
            collect_received <= 5'd0;
            collect_error <= 1'b0;
            collect_threshold <= 3'd0;
        end else if (stage_open) begin
            collect_frame <= frame_next;
            collect_tags <= tags_in;
            collect_received <= received_in;
            collect_error <= stage_error;
            collect_threshold <= frame_threshold;
        end else begin
            collect_tags <= collect_tags | tags_in;
            collect_received <= collect_received | received_in;
            collect_error <= collect_error | stage_error;
        end
    end

    // Hand the finished frame on
    wire meta_clk;

    htf_clock_gate u_meta_gate (
        .clk(trg_clk),
        .enable(frame_end),
        .test_enable(scan_en),
        .gated_clk(meta_clk)
    );

    always @(posedge meta_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_meta <= 48'd0;
        end else begin
            frame_meta <= {collect_frame, collect_tags | tags_in, collect_received | received_in,
                           collect_error | stage_error, collect_threshold};
        end
    end

    always @(posedge trg_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_done <= 1'b0;
        end else begin
            frame_done <= frame_end;
        end
    end

    // Status counters
    wire frames_clk;
    wire errors_clk;

    htf_clock_gate u_frames_gate (
        .clk(trg_clk),
        .enable(stage_open & ~&frames_count),
        .test_enable(scan_en),
        .gated_clk(frames_clk)
    );

    htf_clock_gate u_errors_gate (
        .clk(trg_clk),
        .enable(stage_error & ~&errors_count),
        .test_enable(scan_en),
        .gated_clk(errors_clk)
    );

    always @(posedge frames_clk or negedge rst_n) begin
        if (!rst_n) begin
            frames_count <= 16'd0;
        end else begin
            frames_count <= frames_count + 16'd1;
        end
    end

    always @(posedge errors_clk or negedge rst_n) begin
        if (!rst_n) begin
            errors_count <= 16'd0;
        end else begin
            errors_count <= errors_count + 16'd1;
        end
    end

endmodule
