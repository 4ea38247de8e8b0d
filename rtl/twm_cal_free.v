// Park-entry free pool
module twm_cal_free (
    input  wire        clk,
    input  wire        rst,

    input  wire        push,
    input  wire [8:0]  push_ptr,
    input  wire        take,
    output wire        ready,
    output wire [8:0]  ptr,

    output wire        ram_ren,
    output wire [6:0]  ram_raddr,
    input  wire [63:0] ram_rdata,
    output wire        ram_wen,
    output wire [6:0]  ram_waddr,
    output wire [63:0] ram_wdata
);

    // Gather pointers in flops
    reg [8:0] gather_q [0:2];
    reg [1:0] gather_count;

    // Words held in the free-pointer macro
    reg [6:0] write_word;
    reg [6:0] read_word;
    reg [7:0] stored_words;
    reg       refill_pending;

    // Pointers read back from the macro
    reg [8:0] ready_q [0:7];
    reg [2:0] ready_read;
    reg [2:0] ready_write;
    reg [3:0] ready_count;

    wire        take_ready = take && ready_count != 4'd0;
    wire        take_gather = take && ready_count == 4'd0;
    wire        word_full = push && !take_gather && gather_count == 2'd3;
    wire        refill = stored_words != 8'd0 && !refill_pending && ready_count <= 4'd4;

    integer i;

    assign ready = ready_count != 4'd0 || gather_count != 2'd0;
    assign ptr = (ready_count != 4'd0) ? ready_q[ready_read] : gather_q[gather_count - 2'd1];

    // Gather stack
    always @(posedge clk) begin
        if (rst) begin
            gather_count <= 2'd0;
        end else if (push && take_gather) begin
            gather_q[gather_count - 2'd1] <= push_ptr;
        end else if (take_gather) begin
            gather_count <= gather_count - 2'd1;
        end else if (word_full) begin
            gather_count <= 2'd0;
        end else if (push) begin
            gather_q[gather_count] <= push_ptr;
            gather_count <= gather_count + 2'd1;
        end
    end

    // Macro word accounting
    always @(posedge clk) begin
        if (rst) begin
            write_word <= 7'd0;
            read_word <= 7'd0;
            stored_words <= 8'd0;
            refill_pending <= 1'b0;
        end else begin
            if (word_full) begin
                write_word <= write_word + 7'd1;
            end
            if (refill) begin
                read_word <= read_word + 7'd1;
            end
            stored_words <= stored_words + {7'd0, word_full} - {7'd0, refill};
            refill_pending <= refill;
        end
    end

    // Ready queue of read-back pointers
    always @(posedge clk) begin
        if (rst) begin
            ready_read <= 3'd0;
            ready_write <= 3'd0;
            ready_count <= 4'd0;
        end else begin
            if (refill_pending) begin
                for (i = 0; i < 4; i = i + 1) begin
                    ready_q[ready_write + i[2:0]] <= ram_rdata[16*i + 7 +: 9];
                end
                ready_write <= ready_write + 3'd4;
            end
            if (take_ready) begin
                ready_read <= ready_read + 3'd1;
            end
            ready_count <= ready_count + (refill_pending ? 4'd4 : 4'd0) - {3'd0, take_ready};
        end
    end

    // Free-pointer macro ports
    assign ram_ren = refill;
    assign ram_raddr = read_word;
    assign ram_wen = word_full;
    assign ram_waddr = write_word;
    assign ram_wdata = {push_ptr, 7'd0, gather_q[2], 7'd0, gather_q[1], 7'd0, gather_q[0], 7'd0};

endmodule
