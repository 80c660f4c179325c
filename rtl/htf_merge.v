// Sorted list merge
module htf_merge (
    input  wire         trg_clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         load,
    input  wire [255:0] list_a,
    input  wire [255:0] list_b,
    output wire [255:0] merged
);

    // Words are {valid, size[3:0], phi[6:0], row[4:0], offsets[14:0]}, largest first.
    // List A must hold the lower columns. A tie on size then goes to A, so only valid and size are
    // compared, and the row never decides between the lists because they never share a column.
    localparam integer WORD = 32;

    // Compare every word of A with every word of B
    // Only pairs with i + j below 8 can decide a place among the first eight, and synthesis trims the rest.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] b_first;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar i;
    genvar j;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_row
            for (j = 0; j < 8; j = j + 1) begin : g_column
                wire [4:0] key_a = list_a[WORD * i + WORD - 1 -: 5];
                wire [4:0] key_b = list_b[WORD * j + WORD - 1 -: 5];

                assign b_first[8 * i + j] = key_b > key_a;
            end
        end
    endgenerate

    // Place each word by the number of words of the other list ahead of it
    // An invalid word is placed as zero, because a list masked at the input still holds its old fields.
    wire [255:0] merged_in;

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
            wire [slot:0] pick_a;
            wire [slot:0] pick_b;
            reg  [WORD-1:0] word;
            integer         n;

            for (i = 0; i <= slot; i = i + 1) begin : g_pick
                if (i == slot) begin : g_head
                    assign pick_a[i] = ~b_first[8 * i];
                    assign pick_b[i] = b_first[i];
                end else begin : g_body
                    assign pick_a[i] = b_first[8 * i + slot - i - 1] & ~b_first[8 * i + slot - i];
                    assign pick_b[i] = ~b_first[8 * (slot - i - 1) + i] & b_first[8 * (slot - i) + i];
                end
            end

            always @(*) begin
                word = {WORD{1'b0}};
                for (n = 0; n <= slot; n = n + 1) begin
                    word = word | (list_a[WORD * n +: WORD] & {WORD{pick_a[n] & list_a[WORD * n + WORD - 1]}});
                    word = word | (list_b[WORD * n +: WORD] & {WORD{pick_b[n] & list_b[WORD * n + WORD - 1]}});
                end
            end

            assign merged_in[WORD * slot +: WORD] = word;
        end
    endgenerate

    // Find the valid slots 0, 2, 4 and 6 from the valid bits alone
    wire [6:0] valid_a;
    wire [6:0] valid_b;
    wire [3:0] beat_incoming;

    generate
        for (i = 0; i < 7; i = i + 1) begin : g_valid
            assign valid_a[i] = list_a[WORD * i + WORD - 1];
            assign valid_b[i] = list_b[WORD * i + WORD - 1];
        end
    endgenerate

    genvar beat;
    generate
        for (beat = 0; beat < 4; beat = beat + 1) begin : g_incoming
            wire [2 * beat:0] pairs;

            assign pairs[2 * beat] = valid_a[2 * beat] | valid_b[2 * beat];

            for (i = 0; i < 2 * beat; i = i + 1) begin : g_pair
                assign pairs[i] = valid_a[i] & valid_b[2 * beat - 1 - i];
            end

            assign beat_incoming[beat] = |pairs;
        end
    endgenerate

    // Register each beat's words behind its own gate
    // A beat holds words exactly when its first word is valid, so that bit serves as the content flag.
    generate
        for (beat = 0; beat < 4; beat = beat + 1) begin : g_beat
            wire              gated_clk;
            reg  [2*WORD-1:0] words;

            htf_clock_gate u_gate (
                .clk(trg_clk),
                .enable(load & (beat_incoming[beat] | words[WORD - 1])),
                .test_enable(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    words <= {2 * WORD{1'b0}};
                end else begin
                    words <= merged_in[2 * WORD * beat +: 2 * WORD];
                end
            end

            assign merged[2 * WORD * beat +: 2 * WORD] = words;
        end
    endgenerate

endmodule
