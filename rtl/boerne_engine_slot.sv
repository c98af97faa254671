// ============================================================================
// boerne_engine_slot.sv
// One open-cluster slot with its keys and match
// ============================================================================

module boerne_engine_slot
    import boerne_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    // next hit, and its tests against the hit in the match stage
    input  logic [5:0]  next_column,
    input  logic [5:0]  next_row,
    input  logic [19:0] next_time,
    input  logic [19:0] next_time_low,
    input  logic [19:0] next_time_high,
    input  logic        prior_column_ge_low,
    input  logic        prior_column_le_high,
    input  logic        prior_row_ge_low,
    input  logic        prior_row_le_high,
    input  logic        prior_time_inside,
    input  logic        prior_time_earlier,

    // hit in the match stage
    input  logic [5:0]  hit_column,
    input  logic [5:0]  hit_row,
    input  logic [19:0] hit_time,
    input  logic [9:0]  hit_tot,
    input  logic [7:0]  hit_scale,
    input  logic [5:0]  hit_column_low,
    input  logic [5:0]  hit_column_high,
    input  logic [5:0]  hit_row_low,
    input  logic [5:0]  hit_row_high,
    input  logic        match_enable,
    output logic        match,
    input  logic        join_hit,
    input  logic        allocate_keys,
    input  logic        allocate,
    input  age_t        allocate_age,

    // accumulate stage
    input  logic        accumulate,
    input  logic [19:0] energy_next,
    input  logic [5:0]  size_next,
    input  logic        multi_next,
    input  logic        energy_saturated_next,
    input  logic        size_saturated_next,

    // close control
    input  logic [19:0] newest_limit,
    input  logic        newest_valid,
    input  logic        close_all,
    input  logic        age_tick,
    input  logic        pick,
    input  logic        release_slot,
    input  logic        discard,

    // slot state
    output logic        open,
    output logic        closing,
    output logic        picked,
    output logic [19:0] earliest,
    output logic [5:0]  seed_column,
    output logic [5:0]  seed_row,
    output logic [9:0]  seed_tot,
    output logic [7:0]  seed_scale,
    output logic [19:0] energy,
    output logic [5:0]  size,
    output logic        multi,
    output logic        energy_saturated,
    output logic        size_saturated
);

    // ------------------------------------------------------------------------
    // Box
    // ------------------------------------------------------------------------

    // kept grown by one pixel, so that each side is a single compare
    logic [5:0] column_low;
    logic [5:0] column_high;
    logic [5:0] row_low;
    logic [5:0] row_high;

    // ------------------------------------------------------------------------
    // Match
    // ------------------------------------------------------------------------

    // The tests of a hit against this slot are made in the cycle before it
    // enters the match stage and registered. When the hit in the match stage
    // changes the keys, its own tests against the next hit stand in for the
    // changed bounds, so the slot loop is an AND of flops and the choice.
    // The tests are taken every cycle. A hit that holds the match stage for
    // want of a slot can match nothing later, so match_enable is cleared then.
    logic own_column_ge_low;
    logic own_column_le_high;
    logic own_row_ge_low;
    logic own_row_le_high;
    logic own_time_inside;
    logic own_time_earlier;

    boerne_engine_window u_window (
        .column         (next_column),
        .row            (next_row),
        .time_stamp     (next_time),
        .time_low       (next_time_low),
        .time_high      (next_time_high),
        .column_low     (column_low),
        .column_high    (column_high),
        .row_low        (row_low),
        .row_high       (row_high),
        .earliest       (earliest),
        .column_ge_low  (own_column_ge_low),
        .column_le_high (own_column_le_high),
        .row_ge_low     (own_row_ge_low),
        .row_le_high    (own_row_le_high),
        .time_inside    (own_time_inside),
        .time_earlier   (own_time_earlier)
    );

    age_t age;
    logic stale;
    logic column_low_ok;
    logic column_high_ok;
    logic row_low_ok;
    logic row_high_ok;
    logic time_ok;
    logic hit_earlier;
    logic load_seed;

    // equal times keep the first seed
    assign load_seed = allocate_keys | (join_hit & hit_earlier);

    always_ff @(posedge clk) begin
        if (allocate_keys) begin
            column_low_ok  <= prior_column_ge_low;
            column_high_ok <= prior_column_le_high;
            row_low_ok     <= prior_row_ge_low;
            row_high_ok    <= prior_row_le_high;
        end else begin
            column_low_ok  <= own_column_ge_low | (join_hit & prior_column_ge_low);
            column_high_ok <= own_column_le_high | (join_hit & prior_column_le_high);
            row_low_ok     <= own_row_ge_low | (join_hit & prior_row_ge_low);
            row_high_ok    <= own_row_le_high | (join_hit & prior_row_le_high);
        end
        time_ok     <= load_seed ? prior_time_inside : own_time_inside;
        hit_earlier <= load_seed ? prior_time_earlier : own_time_earlier;
    end

    assign match = match_enable & open & ~closing & ~stale
                 & column_low_ok & column_high_ok & row_low_ok & row_high_ok & time_ok;

    // ------------------------------------------------------------------------
    // Key update
    // ------------------------------------------------------------------------

    // The lowest free slot takes the keys of every hit, because they matter
    // only once it opens. This keeps the match result out of its enables.
    always_ff @(posedge clk) begin
        if (allocate_keys) begin
            column_low  <= hit_column_low;
            column_high <= hit_column_high;
            row_low     <= hit_row_low;
            row_high    <= hit_row_high;
        end else if (join_hit) begin
            // a joining hit lies inside the grown box, so a side moves only
            // when the hit sits on it
            if (hit_column == column_low) begin
                column_low <= hit_column_low;
            end
            if (hit_column == column_high) begin
                column_high <= hit_column_high;
            end
            if (hit_row == row_low) begin
                row_low <= hit_row_low;
            end
            if (hit_row == row_high) begin
                row_high <= hit_row_high;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load_seed) begin
            earliest    <= hit_time;
            seed_column <= hit_column;
            seed_row    <= hit_row;
            seed_tot    <= hit_tot;
            seed_scale  <= hit_scale;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (accumulate) begin
            energy           <= energy_next;
            size             <= size_next;
            multi            <= multi_next;
            energy_saturated <= energy_saturated_next;
            size_saturated   <= size_saturated_next;
        end
    end

    // ------------------------------------------------------------------------
    // Open and closing flags
    // ------------------------------------------------------------------------

    logic        time_expired;
    logic        close_now;

    // earliest + WINDOW + LATE is earlier than the newest time. A slot opened
    // by a stale hit closes at once.
    assign time_expired = newest_valid & time_earlier(earliest, newest_limit);
    assign stale        = (age == AGE_STALE);
    assign close_now    = open & (time_expired | close_all | stale | (age_tick & (age == AGE_STALE - age_t'(1))));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open    <= 1'b0;
            age     <= '0;
            closing <= 1'b0;
            picked  <= 1'b0;
        end else begin
            if (allocate) begin
                open <= 1'b1;
            end else if (release_slot) begin
                open <= 1'b0;
            end

            // epoch ticks since the block took the slot's first hit
            if (allocate) begin
                age <= allocate_age;
            end else begin
                age <= age_step(age, age_tick);
            end

            if (release_slot) begin
                closing <= 1'b0;
            end else if (close_now) begin
                closing <= 1'b1;
            end

            if (release_slot | discard) begin
                picked <= 1'b0;
            end else if (pick) begin
                picked <= 1'b1;
            end
        end
    end

endmodule
