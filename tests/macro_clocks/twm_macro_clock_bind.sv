// Macro clock checks in the memory wrappers

// Open the window from the bench's workload flag, which rises as the bench reports the workload's start
bind twm_sram_1r1w_128x64 twm_macro_clock_check #(.PIN("rclk")) u_rclk_check (
    .clk          (clk),
    .enable       (ren),
    .macro_clk    (u_macro.rclk),
    .window_start (twm_tb.workload_on)
);

bind twm_sram_1r1w_128x64 twm_macro_clock_check #(.PIN("wclk")) u_wclk_check (
    .clk          (clk),
    .enable       (wen),
    .macro_clk    (u_macro.wclk),
    .window_start (twm_tb.workload_on)
);

bind twm_sram_1p_256x64 twm_macro_clock_check #(.PIN("clk")) u_clk_check (
    .clk          (clk),
    .enable       (ce),
    .macro_clk    (u_macro.clk),
    .window_start (twm_tb.workload_on)
);
