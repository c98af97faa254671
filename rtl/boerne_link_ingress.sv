// ============================================================================
// boerne_link_ingress.sv
// Link capture, asynchronous hit FIFO and stall
// ============================================================================

module boerne_link_ingress
    import boerne_pkg::*;
(
    input  logic                  clk_col,
    input  logic                  rst_col_n,
    input  logic                  clk_core,
    input  logic                  clk_region,
    input  logic                  rst_core_n,
    input  logic                  test_mode,

    input  logic [LINK_WIDTH-1:0] link_data,
    input  logic                  link_valid,
    output logic                  link_stall,

    output logic [WORD_WIDTH-1:0] head_word,
    output age_t                  head_age,
    output logic                  empty,
    output logic                  nonempty,
    output logic                  arriving,
    input  logic                  pop,

    input  logic                  time_step,
    input  logic                  age_tick,
    input  logic                  pipe_busy,
    input  logic                  head_keep,
    input  logic [7:0]            catchup_cycles,
    output logic                  catch_up
);

    localparam int DEPTH = 16;

    // ------------------------------------------------------------------------
    // Link status handshake
    // ------------------------------------------------------------------------

    // Neither reset moves the write pointer. The column side clears it only
    // while it sees the core holding its read side idle, and the core leaves
    // that hold only once its synchronized pointer reads zero, so the read
    // side never takes the clear for a write.
    logic core_link_up;
    logic read_hold;
    logic col_link_up;
    logic write_cleared;
    logic write_clear;
    logic core_up_seen;
    logic hold_seen;
    logic col_up_seen;
    logic col_ready;
    logic core_ready;
    logic write_zero;

    boerne_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_core_up_sync (
        .clk      (clk_col),
        .rst_n    (rst_col_n),
        .async_in (core_link_up),
        .sync_out (core_up_seen)
    );

    boerne_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_read_hold_sync (
        .clk      (clk_col),
        .rst_n    (rst_col_n),
        .async_in (read_hold),
        .sync_out (hold_seen)
    );

    // Clear at one edge, raise the flag at the next
    assign write_clear = ~col_link_up & core_up_seen & hold_seen;

    always_ff @(posedge clk_col or negedge rst_col_n) begin
        if (!rst_col_n) begin
            col_link_up   <= 1'b0;
            write_cleared <= 1'b0;
        end else if (!core_up_seen) begin
            col_link_up   <= 1'b0;
            write_cleared <= 1'b0;
        end else if (write_clear) begin
            col_link_up   <= write_cleared;
            write_cleared <= 1'b1;
        end
    end

    assign col_ready = col_link_up & core_up_seen & ~hold_seen;

    // Reset value 1 makes a fresh core wait for the column side to drop
    boerne_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_col_up_sync (
        .clk      (clk_core),
        .rst_n    (rst_core_n),
        .async_in (col_link_up),
        .sync_out (col_up_seen)
    );

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            core_link_up <= 1'b0;
            read_hold    <= 1'b1;
        end else if (!col_up_seen) begin
            core_link_up <= 1'b1;
            read_hold    <= 1'b1;
        end else if (core_link_up && write_zero) begin
            read_hold    <= 1'b0;
        end
    end

    assign core_ready = col_up_seen & ~read_hold;

    // ------------------------------------------------------------------------
    // Capture register
    // ------------------------------------------------------------------------
    logic                  accept;
    logic                  capture_clk;
    logic [WORD_WIDTH-1:0] capture_word;
    logic                  capture_valid;

    assign accept = link_valid & ~link_stall;

    boerne_clock_gate u_capture_gate (
        .clk       (clk_col),
        .enable    (accept),
        .test_mode (test_mode),
        .gated_clk (capture_clk)
    );

    logic [2:0]            entry_age;
    logic [2:0]            capture_age;

    always_ff @(posedge capture_clk) begin
        capture_word <= link_data[WORD_WIDTH-1:0];
        capture_age  <= entry_age;
    end

    always_ff @(posedge clk_col or negedge rst_col_n) begin
        if (!rst_col_n) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= accept & col_ready;
        end
    end

    // The word gates take their enable from this unreset copy, so that a
    // reset asserted at a write edge cannot split the word from its pointer
    // step. A word stored without a step is never read.
    logic capture_loaded;

    always_ff @(posedge clk_col) begin
        capture_loaded <= accept;
    end

    // ------------------------------------------------------------------------
    // FIFO storage
    // ------------------------------------------------------------------------
    logic [WORD_WIDTH+2:0] fifo_word [DEPTH];
    logic [4:0]            write_pointer;
    logic [4:0]            write_gray;
    logic [4:0]            read_pointer;
    logic [4:0]            read_gray;
    logic                  write_enable;

    logic [DEPTH-1:0]      word_enable;

    assign write_enable = capture_valid & col_ready;
    assign word_enable  = DEPTH'(capture_loaded) << write_pointer[3:0];

    // The word enables are decoded outside the loop, because Icarus rejects
    // the loop index in a port expression next to an indexed array assignment
    for (genvar i = 0; i < DEPTH; i++) begin : g_word
        logic word_clk;

        boerne_clock_gate u_word_gate (
            .clk       (clk_col),
            .enable    (word_enable[i]),
            .test_mode (test_mode),
            .gated_clk (word_clk)
        );

        logic [WORD_WIDTH+2:0] word;

        always_ff @(posedge word_clk) begin
            word <= {capture_age, capture_word};
        end

        assign fifo_word[i] = word;
    end

    logic [2:0] wait_age;

    assign {wait_age, head_word} = fifo_word[read_pointer[3:0]];

    // ------------------------------------------------------------------------
    // Write side and stall
    // ------------------------------------------------------------------------
    logic [4:0] read_gray_col;
    logic [4:0] read_pointer_col;
    logic [4:0] write_pointer_next;
    logic [4:0] fill;
    logic [5:0] committed;

    boerne_sync #(
        .WIDTH       (5),
        .RESET_VALUE (5'd0)
    ) u_read_pointer_sync (
        .clk      (clk_col),
        .rst_n    (rst_col_n),
        .async_in (read_gray),
        .sync_out (read_gray_col)
    );

    assign read_pointer_col   = gray_to_bin(read_gray_col);
    assign write_pointer      = gray_to_bin(write_gray);
    assign write_pointer_next = write_pointer + 5'(write_enable);

    // The read pointer seen here is late, so the count never underestimates
    assign fill      = write_pointer_next - read_pointer_col;
    assign committed = {1'b0, fill} + 6'(accept);

    // Only the Gray count is stored and it has no reset, so a reset asserted
    // at a write edge leaves it at either neighbour and never elsewhere.
    always_ff @(posedge clk_col) begin
        if (write_clear) begin
            write_gray <= '0;
        end else if (write_enable) begin
            write_gray <= bin_to_gray(write_pointer_next);
        end
    end

    always_ff @(posedge clk_col or negedge rst_col_n) begin
        if (!rst_col_n) begin
            link_stall <= 1'b1;
        end else if (!col_ready) begin
            link_stall <= 1'b1;
        end else begin
            link_stall <= (committed >= 6'(DEPTH));
        end
    end

    // ------------------------------------------------------------------------
    // Matrix wait
    // ------------------------------------------------------------------------
    // A word that the matrix holds behind the stall is as old as its wait,
    // which is counted in steps of 1024 clk_col periods, a quarter of an age
    // tick. The words queued behind it follow it at once, so their age is
    // read from their time stamps against the matrix time, which is the held
    // word's time stamp plus its wait, counted on. The span runs from one
    // step before the held word's time stamp to the matrix time, and the
    // backlog ends at the first word at the matrix time or outside the span. After a wait of nearly the whole range the stamps cannot be
    // ordered, so every word is stale until the matrix presents none. The
    // age goes into the FIFO in whole ticks, rounded up, with 7 for stale.
    logic       presented_held;
    logic       wait_clk;
    logic       wait_enable;
    logic [5:0] wait_steps;
    logic       backlog;
    logic       backlog_unknown;
    logic [5:0] backlog_first;
    logic [5:0] backlog_span;
    logic [5:0] word_steps;
    logic [5:0] word_offset;
    logic [5:0] word_lag;
    logic [5:0] entry_lag;
    logic       backlog_start;
    logic       backlog_word;
    logic       word_current;

    assign presented_held = link_valid & link_stall;

    assign wait_enable = time_step | accept | (wait_steps != 6'd0) | ~col_ready | backlog_unknown;

    boerne_clock_gate u_wait_gate (
        .clk       (clk_col),
        .enable    (wait_enable),
        .test_mode (test_mode),
        .gated_clk (wait_clk)
    );

    // Age of the word taken at this edge
    assign word_steps    = link_data[WORD_TIME_LSB+TIME_WIDTH-1 -: 6];
    assign backlog_start = (wait_steps != 6'd0) & ~backlog;
    assign word_offset   = word_steps - backlog_first + 6'd1;
    assign backlog_word  = backlog & (word_offset <= backlog_span);
    assign word_lag      = backlog_span - word_offset;
    assign word_current  = ~backlog_word | (word_lag == 6'd0);
    assign entry_lag     = backlog_word ? word_lag : wait_steps;

    always_comb begin
        if (backlog & backlog_unknown) begin
            entry_age = 3'd7;
        end else if (entry_lag >= 6'd25) begin
            entry_age = 3'd7;
        end else begin
            entry_age = entry_lag[4:2] + 3'(entry_lag[1:0] != 2'd0);
        end
    end

    // Wait and backlog
    always_ff @(posedge wait_clk or negedge rst_col_n) begin
        if (!rst_col_n) begin
            wait_steps      <= '0;
            backlog         <= 1'b0;
            backlog_unknown <= 1'b0;
            backlog_first   <= '0;
            backlog_span    <= '0;
        end else begin
            if (!presented_held) begin
                wait_steps <= '0;
            end else if (time_step && wait_steps != 6'h3F) begin
                wait_steps <= wait_steps + 6'd1;
            end

            if (!col_ready) begin
                backlog         <= 1'b0;
                backlog_unknown <= 1'b0;
            end else if (accept && backlog_start) begin
                backlog         <= 1'b1;
                backlog_unknown <= (wait_steps >= 6'd62);
                backlog_first   <= word_steps;
                backlog_span    <= wait_steps + 6'd1 + 6'(time_step);
            end else begin
                if (backlog_unknown) begin
                    if (!link_valid) begin
                        backlog         <= 1'b0;
                        backlog_unknown <= 1'b0;
                    end
                end else if (accept && word_current) begin
                    backlog <= 1'b0;
                end
                if (time_step) begin
                    backlog_span <= backlog_span + 6'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------
    logic [4:0] write_gray_core;
    logic [4:0] write_view;
    logic [4:0] write_view_next;
    logic [4:0] read_pointer_next;
    logic       write_step;
    logic       read_advance;
    logic       single;

    boerne_sync #(
        .WIDTH       (5),
        .RESET_VALUE (5'd0)
    ) u_write_pointer_sync (
        .clk      (clk_core),
        .rst_n    (rst_core_n),
        .async_in (write_gray),
        .sync_out (write_gray_core)
    );

    // A written pointer moves at most one Gray step between core samples, and
    // no reset moves it, so any other value is ignored.
    assign write_zero        = (write_gray_core == '0);
    assign write_step        = (write_gray_core == bin_to_gray(write_view + 5'd1));
    assign write_view_next   = write_view + 5'(write_step);
    assign read_advance      = pop & ~empty;
    assign read_pointer_next = read_pointer + 5'(read_advance);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            write_view   <= '0;
            read_pointer <= '0;
            read_gray    <= '0;
            empty        <= 1'b1;
            single       <= 1'b0;
        end else if (!core_ready) begin
            write_view   <= '0;
            read_pointer <= '0;
            read_gray    <= '0;
            empty        <= 1'b1;
            single       <= 1'b0;
        end else begin
            write_view   <= write_view_next;
            read_pointer <= read_pointer_next;
            read_gray    <= bin_to_gray(read_pointer_next);
            empty        <= (read_pointer_next == write_view_next);
            single       <= (read_pointer_next + 5'd1 == write_view_next);
        end
    end

    assign nonempty = ~empty;

    // ------------------------------------------------------------------------
    // Head age
    // ------------------------------------------------------------------------
    // At each epoch tick the readable end of the FIFO is noted, and a mark
    // holds while words taken before that tick are still unread. The marks
    // run from one to eight ticks back, so the head's age is the number of
    // marks held, to which the word's age from its matrix wait is added. The
    // marks are on the region clock, which runs while the FIFO holds a word,
    // and they are all clear once it is empty.
    localparam int MARKS = 8;

    logic [MARKS-1:0][4:0] mark_pointer;
    logic [MARKS-1:0]      mark_held;

    always_ff @(posedge clk_region) begin
        if (age_tick) begin
            mark_pointer <= {mark_pointer[MARKS-2:0], write_view};
        end
    end

    always_ff @(posedge clk_region or negedge rst_core_n) begin
        if (!rst_core_n) begin
            mark_held <= '0;
        end else if (!core_ready) begin
            mark_held <= '0;
        end else begin
            for (int m = 0; m < MARKS; m++) begin
                if (age_tick) begin
                    if (m == 0) begin
                        mark_held[m] <= (read_pointer_next != write_view);
                    end else begin
                        mark_held[m] <= mark_held[m-1] & (read_pointer_next != mark_pointer[m-1]);
                    end
                end else begin
                    mark_held[m] <= mark_held[m] & (read_pointer_next != mark_pointer[m]);
                end
            end
        end
    end

    age_t                 held_age;
    logic [AGE_WIDTH:0]   age_sum;

    always_comb begin
        held_age = '0;
        for (int m = 0; m < MARKS; m++) begin
            if (mark_held[m]) begin
                held_age = age_t'(m + 1);
            end
        end
    end

    // The age from the matrix wait comes with the word, 7 marking it stale
    assign age_sum  = (wait_age == 3'd7) ? {1'b0, AGE_STALE} : {2'b0, wait_age} + {1'b0, held_age};
    assign head_age = (age_sum >= {1'b0, AGE_STALE}) ? AGE_STALE : age_sum[AGE_WIDTH-1:0];

    // ------------------------------------------------------------------------
    // Early wake
    // ------------------------------------------------------------------------
    // The capture valid leads the FIFO write by one clk_col period. Waking the
    // link region from it opens the gate within two core cycles of the write,
    // where the empty flag would take three to four. It only opens the clock,
    // and the empty flag still qualifies the head word.
    boerne_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_capture_valid_sync (
        .clk      (clk_core),
        .rst_n    (rst_core_n),
        .async_in (capture_valid),
        .sync_out (arriving)
    );

    // ------------------------------------------------------------------------
    // Catch-up flag
    // ------------------------------------------------------------------------
    logic       stall_core;
    logic       stalled;
    logic       stalled_next;
    logic       waited;
    logic       waited_next;
    logic       fifo_holds;
    logic       drained;
    logic       quiet;
    logic [7:0] quiet_count;
    logic [7:0] quiet_count_load;
    logic [8:0] quiet_count_next;

    boerne_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_stall_sync (
        .clk      (clk_core),
        .rst_n    (rst_core_n),
        .async_in (link_stall),
        .sync_out (stall_core)
    );

    // Words that the pipe will drop are no backlog, so a FIFO that holds only
    // such a word at its head counts as drained
    assign fifo_holds       = ~empty & (head_keep | ~single);
    assign drained          = ~fifo_holds & ~pipe_busy;
    assign quiet            = ~stall_core & drained;
    assign quiet_count_next = {1'b0, quiet_count} + 9'd1;

    // stall cause, counted out over CATCHUP quiet cycles
    always_comb begin
        stalled_next     = stalled;
        quiet_count_load = '0;
        if (stall_core) begin
            stalled_next = 1'b1;
        end else if (stalled && quiet) begin
            if (quiet_count_next >= {1'b0, catchup_cycles}) begin
                stalled_next = 1'b0;
            end else begin
                quiet_count_load = quiet_count_next[7:0];
            end
        end
    end

    // A word that waits for a credit is as late as one held by a stall. Its
    // backlog lies wholly in the FIFO and the pipe, so this cause ends once
    // neither holds a hit. It is read back from catch_up, which is exact
    // because the stall cause clears only in a cycle in which both are
    // drained.
    assign waited      = catch_up & ~stalled;
    assign waited_next = (fifo_holds & ~pop) | (waited & ~drained);

    // catch_up is a flop of its own, so the merger's selection starts at a flop
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            stalled     <= 1'b1;
            catch_up    <= 1'b1;
            quiet_count <= '0;
        end else begin
            stalled     <= stalled_next;
            catch_up    <= stalled_next | waited_next;
            quiet_count <= quiet_count_load;
        end
    end

endmodule
