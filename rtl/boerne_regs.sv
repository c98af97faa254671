// ============================================================================
// boerne_regs.sv
// Control registers, status and event counters
// ============================================================================

module boerne_regs #(
    parameter int SLOTS = 24
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        register_access,
    input  logic        access_write,
    input  logic [4:0]  register_index,
    input  logic [16:0] access_wdata,
    output logic [31:0] register_rdata,

    output logic        members_enable,
    output logic        flush_command,
    output logic [7:0]  link_force_on,
    output logic        engine_force_on,
    output logic [15:0] window,
    output logic [15:0] late,
    output logic [14:0] flush_cycles,
    output logic [9:0]  tot_threshold,
    output logic [7:0]  catchup_cycles,

    input  logic [7:0]  catch_up,
    input  logic [7:0]  link_enable,
    input  logic        engine_enable,
    input  logic [5:0]  open_slots,

    input  logic        hit_in,
    input  logic        cluster_out,
    input  logic        hit_lost,
    input  logic        multi_match,
    input  logic [7:0]  threshold_drop,
    input  logic [7:0]  column_error
);

    // ------------------------------------------------------------------------
    // Register index (byte address bits 6:2)
    // ------------------------------------------------------------------------
    localparam logic [4:0] CTRL            = 5'd0;
    localparam logic [4:0] STATUS          = 5'd1;
    localparam logic [4:0] WINDOW          = 5'd2;
    localparam logic [4:0] LATE            = 5'd3;
    localparam logic [4:0] FLUSH           = 5'd4;
    localparam logic [4:0] TOT_THRESHOLD   = 5'd5;
    localparam logic [4:0] CATCHUP         = 5'd6;
    localparam logic [4:0] ID              = 5'd7;
    localparam logic [4:0] HIT_COUNT       = 5'd8;
    localparam logic [4:0] CLUSTER_COUNT   = 5'd9;
    localparam logic [4:0] LOST_COUNT      = 5'd10;
    localparam logic [4:0] MULTI_COUNT     = 5'd11;
    localparam logic [4:0] THRESHOLD_COUNT = 5'd12;

    localparam logic [15:0] ID_CODE = 16'hB0E5;

    logic             write;
    logic             clear;
    logic             hit_in_q;
    logic             cluster_out_q;
    logic             hit_lost_q;
    logic             multi_match_q;
    logic [3:0]       threshold_sum;
    logic [3:0]       threshold_drops;
    logic [7:0]       column_error_q;
    logic [31:0]      hit_count;
    logic [31:0]      cluster_count;
    logic [31:0]      lost_count;
    logic [31:0]      multi_count;
    logic [31:0]      threshold_count;
    logic [7:0][15:0] column_errors;
    logic             reset_clock;
    logic             register_enable;
    logic             register_clk;

    assign write = register_access & access_write;
    assign clear = write & (register_index == CTRL) & access_wdata[2];

    // ------------------------------------------------------------------------
    // Register clock
    // ------------------------------------------------------------------------
    // The configuration registers and the counters change only on a register
    // write, on the pulse that follows a flush command, or on a counted event,
    // so their clock stops while the block is idle. The clock also runs while
    // the reset holds, because a simulator applies the reset of a register
    // only on an edge of its clock or reset, and the reset may be low from
    // the start.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_clock <= 1'b1;
        end else begin
            reset_clock <= 1'b0;
        end
    end

    assign register_enable = reset_clock | write | flush_command | hit_in_q | cluster_out_q | hit_lost_q
                           | multi_match_q | (|threshold_drops) | (|column_error_q);

    boerne_clock_gate u_register_gate (
        .clk       (clk),
        .enable    (register_enable),
        .test_mode (test_mode),
        .gated_clk (register_clk)
    );

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------
    always_ff @(posedge register_clk or negedge rst_n) begin
        if (!rst_n) begin
            members_enable  <= 1'b0;
            flush_command   <= 1'b0;
            link_force_on   <= '0;
            engine_force_on <= 1'b0;
            window          <= 16'd64;
            late            <= 16'd96;
            flush_cycles    <= 15'd3750;
            tot_threshold   <= '0;
            catchup_cycles  <= 8'd32;
        end else begin
            flush_command <= write & (register_index == CTRL) & access_wdata[1];

            if (write) begin
                case (register_index)
                    CTRL: begin
                        members_enable  <= access_wdata[0];
                        link_force_on   <= access_wdata[15:8];
                        engine_force_on <= access_wdata[16];
                    end
                    WINDOW:        window         <= access_wdata[15:0];
                    LATE:          late           <= access_wdata[15:0];
                    FLUSH:         flush_cycles   <= access_wdata[14:0];
                    TOT_THRESHOLD: tot_threshold  <= access_wdata[9:0];
                    CATCHUP:       catchup_cycles <= access_wdata[7:0];
                    default: ;
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Event inputs
    // ------------------------------------------------------------------------
    always_comb begin
        threshold_sum = '0;
        for (int k = 0; k < 8; k++) begin
            threshold_sum = threshold_sum + 4'(threshold_drop[k]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_in_q        <= 1'b0;
            cluster_out_q   <= 1'b0;
            hit_lost_q      <= 1'b0;
            multi_match_q   <= 1'b0;
            threshold_drops <= '0;
            column_error_q  <= '0;
        end else begin
            hit_in_q        <= hit_in;
            cluster_out_q   <= cluster_out;
            hit_lost_q      <= hit_lost;
            multi_match_q   <= multi_match;
            threshold_drops <= threshold_sum;
            column_error_q  <= column_error;
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    always_ff @(posedge register_clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_count       <= '0;
            cluster_count   <= '0;
            lost_count      <= '0;
            multi_count     <= '0;
            threshold_count <= '0;
        end else if (clear) begin
            hit_count       <= '0;
            cluster_count   <= '0;
            lost_count      <= '0;
            multi_count     <= '0;
            threshold_count <= '0;
        end else begin
            hit_count       <= hit_count + 32'(hit_in_q);
            cluster_count   <= cluster_count + 32'(cluster_out_q);
            lost_count      <= lost_count + 32'(hit_lost_q);
            multi_count     <= multi_count + 32'(multi_match_q);
            threshold_count <= threshold_count + 32'(threshold_drops);
        end
    end

    for (genvar k = 0; k < 8; k++) begin : g_column_errors
        always_ff @(posedge register_clk or negedge rst_n) begin
            if (!rst_n) begin
                column_errors[k] <= '0;
            end else if (clear) begin
                column_errors[k] <= '0;
            end else begin
                column_errors[k] <= column_errors[k] + 16'(column_error_q[k]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read mux
    // ------------------------------------------------------------------------
    always_comb begin
        register_rdata = '0;
        case (register_index)
            CTRL: begin
                register_rdata[0]     = members_enable;
                register_rdata[15:8]  = link_force_on;
                register_rdata[16]    = engine_force_on;
            end
            STATUS: begin
                register_rdata[7:0]   = catch_up;
                register_rdata[15:8]  = link_enable;
                register_rdata[16]    = engine_enable;
                register_rdata[29:24] = open_slots;
            end
            WINDOW:          register_rdata[15:0] = window;
            LATE:            register_rdata[15:0] = late;
            FLUSH:           register_rdata[14:0] = flush_cycles;
            TOT_THRESHOLD:   register_rdata[9:0]  = tot_threshold;
            CATCHUP:         register_rdata[7:0]  = catchup_cycles;
            ID: begin
                register_rdata[31:16] = ID_CODE;
                register_rdata[7:0]   = 8'(SLOTS);
            end
            HIT_COUNT:       register_rdata = hit_count;
            CLUSTER_COUNT:   register_rdata = cluster_count;
            LOST_COUNT:      register_rdata = lost_count;
            MULTI_COUNT:     register_rdata = multi_count;
            THRESHOLD_COUNT: register_rdata = threshold_count;
            default: begin
                if (register_index[4:3] == 2'b10) begin
                    register_rdata[15:0] = column_errors[register_index[2:0]];
                end
            end
        endcase
    end

endmodule
