// Pass-through bus stages
module twm_passthru (
    input  wire         clk,

    input  wire [511:0] ptn_data,
    input  wire [63:0]  ptn_side,
    output wire [15:0]  ptn_credit,

    output wire [511:0] pts_data,
    output wire [63:0]  pts_side,
    input  wire [15:0]  pts_credit
);

    reg [511:0] north_data_q;
    reg [63:0]  north_side_q;
    reg [15:0]  north_credit_q;
    reg [511:0] south_data_q;
    reg [63:0]  south_side_q;
    reg [15:0]  south_credit_q;

    // Stages have no reset and keep running through a core reset
    always @(posedge clk) begin
        north_data_q   <= ptn_data;
        north_side_q   <= ptn_side;
        south_data_q   <= north_data_q;
        south_side_q   <= north_side_q;
        south_credit_q <= pts_credit;
        north_credit_q <= south_credit_q;
    end

    assign pts_data   = south_data_q;
    assign pts_side   = south_side_q;
    assign ptn_credit = north_credit_q;

endmodule
