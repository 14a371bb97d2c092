// Control unit

module control (
    // AHB-Lite slave
    input  logic        hclk,
    input  logic        hreset_n,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,

    // clk domain
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Applied settings copy
    output logic        cfg_enable,
    output logic [5:0]  cfg_max_iterations,
    output logic [1:0]  cfg_offset,
    output logic [9:0]  cfg_code_a_base,
    output logic [10:0] cfg_code_a_steps,
    output logic [9:0]  cfg_code_b_base,
    output logic [10:0] cfg_code_b_steps,
    output logic [8:0]  cfg_message_base_a,
    output logic [8:0]  cfg_message_base_b,
    output logic        cfg_applied,
    output logic        config_hold,
    input  logic        frame_idle,

    // Code memory port
    output logic        code_request,
    output logic        code_write,
    output logic [9:0]  code_address,
    output logic [63:0] code_write_data,
    input  logic        code_done,
    input  logic [63:0] code_read_data,

    // Frame events
    input  logic        frame_sent,
    input  logic        frame_dropped,
    input  logic        crc_failed
);

    localparam int SETTINGS_WIDTH = 69;

    // Reset settings: decoder disabled, 50 iterations, offset 1
    localparam logic [SETTINGS_WIDTH-1:0] SETTINGS_RESET = {
        1'b0, 6'd50, 2'd1, 10'd0, 11'd0, 10'd0, 11'd0, 9'd0, 9'd0
    };

    // Register file and AHB slave
    logic [3:0]  read_index;
    logic [31:0] read_data;
    logic        write_enable;
    logic [3:0]  write_index;
    logic        high_read_done;
    logic        hold_load;
    logic        code_write_done;
    logic        code_read_done;
    logic        settings_written;
    logic        config_pending;
    logic        ctrl_enable;
    logic [5:0]  max_iterations;
    logic [1:0]  offset;
    logic [9:0]  code_a_base;
    logic [10:0] code_a_steps;
    logic [9:0]  code_b_base;
    logic [10:0] code_b_steps;
    logic [8:0]  message_base_a;
    logic [8:0]  message_base_b;

    // Crossings
    logic                      crossing_ready;
    logic                      clk_reset;
    logic                      clk_busy;
    logic                      clk_reset_flag;
    logic                      access_request;
    logic [3:0]                access_index;
    logic [9:0]                access_address;
    logic [63:0]               access_write_data;
    logic                      access_acknowledge;
    logic                      access_error;
    logic [63:0]               access_read_data;
    logic [SETTINGS_WIDTH-1:0] settings;
    logic [SETTINGS_WIDTH-1:0] settings_copy;
    logic                      copy_waiting;
    logic                      code_access_busy;

    // Event counts
    logic [15:0] frames_done;
    logic [15:0] frames_dropped;
    logic [15:0] crc_failures;

    ahb_slave u_ahb_slave (
        .hclk               (hclk),
        .hreset_n           (hreset_n),
        .hsel               (hsel),
        .haddr              (haddr),
        .htrans             (htrans),
        .hwrite             (hwrite),
        .hsize              (hsize),
        .hready             (hready),
        .hreadyout          (hreadyout),
        .hresp              (hresp),
        .hrdata             (hrdata),
        .read_index         (read_index),
        .read_data          (read_data),
        .write_enable       (write_enable),
        .write_index        (write_index),
        .high_read_done     (high_read_done),
        .hold_load          (hold_load),
        .code_write_done    (code_write_done),
        .code_read_done     (code_read_done),
        .ctrl_enable        (ctrl_enable),
        .crossing_ready     (crossing_ready),
        .clk_reset          (clk_reset),
        .access_request     (access_request),
        .access_index       (access_index),
        .access_acknowledge (access_acknowledge),
        .access_error       (access_error),
        .access_read_low    (access_read_data[31:0])
    );

    register_file u_register_file (
        .hclk             (hclk),
        .hreset_n         (hreset_n),
        .scan_en          (scan_en),
        .read_index       (read_index),
        .read_data        (read_data),
        .write_enable     (write_enable),
        .write_index      (write_index),
        .write_data       (hwdata),
        .high_read_done   (high_read_done),
        .hold_load        (hold_load),
        .code_write_done  (code_write_done),
        .code_read_done   (code_read_done),
        .code_read_high   (access_read_data[63:32]),
        .clk_reset        (clk_reset),
        .clk_busy         (clk_busy),
        .config_pending   (config_pending),
        .settings_written (settings_written),
        .ctrl_enable      (ctrl_enable),
        .max_iterations   (max_iterations),
        .offset           (offset),
        .code_a_base      (code_a_base),
        .code_a_steps     (code_a_steps),
        .code_b_base      (code_b_base),
        .code_b_steps     (code_b_steps),
        .message_base_a   (message_base_a),
        .message_base_b   (message_base_b),
        .access_address    (access_address),
        .access_write_data (access_write_data)
    );

    // Pack the settings for the crossing
    assign settings = {
        ctrl_enable, max_iterations, offset, code_a_base, code_a_steps,
        code_b_base, code_b_steps, message_base_a, message_base_b
    };

    settings_crossing #(
        .WIDTH       (SETTINGS_WIDTH),
        .RESET_VALUE (SETTINGS_RESET)
    ) u_settings_crossing (
        .hclk             (hclk),
        .hreset_n         (hreset_n),
        .scan_en          (scan_en),
        .crossing_ready   (crossing_ready),
        .settings_written (settings_written),
        .clk_reset        (clk_reset),
        .settings         (settings),
        .config_pending   (config_pending),
        .clk              (clk),
        .rst_n            (rst_n),
        .frame_idle       (frame_idle),
        .copy_waiting     (copy_waiting),
        .settings_copy    (settings_copy)
    );

    // Unpack the applied copy
    assign {
        cfg_enable, cfg_max_iterations, cfg_offset, cfg_code_a_base, cfg_code_a_steps,
        cfg_code_b_base, cfg_code_b_steps, cfg_message_base_a, cfg_message_base_b
    } = settings_copy;

    // Mark the cycle in which a copy is taken
    assign cfg_applied = copy_waiting & frame_idle;

    // Hold frame starts while a copy waits and while a code access runs
    assign config_hold = copy_waiting | code_access_busy;

    domain_status u_domain_status (
        .clk            (clk),
        .rst_n          (rst_n),
        .frame_idle     (frame_idle),
        .clk_reset_flag (clk_reset_flag),
        .hclk           (hclk),
        .hreset_n       (hreset_n),
        .clk_busy       (clk_busy),
        .clk_reset      (clk_reset),
        .crossing_ready (crossing_ready)
    );

    clk_access u_clk_access (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .access_request     (access_request),
        .access_index       (access_index),
        .access_address     (access_address),
        .access_write_data  (access_write_data),
        .access_acknowledge (access_acknowledge),
        .access_error       (access_error),
        .access_read_data   (access_read_data),
        .clk_reset_noticed  (clk_reset),
        .clk_reset_flag     (clk_reset_flag),
        .cfg_enable         (cfg_enable),
        .frame_idle         (frame_idle),
        .code_access_busy   (code_access_busy),
        .frames_done        (frames_done),
        .frames_dropped     (frames_dropped),
        .crc_failures       (crc_failures),
        .code_request       (code_request),
        .code_write         (code_write),
        .code_address       (code_address),
        .code_write_data    (code_write_data),
        .code_done          (code_done),
        .code_read_data     (code_read_data)
    );

    event_counters u_event_counters (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .frame_sent     (frame_sent),
        .frame_dropped  (frame_dropped),
        .crc_failed     (crc_failed),
        .frames_done    (frames_done),
        .frames_dropped (frames_dropped),
        .crc_failures   (crc_failures)
    );

endmodule
