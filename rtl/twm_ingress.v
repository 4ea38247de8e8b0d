// Descriptor ingress
module twm_ingress (
    input  wire        clk,
    input  wire        rst,

    input  wire        desc_valid,
    input  wire [63:0] desc_data,
    output wire        desc_ready,

    output wire        m0_valid,
    output wire [63:0] m0_data,
    input  wire        m0_take,

    input  wire        block_admit,
    input  wire        cascade_busy,
    input  wire        hold_full,

    input  wire        res_return_pass,
    input  wire        res_return_free,
    input  wire        pcredit_return_park,
    input  wire        pcredit_return_pop,
    input  wire        qcredit_return_issue,

    output wire        admit_pulse,
    output wire        park_full,
    output wire [9:0]  res_in_use
);

    localparam [9:0] PARK_ENTRIES   = 10'd512;
    localparam [4:0] PASSED_CREDITS = 5'd16;
    localparam [4:0] QUEUE_CREDITS  = 5'd16;

    reg        ready_q;
    reg        m0_valid_q;
    reg [63:0] m0_data_q;
    reg        skid_valid_q;
    reg [63:0] skid_data_q;
    reg [9:0]  res_used_q;
    reg [4:0]  credits_q;
    reg [4:0]  qcredits_q;
    reg        admit_q;

    wire accept = desc_valid & desc_ready;

    // Apply returns first, then select on accept
    // desc_valid arrives late in the cycle, so every candidate below comes
    // from registers and the accept only picks between two of them.
    wire [9:0] res_base    = res_used_q - {9'd0, res_return_pass} - {9'd0, res_return_free};
    wire [4:0] credit_base = credits_q + {4'd0, pcredit_return_park} + {4'd0, pcredit_return_pop};
    wire [4:0] qcredit_base = qcredits_q + {4'd0, res_return_pass} + {4'd0, qcredit_return_issue};
    wire [1:0] fill_base   = {1'b0, m0_valid_q} + {1'b0, skid_valid_q} - {1'b0, m0_take};

    wire [9:0] res_next    = accept ? res_base + 10'd1 : res_base;
    wire [4:0] credit_next = accept ? credit_base - 5'd1 : credit_base;
    wire [4:0] qcredit_next = accept ? qcredit_base - 5'd1 : qcredit_base;

    // Check room for one more descriptor after this cycle
    wire res_ok_idle    = res_base < PARK_ENTRIES;
    wire res_ok_accept  = res_base < PARK_ENTRIES - 10'd1;
    wire credit_ok_idle   = credit_base != 5'd0;
    wire credit_ok_accept = credit_base > 5'd1;
    wire qcredit_ok_idle   = qcredit_base != 5'd0;
    wire qcredit_ok_accept = qcredit_base > 5'd1;
    wire skid_ok_idle   = fill_base != 2'd2;
    wire skid_ok_accept = fill_base == 2'd0;

    wire room = accept ? (res_ok_accept & credit_ok_accept & qcredit_ok_accept & skid_ok_accept)
                       : (res_ok_idle & credit_ok_idle & qcredit_ok_idle & skid_ok_idle);

    wire held = block_admit | cascade_busy | hold_full;

    // Ready register and counts
    always @(posedge clk) begin
        if (rst) begin
            ready_q    <= 1'b0;
            res_used_q <= 10'd0;
            credits_q  <= PASSED_CREDITS;
            qcredits_q <= QUEUE_CREDITS;
            admit_q    <= 1'b0;
        end else begin
            ready_q    <= room & ~held;
            res_used_q <= res_next;
            credits_q  <= credit_next;
            qcredits_q <= qcredit_next;
            admit_q    <= accept;
        end
    end

    // Skid buffer valid bits
    wire head_free = ~m0_valid_q | m0_take;

    always @(posedge clk) begin
        if (rst) begin
            m0_valid_q   <= 1'b0;
            skid_valid_q <= 1'b0;
        end else if (head_free) begin
            m0_valid_q   <= skid_valid_q | accept;
            skid_valid_q <= skid_valid_q & accept;
        end else begin
            skid_valid_q <= skid_valid_q | accept;
        end
    end

    // Skid buffer data
    always @(posedge clk) begin
        if (head_free) begin
            m0_data_q <= skid_valid_q ? skid_data_q : desc_data;
        end
        if (accept & (skid_valid_q | ~head_free)) begin
            skid_data_q <= desc_data;
        end
    end

    // Hold ready low from the edge at which the reset takes effect
    assign desc_ready  = ready_q & ~rst;

    assign m0_valid    = m0_valid_q;
    assign m0_data     = m0_data_q;
    assign admit_pulse = admit_q;
    assign park_full   = res_used_q[9];
    assign res_in_use  = res_used_q;

endmodule
