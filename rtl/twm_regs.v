// Registers, counters and core side of the register crossing
module twm_regs #(
    parameter L0_SLOTS = 256
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        ahb_rst,
    input  wire        scan_en,

    input  wire        req_toggle,
    input  wire [9:0]  req_addr,
    input  wire        req_write,
    input  wire [31:0] req_wdata,
    output wire        ack_toggle,
    output wire [31:0] ack_rdata,

    input  wire        init_done,
    input  wire        hold_pulse,
    input  wire        cascade_busy,
    input  wire        park_full,
    input  wire [9:0]  res_in_use,
    input  wire [19:0] tick_now,
    input  wire [19:0] page_base,

    input  wire        admit_pulse,
    input  wire        pass_count_pulse,
    input  wire        park_count_pulse,
    input  wire        release_count_pulse,

    output wire        cfg_req,
    output wire        cfg_write,
    output wire [7:0]  cfg_flow,
    output wire [63:0] cfg_wdata,
    input  wire        cfg_ack,
    input  wire [63:0] cfg_rdata
);

    localparam [9:0] ADDR_ID            = 10'h000;
    localparam [9:0] ADDR_CTRL          = 10'h001;
    localparam [9:0] ADDR_STATUS        = 10'h002;
    localparam [9:0] ADDR_HOLD_COUNT    = 10'h003;
    localparam [9:0] ADDR_ADMIT_COUNT   = 10'h004;
    localparam [9:0] ADDR_PASS_COUNT    = 10'h005;
    localparam [9:0] ADDR_PARK_COUNT    = 10'h006;
    localparam [9:0] ADDR_RELEASE_COUNT = 10'h007;
    localparam [9:0] ADDR_CFG_FLOW      = 10'h008;
    localparam [9:0] ADDR_CFG_LO        = 10'h009;
    localparam [9:0] ADDR_CFG_HI        = 10'h00A;
    localparam [9:0] ADDR_TICK          = 10'h00B;
    localparam [9:0] ADDR_PAGE_BASE     = 10'h00C;

    localparam [31:0] ID_VALUE = 32'h7477_0100 + L0_SLOTS;

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] EXECUTE = 2'd1;
    localparam [1:0] MEMORY  = 2'd2;

    // Synchronize the request toggle
    wire handshake_rst = rst | ahb_rst;
    wire req_synced;

    twm_sync #(.WIDTH(1)) u_req_sync (
        .clk (clk),
        .rst (handshake_rst),
        .d   (req_toggle),
        .q   (req_synced)
    );

    reg  [1:0] state_q;
    reg        ack_toggle_q;
    reg        orphan_q;

    wire start = (state_q == IDLE) & ~ahb_rst & (req_synced != ack_toggle_q);

    // Capture the bundle once its toggle has been synchronized
    wire       bundle_clk;
    reg  [9:0]  addr_q;
    reg         write_q;
    reg  [31:0] wdata_q;

    twm_clock_gate u_bundle_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (bundle_clk)
    );

    always @(posedge bundle_clk) begin
        addr_q  <= req_addr;
        write_q <= req_write;
        wdata_q <= req_wdata;
    end

    // Decode the captured access
    wire executing    = state_q == EXECUTE;
    wire memory_read  = ~write_q & (addr_q == ADDR_CFG_LO);
    wire memory_write = write_q & (addr_q == ADDR_CFG_HI);
    wire memory_op    = memory_read | memory_write;

    wire write_status = executing & write_q & (addr_q == ADDR_STATUS);
    wire write_flow   = executing & write_q & (addr_q == ADDR_CFG_FLOW);
    wire write_low    = executing & write_q & (addr_q == ADDR_CFG_LO);

    wire memory_done   = (state_q == MEMORY) & cfg_ack;
    wire register_done = executing & ~memory_op;
    wire finish        = register_done | memory_done;

    // Sequence the access
    // A response is dropped when the AHB-Lite reset arrived during the access,
    // because the other side has cleared its toggle and expects nothing.
    // A memory access still runs to its acknowledge, as the meter requires.
    reg cfg_req_q;

    always @(posedge clk) begin
        if (rst) begin
            state_q   <= IDLE;
            orphan_q  <= 1'b0;
            cfg_req_q <= 1'b0;
        end else begin
            case (state_q)
                IDLE: begin
                    if (start) begin
                        state_q <= EXECUTE;
                    end
                end
                EXECUTE: begin
                    if (~memory_op) begin
                        state_q <= IDLE;
                    end else if (init_done) begin
                        state_q   <= MEMORY;
                        cfg_req_q <= 1'b1;
                    end
                end
                MEMORY: begin
                    if (cfg_ack) begin
                        state_q   <= IDLE;
                        cfg_req_q <= 1'b0;
                    end
                end
                default: begin
                    state_q <= IDLE;
                end
            endcase

            if (finish) begin
                orphan_q <= 1'b0;
            end else if (ahb_rst & (state_q != IDLE)) begin
                orphan_q <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (handshake_rst) begin
            ack_toggle_q <= 1'b0;
        end else if (finish & ~orphan_q) begin
            ack_toggle_q <= ~ack_toggle_q;
        end
    end

    // Configuration staging
    wire       flow_clk;
    wire       low_clk;
    wire       high_clk;
    reg  [7:0]  cfg_flow_q;
    reg  [31:0] cfg_low_q;
    reg  [31:0] cfg_high_q;

    // Open the staging gates in reset too, because the reset is synchronous
    twm_clock_gate u_flow_gate (
        .clk         (clk),
        .enable      (write_flow | rst),
        .test_enable (scan_en),
        .gated_clk   (flow_clk)
    );

    twm_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (write_low | rst),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    twm_clock_gate u_high_gate (
        .clk         (clk),
        .enable      ((memory_done & memory_read) | rst),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
    );

    always @(posedge flow_clk) begin
        if (rst) begin
            cfg_flow_q <= 8'd0;
        end else begin
            cfg_flow_q <= wdata_q[7:0];
        end
    end

    always @(posedge low_clk) begin
        if (rst) begin
            cfg_low_q <= 32'd0;
        end else begin
            cfg_low_q <= wdata_q;
        end
    end

    always @(posedge high_clk) begin
        if (rst) begin
            cfg_high_q <= 32'd0;
        end else begin
            cfg_high_q <= cfg_rdata[63:32];
        end
    end

    // Status
    reg hold_seen_q;

    always @(posedge clk) begin
        if (rst) begin
            hold_seen_q <= 1'b0;
        end else if (hold_pulse) begin
            hold_seen_q <= 1'b1;
        end else if (write_status & wdata_q[1]) begin
            hold_seen_q <= 1'b0;
        end
    end

    wire [31:0] status = {6'd0, res_in_use, 12'd0, park_full, cascade_busy, hold_seen_q, init_done};

    // Counters
    wire [31:0] hold_count;
    wire [31:0] admit_count;
    wire [31:0] pass_count;
    wire [31:0] park_count;
    wire [31:0] release_count;

    twm_event_counter #(.WIDTH(32)) u_hold_count (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .event_pulse (hold_pulse),
        .count       (hold_count)
    );

    twm_event_counter #(.WIDTH(32)) u_admit_count (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .event_pulse (admit_pulse),
        .count       (admit_count)
    );

    twm_event_counter #(.WIDTH(32)) u_pass_count (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .event_pulse (pass_count_pulse),
        .count       (pass_count)
    );

    twm_event_counter #(.WIDTH(32)) u_park_count (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .event_pulse (park_count_pulse),
        .count       (park_count)
    );

    twm_event_counter #(.WIDTH(32)) u_release_count (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .event_pulse (release_count_pulse),
        .count       (release_count)
    );

    // Select read data
    reg [31:0] read_value;

    always @(*) begin
        case (addr_q)
            ADDR_ID:            read_value = ID_VALUE;
            ADDR_CTRL:          read_value = 32'd0;
            ADDR_STATUS:        read_value = status;
            ADDR_HOLD_COUNT:    read_value = hold_count;
            ADDR_ADMIT_COUNT:   read_value = admit_count;
            ADDR_PASS_COUNT:    read_value = pass_count;
            ADDR_PARK_COUNT:    read_value = park_count;
            ADDR_RELEASE_COUNT: read_value = release_count;
            ADDR_CFG_FLOW:      read_value = {24'd0, cfg_flow_q};
            ADDR_CFG_HI:        read_value = cfg_high_q;
            ADDR_TICK:          read_value = {12'd0, tick_now};
            ADDR_PAGE_BASE:     read_value = {12'd0, page_base};
            default:            read_value = 32'd0;
        endcase
    end

    // Response data, held until the next response
    wire       response_clk;
    reg [31:0] rdata_q;

    twm_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (finish & ~write_q),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always @(posedge response_clk) begin
        rdata_q <= memory_done ? cfg_rdata[31:0] : read_value;
    end

    assign ack_toggle = ack_toggle_q;
    assign ack_rdata  = rdata_q;
    assign cfg_req    = cfg_req_q;
    assign cfg_write  = write_q;
    assign cfg_flow   = cfg_flow_q;
    assign cfg_wdata  = {wdata_q, cfg_low_q};

endmodule
