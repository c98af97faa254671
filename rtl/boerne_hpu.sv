// ============================================================================
// boerne_hpu.sv
// Hit decoder and calibration unit, block top
// ============================================================================

module boerne_hpu
    import boerne_pkg::*;
#(
    parameter int SLOTS = 16
) (
    input  logic         clk_core,
    input  logic         clk_col,
    input  logic         clk_ahb,
    input  logic         rst_core_n,
    input  logic         rst_col_n,
    input  logic         rst_ahb_n,

    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,

    input  logic [383:0] link_data,
    input  logic [7:0]   link_valid,
    output logic [7:0]   link_stall,

    output logic [63:0]  rec_data,
    output logic         rec_valid,
    input  logic         rec_ready,

    input  logic         ahb_hsel,
    input  logic [15:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,
    output logic [31:0]  ahb_hrdata
);

    // ------------------------------------------------------------------------
    // Signals
    // ------------------------------------------------------------------------
    logic                             core_reset_n;
    logic                             col_reset_n;
    logic                             ahb_reset_n;
    logic                             core_up;
    logic                             core_ready;
    logic                             ahb_up;
    logic                             ahb_ready;

    logic [LINKS-1:0]                 link_clk;
    logic                             engine_clk;
    logic                             member_clk;
    logic                             walk_clk;
    logic [LINKS-1:0]                 link_enable;
    logic                             engine_enable;
    logic                             block_idle;

    logic [LINKS-1:0][WORD_WIDTH-1:0] head_word;
    age_t [LINKS-1:0]                 head_age;
    logic [LINKS-1:0]                 fifo_empty;
    logic [LINKS-1:0]                 fifo_nonempty;
    logic [LINKS-1:0]                 fifo_arriving;
    logic [LINKS-1:0]                 pop;
    logic [LINKS-1:0]                 catch_up;
    logic [LINKS-1:0]                 coef_read;
    logic [LINKS-1:0][COEF_ADDR-1:0]  coef_address;
    logic [LINKS-1:0][COEF_WIDTH-1:0] coef_word;
    logic [LINKS-1:0]                 hit_valid;
    logic [LINKS-1:0][HIT_WIDTH-1:0]  hit;
    age_t [LINKS-1:0]                 hit_age;
    logic [LINKS-1:0]                 credit_return;
    logic [LINKS-1:0]                 pipe_busy;
    logic [LINKS-1:0]                 in_flight;
    logic [LINKS-1:0]                 head_keep;
    logic [LINKS-1:0]                 column_error;
    logic [LINKS-1:0]                 threshold_drop;

    logic                             engine_valid;
    logic [HIT_WIDTH-1:0]             engine_hit;
    age_t                             engine_age;
    logic                             age_tick;
    logic                             epoch_last;
    logic                             engine_ready;
    logic                             merger_nonempty;
    logic                             engine_busy;
    logic [5:0]                       open_slots;
    logic                             hit_in;
    logic                             cluster_out;
    logic                             hit_lost;
    logic                             multi_match;

    logic                             request_toggle;
    logic [13:0]                      request_address;
    logic                             request_write;
    logic [31:0]                      request_wdata;
    logic                             acknowledge_toggle;
    logic [31:0]                      response_rdata;
    logic [13:0]                      access_address;
    logic                             access_write;
    logic [31:0]                      access_wdata;
    logic                             register_access;
    logic [31:0]                      register_rdata;
    logic                             memory_request;
    logic                             memory_done;
    logic [31:0]                      memory_rdata;
    logic                             access_clk;

    logic                             members_enable;
    logic                             flush_command;
    logic [LINKS-1:0]                 link_force_on;
    logic                             engine_force_on;
    logic [15:0]                      window;
    logic [15:0]                      late;
    logic [14:0]                      flush_cycles;
    logic [TOT_WIDTH-1:0]             tot_threshold;
    logic [7:0]                       catchup_cycles;

    logic [LINKS-1:0]                 bank_pending;
    logic [LINKS-1:0]                 bank_request;
    logic [LINKS-1:0]                 bank_write;
    logic [LINKS-1:0][COEF_ADDR-1:0]  bank_address;
    logic [LINKS-1:0][COEF_WIDTH-1:0] bank_wdata;
    logic [LINKS-1:0]                 bank_done;
    logic [LINKS-1:0][COEF_WIDTH-1:0] bank_rdata;
    logic                             member_pending;
    logic                             member_request;
    logic                             member_write;
    logic [7:0]                       member_address;
    logic [31:0]                      member_wdata;
    logic                             member_done;
    logic [31:0]                      member_rdata;
    logic                             walk_pending;
    logic                             walk_request;
    logic                             walk_write;
    logic [9:0]                       walk_address;
    logic [7:0]                       walk_wdata;
    logic                             walk_done;
    logic [7:0]                       walk_rdata;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    boerne_reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_pin_n (rst_core_n),
        .test_mode (test_mode),
        .rst_n     (core_reset_n)
    );

    boerne_reset_sync u_col_reset (
        .clk       (clk_col),
        .rst_pin_n (rst_col_n),
        .test_mode (test_mode),
        .rst_n     (col_reset_n)
    );

    boerne_reset_sync u_ahb_reset (
        .clk       (clk_ahb),
        .rst_pin_n (rst_ahb_n),
        .test_mode (test_mode),
        .rst_n     (ahb_reset_n)
    );

    // Each side of the AHB crossing learns of the other reset through a level
    // synchronizer and clears its half of the handshake. Each side presumes
    // the other running while its own reset holds, so that an AHB reset alone
    // is not followed by false ERROR responses, and the core side waits for
    // the AHB flag to fall after its own reset.
    boerne_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_core_ready_sync (
        .clk      (clk_ahb),
        .rst_n    (ahb_reset_n),
        .async_in (core_up),
        .sync_out (core_ready)
    );

    boerne_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_ahb_ready_sync (
        .clk      (clk_core),
        .rst_n    (core_reset_n),
        .async_in (ahb_up),
        .sync_out (ahb_ready)
    );

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------
    for (genvar k = 0; k < LINKS; k++) begin : g_link_gate
        boerne_clock_gate u_gate (
            .clk       (clk_core),
            .enable    (link_enable[k]),
            .test_mode (test_mode),
            .gated_clk (link_clk[k])
        );
    end

    boerne_clock_gate u_engine_gate (
        .clk       (clk_core),
        .enable    (engine_enable),
        .test_mode (test_mode),
        .gated_clk (engine_clk)
    );

    boerne_clock_gate u_member_gate (
        .clk       (clk_core),
        .enable    (engine_enable),
        .test_mode (test_mode),
        .gated_clk (member_clk)
    );

    boerne_clock_gate u_walk_gate (
        .clk       (clk_core),
        .enable    (engine_enable),
        .test_mode (test_mode),
        .gated_clk (walk_clk)
    );

    // ------------------------------------------------------------------------
    // Links
    // ------------------------------------------------------------------------
    logic time_step;

    boerne_time_step u_time_step (
        .clk_col   (clk_col),
        .rst_col_n (col_reset_n),
        .time_step (time_step)
    );

    for (genvar k = 0; k < LINKS; k++) begin : g_link
        boerne_link_ingress u_ingress (
            .clk_col        (clk_col),
            .rst_col_n      (col_reset_n),
            .clk_core       (clk_core),
            .clk_region     (link_clk[k]),
            .rst_core_n     (core_reset_n),
            .test_mode      (test_mode),
            .link_data      (link_data[LINK_WIDTH*k +: LINK_WIDTH]),
            .link_valid     (link_valid[k]),
            .link_stall     (link_stall[k]),
            .head_word      (head_word[k]),
            .head_age       (head_age[k]),
            .empty          (fifo_empty[k]),
            .nonempty       (fifo_nonempty[k]),
            .arriving       (fifo_arriving[k]),
            .pop            (pop[k]),
            .time_step      (time_step),
            .age_tick       (age_tick),
            .pipe_busy      (in_flight[k]),
            .head_keep      (head_keep[k]),
            .catchup_cycles (catchup_cycles),
            .catch_up       (catch_up[k])
        );

        boerne_cal_pipe #(
            .LINK_INDEX (k)
        ) u_pipe (
            .clk            (link_clk[k]),
            .clk_always     (clk_core),
            .rst_n          (core_reset_n),
            .head_word      (head_word[k]),
            .head_age       (head_age[k]),
            .empty          (fifo_empty[k]),
            .pop            (pop[k]),
            .coef_read      (coef_read[k]),
            .coef_address   (coef_address[k]),
            .coef_word      (coef_word[k]),
            .tot_threshold  (tot_threshold),
            .age_tick       (age_tick),
            .hit_valid      (hit_valid[k]),
            .hit            (hit[k]),
            .hit_age        (hit_age[k]),
            .credit_return  (credit_return[k]),
            .busy           (pipe_busy[k]),
            .in_flight      (in_flight[k]),
            .head_keep      (head_keep[k]),
            .column_error   (column_error[k]),
            .threshold_drop (threshold_drop[k])
        );

        boerne_coef_bank u_bank (
            .clk          (link_clk[k]),
            .rst_n        (core_reset_n),
            .read         (coef_read[k]),
            .read_address (coef_address[k]),
            .coef_word    (coef_word[k]),
            .bus_request  (bank_request[k]),
            .bus_write    (bank_write[k]),
            .bus_address  (bank_address[k]),
            .bus_wdata    (bank_wdata[k]),
            .bus_done     (bank_done[k]),
            .bus_rdata    (bank_rdata[k])
        );
    end

    // ------------------------------------------------------------------------
    // Merger and cluster engine
    // ------------------------------------------------------------------------
    boerne_merger u_merger (
        .clk            (engine_clk),
        .clk_always     (clk_core),
        .rst_n          (core_reset_n),
        .link_hit_valid (hit_valid),
        .link_hit       (hit),
        .link_hit_age   (hit_age),
        .age_tick       (age_tick),
        .credit_return  (credit_return),
        .catch_up       (catch_up),
        .in_valid       (engine_valid),
        .in_hit         (engine_hit),
        .in_age         (engine_age),
        .in_ready       (engine_ready),
        .nonempty       (merger_nonempty)
    );

    boerne_cluster_engine #(
        .SLOTS (SLOTS)
    ) u_engine (
        .clk            (engine_clk),
        .clk_member     (member_clk),
        .clk_walk       (walk_clk),
        .rst_n          (core_reset_n),
        .in_valid       (engine_valid),
        .in_hit         (engine_hit),
        .in_age         (engine_age),
        .in_ready       (engine_ready),
        .window         (window),
        .late           (late),
        .flush_cycles   (flush_cycles),
        .members_enable (members_enable),
        .flush_cmd      (flush_command),
        .block_idle     (block_idle),
        .age_tick       (age_tick),
        .epoch_last     (epoch_last),
        .open_slots     (open_slots),
        .hit_in         (hit_in),
        .cluster_out    (cluster_out),
        .hit_lost       (hit_lost),
        .multi_match    (multi_match),
        .busy           (engine_busy),
        .member_request (member_request),
        .member_write   (member_write),
        .member_address (member_address),
        .member_wdata   (member_wdata),
        .member_done    (member_done),
        .member_rdata   (member_rdata),
        .walk_request   (walk_request),
        .walk_write     (walk_write),
        .walk_address   (walk_address),
        .walk_wdata     (walk_wdata),
        .walk_done      (walk_done),
        .walk_rdata     (walk_rdata),
        .rec_data       (rec_data),
        .rec_valid      (rec_valid),
        .rec_ready      (rec_ready)
    );

    // ------------------------------------------------------------------------
    // AHB access
    // ------------------------------------------------------------------------
    boerne_ahb_slave u_ahb_slave (
        .clk                (clk_ahb),
        .rst_n              (ahb_reset_n),
        .core_ready         (core_ready),
        .ahb_up             (ahb_up),
        .hsel               (ahb_hsel),
        .haddr              (ahb_haddr),
        .htrans             (ahb_htrans),
        .hwrite             (ahb_hwrite),
        .hsize              (ahb_hsize),
        .hwdata             (ahb_hwdata),
        .hready             (ahb_hready),
        .hreadyout          (ahb_hreadyout),
        .hresp              (ahb_hresp),
        .hrdata             (ahb_hrdata),
        .request_toggle     (request_toggle),
        .request_address    (request_address),
        .request_write      (request_write),
        .request_wdata      (request_wdata),
        .acknowledge_toggle (acknowledge_toggle),
        .response_rdata     (response_rdata)
    );

    boerne_ahb_bridge u_ahb_bridge (
        .clk                (clk_core),
        .rst_n              (core_reset_n),
        .test_mode          (test_mode),
        .ahb_ready          (ahb_ready),
        .core_up            (core_up),
        .request_toggle     (request_toggle),
        .request_address    (request_address),
        .request_write      (request_write),
        .request_wdata      (request_wdata),
        .acknowledge_toggle (acknowledge_toggle),
        .response_rdata     (response_rdata),
        .access_address     (access_address),
        .access_write       (access_write),
        .access_wdata       (access_wdata),
        .register_access    (register_access),
        .register_rdata     (register_rdata),
        .memory_request     (memory_request),
        .memory_done        (memory_done),
        .memory_rdata       (memory_rdata),
        .access_clk         (access_clk)
    );

    boerne_regs #(
        .SLOTS (SLOTS)
    ) u_regs (
        .clk             (clk_core),
        .rst_n           (core_reset_n),
        .test_mode       (test_mode),
        .register_access (register_access),
        .access_write    (access_write),
        .register_index  (access_address[4:0]),
        .access_wdata    (access_wdata[16:0]),
        .register_rdata  (register_rdata),
        .members_enable  (members_enable),
        .flush_command   (flush_command),
        .link_force_on   (link_force_on),
        .engine_force_on (engine_force_on),
        .window          (window),
        .late            (late),
        .flush_cycles    (flush_cycles),
        .tot_threshold   (tot_threshold),
        .catchup_cycles  (catchup_cycles),
        .catch_up        (catch_up),
        .link_enable     (link_enable),
        .engine_enable   (engine_enable),
        .open_slots      (open_slots),
        .hit_in          (hit_in),
        .cluster_out     (cluster_out),
        .hit_lost        (hit_lost),
        .multi_match     (multi_match),
        .threshold_drop  (threshold_drop),
        .column_error    (column_error)
    );

    boerne_mem_bus u_mem_bus (
        .clk            (clk_core),
        .rst_n          (core_reset_n),
        .access_clk     (access_clk),
        .bank_clk       (link_clk),
        .member_clk     (member_clk),
        .walk_clk       (walk_clk),
        .memory_request (memory_request),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .memory_done    (memory_done),
        .memory_rdata   (memory_rdata),
        .bank_pending   (bank_pending),
        .member_pending (member_pending),
        .walk_pending   (walk_pending),
        .bank_request   (bank_request),
        .bank_write     (bank_write),
        .bank_address   (bank_address),
        .bank_wdata     (bank_wdata),
        .bank_done      (bank_done),
        .bank_rdata     (bank_rdata),
        .member_request (member_request),
        .member_write   (member_write),
        .member_address (member_address),
        .member_wdata   (member_wdata),
        .member_done    (member_done),
        .member_rdata   (member_rdata),
        .walk_request   (walk_request),
        .walk_write     (walk_write),
        .walk_address   (walk_address),
        .walk_wdata     (walk_wdata),
        .walk_done      (walk_done),
        .walk_rdata     (walk_rdata)
    );

    // ------------------------------------------------------------------------
    // Region wake
    // ------------------------------------------------------------------------
    boerne_region_wake u_wake (
        .clk             (clk_core),
        .rst_n           (core_reset_n),
        .fifo_arriving   (fifo_arriving),
        .fifo_nonempty   (fifo_nonempty),
        .pipe_busy       (pipe_busy),
        .bank_pending    (bank_pending),
        .link_force_on   (link_force_on),
        .merger_nonempty (merger_nonempty),
        .engine_busy     (engine_busy),
        .member_pending  (member_pending),
        .walk_pending    (walk_pending),
        .engine_force_on (engine_force_on),
        .epoch_last      (epoch_last),
        .link_enable     (link_enable),
        .engine_enable   (engine_enable),
        .block_idle      (block_idle),
        .age_tick        (age_tick)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------
    // The chains are stitched by the flow. These inputs have no load before
    // scan insertion and are gathered here for lint only.
    logic unused_scan;

    assign unused_scan = ^{scan_en, scan_in};
    assign scan_out    = '0;

endmodule
