// Segment feeder
module htf_feeder (
    input  wire         trg_clk,
    input  wire         rst_n,
    input  wire         status_rst_n,
    input  wire         scan_en,
    input  wire         ready,
    input  wire [2:0]   threshold,
    input  wire         seg_valid,
    input  wire         seg_first,
    input  wire [2:0]   seg_layer,
    input  wire [127:0] seg_hits,
    output wire [3:0]   win_valid,
    output wire [11:0]  win_layer,
    output wire [343:0] win_hits,
    output wire         beat_valid,
    output wire [2:0]   slot_index,
    output reg  [2:0]   frame_threshold,
    output wire         ring_write_valid,
    output wire         ring_write_first,
    output wire [9:0]   ring_write_entry,
    output wire [127:0] ring_write_data,
    output wire         frame_end,
    output wire         frame_done,
    output reg  [47:0]  frame_meta,
    output reg  [15:0]  frames_count,
    output reg  [15:0]  errors_count
);

    // Input register
    // The pins load these flops every cycle without a clock gate, because the segment input delay
    // leaves no time for an enable. The slot decision follows in the next cycle.
    reg         input_valid;
    reg         input_first;
    reg [2:0]   input_layer;
    reg [127:0] input_hits;

    always @(posedge trg_clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_first <= 1'b0;
            input_layer <= 3'd0;
            input_hits <= 128'd0;
        end else begin
            input_valid <= seg_valid;
            input_first <= seg_first;
            input_layer <= seg_layer;
            input_hits <= seg_hits;
        end
    end

    // Delay the domain state to match the input register
    reg       input_ready;
    reg [2:0] threshold_current;
    reg [2:0] threshold_previous;
    wire      state_change = (ready != input_ready) | (threshold != threshold_current)
                           | (threshold_current != threshold_previous);
    wire      state_clk;

    htf_clock_gate u_state_gate (
        .clk(trg_clk),
        .enable(state_change),
        .test_enable(scan_en),
        .gated_clk(state_clk)
    );

    always @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            input_ready <= 1'b0;
            threshold_current <= 3'd0;
            threshold_previous <= 3'd0;
        end else begin
            input_ready <= ready;
            threshold_current <= threshold;
            threshold_previous <= threshold_current;
        end
    end

    // Decode the registered beat
    wire beat = input_valid & input_ready;
    wire tag_ok = ~input_layer[2] | (input_layer[1:0] == 2'b00);

    // Slot state
    reg       slot_active;
    reg [2:0] slot_phase;
    reg       slot_ended;
    reg       late_armed;

    wire       slot_last = slot_active & (slot_phase == 3'd4);
    wire       open_first = beat & input_first & ~slot_active;
    wire       open_late = beat & ~input_first & ~slot_active & late_armed;
    wire       slot_open = open_first | open_late;
    wire       in_slot = slot_active | slot_open;
    wire       received = beat & tag_ok & (slot_active ? ~input_first : (input_first | late_armed));
    wire       beat_error = beat & ~received;
    wire       slot_clk;

    assign slot_index = slot_active ? slot_phase : {2'b00, open_late};

    // Stop the slot state between frames. Its phase is never read outside a slot.
    htf_clock_gate u_slot_gate (
        .clk(trg_clk),
        .enable(beat | slot_active | slot_ended | late_armed),
        .test_enable(scan_en),
        .gated_clk(slot_clk)
    );

    always @(posedge slot_clk or negedge rst_n) begin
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
    wire threshold_clk;

    htf_clock_gate u_threshold_gate (
        .clk(trg_clk),
        .enable(slot_open),
        .test_enable(scan_en),
        .gated_clk(threshold_clk)
    );

    always @(posedge threshold_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_threshold <= 3'd0;
        end else begin
            frame_threshold <= open_late ? threshold_previous : threshold_current;
        end
    end

    assign frame_end = slot_last;
    assign frame_done = slot_ended;
    assign beat_valid = beat;

    // Cut the tile windows from phi 32t-27, wrapping for tiles 0 and 3
    genvar tile;
    genvar place;
    generate
        for (tile = 0; tile < 4; tile = tile + 1) begin : g_window
            for (place = 0; place < 86; place = place + 1) begin : g_bit
                assign win_hits[86 * tile + place] = input_hits[(32 * tile - 27 + place + 128) % 128];
            end
        end
    endgenerate

    // Beat controls, registered again at the tile edge
    assign win_valid = {4{received}};
    assign win_layer = {4{input_layer}};

    // Frame numbers and ring bases
    reg [23:0] frame_next;
    reg [9:0]  base_next;
    reg [9:0]  frame_base;
    wire       count_clk;

    htf_clock_gate u_count_gate (
        .clk(trg_clk),
        .enable(slot_open),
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

    // Segment ring request, two cycles after the pins
    wire [9:0] slot_entry = (slot_open ? base_next : frame_base) + {7'd0, slot_index};
    reg        request_valid;
    reg        request_first;
    reg [9:0]  request_entry;
    wire [127:0] request_data;
    wire       request_clk;

    htf_clock_gate u_request_gate (
        .clk(trg_clk),
        .enable(in_slot | request_valid),
        .test_enable(scan_en),
        .gated_clk(request_clk)
    );

    always @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_first <= 1'b0;
            request_entry <= 10'd0;
        end else begin
            request_valid <= in_slot;
            request_first <= slot_index == 3'd0;
            request_entry <= slot_entry;
        end
    end

    genvar group;
    generate
        for (group = 0; group < 8; group = group + 1) begin : g_request
            wire [15:0] incoming = input_hits[16 * group +: 16] & {16{received}};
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
    assign ring_write_valid = request_valid | open_late;
    assign ring_write_first = request_first | open_late;
    assign ring_write_entry = open_late ? base_next : request_entry;
    assign ring_write_data = request_data;

    // Collect the header fields of the slot
    wire [14:0] tags_in = {12'd0, input_layer & {3{received}}} << (3 * slot_index);
    wire [4:0]  received_in = {4'd0, received} << slot_index;
    reg  [23:0] collect_frame;
    reg  [14:0] collect_tags;
    reg  [4:0]  collect_received;
    reg         collect_error;
    wire        collect_clk;

    htf_clock_gate u_collect_gate (
        .clk(trg_clk),
        .enable(in_slot),
        .test_enable(scan_en),
        .gated_clk(collect_clk)
    );

    always @(posedge collect_clk or negedge rst_n) begin
        if (!rst_n) begin
            collect_frame <= 24'd0;
            collect_tags <= 15'd0;
            collect_received <= 5'd0;
            collect_error <= 1'b0;
        end else if (slot_open) begin
            collect_frame <= frame_next;
            collect_tags <= tags_in;
            collect_received <= received_in;
            collect_error <= beat_error;
        end else begin
            collect_tags <= collect_tags | tags_in;
            collect_received <= collect_received | received_in;
            collect_error <= collect_error | beat_error;
        end
    end

    // Hand the finished frame on
    wire meta_clk;

    htf_clock_gate u_meta_gate (
        .clk(trg_clk),
        .enable(slot_last),
        .test_enable(scan_en),
        .gated_clk(meta_clk)
    );

    always @(posedge meta_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_meta <= 48'd0;
        end else begin
            frame_meta <= {collect_frame, collect_tags | tags_in, collect_received | received_in,
                           collect_error | beat_error, frame_threshold};
        end
    end

    // Status counters
    wire frames_clk;
    wire errors_clk;

    htf_clock_gate u_frames_gate (
        .clk(trg_clk),
        .enable(slot_open & ~&frames_count),
        .test_enable(scan_en),
        .gated_clk(frames_clk)
    );

    htf_clock_gate u_errors_gate (
        .clk(trg_clk),
        .enable(beat_error & ~&errors_count),
        .test_enable(scan_en),
        .gated_clk(errors_clk)
    );

    always @(posedge frames_clk or negedge status_rst_n) begin
        if (!status_rst_n) begin
            frames_count <= 16'd0;
        end else begin
            frames_count <= frames_count + 16'd1;
        end
    end

    always @(posedge errors_clk or negedge status_rst_n) begin
        if (!status_rst_n) begin
            errors_count <= 16'd0;
        end else begin
            errors_count <= errors_count + 16'd1;
        end
    end

endmodule
