// Reset synchronizer, asserts and releases on the clock
module twm_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst
);

    reg stage1_q;
    reg stage2_q;

    always @(posedge clk) begin
        stage1_q <= rst_n_in;
        stage2_q <= stage1_q;
    end

    // Bypass in scan shift so that the reset port controls the flops directly
    assign rst = test_mode ? ~rst_n_in : ~stage2_q;

endmodule
