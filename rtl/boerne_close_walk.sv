// ============================================================================
// boerne_close_walk.sv
// Close arbiter, walk correction and record build
// ============================================================================

module boerne_close_walk #(
    parameter int SLOTS = 24
) (
    input  logic                   clk,
    input  logic                   rst_n,

    // slot state
    input  logic [SLOTS-1:0]       slot_closing,
    input  logic [SLOTS-1:0]       slot_picked,
    input  logic [SLOTS-1:0][19:0] slot_earliest,
    input  logic [SLOTS-1:0][5:0]  slot_column,
    input  logic [SLOTS-1:0][5:0]  slot_row,
    input  logic [SLOTS-1:0][9:0]  slot_tot,
    input  logic [SLOTS-1:0][7:0]  slot_scale,
    input  logic [SLOTS-1:0][19:0] slot_energy,
    input  logic [SLOTS-1:0][5:0]  slot_size,
    input  logic [SLOTS-1:0]       slot_multi,
    input  logic [SLOTS-1:0]       slot_energy_saturated,
    input  logic [SLOTS-1:0]       slot_size_saturated,
    input  logic                   members_enable,
    output logic [SLOTS-1:0]       pick,
    output logic [SLOTS-1:0]       release_slot,
    output logic [SLOTS-1:0]       discard,

    // walk curve read
    output logic                   curve_read,
    output logic [9:0]             curve_address,
    input  logic [7:0]             curve_data,
    input  logic                   curve_waiting,

    // member store read
    output logic                   store_read,
    output logic [7:0]             store_address,
    input  logic [31:0]            store_data,

    // record port
    output logic                   record_push,
    output logic [63:0]            record,
    input  logic [2:0]             record_count,

    output logic                   cluster_out,
    output logic                   busy
);

    localparam int SEGMENT   = 256 / SLOTS;
    localparam int SLOT_BITS = $clog2(SLOTS);

    // ------------------------------------------------------------------------
    // Functions
    // ------------------------------------------------------------------------

    function automatic logic [SLOTS-1:0] any_below(logic [SLOTS-1:0] bits);
        logic [SLOTS-1:0] span;
        span = bits << 1;
        for (int step = 1; step < SLOTS; step = step * 2) begin
            span = span | (span << step);
        end
        return span;
    endfunction

    function automatic logic [SLOT_BITS-1:0] encode(logic [SLOTS-1:0] onehot);
        logic [SLOT_BITS-1:0] index;
        index = '0;
        for (int s = 0; s < SLOTS; s++) begin
            if (onehot[s]) begin
                index = index | SLOT_BITS'(s);
            end
        end
        return index;
    endfunction

    function automatic logic [SLOTS-1:0] decode(logic [SLOT_BITS-1:0] index);
        logic [SLOTS-1:0] onehot;
        for (int s = 0; s < SLOTS; s++) begin
            onehot[s] = (index == SLOT_BITS'(s));
        end
        return onehot;
    endfunction

    // ------------------------------------------------------------------------
    // Pick
    // ------------------------------------------------------------------------

    // A closing slot is picked whenever it is not in the pipe and the output
    // FIFO has room. A cluster that finds the FIFO full at the end of the
    // pipe is dropped there and picked again later, so the pipe never stalls
    // and needs no credits. A waiting walk curve write gets a cycle without a
    // pick, so that it never waits for long. The curve address is selected
    // without the pick enable, which comes from the far walk curve macro, and
    // is read only with a pick.
    logic                 member_phase;
    logic                 record_room;
    logic                 pick_enable;
    logic [SLOTS-1:0]     candidate;
    logic [SLOTS-1:0]     first_candidate;
    logic                 pick_valid;

    assign record_room     = ~record_count[2];
    assign pick_enable     = record_room & ~member_phase & ~curve_waiting;
    assign candidate       = slot_closing & ~slot_picked;
    assign first_candidate = candidate & ~any_below(candidate);
    assign pick            = first_candidate & {SLOTS{pick_enable}};
    assign pick_valid      = (|candidate) & pick_enable;

    always_comb begin
        curve_address = '0;
        for (int s = 0; s < SLOTS; s++) begin
            if (first_candidate[s]) begin
                curve_address = curve_address | slot_tot[s];
            end
        end
    end

    assign curve_read = pick_valid;

    // ------------------------------------------------------------------------
    // Stages one and two
    // ------------------------------------------------------------------------

    logic                 stage1_valid;
    logic [SLOT_BITS-1:0] stage1_index;
    logic                 stage1_members;
    logic                 stage2_valid;
    logic [SLOT_BITS-1:0] stage2_index;
    logic                 stage2_members;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else begin
            stage1_valid <= pick_valid;
            stage2_valid <= stage1_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage1_index   <= encode(pick);
        stage1_members <= members_enable;
        stage2_index   <= stage1_index;
        stage2_members <= stage1_members;
    end

    // ------------------------------------------------------------------------
    // Slot read
    // ------------------------------------------------------------------------

    // Energy and size are read two cycles after the pick, when the last
    // join's accumulation has landed.
    logic [SLOTS-1:0] stage2_onehot;
    logic [19:0]      read_time;
    logic [5:0]       read_column;
    logic [5:0]       read_row;
    logic [7:0]       read_scale;
    logic [19:0]      read_energy;
    logic [5:0]       read_size;
    logic [2:0]       read_flags;

    assign stage2_onehot = decode(stage2_index);

    always_comb begin
        read_time   = '0;
        read_column = '0;
        read_row    = '0;
        read_scale  = '0;
        read_energy = '0;
        read_size   = '0;
        read_flags  = '0;
        for (int s = 0; s < SLOTS; s++) begin
            if (stage2_onehot[s]) begin
                read_time   = read_time | slot_earliest[s];
                read_column = read_column | slot_column[s];
                read_row    = read_row | slot_row[s];
                read_scale  = read_scale | slot_scale[s];
                read_energy = read_energy | slot_energy[s];
                read_size   = read_size | slot_size[s];
                read_flags  = read_flags | {slot_multi[s], slot_energy_saturated[s], slot_size_saturated[s]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage three: walk product
    // ------------------------------------------------------------------------

    logic                 stage3_valid;
    logic [SLOT_BITS-1:0] stage3_index;
    logic                 stage3_members;
    logic [19:0]          stage3_time;
    logic [5:0]           stage3_column;
    logic [5:0]           stage3_row;
    logic [7:0]           stage3_scale;
    logic [19:0]          stage3_energy;
    logic [5:0]           stage3_size;
    logic [2:0]           stage3_flags;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage3_index   <= stage2_index;
        stage3_members <= stage2_members;
        stage3_time    <= read_time;
        stage3_column  <= read_column;
        stage3_row     <= read_row;
        stage3_scale   <= read_scale;
        stage3_energy  <= read_energy;
        stage3_size    <= read_size;
        stage3_flags   <= read_flags;
    end

    logic [9:0] walk;

    assign walk = 10'(({8'd0, curve_data} * {8'd0, stage3_scale}) >> 6);

    // ------------------------------------------------------------------------
    // Stage four: corrected time and summary
    // ------------------------------------------------------------------------

    logic                 stage4_valid;
    logic [SLOT_BITS-1:0] stage4_index;
    logic                 stage4_members;
    logic [19:0]          stage4_time;
    logic [5:0]           stage4_column;
    logic [5:0]           stage4_row;
    logic [9:0]           stage4_walk;
    logic [9:0]           stage4_upper_less;
    logic [19:0]          stage4_energy;
    logic [5:0]           stage4_size;
    logic [2:0]           stage4_flags;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4_valid <= 1'b0;
        end else begin
            stage4_valid <= stage3_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage4_index      <= stage3_index;
        stage4_members    <= stage3_members;
        stage4_time       <= stage3_time;
        stage4_upper_less <= stage3_time[19:10] - 10'd1;
        stage4_column     <= stage3_column;
        stage4_row        <= stage3_row;
        stage4_walk       <= walk;
        stage4_energy     <= stage3_energy;
        stage4_size       <= stage3_size;
        stage4_flags      <= stage3_flags;
    end

    logic [10:0] lower_difference;
    logic [19:0] corrected_time;
    logic        truncated;
    logic [19:0] energy_total;
    logic [63:0] summary;
    logic        summary_push;

    // The walk is at most ten bits, so the upper half of the corrected time
    // is either the seed's or its decrement, which is formed a stage earlier.
    assign lower_difference = {1'b0, stage4_time[9:0]} - {1'b0, stage4_walk};
    assign corrected_time   = {lower_difference[10] ? stage4_upper_less : stage4_time[19:10],
                               lower_difference[9:0]};
    assign truncated        = (stage4_size > 6'(SEGMENT));
    assign energy_total     = stage4_flags[1] ? 20'hFFFFF : stage4_energy;
    assign summary          = {corrected_time, stage4_column, stage4_row, energy_total, stage4_size,
                               stage4_members, truncated, stage4_flags, 1'b0};

    assign summary_push = stage4_valid & ~member_phase & record_room;

    // ------------------------------------------------------------------------
    // Member readout
    // ------------------------------------------------------------------------

    // Each record reserves its FIFO entry when its first word is read, so the
    // member records follow their summary without a gap.
    logic [SLOT_BITS-1:0] member_index;
    logic [7:0]           member_base;
    logic [4:0]           member_total;
    logic [4:0]           member_word;
    logic [2:0]           member_reserved;
    logic [2:0]           tag_valid;
    logic [2:0]           tag_odd;
    logic [2:0]           tag_last;
    logic [31:0]          member_first;
    logic                 member_issue;
    logic                 member_push;
    logic                 member_done;
    logic [63:0]          member_record;
    logic [3:0]           committed;
    logic [7:0]           stage4_base;
    logic [4:0]           stage4_total;

    always_comb begin
        stage4_base = '0;
        for (int s = 0; s < SLOTS; s++) begin
            if (stage4_index == SLOT_BITS'(s)) begin
                stage4_base = 8'(s * SEGMENT);
            end
        end
    end

    assign stage4_total = (stage4_size > 6'(SEGMENT)) ? 5'(SEGMENT) : stage4_size[4:0];

    assign committed     = {1'b0, record_count} + {1'b0, member_reserved};
    assign member_issue  = member_phase & (member_word != member_total)
                         & (member_word[0] | (committed < 4'd4));
    assign store_read    = member_issue;
    assign store_address = member_base + {3'd0, member_word};

    assign member_push   = tag_valid[2] & (tag_odd[2] | tag_last[2]);
    assign member_done   = member_push & tag_last[2];
    assign member_record = tag_odd[2] ? {member_first, store_data} : {store_data, 32'd0};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            member_phase    <= 1'b0;
            member_word     <= '0;
            member_reserved <= '0;
            tag_valid       <= '0;
        end else begin
            if (summary_push && stage4_members) begin
                member_phase <= 1'b1;
            end else if (member_done) begin
                member_phase <= 1'b0;
            end

            if (summary_push && stage4_members) begin
                member_word <= '0;
            end else if (member_issue) begin
                member_word <= member_word + 5'd1;
            end

            member_reserved <= member_reserved + {2'd0, member_issue & ~member_word[0]}
                                               - {2'd0, member_push};
            tag_valid <= {tag_valid[1:0], member_issue};
        end
    end

    always_ff @(posedge clk) begin
        if (summary_push && stage4_members) begin
            member_index <= stage4_index;
            member_base  <= stage4_base;
            member_total <= stage4_total;
        end
        tag_odd  <= {tag_odd[1:0], member_word[0]};
        tag_last <= {tag_last[1:0], member_word == member_total - 5'd1};
        if (tag_valid[2] && !tag_odd[2]) begin
            member_first <= store_data;
        end
    end

    // ------------------------------------------------------------------------
    // Record and slot release
    // ------------------------------------------------------------------------

    assign record_push = summary_push | member_push;
    assign record      = member_push ? member_record : summary;

    assign release_slot = (decode(stage4_index) & {SLOTS{summary_push & ~stage4_members}})
                        | (decode(member_index) & {SLOTS{member_done}});
    assign discard      = decode(stage4_index) & {SLOTS{stage4_valid & ~summary_push}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cluster_out <= 1'b0;
        end else begin
            cluster_out <= summary_push;
        end
    end

    assign busy = stage1_valid | stage2_valid | stage3_valid | stage4_valid | member_phase;

endmodule
