// Configuration and status crossings
module htf_cdc (
    input  wire        cfg_clk,
    input  wire        cfg_rst_n,
    input  wire        trg_clk,
    input  wire        trg_rst_n,
    input  wire        scan_en,
    input  wire [14:0] cfg_config,
    output reg  [14:0] trg_config,
    output reg         trg_ready,
    input  wire [79:0] trg_status,
    output reg  [79:0] cfg_status
);

    // Wait after a reset until the synchronizers show the far side.
    // The trigger sender waits longer, so that a copy started by its own reset has landed first.
    reg [1:0] cfg_settle;
    reg [3:0] trg_settle;
    wire      cfg_settled = cfg_settle == 2'd3;
    wire      trg_listening = trg_settle >= 4'd3;
    wire      trg_settled = trg_settle == 4'd15;

    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            cfg_settle <= 2'd0;
        end else if (!cfg_settled) begin
            cfg_settle <= cfg_settle + 2'd1;
        end
    end

    always @(posedge trg_clk or negedge trg_rst_n) begin
        if (!trg_rst_n) begin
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
    wire       config_load = cfg_settled & (config_ack_sync == config_request);
    wire       config_hold_clk;

    htf_sync u_config_ack_sync (
        .clk(cfg_clk),
        .rst_n(cfg_rst_n),
        .d(config_ack),
        .q(config_ack_sync)
    );

    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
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

    // Configuration copy, trg_clk side
    wire config_capture = trg_listening & (config_request_sync != config_ack);
    wire config_capture_clk;

    htf_sync u_config_request_sync (
        .clk(trg_clk),
        .rst_n(trg_rst_n),
        .d(config_request),
        .q(config_request_sync)
    );

    always @(posedge trg_clk or negedge trg_rst_n) begin
        if (!trg_rst_n) begin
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
    always @(posedge config_capture_clk or negedge trg_rst_n) begin
        if (!trg_rst_n) begin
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
    wire       status_load = trg_settled & (status_ack_sync == status_request);
    wire       status_hold_clk;

    htf_sync u_status_ack_sync (
        .clk(trg_clk),
        .rst_n(trg_rst_n),
        .d(status_ack),
        .q(status_ack_sync)
    );

    always @(posedge trg_clk or negedge trg_rst_n) begin
        if (!trg_rst_n) begin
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

    // Status copy, cfg_clk side
    wire status_capture = cfg_settled & (status_request_sync != status_ack);
    wire status_capture_clk;

    htf_sync u_status_request_sync (
        .clk(cfg_clk),
        .rst_n(cfg_rst_n),
        .d(status_request),
        .q(status_request_sync)
    );

    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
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

    always @(posedge status_capture_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            cfg_status <= 80'd0;
        end else begin
            cfg_status <= status_hold;
        end
    end

endmodule
