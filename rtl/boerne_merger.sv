// ============================================================================
// boerne_merger.sv
// Time-ordered merge of the eight link streams
// ============================================================================

module boerne_merger
    import boerne_pkg::*;
(
    input  logic                            clk,
    input  logic                            clk_always,
    input  logic                            rst_n,

    input  logic [LINKS-1:0]                link_hit_valid,
    input  logic [LINKS-1:0][HIT_WIDTH-1:0] link_hit,
    input  age_t [LINKS-1:0]                link_hit_age,
    input  logic                            age_tick,
    output logic [LINKS-1:0]                credit_return,
    input  logic [LINKS-1:0]                catch_up,

    output logic                            in_valid,
    output logic [HIT_WIDTH-1:0]            in_hit,
    output age_t                            in_age,
    input  logic                            in_ready,

    output logic                            nonempty
);

    // ------------------------------------------------------------------------
    // Input buffers
    // ------------------------------------------------------------------------
    logic [LINKS-1:0]                 present;
    logic [LINKS-1:0]                 dequeue;
    // The head words are kept, so that the mapper cannot fold the select
    // into the buffers' read multiplexers, and each bit of a link pair
    // meets its select in a single AND-OR gate.
    (* keep *) logic [LINKS-1:0][HIT_WIDTH-1:0] head;
    age_t [LINKS-1:0]                 head_age;
    logic [LINKS-1:0][TIME_WIDTH-1:0] head_time;
    logic [LINKS-1:0][TIME_WIDTH-1:0] head_time_inverse;

    for (genvar k = 0; k < LINKS; k++) begin : g_buffer
        boerne_merger_buffer u_buffer (
            .clk               (clk),
            .rst_n             (rst_n),
            .write             (link_hit_valid[k]),
            .write_hit         (link_hit[k]),
            .write_age         (link_hit_age[k]),
            .age_tick          (age_tick),
            .dequeue           (dequeue[k]),
            .present           (present[k]),
            .head_hit          (head[k]),
            .head_age          (head_age[k]),
            .head_time         (head_time[k]),
            .head_time_inverse (head_time_inverse[k])
        );
    end

    // ------------------------------------------------------------------------
    // Pairwise order
    // ------------------------------------------------------------------------

    // ahead[i][j] is set when head i leaves before head j. Head j is strictly
    // earlier when (t_i - t_j) mod 2^20 lies in 1 .. 2^19-1. This is decided
    // from a compare of the low 19 bits and the top bits, so that no
    // subtractor or zero test of a difference sits in the selection path.
    // Equal times and a distance of exactly half the range go to the lower link.
    localparam int LOW_WIDTH = TIME_WIDTH - 1;
    localparam int GROUPS    = (LOW_WIDTH + 3) / 4;

    logic [LINKS-1:0][LINKS-1:0] ahead;

    for (genvar i = 0; i < LINKS; i++) begin : g_row
        assign ahead[i][i] = 1'b1;

        for (genvar j = i + 1; j < LINKS; j++) begin : g_column
            logic [LOW_WIDTH-1:0] low_i;
            logic [LOW_WIDTH-1:0] low_j;
            logic [LOW_WIDTH-1:0] low_inverse_i;
            logic [LOW_WIDTH-1:0] low_inverse_j;
            logic                 low_less;
            logic                 low_equal;
            logic                 same_half;
            logic                 upper_earlier;

            // The bit and group results are kept, so that the mapper cannot
            // fold the compare back into a ripple chain across all 19 bits.
            (* keep *) logic [LOW_WIDTH-1:0] bit_less;
            (* keep *) logic [LOW_WIDTH-1:0] bit_equal;
            (* keep *) logic [GROUPS-1:0]    group_less;
            (* keep *) logic [GROUPS-1:0]    group_equal;

            assign low_i         = head_time[i][LOW_WIDTH-1:0];
            assign low_j         = head_time[j][LOW_WIDTH-1:0];
            assign low_inverse_i = head_time_inverse[i][LOW_WIDTH-1:0];
            assign low_inverse_j = head_time_inverse[j][LOW_WIDTH-1:0];
            assign bit_less      = low_inverse_j & low_i;
            assign bit_equal     = (low_j & low_i) | (low_inverse_j & low_inverse_i);

            // four-bit group compare
            for (genvar g = 0; g < GROUPS; g++) begin : g_group
                localparam int LSB = 4 * g;
                localparam int MSB = (LSB + 3 < LOW_WIDTH) ? LSB + 3 : LOW_WIDTH - 1;

                logic less;
                logic equal;

                always_comb begin
                    less  = 1'b0;
                    equal = 1'b1;
                    for (int b = MSB; b >= LSB; b--) begin
                        less  = less | (equal & bit_less[b]);
                        equal = equal & bit_equal[b];
                    end
                end

                assign group_less[g]  = less;
                assign group_equal[g] = equal;
            end

            // group combine, highest group first
            always_comb begin
                low_less  = 1'b0;
                low_equal = 1'b1;
                for (int g = GROUPS - 1; g >= 0; g--) begin
                    low_less  = low_less | (low_equal & group_less[g]);
                    low_equal = low_equal & group_equal[g];
                end
            end

            // low_j > low_i is neither less nor equal
            assign same_half     = (head_time[i][LOW_WIDTH] == head_time[j][LOW_WIDTH]);
            assign upper_earlier = same_half ? low_less : ~(low_less | low_equal);
            assign ahead[i][j]   = ~upper_earlier;
            assign ahead[j][i]   = upper_earlier;
        end
    end

    // ------------------------------------------------------------------------
    // Selection
    // ------------------------------------------------------------------------
    logic [LINKS-1:0] winner;
    logic [LINKS-1:0] lowest_present;
    logic [LINKS-1:0] select;
    logic             fallback;
    logic             waiting;
    logic             load;
    logic             issue;

    for (genvar i = 0; i < LINKS; i++) begin : g_winner
        assign winner[i] = present[i] & (&(ahead[i] | ~present));
    end

    assign lowest_present = present & ~(present - LINKS'(1));

    // Heads spread over more than half the time range have no consistent
    // order and may leave no winner. Such a cycle issues nothing and the next
    // one takes the lowest present link, which keeps the merger moving
    // without a wide OR in the selection path.
    assign select  = fallback ? lowest_present : winner;
    assign waiting = (catch_up & ~present) != '0;
    assign load    = ~in_valid | in_ready;
    assign issue   = load & ~waiting;
    assign dequeue = issue ? select : '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fallback <= 1'b0;
        end else begin
            fallback <= issue & ~fallback & (present != '0) & (winner == '0);
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    localparam int BYTES = HIT_WIDTH / 8;

    logic [LINKS-1:0][BYTES-1:0] select_copy;
    logic [HIT_WIDTH-1:0]        selected_hit;

    // one select copy per output byte
    for (genvar k = 0; k < LINKS; k++) begin : g_select
        boerne_merger_fanout #(
            .COPIES (BYTES)
        ) u_fanout (
            .source (select[k]),
            .copy   (select_copy[k])
        );
    end

    for (genvar b = 0; b < BYTES; b++) begin : g_byte
        // Link pairs are kept, so that the OR of the eight links stays a tree
        (* keep *) logic [LINKS/2-1:0][7:0] pair_hit;

        for (genvar p = 0; p < LINKS / 2; p++) begin : g_pair
            assign pair_hit[p] = (head[2*p][8*b +: 8]   & {8{select_copy[2*p][b]}})
                               | (head[2*p+1][8*b +: 8] & {8{select_copy[2*p+1][b]}});
        end

        assign selected_hit[8*b +: 8] = (pair_hit[0] | pair_hit[1]) | (pair_hit[2] | pair_hit[3]);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else if (load) begin
            in_valid <= (dequeue != '0);
        end
    end

    age_t selected_age;

    always_comb begin
        selected_age = '0;
        for (int k = 0; k < LINKS; k++) begin
            selected_age = selected_age | (head_age[k] & {AGE_WIDTH{select[k]}});
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            in_hit <= selected_hit;
            in_age <= age_step(selected_age, age_tick);
        end else begin
            in_age <= age_step(in_age, age_tick);
        end
    end

    assign nonempty = (present != '0) | in_valid;

    // ------------------------------------------------------------------------
    // Credit return
    // ------------------------------------------------------------------------

    // Registered on the always-on clock, so that each dequeue is one pulse
    // even when the engine gate closes right after it
    always_ff @(posedge clk_always or negedge rst_n) begin
        if (!rst_n) begin
            credit_return <= '0;
        end else begin
            credit_return <= dequeue;
        end
    end

endmodule
