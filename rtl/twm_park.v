// Park buffer
module twm_park (
    input  wire        clk,
    input  wire        rst,

    // Allocation
    input  wire        alloc_take,
    output wire        alloc_ready,
    output wire [8:0]  alloc_ptr,

    // Descriptor write
    input  wire        desc_wen,
    input  wire [8:0]  desc_wptr,
    input  wire [63:0] desc_wdata,

    // Link write into the old tail
    input  wire        link_wen,
    input  wire [8:0]  link_ptr,
    input  wire [15:0] link_field,

    // List walk
    input  wire        walk_load,
    input  wire        walk_drain,
    input  wire        walk_allow,
    input  wire [15:0] walk_head,
    input  wire [8:0]  walk_tail,
    output wire        walk_issue,
    output wire [8:0]  walk_ptr,
    output wire [6:0]  walk_tick,
    output wire        walk_last,

    // Drained descriptors
    output reg         exp_valid,
    output wire [63:0] exp_data,
    output reg         res_return_free
);

    reg  [9:0]  fresh_count;
    wire        fresh_done = fresh_count[9];
    wire        pool_ready;
    wire [8:0]  pool_ptr;

    reg         candidate_q;
    reg         from_head_q;
    reg  [1:0]  select_q;
    reg  [8:0]  tail_q;
    reg  [1:0]  exp_bank_q;
    reg  [8:0]  exp_ptr_q;

    wire [63:0] next_rdata;
    wire [63:0] desc_rdata [0:3];
    wire [15:0] next_field = next_rdata[16*select_q +: 16];

    wire        candidate = walk_load || candidate_q;
    wire        from_head = walk_load || from_head_q;
    wire [15:0] field = from_head ? walk_head : next_field;
    wire [8:0]  tail = walk_load ? walk_tail : tail_q;

    wire        free_ram_ren;
    wire [6:0]  free_ram_raddr;
    wire [63:0] free_ram_rdata;
    wire        free_ram_wen;
    wire [6:0]  free_ram_waddr;
    wire [63:0] free_ram_wdata;

    // Allocate never-used entries first
    assign alloc_ready = !fresh_done || pool_ready;
    assign alloc_ptr = fresh_done ? pool_ptr : fresh_count[8:0];

    always @(posedge clk) begin
        if (rst) begin
            fresh_count <= 10'd0;
        end else if (alloc_take && !fresh_done) begin
            fresh_count <= fresh_count + 10'd1;
        end
    end

    twm_cal_free u_free (
        .clk       (clk),
        .rst       (rst),
        .push      (exp_valid),
        .push_ptr  (exp_ptr_q),
        .take      (alloc_take && fresh_done),
        .ready     (pool_ready),
        .ptr       (pool_ptr),
        .ram_ren   (free_ram_ren),
        .ram_raddr (free_ram_raddr),
        .ram_rdata (free_ram_rdata),
        .ram_wen   (free_ram_wen),
        .ram_waddr (free_ram_waddr),
        .ram_wdata (free_ram_wdata)
    );

    twm_sram_1r1w_128x64 u_free_ram (
        .clk   (clk),
        .ren   (free_ram_ren),
        .raddr (free_ram_raddr),
        .rdata (free_ram_rdata),
        .wen   (free_ram_wen),
        .waddr (free_ram_waddr),
        .wmask ({64{1'b1}}),
        .wdata (free_ram_wdata)
    );

    // Walk one entry per cycle
    assign walk_issue = candidate && walk_allow;
    assign walk_ptr = field[15:7];
    assign walk_tick = field[6:0];
    assign walk_last = walk_ptr == tail;

    always @(posedge clk) begin
        if (rst) begin
            candidate_q <= 1'b0;
            from_head_q <= 1'b0;
            select_q <= 2'd0;
        end else if (walk_issue) begin
            candidate_q <= !walk_last;
            from_head_q <= 1'b0;
            select_q <= walk_ptr[1:0];
        end else begin
            candidate_q <= candidate;
            from_head_q <= from_head;
        end
    end

    always @(posedge clk) begin
        if (walk_load) begin
            tail_q <= walk_tail;
        end
    end

    // Drained entry out and back to the pool
    always @(posedge clk) begin
        if (rst) begin
            exp_valid <= 1'b0;
            res_return_free <= 1'b0;
        end else begin
            exp_valid <= walk_issue && walk_drain;
            res_return_free <= exp_valid;
        end
    end

    always @(posedge clk) begin
        if (walk_issue) begin
            exp_bank_q <= walk_ptr[8:7];
            exp_ptr_q <= walk_ptr;
        end
    end

    assign exp_data = desc_rdata[exp_bank_q];

    twm_sram_1r1w_128x64 u_next_ram (
        .clk   (clk),
        .ren   (walk_issue),
        .raddr (walk_ptr[8:2]),
        .rdata (next_rdata),
        .wen   (link_wen),
        .waddr (link_ptr[8:2]),
        .wmask ({{16{link_ptr[1:0] == 2'd3}}, {16{link_ptr[1:0] == 2'd2}},
                 {16{link_ptr[1:0] == 2'd1}}, {16{link_ptr[1:0] == 2'd0}}}),
        .wdata ({4{link_field}})
    );

    // Descriptor macros, one per quarter of the entries
    twm_sram_1r1w_128x64 u_desc_ram0 (
        .clk   (clk),
        .ren   (walk_issue && walk_drain && walk_ptr[8:7] == 2'd0),
        .raddr (walk_ptr[6:0]),
        .rdata (desc_rdata[0]),
        .wen   (desc_wen && desc_wptr[8:7] == 2'd0),
        .waddr (desc_wptr[6:0]),
        .wmask ({64{1'b1}}),
        .wdata (desc_wdata)
    );

    twm_sram_1r1w_128x64 u_desc_ram1 (
        .clk   (clk),
        .ren   (walk_issue && walk_drain && walk_ptr[8:7] == 2'd1),
        .raddr (walk_ptr[6:0]),
        .rdata (desc_rdata[1]),
        .wen   (desc_wen && desc_wptr[8:7] == 2'd1),
        .waddr (desc_wptr[6:0]),
        .wmask ({64{1'b1}}),
        .wdata (desc_wdata)
    );

    twm_sram_1r1w_128x64 u_desc_ram2 (
        .clk   (clk),
        .ren   (walk_issue && walk_drain && walk_ptr[8:7] == 2'd2),
        .raddr (walk_ptr[6:0]),
        .rdata (desc_rdata[2]),
        .wen   (desc_wen && desc_wptr[8:7] == 2'd2),
        .waddr (desc_wptr[6:0]),
        .wmask ({64{1'b1}}),
        .wdata (desc_wdata)
    );

    twm_sram_1r1w_128x64 u_desc_ram3 (
        .clk   (clk),
        .ren   (walk_issue && walk_drain && walk_ptr[8:7] == 2'd3),
        .raddr (walk_ptr[6:0]),
        .rdata (desc_rdata[3]),
        .wen   (desc_wen && desc_wptr[8:7] == 2'd3),
        .waddr (desc_wptr[6:0]),
        .wmask ({64{1'b1}}),
        .wdata (desc_wdata)
    );

endmodule
