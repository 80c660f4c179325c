// Eight largest candidates of the tile
module htf_select (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire [319:0]  result,
    input  wire          rank_load,
    input  wire          rank_live,
    input  wire          slot_load,
    input  wire          slot_live,
    output wire [119:0]  slots
);

    // Count the set bits in a balanced adder tree
    function [5:0] count_bits;
        input [31:0] bits;
        reg   [191:0] sums;
        integer index;
        integer width;
        begin
            sums = 192'd0;
            for (index = 0; index < 32; index = index + 1)
                sums[6*index] = bits[index];
            for (width = 16; width >= 1; width = width / 2)
                for (index = 0; index < width; index = index + 1)
                    sums[6*index +: 6] = sums[12*index +: 6] + sums[12*index + 6 +: 6];
            count_bits = sums[5:0];
        end
    endfunction

    function [4:0] bit_index;
        input [31:0] one_hot;
        integer index;
        begin
            bit_index = 5'd0;
            for (index = 0; index < 32; index = index + 1)
                bit_index = bit_index | ({5{one_hot[index]}} & index[4:0]);
        end
    endfunction

    // Compare every pair once, the lower column winning ties
    // Pair (c, o) with o < c sits at c * (c - 1) / 2 + o.
    wire [495:0] wins;
    wire [1023:0] beaten;

    genvar column;
    genvar other;
    generate
        for (column = 0; column < 32; column = column + 1) begin : g_row
            for (other = 0; other < 32; other = other + 1) begin : g_pair
                if (other < column) begin : g_lower
                    assign wins[column*(column-1)/2 + other] = (result[10*other + 5 +: 4] >= result[10*column + 5 +: 4]);
                    assign beaten[32*column + other] = wins[column*(column-1)/2 + other];
                end
                else if (other > column) begin : g_upper
                    assign beaten[32*column + other] = ~wins[other*(other-1)/2 + column];
                end
                else begin : g_self
                    assign beaten[32*column + other] = 1'b0;
                end
            end
        end
    endgenerate

    // Rank each column by the candidates ahead of it
    wire [31:0] taken_next;
    wire [95:0] place_next;

    generate
        for (column = 0; column < 32; column = column + 1) begin : g_rank
            wire [5:0] ahead = count_bits(beaten[32*column +: 32]);
            wire chosen = (result[10*column + 5 +: 4] != 4'd0) & (ahead < 6'd8);
            assign taken_next[column] = chosen;
            assign place_next[3*column +: 3] = {3{chosen}} & ahead[2:0];
        end
    endgenerate

    reg rank_content;
    reg [31:0] taken;
    reg [95:0] place;
    wire rank_clk;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            rank_content <= 1'b1;
        else if (rank_load)
            rank_content <= rank_live;

    htf_clock_gate u_rank_gate (
        .clk         (clk),
        .enable      (rank_load & (rank_live | rank_content)),
        .test_enable (scan_en),
        .gated_clk   (rank_clk)
    );

    always @(posedge rank_clk) begin
        taken <= taken_next;
        place <= place_next;
    end

    // Gather each slot from its ranked column
    wire [119:0] slots_next;

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
            wire [31:0] hit;
            for (column = 0; column < 32; column = column + 1) begin : g_hit
                assign hit[column] = taken[column] & (place[3*column +: 3] == slot);
            end
            wire [4:0] where = bit_index(hit);
            wire [8:0] chosen = result[10*where +: 9];
            wire used = |hit;
            assign slots_next[15*slot +: 15] = {used, {5{used}} & where, {9{used}} & {chosen[4:0], chosen[8:5]}};
        end
    endgenerate

    reg slot_content;
    reg [119:0] slot_data;
    wire slot_clk;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            slot_content <= 1'b1;
        else if (slot_load)
            slot_content <= slot_live;

    htf_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_load & (slot_live | slot_content)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always @(posedge slot_clk)
        slot_data <= slots_next;

    assign slots = slot_data;

endmodule
