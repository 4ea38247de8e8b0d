// Meter unit testbench
`timescale 1ns/1ps

module twm_meter_tb;

    localparam int MAX_EVENTS = 1 << 18;
    localparam longint REFILL_LIMIT = (64'd1 << 25) - 1;

    int seed = 1;

    // Clock and ports
    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic        m0_valid = 1'b0;
    logic [63:0] m0_data = 64'd0;
    logic [19:0] tick_now = 20'hff000;
    logic [19:0] drain_pos = 20'hff001;
    logic        freeze = 1'b0;
    logic        cfg_req = 1'b0;
    logic        cfg_write = 1'b0;
    logic [7:0]  cfg_flow = 8'd0;
    logic [63:0] cfg_wdata = 64'd0;

    wire         m0_take;
    wire         block_admit;
    wire         pass_valid;
    wire  [63:0] pass_data;
    wire         park_valid;
    wire  [63:0] park_data;
    wire  [19:0] park_tick;
    wire         res_return_pass;
    wire         pcredit_return_park;
    wire         pass_count_pulse;
    wire         park_count_pulse;
    wire         init_done;
    wire         cfg_ack;
    wire  [63:0] cfg_rdata;

    always #1 clk = ~clk;

    twm_meter #(
        .REFRESH_PERIOD_BITS (5),
        .REFRESH_WAIT_BITS   (3)
    ) dut (
        .clk                 (clk),
        .rst                 (rst),
        .scan_en             (1'b0),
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

    // Events in metering order
    bit          event_refresh [MAX_EVENTS];
    logic [63:0] event_data [MAX_EVENTS];
    logic [63:0] event_config [MAX_EVENTS];
    logic [19:0] event_tick [MAX_EVENTS];
    logic [19:0] event_drain [MAX_EVENTS];
    logic [19:0] event_tick_now [MAX_EVENTS];
    bit          event_seen_pass [MAX_EVENTS];
    bit          event_seen_park [MAX_EVENTS];
    bit          expect_park [MAX_EVENTS];
    logic [19:0] expect_tick [MAX_EVENTS];
    longint      event_cycle [MAX_EVENTS];
    int          event_count = 0;

    // Reference state per flow
    longint      model_tokens [256];
    logic [19:0] model_last [256];
    logic [16:0] model_offset [256];
    bit          model_valid [256];
    logic [63:0] model_config [256];
    longint      flow_entered [256];

    // Shadow pipeline, event index per stage or -1
    int          stage [1:11];
    bit          stage6_new = 0;
    bit          stage9_new = 0;
    longint      cycle = 0;
    int          errors = 0;

    // Coverage
    int          passes = 0;
    int          parks = 0;
    int          entries = 0;
    int          refreshes = 0;
    int          refresh_near = 0;
    int          refresh_kept = 0;
    int          floor_hits = 0;
    int          wait_caps = 0;
    int          config_writes = 0;
    int          config_reads = 0;
    int          frozen_cycles = 0;
    int          near_level = 0;
    int          near_steps = 0;
    int          near_far = 0;
    int          near_far_max = 0;
    int          near_saturated = 0;
    int          writes_checked = 0;
    int          same_flow_distance [1:11];

    // Stimulus queues
    logic [63:0] send_data [$];
    int          send_gap [$];
    bit          cfg_queue_write [$];
    logic [7:0]  cfg_queue_flow [$];
    logic [63:0] cfg_queue_data [$];
    logic [63:0] expect_read_data;
    bit          taken = 0;
    bit          acked = 0;
    int          idle_cycles = 0;
    int          freeze_left = 0;
    int          freeze_rate = 0;
    int          freeze_request = 0;
    int          tick_period = 4;
    int          drain_slowness = 2;
    int          jump_rate = 500;
    bit          refresh_focus = 0;
    int          steer = 0;
    int          snap_rate = 64;

    function automatic bit at_or_after(logic [19:0] later, logic [19:0] earlier);
        logic [19:0] difference;
        difference = later - earlier;
        return ~difference[19];
    endfunction

    function automatic bit strictly_after(logic [19:0] later, logic [19:0] earlier);
        return at_or_after(later, earlier) && (later != earlier);
    endfunction

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endfunction

    // Apply the metering rule to one event
    function automatic void meter(int id);
        int          flow;
        longint      rate;
        longint      inverse;
        longint      burst;
        longint      length;
        longint      refill;
        longint      avail;
        longint      floor_value;
        longint      tokens;
        longint      deficit;
        longint      wait_ticks;
        logic [19:0] t;
        logic [19:0] elapsed;
        logic [19:0] last_park;
        logic [19:0] tick;
        logic [19:0] written_park;
        logic [19:0] distance;
        bit          entry;
        bit          park;

        flow = int'(event_data[id][7:0]);
        length = longint'(event_data[id][23:8]);
        rate = longint'(event_config[id][23:0]);
        inverse = longint'(event_config[id][47:24]);
        burst = longint'(event_config[id][63:48]);
        t = event_tick[id];

        elapsed = t - model_last[flow];
        refill = (longint'(elapsed) * rate) >>> 4;
        if (refill > REFILL_LIMIT) refill = REFILL_LIMIT;
        avail = model_tokens[flow] + refill;
        if (avail > burst * 256) avail = burst * 256;
        floor_value = (rate * 4096 < (64'd1 << 25)) ? -(rate * 4096) : -(64'sd1 <<< 25);
        tokens = avail - 256 * length;
        if (tokens < floor_value) begin
            tokens = floor_value;
            floor_hits++;
        end

        last_park = model_last[flow] + {3'd0, model_offset[flow]};
        entry = model_valid[flow] && at_or_after(last_park, event_drain[id]);
        park = !event_refresh[id] && ((avail < 256 * length) || entry);
        if (entry && !event_refresh[id]) entries++;

        tick = t;
        if (park) begin
            deficit = (tokens < 0) ? -tokens : 0;
            wait_ticks = (deficit * inverse + (64'd1 << 24) - 1) >>> 24;
            if (wait_ticks > 65535) begin
                wait_ticks = 65535;
                wait_caps++;
            end
            tick = t + 20'(wait_ticks);
            if (entry && strictly_after(last_park, tick)) tick = last_park;
            if (strictly_after(event_tick_now[id] + 20'd2, tick)) tick = event_tick_now[id] + 20'd2;
        end

        expect_park[id] = park;
        expect_tick[id] = tick;

        model_tokens[flow] = tokens;
        model_last[flow] = t;
        if (park) begin
            written_park = tick;
            model_valid[flow] = 1'b1;
        end else if (event_refresh[id] && entry) begin
            written_park = last_park;
            model_valid[flow] = 1'b1;
            refresh_kept++;
        end else begin
            written_park = t;
            model_valid[flow] = 1'b0;
        end
        distance = written_park - t;
        model_offset[flow] = distance[19] ? 17'd0 : distance[16:0];

        if (event_refresh[id]) begin
            refreshes++;
        end else if (park) begin
            parks++;
        end else begin
            passes++;
        end
    endfunction

    // Check the pulses of one event at M6
    function automatic void check_decision(int id);
        if (event_refresh[id]) begin
            if (event_seen_pass[id] || event_seen_park[id]) fail($sformatf("refresh %0d gave a pulse", id));
        end else if (expect_park[id]) begin
            if (!event_seen_park[id] || event_seen_pass[id]) fail($sformatf("event %0d should park", id));
        end else begin
            if (!event_seen_pass[id] || event_seen_park[id]) fail($sformatf("event %0d should pass", id));
        end
    endfunction

    // Count a slot whose tokens come from a same-flow descriptor one to three stages ahead, by tick difference
    function automatic void count_near_source(int id);
        logic [19:0] difference;
        for (int k = 3; k <= 5; k++) begin
            if (stage[k] >= 0 && event_data[stage[k]][7:0] == event_data[id][7:0]) begin
                difference = event_tick[id] - event_tick[stage[k]];
                if ((longint'(difference) * longint'(event_config[id][23:0])) >>> 4 > REFILL_LIMIT) near_saturated++;
                if (difference == 0) begin
                    near_level++;
                end else if (difference <= 3) begin
                    near_steps++;
                end else begin
                    near_far++;
                    if (int'(difference) > near_far_max) near_far_max = int'(difference);
                end
                return;
            end
        end
    endfunction

    // Compare the bucket word written back at M8 with the reference state
    function automatic void check_write_back(int id);
        int          flow;
        logic [63:0] expected;
        flow = int'(event_data[id][7:0]);
        expected = {model_valid[flow], model_offset[flow], model_last[flow], 26'(model_tokens[flow])};
        if (dut.bucket_wword !== expected) begin
            fail($sformatf("event %0d of flow %0d wrote bucket %016h, expected %016h", id, flow, dut.bucket_wword, expected));
        end
        writes_checked++;
    endfunction

    // Monitor and reference model
    always @(posedge clk) begin
        int entering;
        cycle++;

        if (rst) begin
            for (int k = 1; k <= 11; k++) stage[k] = -1;
            stage6_new = 0;
            stage9_new = 0;
        end else begin

            // Sample outputs against the shadow pipeline
            if (stage6_new && stage[6] >= 0) begin
                event_seen_pass[stage[6]] = pass_valid;
                event_seen_park[stage[6]] = pcredit_return_park;
                if (pass_valid && pass_data !== event_data[stage[6]]) fail("pass_data differs");
            end else if (pass_valid || pcredit_return_park) begin
                fail("pulse at M6 without a descriptor");
            end
            if (res_return_pass !== pass_valid || pass_count_pulse !== pass_valid) fail("pass pulses disagree");
            if (park_count_pulse !== pcredit_return_park) fail("park pulses disagree");

            if (stage9_new && stage[9] >= 0) begin
                if (park_valid !== expect_park[stage[9]]) begin
                    fail($sformatf("event %0d park_valid %0b, expected %0b", stage[9], park_valid, expect_park[stage[9]]));
                end else if (park_valid) begin
                    if (park_tick !== expect_tick[stage[9]]) begin
                        fail($sformatf("event %0d park_tick %05h, expected %05h", stage[9], park_tick, expect_tick[stage[9]]));
                    end
                    if (park_data !== event_data[stage[9]]) fail("park_data differs");
                end
            end else if (park_valid) begin
                fail("park_valid without a descriptor");
            end

            if (cfg_ack) begin
                acked = 1;
                if (!cfg_write && cfg_rdata !== expect_read_data) begin
                    fail($sformatf("cfg read %016h, expected %016h", cfg_rdata, expect_read_data));
                end
            end

            if (m0_take && (freeze || !init_done)) fail("m0_take while frozen or initializing");
            if (freeze) frozen_cycles++;

            if (!freeze) begin

                // Record the ticks each stage uses
                // A slot takes the tick register as it leaves M2, however long it waited there.
                if (stage[2] >= 0) begin
                    event_tick[stage[2]] = tick_now;
                    count_near_source(stage[2]);
                end
                if (stage[5] >= 0) event_drain[stage[5]] = drain_pos;
                if (stage[8] >= 0) begin
                    event_tick_now[stage[8]] = tick_now;
                    meter(stage[8]);
                    check_decision(stage[8]);
                    check_write_back(stage[8]);
                end

                // Advance the shadow pipeline
                for (int k = 11; k >= 2; k--) stage[k] = stage[k-1];
                entering = -1;
                if (m0_take || dut.refresh_grant) begin
                    entering = event_count;
                    event_refresh[entering] = !m0_take;
                    event_data[entering] = m0_take ? m0_data : {56'd0, dut.refresh_flow};
                    event_config[entering] = model_config[int'(event_data[entering][7:0])];
                    event_cycle[entering] = cycle;
                    for (int k = 2; k <= 11; k++) begin
                        if (stage[k] >= 0 && event_data[stage[k]][7:0] == event_data[entering][7:0]) begin
                            same_flow_distance[k-1]++;
                            if (event_refresh[entering] || event_refresh[stage[k]]) refresh_near++;
                            break;
                        end
                    end
                    event_count++;
                end
                if (dut.config_grant) begin
                    if (cfg_write) begin
                        model_config[cfg_flow] = cfg_wdata;
                        config_writes++;
                    end else begin
                        expect_read_data = model_config[cfg_flow];
                        config_reads++;
                    end
                end
                if (m0_take) taken = 1;
                stage[1] = entering;
                stage6_new = (stage[6] >= 0);
                stage9_new = (stage[9] >= 0);
            end else begin
                stage6_new = 0;
                stage9_new = 0;
            end
        end
    end

    // Tick register and drain position
    // While refresh_focus is set and a refresh is in M4 to M8, the drain creeps every cycle and the tick sometimes jumps, so that the drain crosses a last parked tick beside the refresh.
    always @(negedge clk) begin
        logic [19:0] next_tick;
        logic [19:0] limit;
        bit          focus;
        logic [19:0] target;
        focus = 0;
        if (refresh_focus) begin
            for (int k = 4; k <= 8; k++) begin
                if (stage[k] >= 0 && event_refresh[stage[k]]) focus = 1;
            end
        end
        next_tick = tick_now;
        if ($urandom_range(tick_period - 1, 0) == 0) next_tick = tick_now + 20'd1;
        if ($urandom_range(jump_rate - 1, 0) == 0 || (focus && $urandom_range(3, 0) == 0)) begin
            next_tick = tick_now + 20'($urandom_range(6, 2));
        end
        limit = next_tick + 20'd1;
        tick_now <= next_tick;
        if (drain_pos != limit && (focus || $urandom_range(drain_slowness - 1, 0) == 0)) begin
            drain_pos <= drain_pos + 20'd1;
        end
        if ($urandom_range(snap_rate - 1, 0) == 0 || (focus && $urandom_range(7, 0) == 0)) drain_pos <= limit;

        // Steer the drain onto the last parked tick of a refresh in M5, then one past it
        if (refresh_focus && stage[5] >= 0 && event_refresh[stage[5]] && $urandom_range(1, 0) == 0) begin
            target = model_last[int'(event_data[stage[5]][7:0])] + {3'd0, model_offset[int'(event_data[stage[5]][7:0])]};
            if (at_or_after(target, drain_pos) && at_or_after(limit, target + 20'd1)) begin
                drain_pos <= target;
                steer = $urandom_range(3, 1);
            end
        end else if (steer > 0) begin
            steer--;
            if (steer == 0 && at_or_after(limit, drain_pos + 20'd1)) drain_pos <= drain_pos + 20'd1;
        end
    end

    // Ingress head
    always @(negedge clk) begin
        bit empty;
        empty = !m0_valid || taken;
        if (taken) begin
            taken = 0;
            idle_cycles = 0;
        end
        if (empty) begin
            if (send_data.size() > 0 && idle_cycles >= send_gap[0]) begin
                m0_valid <= 1'b1;
                m0_data <= send_data.pop_front();
                void'(send_gap.pop_front());
            end else begin
                m0_valid <= 1'b0;
                idle_cycles++;
            end
        end
    end

    // Freeze spans
    always @(negedge clk) begin
        if (freeze_left > 0) begin
            freeze_left--;
            freeze <= (freeze_left > 0);
        end else if (freeze_request > 0) begin
            freeze_left = freeze_request;
            freeze_request = 0;
            freeze <= 1'b1;
        end else if (freeze_rate > 0 && init_done && $urandom_range(freeze_rate - 1, 0) == 0) begin
            freeze_left = $urandom_range(24, 1);
            freeze <= 1'b1;
        end else begin
            freeze <= 1'b0;
        end
    end

    // Configuration port
    always @(negedge clk) begin
        if (acked) begin
            acked = 0;
            cfg_req <= 1'b0;
            void'(cfg_queue_write.pop_front());
            void'(cfg_queue_flow.pop_front());
            void'(cfg_queue_data.pop_front());
        end else if (!cfg_req && cfg_queue_write.size() > 0) begin
            cfg_req <= 1'b1;
            cfg_write <= cfg_queue_write[0];
            cfg_flow <= cfg_queue_flow[0];
            cfg_wdata <= cfg_queue_data[0];
        end
    end

    // Build a configuration word from bytes per tick
    function automatic logic [63:0] make_config(longint rate, longint burst, bit skew);
        longint inverse;
        inverse = (rate == 0) ? 0 : ((64'd1 << 28) + rate / 2) / rate;
        if (inverse > 24'hffffff) inverse = 24'hffffff;
        if (skew) inverse = inverse + $urandom_range(255, 0);
        if (inverse > 24'hffffff) inverse = 24'hffffff;
        return {16'(burst), 24'(inverse), 24'(rate)};
    endfunction

    function automatic logic [63:0] random_config();
        longint rate;
        case ($urandom_range(7, 0))
            0: rate = longint'($urandom_range(4095, 1));
            1: rate = longint'($urandom_range(65535, 4096));
            2: rate = longint'($urandom_range(1 << 20, 65536));
            3: rate = 0;
            default: rate = longint'($urandom_range(24'hffffff, 1 << 20));
        endcase
        return make_config(rate, longint'($urandom_range(65535, 0)), $urandom_range(3, 0) == 0);
    endfunction

    function automatic logic [15:0] random_length();
        case ($urandom_range(9, 0))
            0: return 16'd9000;
            1: return 16'($urandom_range(65535, 0));
            2: return 16'd1500;
            3: return 16'd0;
            default: return 16'($urandom_range(1500, 40));
        endcase
    endfunction

    task automatic send(logic [7:0] flow, logic [15:0] length, int gap);
        send_data.push_back({$urandom(), 8'($urandom()), length, flow});
        send_gap.push_back(gap);
    endtask

    task automatic configure(logic [7:0] flow, logic [63:0] word);
        cfg_queue_write.push_back(1'b1);
        cfg_queue_flow.push_back(flow);
        cfg_queue_data.push_back(word);
    endtask

    task automatic read_config(logic [7:0] flow);
        cfg_queue_write.push_back(1'b0);
        cfg_queue_flow.push_back(flow);
        cfg_queue_data.push_back(64'd0);
    endtask

    task automatic wait_idle(int extra);
        while (send_data.size() > 0 || m0_valid || cfg_req || cfg_queue_write.size() > 0) @(posedge clk);
        repeat (extra) @(posedge clk);
    endtask

    task automatic report(string phase);
        $display("[%0d] %s: events %0d, passed %0d, parked %0d, refreshes %0d, errors %0d",
                 cycle, phase, event_count, passes, parks, refreshes, errors);
    endtask

    // Compare every bucket word with the reference state
    task automatic check_buckets();
        logic [63:0] word;
        logic [63:0] expected;
        int mismatches;
        mismatches = 0;
        for (int flow = 0; flow < 256; flow++) begin
            word = flow[7] ? dut.u_bucket_ram1.u_macro.mem[flow[6:0]] : dut.u_bucket_ram0.u_macro.mem[flow[6:0]];
            expected = {model_valid[flow], model_offset[flow], model_last[flow], 26'(model_tokens[flow])};
            if (word !== expected) begin
                mismatches++;
                fail($sformatf("flow %0d bucket %016h, expected %016h", flow, word, expected));
            end
        end
        $display("[%0d] bucket words checked, %0d mismatches", cycle, mismatches);
    endtask

    // Test sequence
    initial begin
        logic [63:0] word;
        int flow_count;
        int freeze_spans[12] = '{4, 5, 9, 17, 40, 130, 700, 3000, 8300, 9000, 8400, 9000};

        if ($value$plusargs("seed=%d", seed)) begin
            $display("seed %0d", seed);
        end
        void'($urandom(seed));
        for (int flow = 0; flow < 256; flow++) model_config[flow] = 64'd0;

        // Reset and initialization sweep
        repeat (6) @(posedge clk);
        rst <= 1'b0;
        wait (init_done);
        @(posedge clk);
        for (int flow = 0; flow < 256; flow++) begin
            word = flow[7] ? dut.u_bucket_ram1.u_macro.mem[flow[6:0]] : dut.u_bucket_ram0.u_macro.mem[flow[6:0]];
            if (word[25:0] !== 26'd0 || word[63:46] !== 18'd0) fail($sformatf("flow %0d not cleared", flow));
            model_tokens[flow] = 0;
            model_last[flow] = word[45:26];
            model_offset[flow] = 17'd0;
            model_valid[flow] = 1'b0;
        end
        if (dut.u_cfg_ram.u_macro.mem[77] !== 64'd0) fail("configuration not cleared");
        $display("[%0d] initialization sweep done", cycle);

        // Configure flows
        for (int flow = 0; flow < 32; flow++) configure(8'(flow), random_config());
        configure(8'd40, make_config(1500 * 4096, 3000, 0));
        configure(8'd41, make_config(600 * 4096, 9000, 0));
        read_config(8'd40);
        read_config(8'd7);
        wait_idle(4);
        report("configuration");

        // Back-to-back descriptors of one flow at every spacing
        for (int spacing = 1; spacing <= 10; spacing++) begin
            for (int n = 0; n < 24; n++) send(8'd40, 16'd1500, spacing - 1);
            for (int n = 0; n < 24; n++) send(8'd41, (n % 3 == 0) ? 16'd9000 : 16'd64, spacing - 1);
            wait_idle(30);
        end
        report("one flow, spacing 1 to 10");

        // Round robin over 1 to 10 flows
        for (int flows = 1; flows <= 10; flows++) begin
            for (int n = 0; n < 60; n++) send(8'(n % flows), random_length(), 0);
            wait_idle(8);
        end
        report("round robin over 1 to 10 flows");

        // Round robin at 256 bytes per tick with a 512-byte burst, so that tick edges fall between same-flow descriptors
        for (int flow = 48; flow < 58; flow++) configure(8'(flow), make_config(256 * 4096, 512, 0));
        wait_idle(4);
        tick_period = 16;
        for (int flows = 1; flows <= 10; flows++) begin
            for (int n = 0; n < 24 * flows; n++) send(8'(48 + n % flows), 16'd128, 0);
            wait_idle(8);
        end
        tick_period = 4;
        report("round robin across tick edges");

        // Random traffic with freezes and configuration changes
        freeze_rate = 150;
        for (int block = 0; block < 40; block++) begin
            flow_count = $urandom_range(32, 1);
            for (int n = 0; n < 150; n++) begin
                send(8'($urandom_range(flow_count - 1, 0)), random_length(), ($urandom_range(3, 0) == 0) ? $urandom_range(3, 1) : 0);
            end
            configure(8'($urandom_range(flow_count - 1, 0)), random_config());
            read_config(8'($urandom_range(flow_count - 1, 0)));
            tick_period = $urandom_range(12, 1);
            drain_slowness = $urandom_range(24, 1);
            while (send_data.size() > 100) @(posedge clk);
            configure(8'($urandom_range(flow_count - 1, 0)), random_config());
            while (send_data.size() > 0) @(posedge clk);
        end
        wait_idle(20);
        freeze_rate = 0;
        report("random traffic, freezes, configuration writes");

        // Same-flow descriptors one to three stages apart across freezes of up to 9,000 cycles, with the tick
        // moving every cycle. Flow 62 runs at its debt floor, where the refill of a near source saturates after
        // 8,192 ticks.
        configure(8'd60, make_config(100, 65535, 0));
        configure(8'd61, make_config(4096, 3000, 0));
        configure(8'd62, make_config(16 * 4096, 20000, 0));
        configure(8'd63, make_config(24'hffffff, 65535, 0));
        wait_idle(4);
        tick_period = 1;
        jump_rate = 1 << 30;
        foreach (freeze_spans[i]) begin
            int flows;
            int flow;
            flows = i % 3 + 1;
            for (int n = 0; n < 12; n++) begin
                flow = 60 + (i + n % flows) % 4;
                case (flow)
                    60: send(8'd60, 16'($urandom_range(300, 40)), 0);
                    61: send(8'd61, 16'($urandom_range(1500, 200)), 0);
                    62: send(8'd62, 16'd9000, 0);
                    default: send(8'd63, 16'($urandom_range(65535, 0)), 0);
                endcase
            end
            wait (send_data.size() <= 12 - $urandom_range(7, 3));
            @(posedge clk);
            freeze_request = freeze_spans[i];
            wait_idle(20);
            wait (!freeze);
        end
        tick_period = 4;
        jump_rate = 500;
        report("same flow across long freezes");

        // Traffic on the flow that the refresh sweep visits next, with tick jumps and then a lagging drain
        for (int flow = 0; flow < 256; flow++) begin
            configure(8'(flow), make_config(longint'($urandom_range(24'hffffff, 1 << 21)), longint'($urandom_range(20000, 1500)), 0));
        end
        wait_idle(4);
        refresh_focus = 1;
        for (int part = 0; part < 2; part++) begin
            jump_rate = (part == 0) ? 16 : 64;
            snap_rate = (part == 0) ? 4 : 512;
            drain_slowness = (part == 0) ? 8 : 3;
            tick_period = (part == 0) ? 4 : 1;
            for (int n = 0; n < 8000; n++) begin
                if (send_data.size() == 0) begin
                    send(dut.refresh_flow + 8'($urandom_range(1, 0)), random_length(), $urandom_range(1, 0));
                end
                @(posedge clk);
            end
            wait_idle(20);
        end
        jump_rate = 500;
        snap_rate = 64;
        refresh_focus = 0;
        report("traffic beside refresh slots");

        // Idle long enough for refresh slots alone
        tick_period = 2;
        repeat (2000) @(posedge clk);
        wait (!freeze);
        repeat (20) @(posedge clk);
        report("idle refresh");

        check_buckets();
        $display("coverage: entries %0d, refreshes beside a same-flow descriptor %0d, refreshes keeping an entry %0d",
                 entries, refresh_near, refresh_kept);
        $display("coverage: debt floor %0d, wait cap %0d, configuration writes %0d, reads %0d, frozen cycles %0d",
                 floor_hits, wait_caps, config_writes, config_reads, frozen_cycles);
        $display("coverage: near sources at the same tick %0d, 1 to 3 ticks back %0d, further back %0d (up to %0d ticks), with the refill saturated %0d",
                 near_level, near_steps, near_far, near_far_max, near_saturated);
        $display("coverage: bucket write-backs checked %0d", writes_checked);
        for (int k = 1; k <= 10; k++) $display("coverage: same flow at distance %0d: %0d", k, same_flow_distance[k]);
        if (passes == 0 || parks == 0 || refreshes == 0 || entries == 0 || refresh_near == 0 || near_steps == 0 ||
            near_far == 0 || near_far_max < 8192 || near_saturated == 0) begin
            fail("a required case was not reached");
        end
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed (%0d errors)", errors);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #4000000;
        $display("ERROR: timeout");
        $display("0 passed, 1 failed (timeout)");
        $finish;
    end

endmodule
