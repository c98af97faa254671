// ============================================================================
// boerne_ahb_bridge.sv
// Core half of the AHB crossing and access dispatch
// ============================================================================

module boerne_ahb_bridge (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        ahb_ready,
    output logic        core_up,

    input  logic        request_toggle,
    input  logic [13:0] request_address,
    input  logic        request_write,
    input  logic [31:0] request_wdata,
    output logic        acknowledge_toggle,
    output logic [31:0] response_rdata,

    output logic [13:0] access_address,
    output logic        access_write,
    output logic [31:0] access_wdata,

    output logic        register_access,
    input  logic [31:0] register_rdata,

    output logic        memory_request,
    input  logic        memory_done,
    input  logic [31:0] memory_rdata,
    output logic        access_clk
);

    typedef enum logic [1:0] {
        IDLE,
        ISSUE,
        WAIT
    } state_t;

    state_t state;
    logic   request_sync;
    logic   request_seen;
    logic   request_taken;
    logic   register_target;
    logic   start;

    // ------------------------------------------------------------------------
    // Request synchronizer
    // ------------------------------------------------------------------------
    boerne_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (request_toggle),
        .sync_out (request_sync)
    );

    // One stage more than the AHB status path, so that a toggle cleared by an
    // AHB reset is never taken for a request before ahb_ready falls.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
        end else begin
            request_seen <= request_sync;
        end
    end

    // ------------------------------------------------------------------------
    // Reset status
    // ------------------------------------------------------------------------
    // Cleared with the core reset and set only once the AHB side has been
    // seen down, which it goes after it has seen this flag low and cleared
    // its request toggle. A core reset shorter than a clk_ahb period is then
    // still seen, and a toggle held from before it is never taken as a new
    // request.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_up <= 1'b0;
        end else if (!ahb_ready) begin
            core_up <= 1'b1;
        end
    end

    assign start = (state == IDLE) & core_up & ahb_ready & (request_seen != request_taken);

    // ------------------------------------------------------------------------
    // Access clock
    // ------------------------------------------------------------------------
    // The access registers, the response word and the memory answer change
    // only when an access starts or while it is under way, so their clock
    // stops between accesses. It also runs until the AHB side has been seen
    // down after a core reset, because a simulator applies the reset of a
    // register only on an edge of its clock or reset.
    logic access_enable;

    assign access_enable = start | (state != IDLE) | ~core_up;

    boerne_clock_gate u_access_gate (
        .clk       (clk),
        .enable    (access_enable),
        .test_mode (test_mode),
        .gated_clk (access_clk)
    );

    // ------------------------------------------------------------------------
    // Dispatch
    // ------------------------------------------------------------------------
    assign register_target = access_address[13];
    assign register_access = (state == ISSUE) &  register_target;
    assign memory_request  = (state == ISSUE) & ~register_target;

    // ------------------------------------------------------------------------
    // Access state
    // ------------------------------------------------------------------------
    always_ff @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            access_address <= '0;
            access_write   <= 1'b0;
            access_wdata   <= '0;
        end else if (start) begin
            access_address <= request_address;
            access_write   <= request_write;
            access_wdata   <= request_wdata;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state              <= IDLE;
            request_taken      <= 1'b0;
            acknowledge_toggle <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state         <= ISSUE;
                        request_taken <= request_seen;
                    end
                end

                ISSUE: begin
                    if (register_target) begin
                        state              <= IDLE;
                        acknowledge_toggle <= request_taken;
                    end else begin
                        state <= WAIT;
                    end
                end

                default: begin
                    if (memory_done) begin
                        state              <= IDLE;
                        acknowledge_toggle <= request_taken;
                    end
                end
            endcase

            // An access under way still completes during an AHB reset, and
            // its answer is dropped by leaving the acknowledge cleared.
            if (!ahb_ready) begin
                request_taken      <= 1'b0;
                acknowledge_toggle <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Response data
    // ------------------------------------------------------------------------
    // No reset here, because the AHB side may be taking the word while a core
    // reset begins.
    always_ff @(posedge access_clk) begin
        if (state == ISSUE && register_target) begin
            response_rdata <= register_rdata;
        end else if (state == WAIT && memory_done) begin
            response_rdata <= memory_rdata;
        end
    end

endmodule
