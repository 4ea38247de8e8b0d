// Gniezno-TWM meter
module twm_meter #(
    parameter REFRESH_PERIOD_BITS = 16,
    parameter REFRESH_WAIT_BITS = 10
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    // Ingress head
    input  wire        m0_valid,
    input  wire [63:0] m0_data,
    output wire        m0_take,
    output reg         block_admit,

    // Calendar
    input  wire [19:0] tick_now,
    input  wire [19:0] drain_pos,
    input  wire        freeze,

    // Passed and parked descriptors
    output reg         pass_valid,
    output wire [63:0] pass_data,
    output reg         park_valid,
    output wire [63:0] park_data,
    output wire [19:0] park_tick,

    // Returns and counters
    output reg         res_return_pass,
    output reg         pcredit_return_park,
    output reg         pass_count_pulse,
    output reg         park_count_pulse,
    output reg         init_done,

    // Configuration access
    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [7:0]  cfg_flow,
    input  wire [63:0] cfg_wdata,
    output reg         cfg_ack,
    output wire [63:0] cfg_rdata
);

    // Tick order within half the 20-bit range
    function at_or_after;
        input [19:0] later;
        input [19:0] earlier;
        begin
            at_or_after = $signed(later - earlier) >= 0;
        end
    endfunction

    // Signed compare of token values
    function less_than;
        input [27:0] left;
        input [27:0] right;
        begin
            less_than = $signed(left) < $signed(right);
        end
    endfunction

    // Control state
    reg  [7:0]  init_count;
    reg  [REFRESH_PERIOD_BITS-1:0] refresh_timer;
    reg  [REFRESH_WAIT_BITS-1:0]   refresh_wait;
    reg         refresh_pending;
    reg  [7:0]  refresh_flow;
    reg         config_busy;
    reg         m1_config;

    reg         m1_valid;
    reg         m2_valid;
    reg         m3_valid;
    reg         m4_valid;
    reg         m5_valid;
    reg         m6_valid;
    reg         m7_valid;
    reg         m8_valid;
    reg         m9_valid;
    reg         m10_valid;

    // Stage M1
    reg  [63:0] m1_data;
    reg         m1_refresh;

    // Stage M2
    reg  [63:0] m2_data;
    reg         m2_refresh;
    reg  [7:1]  m2_source;

    // Stage M3
    reg  [63:0] m3_data;
    reg         m3_refresh;
    reg  [6:1]  m3_source;
    reg  [25:0] m3_tokens;
    reg  [19:0] m3_elapsed;
    reg  [19:0] m3_tick;
    reg         m3_park_valid;
    reg  [19:0] m3_park_base;
    reg  [16:0] m3_park_offset;
    reg  [23:0] m3_rate;
    reg  [23:0] m3_inverse;
    reg  [15:0] m3_burst;

    // Stage M4
    reg  [63:0] m4_data;
    reg         m4_refresh;
    reg  [6:1]  m4_source;
    reg  [27:0] m4_tokens;
    reg  [27:0] m4_tokens_saturated;
    reg  [27:0] m4_floor_length;
    reg  [27:0] m4_length_one;
    reg  [27:0] m4_burst_scaled;
    reg  [27:0] m4_length_scaled;
    reg  [27:0] m4_floor;
    reg         m4_park_valid;
    reg  [19:0] m4_park_tick;
    reg  [19:0] m4_tick;
    reg  [23:0] m4_inverse;

    // Stage M5
    reg  [63:0] m5_data;
    reg         m5_refresh;
    reg  [6:1]  m5_source;
    reg  [27:0] m5_own_tokens;
    reg  [27:0] m5_add_term;
    reg  [27:0] m5_negated_add_term;
    reg  [27:0] m5_burst_limit;
    reg  [27:0] m5_floor_limit;
    reg  [27:0] m5_length_limit;
    reg  [27:0] m5_floor;
    reg  [27:0] m5_floor_negated;
    reg  [27:0] m5_clamp_tokens;
    reg  [27:0] m5_clamp_negated;
    reg         m5_clamp_parks;
    reg         m5_park_valid;
    reg  [19:0] m5_park_tick;
    reg  [19:0] m5_tick;
    reg  [23:0] m5_inverse;

    // Stages M6 to M8
    reg  [63:0] m6_data;
    reg         m6_refresh;
    reg  [3:1]  m6_source;
    reg  [25:0] m6_tokens;
    reg  [25:0] m6_tokens_negated;
    reg         m6_park;
    reg         m6_entry;
    reg  [19:0] m6_park_tick;
    reg  [19:0] m6_tick;
    reg  [23:0] m6_inverse;

    reg  [63:0] m7_data;
    reg         m7_refresh;
    reg  [3:1]  m7_source;
    reg  [25:0] m7_tokens;
    reg         m7_park;
    reg         m7_entry;
    reg  [19:0] m7_park_tick;
    reg  [19:0] m7_tick;

    reg  [63:0] m8_data;
    reg         m8_refresh;
    reg  [3:1]  m8_source;
    reg  [25:0] m8_tokens;
    reg         m8_park;
    reg         m8_entry;
    reg  [19:0] m8_park_tick;
    reg  [19:0] m8_tick;
    reg  [15:0] m8_wait_ticks;
    reg  [19:0] m8_wait_tick;

    // Stages M9 to M11
    reg  [63:0] m9_data;
    reg  [25:0] m9_tokens;
    reg  [19:0] m9_tick;
    reg         m9_park_valid;
    reg  [19:0] m9_park_tick;

    reg         m10_park_valid;
    reg  [19:0] m10_park_tick;

    reg         m11_park_valid;
    reg  [19:0] m11_park_tick;

    // Slot arbitration
    wire advance = ~freeze & ~rst;
    wire slot_open = advance & init_done;
    wire refresh_overdue = &refresh_wait;
    wire config_grant = slot_open & cfg_req & ~config_busy;
    wire refresh_grant = slot_open & ~config_grant & refresh_pending & (~m0_valid | refresh_overdue);
    wire m1_enter = m0_take | refresh_grant;
    wire init_write = ~init_done & advance;

    assign m0_take = slot_open & ~config_grant & ~refresh_grant & m0_valid;

    // Stage clocks
    wire clock_m1;
    wire clock_m2;
    wire clock_m3;
    wire clock_m4;
    wire clock_m5;
    wire clock_m6;
    wire clock_m7;
    wire clock_m8;
    wire clock_m9;
    wire clock_m10;
    wire clock_m11;

    twm_clock_gate u_gate_m1  (.clk(clk), .enable(advance & m1_enter),  .test_enable(scan_en), .gated_clk(clock_m1));
    twm_clock_gate u_gate_m2  (.clk(clk), .enable(advance & m1_valid),  .test_enable(scan_en), .gated_clk(clock_m2));
    twm_clock_gate u_gate_m3  (.clk(clk), .enable(advance & m2_valid),  .test_enable(scan_en), .gated_clk(clock_m3));
    twm_clock_gate u_gate_m4  (.clk(clk), .enable(advance & m3_valid),  .test_enable(scan_en), .gated_clk(clock_m4));
    twm_clock_gate u_gate_m5  (.clk(clk), .enable(advance & m4_valid),  .test_enable(scan_en), .gated_clk(clock_m5));
    twm_clock_gate u_gate_m6  (.clk(clk), .enable(advance & m5_valid),  .test_enable(scan_en), .gated_clk(clock_m6));
    twm_clock_gate u_gate_m7  (.clk(clk), .enable(advance & m6_valid),  .test_enable(scan_en), .gated_clk(clock_m7));
    twm_clock_gate u_gate_m8  (.clk(clk), .enable(advance & m7_valid),  .test_enable(scan_en), .gated_clk(clock_m8));
    twm_clock_gate u_gate_m9  (.clk(clk), .enable(advance & m8_valid),  .test_enable(scan_en), .gated_clk(clock_m9));
    twm_clock_gate u_gate_m10 (.clk(clk), .enable(advance & m9_valid),  .test_enable(scan_en), .gated_clk(clock_m10));
    twm_clock_gate u_gate_m11 (.clk(clk), .enable(advance & m10_valid), .test_enable(scan_en), .gated_clk(clock_m11));

    // Memories
    wire        config_read = advance & m1_valid;
    wire        config_access = advance & m1_config;
    wire [63:0] config_rdata;

    wire        bucket_read = advance & m1_valid;
    wire        bucket_write = advance & m8_valid;
    wire [63:0] bucket_rdata0;
    wire [63:0] bucket_rdata1;
    wire [63:0] bucket_wdata;
    wire [6:0]  bucket_waddr = init_write ? init_count[6:0] : m8_data[6:0];
    wire        bucket_wbank = init_write ? init_count[7] : m8_data[7];
    wire [63:0] bucket_init_word = {18'd0, tick_now, 26'd0};
    wire [63:0] bucket_wword = init_write ? bucket_init_word : bucket_wdata;

    twm_sram_1p_256x64 u_cfg_ram (
        .clk   (clk),
        .ce    (init_write | config_read | config_access),
        .we    (init_write | (m1_config & cfg_write)),
        .addr  (init_write ? init_count : (m1_config ? cfg_flow : m1_data[7:0])),
        .wdata (init_write ? 64'd0 : cfg_wdata),
        .rdata (config_rdata)
    );

    twm_sram_1r1w_128x64 u_bucket_ram0 (
        .clk   (clk),
        .ren   (bucket_read & ~m1_data[7]),
        .raddr (m1_data[6:0]),
        .rdata (bucket_rdata0),
        .wen   ((init_write | bucket_write) & ~bucket_wbank),
        .waddr (bucket_waddr),
        .wmask ({64{1'b1}}),
        .wdata (bucket_wword)
    );

    twm_sram_1r1w_128x64 u_bucket_ram1 (
        .clk   (clk),
        .ren   (bucket_read & m1_data[7]),
        .raddr (m1_data[6:0]),
        .rdata (bucket_rdata1),
        .wen   ((init_write | bucket_write) & bucket_wbank),
        .waddr (bucket_waddr),
        .wmask ({64{1'b1}}),
        .wdata (bucket_wword)
    );

    assign cfg_rdata = config_rdata;

    // Initialization sweep
    always @(posedge clk) begin
        if (rst) begin
            init_count <= 8'd0;
            init_done <= 1'b0;
        end else if (init_write) begin
            init_count <= init_count + 8'd1;
            if (&init_count) begin
                init_done <= 1'b1;
            end
        end
    end

    // Meter tick
    // Every slot takes the tick register as it enters M3, after a hold too. A near source can then be any number
    // of ticks behind, so its refill goes through the multiplier like that of a far source.
    wire [19:0] meter_tick = tick_now;

    // Refresh sweep
    always @(posedge clk) begin
        if (rst) begin
            refresh_timer <= {REFRESH_PERIOD_BITS{1'b0}};
            refresh_wait <= {REFRESH_WAIT_BITS{1'b0}};
            refresh_pending <= 1'b0;
            refresh_flow <= 8'd0;
        end else if (slot_open) begin
            refresh_timer <= refresh_timer + {{(REFRESH_PERIOD_BITS-1){1'b0}}, 1'b1};
            if (refresh_grant) begin
                refresh_pending <= 1'b0;
                refresh_wait <= {REFRESH_WAIT_BITS{1'b0}};
                refresh_flow <= refresh_flow + 8'd1;
            end else if (&refresh_timer) begin
                refresh_pending <= 1'b1;
            end else if (refresh_pending & ~refresh_overdue) begin
                refresh_wait <= refresh_wait + {{(REFRESH_WAIT_BITS-1){1'b0}}, 1'b1};
            end
        end
    end

    // Configuration access
    always @(posedge clk) begin
        if (rst) begin
            config_busy <= 1'b0;
            m1_config <= 1'b0;
            cfg_ack <= 1'b0;
        end else begin
            config_busy <= (config_busy & ~cfg_ack) | config_grant;
            if (advance) begin
                m1_config <= config_grant;
            end
            cfg_ack <= config_access;
        end
    end

    // Ingress block
    always @(posedge clk) begin
        if (rst) begin
            block_admit <= 1'b1;
        end else begin
            block_admit <= ~init_done
                         | (cfg_req & ~config_busy & ~config_grant)
                         | (refresh_pending & refresh_overdue & ~refresh_grant);
        end
    end

    // Stage valid bits
    always @(posedge clk) begin
        if (rst) begin
            m1_valid <= 1'b0;
            m2_valid <= 1'b0;
            m3_valid <= 1'b0;
            m4_valid <= 1'b0;
            m5_valid <= 1'b0;
            m6_valid <= 1'b0;
            m7_valid <= 1'b0;
            m8_valid <= 1'b0;
            m9_valid <= 1'b0;
            m10_valid <= 1'b0;
        end else if (advance) begin
            m1_valid <= m1_enter;
            m2_valid <= m1_valid;
            m3_valid <= m2_valid;
            m4_valid <= m3_valid;
            m5_valid <= m4_valid;
            m6_valid <= m5_valid;
            m7_valid <= m6_valid;
            m8_valid <= m7_valid;
            m9_valid <= m8_valid;
            m10_valid <= m9_valid;
        end
    end

    // M1: load a descriptor or a refresh slot
    always @(posedge clock_m1) begin
        m1_data <= refresh_grant ? {56'd0, refresh_flow} : m0_data;
        m1_refresh <= refresh_grant;
    end

    // M1: find the newest same-flow descriptor up to seven stages ahead
    wire [7:1] flow_match;
    wire [7:1] source_next;

    assign flow_match[1] = m2_valid & (m2_data[7:0] == m1_data[7:0]);
    assign flow_match[2] = m3_valid & (m3_data[7:0] == m1_data[7:0]);
    assign flow_match[3] = m4_valid & (m4_data[7:0] == m1_data[7:0]);
    assign flow_match[4] = m5_valid & (m5_data[7:0] == m1_data[7:0]);
    assign flow_match[5] = m6_valid & (m6_data[7:0] == m1_data[7:0]);
    assign flow_match[6] = m7_valid & (m7_data[7:0] == m1_data[7:0]);
    assign flow_match[7] = m8_valid & (m8_data[7:0] == m1_data[7:0]);

    assign source_next[1] = flow_match[1];
    assign source_next[2] = flow_match[2] & ~flow_match[1];
    assign source_next[3] = flow_match[3] & ~(|flow_match[2:1]);
    assign source_next[4] = flow_match[4] & ~(|flow_match[3:1]);
    assign source_next[5] = flow_match[5] & ~(|flow_match[4:1]);
    assign source_next[6] = flow_match[6] & ~(|flow_match[5:1]);
    assign source_next[7] = flow_match[7] & ~(|flow_match[6:1]);

    always @(posedge clock_m2) begin
        m2_data <= m1_data;
        m2_refresh <= m1_refresh;
        m2_source <= source_next;
    end

    // M2: forward state written back four to seven stages ahead
    wire [63:0] bucket_word = m2_data[7] ? bucket_rdata1 : bucket_rdata0;
    wire        from_memory = ~(|m2_source);

    wire [25:0] forward_tokens = ({26{m2_source[4]}} & m6_tokens)
                               | ({26{m2_source[5]}} & m7_tokens)
                               | ({26{m2_source[6]}} & m8_tokens)
                               | ({26{m2_source[7]}} & m9_tokens)
                               | ({26{from_memory}} & bucket_word[25:0]);

    wire [19:0] forward_tick = ({20{m2_source[1]}} & m3_tick)
                             | ({20{m2_source[2]}} & m4_tick)
                             | ({20{m2_source[3]}} & m5_tick)
                             | ({20{m2_source[4]}} & m6_tick)
                             | ({20{m2_source[5]}} & m7_tick)
                             | ({20{m2_source[6]}} & m8_tick)
                             | ({20{m2_source[7]}} & m9_tick)
                             | ({20{from_memory}} & bucket_word[45:26]);

    always @(posedge clock_m3) begin
        m3_data <= m2_data;
        m3_refresh <= m2_refresh;
        m3_source <= m2_source[6:1];
        m3_tokens <= forward_tokens;
        m3_elapsed <= meter_tick - forward_tick;
        m3_tick <= meter_tick;
        m3_park_valid <= m2_source[7] ? m9_park_valid : bucket_word[63];
        m3_park_base <= m2_source[7] ? m9_park_tick : bucket_word[45:26];
        m3_park_offset <= m2_source[7] ? 17'd0 : bucket_word[62:46];
        m3_rate <= config_rdata[23:0];
        m3_inverse <= config_rdata[47:24];
        m3_burst <= config_rdata[63:48];
    end

    // M3: prepare limits and the floor
    wire [25:0] floor_magnitude = (|m3_rate[23:13]) ? 26'h200_0000 : {1'b0, m3_rate[12:0], 12'd0};
    wire [27:0] tokens_extended = {{2{m3_tokens[25]}}, m3_tokens};

    always @(posedge clock_m4) begin
        m4_data <= m3_data;
        m4_refresh <= m3_refresh;
        m4_source <= m3_source;
        m4_tokens <= tokens_extended;
        m4_tokens_saturated <= tokens_extended + 28'h1ff_ffff;
        m4_burst_scaled <= {4'd0, m3_burst, 8'd0};
        m4_length_scaled <= {4'd0, m3_data[23:8], 8'd0};
        m4_floor <= 28'd0 - {2'd0, floor_magnitude};
        m4_floor_length <= {4'd0, m3_data[23:8], 8'd0} - {2'd0, floor_magnitude};
        m4_length_one <= {4'd0, m3_data[23:8], 8'd1};
        m4_park_valid <= m3_park_valid;
        m4_park_tick <= m3_park_base + {3'd0, m3_park_offset};
        m4_tick <= m3_tick;
        m4_inverse <= m3_inverse;
    end

    // M3, M4: refill from the forwarded or stored state
    wire [27:0] own_tokens;
    wire [24:0] refill;

    twm_meter_refill u_refill (
        .clock_m4         (clock_m4),
        .elapsed          (m3_elapsed),
        .rate             (m3_rate),
        .tokens           (m4_tokens),
        .tokens_saturated (m4_tokens_saturated),
        .refill           (refill),
        .refilled_tokens  (own_tokens)
    );

    // M4: fold the refill of a near source into the token loop limits
    wire        near_source = |m4_source[3:1];
    wire [27:0] refill_term = near_source ? {3'd0, refill} : 28'd0;
    wire [27:0] add_term = refill_term - m4_length_scaled;
    wire [27:0] clamp_base = m4_burst_scaled - m4_length_scaled;
    wire [27:0] clamp_tokens = less_than(clamp_base, m4_floor) ? m4_floor : clamp_base;

    always @(posedge clock_m5) begin
        m5_data <= m4_data;
        m5_refresh <= m4_refresh;
        m5_source <= m4_source;
        m5_own_tokens <= own_tokens;
        m5_add_term <= add_term;
        m5_negated_add_term <= m4_length_one - refill_term;
        m5_burst_limit <= m4_burst_scaled - refill_term;
        m5_floor_limit <= m4_floor_length - refill_term;
        m5_length_limit <= m4_length_scaled - refill_term;
        m5_floor <= m4_floor;
        m5_floor_negated <= 28'd0 - m4_floor;
        m5_clamp_tokens <= clamp_tokens;
        m5_clamp_negated <= 28'd0 - clamp_tokens;
        m5_clamp_parks <= less_than(m4_burst_scaled, m4_length_scaled);
        m5_park_valid <= m4_park_valid;
        m5_park_tick <= m4_park_tick;
        m5_tick <= m4_tick;
        m5_inverse <= m4_inverse;
    end

    // M5: token loop
    // The near sources carry their refill in the limits, so the loop is one mux, one add and one compare deep.
    wire        own_source = ~(|m5_source[3:1]);
    wire [27:0] loop_tokens = ({28{m5_source[1]}} & {{2{m6_tokens[25]}}, m6_tokens})
                            | ({28{m5_source[2]}} & {{2{m7_tokens[25]}}, m7_tokens})
                            | ({28{m5_source[3]}} & {{2{m8_tokens[25]}}, m8_tokens})
                            | ({28{own_source}} & m5_own_tokens);
    wire [27:0] charged_tokens = loop_tokens + m5_add_term;
    wire [27:0] charged_negated = ~loop_tokens + m5_negated_add_term;
    wire        below_burst = less_than(loop_tokens, m5_burst_limit);
    wire        below_floor = less_than(loop_tokens, m5_floor_limit);
    wire        below_length = less_than(loop_tokens, m5_length_limit);

    wire [27:0] tokens_next = ~below_burst ? m5_clamp_tokens
                            : below_floor ? m5_floor
                            : charged_tokens;
    wire [27:0] tokens_negated_next = ~below_burst ? m5_clamp_negated
                                    : below_floor ? m5_floor_negated
                                    : charged_negated;
    wire        short_of_length = below_burst ? below_length : m5_clamp_parks;

    // M5: entry test against the drain position
    // A park in M6 to M8 has no final tick yet. Its tick is at least tick_now + 2 when it is computed, and the drain position never passes tick_now + 1, so the park counts as an entry without a compare.
    wire        drain_before_m9 = at_or_after(m9_park_tick, drain_pos);
    wire        drain_before_m10 = at_or_after(m10_park_tick, drain_pos);
    wire        drain_before_m11 = at_or_after(m11_park_tick, drain_pos);
    wire        drain_before_own = at_or_after(m5_park_tick, drain_pos);

    wire        refresh_ahead_m6 = at_or_after(m6_tick, drain_pos)
                                 | (~(|m6_source) & at_or_after(m6_park_tick, drain_pos))
                                 | m6_source[1]
                                 | m6_source[2]
                                 | (m6_source[3] & drain_before_m9);
    wire        refresh_ahead_m7 = at_or_after(m7_tick, drain_pos)
                                 | (~(|m7_source) & at_or_after(m7_park_tick, drain_pos))
                                 | m7_source[1]
                                 | (m7_source[2] & drain_before_m9)
                                 | (m7_source[3] & drain_before_m10);
    wire        refresh_ahead_m8 = at_or_after(m8_tick, drain_pos)
                                 | (~(|m8_source) & at_or_after(m8_park_tick, drain_pos))
                                 | (m8_source[1] & drain_before_m9)
                                 | (m8_source[2] & drain_before_m10)
                                 | (m8_source[3] & drain_before_m11);

    wire        entry_m6 = (m6_park | m6_entry) & (~m6_refresh | refresh_ahead_m6);
    wire        entry_m7 = (m7_park | m7_entry) & (~m7_refresh | refresh_ahead_m7);
    wire        entry_m8 = (m8_park | m8_entry) & (~m8_refresh | refresh_ahead_m8);
    wire        carried_source = ~(|m5_source);

    wire        entry = (m5_source[1] & entry_m6)
                      | (m5_source[2] & entry_m7)
                      | (m5_source[3] & entry_m8)
                      | (m5_source[4] & m9_park_valid & drain_before_m9)
                      | (m5_source[5] & m10_park_valid & drain_before_m10)
                      | (m5_source[6] & m11_park_valid & drain_before_m11)
                      | (carried_source & m5_park_valid & drain_before_own);

    wire        park = ~m5_refresh & (short_of_length | entry);

    wire [19:0] selected_park_tick = ({20{m5_source[4]}} & m9_park_tick)
                                   | ({20{m5_source[5]}} & m10_park_tick)
                                   | ({20{m5_source[6]}} & m11_park_tick)
                                   | ({20{~(|m5_source[6:4])}} & m5_park_tick);

    always @(posedge clock_m6) begin
        m6_data <= m5_data;
        m6_refresh <= m5_refresh;
        m6_source <= m5_source[3:1];
        m6_tokens <= tokens_next[25:0];
        m6_tokens_negated <= tokens_negated_next[25:0];
        m6_park <= park;
        m6_entry <= entry;
        m6_park_tick <= selected_park_tick;
        m6_tick <= m5_tick;
        m6_inverse <= m5_inverse;
    end

    // Pulses for a metered descriptor
    always @(posedge clk) begin
        if (rst) begin
            pass_valid <= 1'b0;
            res_return_pass <= 1'b0;
            pass_count_pulse <= 1'b0;
            pcredit_return_park <= 1'b0;
            park_count_pulse <= 1'b0;
            park_valid <= 1'b0;
        end else begin
            pass_valid <= advance & m5_valid & ~m5_refresh & ~park;
            res_return_pass <= advance & m5_valid & ~m5_refresh & ~park;
            pass_count_pulse <= advance & m5_valid & ~m5_refresh & ~park;
            pcredit_return_park <= advance & m5_valid & park;
            park_count_pulse <= advance & m5_valid & park;
            park_valid <= advance & m8_valid & m8_park;
        end
    end

    assign pass_data = m6_data;

    // M6, M7: wait for the deficit
    wire [24:0] deficit = ~m6_tokens[25] ? 25'd0
                        : m6_tokens_negated[25] ? 25'h1ff_ffff
                        : m6_tokens_negated[24:0];
    wire [15:0] wait_ticks;
    wire [19:0] wait_tick;

    twm_meter_wait u_wait (
        .clock_m7     (clock_m7),
        .deficit      (deficit),
        .inverse_rate (m6_inverse),
        .tick         (m7_tick),
        .wait_ticks   (wait_ticks),
        .wait_tick    (wait_tick)
    );

    always @(posedge clock_m7) begin
        m7_data <= m6_data;
        m7_refresh <= m6_refresh;
        m7_source <= m6_source;
        m7_tokens <= m6_tokens;
        m7_park <= m6_park;
        m7_entry <= m6_entry;
        m7_park_tick <= m6_park_tick;
        m7_tick <= m6_tick;
    end

    always @(posedge clock_m8) begin
        m8_data <= m7_data;
        m8_refresh <= m7_refresh;
        m8_source <= m7_source;
        m8_tokens <= m7_tokens;
        m8_park <= m7_park;
        m8_entry <= m7_entry;
        m8_park_tick <= m7_park_tick;
        m8_tick <= m7_tick;
        m8_wait_ticks <= wait_ticks;
        m8_wait_tick <= wait_tick;
    end

    // M8: final tick
    wire [19:0] floor_tick = tick_now + 20'd2;
    wire [19:0] last_park_tick = ({20{m8_source[1]}} & m9_park_tick)
                               | ({20{m8_source[2]}} & m10_park_tick)
                               | ({20{m8_source[3]}} & m11_park_tick)
                               | ({20{~(|m8_source)}} & m8_park_tick);

    wire        wait_over_park = at_or_after(m8_wait_tick, last_park_tick);
    wire        wait_over_floor = at_or_after(m8_wait_tick, floor_tick);
    wire        park_over_floor = at_or_after(last_park_tick, floor_tick);
    wire        park_over_tick = at_or_after(last_park_tick, m8_tick);

    wire        use_wait = (~m8_entry | wait_over_park) & wait_over_floor;
    wire        use_park = m8_entry & ~wait_over_park & park_over_floor;

    wire [19:0] park_distance = last_park_tick - m8_tick;
    wire [19:0] floor_distance = floor_tick - m8_tick;

    wire [19:0] final_tick = use_wait ? m8_wait_tick
                           : use_park ? last_park_tick
                           : floor_tick;
    wire [16:0] final_offset = use_wait ? {1'b0, m8_wait_ticks}
                             : use_park ? park_distance[16:0]
                             : floor_distance[16:0];

    // M8: write-back
    // A refresh keeps a valid entry and stores offset 0 when the last parked tick is behind t_last.
    wire        keep_entry = m8_refresh & m8_entry;
    wire        park_valid_next = m8_park | keep_entry;
    wire [16:0] offset_next = m8_park ? final_offset
                            : (keep_entry & park_over_tick) ? park_distance[16:0]
                            : 17'd0;
    wire [19:0] park_tick_next = m8_park ? final_tick
                               : (keep_entry & park_over_tick) ? last_park_tick
                               : m8_tick;

    assign bucket_wdata = {park_valid_next, offset_next, m8_tick, m8_tokens};

    always @(posedge clock_m9) begin
        m9_data <= m8_data;
        m9_tokens <= m8_tokens;
        m9_tick <= m8_tick;
        m9_park_valid <= park_valid_next;
        m9_park_tick <= park_tick_next;
    end

    assign park_data = m9_data;
    assign park_tick = m9_park_tick;

    // M9 to M11: hold the write-back for forwarding
    always @(posedge clock_m10) begin
        m10_park_valid <= m9_park_valid;
        m10_park_tick <= m9_park_tick;
    end

    always @(posedge clock_m11) begin
        m11_park_valid <= m10_park_valid;
        m11_park_tick <= m10_park_tick;
    end

endmodule
