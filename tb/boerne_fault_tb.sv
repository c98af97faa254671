// ============================================================================
// boerne_fault_tb.sv
// Fault injection around the self-checking testbench
// ============================================================================

`timescale 1ns/1ps

module boerne_fault_tb;

    localparam int LINKS = 8;

    // Fault kinds, in bits 15:8 of a fault point's step
    localparam int FAULT_POINTER_NOW   = 0;
    localparam int FAULT_POINTER_RESET = 1;
    localparam int FAULT_LINK_UP_LATE  = 2;
    localparam int FAULT_CLEAR_HELD    = 3;
    localparam int FAULT_CLEAR_LATE    = 4;

    boerne_hpu_tb bench ();

    function automatic logic [4:0] to_gray(input logic [4:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [4:0] from_gray(input logic [4:0] value);
        logic [4:0] result;
        result[4] = value[4];
        for (int i = 3; i >= 0; i--) result[i] = result[i + 1] ^ value[i];
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Synchronized write pointer moved by more than one Gray step
    // ------------------------------------------------------------------------

    // At each fault point the read side of the named link sees, for exactly
    // one core edge, a pointer fault_step words ahead of the one it holds.
    int faults_done = 0;

    for (genvar k = 0; k < LINKS; k++) begin : g_link
        initial begin
            int         handled;
            logic [4:0] held;
            logic [4:0] moved;
            handled = 0;
            forever begin
                wait (bench.fault_count > handled);
                handled++;
                if (bench.fault_link == k && (bench.fault_step >> 8) == FAULT_POINTER_NOW) begin
                    @(posedge bench.clk_core);
                    #1;
                    held  = bench.dut.g_link[k].u_ingress.write_gray_core;
                    moved = to_gray(from_gray(held) + 5'(bench.fault_step));
                    force bench.dut.g_link[k].u_ingress.write_gray_core = moved;

                    @(bench.core_sample);
                    if (bench.dut.g_link[k].u_ingress.write_gray_core !== moved)
                        bench.fail($sformatf("link %0d read side not shown pointer %02x at exactly one core edge",
                                             k, moved));

                    // A released flop keeps its forced value in this simulator
                    // until the flop is next written, so the own value is forced
                    // for one more edge before the release.
                    @(posedge bench.clk_core);
                    #1;
                    force bench.dut.g_link[k].u_ingress.write_gray_core = held;
                    @(posedge bench.clk_core);
                    #1;
                    release bench.dut.g_link[k].u_ingress.write_gray_core;

                    @(bench.core_sample);
                    if (bench.dut.g_link[k].u_ingress.write_gray_core === held) begin
                        faults_done++;
                        $display("INFO link %0d read side shown pointer %02x for one core edge, its own %02x",
                                 k, moved, held);
                    end else begin
                        bench.fail($sformatf("link %0d pointer reads %02x after its fault, %02x before it", k,
                                             bench.dut.g_link[k].u_ingress.write_gray_core, held));
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Column reset seen through one crossing before the other
    // ------------------------------------------------------------------------

    // A write side that cleared its pointer at the assertion of a column
    // reset would race the link-up flag through two synchronizers. These
    // faults let the read side see such a clear one core edge before the
    // link-up level falls, either by showing it the pointer one edge early
    // or by holding the synchronized link-up level one edge longer. The
    // mended write side keeps its pointer until the handshake, so the first
    // one is a step that no read side can tell from a write.
    for (genvar k = 0; k < LINKS; k++) begin : g_reset_link
        initial begin
            int         handled;
            int         kind;
            logic [4:0] held;
            logic [4:0] moved;
            handled = 0;
            forever begin
                wait (bench.fault_count > handled);
                handled++;
                kind = bench.fault_step >> 8;
                if (bench.fault_link == k && kind == FAULT_POINTER_RESET) begin
                    @(negedge bench.rst_col_n);
                    @(posedge bench.clk_core);
                    #1;
                    held  = bench.dut.g_link[k].u_ingress.write_gray_core;
                    moved = to_gray(from_gray(held) + 5'(bench.fault_step & 8'hFF));
                    force bench.dut.g_link[k].u_ingress.write_gray_core = moved;
                    $display("INFO link %0d read side shown pointer %02x from %02x before its link-up level falls",
                             k, moved, held);

                    @(bench.core_sample);
                    if (bench.dut.g_link[k].u_ingress.col_up_seen !== 1'b1)
                        bench.fail($sformatf("link %0d link-up level fell before the pointer fault", k));

                    // the cleared pointer, as the synchronizer shows it one edge later
                    @(posedge bench.clk_core);
                    #1;
                    force bench.dut.g_link[k].u_ingress.write_gray_core = 5'd0;
                    @(posedge bench.clk_core);
                    #1;
                    release bench.dut.g_link[k].u_ingress.write_gray_core;
                    faults_done++;
                end
                if (bench.fault_link == k && kind == FAULT_LINK_UP_LATE) begin
                    @(negedge bench.rst_col_n);
                    @(negedge bench.dut.g_link[k].u_ingress.col_up_seen);
                    force bench.dut.g_link[k].u_ingress.col_up_seen = 1'b1;
                    $display("INFO link %0d link-up level held one more core edge, pointer %02x", k,
                             bench.dut.g_link[k].u_ingress.write_gray_core);
                    @(posedge bench.clk_core);
                    #1;
                    force bench.dut.g_link[k].u_ingress.col_up_seen = 1'b0;
                    @(posedge bench.clk_core);
                    #1;
                    release bench.dut.g_link[k].u_ingress.col_up_seen;

                    @(bench.core_sample);
                    if (bench.dut.g_link[k].u_ingress.col_up_seen !== 1'b0)
                        bench.fail($sformatf("link %0d link-up level not low after its fault", k));
                    faults_done++;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pointer clear of a column reset arriving while the read side is held
    // ------------------------------------------------------------------------

    // The synchronized pointer keeps its value from before the reset until
    // the arrival edge, shows the Gray value in bits 20:16 of the fault at
    // that edge, and reads zero from the next edge until the real clear has
    // reached the synchronizer. The arrival edge is counted in bits 7:0 from
    // the fall of the link-up level, or for a late clear from its rise, and
    // an arrival edge outside the hold fails the run.
    for (genvar k = 0; k < LINKS; k++) begin : g_clear_link
        initial begin
            int         handled;
            int         kind;
            int         offset;
            logic [4:0] held;
            logic [4:0] shown;
            handled = 0;
            forever begin
                wait (bench.fault_count > handled);
                handled++;
                kind = (bench.fault_step >> 8) & 8'hFF;
                if (bench.fault_link == k && (kind == FAULT_CLEAR_HELD || kind == FAULT_CLEAR_LATE)) begin
                    offset = bench.fault_step & 8'hFF;
                    shown  = 5'(bench.fault_step >> 16);
                    @(negedge bench.rst_col_n);
                    held = bench.dut.g_link[k].u_ingress.write_gray_core;
                    force bench.dut.g_link[k].u_ingress.write_gray_core = held;

                    @(negedge bench.dut.g_link[k].u_ingress.col_up_seen);
                    if (kind == FAULT_CLEAR_LATE) @(posedge bench.dut.g_link[k].u_ingress.col_up_seen);
                    repeat (offset) @(posedge bench.clk_core);
                    #1;
                    force bench.dut.g_link[k].u_ingress.write_gray_core = shown;

                    @(bench.core_sample);
                    if (bench.dut.g_link[k].u_ingress.core_ready !== 1'b0)
                        bench.fail($sformatf("link %0d read side not held when its pointer clear arrives", k));
                    $display("INFO link %0d read side shown pointer %02x from %02x while held, edge %0d after the %s",
                             k, shown, held, offset, kind == FAULT_CLEAR_LATE ? "link-up rise" : "link-up fall");

                    @(posedge bench.clk_core);
                    #1;
                    force bench.dut.g_link[k].u_ingress.write_gray_core = 5'd0;
                    wait (bench.dut.g_link[k].u_ingress.u_write_pointer_sync.meta == 5'd0);
                    @(posedge bench.clk_core);
                    #1;
                    release bench.dut.g_link[k].u_ingress.write_gray_core;

                    @(bench.core_sample);
                    if (bench.dut.g_link[k].u_ingress.write_gray_core !== 5'd0)
                        bench.fail($sformatf("link %0d pointer reads %02x after its cleared fault", k,
                                             bench.dut.g_link[k].u_ingress.write_gray_core));
                    faults_done++;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pops against words taken
    // ------------------------------------------------------------------------

    // A fault run loses no word, so the read side of a link never pops more
    // words than the link has taken.
    for (genvar k = 0; k < LINKS; k++) begin : g_pops
        int unsigned pops = 0;

        always @(bench.core_sample) begin
            if (bench.rst_core_n && bench.dut.g_link[k].u_ingress.pop && !bench.dut.g_link[k].u_ingress.empty) begin
                pops++;
                if (pops > bench.transfers[k])
                    bench.fail($sformatf("link %0d read side popped word %0d with %0d words taken on the link", k,
                                         pops, bench.transfers[k]));
            end
        end
    end

    // A run that ends without acting on every fault point has tested nothing
    final begin
        if (bench.finished && (faults_done != bench.fault_count || faults_done == 0))
            $display("BENCH FAIL %0d of %0d fault points acted on (%s)", faults_done, bench.fault_count,
                     bench.test_name);
    end

endmodule
