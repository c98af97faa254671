// ============================================================================
// boerne_time_step.sv
// Step of 1024 clk_col periods for matrix waits
// ============================================================================

module boerne_time_step (
    input  logic clk_col,
    input  logic rst_col_n,
    output logic time_step
);

    logic [9:0] count;

    always_ff @(posedge clk_col or negedge rst_col_n) begin
        if (!rst_col_n) begin
            count     <= '0;
            time_step <= 1'b0;
        end else begin
            count     <= count + 10'd1;
            time_step <= (count == 10'h3FF);
        end
    end

endmodule
