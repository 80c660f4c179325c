// Level-1 readout
module htf_readout (
    input  wire         trg_clk,
    input  wire         rst_n,
    input  wire         status_rst_n,
    input  wire         scan_en,
    input  wire         ready,
    input  wire [7:0]   ro_offset,
    input  wire [3:0]   ro_length,
    input  wire         l1a_valid,
    input  wire         ro_ready,
    output reg          ro_valid,
    output reg          ro_last,
    output reg  [63:0]  ro_data,
    input  wire         frame_end,
    input  wire         frame_written,
    input  wire         frame_started,
    output wire         seg_read_valid,
    output wire [9:0]   seg_read_entry,
    input  wire         seg_read_accept,
    input  wire         seg_data_valid,
    input  wire [127:0] seg_data,
    output wire         trk_read_valid,
    output wire [9:0]   trk_read_entry,
    input  wire         trk_read_accept,
    input  wire         trk_data_valid,
    input  wire [63:0]  trk_data,
    output reg  [15:0]  accepts_count,
    output reg  [15:0]  dropped_count,
    output reg  [15:0]  lost_count
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] CHECK = 3'd1;
    localparam [2:0] LOST = 3'd2;
    localparam [2:0] ISSUE = 3'd3;
    localparam [2:0] DRAIN = 3'd4;

    // Register the frame events from the writers
    reg  end_seen;
    reg  written_seen;
    reg  started_seen;
    wire event_clk;

    htf_clock_gate u_event_gate (
        .clk(trg_clk),
        .enable(frame_end | frame_written | frame_started | end_seen | written_seen | started_seen),
        .test_enable(scan_en),
        .gated_clk(event_clk)
    );

    always @(posedge event_clk or negedge rst_n) begin
        if (!rst_n) begin
            end_seen <= 1'b0;
            written_seen <= 1'b0;
            started_seen <= 1'b0;
        end else begin
            end_seen <= frame_end;
            written_seen <= frame_written;
            started_seen <= frame_started;
        end
    end

    // Count frames ended, written to the track ring and started in the segment ring
    reg  [23:0] ended_count;
    reg  [23:0] written_count;
    reg  [7:0]  written_total;
    reg  [23:0] started_count;
    wire        ended_clk;
    wire        written_clk;
    wire        total_clk;
    wire        started_clk;

    htf_clock_gate u_ended_gate (
        .clk(trg_clk),
        .enable(end_seen),
        .test_enable(scan_en),
        .gated_clk(ended_clk)
    );

    htf_clock_gate u_written_gate (
        .clk(trg_clk),
        .enable(written_seen),
        .test_enable(scan_en),
        .gated_clk(written_clk)
    );

    htf_clock_gate u_total_gate (
        .clk(trg_clk),
        .enable(written_seen & ~&written_total),
        .test_enable(scan_en),
        .gated_clk(total_clk)
    );

    htf_clock_gate u_started_gate (
        .clk(trg_clk),
        .enable(started_seen),
        .test_enable(scan_en),
        .gated_clk(started_clk)
    );

    always @(posedge ended_clk or negedge rst_n) begin
        if (!rst_n) begin
            ended_count <= 24'd0;
        end else begin
            ended_count <= ended_count + 24'd1;
        end
    end

    always @(posedge written_clk or negedge rst_n) begin
        if (!rst_n) begin
            written_count <= 24'd0;
        end else begin
            written_count <= written_count + 24'd1;
        end
    end

    always @(posedge total_clk or negedge rst_n) begin
        if (!rst_n) begin
            written_total <= 8'd0;
        end else begin
            written_total <= written_total + 8'd1;
        end
    end

    always @(posedge started_clk or negedge rst_n) begin
        if (!rst_n) begin
            started_count <= 24'd0;
        end else begin
            started_count <= started_count + 24'd1;
        end
    end

    // Accept pipeline, pushed once ended_count includes the accept's cycle
    reg        accept_pin;
    reg        accept_stage;
    reg        accept_push;
    reg  [8:0] accept_span;
    reg  [3:0] accept_length;
    wire       window_clk;
    wire [3:0] length_used = (ro_length == 4'd0) ? 4'd1 : ro_length;

    // Delay the domain state to meet each accept in its pipeline
    // An accept is judged by the state and window of its own cycle, as a beat
    // is in the feeder, so that a copy that lands meets both in one cycle.
    reg        accept_ready;
    reg  [7:0] offset_pin;
    reg  [3:0] length_pin;
    reg  [7:0] offset_stage;
    reg  [3:0] length_stage;
    wire       window_change = (ready != accept_ready) | ({ro_offset, length_used} != {offset_pin, length_pin})
                             | ({offset_pin, length_pin} != {offset_stage, length_stage});
    wire       state_clk;

    htf_clock_gate u_state_gate (
        .clk(trg_clk),
        .enable(window_change),
        .test_enable(scan_en),
        .gated_clk(state_clk)
    );

    always @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            accept_ready <= 1'b0;
            offset_pin <= 8'd0;
            length_pin <= 4'd0;
            offset_stage <= 8'd0;
            length_stage <= 4'd0;
        end else begin
            accept_ready <= ready;
            offset_pin <= ro_offset;
            length_pin <= length_used;
            offset_stage <= offset_pin;
            length_stage <= length_pin;
        end
    end

    always @(posedge trg_clk or negedge rst_n) begin
        if (!rst_n) begin
            accept_pin <= 1'b0;
            accept_stage <= 1'b0;
            accept_push <= 1'b0;
        end else begin
            accept_pin <= l1a_valid;
            accept_stage <= accept_pin & accept_ready;
            accept_push <= accept_stage;
        end
    end

    htf_clock_gate u_window_gate (
        .clk(trg_clk),
        .enable(accept_stage),
        .test_enable(scan_en),
        .gated_clk(window_clk)
    );

    always @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            accept_span <= 9'd0;
            accept_length <= 4'd0;
        end else begin
            accept_span <= {1'b0, offset_stage} + {5'd0, length_stage};
            accept_length <= length_stage;
        end
    end

    // Accept queue
    reg  [1:0]  queue_write;
    reg  [1:0]  queue_read;
    reg  [2:0]  queue_count;
    wire        queue_full = queue_count[2];
    wire        queue_pop;
    wire        push = accept_push & ~queue_full;
    wire        drop = accept_push & queue_full;
    wire [23:0] push_first = ended_count - {15'd0, accept_span};
    wire [143:0] queue_flat;

    // Count the accepts dropped on a full queue until the next one is taken
    // An accept reaches the queue at most once a cycle, so a drop and a push never meet.
    reg  [7:0]  queue_dropped;
    wire        queue_dropped_clk;

    htf_clock_gate u_queue_dropped_gate (
        .clk(trg_clk),
        .enable((drop & ~&queue_dropped) | (push & (|queue_dropped))),
        .test_enable(scan_en),
        .gated_clk(queue_dropped_clk)
    );

    always @(posedge queue_dropped_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_dropped <= 8'd0;
        end else if (push) begin
            queue_dropped <= 8'd0;
        end else begin
            queue_dropped <= queue_dropped + 8'd1;
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_queue
            wire       entry_clk;
            reg [35:0] entry_data;

            htf_clock_gate u_gate (
                .clk(trg_clk),
                .enable(push & (queue_write == entry)),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry_data <= 36'd0;
                end else begin
                    entry_data <= {queue_dropped, accept_length, push_first};
                end
            end

            assign queue_flat[36 * entry +: 36] = entry_data;
        end
    endgenerate

    wire [35:0] queue_head = queue_flat[36 * queue_read +: 36];

    always @(posedge trg_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= 2'd0;
            queue_read <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (push) begin
                queue_write <= queue_write + 2'd1;
            end
            if (queue_pop) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count + {2'd0, push} - {2'd0, queue_pop};
        end
    end

    // Copy engine
    reg  [2:0]  copy_state;
    reg  [23:0] copy_frame;
    reg  [3:0]  copy_remaining;
    reg  [9:0]  copy_base;
    reg         copy_fresh;
    reg  [23:0] written_age;
    reg  [7:0]  written_since;
    reg  [23:0] started_age;
    reg  [3:0]  step;
    reg         seg_gap;
    reg  [9:0]  read_entry;
    reg  [2:0]  outstanding;
    reg  [2:0]  seg_returns;
    reg         hi_pending;
    reg         hi_last;
    reg  [4:0]  reserved;
    wire        pop;

    wire in_idle = copy_state == IDLE;
    wire in_check = copy_state == CHECK;
    wire in_lost = copy_state == LOST;
    wire in_issue = copy_state == ISSUE;
    wire in_drain = copy_state == DRAIN;

    // Decide on a frame once its ages are fresh, nothing is in flight and 15 words fit
    wire written = ~written_age[23] & (|written_age);
    wire too_old = (|written_age[23:8]) | (written_age[7:0] > written_since)
                 | (|started_age[23:8]) | (started_age[7:0] > 8'd200);
    wire settled = in_check & ~copy_fresh & (outstanding == 3'd0) & ~hi_pending & (reserved < 5'd2);
    wire start_lost = settled & written & too_old;
    wire start_copy = settled & written & ~too_old;

    // Reads, track ring first, then each segment entry with a gap for its upper half
    wire trk_phase = step < 4'd5;
    wire trk_request = in_issue & trk_phase;
    wire seg_request = in_issue & ~trk_phase & ~seg_gap;
    wire trk_taken = trk_request & trk_read_accept;
    wire seg_taken = seg_request & seg_read_accept;
    wire read_taken = trk_taken | seg_taken;
    wire issue_done = seg_taken & (step == 4'd9);
    wire drain_done = in_drain & (outstanding == 3'd0) & ~hi_pending;
    wire frame_finished = in_lost | drain_done;
    wire event_done = frame_finished & (copy_remaining == 4'd1);
    wire load_event = in_idle & (queue_count != 3'd0);

    assign trk_read_valid = trk_request;
    assign trk_read_entry = read_entry;
    assign seg_read_valid = seg_request;
    assign seg_read_entry = read_entry;
    assign queue_pop = event_done;

    always @(posedge trg_clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_state <= IDLE;
        end else if (load_event) begin
            copy_state <= CHECK;
        end else if (start_lost) begin
            copy_state <= LOST;
        end else if (start_copy) begin
            copy_state <= ISSUE;
        end else if (issue_done) begin
            copy_state <= DRAIN;
        end else if (frame_finished) begin
            copy_state <= event_done ? IDLE : CHECK;
        end
    end

    // Frame under copy
    wire frame_clk;

    htf_clock_gate u_frame_gate (
        .clk(trg_clk),
        .enable(load_event | frame_finished),
        .test_enable(scan_en),
        .gated_clk(frame_clk)
    );

    always @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_frame <= 24'd0;
            copy_remaining <= 4'd0;
            copy_base <= 10'd0;
        end else if (in_idle) begin
            copy_frame <= queue_head[23:0];
            copy_remaining <= queue_head[27:24];
            copy_base <= queue_head[9:0] + {queue_head[7:0], 2'b00};
        end else begin
            copy_frame <= copy_frame + 24'd1;
            copy_remaining <= copy_remaining - 4'd1;
            copy_base <= copy_base + 10'd5;
        end
    end

    // Ages of the frame against the writers, one cycle behind copy_frame
    // The count of frames written since reset is taken in the same cycle as
    // the age, since a frame that completes between the two would pass as written.
    wire age_clk;

    htf_clock_gate u_age_gate (
        .clk(trg_clk),
        .enable(in_check),
        .test_enable(scan_en),
        .gated_clk(age_clk)
    );

    always @(posedge age_clk or negedge rst_n) begin
        if (!rst_n) begin
            written_age <= 24'd0;
            written_since <= 8'd0;
            started_age <= 24'd0;
        end else begin
            written_age <= written_count - copy_frame;
            written_since <= written_total;
            started_age <= started_count - copy_frame;
        end
    end

    always @(posedge trg_clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_fresh <= 1'b0;
        end else begin
            copy_fresh <= load_event | frame_finished;
        end
    end

    // Read sequencing
    wire issue_clk;

    htf_clock_gate u_issue_gate (
        .clk(trg_clk),
        .enable(in_check | in_issue | in_drain | (outstanding != 3'd0) | hi_pending),
        .test_enable(scan_en),
        .gated_clk(issue_clk)
    );

    always @(posedge issue_clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 4'd0;
            seg_gap <= 1'b0;
            read_entry <= 10'd0;
            outstanding <= 3'd0;
            seg_returns <= 3'd0;
            hi_pending <= 1'b0;
            hi_last <= 1'b0;
        end else begin
            if (start_copy) begin
                step <= 4'd0;
                read_entry <= copy_base;
                seg_returns <= 3'd0;
            end else begin
                if (read_taken) begin
                    step <= step + 4'd1;
                    read_entry <= (step == 4'd4) ? copy_base : read_entry + 10'd1;
                end
                if (seg_data_valid) begin
                    seg_returns <= seg_returns + 3'd1;
                end
            end
            seg_gap <= seg_taken;
            outstanding <= outstanding + {2'd0, read_taken} - {2'd0, trk_data_valid | seg_data_valid};
            hi_pending <= seg_data_valid;
            hi_last <= seg_data_valid & (seg_returns == 3'd4) & (copy_remaining == 4'd1);
        end
    end

    // Carry the queued dropped count into the event's first header
    // The count clears once that header is written, so it reads as zero in every later word.
    reg  [7:0] event_dropped;
    wire       header_write = in_lost | trk_data_valid;
    wire       event_dropped_clk;

    htf_clock_gate u_event_dropped_gate (
        .clk(trg_clk),
        .enable(load_event | (header_write & (|event_dropped))),
        .test_enable(scan_en),
        .gated_clk(event_dropped_clk)
    );

    always @(posedge event_dropped_clk or negedge rst_n) begin
        if (!rst_n) begin
            event_dropped <= 8'd0;
        end else if (load_event) begin
            event_dropped <= queue_head[35:28];
        end else begin
            event_dropped <= 8'd0;
        end
    end

    // FIFO write of a lost header, a track word or a segment half
    wire [63:0] lost_header = {copy_frame, 20'd0, 1'b1, 19'd0};
    wire [63:0] dropped_field = {51'd0, event_dropped, 5'd0};
    wire        fifo_write = in_lost | trk_data_valid | seg_data_valid | hi_pending;
    wire [63:0] write_word = ({64{in_lost}} & lost_header)
                           | ({64{header_write}} & dropped_field)
                           | ({64{trk_data_valid}} & trk_data)
                           | ({64{seg_data_valid}} & seg_data[63:0])
                           | ({64{hi_pending}} & seg_data[127:64]);
    wire        write_last = (in_lost & (copy_remaining == 4'd1)) | (hi_pending & hi_last);
    reg  [3:0]  fifo_write_ptr;
    reg  [3:0]  fifo_read_ptr;
    reg  [4:0]  fifo_count;
    wire [1039:0] fifo_flat;

    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_fifo
            wire       entry_clk;
            reg [64:0] entry_word;

            htf_clock_gate u_gate (
                .clk(trg_clk),
                .enable(fifo_write & (fifo_write_ptr == entry)),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_word <= {write_last, write_word};
            end

            assign fifo_flat[65 * entry +: 65] = entry_word;
        end
    endgenerate

    wire [64:0] fifo_head = fifo_flat[65 * fifo_read_ptr +: 65];
    wire        fifo_nonempty = |fifo_count;

    // ro_ready selects between the two prepared counts, so it only passes a multiplexer
    wire        output_open = ~ro_valid | ro_ready;
    assign pop = output_open & fifo_nonempty;

    wire [4:0] fifo_count_hold = fifo_count + {4'd0, fifo_write};
    wire [4:0] fifo_count_pop = fifo_count_hold - 5'd1;
    wire [4:0] reserved_add = start_copy ? 5'd15 : {4'd0, start_lost};
    wire [4:0] reserved_hold = reserved + reserved_add;
    wire [4:0] reserved_pop = reserved_hold - 5'd1;

    always @(posedge trg_clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write_ptr <= 4'd0;
            fifo_read_ptr <= 4'd0;
            fifo_count <= 5'd0;
            reserved <= 5'd0;
        end else begin
            if (fifo_write) begin
                fifo_write_ptr <= fifo_write_ptr + 4'd1;
            end
            if (pop) begin
                fifo_read_ptr <= fifo_read_ptr + 4'd1;
            end
            fifo_count <= pop ? fifo_count_pop : fifo_count_hold;
            reserved <= pop ? reserved_pop : reserved_hold;
        end
    end

    // Output register, held while the sink is not ready
    wire output_clk;

    htf_clock_gate u_output_gate (
        .clk(trg_clk),
        .enable(fifo_nonempty | ro_valid),
        .test_enable(scan_en),
        .gated_clk(output_clk)
    );

    always @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            ro_valid <= 1'b0;
            ro_last <= 1'b0;
            ro_data <= 64'd0;
        end else begin
            ro_valid <= output_open ? fifo_nonempty : 1'b1;
            if (pop) begin
                ro_last <= fifo_head[64];
                ro_data <= fifo_head[63:0];
            end
        end
    end

    // Status counters
    wire accepts_clk;
    wire dropped_clk;
    wire lost_clk;

    htf_clock_gate u_accepts_gate (
        .clk(trg_clk),
        .enable(push & ~&accepts_count),
        .test_enable(scan_en),
        .gated_clk(accepts_clk)
    );

    htf_clock_gate u_dropped_gate (
        .clk(trg_clk),
        .enable(drop & ~&dropped_count),
        .test_enable(scan_en),
        .gated_clk(dropped_clk)
    );

    htf_clock_gate u_lost_gate (
        .clk(trg_clk),
        .enable(in_lost & ~&lost_count),
        .test_enable(scan_en),
        .gated_clk(lost_clk)
    );

    always @(posedge accepts_clk or negedge status_rst_n) begin
        if (!status_rst_n) begin
            accepts_count <= 16'd0;
        end else begin
            accepts_count <= accepts_count + 16'd1;
        end
    end

    always @(posedge dropped_clk or negedge status_rst_n) begin
        if (!status_rst_n) begin
            dropped_count <= 16'd0;
        end else begin
            dropped_count <= dropped_count + 16'd1;
        end
    end

    always @(posedge lost_clk or negedge status_rst_n) begin
        if (!status_rst_n) begin
            lost_count <= 16'd0;
        end else begin
            lost_count <= lost_count + 16'd1;
        end
    end

endmodule
