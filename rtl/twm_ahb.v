// AHB-Lite slave, hclk side of the register crossing
module twm_ahb (
    input  wire        hclk,
    input  wire        hrst,
    input  wire        core_rst,

    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    output wire [31:0] ahb_hrdata,

    output wire        req_toggle,
    output wire [9:0]  req_addr,
    output wire        req_write,
    output wire [31:0] req_wdata,
    input  wire        ack_toggle,
    input  wire [31:0] ack_rdata
);

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] LAUNCH = 3'd1;
    localparam [2:0] WAIT   = 3'd2;
    localparam [2:0] ERROR1 = 3'd3;
    localparam [2:0] ERROR2 = 3'd4;

    localparam [1:0] HTRANS_NONSEQ = 2'b10;
    localparam [1:0] HTRANS_SEQ    = 2'b11;
    localparam [2:0] HSIZE_WORD    = 3'b010;

    reg  [2:0]  state_q;
    reg         hreadyout_q;
    reg         hresp_q;
    reg  [31:0] hrdata_q;
    reg         req_toggle_q;
    reg  [9:0]  req_addr_q;
    reg         req_write_q;
    reg  [31:0] req_wdata_q;

    // Decode the address phase
    wire transfer = ahb_hsel & ahb_hready & ((ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ));
    wire word_ok  = (ahb_hsize == HSIZE_WORD) & (ahb_haddr[1:0] == 2'b00);
    wire can_take = (state_q == IDLE) | (state_q == ERROR2);

    // Synchronize the response toggle
    // The core reset clears this side of the handshake as well, so that
    // both toggles restart from 0 once the two resets have ended.
    wire handshake_rst = hrst | core_rst;
    wire ack_synced;

    twm_sync #(.WIDTH(1)) u_ack_sync (
        .clk (hclk),
        .rst (handshake_rst),
        .d   (ack_toggle),
        .q   (ack_synced)
    );

    wire response_in = ack_synced == req_toggle_q;

    // Access state
    always @(posedge hclk) begin
        if (hrst) begin
            state_q     <= IDLE;
            hreadyout_q <= 1'b1;
            hresp_q     <= 1'b0;
            hrdata_q    <= 32'd0;
        end else begin
            case (state_q)
                IDLE, ERROR2: begin
                    if (can_take & transfer & (~word_ok | core_rst)) begin
                        state_q     <= ERROR1;
                        hreadyout_q <= 1'b0;
                        hresp_q     <= 1'b1;
                    end else if (can_take & transfer) begin
                        state_q     <= LAUNCH;
                        hreadyout_q <= 1'b0;
                        hresp_q     <= 1'b0;
                    end else begin
                        state_q     <= IDLE;
                        hreadyout_q <= 1'b1;
                        hresp_q     <= 1'b0;
                    end
                end
                LAUNCH: begin
                    if (core_rst) begin
                        state_q <= ERROR1;
                        hresp_q <= 1'b1;
                    end else begin
                        state_q <= WAIT;
                    end
                end
                WAIT: begin
                    if (core_rst) begin
                        state_q <= ERROR1;
                        hresp_q <= 1'b1;
                    end else if (response_in) begin
                        state_q     <= IDLE;
                        hreadyout_q <= 1'b1;
                        hrdata_q    <= ack_rdata;
                    end
                end
                ERROR1: begin
                    state_q     <= ERROR2;
                    hreadyout_q <= 1'b1;
                end
                default: begin
                    state_q     <= IDLE;
                    hreadyout_q <= 1'b1;
                    hresp_q     <= 1'b0;
                end
            endcase
        end
    end

    // Request toggle
    always @(posedge hclk) begin
        if (handshake_rst) begin
            req_toggle_q <= 1'b0;
        end else if (state_q == LAUNCH) begin
            req_toggle_q <= ~req_toggle_q;
        end
    end

    // Request bundle, held until the response
    always @(posedge hclk) begin
        if (can_take & transfer) begin
            req_addr_q  <= ahb_haddr[11:2];
            req_write_q <= ahb_hwrite;
        end
        if (state_q == LAUNCH) begin
            req_wdata_q <= ahb_hwdata;
        end
    end

    // Hold hreadyout low from the edge at which hresetn takes effect
    assign ahb_hreadyout = hreadyout_q & ~hrst;
    assign ahb_hresp     = hresp_q;
    assign ahb_hrdata    = hrdata_q;

    assign req_toggle = req_toggle_q;
    assign req_addr   = req_addr_q;
    assign req_write  = req_write_q;
    assign req_wdata  = req_wdata_q;

endmodule
