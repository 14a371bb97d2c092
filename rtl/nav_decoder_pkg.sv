// nav_decoder package

package nav_decoder_pkg;

    // Viterbi sizing
    localparam int ACS_UNITS = 16;

    // Signal types
    localparam logic [2:0] TYPE_L1C = 3'd0;
    localparam logic [2:0] TYPE_L2C = 3'd1;
    localparam logic [2:0] TYPE_L5 = 3'd2;
    localparam logic [2:0] TYPE_INAV = 3'd3;
    localparam logic [2:0] TYPE_FNAV = 3'd4;
    localparam logic [2:0] TYPE_CNAV = 3'd5;
    localparam logic [2:0] TYPE_SBAS = 3'd6;

    // Memory geometry
    localparam int BANKS = 4;
    localparam int LANES = 4;
    localparam int CHANNELS = 48;
    localparam int CHANNEL_STATE_BASE = 448;
    localparam logic [10:0] IDLE_COLUMN = 11'h7FF;

    // LDPC limits
    localparam int MAX_ROW_DEGREE = 17;
    localparam int MAX_ITERATIONS = 50;
    localparam int WRITE_LATENCY = 6;
    localparam int LATENCY_LIMIT = 9;

endpackage
