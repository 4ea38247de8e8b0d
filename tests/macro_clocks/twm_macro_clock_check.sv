// Macro clock pin check
`timescale 1ns / 1ps

module twm_macro_clock_check #(
    parameter string PIN = "clk"
) (
    input  wire clk,
    input  wire enable,
    input  wire macro_clk,
    input  wire window_start
);

    localparam int REPORTED = 3;

    // Whole-run counts
    longint cycles = 0;
    longint accesses = 0;
    longint edges = 0;
    longint edges_without_access = 0;
    longint accesses_without_edge = 0;
    longint unknown = 0;

    // Counts from the workload's start
    bit     in_window = 0;
    longint window_from = -1;
    longint window_cycles = 0;
    longint window_accesses = 0;
    longint window_edges = 0;
    longint window_edges_without_access = 0;
    longint window_accesses_without_edge = 0;
    longint window_unknown = 0;

    bit     sampled = 0;
    bit     access = 0;
    logic   enable_seen = 1'bx;
    bit     enable_known = 0;
    bit     rose_to_x = 0;
    int     rises = 0;
    int     reported = 0;
    string  path;

    // Name the wrapper, the scope above this checker
    initial begin
        string scope;
        scope = $sformatf("%m");
        path = scope;
        for (int i = scope.len() - 1; i > 0; i--) begin
            if (scope[i] == ".") begin
                path = scope.substr(0, i - 1);
                break;
            end
        end
    end

    // Count the pin's rises. A rise to X counts too, once, since the macro takes it as an edge.
    logic   pin_before = 1'bx;

    always @(macro_clk) begin
        if (pin_before === 1'b0 && macro_clk !== 1'b0) begin
            rises++;
            rose_to_x |= (macro_clk !== 1'b1);
        end
        pin_before = macro_clk;
    end

    // Take the enable as the macro sees it, before this edge's updates
    always @(posedge clk) begin
        enable_seen = enable;
        access = (enable === 1'b1);
        enable_known = (enable === 1'b0 || enable === 1'b1);
        sampled = 1;
        if (!in_window && window_start === 1'b1) begin
            in_window = 1;
            window_from = cycles;
        end
    end

    // Close the cycle half a period later, once the gated edge has come or not. A cycle with an
    // unknown enable or an edge to X is counted apart and not judged.
    always @(negedge clk) begin
        int extra;
        bit missing;
        bit doubtful;

        doubtful = rose_to_x || (sampled && !enable_known);
        extra = doubtful ? 0 : rises;
        missing = 0;
        if (sampled && !doubtful && access) begin
            if (rises == 0) begin
                missing = 1;
            end else begin
                extra = rises - 1;
            end
        end

        // Add the cycle to the run, and to the window once open
        edges += rises;
        edges_without_access += extra;
        accesses_without_edge += missing;
        unknown += doubtful;
        if (sampled) begin
            cycles++;
            accesses += access;
        end
        if (sampled && in_window) begin
            window_cycles++;
            window_accesses += access;
            window_edges += rises;
            window_edges_without_access += extra;
            window_accesses_without_edge += missing;
            window_unknown += doubtful;
        end

        // Print the first few disagreements and doubtful cycles
        if ((extra != 0 || missing || doubtful) && reported < REPORTED) begin
            reported++;
            $display("macro_clock: %s %s %s in cycle %0d, enable %b, %0d rises%s", doubtful ? "unknown" : "mismatch",
                     path, PIN, cycles, enable_seen, rises, rose_to_x ? " to X" : "");
        end

        rises = 0;
        rose_to_x = 0;
        sampled = 0;
    end

    final begin
        $display("macro_clock: run %s %s cycles %0d accesses %0d edges %0d edges_without_access %0d accesses_without_edge %0d unknown %0d",
                 path, PIN, cycles, accesses, edges, edges_without_access, accesses_without_edge, unknown);
        $display("macro_clock: workload %s %s from %0d cycles %0d accesses %0d edges %0d edges_without_access %0d accesses_without_edge %0d unknown %0d",
                 path, PIN, window_from, window_cycles, window_accesses, window_edges, window_edges_without_access,
                 window_accesses_without_edge, window_unknown);
    end

endmodule
