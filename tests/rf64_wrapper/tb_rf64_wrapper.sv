// Two-half register-file wrapper against one 128 x 64 macro
`timescale 1ns / 1ps

module tb_rf64_wrapper;

    localparam int WORDS = 128;
    localparam int REPORTED = 5;

    // Inputs change 0.1 ns after the clock edge, while the gates' latches are closed
    logic        clk = 1'b0;
    logic        ren = 1'b0;
    logic [6:0]  raddr = '0;
    logic        wen = 1'b0;
    logic [6:0]  waddr = '0;
    logic [63:0] wmask = '0;
    logic [63:0] wdata = '0;
    wire  [63:0] rdata;
    wire  [63:0] rdata_reference;

    always #0.5 clk = ~clk;

    twm_sram_1r1w_128x64 dut (
        .clk   (clk),
        .ren   (ren),
        .raddr (raddr),
        .rdata (rdata),
        .wen   (wen),
        .waddr (waddr),
        .wmask (wmask),
        .wdata (wdata)
    );

    // Reference macro on the free-running clock, with the same enables
    fakeregfile_128x64 reference (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata_reference),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wmask_in  (wmask),
        .wdata_in  (wdata)
    );

    // Settings
    int cycles = 20000;
    int seed = 1;

    // Contents as the testbench expects them, and the last read
    logic [63:0] contents [WORDS];
    bit          read_seen = 0;
    logic [6:0]  last_read = '0;
    int          idle_run = 0;

    // Case counts, printed in this order
    typedef enum int {
        CHECKED,
        READS,
        MASKED_WRITES,
        SAME_ADDRESS,
        READ_LOWER_WRITE_UPPER,
        READ_UPPER_WRITE_LOWER,
        HALF_CHANGE,
        HELD_IDLE,
        HELD_IDLE_LONG,
        HELD_ADDRESS_OTHER_HALF,
        HELD_WRITE_LAST_WORD,
        HELD_WRITE_OTHER_HALF,
        CASES
    } case_name_t;

    string case_label [CASES] = '{
        "cycles compared",
        "reads",
        "masked writes that change the word",
        "read and write of one address, word changed",
        "read lower half, write upper half",
        "read upper half, write lower half",
        "read from the other half than the last read",
        "held, idle cycle",
        "held, fourth or later cycle without a read",
        "held, read address in the other half",
        "held, write to the word last read",
        "held, write to the other half"
    };

    int case_count [CASES];
    bit cycle_case [CASES];
    int errors = 0;
    int reported = 0;
    int clocked = 0;
    int unknown_errors = 0;

    // Gated clock edges of each half, counted between checks
    int rises_read_lower = 0;
    int rises_read_upper = 0;
    int rises_write_lower = 0;
    int rises_write_upper = 0;
    int clock_errors = 0;

    always @(posedge dut.u_macro_lower.rclk) rises_read_lower++;
    always @(posedge dut.u_macro_upper.rclk) rises_read_upper++;
    always @(posedge dut.u_macro_lower.wclk) rises_write_lower++;
    always @(posedge dut.u_macro_upper.wclk) rises_write_upper++;

    // Count gated clock changes to X or Z, which a four-state run can show
    int unknown_clock_edges = 0;

    always @(dut.u_macro_lower.rclk, dut.u_macro_upper.rclk, dut.u_macro_lower.wclk, dut.u_macro_upper.wclk) begin
        if ($isunknown({dut.u_macro_lower.rclk, dut.u_macro_upper.rclk, dut.u_macro_lower.wclk, dut.u_macro_upper.wclk})) begin
            unknown_clock_edges++;
        end
    end

    // Draw stimulus from the seed
    function automatic int random_below(int limit);
        return int'($unsigned($random(seed)) % limit);
    endfunction

    function automatic logic [63:0] random_word();
        return {$random(seed), $random(seed)};
    endfunction

    function automatic logic [63:0] random_mask();
        logic [63:0] mask;
        case (random_below(8))
            0, 1: mask = '1;
            2: mask = '0;
            3, 4: begin
                for (int i = 0; i < 8; i++) begin
                    mask[8 * i +: 8] = random_below(2) ? 8'hff : 8'h00;
                end
            end
            default: mask = random_word();
        endcase
        return mask;
    endfunction

    function automatic logic [6:0] other_half(logic [6:0] address);
        return {~address[6], 6'(random_below(64))};
    endfunction

    // Count a mismatch and print the first few
    task automatic report_error(string text);
        errors++;
        if (reported < REPORTED) begin
            reported++;
            $display("rf64_wrapper: mismatch in cycle %0d, %s", clocked, text);
        end
    endtask

    // Drive one cycle's inputs and note the cases it covers
    task automatic drive(bit read, logic [6:0] read_address, bit write, logic [6:0] write_address,
                         logic [63:0] mask, logic [63:0] data);
        logic [63:0] updated;
        bit changed;

        updated = (contents[write_address] & ~mask) | (data & mask);
        changed = write && updated != contents[write_address];
        cycle_case = '{default: 1'b0};
        if (read_seen) begin
            cycle_case[CHECKED] = 1;
            cycle_case[READS] = read;
            cycle_case[MASKED_WRITES] = changed && mask != '1;
            cycle_case[SAME_ADDRESS] = read && changed && read_address == write_address;
            cycle_case[READ_LOWER_WRITE_UPPER] = read && write && !read_address[6] && write_address[6];
            cycle_case[READ_UPPER_WRITE_LOWER] = read && write && read_address[6] && !write_address[6];
            cycle_case[HALF_CHANGE] = read && read_address[6] != last_read[6];
            cycle_case[HELD_IDLE] = !read && !write;
            cycle_case[HELD_IDLE_LONG] = !read && idle_run >= 3;
            cycle_case[HELD_ADDRESS_OTHER_HALF] = !read && read_address[6] != last_read[6];
            cycle_case[HELD_WRITE_LAST_WORD] = !read && changed && write_address == last_read;
            cycle_case[HELD_WRITE_OTHER_HALF] = !read && changed && write_address[6] != last_read[6];
        end

        ren <= read;
        raddr <= read_address;
        wen <= write;
        waddr <= write_address;
        wmask <= mask;
        wdata <= data;
    endtask

    // Check the cycle just clocked, then take its read and write into the expected state
    task automatic check(logic [63:0] old_word);
        clocked++;
        if (read_seen) begin
            if (rdata !== rdata_reference) begin
                report_error($sformatf("rdata %h, reference %h, ren %b raddr %0d wen %b waddr %0d",
                                       rdata, rdata_reference, ren, raddr, wen, waddr));
            end

            // Every word was written in full before the first read, so nothing read may be unknown
            if ($isunknown({rdata, rdata_reference, dut.read_upper_q})) begin
                unknown_errors++;
                report_error($sformatf("unknown after the first read: rdata %h, reference %h, select %b, ren %b raddr %0d wen %b waddr %0d",
                                       rdata, rdata_reference, dut.read_upper_q, ren, raddr, wen, waddr));
            end
        end

        // A read on the write's own address must return the word before the write
        if (ren && wen && raddr == waddr && rdata !== old_word) begin
            report_error($sformatf("read of address %0d during its write gave %h, old word %h", raddr, rdata, old_word));
        end

        // Each half's clocks must rise exactly once on its own accesses and never otherwise
        if (rises_read_lower != int'(ren && !raddr[6]) || rises_read_upper != int'(ren && raddr[6]) ||
            rises_write_lower != int'(wen && !waddr[6]) || rises_write_upper != int'(wen && waddr[6])) begin
            clock_errors++;
            report_error($sformatf("gated clock rises %0d %0d %0d %0d (read lower, upper, write lower, upper), ren %b raddr %0d wen %b waddr %0d",
                                   rises_read_lower, rises_read_upper, rises_write_lower, rises_write_upper,
                                   ren, raddr, wen, waddr));
        end
        rises_read_lower = 0;
        rises_read_upper = 0;
        rises_write_lower = 0;
        rises_write_upper = 0;

        // Gated clocks must stay known
        if (unknown_clock_edges != 0) begin
            unknown_errors++;
            report_error($sformatf("%0d gated clock changes to X or Z, ren %b raddr %0d wen %b waddr %0d",
                                   unknown_clock_edges, ren, raddr, wen, waddr));
        end
        unknown_clock_edges = 0;

        for (int i = 0; i < CASES; i++) begin
            case_count[i] += cycle_case[i];
        end

        if (wen) begin
            contents[waddr] = (contents[waddr] & ~wmask) | (wdata & wmask);
        end
        if (ren) begin
            idle_run = 0;
            last_read = raddr;
            read_seen = 1;
        end else begin
            idle_run++;
        end
    endtask

    // Run one cycle: drive, wait for the edge, check
    task automatic run_cycle(bit read, logic [6:0] read_address, bit write, logic [6:0] write_address,
                         logic [63:0] mask, logic [63:0] data);
        logic [63:0] old_word;

        old_word = contents[read_address];
        drive(read, read_address, write, write_address, mask, data);
        @(posedge clk);
        #0.1;
        check(old_word);
    endtask

    initial begin
        int missing;
        bit read;
        bit write;
        logic [6:0] read_address;
        logic [6:0] write_address;

        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("seed=%d", seed));
        $display("rf64_wrapper: seed %0d, %0d random cycles", seed, cycles);

        // Fill every word before the first read, so that both models hold the same contents
        // whatever the simulator does with uninitialized memory. Before the first read the
        // select register and both read outputs are undefined, so nothing is compared.
        @(posedge clk);
        #0.1;
        for (int word = 0; word < WORDS; word++) begin
            run_cycle(0, 7'(random_below(WORDS)), 1, 7'(word), '1, random_word());
        end
        $display("rf64_wrapper: %0d words written, no reads yet", WORDS);

        // Random masked reads and writes. Read addresses change in idle cycles too, and
        // write addresses favour the read address, the last word read and the other half.
        for (int n = 0; n < cycles; n++) begin
            read = random_below(2);
            write = random_below(2);
            read_address = 7'(random_below(WORDS));
            case (random_below(4))
                0: write_address = read_address;
                1: write_address = last_read;
                2: write_address = other_half(read_address);
                default: write_address = 7'(random_below(WORDS));
            endcase
            run_cycle(read, read_address, write, write_address, random_mask(), random_word());
        end

        // Finish with an idle cycle
        run_cycle(0, '0, 0, '0, '0, '0);

        // Report the cases and the verdict
        missing = 0;
        for (int i = 0; i < CASES; i++) begin
            $display("rf64_wrapper: %6d %s", case_count[i], case_label[i]);
            missing += (case_count[i] == 0);
        end
        $display("rf64_wrapper: %0d mismatches, %0d of them on the gated clocks and %0d unknown values",
                 errors, clock_errors, unknown_errors);
        if (errors != 0) begin
            $display("rf64_wrapper: FAIL, %0d mismatches", errors);
        end else if (missing != 0) begin
            $display("rf64_wrapper: FAIL, %0d cases not covered", missing);
        end else begin
            $display("rf64_wrapper: PASS, %0d cycles compared, every case covered", case_count[CHECKED]);
        end
        $finish;
    end

endmodule
