// Gated single-port macro wrapper, 256 x 64
module twm_sram_1p_256x64 (
    input  wire        clk,
    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata
);

    wire gated_clk;

    // Gate the clock by the chip enable, so that the macro is clocked only on a
    // read or a write; the read data holds in between. The macro is in no scan
    // chain, so the test enable is tied low.
    twm_clock_gate u_clk_gate (.clk(clk), .enable(ce), .test_enable(1'b0), .gated_clk(gated_clk));

    fakeram_256x64 u_macro (
        .clk     (gated_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
