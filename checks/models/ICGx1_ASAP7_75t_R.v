// Clock gate cell model
module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_q;

    // Hold the enable while the clock is high
    always_latch begin
        if (!CLK) begin
            enable_q = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_q;

endmodule
