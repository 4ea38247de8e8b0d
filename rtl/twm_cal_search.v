// Due-slot priority search
module twm_cal_search #(
    parameter WIDTH = 256
) (
    input  wire [WIDTH-1:0] bits,
    output wire             found,
    output wire [8:0]       index
);

    localparam GROUPS = WIDTH / 16;

    reg [GROUPS-1:0] group_any;
    reg [3:0]        group_index [0:GROUPS-1];
    reg [GROUPS-1:0] group_first;
    reg [4:0]        group_number;
    reg [3:0]        low_index;

    reg [15:0] word;
    reg [15:0] first;
    reg        below;
    reg        lower_groups;

    integer g;
    integer i;

    // Find the lowest set bit of every group of 16
    always @(*) begin
        for (g = 0; g < GROUPS; g = g + 1) begin
            word = bits[16*g +: 16];
            below = 1'b0;
            for (i = 0; i < 16; i = i + 1) begin
                first[i] = word[i] & ~below;
                below = below | word[i];
            end
            group_any[g] = below;
            group_index[g] = 4'd0;
            for (i = 0; i < 16; i = i + 1) begin
                if (first[i]) begin
                    group_index[g] = group_index[g] | i[3:0];
                end
            end
        end
    end

    // Pick the lowest group that has a bit set
    always @(*) begin
        lower_groups = 1'b0;
        for (g = 0; g < GROUPS; g = g + 1) begin
            group_first[g] = group_any[g] & ~lower_groups;
            lower_groups = lower_groups | group_any[g];
        end
        group_number = 5'd0;
        low_index = 4'd0;
        for (g = 0; g < GROUPS; g = g + 1) begin
            if (group_first[g]) begin
                group_number = group_number | g[4:0];
                low_index = low_index | group_index[g];
            end
        end
    end

    assign found = lower_groups;
    assign index = {group_number, low_index};

endmodule
