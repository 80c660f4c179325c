// Tile clock and settings
module htf_tile_control (
    input  wire        trg_clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        ready,
    input  wire        beat_valid,
    input  wire        beat_received,
    input  wire [2:0]  slot_index,
    input  wire [85:0] window,
    input  wire        frame_end,
    input  wire [2:0]  frame_threshold,
    output wire        tile_clk,
    output wire        tile_end,
    output reg  [2:0]  threshold,
    output reg         frame_data
);

    // Detect a beat for this tile in the feeder input register
    wire window_any = |window;
    wire hit = beat_valid & window_any;
    wire data = beat_received & window_any;

    // Count the cycles left to E+16 of the newest frame with a hit
    // A later hit never ends earlier than an earlier one, and a hit therefore reloads the count.
    reg       tile_ready;
    reg [4:0] hold_count;
    reg       hold_open;
    wire      count_clk;

    htf_clock_gate u_count_gate (
        .clk(trg_clk),
        .enable(hit | hold_open | (ready != tile_ready)),
        .test_enable(scan_en),
        .gated_clk(count_clk)
    );

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_ready <= 1'b0;
            hold_count <= 5'd0;
            hold_open <= 1'b0;
        end else begin
            tile_ready <= ready;
            hold_count <= hit ? 5'd19 - {2'b00, slot_index} : hold_count - {4'd0, hold_open};
            hold_open <= hit | (hold_count > 5'd1);
        end
    end

    // Root gate
    // It stays open while the domain is in reset, so that the tile's reset retiming releases and its
    // pipeline clears. The reset clears tile_ready at the pin, which opens the gate from the assertion.
    htf_clock_gate u_root_gate (
        .clk(trg_clk),
        .enable(hit | hold_open | ~tile_ready),
        .test_enable(scan_en),
        .gated_clk(tile_clk)
    );

    // Collect the frame's data flag
    reg  collect;
    wire frame_any = collect | data;
    wire collect_clk;

    htf_clock_gate u_collect_gate (
        .clk(trg_clk),
        .enable(data | frame_end),
        .test_enable(scan_en),
        .gated_clk(collect_clk)
    );

    always @(posedge collect_clk or negedge rst_n) begin
        if (!rst_n) begin
            collect <= 1'b0;
        end else begin
            collect <= frame_any & ~frame_end;
        end
    end

    // Start the tile pipeline only for a frame with data
    // The tile starts a frame on every win_end it sees, and the gate may shut in the middle of one
    // that has no data. Its outputs then keep the last frame's values until frame_data masks them.
    assign tile_end = frame_end & frame_any;

    // Hold the flag from E+2 to the next frame's E+1
    wire flag_clk;

    htf_clock_gate u_flag_gate (
        .clk(trg_clk),
        .enable(frame_end),
        .test_enable(scan_en),
        .gated_clk(flag_clk)
    );

    always @(posedge flag_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_data <= 1'b0;
        end else begin
            frame_data <= frame_any;
        end
    end

    // Drive the frame's threshold from E+1 until the next frame's E+1
    // The tile registers the pin in every clocked cycle and takes the copy of E+1 with its win_end.
    wire threshold_clk;

    htf_clock_gate u_threshold_gate (
        .clk(trg_clk),
        .enable(slot_index == 3'd3),
        .test_enable(scan_en),
        .gated_clk(threshold_clk)
    );

    always @(posedge threshold_clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold <= 3'd0;
        end else begin
            threshold <= frame_threshold;
        end
    end

endmodule
