// Segment ring
module htf_seg_ring (
    input  wire         trg_clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         write_valid,
    input  wire         write_first,
    input  wire [9:0]   write_entry,
    input  wire [127:0] write_data,
    input  wire         read_valid,
    input  wire [9:0]   read_entry,
    output wire         read_accept,
    output reg          read_data_valid,
    output reg  [127:0] read_data,
    output wire         frame_started
);

    // Write register beside the macros
    reg          write_pending;
    reg          write_start;
    reg  [9:0]   write_address;
    wire [127:0] write_word;
    wire         write_clk;

    htf_clock_gate u_write_gate (
        .clk(trg_clk),
        .enable(write_valid | write_pending),
        .test_enable(scan_en),
        .gated_clk(write_clk)
    );

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
            write_start <= 1'b0;
            write_address <= 10'd0;
        end else begin
            write_pending <= write_valid;
            write_start <= write_first;
            write_address <= write_entry;
        end
    end

    genvar group;
    generate
        for (group = 0; group < 8; group = group + 1) begin : g_write
            wire [15:0] incoming = write_data[16 * group +: 16];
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

            assign write_word[16 * group +: 16] = data;
        end
    endgenerate

    assign frame_started = write_pending & write_start;

    // Writes go ahead, a read waits while its bank is written
    wire       read_bank = read_entry[0];
    wire [1:0] bank_write = {write_pending & write_address[0], write_pending & ~write_address[0]};

    assign read_accept = read_valid & ~(write_pending & (write_address[0] == read_bank));

    wire [1:0] bank_read = {read_accept & read_bank, read_accept & ~read_bank};

    // Remember which bank was read
    reg read_done;
    reg read_done_bank;
    reg capture_valid;
    reg capture_bank;

    always @(posedge trg_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done <= 1'b0;
            read_done_bank <= 1'b0;
            capture_valid <= 1'b0;
            capture_bank <= 1'b0;
            read_data_valid <= 1'b0;
        end else begin
            read_done <= read_accept;
            read_done_bank <= read_bank;
            capture_valid <= read_done;
            capture_bank <= read_done_bank;
            read_data_valid <= capture_valid;
        end
    end

    // Two banks of two macros, each with its capture register
    wire [255:0] captured;

    genvar bank;
    genvar half;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            for (half = 0; half < 2; half = half + 1) begin : g_half
                wire [63:0] read_word;
                wire        capture_clk;
                reg  [63:0] capture;

                htf_sram_512x64 u_sram (
                    .clk(trg_clk),
                    .enable(bank_write[bank] | bank_read[bank]),
                    .write(bank_write[bank]),
                    .read(bank_read[bank]),
                    .address(bank_write[bank] ? write_address[9:1] : read_entry[9:1]),
                    .write_data(write_word[64 * half +: 64]),
                    .read_data(read_word)
                );

                htf_clock_gate u_capture_gate (
                    .clk(trg_clk),
                    .enable(read_done & (read_done_bank == bank)),
                    .test_enable(scan_en),
                    .gated_clk(capture_clk)
                );

                // A_DOUT settles about 6.5 ns after the clock, so it goes straight into this register
                always @(posedge capture_clk) begin
                    capture <= read_word;
                end

                assign captured[128 * bank + 64 * half +: 64] = capture;
            end
        end
    endgenerate

    // Bank multiplexer
    wire output_clk;

    htf_clock_gate u_output_gate (
        .clk(trg_clk),
        .enable(capture_valid),
        .test_enable(scan_en),
        .gated_clk(output_clk)
    );

    always @(posedge output_clk) begin
        read_data <= capture_bank ? captured[255:128] : captured[127:0];
    end

endmodule
