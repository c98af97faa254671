// ============================================================================
// boerne_pkg.sv
// Shared widths, field positions and time compare
// ============================================================================

package boerne_pkg;

    // ------------------------------------------------------------------------
    // Widths
    // ------------------------------------------------------------------------
    localparam int LINKS        = 8;
    localparam int TIME_WIDTH   = 20;
    localparam int LINK_WIDTH   = 48;
    localparam int WORD_WIDTH   = 42;
    localparam int HIT_WIDTH    = 64;
    localparam int ENERGY_WIDTH = 14;
    localparam int TOT_WIDTH    = 10;
    localparam int COEF_WIDTH   = 32;
    localparam int COEF_ADDR    = 9;
    localparam int AGE_WIDTH    = 4;

    // ------------------------------------------------------------------------
    // Link word (reserved bits 47:42 are not stored)
    // ------------------------------------------------------------------------
    localparam int WORD_COLUMN_LSB = 36;
    localparam int WORD_ROW_LSB    = 30;
    localparam int WORD_TIME_LSB   = 10;
    localparam int WORD_TOT_LSB    = 0;

    // ------------------------------------------------------------------------
    // Calibrated hit bus
    // ------------------------------------------------------------------------
    localparam int HIT_COLUMN_LSB = 58;
    localparam int HIT_ROW_LSB    = 52;
    localparam int HIT_TIME_LSB   = 32;
    localparam int HIT_ENERGY_LSB = 18;
    localparam int HIT_TOT_LSB    = 8;
    localparam int HIT_WALK_LSB   = 0;

    // ------------------------------------------------------------------------
    // Coefficient word
    // ------------------------------------------------------------------------
    localparam int COEF_WALK_LSB        = 24;
    localparam int COEF_TIME_OFFSET_LSB = 16;
    localparam int COEF_TOT_OFFSET_LSB  = 8;
    localparam int COEF_GAIN_LSB        = 0;

    typedef logic [TIME_WIDTH-1:0] time_t;

    typedef struct packed {
        logic [5:0]              column;
        logic [5:0]              row;
        logic [TIME_WIDTH-1:0]   time_stamp;
        logic [TOT_WIDTH-1:0]    tot;
    } link_word_t;

    typedef struct packed {
        logic [5:0]              column;
        logic [5:0]              row;
        logic [TIME_WIDTH-1:0]   time_stamp;
        logic [ENERGY_WIDTH-1:0] energy;
        logic [TOT_WIDTH-1:0]    tot;
        logic [7:0]              walk_scale;
    } hit_t;

    typedef struct packed {
        logic [7:0]              walk_scale;
        logic [7:0]              time_offset;
        logic [7:0]              tot_offset;
        logic [7:0]              gain;
    } coef_t;

    // ------------------------------------------------------------------------
    // Rollover-aware time order
    // ------------------------------------------------------------------------

    // Signed distance from a to b, modulo the time range
    function automatic logic signed [TIME_WIDTH-1:0] time_diff(time_t b, time_t a);
        return signed'(b - a);
    endfunction

    // a is earlier than b when (b - a) mod 2^20 lies in 1 .. 2^19-1
    function automatic logic time_earlier(time_t a, time_t b);
        time_t d;
        d = b - a;
        return (d != '0) && !d[TIME_WIDTH-1];
    endfunction

    // ------------------------------------------------------------------------
    // Hit age
    // ------------------------------------------------------------------------

    // Epoch ticks since the block took the hit, held at 8, which marks a hit
    // too old to be ordered against new ones
    typedef logic [AGE_WIDTH-1:0] age_t;

    localparam age_t AGE_STALE = age_t'(8);

    function automatic age_t age_step(age_t age, logic tick);
        return (tick && age != AGE_STALE) ? age + age_t'(1) : age;
    endfunction

    // ------------------------------------------------------------------------
    // Gray code
    // ------------------------------------------------------------------------
    function automatic logic [4:0] bin_to_gray(logic [4:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [4:0] gray_to_bin(logic [4:0] value);
        logic [4:0] result;
        result[4] = value[4];
        for (int i = 3; i >= 0; i--) begin
            result[i] = result[i+1] ^ value[i];
        end
        return result;
    endfunction

endpackage
