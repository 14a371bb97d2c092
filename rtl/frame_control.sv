// Frame queue and channel state

module frame_control
    import nav_decoder_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Settings
    input  logic        cfg_enable,
    input  logic        config_hold,
    output logic        frame_idle,

    // Intake
    output logic        intake_half_grant,
    output logic        intake_half,
    input  logic        frame_complete,
    input  logic [5:0]  frame_channel,
    input  logic [3:0]  frame_tuser,
    input  logic        frame_error,

    // LDPC core
    output logic        ldpc_start,
    output logic        ldpc_half,
    input  logic        ldpc_done,
    input  logic [5:0]  ldpc_iterations_a,
    input  logic [5:0]  ldpc_iterations_b,
    input  logic        ldpc_converged_a,
    input  logic        ldpc_converged_b,
    input  logic [23:0] ldpc_cycles,

    // Viterbi core
    output logic        viterbi_start,
    output logic        viterbi_half,
    output logic [2:0]  viterbi_type,
    output logic [5:0]  viterbi_start_state,
    output logic        viterbi_start_state_valid,
    input  logic        viterbi_done,
    input  logic [23:0] viterbi_cycles,
    input  logic [5:0]  viterbi_end_state,

    // Output unit
    output logic        output_start,
    output logic        output_half,
    output logic [5:0]  output_channel,
    output logic [3:0]  output_tuser,
    output logic        output_error,
    output logic [5:0]  output_iterations_a,
    output logic [5:0]  output_iterations_b,
    output logic        output_converged_a,
    output logic        output_converged_b,
    output logic [23:0] output_cycles,
    output logic        output_state_used,
    output logic [23:0] output_crc_state,
    output logic        output_crc_state_valid,
    input  logic        output_done,
    input  logic        output_crc_passed,
    input  logic [23:0] output_crc_register,
    input  logic        output_even_part,

    // Channel-state client of the check message store
    output logic        state_request,
    output logic        state_write,
    output logic [5:0]  state_address,
    output logic [63:0] state_write_data,
    input  logic        state_grant,
    input  logic [63:0] state_read_data
);

    typedef enum logic [3:0] {
        FRAME_IDLE,
        FRAME_CLAIM,
        FRAME_READ,
        FRAME_READ_WAIT,
        FRAME_READ_DATA,
        FRAME_DECODE,
        FRAME_DECODE_WAIT,
        FRAME_OUTPUT,
        FRAME_OUTPUT_WAIT,
        FRAME_UPDATE
    } frame_state_t;

    frame_state_t frame_state;
    frame_state_t frame_state_next;

    logic [1:0]      half_full;
    logic            fill_half;
    logic            process_half;
    logic [1:0][5:0] queued_channel;
    logic [1:0][3:0] queued_tuser;
    logic [1:0]      queued_error;

    logic [5:0]  current_channel;
    logic [3:0]  current_tuser;
    logic [2:0]  current_type;
    logic        current_error;
    logic        current_l1c;
    logic        current_inav;
    logic        current_continuous;
    logic        channel_known;
    logic        stored_valid;
    logic        need_read;
    logic        may_start;
    logic        decode_done;
    logic        store_state;
    logic        release_half;

    logic [CHANNELS-1:0] channel_valid;
    logic [63:0]         channel_valid_wide;
    logic                state_usable;
    logic [5:0]          stored_end_state;
    logic [23:0]         stored_crc;
    logic                unused_state_bits;

    logic                frame_enable;
    logic                frame_clock;

    // Half ownership and frame queue
    assign intake_half = fill_half;
    assign intake_half_grant = ~half_full[fill_half];
    assign release_half = (frame_state == FRAME_UPDATE) & (~store_state | state_grant);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_full <= 2'b00;
            fill_half <= 1'b0;
            process_half <= 1'b0;
        end else begin
            if (frame_complete) begin
                half_full[fill_half] <= 1'b1;
                fill_half <= ~fill_half;
            end
            if (release_half) begin
                half_full[process_half] <= 1'b0;
                process_half <= ~process_half;
            end
        end
    end

    // Gate the queued frames, the stored state and the valid flops on the cycles that write them
    // The gate is also open in reset. A reset held from power-up has no edge, so a
    // simulator takes the asynchronous reset branch only on a clock edge.
    assign frame_enable = ~rst_n | frame_complete | (frame_state == FRAME_READ_DATA) | (frame_state == FRAME_UPDATE);

    clock_gate u_frame_gate (
        .clk       (clk),
        .enable    (frame_enable),
        .scan_en   (scan_en),
        .gated_clk (frame_clock)
    );

    always_ff @(posedge frame_clock) begin
        if (frame_complete) begin
            queued_channel[fill_half] <= frame_channel;
            queued_tuser[fill_half] <= frame_tuser;
            queued_error[fill_half] <= frame_error;
        end
    end

    // Frame at the head of the queue
    assign current_channel = queued_channel[process_half];
    assign current_tuser = queued_tuser[process_half];
    assign current_type = current_tuser[2:0];
    assign current_error = queued_error[process_half];
    assign current_l1c = (current_type == TYPE_L1C);
    assign current_inav = (current_type == TYPE_INAV);
    assign current_continuous = (current_type == TYPE_L2C) | (current_type == TYPE_L5) | (current_type == TYPE_SBAS);

    // Look up the valid flop, with no state for channels 48 to 63
    assign channel_known = ~(current_channel[5] & current_channel[4]);
    assign channel_valid_wide = {16'h0000, channel_valid};
    assign stored_valid = channel_valid_wide[current_channel];

    assign need_read = current_tuser[3] & stored_valid & (current_continuous | current_inav);
    assign may_start = cfg_enable & ~config_hold;
    assign decode_done = current_l1c ? ldpc_done : viterbi_done;

    // Frame sequence
    always_comb begin
        frame_state_next = frame_state;
        case (frame_state)
            FRAME_IDLE: begin
                if (half_full[process_half] & may_start) begin
                    frame_state_next = FRAME_CLAIM;
                end
            end
            FRAME_CLAIM: begin
                // Check the settings again, since a new copy may have been applied as the claim was made
                if (!may_start) begin
                    frame_state_next = FRAME_IDLE;
                end else if (current_error) begin
                    frame_state_next = FRAME_OUTPUT;
                end else if (need_read) begin
                    frame_state_next = FRAME_READ;
                end else begin
                    frame_state_next = FRAME_DECODE;
                end
            end
            FRAME_READ: begin
                if (state_grant) begin
                    frame_state_next = FRAME_READ_WAIT;
                end
            end
            FRAME_READ_WAIT: begin
                frame_state_next = FRAME_READ_DATA;
            end
            FRAME_READ_DATA: begin
                frame_state_next = FRAME_DECODE;
            end
            FRAME_DECODE: begin
                frame_state_next = FRAME_DECODE_WAIT;
            end
            FRAME_DECODE_WAIT: begin
                if (decode_done) begin
                    frame_state_next = FRAME_OUTPUT;
                end
            end
            FRAME_OUTPUT: begin
                frame_state_next = FRAME_OUTPUT_WAIT;
            end
            FRAME_OUTPUT_WAIT: begin
                if (output_done) begin
                    frame_state_next = FRAME_UPDATE;
                end
            end
            FRAME_UPDATE: begin
                if (release_half) begin
                    frame_state_next = FRAME_IDLE;
                end
            end
            default: begin
                frame_state_next = FRAME_IDLE;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_state <= FRAME_IDLE;
        end else begin
            frame_state <= frame_state_next;
        end
    end

    assign frame_idle = (frame_state == FRAME_IDLE);

    // Stored channel state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_usable <= 1'b0;
        end else if (frame_state == FRAME_CLAIM) begin
            state_usable <= 1'b0;
        end else if (frame_state == FRAME_READ_DATA) begin
            state_usable <= (state_read_data[2:0] == current_type);
        end
    end

    // Undefined state word bits
    assign unused_state_bits = ^{state_read_data[63:56], state_read_data[31:9]};

    always_ff @(posedge frame_clock) begin
        if (frame_state == FRAME_READ_DATA) begin
            stored_end_state <= state_read_data[8:3];
            stored_crc <= state_read_data[55:32];
        end
    end

    // Decoder start
    assign ldpc_start = (frame_state == FRAME_DECODE) & current_l1c;
    assign ldpc_half = process_half;
    assign viterbi_start = (frame_state == FRAME_DECODE) & ~current_l1c;
    assign viterbi_half = process_half;
    assign viterbi_type = current_type;
    assign viterbi_start_state = stored_end_state;
    assign viterbi_start_state_valid = state_usable & current_continuous;

    // Results for the output unit
    assign output_start = (frame_state == FRAME_OUTPUT);
    assign output_half = process_half;
    assign output_channel = current_channel;
    assign output_tuser = current_tuser;
    assign output_error = current_error;
    assign output_iterations_a = (current_l1c & ~current_error) ? ldpc_iterations_a : 6'd0;
    assign output_iterations_b = (current_l1c & ~current_error) ? ldpc_iterations_b : 6'd0;
    assign output_converged_a = current_l1c & ~current_error & ldpc_converged_a;
    assign output_converged_b = current_l1c & ~current_error & ldpc_converged_b;
    assign output_state_used = viterbi_start_state_valid;
    assign output_crc_state = stored_crc;
    assign output_crc_state_valid = state_usable & current_inav;

    always_comb begin
        if (current_error) begin
            output_cycles = 24'd0;
        end else if (current_l1c) begin
            output_cycles = ldpc_cycles;
        end else begin
            output_cycles = viterbi_cycles;
        end
    end

    // Channel state update
    assign store_state = ~current_error & channel_known
                         & ((current_continuous & output_crc_passed) | (current_inav & output_even_part));

    assign state_request = (frame_state == FRAME_READ) | ((frame_state == FRAME_UPDATE) & store_state);
    assign state_write = (frame_state == FRAME_UPDATE);
    assign state_address = current_channel;
    assign state_write_data = {8'h00, output_crc_register, 23'd0, viterbi_end_state, current_type};

    always_ff @(posedge frame_clock or negedge rst_n) begin
        if (!rst_n) begin
            channel_valid <= '0;
        end else if (release_half & channel_known) begin
            channel_valid[current_channel] <= store_state;
        end
    end

endmodule
