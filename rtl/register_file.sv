// Control register file

module register_file (
    input  logic        hclk,
    input  logic        hreset_n,
    input  logic        scan_en,

    // Access from the AHB slave
    input  logic [3:0]  read_index,
    output logic [31:0] read_data,
    input  logic        write_enable,
    input  logic [3:0]  write_index,
    input  logic [31:0] write_data,
    input  logic        high_read_done,
    input  logic        hold_load,
    input  logic        code_write_done,
    input  logic        code_read_done,
    input  logic [31:0] code_read_high,

    // Status
    input  logic        clk_reset,
    input  logic        clk_busy,
    input  logic        config_pending,

    // Settings
    output logic        settings_written,
    output logic        ctrl_enable,
    output logic [5:0]  max_iterations,
    output logic [1:0]  offset,
    output logic [9:0]  code_a_base,
    output logic [10:0] code_a_steps,
    output logic [9:0]  code_b_base,
    output logic [10:0] code_b_steps,
    output logic [8:0]  message_base_a,
    output logic [8:0]  message_base_b,

    // Code access for the clk domain, held from the request's start
    output logic [9:0]  access_address,
    output logic [63:0] access_write_data
);

    // Register indexes (address bits 5:2)
    localparam logic [3:0] INDEX_ID = 4'd0;
    localparam logic [3:0] INDEX_CTRL = 4'd1;
    localparam logic [3:0] INDEX_STATUS = 4'd2;
    localparam logic [3:0] INDEX_LDPC_CONFIG = 4'd3;
    localparam logic [3:0] INDEX_CODE_A_BASE = 4'd4;
    localparam logic [3:0] INDEX_CODE_A_STEPS = 4'd5;
    localparam logic [3:0] INDEX_CODE_B_BASE = 4'd6;
    localparam logic [3:0] INDEX_CODE_B_STEPS = 4'd7;
    localparam logic [3:0] INDEX_MESSAGE_BASE = 4'd8;
    localparam logic [3:0] INDEX_CODE_ADDRESS = 4'd9;
    localparam logic [3:0] INDEX_CODE_DATA_LOW = 4'd10;
    localparam logic [3:0] INDEX_CODE_DATA_HIGH = 4'd11;

    localparam logic [31:0] ID_VALUE = 32'h4E41_5644;

    logic [9:0]  code_address;
    logic [31:0] data_low;
    logic [31:0] data_high;
    logic [9:0]  address_hold;
    logic [31:0] low_hold;
    logic [31:0] high_hold;
    logic        register_enable;
    logic        register_clock;

    // Gate the settings and code data registers on the strobes that write them
    // The code address stays on hclk, since a read of CODE_DATA_HIGH moves it in its
    // address phase, straight from the bus inputs.
    // The gate is also open while hresetn is low. A reset held from power-up has no
    // edge, so a simulator takes the asynchronous reset branch only on a clock edge.
    assign register_enable = ~hreset_n | write_enable | hold_load | code_write_done | code_read_done;

    clock_gate u_register_gate (
        .clk       (hclk),
        .enable    (register_enable),
        .scan_en   (scan_en),
        .gated_clk (register_clock)
    );

    // Settings registers
    always_ff @(posedge register_clock or negedge hreset_n) begin
        if (!hreset_n) begin
            ctrl_enable <= 1'b0;
            max_iterations <= 6'd50;
            offset <= 2'd1;
            code_a_base <= 10'd0;
            code_a_steps <= 11'd0;
            code_b_base <= 10'd0;
            code_b_steps <= 11'd0;
            message_base_a <= 9'd0;
            message_base_b <= 9'd0;
        end else if (write_enable) begin
            case (write_index)
                INDEX_CTRL: begin
                    ctrl_enable <= write_data[0];
                end
                INDEX_LDPC_CONFIG: begin
                    max_iterations <= write_data[5:0];
                    offset <= write_data[9:8];
                end
                INDEX_CODE_A_BASE: begin
                    code_a_base <= write_data[9:0];
                end
                INDEX_CODE_A_STEPS: begin
                    code_a_steps <= write_data[10:0];
                end
                INDEX_CODE_B_BASE: begin
                    code_b_base <= write_data[9:0];
                end
                INDEX_CODE_B_STEPS: begin
                    code_b_steps <= write_data[10:0];
                end
                INDEX_MESSAGE_BASE: begin
                    message_base_a <= write_data[8:0];
                    message_base_b <= write_data[24:16];
                end
                default: begin
                end
            endcase
        end
    end

    assign settings_written = write_enable &
                              ((write_index == INDEX_CTRL) |
                               ((write_index >= INDEX_LDPC_CONFIG) & (write_index <= INDEX_MESSAGE_BASE)));

    // Code address, advanced by every CODE_DATA_HIGH access
    always_ff @(posedge hclk or negedge hreset_n) begin
        if (!hreset_n) begin
            code_address <= 10'd0;
        end else if (write_enable && write_index == INDEX_CODE_ADDRESS) begin
            code_address <= write_data[9:0];
        end else if (high_read_done || code_write_done) begin
            code_address <= code_address + 10'd1;
        end
    end

    // Code data registers
    always_ff @(posedge register_clock or negedge hreset_n) begin
        if (!hreset_n) begin
            data_low <= 32'd0;
            data_high <= 32'd0;
        end else begin
            if (write_enable && write_index == INDEX_CODE_DATA_LOW) begin
                data_low <= write_data;
            end
            if (code_write_done) begin
                data_high <= high_hold;
            end else if (code_read_done) begin
                data_high <= code_read_high;
            end
        end
    end

    // Hold the code address and both words from the request's start until the next one.
    // The holds have no reset: hresetn clears the registers and drops the request at
    // once, but the clk domain may still take the request through its synchronizer for
    // up to three clk edges after that, and reads the holds then.
    always_ff @(posedge register_clock) begin
        if (hold_load) begin
            address_hold <= code_address;
            low_hold <= data_low;
            high_hold <= write_data;
        end
    end

    assign access_address = address_hold;
    assign access_write_data = {high_hold, low_hold};

    // Read multiplexer
    always_comb begin
        read_data = 32'd0;
        case (read_index)
            INDEX_ID: begin
                read_data = ID_VALUE;
            end
            INDEX_CTRL: begin
                read_data[0] = ctrl_enable;
            end
            INDEX_STATUS: begin
                read_data[2:0] = {config_pending, clk_busy, clk_reset};
            end
            INDEX_LDPC_CONFIG: begin
                read_data[5:0] = max_iterations;
                read_data[9:8] = offset;
            end
            INDEX_CODE_A_BASE: begin
                read_data[9:0] = code_a_base;
            end
            INDEX_CODE_A_STEPS: begin
                read_data[10:0] = code_a_steps;
            end
            INDEX_CODE_B_BASE: begin
                read_data[9:0] = code_b_base;
            end
            INDEX_CODE_B_STEPS: begin
                read_data[10:0] = code_b_steps;
            end
            INDEX_MESSAGE_BASE: begin
                read_data[8:0] = message_base_a;
                read_data[24:16] = message_base_b;
            end
            INDEX_CODE_ADDRESS: begin
                read_data[9:0] = code_address;
            end
            INDEX_CODE_DATA_HIGH: begin
                read_data = data_high;
            end
            default: begin
            end
        endcase
    end

endmodule
