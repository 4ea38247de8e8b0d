// Register-file macro wrapper, 128 x 64, one read and one write port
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

    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wmask_in  (wmask),
        .wdata_in  (wdata)
    );

endmodule
