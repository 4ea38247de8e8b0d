// Top-level smoke test
`timescale 1ps/1ps

module tb_top_smoke;

    localparam integer CLK_HALF_PS  = 556;
    localparam integer HCLK_HALF_PS = 1000;
    localparam integer L0_SLOTS     = 256;

    localparam [7:0] FAST_FLOW = 8'd5;
    localparam [7:0] IDLE_FLOW = 8'd9;

    localparam [11:0] ADDR_ID            = 12'h000;
    localparam [11:0] ADDR_CTRL          = 12'h004;
    localparam [11:0] ADDR_STATUS        = 12'h008;
    localparam [11:0] ADDR_ADMIT_COUNT   = 12'h010;
    localparam [11:0] ADDR_PASS_COUNT    = 12'h014;
    localparam [11:0] ADDR_PARK_COUNT    = 12'h018;
    localparam [11:0] ADDR_RELEASE_COUNT = 12'h01C;
    localparam [11:0] ADDR_CFG_FLOW      = 12'h020;
    localparam [11:0] ADDR_CFG_LO        = 12'h024;
    localparam [11:0] ADDR_CFG_HI        = 12'h028;
    localparam [11:0] ADDR_TICK          = 12'h02C;

    // Rate 4,096 bytes per tick, inverse rate 2^28 / rate, burst 65,535 bytes
    localparam [23:0] FAST_RATE    = 24'hFF_FFFF;
    localparam [23:0] FAST_INVERSE = 24'h00_0010;
    localparam [15:0] FAST_BURST   = 16'hFFFF;
    localparam [63:0] FAST_WORD    = {FAST_BURST, FAST_INVERSE, FAST_RATE};

    localparam integer MAX_DESC = 256;

    reg clk = 1'b0;
    reg hclk = 1'b0;
    always #(CLK_HALF_PS) clk = ~clk;
    always #(HCLK_HALF_PS) hclk = ~hclk;

    reg          rst_n = 1'b0;
    reg          hresetn = 1'b0;
    reg  [8:0]   scan_in = 9'd0;
    wire [8:0]   scan_out;
    reg          desc_valid = 1'b0;
    reg  [63:0]  desc_data = 64'd0;
    wire         desc_ready;
    wire         rel_valid;
    wire [63:0]  rel_data;
    reg          rel_ready = 1'b1;
    reg  [47:0]  ts_now = 48'd0;
    reg  [511:0] ptn_data = 512'd0;
    reg  [63:0]  ptn_side = 64'd0;
    wire [15:0]  ptn_credit;
    wire [511:0] pts_data;
    wire [63:0]  pts_side;
    reg  [15:0]  pts_credit = 16'd0;
    reg          ahb_hsel = 1'b0;
    reg  [11:0]  ahb_haddr = 12'd0;
    reg  [1:0]   ahb_htrans = 2'b00;
    reg          ahb_hwrite = 1'b0;
    reg  [2:0]   ahb_hsize = 3'd2;
    reg  [31:0]  ahb_hwdata = 32'd0;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire [31:0]  ahb_hrdata;

    // A single slave, so the bus ready is its own
    wire ahb_hready = ahb_hreadyout;

    twm_top #(
        .L0_SLOTS (L0_SLOTS)
    ) dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .desc_valid    (desc_valid),
        .desc_data     (desc_data),
        .desc_ready    (desc_ready),
        .rel_valid     (rel_valid),
        .rel_data      (rel_data),
        .rel_ready     (rel_ready),
        .ts_now        (ts_now),
        .ptn_data      (ptn_data),
        .ptn_side      (ptn_side),
        .ptn_credit    (ptn_credit),
        .pts_data      (pts_data),
        .pts_side      (pts_side),
        .pts_credit    (pts_credit),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata)
    );

    integer errors = 0;
    integer cycle = 0;

    // Count cycles and drive the timestamp in nanoseconds
    always @(posedge clk) begin
        cycle  <= cycle + 1;
        ts_now <= 48'h0000_1234_0000 + ($time / 1000);
    end

    // Descriptor plan, one entry per descriptor to send
    reg [63:0] plan_data [0:MAX_DESC-1];
    integer    accept_cycle [0:MAX_DESC-1];
    integer    release_cycle [0:MAX_DESC-1];
    integer    flow_sent [0:255];
    integer    flow_received [0:255];
    integer    planned = 0;
    integer    sent = 0;
    integer    received = 0;
    reg        random_ready = 1'b0;
    reg        settled = 1'b0;

    task plan_descriptor(input [7:0] flow);
        begin
            plan_data[planned] = {planned[15:0], flow_sent[flow][23:0], 16'd64, flow};
            flow_sent[flow] = flow_sent[flow] + 1;
            planned = planned + 1;
        end
    endtask

    // Send the plan in order, as fast as desc_ready allows
    always @(posedge clk) begin
        if (desc_valid && desc_ready) begin
            accept_cycle[sent] <= cycle;
            sent <= sent + 1;
        end
        if ((sent + ((desc_valid && desc_ready) ? 1 : 0)) < planned) begin
            desc_valid <= 1'b1;
            desc_data  <= plan_data[sent + ((desc_valid && desc_ready) ? 1 : 0)];
        end else begin
            desc_valid <= 1'b0;
        end
    end

    // Check every release against its flow order
    integer index;
    integer flow;

    always @(posedge clk) begin
        rel_ready <= random_ready ? $random : 1'b1;
        if (settled && rel_valid && rel_ready) begin
            index = rel_data[63:48];
            flow  = rel_data[7:0];
            if (index >= planned || rel_data != plan_data[index]) begin
                $display("ERROR: release %h at cycle %0d matches no descriptor sent", rel_data, cycle);
                errors = errors + 1;
            end else if (rel_data[47:24] != flow_received[flow]) begin
                $display("ERROR: flow %0d released sequence %0d, expected %0d", flow, rel_data[47:24], flow_received[flow]);
                errors = errors + 1;
            end
            flow_received[flow] = flow_received[flow] + 1;
            release_cycle[index] = cycle;
            received = received + 1;
        end
    end

    // Check the pass-through delays
    reg [511:0] data_history [0:2];
    reg [63:0]  side_history [0:2];
    reg [15:0]  credit_history [0:2];
    integer     passthru_checked = 0;

    always @(posedge clk) begin
        if (cycle > 3) begin
            if (pts_data !== data_history[2] || pts_side !== side_history[2] || ptn_credit !== credit_history[2]) begin
                if (errors < 20) begin
                    $display("ERROR: pass-through mismatch at cycle %0d", cycle);
                end
                errors = errors + 1;
            end
            passthru_checked = passthru_checked + 1;
        end
        data_history[2]   = data_history[1];
        data_history[1]   = data_history[0];
        data_history[0]   = {16{$random}};
        side_history[2]   = side_history[1];
        side_history[1]   = side_history[0];
        side_history[0]   = {$random, $random};
        credit_history[2] = credit_history[1];
        credit_history[1] = credit_history[0];
        credit_history[0] = $random;
        ptn_data   <= data_history[0];
        ptn_side   <= side_history[0];
        pts_credit <= credit_history[0];
    end

    // AHB-Lite transfer, returning the data and the response
    task ahb_transfer(input write, input [11:0] address, input [2:0] size, input [31:0] wdata,
                      output [31:0] rdata, output response);
        begin
            @(posedge hclk);
            while (!ahb_hreadyout) begin
                @(posedge hclk);
            end
            ahb_hsel   <= 1'b1;
            ahb_htrans <= 2'b10;
            ahb_haddr  <= address;
            ahb_hwrite <= write;
            ahb_hsize  <= size;
            @(posedge hclk);
            ahb_hsel   <= 1'b0;
            ahb_htrans <= 2'b00;
            ahb_hwdata <= wdata;
            @(posedge hclk);
            while (!ahb_hreadyout) begin
                @(posedge hclk);
            end
            rdata    = ahb_hrdata;
            response = ahb_hresp;
        end
    endtask

    reg [31:0] read_data;
    reg        read_response;

    task ahb_write(input [11:0] address, input [31:0] wdata);
        begin
            ahb_transfer(1'b1, address, 3'd2, wdata, read_data, read_response);
            if (read_response !== 1'b0) begin
                $display("ERROR: write to 0x%03h got ERROR", address);
                errors = errors + 1;
            end
        end
    endtask

    task ahb_expect(input [11:0] address, input [31:0] expected, input [31:0] mask);
        begin
            ahb_transfer(1'b0, address, 3'd2, 32'd0, read_data, read_response);
            if (read_response !== 1'b0 || (read_data & mask) !== (expected & mask)) begin
                $display("ERROR: read 0x%03h gave %h resp %b, expected %h", address, read_data, read_response, expected);
                errors = errors + 1;
            end else begin
                $display("  read 0x%03h = %h", address, read_data);
            end
        end
    endtask

    task ahb_expect_error(input write, input [11:0] address, input [2:0] size);
        begin
            ahb_transfer(write, address, size, 32'hFFFF_FFFF, read_data, read_response);
            if (read_response !== 1'b1) begin
                $display("ERROR: access to 0x%03h size %0d was not refused", address, size);
                errors = errors + 1;
            end else begin
                $display("  access to 0x%03h size %0d refused with ERROR", address, size);
            end
        end
    endtask

    task wait_cycles(input integer count);
        integer n;
        begin
            for (n = 0; n < count; n = n + 1) begin
                @(posedge clk);
            end
        end
    endtask

    task wait_released(input integer limit);
        integer n;
        begin
            n = 0;
            while (received < planned && n < limit) begin
                @(posedge clk);
                n = n + 1;
            end
            if (received != planned) begin
                $display("ERROR: %0d of %0d descriptors released after %0d cycles", received, planned, limit);
                errors = errors + 1;
            end
        end
    endtask

    integer i;
    integer fast_count;
    integer idle_count;
    integer latency;

    initial begin
        for (i = 0; i < 256; i = i + 1) begin
            flow_sent[i] = 0;
            flow_received[i] = 0;
        end

        // Reset both domains for longer than the minimum
        // Ignore the ports until the reset has taken effect, since the start
        // state is unknown.
        $display("smoke: reset");
        wait_cycles(4);
        settled = 1'b1;
        wait_cycles(16);
        @(negedge clk);
        rst_n   = 1'b1;
        hresetn = 1'b1;

        // Wait for the initialization sweep
        i = 0;
        while (!desc_ready && i < 2000) begin
            @(posedge clk);
            i = i + 1;
        end
        if (!desc_ready) begin
            $display("ERROR: desc_ready still low %0d cycles after reset", i);
            errors = errors + 1;
        end else begin
            $display("smoke: desc_ready after %0d cycles", i);
        end

        // Read and write registers
        $display("smoke: registers");
        ahb_expect(ADDR_ID, 32'h7477_0100 + L0_SLOTS, 32'hFFFF_FFFF);
        ahb_expect(ADDR_STATUS, 32'h0000_0001, 32'h0000_000F);
        ahb_write(ADDR_CTRL, 32'h0000_0001);
        ahb_expect(ADDR_CTRL, 32'd0, 32'hFFFF_FFFF);
        ahb_expect(ADDR_TICK, ts_now[25:6], 32'hFFFF_FFF0);
        ahb_expect(12'h100, 32'd0, 32'hFFFF_FFFF);
        ahb_expect_error(1'b0, ADDR_ID, 3'd1);
        ahb_expect_error(1'b1, 12'h026, 3'd1);
        ahb_expect(ADDR_CFG_FLOW, 32'd0, 32'hFFFF_FFFF);

        // Configure one flow and read it back
        $display("smoke: configure flow %0d", FAST_FLOW);
        ahb_write(ADDR_CFG_FLOW, {24'd0, FAST_FLOW});
        ahb_write(ADDR_CFG_LO, FAST_WORD[31:0]);
        ahb_write(ADDR_CFG_HI, FAST_WORD[63:32]);
        ahb_write(ADDR_CFG_FLOW, {24'd0, IDLE_FLOW});
        ahb_expect(ADDR_CFG_LO, 32'd0, 32'hFFFF_FFFF);
        ahb_expect(ADDR_CFG_HI, 32'd0, 32'hFFFF_FFFF);
        ahb_write(ADDR_CFG_FLOW, {24'd0, FAST_FLOW});
        ahb_expect(ADDR_CFG_LO, FAST_WORD[31:0], 32'hFFFF_FFFF);
        ahb_expect(ADDR_CFG_HI, FAST_WORD[63:32], 32'hFFFF_FFFF);

        // Let the bucket fill for a few ticks
        wait_cycles(400);

        // Send one conforming descriptor on an idle link
        $display("smoke: one conforming descriptor");
        plan_descriptor(FAST_FLOW);
        wait_released(100);
        latency = release_cycle[0] - accept_cycle[0];
        $display("smoke: accepted at cycle %0d, released at cycle %0d", accept_cycle[0], release_cycle[0]);
        if (latency > 10) begin
            $display("ERROR: conforming descriptor took %0d cycles, limit 10", latency);
            errors = errors + 1;
        end

        // Send a back-to-back burst of conforming descriptors
        $display("smoke: burst of 16 conforming descriptors");
        for (i = 0; i < 16; i = i + 1) begin
            plan_descriptor(FAST_FLOW);
        end
        wait_released(200);

        // Mix parked and conforming descriptors under a random rel_ready
        $display("smoke: mixed traffic with random rel_ready");
        random_ready = 1'b1;
        for (i = 0; i < 40; i = i + 1) begin
            if (i % 3 != 0) begin
                plan_descriptor(FAST_FLOW);
            end else begin
                plan_descriptor(IDLE_FLOW);
            end
        end
        wait_released(4000);
        random_ready = 1'b0;
        $display("smoke: %0d of %0d descriptors released", received, planned);

        // Check the counters
        $display("smoke: counters");
        wait_cycles(10);
        fast_count = flow_sent[FAST_FLOW];
        idle_count = flow_sent[IDLE_FLOW];
        ahb_expect(ADDR_ADMIT_COUNT, planned, 32'hFFFF_FFFF);
        ahb_expect(ADDR_PASS_COUNT, fast_count, 32'hFFFF_FFFF);
        ahb_expect(ADDR_PARK_COUNT, idle_count, 32'hFFFF_FFFF);
        ahb_expect(ADDR_RELEASE_COUNT, planned, 32'hFFFF_FFFF);
        ahb_expect(ADDR_STATUS, 32'h0000_0001, 32'h03FF_000D);

        // Cut an access with a core reset
        $display("smoke: core reset during an access");
        fork
            ahb_transfer(1'b0, ADDR_ID, 3'd2, 32'd0, read_data, read_response);
            begin
                repeat (2) @(posedge hclk);
                @(negedge clk);
                rst_n = 1'b0;
            end
        join
        if (read_response !== 1'b1) begin
            $display("ERROR: access cut by the core reset ended without ERROR");
            errors = errors + 1;
        end

        // Refuse accesses while the core is in reset
        wait_cycles(12);
        if (desc_ready || rel_valid) begin
            $display("ERROR: handshake outputs high during core reset");
            errors = errors + 1;
        end
        ahb_expect_error(1'b0, ADDR_ID, 3'd2);
        @(negedge clk);
        rst_n = 1'b1;
        wait_cycles(4);
        ahb_expect(ADDR_ID, 32'h7477_0100 + L0_SLOTS, 32'hFFFF_FFFF);
        ahb_expect(ADDR_ADMIT_COUNT, 32'd0, 32'hFFFF_FFFF);

        // Reset the AHB-Lite side alone
        $display("smoke: AHB-Lite reset alone");
        while (!desc_ready) begin
            @(posedge clk);
        end
        @(negedge hclk);
        hresetn = 1'b0;
        for (i = 0; i < 12; i = i + 1) begin
            @(posedge clk);
            if (!desc_ready) begin
                errors = errors + 1;
            end
        end
        if (ahb_hreadyout !== 1'b0) begin
            $display("ERROR: ahb_hreadyout high during the AHB-Lite reset");
            errors = errors + 1;
        end
        @(negedge hclk);
        hresetn = 1'b1;
        ahb_expect(ADDR_STATUS, 32'h0000_0001, 32'h0000_000F);
        if (!desc_ready) begin
            $display("ERROR: the AHB-Lite reset disturbed the core");
            errors = errors + 1;
        end

        $display("smoke: pass-through checked on %0d cycles", passthru_checked);
        if (errors == 0) begin
            $display("smoke: PASS");
            $finish;
        end else begin
            $display("smoke: FAIL with %0d errors", errors);
            $fatal(1, "smoke test failed");
        end
    end

    // Stop a hung run
    initial begin
        #(50_000_000);
        $display("smoke: FAIL, timeout");
        $fatal(1, "smoke test timed out");
    end

endmodule
