// Decoded stream output

module output_stream
    import nav_decoder_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    // Frame from the frame controller
    input  logic                   output_start,
    input  logic                   output_half,
    input  logic [5:0]             output_channel,
    input  logic [3:0]             output_tuser,
    input  logic                   output_error,
    input  logic [5:0]             output_iterations_a,
    input  logic [5:0]             output_iterations_b,
    input  logic                   output_converged_a,
    input  logic                   output_converged_b,
    input  logic [23:0]            output_cycles,
    input  logic                   output_state_used,
    input  logic [23:0]            output_crc_state,
    input  logic                   output_crc_state_valid,
    output logic                   output_done,
    output logic                   output_crc_passed,
    output logic [23:0]            output_crc_register,
    output logic                   output_even_part,

    // Bank reads on port A
    output logic [BANKS-1:0]       output_read_request,
    output logic [BANKS-1:0][8:0]  output_read_address,
    input  logic [BANKS-1:0]       output_read_grant,
    input  logic [BANKS-1:0][15:0] bank_read_data,

    // Decoded stream
    output logic [31:0]            m_axis_tdata,
    output logic                   m_axis_tvalid,
    input  logic                   m_axis_tready,
    output logic                   m_axis_tlast,

    // Counter events
    output logic                   frame_sent,
    output logic                   frame_dropped,
    output logic                   crc_failed
);

    typedef enum logic [2:0] {
        SEND_IDLE,
        SEND_HEADER,
        SEND_DATA,
        SEND_STATUS,
        SEND_WAIT
    } send_state_t;

    send_state_t send_state;

    logic        frame_half;
    logic [2:0]  frame_type;
    logic        frame_error;
    logic        frame_l1c;
    logic        frame_inav;
    logic [9:0]  bit_total;
    logic [9:0]  bit_total_of_type;
    logic [7:0]  last_group;
    logic [7:0]  last_group_of_type;
    logic [9:0]  block_end;
    logic [9:0]  block_end_of_type;

    logic [BANKS-1:0] grant_delay1;
    logic [BANKS-1:0] grant_delay2;
    logic [BANKS-1:0] fetch_collected;
    logic [7:0]       fetch_bits;
    logic [7:0]       fetch_group;
    logic             fetch_open;
    logic             fetch_end;
    logic             fetch_begin;
    logic             fetch_ready;

    logic [7:0]  group_bits;
    logic [3:0]  group_count;
    logic        group_load;

    logic [9:0]  bit_index;
    logic        bits_left;
    logic        bit_step;
    logic        pad_step;
    logic        data_bit;
    logic [31:0] word_bits;
    logic [4:0]  word_fill;
    logic        word_full;
    logic        word_push;
    logic        data_finished;

    logic        crc_running;
    logic        crc_enable;
    logic        crc_restart;
    logic [23:0] crc_initial;
    logic [23:0] crc_value;
    logic        check_a;
    logic        check_b;
    logic        pass_a;
    logic        pass_b;
    logic        odd_part;
    logic        inav_state_used;
    logic        crc_checked;
    logic        check_failed;

    logic [31:0] header_word;
    logic [31:0] status_word;
    logic        push;
    logic [31:0] push_word;
    logic        push_last;
    logic        can_push;
    logic        output_free;
    logic        skid_valid;
    logic [31:0] skid_data;
    logic        skid_last;
    logic        status_moved;

    logic        output_enable;
    logic        output_clock;
    logic        word_enable;
    logic        word_clock;

    // Gate the unit from the frame start to the cycle after the status word leaves
    // The event flags are the only registers still high in that cycle, and output_done
    // is one of them.
    // This gate and the word gate are also open in reset. A reset held from power-up has no
    // edge, so a simulator takes the asynchronous reset branch only on a clock edge.
    assign output_enable = ~rst_n | output_start | (send_state != SEND_IDLE) | output_done;

    clock_gate u_output_gate (
        .clk       (clk),
        .enable    (output_enable),
        .scan_en   (scan_en),
        .gated_clk (output_clock)
    );

    // Frame sizes by type
    always_comb begin
        case (output_tuser[2:0])
            TYPE_L1C: begin
                bit_total_of_type = 10'd874;
                last_group_of_type = 8'd184;
                block_end_of_type = 10'd599;
            end
            TYPE_L2C,
            TYPE_L5: begin
                bit_total_of_type = 10'd300;
                last_group_of_type = 8'd37;
                block_end_of_type = 10'd299;
            end
            TYPE_INAV: begin
                bit_total_of_type = 10'd120;
                last_group_of_type = 8'd14;
                block_end_of_type = 10'd113;
            end
            TYPE_FNAV: begin
                bit_total_of_type = 10'd244;
                last_group_of_type = 8'd30;
                block_end_of_type = 10'd237;
            end
            TYPE_CNAV: begin
                bit_total_of_type = 10'd492;
                last_group_of_type = 8'd61;
                block_end_of_type = 10'd485;
            end
            TYPE_SBAS: begin
                bit_total_of_type = 10'd250;
                last_group_of_type = 8'd31;
                block_end_of_type = 10'd249;
            end
            default: begin
                bit_total_of_type = 10'd0;
                last_group_of_type = 8'd0;
                block_end_of_type = 10'd0;
            end
        endcase
    end

    always_ff @(posedge output_clock) begin
        if (output_start) begin
            frame_half <= output_half;
            frame_type <= output_tuser[2:0];
            frame_error <= output_error;
            bit_total <= output_error ? 10'd0 : bit_total_of_type;
            last_group <= last_group_of_type;
        end
    end

    assign frame_l1c = (frame_type == TYPE_L1C);
    assign frame_inav = (frame_type == TYPE_INAV);

    // Send sequence
    always_ff @(posedge output_clock or negedge rst_n) begin
        if (!rst_n) begin
            send_state <= SEND_IDLE;
        end else begin
            case (send_state)
                SEND_IDLE: begin
                    if (output_start) begin
                        send_state <= SEND_HEADER;
                    end
                end
                SEND_HEADER: begin
                    if (can_push) begin
                        send_state <= frame_error ? SEND_STATUS : SEND_DATA;
                    end
                end
                SEND_DATA: begin
                    if (data_finished) begin
                        send_state <= SEND_STATUS;
                    end
                end
                SEND_STATUS: begin
                    if (can_push) begin
                        send_state <= SEND_WAIT;
                    end
                end
                default: begin
                    if (status_moved) begin
                        send_state <= SEND_IDLE;
                    end
                end
            endcase
        end
    end

    // Group fetch of eight LLRs, one word from each bank
    assign fetch_ready = fetch_open & (&fetch_collected);
    assign fetch_begin = (send_state == SEND_DATA) & ~fetch_open & ~fetch_end;

    always_ff @(posedge output_clock or negedge rst_n) begin
        if (!rst_n) begin
            output_read_request <= '0;
            grant_delay1 <= '0;
            grant_delay2 <= '0;
            fetch_open <= 1'b0;
        end else begin
            grant_delay1 <= output_read_grant;
            grant_delay2 <= grant_delay1;
            if (fetch_begin) begin
                output_read_request <= '1;
                fetch_open <= 1'b1;
            end else begin
                output_read_request <= output_read_request & ~output_read_grant;
                if (group_load) begin
                    fetch_open <= 1'b0;
                end
            end
        end
    end

    // Follow the L1C code A block with code B at LLR index 1,200
    always_ff @(posedge output_clock) begin
        if (output_start) begin
            fetch_group <= 8'd0;
            fetch_end <= output_error;
        end else if (group_load) begin
            fetch_end <= (fetch_group == last_group);
            if (frame_l1c & (fetch_group == 8'd74)) begin
                fetch_group <= 8'd150;
            end else begin
                fetch_group <= fetch_group + 8'd1;
            end
        end
    end

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            output_read_address[b] = {frame_half, fetch_group};
        end
    end

    // Capture the sign bits two cycles after each grant
    always_ff @(posedge output_clock) begin
        if (fetch_begin) begin
            fetch_collected <= '0;
        end else begin
            for (int b = 0; b < BANKS; b++) begin
                if (grant_delay2[b]) begin
                    fetch_bits[b] <= bank_read_data[b][7];
                    fetch_bits[b + 4] <= bank_read_data[b][15];
                    fetch_collected[b] <= 1'b1;
                end
            end
        end
    end

    // Current group
    assign group_load = fetch_ready & ((group_count == 4'd0) | ((group_count == 4'd1) & bit_step));

    always_ff @(posedge output_clock or negedge rst_n) begin
        if (!rst_n) begin
            group_count <= 4'd0;
        end else if (output_start) begin
            group_count <= 4'd0;
        end else if (group_load) begin
            group_count <= 4'd8;
        end else if (bit_step) begin
            group_count <= group_count - 4'd1;
        end
    end

    always_ff @(posedge output_clock) begin
        if (group_load) begin
            group_bits <= fetch_bits;
        end else if (bit_step) begin
            group_bits <= {1'b0, group_bits[7:1]};
        end
    end

    // Bit sequence and data words
    assign data_bit = group_bits[0];
    assign bits_left = (bit_index != bit_total);
    assign bit_step = (send_state == SEND_DATA) & ~word_full & bits_left & (group_count != 4'd0);
    assign pad_step = (send_state == SEND_DATA) & ~word_full & ~bits_left & (word_fill != 5'd0);
    assign word_push = (send_state == SEND_DATA) & word_full & can_push;
    assign data_finished = (send_state == SEND_DATA) & ~word_full & ~bits_left & (word_fill == 5'd0);

    always_ff @(posedge output_clock or negedge rst_n) begin
        if (!rst_n) begin
            bit_index <= 10'd0;
            word_fill <= 5'd0;
            word_full <= 1'b0;
        end else if (output_start) begin
            bit_index <= 10'd0;
            word_fill <= 5'd0;
            word_full <= 1'b0;
        end else begin
            if (bit_step) begin
                bit_index <= bit_index + 10'd1;
            end
            if (bit_step | pad_step) begin
                word_fill <= word_fill + 5'd1;
                word_full <= (word_fill == 5'd31);
            end else if (word_push) begin
                word_full <= 1'b0;
            end
        end
    end

    // Bits past the frame's last are sent as 0
    always_ff @(posedge output_clock) begin
        if (bit_step | pad_step) begin
            word_bits <= {data_bit & bit_step, word_bits[31:1]};
        end
    end

    // CRC blocks
    assign crc_enable = bit_step & crc_running;
    assign crc_restart = (bit_index == 10'd0) | (frame_l1c & (bit_index == 10'd600));
    assign crc_initial = (frame_inav & data_bit & output_crc_state_valid) ? output_crc_state : 24'h000000;

    crc24q u_crc (
        .clk           (output_clock),
        .enable        (crc_enable),
        .restart       (crc_restart),
        .initial_value (crc_initial),
        .data_bit      (data_bit),
        .crc           (crc_value)
    );

    // Shorten the I/NAV block to 106 bits for an odd part, whose first bit is 1
    always_ff @(posedge output_clock) begin
        if (output_start) begin
            block_end <= block_end_of_type;
        end else if (bit_step & (bit_index == 10'd0) & frame_inav & data_bit) begin
            block_end <= 10'd105;
        end
    end

    always_ff @(posedge output_clock) begin
        if (output_start) begin
            odd_part <= 1'b0;
        end else if (bit_step & (bit_index == 10'd0)) begin
            odd_part <= data_bit;
        end
    end

    always_ff @(posedge output_clock or negedge rst_n) begin
        if (!rst_n) begin
            crc_running <= 1'b0;
            check_a <= 1'b0;
            check_b <= 1'b0;
        end else begin
            if (output_start) begin
                crc_running <= 1'b1;
            end else if (bit_step & (bit_index == (frame_l1c ? 10'd873 : block_end))) begin
                crc_running <= 1'b0;
            end
            check_a <= bit_step & (bit_index == block_end);
            check_b <= bit_step & frame_l1c & (bit_index == 10'd873);
        end
    end

    always_ff @(posedge output_clock) begin
        if (output_start) begin
            pass_a <= 1'b0;
            pass_b <= 1'b0;
        end else begin
            if (check_a) begin
                pass_a <= (crc_value == 24'h000000);
            end
            if (check_b) begin
                pass_b <= (crc_value == 24'h000000);
            end
        end
    end

    // Header and status words
    assign inav_state_used = frame_inav & odd_part & output_crc_state_valid;
    assign crc_checked = ~frame_error & (~frame_inav | inav_state_used);
    assign check_failed = crc_checked & (~pass_a | (frame_l1c & ~pass_b));

    assign header_word = {output_iterations_b, output_iterations_a, bit_total, output_tuser, output_channel};

    assign status_word = {output_cycles,
                          1'b0,
                          ~frame_error & frame_inav & ~inav_state_used,
                          ~frame_error & (output_state_used | inav_state_used),
                          frame_error,
                          output_converged_b,
                          output_converged_a,
                          ~frame_error & frame_l1c & pass_b,
                          crc_checked & pass_a};

    // Results for the channel state update
    assign output_crc_passed = crc_checked & pass_a;
    assign output_crc_register = crc_value;
    assign output_even_part = ~frame_error & frame_inav & ~odd_part;

    // Word selection
    always_comb begin
        push = 1'b0;
        push_word = word_bits;
        push_last = 1'b0;
        case (send_state)
            SEND_HEADER: begin
                push = can_push;
                push_word = header_word;
            end
            SEND_DATA: begin
                push = word_push;
            end
            SEND_STATUS: begin
                push = can_push;
                push_word = status_word;
                push_last = 1'b1;
            end
            default: begin
                push = 1'b0;
            end
        endcase
    end

    // Output register and skid register
    assign can_push = ~skid_valid;
    assign output_free = ~m_axis_tvalid | m_axis_tready;
    assign status_moved = m_axis_tvalid & m_axis_tready & m_axis_tlast;

    always_ff @(posedge output_clock or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (output_free) begin
            if (skid_valid) begin
                m_axis_tvalid <= 1'b1;
                skid_valid <= 1'b0;
            end else if (push) begin
                m_axis_tvalid <= 1'b1;
            end else begin
                m_axis_tvalid <= 1'b0;
            end
        end else if (push) begin
            skid_valid <= 1'b1;
        end
    end

    // Gate the word registers on a push or a held skid word
    assign word_enable = ~rst_n | push | skid_valid;

    clock_gate u_word_gate (
        .clk       (clk),
        .enable    (word_enable),
        .scan_en   (scan_en),
        .gated_clk (word_clock)
    );

    always_ff @(posedge word_clock or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tdata <= 32'h00000000;
            m_axis_tlast <= 1'b0;
        end else if (output_free) begin
            if (skid_valid) begin
                m_axis_tdata <= skid_data;
                m_axis_tlast <= skid_last;
            end else if (push) begin
                m_axis_tdata <= push_word;
                m_axis_tlast <= push_last;
            end
        end
    end

    // Load the skid register on every push, so that ready does not reach its enables
    always_ff @(posedge word_clock) begin
        if (push) begin
            skid_data <= push_word;
            skid_last <= push_last;
        end
    end

    // Completion and counter events
    always_ff @(posedge output_clock or negedge rst_n) begin
        if (!rst_n) begin
            output_done <= 1'b0;
            frame_sent <= 1'b0;
            frame_dropped <= 1'b0;
            crc_failed <= 1'b0;
        end else begin
            output_done <= status_moved;
            frame_sent <= status_moved;
            frame_dropped <= status_moved & frame_error;
            crc_failed <= status_moved & check_failed;
        end
    end

`ifndef SYNTHESIS
    // An idle unit has sent its last word and holds no read, so its closed gate misses no change
    idle_at_rest: assert property (@(posedge clk) disable iff (!rst_n)
        (send_state == SEND_IDLE) |-> (!m_axis_tvalid && !skid_valid && output_read_request == '0
                                       && grant_delay1 == '0 && grant_delay2 == '0 && !fetch_open
                                       && !check_a && !check_b));
`endif

endmodule
