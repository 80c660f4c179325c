// Configuration and status crossings
module htf_cdc (
    input  wire        cfg_clk,
    input  wire        cfg_rst_n,
    input  wire        trg_clk,
    input  wire        trg_rst_n,
    input  wire        scan_en,
    input  wire        scan_mode,
    output wire        config_rst_n,
    output wire        status_rst_n,
    input  wire [14:0] cfg_config,
    output reg  [14:0] trg_config,
    output reg         trg_ready,
    input  wire [79:0] trg_status,
    output reg  [79:0] cfg_status
);

    // Synchronize the reset pins for the crossings
    // These synchronizers have no reset, so that the assertion too arrives on a clock edge.
    wire cfg_reset_sync_n;
    wire trg_reset_sync_n;
    reg  cfg_reset_late_n;
    reg  trg_reset_late_n;

    htf_sync u_cfg_reset_sync (
        .clk(cfg_clk),
        .rst_n(1'b1),
        .d(cfg_rst_n),
        .q(cfg_reset_sync_n)
    );

    htf_sync u_trg_reset_sync (
        .clk(trg_clk),
        .rst_n(1'b1),
        .d(trg_rst_n),
        .q(trg_reset_sync_n)
    );

    // Delay the assertion by one cycle
    always @(posedge cfg_clk) begin
        cfg_reset_late_n <= cfg_reset_sync_n;
    end

    always @(posedge trg_clk) begin
        trg_reset_late_n <= trg_reset_sync_n;
    end

    // Stop the hold registers a cycle before their sources and the handshakes reset
    // Release is not delayed, so it stays within a cycle of the other registers' release and a
    // register write just after a cfg_rst_n never meets the configuration registers in reset.
    // Test mode hands the pins straight to the flops.
    wire cfg_hold_allowed = scan_mode ? cfg_rst_n : cfg_reset_sync_n;
    wire trg_hold_allowed = scan_mode ? trg_rst_n : trg_reset_sync_n;
    wire cfg_side_rst_n = scan_mode ? cfg_rst_n : (cfg_reset_sync_n | cfg_reset_late_n);
    wire trg_side_rst_n = scan_mode ? trg_rst_n : (trg_reset_sync_n | trg_reset_late_n);

    assign config_rst_n = cfg_side_rst_n;
    assign status_rst_n = trg_side_rst_n;

    // Wait after a reset until the synchronizers show the far side.
    // The trigger sender waits longer, so that a copy started by its own reset has landed first.
    reg [1:0] cfg_settle;
    reg [3:0] trg_settle;
    wire      cfg_settled = cfg_settle == 2'd3;
    wire      trg_listening = trg_settle >= 4'd3;
    wire      trg_settled = trg_settle == 4'd15;

    always @(posedge cfg_clk or negedge cfg_side_rst_n) begin
        if (!cfg_side_rst_n) begin
            cfg_settle <= 2'd0;
        end else if (!cfg_settled) begin
            cfg_settle <= cfg_settle + 2'd1;
        end
    end

    always @(posedge trg_clk or negedge trg_side_rst_n) begin
        if (!trg_side_rst_n) begin
            trg_settle <= 4'd0;
        end else if (!trg_settled) begin
            trg_settle <= trg_settle + 4'd1;
        end
    end

    // Configuration copy, cfg_clk side
    reg        config_request;
    reg        config_ack;
    reg [14:0] config_hold;
    wire       config_ack_sync;
    wire       config_request_sync;
    wire       config_load = cfg_hold_allowed & cfg_settled & (config_ack_sync == config_request);
    wire       config_hold_clk;

    htf_sync u_config_ack_sync (
        .clk(cfg_clk),
        .rst_n(cfg_side_rst_n),
        .d(config_ack),
        .q(config_ack_sync)
    );

    always @(posedge cfg_clk or negedge cfg_side_rst_n) begin
        if (!cfg_side_rst_n) begin
            config_request <= 1'b0;
        end else if (config_load) begin
            config_request <= ~config_request;
        end
    end

    htf_clock_gate u_config_hold_gate (
        .clk(cfg_clk),
        .enable(config_load),
        .test_enable(scan_en),
        .gated_clk(config_hold_clk)
    );

    // No reset here, so that a cfg_rst_n never changes a copy being sampled
    always @(posedge config_hold_clk) begin
        config_hold <= cfg_config;
    end

    // Sources must not reset in the cycle after a load (check starts clear)
    reg config_loaded = 1'b0;

    always @(posedge cfg_clk) begin
        config_loaded <= config_load & ~scan_mode;
        if (config_loaded)
            assert (cfg_side_rst_n);
    end

    // Configuration copy, trg_clk side
    wire config_capture = trg_listening & (config_request_sync != config_ack);
    wire config_capture_clk;

    htf_sync u_config_request_sync (
        .clk(trg_clk),
        .rst_n(trg_side_rst_n),
        .d(config_request),
        .q(config_request_sync)
    );

    always @(posedge trg_clk or negedge trg_side_rst_n) begin
        if (!trg_side_rst_n) begin
            config_ack <= 1'b0;
        end else begin
            config_ack <= config_request_sync;
        end
    end

    htf_clock_gate u_config_capture_gate (
        .clk(trg_clk),
        .enable(config_capture),
        .test_enable(scan_en),
        .gated_clk(config_capture_clk)
    );

    // The reset value is never used, since the domain takes no transfer before the first copy lands
    always @(posedge config_capture_clk or negedge trg_side_rst_n) begin
        if (!trg_side_rst_n) begin
            trg_config <= 15'd0;
            trg_ready <= 1'b0;
        end else begin
            trg_config <= config_hold;
            trg_ready <= 1'b1;
        end
    end

    // Status copy, trg_clk side
    reg        status_request;
    reg        status_ack;
    reg [79:0] status_hold;
    wire       status_ack_sync;
    wire       status_request_sync;
    wire       status_load = trg_hold_allowed & trg_settled & (status_ack_sync == status_request);
    wire       status_hold_clk;

    htf_sync u_status_ack_sync (
        .clk(trg_clk),
        .rst_n(trg_side_rst_n),
        .d(status_ack),
        .q(status_ack_sync)
    );

    always @(posedge trg_clk or negedge trg_side_rst_n) begin
        if (!trg_side_rst_n) begin
            status_request <= 1'b0;
        end else if (status_load) begin
            status_request <= ~status_request;
        end
    end

    htf_clock_gate u_status_hold_gate (
        .clk(trg_clk),
        .enable(status_load),
        .test_enable(scan_en),
        .gated_clk(status_hold_clk)
    );

    always @(posedge status_hold_clk) begin
        status_hold <= trg_status;
    end

    // Sources must not reset in the cycle after a load (check starts clear)
    reg status_loaded = 1'b0;

    always @(posedge trg_clk) begin
        status_loaded <= status_load & ~scan_mode;
        if (status_loaded)
            assert (trg_side_rst_n);
    end

    // Status copy, cfg_clk side
    wire status_capture = cfg_settled & (status_request_sync != status_ack);
    wire status_capture_clk;

    htf_sync u_status_request_sync (
        .clk(cfg_clk),
        .rst_n(cfg_side_rst_n),
        .d(status_request),
        .q(status_request_sync)
    );

    always @(posedge cfg_clk or negedge cfg_side_rst_n) begin
        if (!cfg_side_rst_n) begin
            status_ack <= 1'b0;
        end else begin
            status_ack <= status_request_sync;
        end
    end

    htf_clock_gate u_status_capture_gate (
        .clk(cfg_clk),
        .enable(status_capture),
        .test_enable(scan_en),
        .gated_clk(status_capture_clk)
    );

    always @(posedge status_capture_clk or negedge cfg_side_rst_n) begin
        if (!cfg_side_rst_n) begin
            cfg_status <= 80'd0;
        end else begin
            cfg_status <= status_hold;
        end
    end

endmodule
