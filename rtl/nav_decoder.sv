// Navigation message decoder

module nav_decoder
    import nav_decoder_pkg::*;
(
    // Compute clock and reset
    input  logic        clk,
    input  logic        rst_n,

    // Symbol stream
    input  logic [31:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    input  logic        s_axis_tlast,
    input  logic [5:0]  s_axis_tid,
    input  logic [3:0]  s_axis_tuser,

    // Decoded stream
    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic        m_axis_tlast,

    // Fabric clock and reset
    input  logic        hclk,
    input  logic        hresetn,

    // AHB-Lite slave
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

    // Scan
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Synchronized resets
    logic clk_rst_n;
    logic hclk_rst_n;

    // Settings copy
    logic        cfg_enable;
    logic [5:0]  cfg_max_iterations;
    logic [1:0]  cfg_offset;
    logic [9:0]  cfg_code_a_base;
    logic [10:0] cfg_code_a_steps;
    logic [9:0]  cfg_code_b_base;
    logic [10:0] cfg_code_b_steps;
    logic [8:0]  cfg_message_base_a;
    logic [8:0]  cfg_message_base_b;
    logic        cfg_applied;
    logic        config_hold;
    logic        frame_idle;

    // Code port
    logic        code_request;
    logic        code_write;
    logic [9:0]  code_address;
    logic [63:0] code_write_data;
    logic        code_done;
    logic [63:0] code_read_data;

    // Frame events
    logic frame_sent;
    logic frame_dropped;
    logic crc_failed;

    // Intake and frame hand-over
    logic       intake_half_grant;
    logic       intake_half;
    logic       frame_complete;
    logic [5:0] frame_channel;
    logic [3:0] frame_tuser;
    logic       frame_error;

    // LDPC core start and result
    logic        ldpc_start;
    logic        ldpc_half;
    logic        ldpc_done;
    logic [5:0]  ldpc_iterations_a;
    logic [5:0]  ldpc_iterations_b;
    logic        ldpc_converged_a;
    logic        ldpc_converged_b;
    logic [23:0] ldpc_cycles;

    // Viterbi core start and result
    logic        viterbi_start;
    logic        viterbi_half;
    logic [2:0]  viterbi_type;
    logic [5:0]  viterbi_start_state;
    logic        viterbi_start_state_valid;
    logic        viterbi_done;
    logic [23:0] viterbi_cycles;
    logic [5:0]  viterbi_end_state;

    // Output unit start and result
    logic        output_start;
    logic        output_half;
    logic [5:0]  output_channel;
    logic [3:0]  output_tuser;
    logic        output_error;
    logic [5:0]  output_iterations_a;
    logic [5:0]  output_iterations_b;
    logic        output_converged_a;
    logic        output_converged_b;
    logic [23:0] output_cycles;
    logic        output_state_used;
    logic [23:0] output_crc_state;
    logic        output_crc_state_valid;
    logic        output_done;
    logic        output_crc_passed;
    logic [23:0] output_crc_register;
    logic        output_even_part;

    // Channel-state client
    logic        state_request;
    logic        state_write;
    logic [5:0]  state_address;
    logic [63:0] state_write_data;
    logic        state_grant;
    logic [63:0] state_read_data;

    // Check message port
    logic             message_active;
    logic [8:0]       message_base;
    logic [3:0]       message_read_grant;
    logic [3:0]       message_write_grant;
    logic [3:0][6:0]  message_read_pair;
    logic [3:0][6:0]  message_write_pair;
    logic [3:0][31:0] message_write_low;
    logic [3:0][31:0] message_write_high;
    logic [63:0]      message_read_data;

    // Bank requests of each core
    logic [BANKS-1:0]       ldpc_read_enable;
    logic [BANKS-1:0][8:0]  ldpc_read_address;
    logic [BANKS-1:0]       ldpc_write_enable;
    logic [BANKS-1:0][8:0]  ldpc_write_address;
    logic [BANKS-1:0][15:0] ldpc_write_data;
    logic [BANKS-1:0][15:0] ldpc_write_mask;
    logic [BANKS-1:0]       viterbi_read_enable;
    logic [BANKS-1:0][8:0]  viterbi_read_address;
    logic [BANKS-1:0]       viterbi_write_enable;
    logic [BANKS-1:0][8:0]  viterbi_write_address;
    logic [BANKS-1:0][15:0] viterbi_write_data;
    logic [BANKS-1:0][15:0] viterbi_write_mask;

    // Bank ports
    logic [BANKS-1:0]       decoder_read_enable;
    logic [BANKS-1:0][8:0]  decoder_read_address;
    logic [BANKS-1:0]       decoder_write_enable;
    logic [BANKS-1:0][8:0]  decoder_write_address;
    logic [BANKS-1:0][15:0] decoder_write_data;
    logic [BANKS-1:0][15:0] decoder_write_mask;
    logic [BANKS-1:0][15:0] bank_read_data;
    logic [BANKS-1:0]       intake_write_request;
    logic [BANKS-1:0][8:0]  intake_write_address;
    logic [BANKS-1:0][15:0] intake_write_data;
    logic [BANKS-1:0][15:0] intake_write_mask;
    logic [BANKS-1:0]       intake_write_grant;
    logic [BANKS-1:0]       output_read_request;
    logic [BANKS-1:0][8:0]  output_read_address;
    logic [BANKS-1:0]       output_read_grant;

    // Reset inputs
    reset_sync u_clk_reset (
        .clk         (clk),
        .async_rst_n (rst_n),
        .scan_mode   (scan_mode),
        .rst_n       (clk_rst_n)
    );

    // Take hresetn as it comes, because AHB-Lite releases it on an hclk edge. A
    // synchronizer would keep the slave in reset for two cycles in which the bus
    // may already start a transfer.
    assign hclk_rst_n = hresetn;

    control u_control (
        .hclk               (hclk),
        .hreset_n           (hclk_rst_n),
        .hsel               (hsel),
        .haddr              (haddr),
        .htrans             (htrans),
        .hwrite             (hwrite),
        .hsize              (hsize),
        .hwdata             (hwdata),
        .hready             (hready),
        .hreadyout          (hreadyout),
        .hresp              (hresp),
        .hrdata             (hrdata),
        .clk                (clk),
        .rst_n              (clk_rst_n),
        .scan_en            (scan_en),
        .cfg_enable         (cfg_enable),
        .cfg_max_iterations (cfg_max_iterations),
        .cfg_offset         (cfg_offset),
        .cfg_code_a_base    (cfg_code_a_base),
        .cfg_code_a_steps   (cfg_code_a_steps),
        .cfg_code_b_base    (cfg_code_b_base),
        .cfg_code_b_steps   (cfg_code_b_steps),
        .cfg_message_base_a (cfg_message_base_a),
        .cfg_message_base_b (cfg_message_base_b),
        .cfg_applied        (cfg_applied),
        .config_hold        (config_hold),
        .frame_idle         (frame_idle),
        .code_request       (code_request),
        .code_write         (code_write),
        .code_address       (code_address),
        .code_write_data    (code_write_data),
        .code_done          (code_done),
        .code_read_data     (code_read_data),
        .frame_sent         (frame_sent),
        .frame_dropped      (frame_dropped),
        .crc_failed         (crc_failed)
    );

    intake u_intake (
        .clk                  (clk),
        .rst_n                (clk_rst_n),
        .scan_en              (scan_en),
        .s_axis_tdata         (s_axis_tdata),
        .s_axis_tvalid        (s_axis_tvalid),
        .s_axis_tready        (s_axis_tready),
        .s_axis_tlast         (s_axis_tlast),
        .s_axis_tid           (s_axis_tid),
        .s_axis_tuser         (s_axis_tuser),
        .intake_half_grant    (intake_half_grant),
        .intake_half          (intake_half),
        .frame_complete       (frame_complete),
        .frame_channel        (frame_channel),
        .frame_tuser          (frame_tuser),
        .frame_error          (frame_error),
        .intake_write_request (intake_write_request),
        .intake_write_address (intake_write_address),
        .intake_write_data    (intake_write_data),
        .intake_write_mask    (intake_write_mask),
        .intake_write_grant   (intake_write_grant)
    );

    frame_control u_frame_control (
        .clk                       (clk),
        .rst_n                     (clk_rst_n),
        .scan_en                   (scan_en),
        .cfg_enable                (cfg_enable),
        .config_hold               (config_hold),
        .frame_idle                (frame_idle),
        .intake_half_grant         (intake_half_grant),
        .intake_half               (intake_half),
        .frame_complete            (frame_complete),
        .frame_channel             (frame_channel),
        .frame_tuser               (frame_tuser),
        .frame_error               (frame_error),
        .ldpc_start                (ldpc_start),
        .ldpc_half                 (ldpc_half),
        .ldpc_done                 (ldpc_done),
        .ldpc_iterations_a         (ldpc_iterations_a),
        .ldpc_iterations_b         (ldpc_iterations_b),
        .ldpc_converged_a          (ldpc_converged_a),
        .ldpc_converged_b          (ldpc_converged_b),
        .ldpc_cycles               (ldpc_cycles),
        .viterbi_start             (viterbi_start),
        .viterbi_half              (viterbi_half),
        .viterbi_type              (viterbi_type),
        .viterbi_start_state       (viterbi_start_state),
        .viterbi_start_state_valid (viterbi_start_state_valid),
        .viterbi_done              (viterbi_done),
        .viterbi_cycles            (viterbi_cycles),
        .viterbi_end_state         (viterbi_end_state),
        .output_start              (output_start),
        .output_half               (output_half),
        .output_channel            (output_channel),
        .output_tuser              (output_tuser),
        .output_error              (output_error),
        .output_iterations_a       (output_iterations_a),
        .output_iterations_b       (output_iterations_b),
        .output_converged_a        (output_converged_a),
        .output_converged_b        (output_converged_b),
        .output_cycles             (output_cycles),
        .output_state_used         (output_state_used),
        .output_crc_state          (output_crc_state),
        .output_crc_state_valid    (output_crc_state_valid),
        .output_done               (output_done),
        .output_crc_passed         (output_crc_passed),
        .output_crc_register       (output_crc_register),
        .output_even_part          (output_even_part),
        .state_request             (state_request),
        .state_write               (state_write),
        .state_address             (state_address),
        .state_write_data          (state_write_data),
        .state_grant               (state_grant),
        .state_read_data           (state_read_data)
    );

    // Merge the bank requests: each core drives zeros while it is not running
    assign decoder_read_enable = ldpc_read_enable | viterbi_read_enable;
    assign decoder_read_address = ldpc_read_address | viterbi_read_address;
    assign decoder_write_enable = ldpc_write_enable | viterbi_write_enable;
    assign decoder_write_address = ldpc_write_address | viterbi_write_address;
    assign decoder_write_data = ldpc_write_data | viterbi_write_data;
    assign decoder_write_mask = ldpc_write_mask | viterbi_write_mask;

    llr_banks u_llr_banks (
        .clk                   (clk),
        .rst_n                 (clk_rst_n),
        .scan_en               (scan_en),
        .decoder_read_enable   (decoder_read_enable),
        .decoder_read_address  (decoder_read_address),
        .decoder_write_enable  (decoder_write_enable),
        .decoder_write_address (decoder_write_address),
        .decoder_write_data    (decoder_write_data),
        .decoder_write_mask    (decoder_write_mask),
        .intake_write_request  (intake_write_request),
        .intake_write_address  (intake_write_address),
        .intake_write_data     (intake_write_data),
        .intake_write_mask     (intake_write_mask),
        .intake_write_grant    (intake_write_grant),
        .output_read_request   (output_read_request),
        .output_read_address   (output_read_address),
        .output_read_grant     (output_read_grant),
        .bank_read_data        (bank_read_data)
    );

    ldpc_core u_ldpc_core (
        .clk                   (clk),
        .rst_n                 (clk_rst_n),
        .scan_en               (scan_en),
        .cfg_max_iterations    (cfg_max_iterations),
        .cfg_offset            (cfg_offset),
        .cfg_code_a_base       (cfg_code_a_base),
        .cfg_code_a_steps      (cfg_code_a_steps),
        .cfg_code_b_base       (cfg_code_b_base),
        .cfg_code_b_steps      (cfg_code_b_steps),
        .cfg_message_base_a    (cfg_message_base_a),
        .cfg_message_base_b    (cfg_message_base_b),
        .cfg_applied           (cfg_applied),
        .ldpc_start            (ldpc_start),
        .ldpc_half             (ldpc_half),
        .ldpc_done             (ldpc_done),
        .ldpc_iterations_a     (ldpc_iterations_a),
        .ldpc_iterations_b     (ldpc_iterations_b),
        .ldpc_converged_a      (ldpc_converged_a),
        .ldpc_converged_b      (ldpc_converged_b),
        .ldpc_cycles           (ldpc_cycles),
        .code_request          (code_request),
        .code_write            (code_write),
        .code_address          (code_address),
        .code_write_data       (code_write_data),
        .code_done             (code_done),
        .code_read_data        (code_read_data),
        .decoder_read_enable   (ldpc_read_enable),
        .decoder_read_address  (ldpc_read_address),
        .decoder_write_enable  (ldpc_write_enable),
        .decoder_write_address (ldpc_write_address),
        .decoder_write_data    (ldpc_write_data),
        .decoder_write_mask    (ldpc_write_mask),
        .bank_read_data        (bank_read_data),
        .message_active        (message_active),
        .message_base          (message_base),
        .message_read_grant    (message_read_grant),
        .message_write_grant   (message_write_grant),
        .message_read_pair     (message_read_pair),
        .message_write_pair    (message_write_pair),
        .message_write_low     (message_write_low),
        .message_write_high    (message_write_high),
        .message_read_data     (message_read_data)
    );

    check_message_store u_check_store (
        .clk                 (clk),
        .rst_n               (clk_rst_n),
        .scan_en             (scan_en),
        .message_active      (message_active),
        .message_base        (message_base),
        .message_read_grant  (message_read_grant),
        .message_write_grant (message_write_grant),
        .message_read_pair   (message_read_pair),
        .message_write_pair  (message_write_pair),
        .message_write_low   (message_write_low),
        .message_write_high  (message_write_high),
        .message_read_data   (message_read_data),
        .state_request       (state_request),
        .state_write         (state_write),
        .state_address       (state_address),
        .state_write_data    (state_write_data),
        .state_grant         (state_grant),
        .state_read_data     (state_read_data)
    );

    viterbi_core u_viterbi_core (
        .clk                       (clk),
        .rst_n                     (clk_rst_n),
        .scan_en                   (scan_en),
        .viterbi_start             (viterbi_start),
        .viterbi_half              (viterbi_half),
        .viterbi_type              (viterbi_type),
        .viterbi_start_state       (viterbi_start_state),
        .viterbi_start_state_valid (viterbi_start_state_valid),
        .viterbi_done              (viterbi_done),
        .viterbi_cycles            (viterbi_cycles),
        .viterbi_end_state         (viterbi_end_state),
        .decoder_read_enable       (viterbi_read_enable),
        .decoder_read_address      (viterbi_read_address),
        .decoder_write_enable      (viterbi_write_enable),
        .decoder_write_address     (viterbi_write_address),
        .decoder_write_data        (viterbi_write_data),
        .decoder_write_mask        (viterbi_write_mask),
        .bank_read_data            (bank_read_data)
    );

    output_stream u_output_stream (
        .clk                    (clk),
        .rst_n                  (clk_rst_n),
        .scan_en                (scan_en),
        .output_start           (output_start),
        .output_half            (output_half),
        .output_channel         (output_channel),
        .output_tuser           (output_tuser),
        .output_error           (output_error),
        .output_iterations_a    (output_iterations_a),
        .output_iterations_b    (output_iterations_b),
        .output_converged_a     (output_converged_a),
        .output_converged_b     (output_converged_b),
        .output_cycles          (output_cycles),
        .output_state_used      (output_state_used),
        .output_crc_state       (output_crc_state),
        .output_crc_state_valid (output_crc_state_valid),
        .output_done            (output_done),
        .output_crc_passed      (output_crc_passed),
        .output_crc_register    (output_crc_register),
        .output_even_part       (output_even_part),
        .output_read_request    (output_read_request),
        .output_read_address    (output_read_address),
        .output_read_grant      (output_read_grant),
        .bank_read_data         (bank_read_data),
        .m_axis_tdata           (m_axis_tdata),
        .m_axis_tvalid          (m_axis_tvalid),
        .m_axis_tready          (m_axis_tready),
        .m_axis_tlast           (m_axis_tlast),
        .frame_sent             (frame_sent),
        .frame_dropped          (frame_dropped),
        .crc_failed             (crc_failed)
    );

    // Scan chains are stitched in the layout
    assign scan_out = 8'h00;

endmodule
