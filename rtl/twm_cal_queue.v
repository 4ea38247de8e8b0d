// Calendar insert queue
module twm_cal_queue (
    input  wire          clk,
    input  wire          rst,

    input  wire          push,
    input  wire [63:0]   push_data,
    input  wire [19:0]   push_tick,
    input  wire          pop,

    output wire [63:0]   head_data,
    output wire [19:0]   head_tick,
    output reg  [4:0]    count,
    output reg  [15:0]   entry_valid,
    output wire [319:0]  entry_tick
);

    reg [63:0] data_q [0:15];
    reg [19:0] tick_q [0:15];
    reg [3:0]  read_ptr;
    reg [3:0]  write_ptr;

    integer i;

    // Pointers, count and entry flags
    always @(posedge clk) begin
        if (rst) begin
            read_ptr <= 4'd0;
            write_ptr <= 4'd0;
            count <= 5'd0;
            entry_valid <= 16'd0;
        end else begin
            if (push) begin
                write_ptr <= write_ptr + 4'd1;
            end
            if (pop) begin
                read_ptr <= read_ptr + 4'd1;
            end
            count <= count + {4'd0, push} - {4'd0, pop};
            for (i = 0; i < 16; i = i + 1) begin
                if (push && write_ptr == i[3:0]) begin
                    entry_valid[i] <= 1'b1;
                end else if (pop && read_ptr == i[3:0]) begin
                    entry_valid[i] <= 1'b0;
                end
            end
        end
    end

    // Entry storage, qualified by entry_valid
    always @(posedge clk) begin
        if (push) begin
            data_q[write_ptr] <= push_data;
            tick_q[write_ptr] <= push_tick;
        end
    end

    assign head_data = data_q[read_ptr];
    assign head_tick = tick_q[read_ptr];

    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : g_tick
            assign entry_tick[20*k +: 20] = tick_q[k];
        end
    endgenerate

endmodule
