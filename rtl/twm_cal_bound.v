// Pending-insert bound and search window
module twm_cal_bound #(
    parameter L0_SLOTS = 256
) (
    input  wire                clk,
    input  wire                rst,

    input  wire [18:0]         tick_valid,
    input  wire [379:0]        ticks,
    input  wire [3:0]          slot_valid,
    input  wire [35:0]         slots,
    input  wire [19:0]         base,
    input  wire [19:0]         limit,

    output reg  [L0_SLOTS-1:0] mask,
    output reg  [9:0]          window_end,
    output reg                 none_pending,
    output reg                 page_passed
);

    localparam [9:0]  NONE = L0_SLOTS[9:0];
    localparam [19:0] SLOTS_TICKS = L0_SLOTS[19:0];

    reg  [9:0]  clipped_q [0:23];
    reg  [9:0]  group_q   [0:5];
    reg  [9:0]  pair_q    [0:1];
    reg  [9:0]  limit_end_q [0:2];
    reg  [2:0]  passed_q;

    reg  [19:0] offset [0:18];
    reg  [19:0] limit_offset;
    reg  [9:0]  group_min [0:5];
    reg  [9:0]  pair_min  [0:1];
    reg  [9:0]  bound;
    reg  [9:0]  end_slot;

    integer i;
    integer g;

    // Clip every pending insert to a level-0 slot or none
    always @(*) begin
        for (i = 0; i < 19; i = i + 1) begin
            offset[i] = ticks[20*i +: 20] - base;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            for (i = 0; i < 24; i = i + 1) begin
                clipped_q[i] <= NONE;
            end
        end else begin
            for (i = 0; i < 19; i = i + 1) begin
                if (tick_valid[i] && offset[i] < SLOTS_TICKS) begin
                    clipped_q[i] <= offset[i][9:0];
                end else begin
                    clipped_q[i] <= NONE;
                end
            end
            for (i = 0; i < 4; i = i + 1) begin
                if (slot_valid[i]) begin
                    clipped_q[19 + i] <= {1'b0, slots[9*i +: 9]};
                end else begin
                    clipped_q[19 + i] <= NONE;
                end
            end
            clipped_q[23] <= NONE;
        end
    end

    // Minimum over groups of four
    always @(*) begin
        for (g = 0; g < 6; g = g + 1) begin
            group_min[g] = clipped_q[4*g];
            for (i = 1; i < 4; i = i + 1) begin
                if (clipped_q[4*g + i] < group_min[g]) begin
                    group_min[g] = clipped_q[4*g + i];
                end
            end
        end
        for (g = 0; g < 2; g = g + 1) begin
            pair_min[g] = group_q[3*g];
            for (i = 1; i < 3; i = i + 1) begin
                if (group_q[3*g + i] < pair_min[g]) begin
                    pair_min[g] = group_q[3*g + i];
                end
            end
        end
        bound = (pair_q[0] < pair_q[1]) ? pair_q[0] : pair_q[1];
        end_slot = (bound < limit_end_q[2]) ? bound : limit_end_q[2];
    end

    // Search limit from the lagged tick, aligned with the bound
    always @(*) begin
        limit_offset = limit - base;
    end

    always @(posedge clk) begin
        if (rst) begin
            for (g = 0; g < 6; g = g + 1) begin
                group_q[g] <= NONE;
            end
            pair_q[0] <= NONE;
            pair_q[1] <= NONE;
            for (i = 0; i < 3; i = i + 1) begin
                limit_end_q[i] <= 10'd0;
            end
            passed_q <= 3'd0;
            mask <= {L0_SLOTS{1'b0}};
            window_end <= 10'd0;
            none_pending <= 1'b0;
            page_passed <= 1'b0;
        end else begin
            for (g = 0; g < 6; g = g + 1) begin
                group_q[g] <= group_min[g];
            end
            pair_q[0] <= pair_min[0];
            pair_q[1] <= pair_min[1];

            if (limit_offset < SLOTS_TICKS) begin
                limit_end_q[0] <= limit_offset[9:0] + 10'd1;
            end else begin
                limit_end_q[0] <= NONE;
            end
            limit_end_q[1] <= limit_end_q[0];
            limit_end_q[2] <= limit_end_q[1];
            passed_q <= {passed_q[1:0], limit_offset >= SLOTS_TICKS};

            for (i = 0; i < L0_SLOTS; i = i + 1) begin
                mask[i] <= end_slot > i[9:0];
            end
            window_end <= end_slot;
            none_pending <= bound == NONE;
            page_passed <= passed_q[2];
        end
    end

endmodule
