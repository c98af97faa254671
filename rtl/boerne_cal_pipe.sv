// ============================================================================
// boerne_cal_pipe.sv
// Per-link hit calibration pipe with credit counter
// ============================================================================

module boerne_cal_pipe
    import boerne_pkg::*;
#(
    parameter int LINK_INDEX = 0
) (
    input  logic                  clk,
    input  logic                  clk_always,
    input  logic                  rst_n,

    input  logic [WORD_WIDTH-1:0] head_word,
    input  age_t                  head_age,
    input  logic                  empty,
    output logic                  pop,

    output logic                  coef_read,
    output logic [COEF_ADDR-1:0]  coef_address,
    input  logic [COEF_WIDTH-1:0] coef_word,

    input  logic [TOT_WIDTH-1:0]  tot_threshold,
    input  logic                  age_tick,

    output logic                  hit_valid,
    output logic [HIT_WIDTH-1:0]  hit,
    output age_t                  hit_age,
    input  logic                  credit_return,

    output logic                  busy,
    output logic                  in_flight,
    output logic                  head_keep,
    output logic                  column_error,
    output logic                  threshold_drop
);

    localparam int         CREDITS      = 6;
    localparam logic [2:0] COLUMN_GROUP = 3'(LINK_INDEX);

    // ------------------------------------------------------------------------
    // Pop and bank address
    // ------------------------------------------------------------------------
    link_word_t head;
    logic [2:0] credits;
    logic       drop;

    assign head         = link_word_t'(head_word);
    assign pop          = ~empty & (credits != 3'd0);
    assign coef_read    = pop;
    assign coef_address = {head.column[2:0], head.row};

    // ------------------------------------------------------------------------
    // Credit counter
    // ------------------------------------------------------------------------
    logic [2:0] credits_next;
    logic       drop_return;

    // A dropped hit gives its credit back one cycle late, so that the
    // checks do not reach the counter in the cycle they are made.
    assign credits_next = credits - 3'(pop) + 3'(credit_return) + 3'(drop_return);

    always_ff @(posedge clk_always or negedge rst_n) begin
        if (!rst_n) begin
            credits     <= 3'(CREDITS);
            busy        <= 1'b0;
            drop_return <= 1'b0;
        end else begin
            credits     <= credits_next;
            busy        <= (credits_next != 3'(CREDITS));
            drop_return <= drop;
        end
    end

    // ------------------------------------------------------------------------
    // Threshold copy
    // ------------------------------------------------------------------------
    // Each pipe keeps its own copy of the threshold register, because the
    // register file sits up to half the strip away. Synthesis keeps the
    // copies apart (flops named *_local). The copy is on the link region's
    // clock, so it idles with the region: every edge that loads stage 2
    // loads the copy too, and the stage 2 compare sees the value that a
    // free-running copy would hold.
    logic [TOT_WIDTH-1:0] threshold_local;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold_local <= '0;
        end else begin
            threshold_local <= tot_threshold;
        end
    end

    // ------------------------------------------------------------------------
    // Stages 1 and 2
    // ------------------------------------------------------------------------
    logic       stage1_valid;
    logic       stage1_keep;
    logic       stage2_valid;
    link_word_t stage1_word;
    link_word_t stage2_word;
    age_t       stage1_age;
    age_t       stage2_age;

    // The head word is judged ahead of stage 2 as well, so that the catch-up
    // flag can tell a word that will be dropped from a hit
    assign head_keep = (head.column[5:3] == COLUMN_GROUP) & (head.tot >= threshold_local);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_keep  <= 1'b0;
            stage2_valid <= 1'b0;
        end else begin
            stage1_valid <= pop;
            stage1_keep  <= pop & head_keep;
            stage2_valid <= stage1_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage1_word <= head;
        stage2_word <= stage1_word;
        stage1_age  <= age_step(head_age, age_tick);
        stage2_age  <= age_step(stage1_age, age_tick);
    end

    // ------------------------------------------------------------------------
    // Checks and calibration
    // ------------------------------------------------------------------------
    coef_t                    coef;
    logic                     column_ok;
    logic                     above_threshold;
    logic                     keep;
    logic                     below_offset;
    logic [17:0]              tot_product;
    logic [15:0]              offset_product;
    logic [TIME_WIDTH-1:0]    calibrated_time;
    hit_t                     calibrated;

    assign coef            = coef_t'(coef_word);
    assign column_ok       = (stage2_word.column[5:3] == COLUMN_GROUP);
    assign above_threshold = (stage2_word.tot >= threshold_local);
    assign keep            = stage2_valid & column_ok & above_threshold;
    assign drop            = stage2_valid & ~(column_ok & above_threshold);

    // Energy is ToT x gain less offset x gain. The two products are formed
    // here side by side, and the subtraction follows in the transport stage,
    // because product and subtraction together do not fit one cycle at the
    // slow corner once the clock tree is in.
    assign below_offset    = (stage2_word.tot < {2'b0, coef.tot_offset});
    assign tot_product     = stage2_word.tot * coef.gain;
    assign offset_product  = coef.tot_offset * coef.gain;
    assign calibrated_time = stage2_word.time_stamp - {12'b0, coef.time_offset};

    assign calibrated.column     = stage2_word.column;
    assign calibrated.row        = stage2_word.row;
    assign calibrated.time_stamp = calibrated_time;
    assign calibrated.energy     = '0;
    assign calibrated.tot        = stage2_word.tot;
    assign calibrated.walk_scale = coef.walk_scale;

    // Drop pulses are taken on the always-on clock, so that a region gate
    // closing behind the last hit cannot hold a pulse high
    always_ff @(posedge clk_always or negedge rst_n) begin
        if (!rst_n) begin
            column_error   <= 1'b0;
            threshold_drop <= 1'b0;
        end else begin
            column_error   <= stage2_valid & ~column_ok;
            threshold_drop <= stage2_valid & column_ok & ~above_threshold;
        end
    end

    // ------------------------------------------------------------------------
    // Output and transport registers
    // ------------------------------------------------------------------------
    logic                     output_valid;
    hit_t                     output_hit;
    logic [17:0]              output_tot_product;
    logic [15:0]              output_offset_product;
    logic                     output_below_offset;
    age_t                     output_age;
    logic [17:0]              product;
    hit_t                     transport;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_valid <= 1'b0;
            hit_valid    <= 1'b0;
        end else begin
            output_valid <= keep;
            hit_valid    <= output_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (keep) begin
            output_hit            <= calibrated;
            output_tot_product    <= tot_product;
            output_offset_product <= offset_product;
            output_below_offset   <= below_offset;
            output_age            <= age_step(stage2_age, age_tick);
        end
        if (output_valid) begin
            hit     <= transport;
            hit_age <= age_step(output_age, age_tick);
        end
    end

    // energy is zero below the offset
    assign product = output_tot_product - {2'b0, output_offset_product};

    always_comb begin
        transport        = output_hit;
        transport.energy = output_below_offset ? '0 : product[17:4];
    end

    // a hit on its way to the merger
    assign in_flight = stage1_keep | keep | output_valid | hit_valid;

endmodule
