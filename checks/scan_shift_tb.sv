// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

`include "chains.svh"

    localparam int CYCLES = 3 * LONGEST;

    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;
    bit   stream [CHAINS][CYCLES];
    int   checked [CHAINS];
    int   errors [CHAINS];
    int   total_errors;

    // Shift clocks, both at 100 MHz. hclk starts a quarter period late, so that
    // a chain that mixes the two clocks drops a bit.
    always #5 clk = ~clk;
    initial begin
        #2.5;
        forever #5 hclk = ~hclk;
    end

    twm_top dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .hclk          (hclk),
        .hresetn       (1'b1),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .desc_valid    (1'b0),
        .desc_data     (64'd0),
        .desc_ready    (),
        .rel_valid     (),
        .rel_data      (),
        .rel_ready     (1'b0),
        .ts_now        (48'd0),
        .ptn_data      (512'd0),
        .ptn_side      (64'd0),
        .ptn_credit    (),
        .pts_data      (),
        .pts_side      (),
        .pts_credit    (16'd0),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd0),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (),
        .ahb_hresp     (),
        .ahb_hrdata    ()
    );

    initial begin
        // Draw a random bit stream for each chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int cycle = 0; cycle < CYCLES; cycle++) begin
                stream[chain][cycle] = 1'($urandom_range(1));
            end
            $display("scan: chain %0d, %0d flops, shifting %0d bits", chain, LENGTH[chain], CYCLES);
        end

        // Check each output on the falling edge, then drive the next bit.
        // The bit driven in cycle c leaves the chain in cycle c + LENGTH,
        // inverted where the chain holds an odd number of inversions.
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= LENGTH[chain]) begin
                    checked[chain]++;
                    if (scan_out[chain] !== (stream[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
                        if (errors[chain] == 0) begin
                            $display("scan: chain %0d, first wrong bit in cycle %0d", chain, cycle);
                        end
                        errors[chain]++;
                    end
                end
                scan_in[chain] = stream[chain][cycle];
            end
            if (cycle % 1000 == 999) begin
                $display("scan: %0d of %0d cycles shifted", cycle + 1, CYCLES);
            end
        end

        // Report each chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan: chain %0d, %0d bits checked, %0d wrong", chain, checked[chain], errors[chain]);
            total_errors += errors[chain];
        end
        if (total_errors != 0) begin
            $fatal(1, "scan shift: FAIL, %0d wrong bits", total_errors);
        end
        $display("scan shift: pass, %0d chains", CHAINS);
        $finish;
    end

endmodule
