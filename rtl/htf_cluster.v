// Candidate clusters per seed column
module htf_cluster #(
    parameter ROWS = 16
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire [32*ROWS-1:0]  active,
    input  wire [ROWS-1:0]     halo_lo_in,
    input  wire [3*ROWS-1:0]   halo_hi_in,
    input  wire [8:3]          token,
    input  wire [8:4]          live,
    output wire [319:0]        result
);

    localparam UNITS = 11;

    // Map each unit to its seed column in the three batches
    // Eleven units serve the 32 columns in three batches, entering in cycles E+4, E+5
    // and E+6. The columns that need the halo (0 and 29 to 31) are all in the last
    // batch, because the halo is registered only in E+6. The map stays valid until
    // E+8. Each unit takes neighbouring columns, so that its logic sits beside the
    // map columns that it reads. Column 35 marks the idle slot.
    function integer seed_column;
        input integer unit;
        input integer batch;
        begin
            if (unit < 8)
                seed_column = 3 * unit + (batch + 1) % 3;
            else if (batch == 0)
                seed_column = 24 + 2 * (unit - 8);
            else if (batch == 2)
                seed_column = 21 + unit;
            else if (unit < 10)
                seed_column = 25 + 2 * (unit - 8);
            else
                seed_column = 35;
        end
    endfunction

    // Scan a segmented OR towards higher rows, as a Sklansky tree
    function [ROWS-1:0] scan_up;
        input [ROWS-1:0] mark;
        input [ROWS-1:0] span;
        reg   [ROWS-1:0] carry;
        reg   [ROWS-1:0] chain;
        integer level;
        integer row;
        begin
            carry = mark;
            chain = span;
            for (level = 0; (1 << level) < ROWS; level = level + 1) begin
                for (row = 0; row < ROWS; row = row + 1) begin
                    if (((row >> level) & 1) == 1) begin
                        carry[row] = carry[row] | (chain[row] & carry[((row >> level) << level) - 1]);
                        chain[row] = chain[row] & chain[((row >> level) << level) - 1];
                    end
                end
            end
            scan_up = carry;
        end
    endfunction

    function [ROWS-1:0] reverse;
        input [ROWS-1:0] bits;
        integer row;
        begin
            for (row = 0; row < ROWS; row = row + 1)
                reverse[row] = bits[ROWS - 1 - row];
        end
    endfunction

    function [ROWS-1:0] dilate;
        input [ROWS-1:0] bits;
        begin
            dilate = bits | (bits << 1) | (bits >> 1);
        end
    endfunction

    // Keep the runs of x that hold a row of m
    function [ROWS-1:0] fill;
        input [ROWS-1:0] x;
        input [ROWS-1:0] m;
        begin
            fill = scan_up(x & m, x) | reverse(scan_up(reverse(x & m), reverse(x)));
        end
    endfunction

    // Isolate the lowest row of x
    function [ROWS-1:0] lowest_bit;
        input [ROWS-1:0] x;
        begin
            lowest_bit = x & ~(scan_up(x, {ROWS{1'b1}}) << 1);
        end
    endfunction

    function [4:0] row_index;
        input [ROWS-1:0] bit_row;
        integer row;
        begin
            row_index = 5'd0;
            for (row = 0; row < ROWS; row = row + 1)
                row_index = row_index | ({5{bit_row[row]}} & row[4:0]);
        end
    endfunction

    // Count the rows of a column in a balanced adder tree
    function [4:0] count_rows;
        input [ROWS-1:0] bits;
        reg   [159:0] sums;
        integer row;
        integer width;
        begin
            sums = 160'd0;
            for (row = 0; row < ROWS; row = row + 1)
                sums[5*row] = bits[row];
            for (width = 16; width >= 1; width = width / 2)
                for (row = 0; row < width; row = row + 1)
                    sums[5*row +: 5] = sums[10*row +: 5] + sums[10*row + 5 +: 5];
            count_rows = sums[4:0];
        end
    endfunction

    // Register the halo inputs
    // Stale halo columns are harmless, because a map without cells yields no candidate.
    wire halo_clk;
    reg  [4*ROWS-1:0] halo;

    htf_clock_gate u_halo_gate (
        .clk         (clk),
        .enable      (live[5]),
        .test_enable (scan_en),
        .gated_clk   (halo_clk)
    );

    always @(posedge halo_clk)
        halo <= {halo_hi_in, halo_lo_in};

    // Line up columns -1 to 34 and four empty columns for the idle slot
    wire [40*ROWS-1:0] columns = {{4*ROWS{1'b0}}, halo[ROWS +: 3*ROWS], active, halo[0 +: ROWS]};

    // Clock the units only for frames with cells
    // Their registers are never cleared, because a column without cells is invalid and
    // its result is forced to zero whatever the units hold.
    wire first_enable = live[4] | live[5] | live[6];
    wire second_enable = live[5] | live[6] | live[7];

    wire [UNITS-1:0] unit_valid;
    wire [4*UNITS-1:0] unit_size;
    wire [5*UNITS-1:0] unit_row;

    genvar unit;
    generate
        for (unit = 0; unit < UNITS; unit = unit + 1) begin : g_unit
            // Copy each stage's batch select into the unit a cycle early
            // One copy per unit keeps the select nets from fanning out over all eleven
            // units. The copies equal the token one stage on, because the token shifts
            // on every cycle and both reset to zero. Keep stops synthesis from merging
            // them.
            reg [2:0] first_batch;
            reg [2:0] second_batch;
            reg [2:0] third_batch;

            (* keep *)
            always @(posedge clk or negedge rst_n)
                if (!rst_n) begin
                    first_batch <= 3'd0;
                    second_batch <= 3'd0;
                    third_batch <= 3'd0;
                end
                else begin
                    first_batch <= token[5:3];
                    second_batch <= token[6:4];
                    third_batch <= token[7:5];
                end

            wire [5*ROWS-1:0] batch0 = columns[seed_column(unit, 0) * ROWS +: 5*ROWS];
            wire [5*ROWS-1:0] batch1 = columns[seed_column(unit, 1) * ROWS +: 5*ROWS];
            wire [5*ROWS-1:0] batch2 = columns[seed_column(unit, 2) * ROWS +: 5*ROWS];

            // Find the seed run and pass east to column c+2
            wire [3*ROWS-1:0] first = ({3*ROWS{first_batch[0]}} & batch0[ROWS +: 3*ROWS]) | ({3*ROWS{first_batch[1]}} & batch1[ROWS +: 3*ROWS]) | ({3*ROWS{first_batch[2]}} & batch2[ROWS +: 3*ROWS]);
            wire [ROWS-1:0] first_x0 = first[0 +: ROWS];
            wire [ROWS-1:0] first_x1 = first[ROWS +: ROWS];
            wire [ROWS-1:0] first_x2 = first[2*ROWS +: ROWS];
            wire [ROWS-1:0] first_seed = scan_up(lowest_bit(first_x0), first_x0);
            wire [ROWS-1:0] first_e1 = fill(first_x1, dilate(first_seed));
            wire [ROWS-1:0] first_e2 = fill(first_x2, dilate(first_e1));
            wire first_clk;
            reg  [ROWS-1:0] east1;
            reg  [ROWS-1:0] east2;

            htf_clock_gate u_first_gate (
                .clk         (clk),
                .enable      (first_enable),
                .test_enable (scan_en),
                .gated_clk   (first_clk)
            );

            always @(posedge first_clk) begin
                east1 <= first_e1;
                east2 <= first_e2;
            end

            // Reach column c+3 and pass west to column c+1
            wire [3*ROWS-1:0] second = ({3*ROWS{second_batch[0]}} & batch0[2*ROWS +: 3*ROWS]) | ({3*ROWS{second_batch[1]}} & batch1[2*ROWS +: 3*ROWS]) | ({3*ROWS{second_batch[2]}} & batch2[2*ROWS +: 3*ROWS]);
            wire [ROWS-1:0] second_x1 = second[0 +: ROWS];
            wire [ROWS-1:0] second_x2 = second[ROWS +: ROWS];
            wire [ROWS-1:0] second_x3 = second[2*ROWS +: ROWS];
            wire [ROWS-1:0] second_e3 = fill(second_x3, dilate(east2));
            wire [ROWS-1:0] second_w2 = east2 | fill(second_x2, dilate(second_e3));
            wire [ROWS-1:0] second_w1 = east1 | fill(second_x1, dilate(second_w2));
            wire second_clk;
            reg  [ROWS-1:0] east3;
            reg  [ROWS-1:0] west2;
            reg  [ROWS-1:0] west1;

            htf_clock_gate u_second_gate (
                .clk         (clk),
                .enable      (second_enable),
                .test_enable (scan_en),
                .gated_clk   (second_clk)
            );

            always @(posedge second_clk) begin
                east3 <= second_e3;
                west2 <= second_w2;
                west1 <= second_w1;
            end

            // Close on column c, test the edge and count
            // Form the seed again from the map, which costs less than carrying it.
            wire [2*ROWS-1:0] third = ({2*ROWS{third_batch[0]}} & batch0[0 +: 2*ROWS]) | ({2*ROWS{third_batch[1]}} & batch1[0 +: 2*ROWS]) | ({2*ROWS{third_batch[2]}} & batch2[0 +: 2*ROWS]);
            wire [ROWS-1:0] third_xm1 = third[0 +: ROWS];
            wire [ROWS-1:0] third_x0 = third[ROWS +: ROWS];
            wire [ROWS-1:0] third_low = lowest_bit(third_x0);
            wire [ROWS-1:0] third_seed = scan_up(third_low, third_x0);
            wire [ROWS-1:0] third_w0 = third_seed | fill(third_x0, dilate(west1));
            wire third_valid = (|third_x0) & ~(|(third_w0 & dilate(third_xm1)));
            wire [6:0] third_early = {2'd0, count_rows(west1)} + {2'd0, count_rows(west2)} + {2'd0, count_rows(east3)};
            wire [6:0] third_total = third_early + {2'd0, count_rows(third_w0)};
            wire [3:0] third_size = (third_total > 7'd15) ? 4'd15 : third_total[3:0];

            assign unit_valid[unit] = third_valid;
            assign unit_size[4*unit +: 4] = {4{third_valid}} & third_size;
            assign unit_row[5*unit +: 5] = {5{third_valid}} & row_index(third_low);
        end
    endgenerate

    // Register the results, one clock group per batch
    genvar batch;
    generate
        for (batch = 0; batch < 3; batch = batch + 1) begin : g_batch
            wire batch_clk;
            reg  content;

            always @(posedge clk or negedge rst_n)
                if (!rst_n)
                    content <= 1'b1;
                else if (token[6 + batch])
                    content <= live[6 + batch];

            htf_clock_gate u_gate (
                .clk         (clk),
                .enable      (token[6 + batch] & (live[6 + batch] | content)),
                .test_enable (scan_en),
                .gated_clk   (batch_clk)
            );

            for (unit = 0; unit < UNITS; unit = unit + 1) begin : g_slot
                if (seed_column(unit, batch) < 32) begin : g_column
                    reg [9:0] column_result;

                    always @(posedge batch_clk)
                        column_result <= {unit_valid[unit], unit_size[4*unit +: 4], unit_row[5*unit +: 5]};

                    assign result[10*seed_column(unit, batch) +: 10] = column_result;
                end
            end
        end
    endgenerate

endmodule
