// Ingress and STATUS through a cascade
`timescale 1ns / 1ps

module tb_cascade_hold;

    localparam logic [11:0] REG_ID = 12'h000;
    localparam logic [11:0] REG_STATUS = 12'h008;
    localparam logic [11:0] REG_TICK = 12'h02c;
    localparam logic [11:0] REG_PAGE_BASE = 12'h030;

    localparam longint TICK_PS = 64000;
    localparam longint TICK_MODULUS = 1 << 20;
    localparam real    HCLK_PERIOD_NS = 2.0;

    // Inputs change 0.1 ns after the clock edge, as in the sign-off bench
    logic         clk = 1'b0;
    logic         hclk = 1'b0;
    logic         rst_n = 1'b0;
    logic         hresetn = 1'b0;
    logic         desc_valid = 1'b0;
    logic [63:0]  desc_data = '0;
    wire          desc_ready;
    wire          rel_valid;
    wire  [63:0]  rel_data;
    logic [47:0]  ts_now = '0;
    wire  [15:0]  ptn_credit;
    wire  [511:0] pts_data;
    wire  [63:0]  pts_side;
    logic         ahb_hsel = 1'b0;
    logic [11:0]  ahb_haddr = '0;
    logic [1:0]   ahb_htrans = 2'b00;
    logic         ahb_hwrite = 1'b0;
    logic [31:0]  ahb_hwdata = '0;
    wire          ahb_hready;
    wire          ahb_hreadyout;
    wire          ahb_hresp;
    wire  [31:0]  ahb_hrdata;
    wire  [8:0]   scan_out;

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
        .rel_ready     (1'b1),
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
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata)
    );

    // The bench is the only master and the only slave on the bus
    assign ahb_hready = ahb_hreadyout;

    // Settings
    real    clk_period_ns = 1.111;
    int     entries = 64;
    int     shifts = 16;
    longint ts_start = 64'sh0000_1234_5678;

    // Run state
    int          cycle = 0;
    int          failures = 0;
    longint      ts_ps = 0;
    longint      step_ps = 1111;
    longint      real_step_ps = 1111;
    longint      l0_slots = 384;
    logic [63:0] offers[$];
    int          sent = 0;
    int          released = 0;
    bit          expected[logic [63:0]];
    bit          measuring = 0;
    int          ready_low_run = 0;
    int          ready_low_longest = 0;
    int          last_accept = 0;
    longint      edge_watch = 0;
    int          edge_cycle = 0;

    // Clocks
    initial begin
        void'($value$plusargs("period_ns=%f", clk_period_ns));
        forever begin
            #(clk_period_ns / 2.0) clk = ~clk;
        end
    end

    // Keep hclk off the clk edges
    initial begin
        #0.37;
        forever begin
            #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
        end
    end

    task automatic fail(string reason);
        $display("[%0d] cascade_hold: FAIL %s", cycle, reason);
        failures++;
    endtask

    function automatic longint tick_now();
        return ts_ps / TICK_PS;
    endfunction

    // Time, ingress, release and the ready watch, one clk edge at a time
    always @(posedge clk) begin
        cycle++;

        if (measuring) begin
            if (desc_ready === 1'b0) begin
                ready_low_run++;
                if (ready_low_run > ready_low_longest) begin
                    ready_low_longest = ready_low_run;
                end
            end else begin
                ready_low_run = 0;
            end
        end

        if (rel_valid === 1'b1) begin
            if (!expected.exists(rel_data)) begin
                fail($sformatf("rel_data %016h was never sent or left twice", rel_data));
            end else begin
                expected.delete(rel_data);
                released++;
            end
        end

        if (desc_valid && desc_ready === 1'b1) begin
            sent++;
            last_accept = cycle;
            void'(offers.pop_front());
        end
        if (offers.size() > 0) begin
            desc_valid <= #0.1 1'b1;
            desc_data <= #0.1 offers[0];
        end else begin
            desc_valid <= #0.1 1'b0;
        end

        ts_ps += step_ps;
        ts_now <= #0.1 48'(ts_ps / 1000);
        if (edge_cycle == 0 && tick_now() >= edge_watch) begin
            edge_cycle = cycle;
        end
    end

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
        #0.05;
    endtask

    // One AHB-Lite read; the span runs from the edge before the address phase to the last data phase edge
    task automatic reg_read(input logic [11:0] address, output logic [31:0] value, output realtime span);
        realtime start;
        int      waited;
        @(posedge hclk);
        start = $realtime;
        ahb_hsel <= #0.1 1'b1;
        ahb_htrans <= #0.1 2'b10;
        ahb_haddr <= #0.1 address;
        ahb_hwrite <= #0.1 1'b0;

        // Address phase
        waited = 0;
        do begin
            @(posedge hclk);
            waited++;
        end while (ahb_hreadyout !== 1'b1 && waited < 1000);
        ahb_hsel <= #0.1 1'b0;
        ahb_htrans <= #0.1 2'b00;

        // Data phase
        do begin
            @(posedge hclk);
            waited++;
        end while (ahb_hreadyout !== 1'b1 && waited < 1000);
        value = ahb_hrdata;
        span = $realtime - start;
        if (waited >= 1000) begin
            fail($sformatf("read of %03h never completed", address));
            $finish;
        end
        if (ahb_hresp !== 1'b0 || $isunknown(value)) begin
            fail($sformatf("read of %03h ended with hresp %b, data %08h", address, ahb_hresp, value));
        end
    endtask

    task automatic wait_init_done();
        logic [31:0] status;
        realtime     span;
        int          tries = 0;
        do begin
            wait_cycles(32);
            reg_read(REG_STATUS, status, span);
            tries++;
        end while (status[0] !== 1'b1 && tries < 100);
        if (status[0] !== 1'b1) begin
            fail($sformatf("INIT_DONE never set, STATUS %08h", status));
            $finish;
        end
    endtask

    // Run time at the step until the tick that ts_now shows reaches a target
    task automatic run_to_tick(longint target, longint step);
        step_ps = step;
        while (tick_now() < target) begin
            wait_cycles(1);
        end
        step_ps = real_step_ps;
    endtask

    // First tick of the next page at least margin ticks ahead, from PAGE_BASE
    task automatic find_page_edge(output longint edge_tick, input longint margin);
        logic [31:0] base;
        realtime     span;
        longint      behind;
        reg_read(REG_PAGE_BASE, base, span);
        behind = (tick_now() - longint'(base[19:0])) & (TICK_MODULUS - 1);
        if (behind > 2 * l0_slots) begin
            fail($sformatf("PAGE_BASE reads %05h at tick %05h", base[19:0], tick_now() & (TICK_MODULUS - 1)));
            $finish;
        end
        edge_tick = tick_now() - behind + l0_slots;
        while (edge_tick - tick_now() < margin) begin
            edge_tick += l0_slots;
        end
    endtask

    // Park entries into the first level-1 list of the next page, then watch the page change
    task automatic cascade_step(int shift);
        longint      edge_tick;
        logic [31:0] status;
        realtime     span;
        realtime     longest_tile;
        int          reads;
        int          cascade_reads;
        int          least_reads;
        int          start;
        logic [63:0] data;

        // Reach two ticks before the page edge at one tick a cycle
        find_page_edge(edge_tick, 8);
        run_to_tick(edge_tick - 3, TICK_PS);
        run_to_tick(edge_tick - 2, real_step_ps);
        edge_watch = edge_tick;
        edge_cycle = 0;
        wait_cycles(shift);

        // Offer one descriptor of length 64 per flow
        // A flow that was never configured parks at the meter tick plus 2, here in the first list of the next page
        sent = 0;
        released = 0;
        ready_low_run = 0;
        ready_low_longest = 0;
        measuring = 1;
        for (int i = 0; i < entries; i++) begin
            data = {16'(shift), 24'(i), 16'd64, 8'(100 + i)};
            expected[data] = 1;
            offers.push_back(data);
        end

        // Read STATUS back to back until every entry has left
        reads = 0;
        cascade_reads = 0;
        longest_tile = 0;
        start = cycle;
        while (released < entries && cycle - start < 20000) begin
            reg_read(REG_STATUS, status, span);
            reads++;
            cascade_reads += status[2];
            if (span + HCLK_PERIOD_NS > longest_tile) begin
                longest_tile = span + HCLK_PERIOD_NS;
            end
        end
        measuring = 0;

        // Judge the step
        // The reads follow one another one hclk period apart, so each takes at most longest_tile of the
        // time line and samples STATUS inside it. A cascade moves one entry a cycle, so CASCADE stays set,
        // and desc_ready low, for at least entries cycles, which hold that many tiles less one.
        least_reads = int'($floor(entries * clk_period_ns / longest_tile)) - 1;
        $display("[%0d] cascade_hold: shift %0d, page edge at tick %0d, last entry accepted %0d cycles before it, %0d of %0d left, desc_ready low for %0d cycles, CASCADE in %0d of %0d reads (at least %0d, %0.1f ns a read)",
                 cycle, shift, edge_tick, edge_cycle - last_accept, released, entries, ready_low_longest,
                 cascade_reads, reads, least_reads, longest_tile);

        // An entry still in the meter or the insert steps when the page stops is linked after the cascade,
        // so the cascade would hold fewer entries than the checks below assume
        if (sent == entries && edge_cycle - last_accept < 20) begin
            fail($sformatf("setup: the last entry was accepted %0d cycles before the page edge, fewer than 20",
                           edge_cycle - last_accept));
        end
        if (released != entries) begin
            fail($sformatf("%0d of %0d entries left within 20000 cycles", released, entries));
        end
        if (sent != entries) begin
            fail($sformatf("%0d of %0d entries accepted", sent, entries));
        end
        if (ready_low_longest < entries) begin
            fail($sformatf("desc_ready low for at most %0d cycles through a cascade of %0d entries", ready_low_longest,
                           entries));
        end
        if (cascade_reads < least_reads) begin
            fail($sformatf("CASCADE set in %0d reads, at least %0d expected", cascade_reads, least_reads));
        end
    endtask

    initial begin
        logic [31:0] id;
        realtime     span;
        void'($value$plusargs("entries=%d", entries));
        void'($value$plusargs("shifts=%d", shifts));
        void'($value$plusargs("ts_start=%d", ts_start));
        #0.01;
        real_step_ps = longint'(clk_period_ns * 1000.0 + 0.5);
        step_ps = real_step_ps;
        ts_ps = ts_start * 1000;
        ts_now = 48'(ts_start);
        $display("[0] cascade_hold: clk period %0.3f ns, %0d entries a cascade, %0d shifts, timestamp from %0d ns",
                 clk_period_ns, entries, shifts, ts_start);

        // Release both resets and wait for the initialization sweep
        #20;
        hresetn = 1'b1;
        #3.3;
        rst_n = 1'b1;
        wait_init_done();
        reg_read(REG_ID, id, span);
        l0_slots = longint'(id[15:0]) - 256;
        $display("[%0d] cascade_hold: initialization done, L0_SLOTS %0d", cycle, l0_slots);

        // Shift the offers by one cycle a step, so the reads meet the page change at every phase
        for (int shift = 0; shift < shifts; shift++) begin
            cascade_step(shift);
        end

        if (failures == 0) begin
            $display("cascade_hold: PASS");
        end else begin
            $display("cascade_hold: FAIL, %0d checks failed", failures);
        end
        $finish;
    end

endmodule
