// ============================================================================
// boerne_cluster_engine.sv
// Cluster slots, join, accumulate and close control
// ============================================================================

module boerne_cluster_engine
    import boerne_pkg::*;
#(
    parameter int SLOTS = 24
) (
    input  logic        clk,
    input  logic        clk_member,
    input  logic        clk_walk,
    input  logic        rst_n,

    // merger
    input  logic        in_valid,
    input  logic [63:0] in_hit,
    input  age_t        in_age,
    output logic        in_ready,

    // registers
    input  logic [15:0] window,
    input  logic [15:0] late,
    input  logic [14:0] flush_cycles,
    input  logic        members_enable,
    input  logic        flush_cmd,
    input  logic        block_idle,
    input  logic        age_tick,
    output logic        epoch_last,
    output logic [5:0]  open_slots,
    output logic        hit_in,
    output logic        cluster_out,
    output logic        hit_lost,
    output logic        multi_match,
    output logic        busy,

    // member store access
    input  logic        member_request,
    input  logic        member_write,
    input  logic [7:0]  member_address,
    input  logic [31:0] member_wdata,
    output logic        member_done,
    output logic [31:0] member_rdata,

    // walk curve access
    input  logic        walk_request,
    input  logic        walk_write,
    input  logic [9:0]  walk_address,
    input  logic [7:0]  walk_wdata,
    output logic        walk_done,
    output logic [7:0]  walk_rdata,

    // record port
    output logic [63:0] rec_data,
    output logic        rec_valid,
    input  logic        rec_ready
);

    localparam int SEGMENT = 256 / SLOTS;
    localparam int GROUP   = 8;
    localparam int GROUPS  = (SLOTS + GROUP - 1) / GROUP;

    // ------------------------------------------------------------------------
    // Functions
    // ------------------------------------------------------------------------

    // Bit s is set when any bit below s is set (log-depth prefix OR)
    function automatic logic [SLOTS-1:0] any_below(logic [SLOTS-1:0] bits);
        logic [SLOTS-1:0] span;
        span = bits << 1;
        for (int step = 1; step < SLOTS; step = step * 2) begin
            span = span | (span << step);
        end
        return span;
    endfunction

    // the same for the few groups, one flat OR each
    function automatic logic [GROUPS-1:0] any_below_group(logic [GROUPS-1:0] bits);
        logic [GROUPS-1:0] span;
        for (int g = 0; g < GROUPS; g++) begin
            span[g] = 1'b0;
            for (int k = 0; k < g; k++) begin
                span[g] = span[g] | bits[k];
            end
        end
        return span;
    endfunction

    // ------------------------------------------------------------------------
    // Input stages
    // ------------------------------------------------------------------------

    // A hit passes a skid register (only while the engine holds), the entry
    // register, where its tests against every slot are made, and the match
    // stage. The skid register lets in_ready come straight from a flop.
    logic        skid_valid;
    hit_t        skid_hit;
    age_t        skid_age;
    logic        accept;
    logic        entry_valid;
    hit_t        entry;
    age_t        entry_age;
    logic        entry_load;
    logic        hit_valid;
    hit_t        hit;
    age_t        hit_age;
    age_t        hit_age_next;
    logic        hit_waited;
    logic        hit_load;
    logic        hit_leaves;
    logic        hit_stays;

    assign in_ready   = ~skid_valid;
    assign accept     = in_valid & ~skid_valid;
    assign hit_load   = ~hit_valid | hit_leaves;
    assign entry_load = ~entry_valid | hit_load;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid  <= 1'b0;
            entry_valid <= 1'b0;
            hit_valid   <= 1'b0;
            hit_waited  <= 1'b0;
        end else begin
            if (entry_load) begin
                skid_valid <= 1'b0;
            end else if (accept) begin
                skid_valid <= 1'b1;
            end

            if (entry_load) begin
                entry_valid <= skid_valid | accept;
            end

            if (hit_load) begin
                hit_valid  <= entry_valid;
                hit_waited <= 1'b0;
            end else if (hit_stays) begin
                hit_waited <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Hit bounds
    // ------------------------------------------------------------------------

    // The bounds are formed as the hit enters the entry register, to keep the
    // adders out of the slot tests. The window and the close distance are
    // held as 20-bit addends.
    hit_t        arriving;
    age_t        arriving_age;
    logic [19:0] window_up;
    logic [19:0] window_down;
    logic [19:0] window_close;
    logic [19:0] arriving_low;
    logic [19:0] arriving_high;
    logic [19:0] arriving_limit;
    logic [5:0]  entry_column_low;
    logic [5:0]  entry_column_high;
    logic [5:0]  entry_row_low;
    logic [5:0]  entry_row_high;
    logic [19:0] entry_time_low;
    logic [19:0] entry_time_high;
    logic [19:0] entry_time_limit;
    logic [5:0]  hit_column_low;
    logic [5:0]  hit_column_high;
    logic [5:0]  hit_row_low;
    logic [5:0]  hit_row_high;

    assign arriving     = skid_valid ? skid_hit : hit_t'(in_hit);
    assign arriving_age = skid_valid ? skid_age : in_age;
    assign hit_age_next = age_step(hit_age, age_tick);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_up    <= '0;
            window_down  <= '0;
            window_close <= '0;
        end else begin
            window_up    <= {4'd0, window};
            window_down  <= 20'd0 - {4'd0, window};
            window_close <= 20'd0 - {4'd0, window} - {4'd0, late};
        end
    end

    boerne_engine_sum #(
        .WIDTH (20)
    ) u_arriving_low (
        .a   (arriving.time_stamp),
        .b   (window_down),
        .sum (arriving_low)
    );

    boerne_engine_sum #(
        .WIDTH (20)
    ) u_arriving_high (
        .a   (arriving.time_stamp),
        .b   (window_up),
        .sum (arriving_high)
    );

    boerne_engine_sum #(
        .WIDTH (20)
    ) u_arriving_limit (
        .a   (arriving.time_stamp),
        .b   (window_close),
        .sum (arriving_limit)
    );

    always_ff @(posedge clk) begin
        if (accept) begin
            skid_hit <= hit_t'(in_hit);
            skid_age <= age_step(in_age, age_tick);
        end else begin
            skid_age <= age_step(skid_age, age_tick);
        end

        if (entry_load) begin
            entry_age <= age_step(arriving_age, age_tick);
        end else begin
            entry_age <= age_step(entry_age, age_tick);
        end

        if (hit_load) begin
            hit_age <= age_step(entry_age, age_tick);
        end else begin
            hit_age <= hit_age_next;
        end

        if (entry_load) begin
            entry             <= arriving;
            entry_column_low  <= (arriving.column == 6'd0)  ? 6'd0  : arriving.column - 6'd1;
            entry_column_high <= (arriving.column == 6'd63) ? 6'd63 : arriving.column + 6'd1;
            entry_row_low     <= (arriving.row == 6'd0)     ? 6'd0  : arriving.row - 6'd1;
            entry_row_high    <= (arriving.row == 6'd63)    ? 6'd63 : arriving.row + 6'd1;
            entry_time_low    <= arriving_low;
            entry_time_high   <= arriving_high;
            entry_time_limit  <= arriving_limit;
        end

        if (hit_load) begin
            hit             <= entry;
            hit_column_low  <= entry_column_low;
            hit_column_high <= entry_column_high;
            hit_row_low     <= entry_row_low;
            hit_row_high    <= entry_row_high;
        end
    end

    // ------------------------------------------------------------------------
    // Slots
    // ------------------------------------------------------------------------

    (* keep *) logic [SLOTS-1:0] slot_match;
    logic [SLOTS-1:0]        slot_open;
    logic [SLOTS-1:0]        slot_closing;
    logic [SLOTS-1:0]        slot_picked;
    logic [SLOTS-1:0][19:0]  slot_earliest;
    logic [SLOTS-1:0][5:0]   slot_column;
    logic [SLOTS-1:0][5:0]   slot_row;
    logic [SLOTS-1:0][9:0]   slot_tot;
    logic [SLOTS-1:0][7:0]   slot_scale;
    logic [SLOTS-1:0][19:0]  slot_energy;
    logic [SLOTS-1:0][5:0]   slot_size;
    logic [SLOTS-1:0]        slot_multi;
    logic [SLOTS-1:0]        slot_energy_saturated;
    logic [SLOTS-1:0]        slot_size_saturated;

    logic                    match_enable;
    logic [SLOTS-1:0]        join_hit;
    logic [SLOTS-1:0]        first_free;
    logic [SLOTS-1:0]        allocate;
    logic                    accumulate_valid;
    logic [SLOTS-1:0]        accumulate_onehot;
    logic [SLOTS-1:0]        accumulate_join;
    logic [SLOTS-1:0]        pick;
    logic [SLOTS-1:0]        release_slot;
    logic [SLOTS-1:0]        discard;

    logic [19:0]             energy_next;
    logic [5:0]              size_next;
    logic                    multi_next;
    logic                    energy_saturated_next;
    logic                    size_saturated_next;
    logic [19:0]             newest;
    logic [19:0]             newest_limit;
    logic                    newest_valid;
    logic                    newest_jump;
    logic                    close_all;

    // tests of the entry hit against the hit in the match stage
    logic prior_column_ge_low;
    logic prior_column_le_high;
    logic prior_row_ge_low;
    logic prior_row_le_high;
    logic prior_time_inside;
    logic prior_time_earlier;

    boerne_engine_window u_prior (
        .column         (entry.column),
        .row            (entry.row),
        .time_stamp     (entry.time_stamp),
        .time_low       (entry_time_low),
        .time_high      (entry_time_high),
        .column_low     (hit_column_low),
        .column_high    (hit_column_high),
        .row_low        (hit_row_low),
        .row_high       (hit_row_high),
        .earliest       (hit.time_stamp),
        .column_ge_low  (prior_column_ge_low),
        .column_le_high (prior_column_le_high),
        .row_ge_low     (prior_row_ge_low),
        .row_le_high    (prior_row_le_high),
        .time_inside    (prior_time_inside),
        .time_earlier   (prior_time_earlier)
    );

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        boerne_engine_slot u_slot (
            .clk                   (clk),
            .rst_n                 (rst_n),
            .next_column           (entry.column),
            .next_row              (entry.row),
            .next_time             (entry.time_stamp),
            .next_time_low         (entry_time_low),
            .next_time_high        (entry_time_high),
            .prior_column_ge_low   (prior_column_ge_low),
            .prior_column_le_high  (prior_column_le_high),
            .prior_row_ge_low      (prior_row_ge_low),
            .prior_row_le_high     (prior_row_le_high),
            .prior_time_inside     (prior_time_inside),
            .prior_time_earlier    (prior_time_earlier),
            .hit_column            (hit.column),
            .hit_row               (hit.row),
            .hit_time              (hit.time_stamp),
            .hit_tot               (hit.tot),
            .hit_scale             (hit.walk_scale),
            .hit_column_low        (hit_column_low),
            .hit_column_high       (hit_column_high),
            .hit_row_low           (hit_row_low),
            .hit_row_high          (hit_row_high),
            .match_enable          (match_enable),
            .match                 (slot_match[s]),
            .join_hit              (join_hit[s]),
            .allocate_keys         (first_free[s]),
            .allocate              (allocate[s]),
            .allocate_age          (hit_age_next),
            .accumulate            (accumulate_onehot[s]),
            .energy_next           (energy_next),
            .size_next             (size_next),
            .multi_next            (multi_next),
            .energy_saturated_next (energy_saturated_next),
            .size_saturated_next   (size_saturated_next),
            .newest_limit          (newest_limit),
            .newest_valid          (newest_valid),
            .close_all             (close_all),
            .age_tick              (age_tick),
            .pick                  (pick[s]),
            .release_slot          (release_slot[s]),
            .discard               (discard[s]),
            .open                  (slot_open[s]),
            .closing               (slot_closing[s]),
            .picked                (slot_picked[s]),
            .earliest              (slot_earliest[s]),
            .seed_column           (slot_column[s]),
            .seed_row              (slot_row[s]),
            .seed_tot              (slot_tot[s]),
            .seed_scale            (slot_scale[s]),
            .energy                (slot_energy[s]),
            .size                  (slot_size[s]),
            .multi                 (slot_multi[s]),
            .energy_saturated      (slot_energy_saturated[s]),
            .size_saturated        (slot_size_saturated[s])
        );
    end

    // ------------------------------------------------------------------------
    // Choice
    // ------------------------------------------------------------------------

    logic [GROUPS*GROUP-1:0] match_padded;
    logic [GROUPS-1:0]       group_below;
    logic [SLOTS-1:0]        match_below;
    logic [SLOTS-1:0]        free;
    logic                    any_match;
    logic                    any_free;
    logic                    any_closing;
    logic                    no_slot;
    logic                    hit_drop;

    // The priority is split into groups of eight, and the match and group
    // nets are kept, so that the mapper cannot fold the prefix into a chain.
    (* keep *) logic [GROUPS-1:0] group_match;

    assign match_padded = (GROUPS * GROUP)'(slot_match);

    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            group_match[g] = |match_padded[g * GROUP +: GROUP];
        end
        group_below = any_below_group(group_match);
        for (int s = 0; s < SLOTS; s++) begin
            match_below[s] = group_below[s / GROUP];
            for (int k = 0; k < SLOTS; k++) begin
                if (k / GROUP == s / GROUP && k < s) begin
                    match_below[s] = match_below[s] | slot_match[k];
                end
            end
        end
    end

    // hit_valid enters last, because it is known early. A stale hit joins
    // nothing, because its time cannot be ordered against the slots' times.
    assign match_enable = ~hit_waited & (hit_age != AGE_STALE);
    assign any_match    = |group_match;
    assign join_hit     = slot_match & ~match_below & {SLOTS{hit_valid}};

    assign free       = ~slot_open;
    assign first_free = free & ~any_below(free);
    assign any_free   = |free;
    assign allocate   = first_free & {SLOTS{hit_valid & ~any_match}};

    // A hit without a slot waits one cycle, until the closing flags reflect
    // its own time, and then stalls while a slot can still be freed.
    assign any_closing = |slot_closing;
    assign no_slot     = hit_valid & ~any_match & ~any_free;
    assign hit_drop    = no_slot & hit_waited & ~any_closing;
    assign hit_stays   = no_slot & ~hit_drop;
    assign hit_leaves  = hit_valid & ~hit_stays;

    // ------------------------------------------------------------------------
    // Accumulate stage
    // ------------------------------------------------------------------------

    logic                   accumulate_multi;
    logic [13:0]            accumulate_energy;
    logic [31:0]            accumulate_member;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulate_valid  <= 1'b0;
            accumulate_onehot <= '0;
            accumulate_join   <= '0;
        end else begin
            accumulate_valid  <= hit_valid & (any_match | any_free);
            accumulate_onehot <= join_hit | allocate;
            accumulate_join   <= join_hit;
        end
    end

    always_ff @(posedge clk) begin
        accumulate_multi  <= |(slot_match & match_below);
        accumulate_energy <= hit.energy;
        accumulate_member <= {hit.column, hit.row, hit.time_stamp};
    end

    // Totals of the joined slot, with any join of the cycle before landed. A
    // new slot starts from zero, because only joins select.
    logic [19:0] energy_before;
    logic [5:0]  size_before;
    logic        multi_before;
    logic        energy_saturated_before;
    logic        size_saturated_before;

    always_comb begin
        energy_before           = '0;
        size_before             = '0;
        multi_before            = 1'b0;
        energy_saturated_before = 1'b0;
        size_saturated_before   = 1'b0;
        for (int s = 0; s < SLOTS; s++) begin
            if (accumulate_join[s]) begin
                energy_before           = energy_before | slot_energy[s];
                size_before             = size_before | slot_size[s];
                multi_before            = multi_before | slot_multi[s];
                energy_saturated_before = energy_saturated_before | slot_energy_saturated[s];
                size_saturated_before   = size_saturated_before | slot_size_saturated[s];
            end
        end
    end

    logic [7:0] segment_base;

    always_comb begin
        segment_base = '0;
        for (int s = 0; s < SLOTS; s++) begin
            if (accumulate_onehot[s]) begin
                segment_base = segment_base | 8'(s * SEGMENT);
            end
        end
    end

    // Saturating sums. The energy sum wraps and its saturated flag is kept,
    // and the close pipe reports the largest value for a saturated sum, so
    // the carry out of the adder drives one flop instead of 20 selects.
    logic [20:0] energy_sum;
    logic        energy_overflow;
    logic        size_full;

    boerne_engine_sum #(
        .WIDTH (21)
    ) u_energy_sum (
        .a   ({1'b0, energy_before}),
        .b   ({7'd0, accumulate_energy}),
        .sum (energy_sum)
    );

    assign energy_overflow = energy_sum[20];
    assign size_full       = (size_before == 6'd63);

    assign energy_next           = energy_sum[19:0];
    assign size_next             = size_full ? 6'd63 : size_before + 6'd1;
    assign multi_next            = multi_before | accumulate_multi;
    assign energy_saturated_next = energy_saturated_before | energy_overflow;
    assign size_saturated_next   = size_saturated_before | size_full;

    // member write, first SEGMENT joins only
    logic        store_write;
    logic [7:0]  store_address;

    assign store_write   = accumulate_valid & (size_before < 6'(SEGMENT));
    assign store_address = segment_base + {2'd0, size_before};

    // ------------------------------------------------------------------------
    // Newest time
    // ------------------------------------------------------------------------

    // The newest time takes the hit in the entry register, one cycle before
    // it enters the match stage, so that the load does not wait for the
    // choice. A hit cannot match a slot that its own time closes, so the
    // earlier closing flags change no join. The limit newest - WINDOW - LATE
    // is registered with it, so the close compares start from flops.
    //
    // A hit 2^17 to 2^19 LSBs behind the newest time lies beyond any
    // WINDOW + LATE, so in legal traffic it can only follow a jump of more
    // than half the range. It is loaded as the newest time, and every open
    // slot is set closing, because all of them are stale.
    //
    // The newest time keeps the age of the hit that set it, and a stale hit
    // neither sets it nor counts as a jump.
    logic [19:0] newest_gap;
    logic        newest_behind;
    logic        newest_load;
    logic        entry_stale;
    age_t        newest_age;
    age_t        newest_age_next;
    logic        engine_holds;

    assign entry_stale     = (entry_age == AGE_STALE);
    assign newest_gap      = newest - entry.time_stamp;
    assign newest_behind   = (~newest_gap[19] & (newest_gap[18] | newest_gap[17])) | (newest_gap == 20'h80000);
    assign newest_load     = entry_valid & ~entry_stale & (~newest_valid | (|newest_gap[19:17]));
    assign newest_age_next = newest_load ? age_step(entry_age, age_tick) : age_step(newest_age, age_tick);
    assign engine_holds    = entry_valid | hit_valid | (|(slot_open & ~release_slot));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            newest       <= '0;
            newest_limit <= '0;
            newest_valid <= 1'b0;
            newest_age   <= '0;
            newest_jump  <= 1'b0;
        end else begin
            if (newest_load) begin
                newest       <= entry.time_stamp;
                newest_limit <= entry_time_limit;
            end else begin
                newest_limit <= newest + window_close;
            end
            newest_valid <= engine_holds & (newest_load | newest_valid) & (newest_age_next != AGE_STALE);
            newest_jump  <= entry_valid & ~entry_stale & newest_valid & newest_behind;
            newest_age   <= newest_age_next;
        end
    end

    // ------------------------------------------------------------------------
    // Age epoch
    // ------------------------------------------------------------------------

    // A tick every 7,500 cycles (100 us). Hits are aged in ticks from the
    // cycle the block takes them. A slot is set closing, and the newest time
    // stops being valid, at the eighth tick after the block took the hit that
    // opened or set it, 52,500 to 60,000 cycles later and so inside half the
    // time range. The count runs on the engine clock, which runs whenever a
    // hit is anywhere in the block or a slot is open, and the tick itself is
    // registered in the region wake logic.
    localparam logic [12:0] EPOCH_LAST = 13'd7499;

    logic [12:0] epoch_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_count <= '0;
        end else begin
            epoch_count <= epoch_last ? '0 : epoch_count + 13'd1;
        end
    end

    assign epoch_last = (epoch_count == EPOCH_LAST);

    // ------------------------------------------------------------------------
    // Flush idle count
    // ------------------------------------------------------------------------

    logic        engine_idle;
    logic [14:0] idle_count;
    logic [14:0] idle_next;
    logic        flush_idle;

    assign engine_idle = block_idle & ~skid_valid & ~entry_valid & ~hit_valid & ~accumulate_valid;
    // A count already past a lowered FLUSH flushes at the next idle cycle
    assign idle_next   = idle_count + 15'd1;
    assign flush_idle  = engine_idle & (idle_next >= flush_cycles);
    assign close_all   = flush_idle | flush_cmd | newest_jump;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_count <= '0;
        end else if (!engine_idle || flush_idle) begin
            idle_count <= '0;
        end else begin
            idle_count <= idle_next;
        end
    end

    // ------------------------------------------------------------------------
    // Close pipe
    // ------------------------------------------------------------------------

    logic        curve_read;
    logic [9:0]  curve_address;
    logic [7:0]  curve_data;
    logic        curve_waiting;
    logic        store_read;
    logic [7:0]  store_read_address;
    logic [31:0] store_data;
    logic        record_push;
    logic [63:0] record;
    logic [2:0]  record_count;
    logic        record_busy;
    logic        close_busy;

    boerne_close_walk #(
        .SLOTS (SLOTS)
    ) u_close (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .slot_closing          (slot_closing),
        .slot_picked           (slot_picked),
        .slot_earliest         (slot_earliest),
        .slot_column           (slot_column),
        .slot_row              (slot_row),
        .slot_tot              (slot_tot),
        .slot_scale            (slot_scale),
        .slot_energy           (slot_energy),
        .slot_size             (slot_size),
        .slot_multi            (slot_multi),
        .slot_energy_saturated (slot_energy_saturated),
        .slot_size_saturated   (slot_size_saturated),
        .members_enable        (members_enable),
        .pick                  (pick),
        .release_slot          (release_slot),
        .discard               (discard),
        .curve_read            (curve_read),
        .curve_address         (curve_address),
        .curve_data            (curve_data),
        .curve_waiting         (curve_waiting),
        .store_read            (store_read),
        .store_address         (store_read_address),
        .store_data            (store_data),
        .record_push           (record_push),
        .record                (record),
        .record_count          (record_count),
        .cluster_out           (cluster_out),
        .busy                  (close_busy)
    );

    // ------------------------------------------------------------------------
    // Memories and record port
    // ------------------------------------------------------------------------

    boerne_member_store u_members (
        .clk           (clk_member),
        .rst_n         (rst_n),
        .write_enable  (store_write),
        .write_address (store_address),
        .write_data    (accumulate_member),
        .read_enable   (store_read),
        .read_address  (store_read_address),
        .read_data     (store_data),
        .bus_request   (member_request),
        .bus_write     (member_write),
        .bus_address   (member_address),
        .bus_wdata     (member_wdata),
        .bus_done      (member_done),
        .bus_rdata     (member_rdata)
    );

    boerne_walk_curve u_curve (
        .clk          (clk_walk),
        .rst_n        (rst_n),
        .read_enable  (curve_read),
        .read_address (curve_address),
        .read_data    (curve_data),
        .bus_request  (walk_request),
        .bus_write    (walk_write),
        .bus_address  (walk_address),
        .bus_wdata    (walk_wdata),
        .bus_done     (walk_done),
        .bus_rdata    (walk_rdata),
        .bus_waiting  (curve_waiting)
    );

    boerne_record_port u_record (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (record_push),
        .record    (record),
        .count     (record_count),
        .busy      (record_busy),
        .rec_data  (rec_data),
        .rec_valid (rec_valid),
        .rec_ready (rec_ready)
    );

    // ------------------------------------------------------------------------
    // Status and count pulses
    // ------------------------------------------------------------------------

    // The open slots are counted up and down rather than added from the
    // flags. The mapper otherwise derives the free-slot test from that sum.
    logic opened;
    logic released;

    assign opened = accumulate_valid & ~(|accumulate_join);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            released    <= 1'b0;
            open_slots  <= '0;
            hit_in      <= 1'b0;
            hit_lost    <= 1'b0;
            multi_match <= 1'b0;
        end else begin
            released    <= |release_slot;
            open_slots  <= open_slots + {5'd0, opened} - {5'd0, released};
            hit_in      <= accumulate_valid;
            hit_lost    <= hit_drop;
            multi_match <= accumulate_valid & accumulate_multi;
        end
    end

    assign busy = skid_valid | entry_valid | hit_valid | accumulate_valid | (|slot_open) | close_busy | record_busy
                | hit_in | hit_lost | multi_match | cluster_out;

endmodule
