// Calendar unit testbench
module tb_calendar;

    parameter int L0_SLOTS = 256;
    parameter int SEED = 1;
    parameter int PARK_CYCLES = 60000;

    localparam int LISTS_PER_PAGE = (L0_SLOTS + 127) / 128;
    localparam int PAGES = ((512 - L0_SLOTS) / LISTS_PER_PAGE < 64) ? (512 - L0_SLOTS) / LISTS_PER_PAGE : 64;
    localparam int HORIZON = L0_SLOTS * (PAGES + 1);
    localparam int FLOWS = 16;

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic [47:0] ts_now = 48'h0000_7fff_0000;
    logic        park_valid = 1'b0;
    logic [63:0] park_data = '0;
    logic [19:0] park_tick = '0;
    logic        exp_credit_return = 1'b0;

    wire [19:0] tick_now;
    wire        freeze;
    wire [19:0] drain_pos;
    wire        cascade_busy;
    wire [19:0] page_base;
    wire        hold_pulse;
    wire        exp_valid;
    wire [63:0] exp_data;
    wire        res_return_free;

    twm_calendar #(.L0_SLOTS(L0_SLOTS)) dut (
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
        .hold_pulse        (hold_pulse),
        .exp_valid         (exp_valid),
        .exp_data          (exp_data),
        .exp_credit_return (exp_credit_return),
        .res_return_free   (res_return_free)
    );

    always #1 clk = ~clk;

    // Scoreboard
    int          errors = 0;
    int          next_id = 1;
    int          outstanding = 0;
    int          reservations = 512;
    logic [19:0] id_tick [int];
    int          flow_fifo [FLOWS][$];
    logic [19:0] flow_last [FLOWS];
    bit          flow_used [FLOWS];
    bit          in_use [512];
    int          exp_fifo = 0;
    int          parked = 0;
    int          released = 0;
    int          holds = 0;
    int          pages = 0;
    int          cascaded = 0;
    int          busy_parks = 0;
    int          max_queue = 0;
    bit          parking = 1'b1;
    bit          short_waits = 1'b1;
    int          park_percent = 70;
    int          bypasses = 0;
    int          stalls = 0;
    int          spills = 0;
    int          due_pending = 0;
    int          tick_period = 4;
    int          tick_phase = 0;
    longint      cycle = 0;
    longint      last_release = 0;
    logic [19:0] last_base;

    // Directed parks, sent ahead of random ones, and what became of them
    int          directed_flow [$];
    int          directed_wait [$];
    int          directed_id [$];
    logic [19:0] left_tick [int];
    longint      left_cycle [int];

    function automatic int sdiff(logic [19:0] a, logic [19:0] b);
        logic [19:0] d;
        d = a - b;
        return $signed(d);
    endfunction

    task automatic fail(string what);
        errors++;
        if (errors < 20) $display("ERROR cycle %0d: %s", cycle, what);
    endtask

    // Meter stand-in and checks
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst) begin
            int          flow;
            int          wait_ticks;
            logic [19:0] tick;

            // Time moves one tick every few cycles, with rare jumps
            tick_phase = tick_phase + 1;
            if (tick_phase >= tick_period) begin
                tick_phase = 0;
                if ($urandom_range(0, 999) == 0) ts_now <= ts_now + 48'd64 * $urandom_range(2, 40);
                else ts_now <= ts_now + 48'd64;
            end

            // Ownership of park entries
            if (dut.queue_pop) begin
                if (in_use[dut.alloc_ptr]) fail($sformatf("entry %0d allocated twice", dut.alloc_ptr));
                in_use[dut.alloc_ptr] = 1'b1;
            end
            if (exp_valid) begin
                int id;
                if (!in_use[dut.u_park.exp_ptr_q]) fail($sformatf("entry %0d freed while free", dut.u_park.exp_ptr_q));
                in_use[dut.u_park.exp_ptr_q] = 1'b0;
                id = exp_data[63:32];
                flow = exp_data[7:0];
                left_tick[id] = tick_now;
                left_cycle[id] = cycle;
                if (!id_tick.exists(id)) begin
                    fail($sformatf("unknown or repeated id %0d", id));
                end else begin
                    if (sdiff(tick_now, id_tick[id]) < 0) fail($sformatf("id %0d out at tick %0d before %0d", id, tick_now, id_tick[id]));
                    if (dut.base_q + dut.current_slot != id_tick[id]) fail($sformatf("id %0d tick %0d drained from slot tick %0d", id, id_tick[id], dut.base_q + dut.current_slot));
                    if (flow_fifo[flow].size() == 0 || flow_fifo[flow][0] != id) fail($sformatf("flow %0d order broken at id %0d", flow, id));
                    else void'(flow_fifo[flow].pop_front());
                    id_tick.delete(id);
                end
                outstanding--;
                released++;
                last_release = cycle;
                exp_fifo++;
                if (exp_fifo > 4) fail("expired queue overflow");
            end
            if (res_return_free) reservations++;

            // Release side returns credits at random
            exp_credit_return <= 1'b0;
            if (exp_fifo > 0 && $urandom_range(0, 3) != 0) begin
                exp_fifo--;
                exp_credit_return <= 1'b1;
            end

            // The drain never passes a parked tick
            foreach (id_tick[k]) begin
                if (sdiff(id_tick[k], drain_pos) < 0) begin
                    fail($sformatf("drain_pos %0d passed id %0d at tick %0d", drain_pos, k, id_tick[k]));
                    break;
                end
            end

            // No pending insert targets a slot behind the drain position
            if (dut.page_state == 0) begin
                if (dut.s1_valid && dut.s1_level0 && dut.s1_offset[8:0] < dut.drain_slot) fail("step 1 insert behind the drain");
                if (dut.sa_valid && dut.sa_level0 && dut.sa_slot < dut.drain_slot) fail("step 1b insert behind the drain");
                if (dut.sb_valid && dut.sb_level0 && dut.sb_list < dut.drain_slot) fail("step 2 insert behind the drain");
                if (dut.s3_valid && dut.s3_level0 && dut.s3_list < dut.drain_slot) fail("step 3 insert behind the drain");
                for (int j = 0; j < 16; j++) begin
                    if (dut.queue_valid[j] && sdiff(dut.u_queue.tick_q[j], page_base + dut.drain_slot) < 0) fail("queued insert behind the drain");
                    if (dut.queue_valid[j] && sdiff(dut.u_queue.tick_q[j], dut.limit_q) <= 0) due_pending++;
                end
            end

            if (dut.queue_push && dut.queue_count == 5'd16) fail("insert queue overflow");
            if (dut.queue_count > max_queue) max_queue = dut.queue_count;
            if (hold_pulse) holds++;
            if (dut.cascade_issue) cascaded++;
            if (dut.sb_valid && !dut.insert_stall && dut.same_list) bypasses++;
            if (dut.insert_stall) stalls++;
            if (dut.arrival_to_hold && dut.hold0_valid) spills++;
            if (page_base != last_base) pages++;
            last_base = page_base;

            // Ingress stops a few cycles after cascade_busy
            if (!cascade_busy) busy_parks = 0;

            park_valid <= 1'b0;
            if (directed_wait.size() > 0 && !freeze) begin
                flow = directed_flow.pop_front();
                tick = tick_now + 20'd2 + 20'(directed_wait.pop_front());
                park_valid <= 1'b1;
                park_tick <= tick;
                park_data <= {next_id[31:0], 24'd0, flow[7:0]};
                id_tick[next_id] = tick;
                flow_fifo[flow].push_back(next_id);
                directed_id.push_back(next_id);
                next_id++;
                outstanding++;
                parked++;
                reservations--;
            end else if (parking && !freeze && reservations > 0 && busy_parks < 12 && $urandom_range(0, 99) < ((park_percent == 100 && cycle % 240 >= 24) ? 0 : park_percent)) begin
                flow = $urandom_range(0, FLOWS - 1);
                if (short_waits) wait_ticks = $urandom_range(0, 3);
                else case ($urandom_range(0, 199))
                    0: wait_ticks = HORIZON + $urandom_range(0, 3 * L0_SLOTS);
                    1, 2, 3: wait_ticks = $urandom_range(0, HORIZON - 1);
                    default: wait_ticks = $urandom_range(0, L0_SLOTS + 40);
                endcase
                tick = tick_now + 20'd2 + wait_ticks[19:0];
                if (flow_used[flow] && sdiff(flow_last[flow], tick) > 0) tick = flow_last[flow];
                flow_used[flow] = 1'b1;
                flow_last[flow] = tick;
                park_valid <= 1'b1;
                park_tick <= tick;
                park_data <= {next_id[31:0], 24'd0, flow[7:0]};
                id_tick[next_id] = tick;
                flow_fifo[flow].push_back(next_id);
                next_id++;
                outstanding++;
                parked++;
                reservations--;
                if (cascade_busy) busy_parks++;
            end
        end
    end

    initial begin
        int seed_value;
        seed_value = $urandom(SEED);
        $display("calendar test: L0_SLOTS %0d, %0d level-1 pages, horizon %0d ticks", L0_SLOTS, PAGES, HORIZON);
        repeat (12) @(posedge clk);
        rst <= 1'b0;
        last_base = page_base;

        // Park at random for a while, first with short waits
        tick_period = 1;
        repeat (PARK_CYCLES / 4) begin
            if (cycle > PARK_CYCLES / 6 && tick_period == 1) begin
                tick_period = 2;
                park_percent = 100;
                $display("  cycle %0d: bursts of back-to-back parking with short waits", cycle);
            end
            if (cycle > PARK_CYCLES / 3 && short_waits) begin
                short_waits = 1'b0;
                park_percent = 45;
                tick_period = 4;
                $display("  cycle %0d: short waits done, bypasses %0d, insert stalls %0d, released %0d", cycle, bypasses, stalls, released);
            end
            repeat (4) @(posedge clk);
            if (cycle % 10000 < 4) begin
                $display("  cycle %0d: parked %0d, released %0d, in calendar %0d, pages %0d, holds %0d, cascaded %0d",
                         cycle, parked, released, outstanding, pages, holds, cascaded);
            end
        end

        // Stop parking and let time run until the calendar is empty
        parking = 1'b0;
        tick_period = 1;
        $display("  cycle %0d: parking stopped, %0d entries left", cycle, outstanding);
        while (outstanding > 0 && cycle - last_release < 200000) @(posedge clk);
        repeat (200) @(posedge clk);

        // Two held entries on consecutive cycles, the second due so much earlier that its tick reaches the
        // current page before the first fits. The second must go in once it fits and leave at its tick, while
        // the freeze lasts until the first fits too.
        for (int pair = 0; pair < 3; pair++) begin
            int          first_wait;
            int          second_wait;
            int          first_id;
            int          second_id;
            logic [19:0] first_tick;
            logic [19:0] second_tick;
            longint      start;
            longint      freeze_end;
            logic [19:0] freeze_end_tick;
            case (pair)
                0: begin first_wait = 65535; second_wait = 27392; end
                1: begin first_wait = 2 * HORIZON + 2 * L0_SLOTS; second_wait = HORIZON + L0_SLOTS / 2; end
                default: begin first_wait = 2 * HORIZON; second_wait = HORIZON + 1; end
            endcase
            directed_flow.push_back(14);
            directed_wait.push_back(first_wait);
            directed_flow.push_back(15);
            directed_wait.push_back(second_wait);
            start = cycle;
            while (directed_id.size() < 2 && cycle - start < 4000) @(posedge clk);
            if (directed_id.size() < 2) begin
                fail("the held pair was never sent, the freeze did not end");
                break;
            end
            first_id = directed_id.pop_front();
            second_id = directed_id.pop_front();
            first_tick = id_tick[first_id];
            second_tick = id_tick[second_id];
            $display("  cycle %0d: held pair due in %0d and %0d ticks", cycle, first_wait, second_wait);
            start = cycle;
            freeze_end = -1;
            while ((!left_tick.exists(first_id) || !left_tick.exists(second_id)) && cycle - start < first_wait + 8 * L0_SLOTS + 2000) begin
                @(posedge clk);
                if (freeze_end < 0 && !freeze) begin
                    freeze_end = cycle;
                    freeze_end_tick = tick_now;
                end
            end
            if (!left_tick.exists(first_id) || !left_tick.exists(second_id)) begin
                fail($sformatf("held pair due at ticks %0d and %0d: first left %0d, second left %0d, tick %0d, page base %0d, hold %0d %0d",
                               first_tick, second_tick, left_tick.exists(first_id), left_tick.exists(second_id), tick_now,
                               page_base, dut.hold0_valid, dut.hold1_valid));
                break;
            end else begin
                if (sdiff(left_tick[second_id], second_tick) > 2 * L0_SLOTS + 64) begin
                    fail($sformatf("second held entry due at tick %0d left at tick %0d", second_tick, left_tick[second_id]));
                end
                if (left_cycle[second_id] >= left_cycle[first_id]) fail("second held entry left after the first");
                if (freeze_end < 0 || freeze_end <= left_cycle[second_id]) begin
                    fail($sformatf("freeze ended on cycle %0d, before the second held entry left on cycle %0d", freeze_end,
                                   left_cycle[second_id]));
                end
                if (sdiff(freeze_end_tick, first_tick - HORIZON[19:0]) <= 0) begin
                    fail($sformatf("freeze ended at tick %0d, where the first held tick %0d is beyond the horizon",
                                   freeze_end_tick, first_tick));
                end
            end
        end
        repeat (200) @(posedge clk);

        $display("  parked %0d, released %0d, pages %0d, holds %0d (%0d second entries), cascaded entries %0d, largest queue %0d",
                 parked, released, pages, holds, spills, cascaded, max_queue);
        $display("  same-list bypasses %0d, insert stalls %0d, due queue entries %0d", bypasses, stalls, due_pending);
        if (outstanding != 0) begin
            fail($sformatf("%0d entries never released", outstanding));
            $display("  state: page %0d drain %0d base %0d tick %0d drain_pos %0d queue %0d hold %0d none_pending %0d passed %0d l0 %0d l1 %0d",
                     dut.page_state, dut.drain_state, page_base, tick_now, drain_pos, dut.queue_count, dut.hold0_valid,
                     dut.none_pending, dut.page_passed, |dut.l0_bits, |dut.l1_bits);
            for (int j = 0; j < 24; j++) $write(" %0d", dut.u_bound.clipped_q[j]);
            $display(" hold tick %0d hold1 %0d s1 %0d %0d sa %0d sb %0d s3 %0d", dut.hold0_tick, dut.hold1_valid, dut.s1_valid, dut.s1_level0, dut.sa_valid, dut.sb_valid, dut.s3_valid);
            foreach (id_tick[k]) begin
                $display("  left: id %0d tick %0d", k, id_tick[k]);
                break;
            end
        end
        if (reservations != 512) fail($sformatf("%0d reservations returned of 512", reservations));
        if (holds == 0) fail("no horizon hold was exercised");
        if (cascaded == 0) fail("no cascade was exercised");
        if (bypasses == 0) fail("no same-list bypass was exercised");
        if (errors == 0) $display("PASS calendar L0_SLOTS=%0d", L0_SLOTS);
        else $display("FAIL calendar L0_SLOTS=%0d, %0d errors", L0_SLOTS, errors);
        $finish;
    end

endmodule
