// Meter refill multiplier
module twm_meter_refill (
    input  wire        clock_m4,
    input  wire [19:0] elapsed,
    input  wire [23:0] rate,
    input  wire [27:0] tokens,
    input  wire [27:0] tokens_saturated,
    output wire [24:0] refill,
    output wire [27:0] refilled_tokens
);

    reg  [31:0] product_low;
    reg  [31:0] product_high;

    wire [31:0] product_low_next;
    wire [31:0] product_high_next;
    wire [39:0] refill_sum;
    wire        refill_saturated;

    // Form partial products in M3
    assign product_low_next  = {12'd0, elapsed} * {20'd0, rate[11:0]};
    assign product_high_next = {12'd0, elapsed} * {20'd0, rate[23:12]};

    always @(posedge clock_m4) begin
        product_low  <= product_low_next;
        product_high <= product_high_next;
    end

    // Sum in 1/256 byte and saturate at 2^25 - 1
    assign refill_sum = {12'd0, product_low[31:4]} + {product_high, 8'd0};
    assign refill_saturated = |refill_sum[39:25];
    assign refill = refill_saturated ? 25'h1ff_ffff : refill_sum[24:0];

    // Add the refill to the forwarded tokens
    assign refilled_tokens = refill_saturated ? tokens_saturated
                                              : tokens + {3'd0, refill_sum[24:0]};

endmodule
