// ============================================================================
// boerne_mem_bus.sv
// Memory access bus from the bridge to the macros
// ============================================================================

module boerne_mem_bus (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              access_clk,
    input  logic [7:0]        bank_clk,
    input  logic              member_clk,
    input  logic              walk_clk,

    input  logic              memory_request,
    input  logic              access_write,
    input  logic [13:0]       access_address,
    input  logic [31:0]       access_wdata,
    output logic              memory_done,
    output logic [31:0]       memory_rdata,

    output logic [7:0]        bank_pending,
    output logic              member_pending,
    output logic              walk_pending,

    output logic [7:0]        bank_request,
    output logic [7:0]        bank_write,
    output logic [7:0][8:0]   bank_address,
    output logic [7:0][31:0]  bank_wdata,
    input  logic [7:0]        bank_done,
    input  logic [7:0][31:0]  bank_rdata,

    output logic              member_request,
    output logic              member_write,
    output logic [7:0]        member_address,
    output logic [31:0]       member_wdata,
    input  logic              member_done,
    input  logic [31:0]       member_rdata,

    output logic              walk_request,
    output logic              walk_write,
    output logic [9:0]        walk_address,
    output logic [7:0]        walk_wdata,
    input  logic              walk_done,
    input  logic [7:0]        walk_rdata
);

    logic [7:0]       bank_hit;
    logic             member_hit;
    logic             walk_hit;
    logic [7:0]       bank_finish;
    logic             member_finish;
    logic             walk_finish;
    logic [31:0]      finish_rdata;

    // ------------------------------------------------------------------------
    // Region decode (word address)
    // ------------------------------------------------------------------------
    for (genvar k = 0; k < 8; k++) begin : g_bank_hit
        assign bank_hit[k] = (access_address[13:12] == 2'b00) & (access_address[11:9] == 3'(k));
    end

    assign walk_hit   = (access_address[13:10] == 4'b0100);
    assign member_hit = (access_address[13:8]  == 6'b010100);

    // ------------------------------------------------------------------------
    // Pending flags
    // ------------------------------------------------------------------------
    // These always-on flags open the region clocks, and the bridge holds
    // the address and data steady until memory_done. Every memory answers
    // from flops at its port, so the answer needs no stage of its own.
    assign bank_finish   = bank_pending & bank_done;
    assign member_finish = member_pending & member_done;
    assign walk_finish   = walk_pending & walk_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_pending   <= '0;
            member_pending <= 1'b0;
            walk_pending   <= 1'b0;
        end else if (memory_request) begin
            bank_pending   <= bank_hit;
            member_pending <= member_hit;
            walk_pending   <= walk_hit;
        end else begin
            bank_pending   <= bank_pending & ~bank_finish;
            member_pending <= member_pending & ~member_finish;
            walk_pending   <= walk_pending & ~walk_finish;
        end
    end

    // ------------------------------------------------------------------------
    // Answer
    // ------------------------------------------------------------------------
    always_comb begin
        finish_rdata = '0;
        for (int k = 0; k < 8; k++) begin
            finish_rdata = finish_rdata | (bank_rdata[k] & {32{bank_finish[k]}});
        end
        finish_rdata = finish_rdata | (member_rdata & {32{member_finish}});
        finish_rdata = finish_rdata | {24'd0, walk_rdata & {8{walk_finish}}};
    end

    // The answer word is on the bridge's access clock, which runs while an
    // access is under way, and is read only together with memory_done.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_done <= 1'b0;
        end else begin
            memory_done <= (|bank_finish) | member_finish | walk_finish;
        end
    end

    always_ff @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_rdata <= '0;
        end else begin
            memory_rdata <= finish_rdata;
        end
    end

    // ------------------------------------------------------------------------
    // Region stages
    // ------------------------------------------------------------------------
    for (genvar k = 0; k < 8; k++) begin : g_bank_stage
        boerne_ahb_stage #(
            .ADDRESS_WIDTH (9),
            .DATA_WIDTH    (32)
        ) u_stage (
            .clk         (bank_clk[k]),
            .rst_n       (rst_n),
            .pending     (bank_pending[k]),
            .write       (access_write),
            .address     (access_address[8:0]),
            .wdata       (access_wdata),
            .bus_request (bank_request[k]),
            .bus_write   (bank_write[k]),
            .bus_address (bank_address[k]),
            .bus_wdata   (bank_wdata[k])
        );
    end

    boerne_ahb_stage #(
        .ADDRESS_WIDTH (8),
        .DATA_WIDTH    (32)
    ) u_member_stage (
        .clk         (member_clk),
        .rst_n       (rst_n),
        .pending     (member_pending),
        .write       (access_write),
        .address     (access_address[7:0]),
        .wdata       (access_wdata),
        .bus_request (member_request),
        .bus_write   (member_write),
        .bus_address (member_address),
        .bus_wdata   (member_wdata)
    );

    boerne_ahb_stage #(
        .ADDRESS_WIDTH (10),
        .DATA_WIDTH    (8)
    ) u_walk_stage (
        .clk         (walk_clk),
        .rst_n       (rst_n),
        .pending     (walk_pending),
        .write       (access_write),
        .address     (access_address[9:0]),
        .wdata       (access_wdata[7:0]),
        .bus_request (walk_request),
        .bus_write   (walk_write),
        .bus_address (walk_address),
        .bus_wdata   (walk_wdata)
    );

endmodule
