// ============================================================================
// boerne_merger_buffer.sv
// Six-entry hit buffer with registered head time
// ============================================================================

module boerne_merger_buffer
    import boerne_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  write,
    input  logic [HIT_WIDTH-1:0]  write_hit,
    input  age_t                  write_age,
    input  logic                  age_tick,

    input  logic                  dequeue,
    output logic                  present,
    output logic [HIT_WIDTH-1:0]  head_hit,
    output age_t                  head_age,
    output logic [TIME_WIDTH-1:0] head_time,
    output logic [TIME_WIDTH-1:0] head_time_inverse
);

    localparam int DEPTH = 6;
    localparam int BYTES = HIT_WIDTH / 8;

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------
    logic [HIT_WIDTH-1:0] entry [DEPTH];
    age_t                 entry_age [DEPTH];
    logic [2:0]           write_index;
    logic [2:0]           read_index;
    logic [2:0]           second_index;
    logic [2:0]           count;

    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (write && write_index == 3'(i)) begin
                entry[i]     <= write_hit;
                entry_age[i] <= age_step(write_age, age_tick);
            end else begin
                entry_age[i] <= age_step(entry_age[i], age_tick);
            end
        end
    end

    assign second_index = (read_index == 3'(DEPTH - 1)) ? 3'd0 : read_index + 3'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
            read_index  <= '0;
            count       <= '0;
        end else begin
            if (write) begin
                write_index <= (write_index == 3'(DEPTH - 1)) ? 3'd0 : write_index + 3'd1;
            end
            if (dequeue) begin
                read_index <= second_index;
            end
            count <= count + 3'(write) - 3'(dequeue);
        end
    end

    // ------------------------------------------------------------------------
    // Head
    // ------------------------------------------------------------------------

    // The head is read from the store, and only its time stamp is copied into
    // registers of both polarities. The order compare then starts at flops
    // without inverters, and a dequeue loads 40 bits instead of 64. The head
    // entry is never overwritten, because the link holds at most six credits.
    logic [TIME_WIDTH-1:0] following_time;
    logic                  following_present;
    logic [2:0][BYTES-1:0] read_copy;

    // one read index copy per head byte
    for (genvar n = 0; n < 3; n++) begin : g_read
        boerne_merger_fanout #(
            .COPIES (BYTES)
        ) u_fanout (
            .source (read_index[n]),
            .copy   (read_copy[n])
        );
    end

    for (genvar b = 0; b < BYTES; b++) begin : g_byte
        logic [2:0] byte_index;

        assign byte_index         = {read_copy[2][b], read_copy[1][b], read_copy[0][b]};
        assign head_hit[8*b +: 8] = entry[byte_index][8*b +: 8];
    end

    assign head_age = entry_age[read_index];

    assign following_present = (count >= 3'd2) | write;
    assign following_time    = (count >= 3'd2) ? entry[second_index][HIT_TIME_LSB +: TIME_WIDTH]
                                               : write_hit[HIT_TIME_LSB +: TIME_WIDTH];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            present <= 1'b0;
        end else if (!present) begin
            present <= write;
        end else if (dequeue) begin
            present <= following_present;
        end
    end

    always_ff @(posedge clk) begin
        if (!present) begin
            head_time         <= write_hit[HIT_TIME_LSB +: TIME_WIDTH];
            head_time_inverse <= ~write_hit[HIT_TIME_LSB +: TIME_WIDTH];
        end else if (dequeue) begin
            head_time         <= following_time;
            head_time_inverse <= ~following_time;
        end
    end

endmodule
