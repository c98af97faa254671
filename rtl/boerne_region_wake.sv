// ============================================================================
// boerne_region_wake.sv
// Clock gate enables of the link and engine regions
// ============================================================================

module boerne_region_wake (
    input  logic       clk,
    input  logic       rst_n,

    input  logic [7:0] fifo_arriving,
    input  logic [7:0] fifo_nonempty,
    input  logic [7:0] pipe_busy,
    input  logic [7:0] bank_pending,
    input  logic [7:0] link_force_on,

    input  logic       merger_nonempty,
    input  logic       engine_busy,
    input  logic       member_pending,
    input  logic       walk_pending,
    input  logic       engine_force_on,
    input  logic       epoch_last,

    output logic [7:0] link_enable,
    output logic       engine_enable,
    output logic       block_idle,
    output logic       age_tick
);

    localparam logic [2:0] LINK_IDLE   = 3'd4;
    localparam logic [2:0] ENGINE_IDLE = 3'd5;

    logic [7:0] link_term;
    logic [7:0] link_hold;
    logic       engine_term;

    // ------------------------------------------------------------------------
    // Link regions
    // ------------------------------------------------------------------------
    // The enable is a plain OR of always-on flops. The synchronized capture
    // valid opens the gate ahead of the FIFO write. The empty flag falls at
    // most two core edges after it drops, inside the idle count, so the gate
    // stays open in between.
    assign link_term   = fifo_arriving | fifo_nonempty | pipe_busy | bank_pending | link_force_on;
    assign link_enable = link_term | link_hold;

    for (genvar k = 0; k < 8; k++) begin : g_link
        boerne_wake_hold #(
            .IDLE_CYCLES (LINK_IDLE)
        ) u_hold (
            .clk   (clk),
            .rst_n (rst_n),
            .term  (link_term[k]),
            .hold  (link_hold[k])
        );
    end

    // ------------------------------------------------------------------------
    // Engine region
    // ------------------------------------------------------------------------
    // The engine enable is taken from a flop, because the first hit reaches
    // the merger several cycles after its link region wakes. Its count is one
    // longer, so that both kinds of region run four edges past their last term.
    assign engine_term = (|link_enable)
                       | merger_nonempty
                       | engine_busy
                       | member_pending
                       | walk_pending
                       | engine_force_on;

    boerne_wake_hold #(
        .IDLE_CYCLES (ENGINE_IDLE)
    ) u_engine_hold (
        .clk   (clk),
        .rst_n (rst_n),
        .term  (engine_term),
        .hold  (engine_enable)
    );

    // ------------------------------------------------------------------------
    // Age tick
    // ------------------------------------------------------------------------
    // The epoch count runs on the engine clock, and its tick is registered
    // here on the free clock, gated by the engine enable. The pulse then lasts
    // exactly one cycle, even when the engine gate closes right after the
    // count wraps, because the link regions read it on their own clocks.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            age_tick <= 1'b0;
        end else begin
            age_tick <= engine_enable & epoch_last;
        end
    end

    // ------------------------------------------------------------------------
    // Block idle
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_idle <= 1'b0;
        end else begin
            block_idle <= ~((|fifo_nonempty) | (|pipe_busy) | merger_nonempty);
        end
    end

endmodule
