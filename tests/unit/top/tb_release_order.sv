// Release merge order test
`timescale 1ps/1ps

module tb_release_order;

    localparam integer CLK_HALF_PS = 556;

    reg clk = 1'b0;
    always #(CLK_HALF_PS) clk = ~clk;

    reg         rst = 1'b1;
    reg         pass_valid = 1'b0;
    reg  [63:0] pass_data = 64'd0;
    reg         exp_valid = 1'b0;
    reg  [63:0] exp_data = 64'd0;
    reg         rel_ready = 1'b0;
    wire        rel_valid;
    wire [63:0] rel_data;
    wire        pcredit_return_pop;
    wire        exp_credit_return;
    wire        release_count_pulse;

    twm_release dut (
        .clk                 (clk),
        .rst                 (rst),
        .scan_en             (1'b0),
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

    integer errors = 0;
    integer cycle = 0;
    integer pushed = 0;
    integer released = 0;
    integer counted = 0;
    integer passed_credits = 16;
    integer expired_credits = 4;
    integer limit = 4000;
    integer push_percent = 50;
    integer ready_percent = 50;
    integer stall_left = 0;
    reg     stalls = 1'b1;
    integer full_rate_cycles = 0;
    integer full_rate_releases = 0;
    reg     measuring = 1'b0;
    reg     last_valid = 1'b0;
    reg     last_ready = 1'b0;
    reg [63:0] last_data = 64'd0;
    reg        push_expired;
    reg        push_passed;

    // Push in arrival order, expired first within a cycle
    always @(posedge clk) begin
        cycle <= cycle + 1;
        push_expired = 1'b0;
        push_passed  = 1'b0;
        if (!rst) begin
            passed_credits  = passed_credits + (pcredit_return_pop ? 1 : 0);
            expired_credits = expired_credits + (exp_credit_return ? 1 : 0);
            if (pushed < limit && expired_credits > 0 && ($urandom % 100) < push_percent) begin
                push_expired = 1'b1;
            end
            if (pushed + (push_expired ? 1 : 0) < limit && passed_credits > 0 && ($urandom % 100) < push_percent) begin
                push_passed = 1'b1;
            end
        end
        exp_valid <= push_expired;
        exp_data  <= pushed;
        if (push_expired) begin
            expired_credits = expired_credits - 1;
            pushed = pushed + 1;
        end
        pass_valid <= push_passed;
        pass_data  <= pushed;
        if (push_passed) begin
            passed_credits = passed_credits - 1;
            pushed = pushed + 1;
        end
    end

    // Drive rel_ready with long stalls now and then
    always @(posedge clk) begin
        if (stall_left > 0) begin
            stall_left = stall_left - 1;
            rel_ready <= 1'b0;
        end else if (stalls && ($urandom % 200) == 0) begin
            stall_left = 20 + ($urandom % 300);
            rel_ready <= 1'b0;
        end else begin
            rel_ready <= ($urandom % 100) < ready_percent;
        end
    end

    // Check order, stability and the release count
    always @(posedge clk) begin
        if (last_valid && !last_ready && (!rel_valid || rel_data !== last_data)) begin
            $display("ERROR: rel_valid or rel_data changed before the transfer at cycle %0d", cycle);
            errors = errors + 1;
        end
        if (rel_valid && rel_ready) begin
            if (rel_data !== released) begin
                if (errors < 10) begin
                    $display("ERROR: released %0d, expected %0d at cycle %0d", rel_data, released, cycle);
                end
                errors = errors + 1;
            end
            released = released + 1;
        end
        if (release_count_pulse) begin
            counted = counted + 1;
        end
        if (measuring) begin
            full_rate_cycles = full_rate_cycles + 1;
            full_rate_releases = full_rate_releases + ((rel_valid && rel_ready) ? 1 : 0);
        end
        last_valid = rel_valid;
        last_ready = rel_ready;
        last_data  = rel_data;
    end

    integer n;

    initial begin
        $display("release: reset");
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;

        // Random pushes against random and stalled rel_ready
        $display("release: %0d descriptors, random pushes and stalls", limit);
        n = 0;
        while (released < limit && n < 200000) begin
            @(posedge clk);
            n = n + 1;
        end
        $display("release: %0d released in %0d cycles", released, n);

        // Full rate on both sides
        $display("release: full rate");
        stalls = 1'b0;
        ready_percent = 100;
        push_percent = 100;
        limit = limit + 2000;
        repeat (20) @(posedge clk);
        measuring = 1'b1;
        repeat (1000) @(posedge clk);
        measuring = 1'b0;
        $display("release: %0d releases in %0d cycles", full_rate_releases, full_rate_cycles);
        if (full_rate_releases < full_rate_cycles) begin
            $display("ERROR: fewer than one release per cycle at full rate");
            errors = errors + 1;
        end

        n = 0;
        while (released < limit && n < 10000) begin
            @(posedge clk);
            n = n + 1;
        end
        if (released != limit) begin
            $display("ERROR: only %0d of %0d released", released, limit);
            errors = errors + 1;
        end
        repeat (4) @(posedge clk);
        if (counted != released) begin
            $display("ERROR: release count %0d, transfers %0d", counted, released);
            errors = errors + 1;
        end

        if (errors == 0) begin
            $display("release: PASS");
            $finish;
        end else begin
            $display("release: FAIL with %0d errors", errors);
            $fatal(1, "release order test failed");
        end
    end

endmodule
