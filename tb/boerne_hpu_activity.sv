// ============================================================================
// boerne_hpu_activity.sv
// Netlist activity and wake-up probes around the testbench
// ============================================================================

`timescale 1ns/1ps

module boerne_hpu_activity;

    boerne_hpu_tb bench ();

    // ------------------------------------------------------------------------
    // Activity window
    // ------------------------------------------------------------------------
    // The run stops at the end of the window, so a dumping run gives no
    // verdict. The verdict comes from a run of the same build without it.
    string dump_file;
    real   dump_from_ns;
    real   dump_to_ns;

    initial begin
        if ($value$plusargs("dump_file=%s", dump_file)) begin
            if (!$value$plusargs("dump_from_ns=%f", dump_from_ns) || !$value$plusargs("dump_to_ns=%f", dump_to_ns)
                || dump_to_ns <= dump_from_ns) begin
                $display("ACTIVITY FAIL no window for %s", dump_file);
                $fatal(1);
            end
            #(dump_from_ns);
            $dumpfile(dump_file);
            $dumpvars(2, bench.dut);
            #(dump_to_ns - dump_from_ns);
            $dumpflush;
            $display("ACTIVITY window %0.0f to %0.0f ns in %s", dump_from_ns, dump_to_ns, dump_file);
            $finish;
        end
    end

`ifdef WAKE_PROBES
    boerne_wake_probes probes ();
`endif

endmodule

// ============================================================================
// Wake-up count of one link region
// ============================================================================
// Counts the core edges from the edge at which the always-on empty flag falls
// to the first rising edge of the region's gated clock, for every fall that
// finds the gate closed. Flops switch 1 ns after their clock and the rest of
// the netlist has no delay, so every value has settled 2 ns after an edge.
module boerne_wake_monitor #(
    parameter int LINK = 0
) (
    input logic clk,
    input logic empty,
    input logic gated_clk
);

    bit          gated_edge = 1'b0;
    bit          waiting    = 1'b0;
    logic        was_empty  = 1'b0;
    int unsigned edges      = 0;
    int unsigned events     = 0;
    int unsigned worst      = 0;

    always @(posedge gated_clk) gated_edge = 1'b1;

    always @(posedge clk) begin
        #2;
        if (waiting) begin
            edges++;
            if (gated_edge) begin
                events++;
                if (edges > worst) worst = edges;
                waiting = 1'b0;
            end
        end else if (was_empty === 1'b1 && empty === 1'b0 && !gated_edge) begin
            waiting = 1'b1;
            edges   = 0;
        end
        was_empty  = empty;
        gated_edge = 1'b0;
    end

    final begin
        $display("WAKE link %0d events %0d worst %0d open %0d", LINK, events, worst, waiting);
    end

endmodule
