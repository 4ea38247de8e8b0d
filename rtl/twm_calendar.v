// Timer-wheel calendar
module twm_calendar #(
    parameter L0_SLOTS = 256
) (
    input  wire        clk,
    input  wire        rst,

    // Time
    input  wire [47:0] ts_now,
    output wire [19:0] tick_now,

    // Parked descriptors from the meter
    input  wire        park_valid,
    input  wire [63:0] park_data,
    input  wire [19:0] park_tick,

    // Meter and ingress control
    output wire        freeze,
    output reg  [19:0] drain_pos,
    output reg         cascade_busy,
    output wire [19:0] page_base,
    output reg         hold_pulse,
    output reg         queue_issue,

    // Drained descriptors
    output wire        exp_valid,
    output wire [63:0] exp_data,
    input  wire        exp_credit_return,
    output wire        res_return_free
);

    // Wheel sizes
    localparam LISTS_PER_PAGE = (L0_SLOTS + 127) / 128;
    localparam PAGES_FIT = (512 - L0_SLOTS) / LISTS_PER_PAGE;
    localparam PAGES = (PAGES_FIT < 64) ? PAGES_FIT : 64;
    localparam L1_LISTS = PAGES * LISTS_PER_PAGE;
    localparam HORIZON = L0_SLOTS * (PAGES + 1);
    localparam DIVISOR = L0_SLOTS / 64;
    localparam RECIP = (4096 + DIVISOR - 1) / DIVISOR;
    localparam [19:0] SLOTS_TICKS = L0_SLOTS[19:0];
    localparam [19:0] HORIZON_TICKS = HORIZON[19:0];

    // Queue level above which inserts keep the tail port from the drain
    localparam QUEUE_HIGH = 8;

    // A page change starts only with room in the queue for every descriptor still in the meter
    localparam STOP_ROOM = 2;

    // Cycles after a cascade for the pending-insert bound to catch up
    localparam SETTLE_CYCLES = 6;

    localparam [1:0] P_RUN = 2'd0;
    localparam [1:0] P_STOP = 2'd1;
    localparam [1:0] P_CASCADE = 2'd2;
    localparam [1:0] P_SETTLE = 2'd3;

    localparam [1:0] C_CHECK = 2'd0;
    localparam [1:0] C_READ = 2'd1;
    localparam [1:0] C_WALK = 2'd2;

    localparam [1:0] D_SEARCH = 2'd0;
    localparam [1:0] D_HEAD = 2'd1;
    localparam [1:0] D_WALK = 2'd2;

    integer i;

    // Tick register and the lagged search limit
    reg [19:0] tick_q;
    reg [19:0] limit_q;

    always @(posedge clk) begin
        tick_q <= ts_now[25:6];
        limit_q <= tick_q;
    end

    assign tick_now = tick_q;

    // Page state
    reg [19:0] base_q;
    reg [5:0]  ring_page_q;
    reg [5:0]  ring_prev_q;
    reg [5:0]  cascade_page_q;
    reg [1:0]  page_state;
    reg [1:0]  cascade_step;
    reg [1:0]  cascade_list;
    reg [3:0]  settle_count;

    assign page_base = base_q;

    // Bitmaps
    reg [L0_SLOTS-1:0] l0_bits;
    reg [L1_LISTS-1:0] l1_bits;
    wire [511:0]       all_bits = {{(512 - L0_SLOTS - L1_LISTS){1'b0}}, l1_bits, l0_bits};

    // Drain state
    reg [1:0]          drain_state;
    reg [9:0]          drain_slot;
    reg [8:0]          current_slot;
    reg [L0_SLOTS-1:0] above_current;
    reg                clear_current;
    reg [2:0]          credits;

    // List walk control
    reg         walk_load;
    reg         walk_drain;
    reg [1:0]   walk_select;
    wire        walk_issue;
    wire [8:0]  walk_ptr;
    wire [6:0]  walk_tick;
    wire        walk_last;

    // Horizon hold
    reg         hold0_valid;
    reg [63:0]  hold0_data;
    reg [19:0]  hold0_tick;
    reg         hold1_valid;
    reg [63:0]  hold1_data;
    reg [19:0]  hold1_tick;

    // Insert steps
    reg         s1_valid;
    reg         s1_park;
    reg [8:0]   s1_ptr;
    reg [63:0]  s1_data;
    reg [14:0]  s1_offset;
    reg         s1_level0;

    reg         sa_valid;
    reg [8:0]   sa_ptr;
    reg         sa_level0;
    reg [8:0]   sa_slot;
    reg [6:0]   sa_page;
    reg [2:0]   sa_rest;

    reg         sb_valid;
    reg [8:0]   sb_ptr;
    reg         sb_level0;
    reg [8:0]   sb_list;
    reg [6:0]   sb_tick;

    reg         s3_valid;
    reg [8:0]   s3_ptr;
    reg         s3_level0;
    reg [8:0]   s3_list;
    reg [6:0]   s3_tick;
    reg         s3_empty;
    reg         s3_same;
    reg [8:0]   s3_bypass_ptr;

    // Memories and queue
    wire [63:0]  head_rdata;
    wire [63:0]  tail_rdata;
    wire [63:0]  queue_data;
    wire [19:0]  queue_tick;
    wire [4:0]   queue_count;
    wire [15:0]  queue_valid;
    wire [319:0] queue_ticks;

    wire         alloc_ready;
    wire [8:0]   alloc_ptr;

    wire [L0_SLOTS-1:0] window_mask;
    wire [9:0]          window_end;
    wire                none_pending;
    wire                page_passed;

    // Arrivals and the horizon hold
    wire [19:0] arrival_offset = park_tick - base_q;
    wire        arrival_fits = arrival_offset < HORIZON_TICKS;
    wire [19:0] hold0_offset = hold0_tick - base_q;
    wire        hold0_fits = hold0_offset < HORIZON_TICKS;
    wire [19:0] hold1_offset = hold1_tick - base_q;
    wire        hold1_fits = hold1_offset < HORIZON_TICKS;
    // A fitting arrival may pass a held entry only while that one does not fit, so it is of another flow
    wire        arrival_to_queue = park_valid && arrival_fits && !(hold0_valid && hold0_fits)
                                   && !(hold1_valid && hold1_fits);
    wire        arrival_to_hold = park_valid && !arrival_to_queue;
    wire        hold_room = !park_valid && queue_count != 5'd16;
    // The second entry may pass the first on the same terms
    wire        hold0_to_queue = hold0_valid && hold0_fits && hold_room;
    wire        hold1_to_queue = hold1_valid && hold1_fits && !(hold0_valid && hold0_fits) && hold_room;
    wire        queue_push = arrival_to_queue || hold0_to_queue || hold1_to_queue;

    assign freeze = hold0_valid;

    always @(posedge clk) begin
        if (rst) begin
            hold0_valid <= 1'b0;
            hold1_valid <= 1'b0;
            hold_pulse <= 1'b0;
        end else begin
            hold_pulse <= arrival_to_hold;
            if (hold0_to_queue) begin
                hold0_valid <= hold1_valid;
                hold1_valid <= 1'b0;
            end else if (hold1_to_queue) begin
                hold1_valid <= 1'b0;
            end else if (arrival_to_hold && !hold0_valid) begin
                hold0_valid <= 1'b1;
            end else if (arrival_to_hold) begin
                hold1_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (hold0_to_queue) begin
            hold0_data <= hold1_data;
            hold0_tick <= hold1_tick;
        end else if (arrival_to_hold && !hold0_valid) begin
            hold0_data <= park_data;
            hold0_tick <= park_tick;
        end else if (arrival_to_hold) begin
            hold1_data <= park_data;
            hold1_tick <= park_tick;
        end
    end

    // Step 2 loses the tail port to a drain start unless the queue is backing up
    wire drain_grant = drain_state == D_HEAD && !(sb_valid && queue_count >= QUEUE_HIGH);
    wire insert_stall = sb_valid && drain_grant;
    wire cascade_read = page_state == P_CASCADE && cascade_step == C_READ && !sb_valid;
    wire cascade_issue = walk_issue && !walk_drain;
    wire queue_pop = page_state == P_RUN && queue_count != 5'd0 && !insert_stall && alloc_ready;

    // Return an insert-queue credit to ingress per issue
    always @(posedge clk) begin
        if (rst) begin
            queue_issue <= 1'b0;
        end else begin
            queue_issue <= queue_pop;
        end
    end
    wire steps_empty = !s1_valid && !sa_valid && !sb_valid && !s3_valid;

    twm_cal_queue u_queue (
        .clk         (clk),
        .rst         (rst),
        .push        (queue_push),
        .push_data   (hold0_to_queue ? hold0_data : hold1_to_queue ? hold1_data : park_data),
        .push_tick   (hold0_to_queue ? hold0_tick : hold1_to_queue ? hold1_tick : park_tick),
        .pop         (queue_pop),
        .head_data   (queue_data),
        .head_tick   (queue_tick),
        .count       (queue_count),
        .entry_valid (queue_valid),
        .entry_tick  (queue_ticks)
    );

    // Step 1, select a cascade entry or the queue head
    wire [19:0] queue_offset = queue_tick - base_q;

    always @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
        end else if (!insert_stall) begin
            s1_valid <= queue_pop || cascade_issue;
        end
    end

    always @(posedge clk) begin
        if (!insert_stall) begin
            if (cascade_issue) begin
                s1_park <= 1'b0;
                s1_ptr <= walk_ptr;
                s1_offset <= {6'd0, cascade_list, walk_tick};
                s1_level0 <= 1'b1;
            end else begin
                s1_park <= 1'b1;
                s1_ptr <= alloc_ptr;
                s1_data <= queue_data;
                s1_offset <= queue_offset[14:0];
                s1_level0 <= queue_offset < SLOTS_TICKS;
            end
        end
    end

    // Step 1b, page and remainder of the offset
    wire [8:0]  offset_high = s1_offset[14:6];
    wire [18:0] page_product = offset_high * RECIP[12:0];
    wire [6:0]  page_index = page_product[18:12];
    wire [2:0]  page_low = page_index[2:0] * DIVISOR[2:0];
    wire [2:0]  page_rest = offset_high[2:0] - page_low;

    always @(posedge clk) begin
        if (rst) begin
            sa_valid <= 1'b0;
        end else if (!insert_stall) begin
            sa_valid <= s1_valid;
        end
    end

    always @(posedge clk) begin
        if (!insert_stall) begin
            sa_ptr <= s1_ptr;
            sa_level0 <= s1_level0;
            sa_slot <= s1_offset[8:0];
            sa_page <= page_index;
            sa_rest <= page_rest;
        end
    end

    // Step 1c, list number in the level-1 ring
    wire [6:0]  ring_sum = {1'b0, ring_prev_q} + sa_page;
    wire [6:0]  ring_page = (ring_sum >= PAGES[6:0]) ? ring_sum - PAGES[6:0] : ring_sum;
    wire [1:0]  ring_sub = sa_rest[2:1];
    wire [8:0]  level1_list = L0_SLOTS[8:0] + ring_sub * PAGES[8:0] + {2'd0, ring_page};

    always @(posedge clk) begin
        if (rst) begin
            sb_valid <= 1'b0;
        end else if (!insert_stall) begin
            sb_valid <= sa_valid;
        end
    end

    always @(posedge clk) begin
        if (!insert_stall) begin
            sb_ptr <= sa_ptr;
            sb_level0 <= sa_level0;
            if (sa_level0) begin
                sb_list <= sa_slot;
                sb_tick <= sa_slot[6:0];
            end else begin
                sb_list <= level1_list[8:0];
                sb_tick <= {sa_rest[0], sa_slot[5:0]};
            end
        end
    end

    // Step 2, read the tail and test the list
    wire same_list = s3_valid && s3_list == sb_list;

    always @(posedge clk) begin
        if (rst) begin
            s3_valid <= 1'b0;
        end else begin
            s3_valid <= sb_valid && !insert_stall;
        end
    end

    always @(posedge clk) begin
        s3_ptr <= sb_ptr;
        s3_level0 <= sb_level0;
        s3_list <= sb_list;
        s3_tick <= sb_tick;
        s3_empty <= !all_bits[sb_list] && !same_list;
        s3_same <= same_list;
        s3_bypass_ptr <= s3_ptr;
    end

    // Step 3, link the entry
    wire [8:0]  tail_field = tail_rdata[16*s3_list[1:0] + 7 +: 9];
    wire [8:0]  old_tail = s3_same ? s3_bypass_ptr : tail_field;
    wire [63:0] s3_field_mask = {{16{s3_list[1:0] == 2'd3}}, {16{s3_list[1:0] == 2'd2}},
                                 {16{s3_list[1:0] == 2'd1}}, {16{s3_list[1:0] == 2'd0}}};

    // Head and tail reads for the drain, the cascade and step 2
    wire [8:0] cascade_l1_index = cascade_list * PAGES[8:0] + {3'd0, cascade_page_q};
    wire [8:0] cascade_address = L0_SLOTS[8:0] + cascade_l1_index;
    wire       head_ren = drain_grant || cascade_read;
    wire [6:0] head_raddr = drain_grant ? current_slot[8:2] : cascade_address[8:2];
    wire       tail_ren = head_ren || sb_valid;
    wire [6:0] tail_raddr = head_ren ? head_raddr : sb_list[8:2];

    twm_sram_1r1w_128x64 u_head_ram (
        .clk   (clk),
        .ren   (head_ren),
        .raddr (head_raddr),
        .rdata (head_rdata),
        .wen   (s3_valid && s3_empty),
        .waddr (s3_list[8:2]),
        .wmask (s3_field_mask),
        .wdata ({4{s3_ptr, s3_tick}})
    );

    twm_sram_1r1w_128x64 u_tail_ram (
        .clk   (clk),
        .ren   (tail_ren),
        .raddr (tail_raddr),
        .rdata (tail_rdata),
        .wen   (s3_valid),
        .waddr (s3_list[8:2]),
        .wmask (s3_field_mask),
        .wdata ({4{s3_ptr, 7'd0}})
    );

    // Bitmap updates
    always @(posedge clk) begin
        if (rst) begin
            l0_bits <= {L0_SLOTS{1'b0}};
            l1_bits <= {L1_LISTS{1'b0}};
        end else begin
            for (i = 0; i < L0_SLOTS; i = i + 1) begin
                if (s3_valid && s3_level0 && s3_list == i[8:0]) begin
                    l0_bits[i] <= 1'b1;
                end else if (clear_current && current_slot == i[8:0]) begin
                    l0_bits[i] <= 1'b0;
                end
            end
            for (i = 0; i < L1_LISTS; i = i + 1) begin
                if (s3_valid && !s3_level0 && s3_list == L0_SLOTS[8:0] + i[8:0]) begin
                    l1_bits[i] <= 1'b1;
                end else if (cascade_read && cascade_l1_index == i[8:0]) begin
                    l1_bits[i] <= 1'b0;
                end
            end
        end
    end

    // Pending-insert bound, four cycles behind its sources
    twm_cal_bound #(
        .L0_SLOTS (L0_SLOTS)
    ) u_bound (
        .clk          (clk),
        .rst          (rst),
        .tick_valid   ({park_valid, hold1_valid, hold0_valid, queue_valid}),
        .ticks        ({park_tick, hold1_tick, hold0_tick, queue_ticks}),
        .slot_valid   ({s3_valid && s3_level0, sb_valid && sb_level0,
                        sa_valid && sa_level0, s1_valid && s1_level0}),
        .slots        ({s3_list, sb_list, sa_slot, s1_offset[8:0]}),
        .base         (base_q),
        .limit        (limit_q),
        .mask         (window_mask),
        .window_end   (window_end),
        .none_pending (none_pending),
        .page_passed  (page_passed)
    );

    // Due-slot search over the masked bitmap
    wire [L0_SLOTS-1:0] search_bits = l0_bits & window_mask &
                                      (clear_current ? above_current : {L0_SLOTS{1'b1}});
    wire                search_found;
    wire [8:0]          search_index;

    twm_cal_search #(
        .WIDTH (L0_SLOTS)
    ) u_search (
        .bits  (search_bits),
        .found (search_found),
        .index (search_index)
    );

    // Drain control
    wire drain_run = page_state == P_RUN;

    always @(posedge clk) begin
        if (rst) begin
            drain_state <= D_SEARCH;
            drain_slot <= 10'd0;
            current_slot <= 9'd0;
            clear_current <= 1'b0;
        end else begin
            case (drain_state)
                D_SEARCH: begin
                    clear_current <= 1'b0;
                    if (page_state == P_STOP && steps_empty) begin
                        drain_slot <= 10'd0;
                    end else if (drain_run && search_found) begin
                        drain_slot <= {1'b0, search_index};
                        current_slot <= search_index;
                        drain_state <= D_HEAD;
                    end else if (drain_run) begin
                        drain_slot <= window_end;
                    end
                end
                D_HEAD: begin
                    if (drain_grant) begin
                        drain_state <= D_WALK;
                    end
                end
                default: begin
                    if (walk_issue && walk_drain && walk_last) begin
                        drain_state <= D_SEARCH;
                        clear_current <= 1'b1;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < L0_SLOTS; i = i + 1) begin
            above_current[i] <= i[8:0] > current_slot;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            drain_pos <= 20'd0;
        end else begin
            drain_pos <= base_q + {10'd0, drain_slot};
        end
    end

    // Expired-queue credits
    always @(posedge clk) begin
        if (rst) begin
            credits <= 3'd4;
        end else begin
            credits <= credits - {2'd0, walk_issue && walk_drain} + {2'd0, exp_credit_return};
        end
    end

    // Walk start after a head and tail read
    always @(posedge clk) begin
        if (rst) begin
            walk_load <= 1'b0;
            walk_drain <= 1'b0;
            walk_select <= 2'd0;
        end else begin
            walk_load <= head_ren;
            if (drain_grant) begin
                walk_drain <= 1'b1;
                walk_select <= current_slot[1:0];
            end else if (cascade_read) begin
                walk_drain <= 1'b0;
                walk_select <= cascade_address[1:0];
            end
        end
    end

    wire [15:0] walk_head = head_rdata[16*walk_select +: 16];
    wire [8:0]  walk_tail = tail_rdata[16*walk_select + 7 +: 9];
    wire        walk_allow = walk_drain ? credits != 3'd0 : !insert_stall;

    // Page change and cascade
    wire page_done = drain_state == D_SEARCH && !clear_current && l0_bits == {L0_SLOTS{1'b0}} &&
                     none_pending && page_passed && queue_count <= STOP_ROOM;
    wire last_list = cascade_list == LISTS_PER_PAGE[1:0] - 2'd1;

    always @(posedge clk) begin
        if (rst) begin
            base_q <= limit_q;
            ring_page_q <= 6'd0;
            ring_prev_q <= PAGES[5:0] - 6'd1;
            cascade_page_q <= 6'd0;
            page_state <= P_RUN;
            cascade_step <= C_CHECK;
            cascade_list <= 2'd0;
            settle_count <= 4'd0;
            cascade_busy <= 1'b0;
        end else begin
            case (page_state)
                P_RUN: begin
                    if (page_done) begin
                        page_state <= P_STOP;
                        cascade_busy <= 1'b1;
                    end
                end
                P_STOP: begin
                    if (steps_empty) begin
                        base_q <= base_q + L0_SLOTS[19:0];
                        cascade_page_q <= ring_page_q;
                        ring_prev_q <= ring_page_q;
                        ring_page_q <= (ring_page_q == PAGES[5:0] - 6'd1) ? 6'd0 : ring_page_q + 6'd1;
                        cascade_list <= 2'd0;
                        cascade_step <= C_CHECK;
                        page_state <= P_CASCADE;
                    end
                end
                P_CASCADE: begin
                    case (cascade_step)
                        C_CHECK: begin
                            if (all_bits[cascade_address]) begin
                                cascade_step <= C_READ;
                            end else if (last_list) begin
                                page_state <= P_SETTLE;
                                settle_count <= 4'd0;
                            end else begin
                                cascade_list <= cascade_list + 2'd1;
                            end
                        end
                        C_READ: begin
                            if (cascade_read) begin
                                cascade_step <= C_WALK;
                            end
                        end
                        default: begin
                            if (cascade_issue && walk_last) begin
                                cascade_step <= C_CHECK;
                                if (last_list) begin
                                    page_state <= P_SETTLE;
                                    settle_count <= 4'd0;
                                end else begin
                                    cascade_list <= cascade_list + 2'd1;
                                end
                            end
                        end
                    endcase
                end
                default: begin
                    if (!steps_empty) begin
                        settle_count <= 4'd0;
                    end else if (settle_count == SETTLE_CYCLES) begin
                        page_state <= P_RUN;
                        cascade_busy <= 1'b0;
                    end else begin
                        settle_count <= settle_count + 4'd1;
                    end
                end
            endcase
        end
    end

    twm_park u_park (
        .clk             (clk),
        .rst             (rst),
        .alloc_take      (queue_pop),
        .alloc_ready     (alloc_ready),
        .alloc_ptr       (alloc_ptr),
        .desc_wen        (s1_valid && s1_park && !insert_stall),
        .desc_wptr       (s1_ptr),
        .desc_wdata      (s1_data),
        .link_wen        (s3_valid && !s3_empty),
        .link_ptr        (old_tail),
        .link_field      ({s3_ptr, s3_tick}),
        .walk_load       (walk_load),
        .walk_drain      (walk_drain),
        .walk_allow      (walk_allow),
        .walk_head       (walk_head),
        .walk_tail       (walk_tail),
        .walk_issue      (walk_issue),
        .walk_ptr        (walk_ptr),
        .walk_tick       (walk_tick),
        .walk_last       (walk_last),
        .exp_valid       (exp_valid),
        .exp_data        (exp_data),
        .res_return_free (res_return_free)
    );

endmodule
