// Release merge and output buffer
module twm_release (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        pass_valid,
    input  wire [63:0] pass_data,
    input  wire        exp_valid,
    input  wire [63:0] exp_data,

    output wire        rel_valid,
    output wire [63:0] rel_data,
    input  wire        rel_ready,

    output wire        pcredit_return_pop,
    output wire        exp_credit_return,
    output wire        release_count_pulse
);

    // Pointers carry one wrap bit above the index
    reg  [4:0]  passed_write_q;
    reg  [4:0]  passed_read_q;
    reg  [2:0]  expired_write_q;
    reg  [2:0]  expired_read_q;

    wire [63:0] passed_entry [0:15];
    wire [63:0] expired_entry [0:3];
    wire [4:0]  expired_tag [0:3];

    // Passed queue entries
    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_passed
            wire       entry_clk;
            reg [63:0] data_q;

            twm_clock_gate u_gate (
                .clk         (clk),
                .enable      (pass_valid & (passed_write_q[3:0] == i)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data_q <= pass_data;
            end

            assign passed_entry[i] = data_q;
        end
    endgenerate

    // Expired queue entries
    // Each entry keeps the passed write pointer from before its own cycle,
    // which is the count of passed entries that are older than it. The
    // passed entries between the read pointer and that tag are all still
    // queued, so the difference never exceeds 16 and five bits are enough.
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_expired
            wire       entry_clk;
            reg [63:0] data_q;
            reg [4:0]  tag_q;

            twm_clock_gate u_gate (
                .clk         (clk),
                .enable      (exp_valid & (expired_write_q[1:0] == i)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data_q <= exp_data;
                tag_q  <= passed_write_q;
            end

            assign expired_entry[i] = data_q;
            assign expired_tag[i]   = tag_q;
        end
    endgenerate

    // Choose the older head, expired first on a tie
    reg         head_valid_q;
    reg  [63:0] head_data_q;
    reg         spare_valid_q;
    reg  [63:0] spare_data_q;

    wire passed_empty  = passed_write_q == passed_read_q;
    wire expired_empty = expired_write_q == expired_read_q;
    wire take_expired  = ~expired_empty & (expired_tag[expired_read_q[1:0]] == passed_read_q);

    wire pop_allowed = ~spare_valid_q;
    wire pop_expired = pop_allowed & take_expired;
    wire pop_passed  = pop_allowed & ~take_expired & ~passed_empty;
    wire next_valid  = pop_expired | pop_passed;

    wire [63:0] next_data = take_expired ? expired_entry[expired_read_q[1:0]] : passed_entry[passed_read_q[3:0]];

    // Advance pointers
    always @(posedge clk) begin
        if (rst) begin
            passed_write_q  <= 5'd0;
            passed_read_q   <= 5'd0;
            expired_write_q <= 3'd0;
            expired_read_q  <= 3'd0;
        end else begin
            passed_write_q  <= passed_write_q + {4'd0, pass_valid};
            passed_read_q   <= passed_read_q + {4'd0, pop_passed};
            expired_write_q <= expired_write_q + {2'd0, exp_valid};
            expired_read_q  <= expired_read_q + {2'd0, pop_expired};
        end
    end

    // Output buffer
    // The queues pop only while the spare entry is empty, so rel_ready
    // reaches nothing but the head load enable and the two valid bits.
    wire head_load = ~head_valid_q | rel_ready;
    wire transfer  = rel_valid & rel_ready;

    always @(posedge clk) begin
        if (rst) begin
            head_valid_q  <= 1'b0;
            spare_valid_q <= 1'b0;
        end else if (head_load) begin
            head_valid_q  <= spare_valid_q | next_valid;
            spare_valid_q <= 1'b0;
        end else begin
            spare_valid_q <= spare_valid_q | next_valid;
        end
    end

    always @(posedge clk) begin
        if (head_load) begin
            head_data_q <= spare_valid_q ? spare_data_q : next_data;
        end
        if (~spare_valid_q) begin
            spare_data_q <= next_data;
        end
    end

    // Return credits
    reg pcredit_q;
    reg exp_credit_q;
    reg release_q;

    always @(posedge clk) begin
        if (rst) begin
            pcredit_q    <= 1'b0;
            exp_credit_q <= 1'b0;
            release_q    <= 1'b0;
        end else begin
            pcredit_q    <= pop_passed;
            exp_credit_q <= pop_expired;
            release_q    <= transfer;
        end
    end

    assign rel_valid           = head_valid_q & ~rst;
    assign rel_data            = head_data_q;
    assign pcredit_return_pop  = pcredit_q;
    assign exp_credit_return   = exp_credit_q;
    assign release_count_pulse = release_q;

endmodule
