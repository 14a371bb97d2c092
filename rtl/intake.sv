// Symbol stream intake

module intake
    import nav_decoder_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    // Symbol stream
    input  logic [31:0]            s_axis_tdata,
    input  logic                   s_axis_tvalid,
    output logic                   s_axis_tready,
    input  logic                   s_axis_tlast,
    input  logic [5:0]             s_axis_tid,
    input  logic [3:0]             s_axis_tuser,

    // Half ownership and frame hand-over
    input  logic                   intake_half_grant,
    input  logic                   intake_half,
    output logic                   frame_complete,
    output logic [5:0]             frame_channel,
    output logic [3:0]             frame_tuser,
    output logic                   frame_error,

    // Bank writes on port B
    output logic [BANKS-1:0]       intake_write_request,
    output logic [BANKS-1:0][8:0]  intake_write_address,
    output logic [BANKS-1:0][15:0] intake_write_data,
    output logic [BANKS-1:0][15:0] intake_write_mask,
    input  logic [BANKS-1:0]       intake_write_grant
);

    typedef enum logic [2:0] {
        RECEIVE_IDLE,
        RECEIVE_FRAME,
        RECEIVE_CLOSE,
        RECEIVE_HANDOFF,
        RECEIVE_DISCARD
    } receive_state_t;

    receive_state_t receive_state;
    receive_state_t receive_state_next;

    logic        beat_valid;
    logic        beat_valid_next;
    logic        beat_accept;
    logic        beat_take;
    logic [31:0] beat_data;
    logic        beat_last;
    logic        beat_first;
    logic        beat_expected_last;
    logic [5:0]  beat_channel;
    logic [3:0]  beat_user;
    logic        ready_next;
    logic        drained;

    logic [2:0]  frame_type;
    logic        frame_half;
    logic [7:0]  accept_count;
    logic [7:0]  last_beat;
    logic [7:0]  last_beat_of_type;
    logic        length_known;
    logic        at_last_beat;
    logic        discard_after;
    logic        short_last_beat;
    logic        beat_error;

    logic [31:0] work_data;
    logic [3:0]  work_count;
    logic        work_free;

    logic [10:0] llr_index;
    logic [6:0]  position;
    logic [5:0]  line;
    logic [5:0]  index_step;
    logic [6:0]  wrap_limit;
    logic        wrap_enable;
    logic        wrap;

    logic [1:0]  symbol_bank;
    logic        symbol_move;
    logic [8:0]  symbol_word;
    logic [7:0]  symbol_value;
    logic        symbol_select;

    logic [17:0]           symbol_entry;

    logic [BANKS-1:0]      head_valid;
    logic [BANKS-1:0][8:0] head_word;
    logic [BANKS-1:0][7:0] head_value;
    logic [BANKS-1:0]      head_select;
    logic [BANKS-1:0]      tail_valid;
    logic [BANKS-1:0]      buffer_full;
    logic [BANKS-1:0]      buffer_push;
    logic [BANKS-1:0]      buffer_pop;

    logic                  beat_clock;
    logic                  symbol_enable;
    logic                  symbol_clock;

    // Beat register at the pins
    assign beat_accept = s_axis_tvalid & s_axis_tready;
    assign beat_valid_next = (beat_accept & (receive_state != RECEIVE_DISCARD)) | (beat_valid & ~beat_take);

    // Gate the beat register and the beat count on ready
    clock_gate u_beat_gate (
        .clk       (clk),
        .enable    (s_axis_tready),
        .scan_en   (scan_en),
        .gated_clk (beat_clock)
    );

    // Load whenever ready, since the register is empty then
    always_ff @(posedge beat_clock) begin
        beat_data <= s_axis_tdata;
        beat_last <= s_axis_tlast;
        beat_channel <= s_axis_tid;
        beat_user <= s_axis_tuser;
        beat_first <= (receive_state == RECEIVE_IDLE);
        beat_expected_last <= at_last_beat;
    end

    // Gate the frame, symbol and index registers while a beat waits or symbols are left
    // This gate and the buffer gates are also open in reset. A reset held from power-up has
    // no edge, so a simulator takes the asynchronous reset branch only on a clock edge.
    assign symbol_enable = ~rst_n | beat_valid | (work_count != 4'd0);

    clock_gate u_symbol_gate (
        .clk       (clk),
        .enable    (symbol_enable),
        .scan_en   (scan_en),
        .gated_clk (symbol_clock)
    );

    // Expected last beat by type
    always_comb begin
        case (beat_user[2:0])
            TYPE_L1C:  last_beat_of_type = 8'd218;
            TYPE_L2C:  last_beat_of_type = 8'd82;
            TYPE_L5:   last_beat_of_type = 8'd82;
            TYPE_INAV: last_beat_of_type = 8'd29;
            TYPE_FNAV: last_beat_of_type = 8'd60;
            TYPE_CNAV: last_beat_of_type = 8'd122;
            TYPE_SBAS: last_beat_of_type = 8'd70;
            default:   last_beat_of_type = 8'd0;
        endcase
    end

    // Take the length from the first beat while it waits in the beat register, well before beat 30
    always_ff @(posedge symbol_clock) begin
        if (beat_valid & beat_first) begin
            last_beat <= last_beat_of_type;
            length_known <= (beat_user[2:0] != 3'd7);
        end
    end

    // Count beats as they are accepted
    always_ff @(posedge beat_clock) begin
        if (beat_accept) begin
            accept_count <= (receive_state == RECEIVE_IDLE) ? 8'd1 : accept_count + 8'd1;
        end
    end

    assign at_last_beat = (receive_state == RECEIVE_FRAME) & length_known & (accept_count == last_beat);

    // Frame reception
    assign drained = ~beat_valid & (work_count == 4'd0) & ~(|head_valid);

    // End a frame at its tlast or its expected last beat, and discard up to the next tlast when that beat has none
    always_comb begin
        receive_state_next = receive_state;
        case (receive_state)
            RECEIVE_IDLE: begin
                if (beat_accept) begin
                    receive_state_next = s_axis_tlast ? RECEIVE_CLOSE : RECEIVE_FRAME;
                end
            end
            RECEIVE_FRAME: begin
                if (beat_accept & (s_axis_tlast | at_last_beat)) begin
                    receive_state_next = RECEIVE_CLOSE;
                end
            end
            RECEIVE_CLOSE: begin
                if (drained) begin
                    receive_state_next = RECEIVE_HANDOFF;
                end
            end
            RECEIVE_HANDOFF: begin
                receive_state_next = discard_after ? RECEIVE_DISCARD : RECEIVE_IDLE;
            end
            default: begin
                if (beat_accept & s_axis_tlast) begin
                    receive_state_next = RECEIVE_IDLE;
                end
            end
        endcase
    end

    always_ff @(posedge beat_clock) begin
        if (beat_accept & (receive_state != RECEIVE_DISCARD)) begin
            discard_after <= at_last_beat & ~s_axis_tlast;
        end
    end

    // Open the stream only on a grant seen after the previous hand-over
    assign ready_next = ((receive_state_next == RECEIVE_FRAME) & ~beat_valid_next)
                        | ((receive_state == RECEIVE_IDLE) & (receive_state_next == RECEIVE_IDLE) & intake_half_grant)
                        | ((receive_state == RECEIVE_DISCARD) & (receive_state_next == RECEIVE_DISCARD) & intake_half_grant);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            receive_state <= RECEIVE_IDLE;
            beat_valid <= 1'b0;
            s_axis_tready <= 1'b0;
        end else begin
            receive_state <= receive_state_next;
            beat_valid <= beat_valid_next;
            s_axis_tready <= ready_next;
        end
    end

    assign frame_complete = (receive_state == RECEIVE_HANDOFF);

    // Frame errors
    assign short_last_beat = (frame_type == TYPE_L1C) | (frame_type == TYPE_SBAS);

    // A first beat never ends a valid frame, since every type has 30 beats or more
    assign beat_error = beat_first ? ((beat_user[2:0] == 3'd7) | beat_last)
                                   : (frame_error | (beat_last ^ beat_expected_last));

    always_ff @(posedge symbol_clock) begin
        if (beat_take) begin
            if (beat_first) begin
                frame_type <= beat_user[2:0];
                frame_channel <= beat_channel;
                frame_tuser <= beat_user;
                frame_half <= intake_half;
            end
            frame_error <= beat_error;
        end
    end

    // Symbol register
    assign work_free = (work_count == 4'd0) | ((work_count == 4'd1) & symbol_move);
    assign beat_take = beat_valid & work_free;

    always_ff @(posedge symbol_clock or negedge rst_n) begin
        if (!rst_n) begin
            work_count <= 4'd0;
        end else if (beat_take) begin
            if (beat_error) begin
                work_count <= 4'd0;
            end else if (beat_expected_last & short_last_beat) begin
                work_count <= 4'd4;
            end else begin
                work_count <= 4'd8;
            end
        end else if (symbol_move) begin
            work_count <= work_count - 4'd1;
        end
    end

    always_ff @(posedge symbol_clock) begin
        if (beat_take) begin
            work_data <= beat_data;
        end else if (symbol_move) begin
            work_data <= {4'h0, work_data[31:4]};
        end
    end

    // Deinterleaver index steps
    always_ff @(posedge symbol_clock) begin
        if (beat_take & beat_first) begin
            case (beat_user[2:0])
                TYPE_L1C: begin
                    index_step <= 6'd46;
                    wrap_limit <= 7'd37;
                    wrap_enable <= 1'b1;
                end
                TYPE_INAV: begin
                    index_step <= 6'd8;
                    wrap_limit <= 7'd29;
                    wrap_enable <= 1'b1;
                end
                TYPE_FNAV: begin
                    index_step <= 6'd8;
                    wrap_limit <= 7'd60;
                    wrap_enable <= 1'b1;
                end
                TYPE_CNAV: begin
                    index_step <= 6'd8;
                    wrap_limit <= 7'd122;
                    wrap_enable <= 1'b1;
                end
                default: begin
                    index_step <= 6'd1;
                    wrap_limit <= 7'd0;
                    wrap_enable <= 1'b0;
                end
            endcase
        end
    end

    // Advance the index by one symbol
    assign wrap = wrap_enable & (position == wrap_limit);

    always_ff @(posedge symbol_clock) begin
        if (beat_take & beat_first) begin
            llr_index <= 11'd0;
            position <= 7'd0;
            line <= 6'd0;
        end else if (symbol_move) begin
            if (wrap) begin
                llr_index <= {5'd0, line + 6'd1};
                position <= 7'd0;
                line <= line + 6'd1;
            end else begin
                llr_index <= llr_index + {5'd0, index_step};
                position <= position + 7'd1;
            end
        end
    end

    // Place the symbol in its bank word
    assign symbol_bank = llr_index[1:0];
    assign symbol_word = {frame_half, llr_index[10:3]};
    assign symbol_select = llr_index[2];
    assign symbol_value = {{4{work_data[3]}}, work_data[3:0]};
    assign symbol_move = (work_count != 4'd0) & ~buffer_full[symbol_bank];
    assign symbol_entry = {symbol_word, symbol_value, symbol_select};

    // Bank write buffers
    assign buffer_full = head_valid & tail_valid;
    assign buffer_pop = intake_write_grant & head_valid;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            buffer_push[b] = symbol_move & (symbol_bank == b[1:0]);
        end
    end

    // Hold up to two symbols for each bank, gated while the buffer is empty and takes none
    for (genvar b = 0; b < BANKS; b++) begin : g_buffer
        logic        buffer_enable;
        logic        buffer_clock;
        logic        head_held;
        logic        tail_held;
        logic [17:0] head_entry;
        logic [17:0] tail_entry;

        assign buffer_enable = ~rst_n | buffer_push[b] | head_valid[b];

        clock_gate u_buffer_gate (
            .clk       (clk),
            .enable    (buffer_enable),
            .scan_en   (scan_en),
            .gated_clk (buffer_clock)
        );

        always_ff @(posedge buffer_clock or negedge rst_n) begin
            if (!rst_n) begin
                head_held <= 1'b0;
                tail_held <= 1'b0;
            end else if (buffer_pop[b]) begin
                head_held <= tail_held | buffer_push[b];
                tail_held <= 1'b0;
            end else if (buffer_push[b]) begin
                head_held <= 1'b1;
                tail_held <= head_held;
            end
        end

        always_ff @(posedge buffer_clock) begin
            if (buffer_pop[b] & tail_held) begin
                head_entry <= tail_entry;
            end else if (buffer_push[b] & (buffer_pop[b] | ~head_held)) begin
                head_entry <= symbol_entry;
            end
            if (buffer_push[b] & head_held & ~buffer_pop[b]) begin
                tail_entry <= symbol_entry;
            end
        end

        assign head_valid[b] = head_held;
        assign tail_valid[b] = tail_held;
        assign head_word[b] = head_entry[17:9];
        assign head_value[b] = head_entry[8:1];
        assign head_select[b] = head_entry[0];
    end

    // Drive the bank requests from the buffer heads
    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            intake_write_address[b] = head_word[b];
            intake_write_data[b] = {head_value[b], head_value[b]};
            intake_write_mask[b] = head_select[b] ? 16'hFF00 : 16'h00FF;
        end
    end

    assign intake_write_request = head_valid;

endmodule
