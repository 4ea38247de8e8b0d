// Gniezno-TWM top level
module twm_top #(
    parameter L0_SLOTS = 384,
    parameter SCAN_CHAINS = 9
) (
    // Clocks, resets and test
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   hclk,
    input  wire                   hresetn,
    input  wire                   scan_en,
    input  wire                   test_mode,
    input  wire [SCAN_CHAINS-1:0] scan_in,
    output wire [SCAN_CHAINS-1:0] scan_out,

    // Descriptor ingress
    input  wire                   desc_valid,
    input  wire [63:0]            desc_data,
    output wire                   desc_ready,

    // Release to transmit DMA
    output wire                   rel_valid,
    output wire [63:0]            rel_data,
    input  wire                   rel_ready,

    // Timestamp
    input  wire [47:0]            ts_now,

    // Pass-through, north
    input  wire [511:0]           ptn_data,
    input  wire [63:0]            ptn_side,
    output wire [15:0]            ptn_credit,

    // Pass-through, south
    output wire [511:0]           pts_data,
    output wire [63:0]            pts_side,
    input  wire [15:0]            pts_credit,

    // AHB-Lite slave
    input  wire                   ahb_hsel,
    input  wire [11:0]            ahb_haddr,
    input  wire [1:0]             ahb_htrans,
    input  wire                   ahb_hwrite,
    input  wire [2:0]             ahb_hsize,
    input  wire [31:0]            ahb_hwdata,
    input  wire                   ahb_hready,
    output wire                   ahb_hreadyout,
    output wire                   ahb_hresp,
    output wire [31:0]            ahb_hrdata
);

    // Reset synchronizers
    // Each reset also has a copy in the other clock domain, which clears
    // that side of the register crossing.
    wire rst;
    wire hrst;
    wire ahb_rst_core;
    wire core_rst_ahb;

    twm_reset_sync u_rst_sync_core (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst       (rst)
    );

    twm_reset_sync u_rst_sync_ahb (
        .clk       (hclk),
        .rst_n_in  (hresetn),
        .test_mode (test_mode),
        .rst       (hrst)
    );

    twm_reset_sync u_rst_sync_ahb_core (
        .clk       (clk),
        .rst_n_in  (hresetn),
        .test_mode (test_mode),
        .rst       (ahb_rst_core)
    );

    twm_reset_sync u_rst_sync_core_ahb (
        .clk       (hclk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst       (core_rst_ahb)
    );

    // Ingress to meter
    wire        m0_valid;
    wire [63:0] m0_data;
    wire        m0_take;
    wire        block_admit;
    wire        admit_pulse;
    wire        park_full;
    wire [9:0]  res_in_use;

    // Meter to calendar and release
    wire        pass_valid;
    wire [63:0] pass_data;
    wire        park_valid;
    wire [63:0] park_data;
    wire [19:0] park_tick;
    wire        res_return_pass;
    wire        pcredit_return_park;
    wire        pass_count_pulse;
    wire        park_count_pulse;
    wire        init_done;

    // Calendar outputs
    wire [19:0] tick_now;
    wire [19:0] drain_pos;
    wire        freeze;
    wire        cascade_busy;
    wire [19:0] page_base;
    wire        exp_valid;
    wire [63:0] exp_data;
    wire        res_return_free;
    wire        hold_pulse;
    wire        queue_issue;

    // Release returns
    wire        pcredit_return_pop;
    wire        exp_credit_return;
    wire        release_count_pulse;

    // Configuration access
    wire        cfg_req;
    wire        cfg_write;
    wire [7:0]  cfg_flow;
    wire [63:0] cfg_wdata;
    wire        cfg_ack;
    wire [63:0] cfg_rdata;

    // Register crossing
    wire        req_toggle;
    wire [9:0]  req_addr;
    wire        req_write;
    wire [31:0] req_wdata;
    wire        ack_toggle;
    wire [31:0] ack_rdata;

    twm_ingress u_ingress (
        .clk                 (clk),
        .rst                 (rst),
        .desc_valid          (desc_valid),
        .desc_data           (desc_data),
        .desc_ready          (desc_ready),
        .m0_valid            (m0_valid),
        .m0_data             (m0_data),
        .m0_take             (m0_take),
        .block_admit         (block_admit),
        .cascade_busy        (cascade_busy),
        .hold_full           (freeze),
        .res_return_pass     (res_return_pass),
        .res_return_free     (res_return_free),
        .pcredit_return_park (pcredit_return_park),
        .pcredit_return_pop  (pcredit_return_pop),
        .qcredit_return_issue (queue_issue),
        .admit_pulse         (admit_pulse),
        .park_full           (park_full),
        .res_in_use          (res_in_use)
    );

    twm_meter u_meter (
        .clk                 (clk),
        .rst                 (rst),
        .scan_en             (scan_en),
        .m0_valid            (m0_valid),
        .m0_data             (m0_data),
        .m0_take             (m0_take),
        .block_admit         (block_admit),
        .tick_now            (tick_now),
        .drain_pos           (drain_pos),
        .freeze              (freeze),
        .pass_valid          (pass_valid),
        .pass_data           (pass_data),
        .park_valid          (park_valid),
        .park_data           (park_data),
        .park_tick           (park_tick),
        .res_return_pass     (res_return_pass),
        .pcredit_return_park (pcredit_return_park),
        .pass_count_pulse    (pass_count_pulse),
        .park_count_pulse    (park_count_pulse),
        .init_done           (init_done),
        .cfg_req             (cfg_req),
        .cfg_write           (cfg_write),
        .cfg_flow            (cfg_flow),
        .cfg_wdata           (cfg_wdata),
        .cfg_ack             (cfg_ack),
        .cfg_rdata           (cfg_rdata)
    );

    twm_calendar #(
        .L0_SLOTS (L0_SLOTS)
    ) u_calendar (
        .clk               (clk),
        .rst               (rst),
        .ts_now            (ts_now),
        .tick_now          (tick_now),
        .park_valid        (park_valid),
        .park_data         (park_data),
        .park_tick         (park_tick),
        .freeze            (freeze),
        .drain_pos         (drain_pos),
        .cascade_busy      (cascade_busy),
        .page_base         (page_base),
        .exp_valid         (exp_valid),
        .exp_data          (exp_data),
        .exp_credit_return (exp_credit_return),
        .res_return_free   (res_return_free),
        .hold_pulse        (hold_pulse),
        .queue_issue       (queue_issue)
    );

    twm_release u_release (
        .clk                 (clk),
        .rst                 (rst),
        .scan_en             (scan_en),
        .pass_valid          (pass_valid),
        .pass_data           (pass_data),
        .exp_valid           (exp_valid),
        .exp_data            (exp_data),
        .rel_valid           (rel_valid),
        .rel_data            (rel_data),
        .rel_ready           (rel_ready),
        .pcredit_return_pop  (pcredit_return_pop),
        .exp_credit_return   (exp_credit_return),
        .release_count_pulse (release_count_pulse)
    );

    twm_regs #(
        .L0_SLOTS (L0_SLOTS)
    ) u_regs (
        .clk                 (clk),
        .rst                 (rst),
        .ahb_rst             (ahb_rst_core),
        .scan_en             (scan_en),
        .req_toggle          (req_toggle),
        .req_addr            (req_addr),
        .req_write           (req_write),
        .req_wdata           (req_wdata),
        .ack_toggle          (ack_toggle),
        .ack_rdata           (ack_rdata),
        .init_done           (init_done),
        .hold_pulse          (hold_pulse),
        .cascade_busy        (cascade_busy),
        .park_full           (park_full),
        .res_in_use          (res_in_use),
        .tick_now            (tick_now),
        .page_base           (page_base),
        .admit_pulse         (admit_pulse),
        .pass_count_pulse    (pass_count_pulse),
        .park_count_pulse    (park_count_pulse),
        .release_count_pulse (release_count_pulse),
        .cfg_req             (cfg_req),
        .cfg_write           (cfg_write),
        .cfg_flow            (cfg_flow),
        .cfg_wdata           (cfg_wdata),
        .cfg_ack             (cfg_ack),
        .cfg_rdata           (cfg_rdata)
    );

    twm_ahb u_ahb (
        .hclk          (hclk),
        .hrst          (hrst),
        .core_rst      (core_rst_ahb),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .req_toggle    (req_toggle),
        .req_addr      (req_addr),
        .req_write     (req_write),
        .req_wdata     (req_wdata),
        .ack_toggle    (ack_toggle),
        .ack_rdata     (ack_rdata)
    );

    twm_passthru u_passthru (
        .clk        (clk),
        .ptn_data   (ptn_data),
        .ptn_side   (ptn_side),
        .ptn_credit (ptn_credit),
        .pts_data   (pts_data),
        .pts_side   (pts_side),
        .pts_credit (pts_credit)
    );

    // Tie off scan outputs until placement stitches the chains
    assign scan_out = {SCAN_CHAINS{1'b0}};

endmodule
