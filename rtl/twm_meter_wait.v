// Meter wait multiplier
module twm_meter_wait (
    input  wire        clock_m7,
    input  wire [24:0] deficit,
    input  wire [23:0] inverse_rate,
    input  wire [19:0] tick,
    output wire [15:0] wait_ticks,
    output wire [19:0] wait_tick
);

    reg  [36:0] product_low;
    reg  [36:0] product_high;

    wire [36:0] product_low_next;
    wire [36:0] product_high_next;
    wire [49:0] product_rounded;

    // Form partial products in M6
    assign product_low_next  = {12'd0, deficit} * {25'd0, inverse_rate[11:0]};
    assign product_high_next = {12'd0, deficit} * {25'd0, inverse_rate[23:12]};

    always @(posedge clock_m7) begin
        product_low  <= product_low_next;
        product_high <= product_high_next;
    end

    // Round up to whole ticks and saturate at 65,535
    assign product_rounded = {13'd0, product_low} + {1'b0, product_high, 12'd0} + 50'hff_ffff;
    assign wait_ticks = (|product_rounded[49:40]) ? 16'hffff : product_rounded[39:24];

    assign wait_tick = tick + {4'd0, wait_ticks};

endmodule
