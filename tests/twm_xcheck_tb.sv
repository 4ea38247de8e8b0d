// Gniezno-TWM unknown control outputs after reset
`timescale 1ns / 1ps

module twm_xcheck_tb;

    logic         clk = 1'b0;
    logic         hclk = 1'b0;
    logic         rst_n = 1'b0;
    logic         hresetn = 1'b0;
    logic         desc_valid = 1'b0;
    logic [63:0]  desc_data = '0;
    logic         rel_ready = 1'b1;
    logic [47:0]  ts_now = 48'h0000_1234_5678;
    logic         ahb_hsel = 1'b0;
    logic [11:0]  ahb_haddr = '0;
    logic [1:0]   ahb_htrans = 2'b00;
    logic         ahb_hwrite = 1'b0;
    logic [31:0]  ahb_hwdata = '0;
    wire          desc_ready;
    wire          rel_valid;
    wire  [63:0]  rel_data;
    wire  [15:0]  ptn_credit;
    wire  [511:0] pts_data;
    wire  [63:0]  pts_side;
    wire          ahb_hreadyout;
    wire          ahb_hresp;
    wire  [31:0]  ahb_hrdata;
    wire  [8:0]   scan_out;
    int           cycle = 0;
    int           released = 0;
    bit           checking = 0;

    twm_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (9'd0),
        .scan_out      (scan_out),
        .desc_valid    (desc_valid),
        .desc_data     (desc_data),
        .desc_ready    (desc_ready),
        .rel_valid     (rel_valid),
        .rel_data      (rel_data),
        .rel_ready     (rel_ready),
        .ts_now        (ts_now),
        .ptn_data      (512'd0),
        .ptn_side      (64'd0),
        .ptn_credit    (ptn_credit),
        .pts_data      (pts_data),
        .pts_side      (pts_side),
        .pts_credit    (16'd0),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (3'd2),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hreadyout === 1'b1),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata)
    );

    always #0.5555 clk = ~clk;

    initial begin
        #0.37;
        forever #1.0 hclk = ~hclk;
    end

    task automatic fail(string reason);
        $display("[%0d] XCHECK FAIL: %s", cycle, reason);
        $finish;
    endtask

    // Control outputs from the edge at which both resets have taken effect
    always @(posedge clk) begin
        cycle++;
        ts_now <= #0.1 ts_now + 48'd1;
        if (checking) begin
            if ($isunknown(desc_ready) || $isunknown(rel_valid)) begin
                fail($sformatf("desc_ready %b, rel_valid %b", desc_ready, rel_valid));
            end
            if (rel_valid === 1'b1 && $isunknown(rel_data)) begin
                fail("rel_data unknown while rel_valid is high");
            end
            if (rel_valid === 1'b1 && rel_ready) begin
                released++;
            end
        end
    end

    always @(posedge hclk) begin
        if (checking && ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))) begin
            fail($sformatf("ahb_hreadyout %b, ahb_hresp %b", ahb_hreadyout, ahb_hresp));
        end
    end

    initial begin
        // Hold both resets for 20 ns from an unknown start
        $display("[0] xcheck: resets held from an unknown state");
        #8;
        checking = 1;
        #12;
        hresetn = 1'b1;
        #3.3;
        rst_n = 1'b1;

        // Wait for the sweep, then read ID
        $display("[%0d] xcheck: waiting for the initialization sweep", cycle);
        repeat (400) @(posedge clk);
        if (desc_ready !== 1'b1) begin
            fail("desc_ready not high after the sweep");
        end
        @(posedge hclk);
        ahb_hsel <= #0.1 1'b1;
        ahb_htrans <= #0.1 2'b10;
        ahb_haddr <= #0.1 12'h000;
        do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
        ahb_hsel <= #0.1 1'b0;
        ahb_htrans <= #0.1 2'b00;
        do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
        if ($isunknown(ahb_hrdata) || ahb_hresp !== 1'b0) begin
            fail($sformatf("ID read gave %h, hresp %b", ahb_hrdata, ahb_hresp));
        end
        $display("[%0d] xcheck: ID reads %h", cycle, ahb_hrdata);

        // Unconfigured flows park with no wait, so each leaves within three ticks
        $display("[%0d] xcheck: four descriptors", cycle);
        for (int i = 0; i < 4; i++) begin
            @(posedge clk);
            desc_valid <= #0.1 1'b1;
            desc_data <= #0.1 {40'(i + 1), 16'd64, 8'(i)};
            do @(posedge clk); while (desc_ready !== 1'b1);
            desc_valid <= #0.1 1'b0;
        end
        repeat (400) @(posedge clk);
        if (released != 4) begin
            fail($sformatf("%0d of 4 descriptors released", released));
        end
        $display("[%0d] XCHECK PASS", cycle);
        $finish;
    end

endmodule
