// ============================================================================
// boerne_hpu_tb.sv
// Self-checking testbench of the hit processing unit
// ============================================================================

`timescale 1ns/1ps

module boerne_hpu_tb;

    // ------------------------------------------------------------------------
    // Stimulus file layout
    // ------------------------------------------------------------------------

    localparam int LINKS          = 8;
    localparam int LINK_DEPTH     = 8192;
    localparam int EXPECT_DEPTH   = 32768;
    localparam int GROUP_DEPTH    = 8192;
    localparam int ACTION_DEPTH   = 4096;
    localparam int QUEUE_DEPTH    = 512;
    localparam int LOAD_DEPTH     = 4096;

    localparam int PARAM_COEF_COUNT      = 0;
    localparam int PARAM_WALK_COUNT      = 1;
    localparam int PARAM_LINK_COUNT      = 2;
    localparam int PARAM_EXPECT_COUNT    = 10;
    localparam int PARAM_ACTION_COUNT    = 11;
    localparam int PARAM_GROUP_COUNT     = 12;
    localparam int PARAM_SLOTS           = 13;
    localparam int PARAM_STEADY_START    = 14;
    localparam int PARAM_STEADY_END      = 15;
    localparam int PARAM_HIT_COUNT       = 16;
    localparam int PARAM_CLUSTER_COUNT   = 17;
    localparam int PARAM_LOST_COUNT      = 18;
    localparam int PARAM_MULTI_COUNT     = 19;
    localparam int PARAM_THRESHOLD_COUNT = 20;
    localparam int PARAM_COLUMN_ERRORS   = 21;
    localparam int PARAM_READY           = 29;
    localparam int PARAM_WATCHDOG_US     = 31;
    localparam int PARAM_SEED            = 32;
    localparam int PARAM_TEST_RESET      = 34;

    localparam logic [31:0] UNCHECKED      = 32'hFFFF_FFFF;
    localparam logic [31:0] FROM_TRANSFERS = 32'hFFFF_FFFE;

    localparam logic [7:0] ACTION_WRITE       = 8'h01;
    localparam logic [7:0] ACTION_READ        = 8'h02;
    localparam logic [7:0] ACTION_READY       = 8'h03;
    localparam logic [7:0] ACTION_RESET       = 8'h04;
    localparam logic [7:0] ACTION_STALL_CLEAR = 8'h05;
    localparam logic [7:0] ACTION_STALL_CHECK = 8'h06;
    localparam logic [7:0] ACTION_WRITE_ERROR = 8'h08;
    localparam logic [7:0] ACTION_READ_ERROR  = 8'h0A;
    localparam logic [7:0] ACTION_HALF_ERROR  = 8'h0B;
    localparam logic [7:0] ACTION_FILL        = 8'h0C;
    localparam logic [7:0] ACTION_RELEASE     = 8'h0D;
    localparam logic [7:0] ACTION_WAIT        = 8'h0E;
    localparam logic [7:0] ACTION_QUEUE       = 8'h10;
    localparam logic [7:0] ACTION_BURST       = 8'h11;
    localparam logic [7:0] ACTION_EPOCH       = 8'h12;
    localparam logic [7:0] ACTION_FAULT       = 8'h13;

    // Options of a reset action, above the domain number in its argument
    localparam logic [7:0] RESET_OUTSTANDING  = 8'h10;
    localparam logic [7:0] RESET_SHORT        = 8'h20;

    // Transfers of a pipelined burst, in bits 3:0 of the argument.  Bit 4
    // marks a SEQ transfer, and the mask holds hsize for the error kinds.
    localparam logic [3:0] KIND_WRITE       = 4'd0;
    localparam logic [3:0] KIND_READ        = 4'd1;
    localparam logic [3:0] KIND_WRITE_ERROR = 4'd2;
    localparam logic [3:0] KIND_READ_ERROR  = 4'd3;
    localparam logic [3:0] KIND_IDLE        = 4'd4;
    localparam logic [3:0] KIND_BUSY        = 4'd5;
    localparam logic [3:0] KIND_FOREIGN     = 4'd6;

    localparam int FLAG_PROBE       = 0;
    localparam int FLAG_CONDITIONAL = 1;
    localparam int FLAG_GATED       = 2;
    localparam int FLAG_HELD        = 3;
    localparam int FLAG_EPOCH       = 4;

    // An expected member row of this kind also accepts the word in its bits 63:32
    localparam logic [7:0] MEMBER_EITHER = 8'h04;

    // Rows of these kinds are never accepted. They name the fault behind their
    // record: part of one cluster, or a cluster joined with another, whose
    // number stands in the mask field.
    localparam logic [7:0] RECORD_PART   = 8'h05;
    localparam logic [7:0] RECORD_JOINED = 8'h06;

    localparam int GROUP_COMPLETE = 1;
    localparam int GROUP_SUBSET   = 2;
    localparam int GROUP_IF_SENT  = 3;

    localparam logic [15:0] REGISTER_CTRL      = 16'h8000;
    localparam logic [15:0] REGISTER_STATUS    = 16'h8004;
    localparam logic [15:0] REGISTER_WINDOW    = 16'h8008;
    localparam logic [15:0] REGISTER_LATE      = 16'h800C;
    localparam logic [15:0] REGISTER_FLUSH     = 16'h8010;
    localparam logic [15:0] REGISTER_THRESHOLD = 16'h8014;
    localparam logic [15:0] REGISTER_CATCHUP   = 16'h8018;
    localparam logic [15:0] REGISTER_ID        = 16'h801C;
    localparam logic [15:0] REGISTER_HITS      = 16'h8020;
    localparam logic [15:0] REGISTER_CLUSTERS  = 16'h8024;
    localparam logic [15:0] REGISTER_LOST      = 16'h8028;
    localparam logic [15:0] REGISTER_MULTI     = 16'h802C;
    localparam logic [15:0] REGISTER_DROPPED   = 16'h8030;
    localparam logic [15:0] REGISTER_COLUMN    = 16'h8040;

    localparam logic [31:0] CTRL_FLUSH = 32'h2;

    // ------------------------------------------------------------------------
    // Clocks, resets and ports
    // ------------------------------------------------------------------------

    real core_period = 13.333;
    real col_period  = 25.0;
    real ahb_period  = 20.0;

    logic         clk_core   = 1'b0;
    logic         clk_col    = 1'b0;
    logic         clk_ahb    = 1'b0;
    logic         rst_core_n = 1'b0;
    logic         rst_col_n  = 1'b0;
    logic         rst_ahb_n  = 1'b0;

    logic [383:0] link_data  = '0;
    logic [7:0]   link_valid = '0;
    logic [7:0]   link_stall;

    logic [63:0]  rec_data;
    logic         rec_valid;
    logic         rec_ready  = 1'b0;

    logic         ahb_hsel   = 1'b0;
    logic [15:0]  ahb_haddr  = '0;
    logic [1:0]   ahb_htrans = 2'b00;
    logic         ahb_hwrite = 1'b0;
    logic [2:0]   ahb_hsize  = 3'd2;
    logic [31:0]  ahb_hwdata = '0;
    logic         ahb_hready;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic [31:0]  ahb_hrdata;

    logic [7:0]   scan_out;
    logic         test_mode  = 1'b0;

    // During the data phase of a transfer to another slave, that slave's
    // ready drives the bus.
    bit           foreign_phase = 1'b0;
    bit           foreign_ready = 1'b1;

    assign ahb_hready = foreign_phase ? foreign_ready : ahb_hreadyout;

    boerne_hpu dut (
        .clk_core      (clk_core),
        .clk_col       (clk_col),
        .clk_ahb       (clk_ahb),
        .rst_core_n    (rst_core_n),
        .rst_col_n     (rst_col_n),
        .rst_ahb_n     (rst_ahb_n),
        .test_mode     (test_mode),
        .scan_en       (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out),
        .link_data     (link_data),
        .link_valid    (link_valid),
        .link_stall    (link_stall),
        .rec_data      (rec_data),
        .rec_valid     (rec_valid),
        .rec_ready     (rec_ready),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata)
    );

    // The three clocks start at unrelated phases and never share an edge pattern.
    // Outputs of the block are sampled 50 ps before each rising edge, which gives
    // the value that the edge sees in RTL and in zero-delay netlists alike.
    event core_sample;
    event col_sample;
    event ahb_sample;

    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        #3.1;
        forever begin
            #(core_period / 2.0 - 0.05);
            if (!clk_core) -> core_sample;
            #0.05;
            clk_core = ~clk_core;
        end
    end

    initial begin
        #7.77;
        forever begin
            #(col_period / 2.0 - 0.05);
            if (!clk_col) -> col_sample;
            #0.05;
            clk_col = ~clk_col;
        end
    end

    initial begin
        #1.9;
        forever begin
            #(ahb_period / 2.0 - 0.05);
            if (!clk_ahb) -> ahb_sample;
            #0.05;
            clk_ahb = ~clk_ahb;
        end
    end

    // ------------------------------------------------------------------------
    // Run data
    // ------------------------------------------------------------------------

    string        test_name;
    string        folder;

    logic [31:0]  params      [0:63];
    logic [47:0]  coef_words  [0:LOAD_DEPTH-1];
    logic [47:0]  walk_words  [0:LOAD_DEPTH-1];
    logic [127:0] link_words  [0:LINKS*LINK_DEPTH-1];
    logic [127:0] expect_rows [0:EXPECT_DEPTH-1];
    logic [31:0]  group_rows  [0:GROUP_DEPTH-1];
    logic [127:0] action_rows [0:ACTION_DEPTH-1];
    logic [127:0] queue_rows  [0:QUEUE_DEPTH-1];
    int           queue_count = 0;

    logic [15:0]  group_used  [0:GROUP_DEPTH-1];
    bit           group_sent  [0:GROUP_DEPTH-1];
    bit           group_split [0:GROUP_DEPTH-1];

    int           link_count  [LINKS];
    int           expect_count;
    int           group_count;
    int           action_count;
    int           model_slots;
    int           ready_level = 256;

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------

    bit           traffic_started = 1'b0;
    bit           finished        = 1'b0;
    int unsigned  col_cycle       = 0;
    int unsigned  transfers       [LINKS];
    int unsigned  total_transfers = 0;
    int unsigned  steady_transfers = 0;
    int           links_done      = 0;
    int           releases_done   = 0;
    int           fill_credit     [LINKS];
    bit           fill_skip       [LINKS];
    bit           link_released   [LINKS];
    logic [7:0]   stall_seen      = '0;
    logic [31:0]  ctrl_shadow     = '0;
    int unsigned  record_count    = 0;
    int unsigned  summary_count   = 0;
    realtime      last_activity   = 0;

    // Link words and actions after an epoch action count their cycles from it
    bit           epoch_set       = 1'b0;
    int unsigned  epoch_offset    = 0;

    // Fault points, acted on only by the fault-injection top
    int           fault_count     = 0;
    int           fault_link      = 0;
    int           fault_step      = 0;

    // A transfer or record inside a declared quiet stretch must not end it
    function automatic void note_activity();
        if ($realtime > last_activity) last_activity = $realtime;
    endfunction

    // ------------------------------------------------------------------------
    // Failure report
    // ------------------------------------------------------------------------

    int          part_records   = 0;
    int          split_clusters = 0;
    int          joined_records = 0;
    string       first_part     = "";
    string       first_joined   = "";

    // Numbers of the split clusters as ranges, the first eight ranges only
    function automatic string split_ranges();
        string text;
        int    first;
        int    ranges;
        text   = "";
        first  = -1;
        ranges = 0;
        for (int group = 0; group <= group_count; group++) begin
            if (group < group_count && group_split[group]) begin
                if (first < 0) first = group;
            end else if (first >= 0) begin
                ranges++;
                if (ranges <= 8) begin
                    if (text != "") text = {text, " "};
                    if (group - 1 == first) text = {text, $sformatf("%0d", first)};
                    else text = {text, $sformatf("%0d-%0d", first, group - 1)};
                end
                first = -1;
            end
        end
        if (ranges > 8) text = {text, " and more"};
        return text;
    endfunction

    function automatic string fault_summary();
        string text;
        text = "";
        if (part_records > 0)
            text = $sformatf("split clusters %0d (%s), partial records %0d (first: %s)", split_clusters,
                             split_ranges(), part_records, first_part);
        if (part_records > 0 && joined_records > 0) text = {text, ", "};
        if (joined_records > 0)
            text = {text, $sformatf("joined records %0d (first: %s)", joined_records, first_joined)};
        return text;
    endfunction

    task automatic fail(input string reason);
        if (part_records + joined_records > 0)
            reason = reason == "" ? fault_summary() : {fault_summary(), ", then ", reason};
        $display("BENCH FAIL %s (at %0.1f ns, %s)", reason, $realtime, test_name);
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // AHB-Lite master
    // ------------------------------------------------------------------------

    // One transfer at a time.  The address phase is driven 1 ns after an edge,
    // or at once when start_now is set, so that a transfer can meet the very
    // first edge after a reset is released.
    task automatic ahb_transfer(input logic [15:0] address, input bit write, input logic [2:0] size,
                                input logic [31:0] wdata, input bit start_now,
                                output logic [31:0] rdata, output bit error, output bit aborted);
        int waits;
        bit first_error;
        error = 1'b0;
        aborted = 1'b0;
        rdata = '0;
        first_error = 1'b0;
        if (!start_now) begin
            @(posedge clk_ahb);
            #1;
        end
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr  = address;
        ahb_hwrite = write;
        ahb_hsize  = size;

        // address phase
        waits = 0;
        forever begin
            @(ahb_sample);
            if (!rst_ahb_n) begin
                aborted = 1'b1;
                break;
            end
            if (ahb_hreadyout) break;
            waits++;
            if (waits > 2000) fail("AHB address phase never accepted");
        end
        @(posedge clk_ahb);
        #1;
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = wdata;
        if (aborted) return;

        // data phase
        waits = 0;
        forever begin
            @(ahb_sample);
            if (!rst_ahb_n) begin
                aborted = 1'b1;
                return;
            end
            if (first_error) begin
                if (!(ahb_hreadyout && ahb_hresp)) fail("AHB ERROR response not two cycles");
                error = 1'b1;
                return;
            end
            if (ahb_hresp && !ahb_hreadyout) begin
                first_error = 1'b1;
            end else if (ahb_hreadyout) begin
                if (ahb_hresp) fail("AHB ERROR without its first cycle");
                rdata = ahb_hrdata;
                return;
            end
            waits++;
            if (waits > 4000) fail($sformatf("AHB transfer to %04x never completed", address));
        end
    endtask

    task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] unused;
        bit error;
        bit aborted;
        ahb_transfer(address, 1'b1, 3'd2, data, 1'b0, unused, error, aborted);
        if (error || aborted) fail($sformatf("AHB write to %04x answered ERROR", address));
        if (address == REGISTER_CTRL) ctrl_shadow = data & ~32'h6;
    endtask

    task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
        bit error;
        bit aborted;
        ahb_transfer(address, 1'b0, 3'd2, '0, 1'b0, data, error, aborted);
        if (error || aborted) fail($sformatf("AHB read of %04x answered ERROR", address));
    endtask

    task automatic ahb_expect_error(input logic [15:0] address, input bit write, input logic [2:0] size,
                                    input logic [31:0] data);
        logic [31:0] unused;
        bit error;
        bit aborted;
        ahb_transfer(address, write, size, data, 1'b0, unused, error, aborted);
        if (!error) fail($sformatf("AHB access to %04x was not answered ERROR", address));
    endtask

    // ------------------------------------------------------------------------
    // Pipelined AHB-Lite master
    // ------------------------------------------------------------------------

    // Runs the queued transfers back to back: the address phase of each one is
    // presented during the data phase of the one before, and is held while
    // ahb_hready is low.  After an ERROR the next transfer goes ahead.
    task automatic run_queue();
        int          address_index;
        int          data_index;
        int          foreign_left;
        int          waits;
        bit          first_error;
        bit          done;
        bit          ready;
        logic [7:0]  argument;
        logic [3:0]  kind;
        logic [15:0] address;
        logic [31:0] data;
        logic [31:0] mask;
        address_index = 0;
        data_index    = -1;
        foreign_left  = 0;
        first_error   = 1'b0;
        waits         = 0;
        @(posedge clk_ahb);
        #1;
        while (address_index < queue_count || data_index >= 0) begin

            // address phase
            if (address_index < queue_count) begin
                argument   = queue_rows[address_index][87:80];
                kind       = argument[3:0];
                ahb_haddr  = queue_rows[address_index][79:64];
                ahb_hsel   = kind != KIND_FOREIGN;
                ahb_hwrite = kind != KIND_READ && kind != KIND_READ_ERROR;
                if (kind == KIND_BUSY && address_index + 1 < queue_count)
                    ahb_hwrite = queue_rows[address_index + 1][83:80] != KIND_READ;
                ahb_hsize  = (kind == KIND_WRITE_ERROR || kind == KIND_READ_ERROR)
                           ? queue_rows[address_index][2:0] : 3'd2;
                case (kind)
                    KIND_IDLE: ahb_htrans = 2'b00;
                    KIND_BUSY: ahb_htrans = 2'b01;
                    default:   ahb_htrans = argument[4] ? 2'b11 : 2'b10;
                endcase
            end else begin
                ahb_hsel   = 1'b0;
                ahb_htrans = 2'b00;
            end

            // data phase
            if (data_index >= 0) begin
                kind    = queue_rows[data_index][83:80];
                address = queue_rows[data_index][79:64];
                data    = queue_rows[data_index][63:32];
                mask    = queue_rows[data_index][31:0];
                ahb_hwdata    = (kind == KIND_WRITE) ? data : (kind == KIND_FOREIGN) ? mask : ~data;
                foreign_phase = kind == KIND_FOREIGN;
                foreign_ready = foreign_left == 0;
            end else begin
                foreign_phase = 1'b0;
            end
            @(ahb_sample);
            ready = ahb_hready;
            done  = 1'b0;
            if (data_index >= 0) begin
                case (kind)
                    KIND_FOREIGN: begin
                        done = ready;
                    end
                    KIND_IDLE, KIND_BUSY: begin
                        if (!ahb_hreadyout || ahb_hresp)
                            fail($sformatf("IDLE or BUSY to %04x not answered with a zero-wait OKAY", address));
                        done = 1'b1;
                    end
                    default: begin
                        if (first_error) begin
                            if (!(ahb_hreadyout && ahb_hresp)) fail("AHB ERROR response not two cycles");
                            if (kind != KIND_WRITE_ERROR && kind != KIND_READ_ERROR)
                                fail($sformatf("AHB %s of %04x answered ERROR in a burst",
                                               kind == KIND_READ ? "read" : "write", address));
                            done = 1'b1;
                        end else if (ahb_hresp && !ahb_hreadyout) begin
                            first_error = 1'b1;
                        end else if (ahb_hreadyout) begin
                            if (ahb_hresp) fail("AHB ERROR without its first cycle");
                            if (kind == KIND_WRITE_ERROR || kind == KIND_READ_ERROR)
                                fail($sformatf("AHB access to %04x in a burst was not answered ERROR", address));
                            if (kind == KIND_READ && (ahb_hrdata & mask) != (data & mask))
                                fail($sformatf("burst read %04x gave %08x, expected %08x under %08x",
                                               address, ahb_hrdata, data, mask));
                            done = 1'b1;
                        end
                    end
                endcase
                if (ready != done) fail("ahb_hready and the end of the data phase disagree");
            end
            @(posedge clk_ahb);
            #1;

            // the next address phase starts when the bus was ready
            if (ready) begin
                if (data_index >= 0) note_activity();
                data_index  = address_index < queue_count ? address_index : -1;
                first_error = 1'b0;
                waits       = 0;
                if (address_index < queue_count) address_index++;
                if (data_index >= 0) foreign_left = queue_rows[data_index][39:32];
            end else begin
                if (foreign_left > 0) foreign_left--;
                waits++;
                if (waits > 4000) fail("burst transfer never completed");
            end
        end
        foreign_phase = 1'b0;
        ahb_hsel      = 1'b0;
        ahb_htrans    = 2'b00;
        queue_count   = 0;
    endtask

    // ------------------------------------------------------------------------
    // Link drivers
    // ------------------------------------------------------------------------

    realtime steady_from = 0;
    realtime steady_to   = 0;

    always @(posedge clk_col) begin
        if (traffic_started) col_cycle <= col_cycle + 1;
        if (traffic_started && col_cycle == params[PARAM_STEADY_START]) steady_from = $realtime;
        if (traffic_started && col_cycle == params[PARAM_STEADY_END]) steady_to = $realtime;
    end

    always @(col_sample) begin
        if (traffic_started && rst_col_n && rst_core_n) stall_seen = stall_seen | link_stall;
    end

    for (genvar k = 0; k < LINKS; k++) begin : link_driver
        initial begin
            logic [127:0] row;
            logic [15:0]  flags;
            logic [23:0]  group;
            int unsigned  due;
            int           index;
            bit           taken;
            wait (traffic_started);
            for (index = 0; index < link_count[k]; index++) begin
                row   = link_words[k * LINK_DEPTH + index];
                flags = row[119:104];
                group = row[103:80];
                due   = row[79:48];

                // wait for the word's turn
                if (flags[FLAG_GATED]) begin
                    wait (fill_credit[k] > 0 || fill_skip[k]);
                    if (fill_skip[k]) continue;
                    fill_credit[k]--;
                end
                if (flags[FLAG_HELD]) wait (link_released[k]);
                if (flags[FLAG_EPOCH]) begin
                    wait (epoch_set);
                    due += epoch_offset;
                end
                if (flags[FLAG_PROBE]) begin
                    wait (releases_done >= int'(flags[15:8]));
                end else begin
                    while (col_cycle < due) begin
                        @(posedge clk_col);
                        #2;
                    end
                end

                // present until taken at an edge with stall low
                link_data[48*k +: 48] = row[47:0];
                link_valid[k] = 1'b1;
                taken = 1'b0;
                while (!taken) begin
                    @(col_sample);
                    taken = !link_stall[k];
                    @(posedge clk_col);
                    #2;
                end
                link_valid[k] = 1'b0;
                link_data[48*k +: 48] = {$urandom, $urandom};
                transfers[k]++;
                total_transfers++;
                note_activity();
                if (col_cycle > params[PARAM_STEADY_START] && col_cycle <= params[PARAM_STEADY_END])
                    steady_transfers++;
                if (flags[FLAG_CONDITIONAL]) group_sent[group] = 1'b1;
            end
            links_done++;
        end
    end

    // ------------------------------------------------------------------------
    // Record monitor
    // ------------------------------------------------------------------------

    always @(posedge clk_core) begin
        #1;
        rec_ready <= ($urandom % 256) < ready_level;
    end

    logic [63:0]  held_data;
    bit           held_pending = 1'b0;
    logic [63:0]  summary_word;
    int           members_left = 0;
    int           member_total = 0;
    logic [31:0]  member_words [0:63];
    int           member_count = 0;
    int           segment_size = 10;

    // Without a record, rec_data keeps the last one presented, or 0 after a core reset
    logic [63:0]  presented_data = '0;

    always @(core_sample) begin
        if (!rst_core_n) begin
            held_pending   = 1'b0;
            members_left   = 0;
            presented_data = '0;
        end else begin
            if (held_pending && (!rec_valid || rec_data != held_data))
                fail("rec_data changed while rec_valid was high and rec_ready low");
            if (!rec_valid && rec_data != presented_data)
                fail($sformatf("rec_data changed to %016x while rec_valid was low", rec_data));
            if (rec_valid) presented_data = rec_data;
            held_pending = rec_valid && !rec_ready;
            held_data    = rec_data;
            if (rec_valid && rec_ready) take_record(rec_data);
        end
    end

    // A core reset can be shorter than a core period, so it clears the
    // monitor on its own edge rather than at the next sample.
    always @(negedge rst_core_n) begin
        held_pending   = 1'b0;
        members_left   = 0;
        presented_data = '0;
    end

    task automatic take_record(input logic [63:0] value);
        int size;
        record_count++;
        note_activity();
        if (members_left > 0) begin
            member_words[member_count] = value[63:32];
            member_count++;
            if (member_count < member_total) begin
                member_words[member_count] = value[31:0];
                member_count++;
            end
            members_left--;
            if (members_left == 0) match_record(summary_word);
            return;
        end
        summary_count++;
        summary_word = value;
        member_count = 0;
        if (value[5]) begin
            size = value[11:6];
            member_total = size < segment_size ? size : segment_size;
            members_left = (member_total + 1) / 2;
            if (members_left == 0) match_record(value);
        end else begin
            match_record(value);
        end
    endtask

    function automatic bit members_equal(input int entry, input int count);
        bit used [0:63];
        bit found;
        if (int'(expect_rows[entry][79:64]) != count) return 1'b0;
        for (int i = 0; i < count; i++) used[i] = 1'b0;
        for (int i = 0; i < count; i++) begin
            found = 1'b0;
            for (int j = 0; j < count; j++) begin
                if (!used[j] && (expect_rows[entry + 1 + j][31:0] == member_words[i] ||
                                 (expect_rows[entry + 1 + j][127:120] == MEMBER_EITHER &&
                                  expect_rows[entry + 1 + j][63:32] == member_words[i]))) begin
                    used[j] = 1'b1;
                    found = 1'b1;
                    break;
                end
            end
            if (!found) return 1'b0;
        end
        return 1'b1;
    endfunction

    task automatic match_record(input logic [63:0] summary);
        int group;
        logic [15:0] mask;
        for (int entry = 0; entry < expect_count; entry++) begin
            if (expect_rows[entry][127:120] != 8'h01) continue;
            if (expect_rows[entry][63:0] != summary) continue;
            if (!members_equal(entry, member_count)) continue;
            group = expect_rows[entry][119:96];
            mask  = expect_rows[entry][95:80];
            if ((group_used[group] & mask) != 0) continue;
            group_used[group] |= mask;
            return;
        end
        if (!known_fault(summary))
            fail($sformatf("unexpected record %016x with %0d members", summary, member_count));
    endtask

    function automatic int cluster_size(input int group);
        for (int entry = 0; entry < expect_count; entry++)
            if (expect_rows[entry][127:120] == 8'h01 && int'(expect_rows[entry][119:96]) == group)
                return int'(expect_rows[entry][11:6]);
        return 0;
    endfunction

    // A record that the run data names as part of a cluster, or as two
    // clusters joined, is reported and the run goes on, so that one run shows
    // every such record. The run fails once the output has drained.
    function automatic bit known_fault(input logic [63:0] summary);
        logic [7:0] kind;
        int         group;
        int         other;
        string      text;
        for (int entry = 0; entry < expect_count; entry++) begin
            kind = expect_rows[entry][127:120];
            if (kind != RECORD_PART && kind != RECORD_JOINED) continue;
            if (expect_rows[entry][63:0] != summary) continue;
            if (!members_equal(entry, member_count)) continue;
            group = expect_rows[entry][119:96];
            other = expect_rows[entry][95:80];
            if (kind == RECORD_PART) begin
                text = $sformatf("cluster %0d split, record %016x holds %0d of its %0d hits", group, summary,
                                 $countones(expect_rows[entry][95:80]), cluster_size(group));
                part_records++;
                if (!group_split[group]) split_clusters++;
                group_split[group] = 1'b1;
                if (first_part == "") first_part = text;
            end else begin
                text = $sformatf("clusters %0d and %0d joined in record %016x", other, group, summary);
                joined_records++;
                if (first_joined == "") first_joined = text;
            end
            if (part_records + joined_records <= 8 || kind == RECORD_JOINED) $display("MISMATCH %s", text);
            return 1'b1;
        end
        return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Reset checks
    // ------------------------------------------------------------------------

    int      core_reset_edges = 0;
    realtime reset_asserted [3] = '{0.0, 0.0, 0.0};

    // A check skips the sample taken in the same instant as an assertion.
    function automatic bit reset_settled(input int domain);
        return $realtime - reset_asserted[domain] > 0.001;
    endfunction

    // link_stall must be high from the third clk_col edge of a core reset on
    always @(col_sample) begin
        if (!rst_core_n) begin
            if (traffic_started && core_reset_edges >= 3 && link_stall != 8'hFF)
                fail("link_stall low while the core domain is in reset");
            core_reset_edges++;
        end else begin
            core_reset_edges = 0;
        end
        if (traffic_started && !rst_col_n && reset_settled(1) && link_stall != 8'hFF)
            fail("link_stall low during rst_col_n");
    end

    always @(core_sample) begin
        if (traffic_started && !rst_core_n && reset_settled(0) && rec_valid) fail("rec_valid high during rst_core_n");
    end

    always @(ahb_sample) begin
        if (traffic_started && !rst_ahb_n && reset_settled(2) && (!ahb_hreadyout || ahb_hresp || ahb_hrdata != 0))
            fail("AHB outputs not idle during rst_ahb_n");
    end

    // After a core reset no counter may hold a count from before it. Hits and
    // clusters may already be counted again, but no more than the words taken
    // since the release.
    task automatic check_cleared(input int unsigned transfers_before);
        logic [31:0] value;
        int unsigned taken;
        ahb_read(REGISTER_HITS, value);
        taken = total_transfers - transfers_before;
        if (value > taken) fail($sformatf("HIT_COUNT reads %0d after the core reset, %0d words taken", value, taken));
        ahb_read(REGISTER_CLUSTERS, value);
        if (value > taken) fail($sformatf("CLUSTER_COUNT reads %0d after the core reset", value));
        ahb_read(REGISTER_LOST, value);
        if (value != 0) fail("LOST_COUNT not cleared by the core reset");
        ahb_read(REGISTER_MULTI, value);
        if (value != 0) fail("MULTI_COUNT not cleared by the core reset");
        ahb_read(REGISTER_DROPPED, value);
        if (value != 0) fail("THRESHOLD_COUNT not cleared by the core reset");
        for (int k = 0; k < LINKS; k++) begin
            ahb_read(REGISTER_COLUMN + 16'(4 * k), value);
            if (value != 0) fail($sformatf("COLUMN_ERRORS[%0d] not cleared by the core reset", k));
        end
    endtask

    int unsigned transfers_at_release = 0;

    task automatic reset_pulse(input int domain, input int event_number, input int length_ns, input int offset_ps,
                               input logic [7:0] options);
        real period;
        logic [31:0] value;
        bit error;
        bit aborted;
        int attempts;
        logic [15:0] outstanding_address;
        logic [31:0] outstanding_value;
        bit outstanding_error;
        bit outstanding_aborted;
        bit outstanding_done;
        bit short_pulse;
        period = domain == 0 ? core_period : domain == 1 ? col_period : ahb_period;
        short_pulse = (options & RESET_SHORT) != 0;

        // an AHB read left outstanding across the AHB reset
        if (domain == 2) begin
            fork
                ahb_transfer(REGISTER_WINDOW, 1'b0, 3'd2, '0, 1'b0, value, error, aborted);
            join_none
            @(posedge clk_ahb);
            @(posedge clk_ahb);
        end

        // A read of a register or a bank word is still in its wait states when
        // the core reset falls, because the crossing takes more than 60 ns.
        outstanding_done = 1'b0;
        if (domain != 2 && (options & RESET_OUTSTANDING) != 0) begin
            outstanding_address = event_number % 2 ? 16'h0800 * 16'(event_number % 8) + 16'h4 : REGISTER_ID;
            fork
                begin
                    ahb_transfer(outstanding_address, 1'b0, 3'd2, '0, 1'b0, outstanding_value, outstanding_error,
                                 outstanding_aborted);
                    outstanding_done = 1'b1;
                end
            join_none
            @(posedge clk_ahb);
            @(posedge clk_ahb);
        end

        // assert just before an edge of the own clock
        wait_edge(domain);
        #(period - offset_ps / 1000.0);
        reset_asserted[domain] = $realtime;
        case (domain)
            0: rst_core_n = 1'b0;
            1: rst_col_n = 1'b0;
            default: rst_ahb_n = 1'b0;
        endcase
        if (domain == 0) ctrl_shadow = '0;
        #0.01;
        if (domain == 0 && rec_valid) fail("rec_valid not cleared by rst_core_n");
        if (domain == 1 && link_stall != 8'hFF) fail("link_stall not raised by rst_col_n");

        // the outstanding read ends before any other transfer starts
        if (domain != 2 && (options & RESET_OUTSTANDING) != 0) begin
            wait (outstanding_done);
            if (domain == 0 && !outstanding_error)
                fail($sformatf("read of %04x outstanding when rst_core_n fell was answered OKAY with %08x",
                               outstanding_address, outstanding_value));
            if (domain != 0 && (outstanding_error || outstanding_aborted))
                fail($sformatf("read of %04x outstanding across a reset of domain %0d answered ERROR",
                               outstanding_address, domain));
        end

        // accesses while the reset is held
        if (!short_pulse) begin
            case (domain)
                0: begin
                    ahb_expect_error(REGISTER_ID, 1'b0, 3'd2, '0);
                    ahb_expect_error(REGISTER_WINDOW, 1'b1, 3'd2, 32'h55);
                end
                1: begin
                    ahb_read(REGISTER_ID, value);
                    if (value[31:16] != 16'hB0E5) fail("ID read wrong during rst_col_n");
                end
                default: begin
                    @(posedge clk_ahb);
                    #1;
                    ahb_hsel   = 1'b1;
                    ahb_htrans = 2'b10;
                    ahb_haddr  = REGISTER_WINDOW;
                    ahb_hwrite = 1'b1;
                    ahb_hsize  = 3'd2;
                    @(posedge clk_ahb);
                    #1;
                    ahb_hwdata = 32'h77;
                    @(posedge clk_ahb);
                    #1;
                    ahb_hsel   = 1'b0;
                    ahb_htrans = 2'b00;
                end
            endcase
        end
        #(length_ns * 1.0);

        // release just before an edge, with accesses at the first edges after it
        if (!short_pulse) begin
            wait_edge(domain);
            #(period - offset_ps / 1000.0);
        end
        case (domain)
            0: rst_core_n = 1'b1;
            1: rst_col_n = 1'b1;
            default: rst_ahb_n = 1'b1;
        endcase
        transfers_at_release = total_transfers;

        // A word taken before the stall of a short core reset has risen may be
        // lost, so the probe word waits for the fourth clk_col edge after it.
        if (short_pulse) begin
            fork
                begin
                    repeat (4) @(posedge clk_col);
                    releases_done = event_number + 1;
                end
            join_none
        end else begin
            releases_done = event_number + 1;
        end

        // Writes at the first and the second edge after rst_ahb_n rises must
        // have no effect. The second one is presented in the data phase of the
        // first, as a pipelined master would.
        if (domain == 2) begin
            int waits;
            ahb_transfer(REGISTER_WINDOW, 1'b1, 3'd2, 32'h99, 1'b1, value, error, aborted);
            if (error || aborted) fail("AHB write at the first edge after rst_ahb_n not answered OKAY");
            ahb_hsel   = 1'b1;
            ahb_htrans = 2'b10;
            ahb_haddr  = REGISTER_WINDOW;
            ahb_hwrite = 1'b1;
            ahb_hsize  = 3'd2;
            @(posedge clk_ahb);
            #1;
            ahb_hsel   = 1'b0;
            ahb_htrans = 2'b00;
            ahb_hwdata = 32'h98;
            waits = 0;
            forever begin
                @(ahb_sample);
                if (ahb_hreadyout) break;
                waits++;
                if (waits > 4000) fail("AHB write at the second edge after rst_ahb_n never completed");
            end
            if (ahb_hresp) fail("AHB write at the second edge after rst_ahb_n not answered OKAY");
        end

        // A write at the first edge after a short core reset must get ERROR and have no effect.
        if (domain == 0 && short_pulse) begin
            ahb_transfer(REGISTER_WINDOW, 1'b1, 3'd2, 32'h2A5, 1'b1, value, error, aborted);
            if (!error) fail("AHB write at the first edge after a short rst_core_n pulse was not answered ERROR");
        end
        attempts = 0;
        forever begin
            ahb_transfer(REGISTER_ID, 1'b0, 3'd2, '0, attempts == 0 && domain != 2 && !short_pulse, value, error,
                         aborted);
            if (aborted) fail("AHB transfer aborted after the reset");
            if (!error && value[31:16] == 16'hB0E5) break;
            if (error && domain != 0) fail("AHB ERROR after a reset of another domain than the core");
            if (!error && !(domain == 2 && attempts < 2 && value == 0))
                fail($sformatf("ID read %08x after the reset", value));
            attempts++;
            if (attempts > 24) fail("AHB still answers ERROR long after the core reset");
        end
        if (domain == 0 && attempts == 0 && !short_pulse)
            fail("AHB transfer at the first edge after rst_core_n was not answered ERROR");
        $display("INFO reset %0d of domain %0d released at %0.1f ns, ID read after %0d refused transfers",
                 event_number, domain, $realtime, attempts);
        ahb_read(REGISTER_WINDOW, value);
        if (value != 64) fail($sformatf("WINDOW reads %0d after the reset, expected 64", value));
        if (domain == 0) begin
            ahb_read(REGISTER_CTRL, value);
            if (value != 0) fail($sformatf("CTRL reads %08x after the core reset", value));
            ahb_read(REGISTER_LATE, value);
            if (value != 96) fail($sformatf("LATE reads %0d after the core reset, expected 96", value));
            ahb_read(REGISTER_FLUSH, value);
            if (value != 3750) fail($sformatf("FLUSH reads %0d after the core reset, expected 3750", value));
            ahb_read(REGISTER_THRESHOLD, value);
            if (value != 0) fail($sformatf("TOT_THRESHOLD reads %0d after the core reset", value));
            ahb_read(REGISTER_CATCHUP, value);
            if (value != 32) fail($sformatf("CATCHUP reads %0d after the core reset, expected 32", value));
            ahb_read(REGISTER_COLUMN, value);
            if (value != 0) fail("counters not cleared by the core reset");
            check_cleared(transfers_at_release);
        end
    endtask

    // In test mode the reset synchronizers are bypassed, so the slave takes a
    // transfer at the first clk_ahb edge after rst_ahb_n rises. The links must
    // be quiet, because every clk_col gate is open in test mode.
    task automatic test_mode_reset();
        logic [31:0] value;
        bit error;
        bit aborted;
        ahb_write(REGISTER_WINDOW, 32'h33);
        test_mode = 1'b1;
        @(posedge clk_ahb);
        #5;
        rst_ahb_n = 1'b0;
        repeat (4) begin
            @(ahb_sample);
            if (!ahb_hreadyout || ahb_hresp || ahb_hrdata != 0)
                fail("AHB outputs not idle during rst_ahb_n in test mode");
        end
        @(posedge clk_ahb);
        #10;
        rst_ahb_n = 1'b1;
        ahb_transfer(REGISTER_WINDOW, 1'b0, 3'd2, '0, 1'b1, value, error, aborted);
        if (error || aborted || value != 32'h33)
            fail($sformatf("read at the first edge after rst_ahb_n in test mode gave %08x, hresp %0d", value, error));
        @(posedge clk_ahb);
        #1;
        test_mode = 1'b0;
        ahb_write(REGISTER_WINDOW, 32'd64);
        $display("INFO test-mode AHB reset released at %0.1f ns", $realtime);
    endtask

    task automatic wait_edge(input int domain);
        case (domain)
            0: @(posedge clk_core);
            1: @(posedge clk_col);
            default: @(posedge clk_ahb);
        endcase
    endtask

    // ------------------------------------------------------------------------
    // Held stretches and the record latency of a register write
    // ------------------------------------------------------------------------

    localparam logic [7:0] ACTION_QUIET       = 8'h20;
    localparam logic [7:0] ACTION_TIMED_WRITE = 8'h21;
    localparam logic [7:0] ACTION_MARK        = 8'h22;
    localparam logic [7:0] ACTION_RECORDS     = 8'h23;

    localparam logic [7:0] TIMED_REFERENCE = 8'h00;
    localparam logic [7:0] TIMED_BOUND     = 8'h01;
    localparam logic [7:0] TIMED_OR_BEFORE = 8'h02;

    localparam int TIMED_LIMIT = 2000;

    int          timed_reference = -1;
    int unsigned record_mark     = 0;

    // Counts the core cycles from the end of the write to the first record
    // presented. The reference write measures the close path, and a bound
    // write may exceed that latency by no more than the slack. A write of
    // kind TIMED_OR_BEFORE also passes when a record was presented since the
    // last mark, because the slot it times may close by age before it.
    task automatic timed_write(input logic [15:0] address, input logic [31:0] data, input logic [7:0] kind,
                               input int slack);
        int cycles;
        int limit;
        if (kind != TIMED_REFERENCE && timed_reference < 0) fail("timed write without a reference");
        if (kind == TIMED_OR_BEFORE && (rec_valid || record_count != record_mark)) begin
            ahb_write(address, data);
            $display("INFO %0d records since the mark, before the write of %0d to %04x",
                     record_count - record_mark + int'(rec_valid), data, address);
            return;
        end
        if (rec_valid) fail("record presented before a timed write");
        limit = kind == TIMED_REFERENCE ? TIMED_LIMIT : timed_reference + slack;
        ahb_write(address, data);
        cycles = 0;
        forever begin
            @(core_sample);
            if (rec_valid) break;
            cycles++;
            if (cycles > limit)
                fail($sformatf("no record within %0d core cycles of the write of %0d to %04x", limit, data,
                               address));
        end
        if (kind == TIMED_REFERENCE) timed_reference = cycles;
        $display("INFO record %0d core cycles after the write of %0d to %04x", cycles, data, address);
    endtask

    // ------------------------------------------------------------------------
    // Actions
    // ------------------------------------------------------------------------

    task automatic run_actions();
        logic [127:0] row;
        logic [7:0]   op;
        logic [7:0]   argument;
        logic [15:0]  address;
        logic [31:0]  data;
        logic [31:0]  mask;
        logic [31:0]  value;
        int unsigned  due;
        for (int index = 0; index < action_count; index++) begin
            row      = action_rows[index];
            due      = row[127:96];
            op       = row[95:88];
            argument = row[87:80];
            address  = row[79:64];
            data     = row[63:32];
            mask     = row[31:0];
            due += epoch_offset;
            while (col_cycle < due) @(posedge clk_col);
            case (op)
                ACTION_QUIET: last_activity = $realtime + data;
                ACTION_MARK: record_mark = record_count;
                ACTION_RECORDS: begin
                    if (record_count - record_mark < data)
                        fail($sformatf("%0d records since the mark, expected at least %0d", record_count - record_mark,
                                       data));
                end
                ACTION_TIMED_WRITE: timed_write(address, data, argument, mask);
                ACTION_WRITE: ahb_write(address, data);
                ACTION_READ: begin
                    ahb_read(address, value);
                    if ((value & mask) != (data & mask))
                        fail($sformatf("read %04x gave %08x, expected %08x under %08x", address, value, data, mask));
                end
                ACTION_READY: ready_level = data;
                ACTION_RESET: reset_pulse(argument & 8'h03, address, data, mask, argument & 8'hFC);
                ACTION_STALL_CLEAR: stall_seen = stall_seen & ~mask[7:0];
                ACTION_STALL_CHECK: begin
                    if (data[0] && (stall_seen & mask[7:0]) != mask[7:0])
                        fail($sformatf("link_stall never rose on links %02x", mask[7:0] & ~stall_seen));
                    if (!data[0] && (stall_seen & mask[7:0]) != 0)
                        fail($sformatf("link_stall rose on links %02x", stall_seen & mask[7:0]));
                end
                ACTION_WRITE_ERROR: ahb_expect_error(address, 1'b1, 3'd2, data);
                ACTION_READ_ERROR: ahb_expect_error(address, 1'b0, 3'd2, data);
                ACTION_HALF_ERROR: ahb_expect_error(address, 1'b1, 3'd1, data);
                ACTION_FILL: fill_slots(argument, data);
                ACTION_RELEASE: begin
                    for (int k = 0; k < LINKS; k++)
                        if (mask[k]) link_released[k] = 1'b1;
                end
                ACTION_WAIT: #(data * 1.0);
                ACTION_QUEUE: begin
                    if (queue_count >= QUEUE_DEPTH) fail("burst longer than the bench queue");
                    queue_rows[queue_count] = row;
                    queue_count++;
                end
                ACTION_BURST: run_queue();
                ACTION_EPOCH: begin
                    epoch_offset = col_cycle > data ? col_cycle - data : 0;
                    epoch_set    = 1'b1;
                end
                ACTION_FAULT: begin
                    fault_link  = argument;
                    fault_step  = data;
                    fault_count++;
                end
                default: fail($sformatf("unknown action %02x", op));
            endcase
        end
    endtask

    // Sends gated words on one link one at a time until STATUS shows the
    // wanted number of open slots; the link's remaining gated words are dropped.
    task automatic fill_slots(input int link, input int wanted);
        logic [31:0] status;
        int unsigned previous_transfers;
        for (int step = 0; step < 64; step++) begin
            ahb_read(REGISTER_STATUS, status);
            if (int'(status[29:24]) >= wanted) begin
                fill_skip[link] = 1'b1;
                $display("INFO slot fill: %0d words sent on link %0d, %0d slots open", step, link, status[29:24]);
                return;
            end
            previous_transfers = transfers[link];
            fill_credit[link] = 1;
            for (int waits = 0; waits < 400 && transfers[link] == previous_transfers; waits++) @(posedge clk_col);
            if (transfers[link] == previous_transfers) fail("slot fill word not taken");
            #1000;
        end
        fail("open slots never reached the fill target");
    endtask

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------

    initial begin
        #1;
        wait (params[PARAM_WATCHDOG_US] != 0);
        #(params[PARAM_WATCHDOG_US] * 1000.0);
        fail("watchdog");
    end

    initial begin
        wait (traffic_started);
        forever begin
            #20000;
            if (!finished && $realtime - last_activity > 60000.0)
                fail($sformatf("no link transfer or record for 60 us, %0d of %0d links done",
                               links_done, LINKS));
        end
    end

    // ------------------------------------------------------------------------
    // Main sequence
    // ------------------------------------------------------------------------

    task automatic load_run();
        folder = {"tests/cases/", test_name, "/"};
        for (int i = 0; i < 64; i++) params[i] = '0;
        $readmemh({folder, "params.hex"}, params);
        if (params[PARAM_SLOTS] == 0) fail({"no run data in ", folder});
        $readmemh({folder, "coef.hex"}, coef_words, 0, params[PARAM_COEF_COUNT] > 0 ? params[PARAM_COEF_COUNT] - 1 : 0);
        $readmemh({folder, "walk.hex"}, walk_words, 0, params[PARAM_WALK_COUNT] > 0 ? params[PARAM_WALK_COUNT] - 1 : 0);
        for (int k = 0; k < LINKS; k++) begin
            link_count[k] = params[PARAM_LINK_COUNT + k];
            if (link_count[k] > 0)
                $readmemh($sformatf("%slink%0d.hex", folder, k), link_words, k * LINK_DEPTH,
                          k * LINK_DEPTH + link_count[k] - 1);
        end
        expect_count = params[PARAM_EXPECT_COUNT];
        group_count  = params[PARAM_GROUP_COUNT];
        action_count = params[PARAM_ACTION_COUNT];
        if (expect_count > 0) $readmemh({folder, "expect.hex"}, expect_rows, 0, expect_count - 1);
        if (group_count > 0) $readmemh({folder, "groups.hex"}, group_rows, 0, group_count - 1);
        if (action_count > 0) $readmemh({folder, "actions.hex"}, action_rows, 0, action_count - 1);
        for (int i = 0; i < group_count; i++) begin
            group_used[i]  = '0;
            group_sent[i]  = 1'b0;
            group_split[i] = 1'b0;
        end
        if (expect_count > EXPECT_DEPTH || group_count > GROUP_DEPTH || action_count > ACTION_DEPTH ||
            params[PARAM_COEF_COUNT] > LOAD_DEPTH || params[PARAM_WALK_COUNT] > LOAD_DEPTH)
            fail("run data larger than the bench tables");
        for (int k = 0; k < LINKS; k++)
            if (link_count[k] > LINK_DEPTH) fail("link word list larger than the bench table");
        model_slots = params[PARAM_SLOTS];
        ready_level = params[PARAM_READY];
    endtask

    task automatic check_counter(input string name, input logic [15:0] address, input logic [31:0] expected);
        logic [31:0] value;
        if (expected == UNCHECKED) return;
        ahb_read(address, value);
        if (value != expected) fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
    endtask

    task automatic check_groups();
        logic [7:0]  mode;
        logic [15:0] full;
        int          whole;
        int          partial;
        int          missing;
        whole = 0;
        partial = 0;
        missing = 0;
        for (int group = 0; group < group_count; group++) begin
            mode = group_rows[group][31:24];
            full = group_rows[group][15:0];
            if (mode == GROUP_SUBSET) begin
                if (group_used[group] == full) whole++;
                else if (group_used[group] == 0) missing++;
                else partial++;
            end
            if (mode == GROUP_COMPLETE && group_used[group] != full)
                fail($sformatf("records of cluster %0d missing (%04x of %04x)", group, group_used[group], full));
            if (mode == GROUP_IF_SENT && group_sent[group] && group_used[group] != full)
                fail($sformatf("record of sent cluster %0d missing", group));
            if (mode == GROUP_IF_SENT && !group_sent[group] && group_used[group] != 0)
                fail($sformatf("record of unsent cluster %0d", group));
        end
        if (whole + partial + missing > 0)
            $display("INFO clusters near a reset: %0d whole, %0d in part, %0d lost", whole, partial, missing);
    endtask

    initial begin
        logic [31:0] value;
        logic [31:0] dropped;
        logic [31:0] lost;
        real         window_us;
        realtime     idle_from;
        realtime     idle_to;
        int unsigned seed;
        realtime     started;

        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        for (int k = 0; k < LINKS; k++) begin
            transfers[k]     = 0;
            fill_credit[k]   = 0;
            fill_skip[k]     = 1'b0;
            link_released[k] = 1'b0;
        end
        load_run();
        seed = params[PARAM_SEED];
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));

        // resets released one domain at a time
        #200;
        rst_ahb_n = 1'b1;
        #37;
        rst_col_n = 1'b1;
        #41;
        rst_core_n = 1'b1;
        #300;

        // identity and tables
        ahb_read(REGISTER_ID, value);
        if (value[31:16] != 16'hB0E5) fail($sformatf("ID reads %08x", value));
        if (int'(value[7:0]) != model_slots)
            fail($sformatf("design has %0d slots, run data was made for %0d", value[7:0], model_slots));
        segment_size = 256 / model_slots;
        for (int i = 0; i < params[PARAM_COEF_COUNT]; i++) ahb_write(coef_words[i][47:32], coef_words[i][31:0]);
        for (int i = 0; i < params[PARAM_WALK_COUNT]; i++) ahb_write(walk_words[i][47:32], walk_words[i][31:0]);
        if (params[PARAM_TEST_RESET] != 0) test_mode_reset();
        started = $realtime;
        $display("INFO run %s: tables loaded at %0.1f us", test_name, $realtime / 1000.0);

        // traffic and actions
        @(posedge clk_col);
        traffic_started = 1'b1;
        last_activity = $realtime;
        run_actions();
        wait (links_done == LINKS);

        // close what is open and wait for the output to drain
        #2000;
        ahb_write(REGISTER_CTRL, ctrl_shadow | CTRL_FLUSH);
        forever begin
            #3000;
            ahb_read(REGISTER_STATUS, value);
            if (value[29:24] == 0 && $realtime - last_activity > 3000.0) break;
        end
        finished = 1'b1;
        if (part_records + joined_records > 0) fail("");

        // a quiet stretch for the idle power figure
        idle_from = $realtime;
        #10000;
        idle_to = $realtime;

        // an idle block shows only the forced gate enables
        begin
            logic [31:0] status_mask;
            logic [31:0] status_expected;
            status_mask     = 32'h3F01_FFFF;
            status_expected = ctrl_shadow & 32'h0001_FF00;
            if (ctrl_shadow[15:8] != 0 && !ctrl_shadow[16]) status_mask[16] = 1'b0;
            ahb_read(REGISTER_STATUS, value);
            if ((value & status_mask) != status_expected)
                fail($sformatf("STATUS reads %08x when idle, expected %08x under %08x", value, status_expected,
                               status_mask));
        end

        // counters
        ahb_read(REGISTER_DROPPED, dropped);
        ahb_read(REGISTER_LOST, lost);
        if (params[PARAM_HIT_COUNT] == FROM_TRANSFERS) begin
            value = total_transfers - dropped - lost;
            for (int k = 0; k < LINKS; k++) begin
                logic [31:0] column_errors;
                ahb_read(REGISTER_COLUMN + 16'(4 * k), column_errors);
                value -= column_errors;
            end
            check_counter("HIT_COUNT", REGISTER_HITS, value);
        end else begin
            check_counter("HIT_COUNT", REGISTER_HITS, params[PARAM_HIT_COUNT]);
        end
        check_counter("CLUSTER_COUNT", REGISTER_CLUSTERS, params[PARAM_CLUSTER_COUNT]);
        check_counter("LOST_COUNT", REGISTER_LOST, params[PARAM_LOST_COUNT]);
        check_counter("MULTI_COUNT", REGISTER_MULTI, params[PARAM_MULTI_COUNT]);
        check_counter("THRESHOLD_COUNT", REGISTER_DROPPED, params[PARAM_THRESHOLD_COUNT]);
        for (int k = 0; k < LINKS; k++)
            check_counter($sformatf("COLUMN_ERRORS[%0d]", k), REGISTER_COLUMN + 16'(4 * k),
                          params[PARAM_COLUMN_ERRORS + k]);
        if (members_left != 0) fail("summary without all its member records");
        check_groups();

        // counters clear on command
        ahb_write(REGISTER_CTRL, ctrl_shadow | 32'h4);
        ahb_read(REGISTER_HITS, value);
        if (value != 0) fail("HIT_COUNT not cleared by CTRL.CLEAR");

        $display("INFO %0d link words, %0d records, %0d summaries, %0.1f us of traffic", total_transfers,
                 record_count, summary_count, ($realtime - started) / 1000.0);
        if (params[PARAM_STEADY_END] > params[PARAM_STEADY_START]) begin
            window_us = (params[PARAM_STEADY_END] - params[PARAM_STEADY_START]) * col_period / 1000.0;
            $display("FIGURE sustained_mhits %0.2f", steady_transfers / window_us);
            $display("FIGURE steady_start_ns %0.0f", steady_from);
            $display("FIGURE steady_end_ns %0.0f", steady_to);
        end
        $display("FIGURE idle_start_ns %0.0f", idle_from);
        $display("FIGURE idle_end_ns %0.0f", idle_to);
        $display("BENCH PASS");
        $finish;
    end

endmodule
