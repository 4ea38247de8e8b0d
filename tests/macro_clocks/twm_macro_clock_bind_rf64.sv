// Macro clock checks in the two-half memory wrappers

// Take each half's access from the wrapper's ports, not from its enable wires, so that a
// wrong qualification by address bit 6 shows as a mismatch
bind twm_sram_1r1w_128x64 twm_macro_clock_check #(.PIN("rclk_lower")) u_rclk_lower_check (
    .clk          (clk),
    .enable       (ren & ~raddr[6]),
    .macro_clk    (u_macro_lower.rclk),
    .window_start (twm_tb.workload_on)
);

bind twm_sram_1r1w_128x64 twm_macro_clock_check #(.PIN("wclk_lower")) u_wclk_lower_check (
    .clk          (clk),
    .enable       (wen & ~waddr[6]),
    .macro_clk    (u_macro_lower.wclk),
    .window_start (twm_tb.workload_on)
);

bind twm_sram_1r1w_128x64 twm_macro_clock_check #(.PIN("rclk_upper")) u_rclk_upper_check (
    .clk          (clk),
    .enable       (ren & raddr[6]),
    .macro_clk    (u_macro_upper.rclk),
    .window_start (twm_tb.workload_on)
);

bind twm_sram_1r1w_128x64 twm_macro_clock_check #(.PIN("wclk_upper")) u_wclk_upper_check (
    .clk          (clk),
    .enable       (wen & waddr[6]),
    .macro_clk    (u_macro_upper.wclk),
    .window_start (twm_tb.workload_on)
);

bind twm_sram_1p_256x64 twm_macro_clock_check #(.PIN("clk")) u_clk_check (
    .clk          (clk),
    .enable       (ce),
    .macro_clk    (u_macro.clk),
    .window_start (twm_tb.workload_on)
);
