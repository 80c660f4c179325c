// Reset synchronizer
module htf_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst_n_out
);

    reg stage1;
    reg stage2;

    // Assert asynchronously, release on the second edge
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Hand the pin straight to the flops in test mode
    assign rst_n_out = scan_mode ? rst_n_in : stage2;

endmodule
