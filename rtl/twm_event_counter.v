// Event counter with its own clock gate
module twm_event_counter #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             scan_en,
    input  wire             event_pulse,
    output wire [WIDTH-1:0] count
);

    wire gated_clk;
    reg  [WIDTH-1:0] count_q;

    // Open the gate in reset too, because the reset is synchronous
    twm_clock_gate u_gate (
        .clk         (clk),
        .enable      (event_pulse | rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
        if (rst) begin
            count_q <= {WIDTH{1'b0}};
        end else begin
            count_q <= count_q + {{(WIDTH-1){1'b0}}, 1'b1};
        end
    end

    assign count = count_q;

endmodule
