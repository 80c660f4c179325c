// Nearest segment per superlayer
module htf_trackback #(
    parameter ROWS = 16
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire [429:0]  windows,
    input  wire          hold_load,
    input  wire          frame_hits,
    input  wire          keep_live,
    input  wire [119:0]  slots,
    input  wire          first_live,
    input  wire          last_next,
    input  wire          last_load,
    input  wire          last_live,
    output wire [239:0]  cand_data
);

    // Compute the shift of superlayer s in row r, halves away from zero
    function integer row_shift;
        input integer layer;
        input integer row;
        integer gain;
        integer index;
        integer scale;
        integer size;
        begin
            case (layer)
                0:       gain = 9387;
                1:       gain = 12673;
                2:       gain = 15958;
                3:       gain = 19244;
                default: gain = 23468;
            endcase
            index = 2 * row + 1 - ROWS;
            scale = 1024 * (ROWS - 1);
            if (index < 0)
                size = (2 * gain * (-index) + scale) / (2 * scale);
            else
                size = (2 * gain * index + scale) / (2 * scale);
            if (index < 0)
                row_shift = -size;
            else
                row_shift = size;
        end
    endfunction

    // Code the first set offset in the order 0, -1, +1, -2, +2, -3, +3
    // Bit k of near is the window at offset k - 3.
    function [2:0] nearest;
        input [6:0] near;
        begin
            if (near[3])
                nearest = 3'b000;
            else if (near[2])
                nearest = 3'b111;
            else if (near[4])
                nearest = 3'b001;
            else if (near[1])
                nearest = 3'b110;
            else if (near[5])
                nearest = 3'b010;
            else if (near[0])
                nearest = 3'b101;
            else if (near[6])
                nearest = 3'b011;
            else
                nearest = 3'b100;
        end
    endfunction

    // Hold the frame's windows for the selection latency
    // The next frame starts loading the windows in E+3 and this copy in E+8, while
    // the last offsets are formed in E+12, so two copies are needed. Neither copy is
    // cleared, because offsets reach the output only with a valid slot.
    // The search spans window bits 1 to 84 at every row, so only those bits are kept.
    wire [419:0] searched;
    wire hold_clk;
    wire keep_clk;
    reg  [419:0] hold;
    reg  [419:0] keep;

    genvar layer;
    generate
        for (layer = 0; layer < 5; layer = layer + 1) begin : g_searched
            assign searched[84*layer +: 84] = windows[86*layer + 1 +: 84];
        end
    endgenerate

    htf_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (hold_load & frame_hits),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk)
        hold <= searched;

    htf_clock_gate u_keep_gate (
        .clk         (clk),
        .enable      (keep_live),
        .test_enable (scan_en),
        .gated_clk   (keep_clk)
    );

    always @(posedge keep_clk)
        keep <= hold;

    // Tabulate the lowest searched position of each row, counted from window bit 1
    wire [6*ROWS-1:0] position [0:4];

    genvar row;
    generate
        for (layer = 0; layer < 5; layer = layer + 1) begin : g_table
            for (row = 0; row < ROWS; row = row + 1) begin : g_row
                localparam integer PLACE = 27 - 3 - 1 + row_shift(layer, row);
                assign position[layer][6*row +: 6] = PLACE[5:0];
            end
        end
    endgenerate

    // Trace slots 0 to 3 in E+11 and slots 4 to 7 in E+12 on four units
    wire [59:0] offsets_next;

    genvar unit;
    generate
        for (unit = 0; unit < 4; unit = unit + 1) begin : g_unit
            // Copy the frame token of E+12 into each unit for its slot select
            // One copy per unit drives the select of that unit's ten slot bits, so
            // that the token's own flop does not fan out over all four units. The
            // copy takes the token one stage earlier, and both reset to zero, so it
            // equals last_load from the first reset on, which the flag marks for the
            // check alone. Keep stops synthesis from merging the copies.
            reg late;
            reg seen = 1'b0;
            (* keep *)
            always @(posedge clk or negedge rst_n)
                if (!rst_n)
                    late <= 1'b0;
                else
                    late <= last_next;
            always @(posedge clk or negedge rst_n)
                if (!rst_n) seen <= 1'b1;
            always @(posedge clk)
                if (rst_n && seen) assert (late == last_load);

            wire [9:0] slot = late ? slots[15*(unit + 4) + 4 +: 10] : slots[15*unit + 4 +: 10];
            wire [4:0] column = slot[9:5];
            wire [4:0] reference = slot[4:0];
            for (layer = 0; layer < 5; layer = layer + 1) begin : g_layer
                wire [83:0] window = keep[84*layer +: 84];
                wire [5:0] offset = position[layer][6*reference +: 6];
                wire [6:0] lowest = {2'd0, column} + {1'd0, offset};
                assign offsets_next[15*unit + 3*layer +: 3] = nearest(window[lowest +: 7]);
            end
        end
    endgenerate

    // Keep the offsets of slots 0 to 3, used only with a valid slot
    wire first_clk;
    reg  [59:0] early;

    htf_clock_gate u_first_gate (
        .clk         (clk),
        .enable      (first_live),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    always @(posedge first_clk)
        early <= offsets_next;

    // Register the candidates
    wire [239:0] cand_next;

    genvar slot_index;
    generate
        for (slot_index = 0; slot_index < 8; slot_index = slot_index + 1) begin : g_cand
            wire [14:0] slot = slots[15*slot_index +: 15];
            wire [14:0] found;
            if (slot_index < 4) begin : g_early
                assign found = early[15*slot_index +: 15];
            end
            else begin : g_late
                assign found = offsets_next[15*(slot_index - 4) +: 15];
            end
            assign cand_next[30*slot_index +: 30] = {30{slot[14]}} & {slot, found};
        end
    endgenerate

    reg cand_content;
    reg [239:0] cand;
    wire cand_clk;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            cand_content <= 1'b1;
        else if (last_load)
            cand_content <= last_live;

    htf_clock_gate u_cand_gate (
        .clk         (clk),
        .enable      (last_load & (last_live | cand_content)),
        .test_enable (scan_en),
        .gated_clk   (cand_clk)
    );

    always @(posedge cand_clk or negedge rst_n)
        if (!rst_n)
            cand <= 240'd0;
        else
            cand <= cand_next;

    assign cand_data = cand;

endmodule
