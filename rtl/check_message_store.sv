// Check message store

module check_message_store
    import nav_decoder_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // LDPC lanes
    input  logic             message_active,
    input  logic [8:0]       message_base,
    input  logic [3:0]       message_read_grant,
    input  logic [3:0]       message_write_grant,
    input  logic [3:0][6:0]  message_read_pair,
    input  logic [3:0][6:0]  message_write_pair,
    input  logic [3:0][31:0] message_write_low,
    input  logic [3:0][31:0] message_write_high,
    output logic [63:0]      message_read_data,

    // Channel state
    input  logic             state_request,
    input  logic             state_write,
    input  logic [5:0]       state_address,
    input  logic [63:0]      state_write_data,
    output logic             state_grant,
    output logic [63:0]      state_read_data
);

    logic [3:0]  lane_grant;
    logic [8:0]  lane_word;
    logic [63:0] lane_data;
    logic        lane_access;
    logic        lane_write;
    logic        enable;
    logic        write;
    logic [8:0]  address;
    logic [63:0] write_data;
    logic [63:0] read_data;

    // Select the granted lane's pair word and pack its two rows
    assign lane_grant = message_read_grant | message_write_grant;

    always_comb begin
        lane_word = '0;
        lane_data = '0;
        for (int l = 0; l < 4; l++) begin
            if (message_read_grant[l]) begin
                lane_word = lane_word | {message_read_pair[l], 2'(l)};
            end
            if (message_write_grant[l]) begin
                lane_word = lane_word | {message_write_pair[l], 2'(l)};
                lane_data = lane_data | {message_write_high[l], message_write_low[l]};
            end
        end
    end

    assign lane_access = |lane_grant;
    assign lane_write = |message_write_grant;

    // Serve the channel state only while the LDPC core is idle
    assign state_grant = state_request & ~message_active;

    assign enable = lane_access | state_grant;
    assign write = lane_write | (state_grant & state_write);
    assign address = state_grant ? 9'(CHANNEL_STATE_BASE) + {3'd0, state_address} : message_base + lane_word;
    assign write_data = state_grant ? state_write_data : lane_data;

    sram_1p_512x64 u_check (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data)
    );

    assign message_read_data = read_data;
    assign state_read_data = read_data;

endmodule
