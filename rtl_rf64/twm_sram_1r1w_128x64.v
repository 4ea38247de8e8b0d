// Register-file wrapper, 128 x 64 from two 64 x 64 halves
module twm_sram_1r1w_128x64 (
    input  wire        clk,
    input  wire        ren,
    input  wire [6:0]  raddr,
    output wire [63:0] rdata,
    input  wire        wen,
    input  wire [6:0]  waddr,
    input  wire [63:0] wmask,
    input  wire [63:0] wdata
);

    wire        ren_lower;
    wire        ren_upper;
    wire        wen_lower;
    wire        wen_upper;
    wire        rclk_lower;
    wire        rclk_upper;
    wire        wclk_lower;
    wire        wclk_upper;
    wire [63:0] rdata_lower;
    wire [63:0] rdata_upper;
    reg         read_upper_q;

    // Split each port by address bit 6
    assign ren_lower = ren & ~raddr[6];
    assign ren_upper = ren & raddr[6];
    assign wen_lower = wen & ~waddr[6];
    assign wen_upper = wen & waddr[6];

    // Gate each half's clocks by its own enables. The macros are in no scan
    // chain, so the test enables are tied low.
    twm_clock_gate u_rclk_gate_lower (.clk(clk), .enable(ren_lower), .test_enable(1'b0), .gated_clk(rclk_lower));
    twm_clock_gate u_wclk_gate_lower (.clk(clk), .enable(wen_lower), .test_enable(1'b0), .gated_clk(wclk_lower));
    twm_clock_gate u_rclk_gate_upper (.clk(clk), .enable(ren_upper), .test_enable(1'b0), .gated_clk(rclk_upper));
    twm_clock_gate u_wclk_gate_upper (.clk(clk), .enable(wen_upper), .test_enable(1'b0), .gated_clk(wclk_upper));

    // Words 0 to 63
    fakeregfile_64x64 u_macro_lower (
        .rclk      (rclk_lower),
        .wclk      (wclk_lower),
        .ren_in    (ren_lower),
        .raddr_in  (raddr[5:0]),
        .rdata_out (rdata_lower),
        .wen_in    (wen_lower),
        .waddr_in  (waddr[5:0]),
        .wmask_in  (wmask),
        .wdata_in  (wdata)
    );

    // Words 64 to 127
    fakeregfile_64x64 u_macro_upper (
        .rclk      (rclk_upper),
        .wclk      (wclk_upper),
        .ren_in    (ren_upper),
        .raddr_in  (raddr[5:0]),
        .rdata_out (rdata_upper),
        .wen_in    (wen_upper),
        .waddr_in  (waddr[5:0]),
        .wmask_in  (wmask),
        .wdata_in  (wdata)
    );

    // Hold the half of the last read, so that the read data holds between reads
    // as one macro's output does. The units connect no reset to the wrapper, so
    // the select is undefined until the first read, as the macros' outputs are.
    always @(posedge clk) begin
        if (ren) begin
            read_upper_q <= raddr[6];
        end
    end

    assign rdata = read_upper_q ? rdata_upper : rdata_lower;

endmodule
