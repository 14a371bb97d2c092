// Check-node lane

module check_node_lane
    import nav_decoder_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // Position control
    input  logic             advance,
    input  logic             iteration_start,
    input  logic             first_iteration,
    input  logic [1:0]       offset,
    input  logic [7:0]       last_row,
    input  logic             half,

    // Entry of the next step
    input  logic             next_valid,
    input  logic [10:0]      next_column,
    input  logic             next_row_end,

    // Requests of the next position
    output logic             request_read,
    output logic [1:0]       request_read_bank,
    output logic [8:0]       request_read_address,
    output logic             request_write,
    output logic [1:0]       request_write_bank,
    output logic [8:0]       request_write_address,
    output logic             request_message_read,
    output logic             request_message_write,

    // Posterior read, stage 0
    output logic             read_valid,
    output logic [8:0]       read_address,
    input  logic             read_issue,
    input  logic [3:0][15:0] bank_read_data,

    // Posterior write, stage 6
    output logic             write_valid,
    output logic [8:0]       write_address,
    output logic [15:0]      write_data,
    output logic [15:0]      write_mask,

    // Check messages
    input  logic             message_issue,
    input  logic [63:0]      message_read_data,
    output logic [6:0]       message_read_pair,
    output logic [6:0]       message_write_pair,
    output logic [31:0]      message_write_low,
    output logic [31:0]      message_write_high,

    // Iteration result
    output logic             iteration_failed
);

    // Stage group clocks
    logic front_clock;
    logic stage2_clock;
    logic stage3_clock;
    logic stage4_clock;
    logic stage5_clock;
    logic capture_clock;
    logic message_clock;
    logic old_message_clock;

    // Row tracker and entry
    logic [4:0]  tracker_edge;
    logic [7:0]  tracker_row;
    logic        entry_valid;
    logic [10:0] entry_column;
    logic        entry_row_end;
    logic [4:0]  entry_edge;
    logic        entry_row_odd;
    logic        entry_pair_start;
    logic [6:0]  entry_pair;

    // Stage 0
    logic        stage0_valid;
    logic [10:0] stage0_column;
    logic        stage0_row_end;
    logic [4:0]  stage0_edge;
    logic        stage0_row_odd;
    logic        stage0_pair_start;

    // Stage 1
    logic [63:0] message_pair;
    logic        old_message_early;
    logic [5:0]  early_old_message;
    logic        message_source_arriving;
    logic [63:0] message_source;
    logic [31:0] row_message;
    logic [31:0] old_sign_bits;
    logic        old_sign;
    logic [4:0]  old_magnitude;
    logic [5:0]  old_message;
    logic        stage1_valid;
    logic [10:0] stage1_column;
    logic        stage1_row_end;
    logic [4:0]  stage1_edge;
    logic        stage1_pair_start;
    logic [5:0]  stage1_old_message;

    // Read data return
    logic [1:0]  read_tag_valid;
    logic [1:0]  read_tag_bank [2];
    logic [1:0]  read_tag_byte;
    logic        read_arrival;
    logic [15:0] arrival_word;
    logic [7:0]  arrival_byte;
    logic [1:0]  message_tag_valid;
    logic        message_arrival;
    logic [7:0]  read_queue [3];
    logic [1:0]  read_queue_head;
    logic [1:0]  read_queue_tail;
    logic [2:0]  read_queue_sum;
    logic [1:0]  read_queue_count;
    logic        read_queue_empty;
    logic        read_consume;
    logic        read_store;
    logic        read_take;

    // Stage 2
    logic [7:0]  posterior;
    logic [5:0]  pair_old_arriving;
    logic [5:0]  pair_old_held;
    logic [5:0]  used_old_message;
    logic [8:0]  old_operand;
    logic [8:0]  difference;
    logic [7:0]  q_value;
    logic        stage2_valid;
    logic [7:0]  stage2_q;
    logic        stage2_hard;
    logic [10:0] stage2_column;
    logic        stage2_row_end;
    logic [4:0]  stage2_edge;

    // Stage 3
    logic [6:0]  q_magnitude;
    logic        row_first;
    logic [6:0]  min1_in;
    logic [6:0]  min2_in;
    logic [4:0]  index_in;
    logic        sign_product_in;
    logic        parity_in;
    logic [16:0] signs_in;
    logic [16:0] edge_sign;
    logic        below_min1;
    logic        below_min2;
    logic [6:0]  stage3_min1;
    logic [6:0]  stage3_min2;
    logic [4:0]  stage3_index;
    logic        stage3_sign_product;
    logic        stage3_parity;
    logic [16:0] stage3_signs;
    logic [4:0]  stage3_last_edge;
    logic        stage3_row_done;

    // Stage 4
    logic [7:0]  min1_reduced;
    logic [7:0]  min2_reduced;
    logic [4:0]  m1;
    logic [4:0]  m2;
    logic [16:0] degree_mask;
    logic [31:0] row_word;
    logic [7:0]  stage4_row;
    logic [6:0]  stage4_pair;
    logic [31:0] stage4_pair_low;
    logic [31:0] stage4_pair_high;
    logic        pair_last_row;

    // Edge FIFO and row results
    logic [20:0] edge_push_data;
    logic        edge_head_valid;
    logic [20:0] edge_head;
    logic        head_row_end;
    logic        head_hard;
    logic [10:0] head_column;
    logic [7:0]  head_q;
    logic        row_head_valid;
    logic [15:0] row_head;
    logic        row_sign_product;
    logic [4:0]  row_index;
    logic [4:0]  row_m2;
    logic [4:0]  row_m1;

    // Stage 5
    logic        write_active;
    logic [4:0]  stage5_edge;
    logic [4:0]  new_magnitude;
    logic        new_negative;
    logic [8:0]  new_message;
    logic [8:0]  sum;
    logic [7:0]  p_new;
    logic        sign_changed;
    logic        stage5_valid;
    logic [8:0]  stage5_sum;
    logic [10:2] stage5_column;

    // Old message of a pair's first edge from the low half of its word, as sign and magnitude
    function automatic logic [5:0] first_edge_message(input logic [15:0] row_bits);
        logic [4:0] magnitude;
        magnitude = (row_bits[14:10] == 5'd0) ? row_bits[9:5] : row_bits[4:0];
        return {row_bits[15], magnitude};
    endfunction

    // Magnitude comparisons of Q against a minimum
    function automatic logic below_from_positive(input logic [6:0] q_value_low, input logic [6:0] minimum);
        return q_value_low < minimum;
    endfunction

    function automatic logic below_from_negative(input logic [7:0] q, input logic [6:0] minimum);
        logic [8:0] total;
        total = {q[7], q} + {2'b00, minimum};
        return ~total[8] & (total != 9'd0);
    endfunction

    // Gate each stage group at the position boundary
    clock_gate u_front_gate (
        .clk       (clk),
        .enable    (advance),
        .scan_en   (scan_en),
        .gated_clk (front_clock)
    );

    clock_gate u_stage2_gate (
        .clk       (clk),
        .enable    (advance),
        .scan_en   (scan_en),
        .gated_clk (stage2_clock)
    );

    clock_gate u_stage3_gate (
        .clk       (clk),
        .enable    (advance),
        .scan_en   (scan_en),
        .gated_clk (stage3_clock)
    );

    clock_gate u_stage4_gate (
        .clk       (clk),
        .enable    (advance),
        .scan_en   (scan_en),
        .gated_clk (stage4_clock)
    );

    clock_gate u_stage5_gate (
        .clk       (clk),
        .enable    (advance),
        .scan_en   (scan_en),
        .gated_clk (stage5_clock)
    );

    // Gate the capture registers on data arrival
    clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (read_arrival),
        .scan_en   (scan_en),
        .gated_clk (capture_clock)
    );

    clock_gate u_message_gate (
        .clk       (clk),
        .enable    (message_arrival),
        .scan_en   (scan_en),
        .gated_clk (message_clock)
    );

    clock_gate u_old_message_gate (
        .clk       (clk),
        .enable    (advance | message_arrival),
        .scan_en   (scan_en),
        .gated_clk (old_message_clock)
    );

    // Requests of the next position
    assign request_read = next_valid;
    assign request_read_bank = next_column[1:0];
    assign request_read_address = {half, next_column[10:3]};
    assign request_message_read = next_valid & (tracker_edge == 5'd0) & ~tracker_row[0] & ~first_iteration;

    // Track the row position of the next entry
    always_ff @(posedge front_clock or negedge rst_n) begin
        if (!rst_n) begin
            tracker_edge <= '0;
            tracker_row <= '0;
        end else if (iteration_start) begin
            tracker_edge <= '0;
            tracker_row <= '0;
        end else if (next_valid) begin
            if (next_row_end) begin
                tracker_edge <= '0;
                tracker_row <= tracker_row + 8'd1;
            end else begin
                tracker_edge <= tracker_edge + 5'd1;
            end
        end
    end

    // Entry and stage 0
    always_ff @(posedge front_clock or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            stage0_valid <= 1'b0;
        end else begin
            entry_valid <= next_valid;
            stage0_valid <= entry_valid;
        end
    end

    always_ff @(posedge front_clock) begin
        entry_column <= next_column;
        entry_row_end <= next_row_end;
        entry_edge <= tracker_edge;
        entry_row_odd <= tracker_row[0];
        entry_pair_start <= (tracker_edge == 5'd0) & ~tracker_row[0];
        entry_pair <= tracker_row[7:1];
        stage0_column <= entry_column;
        stage0_row_end <= entry_row_end;
        stage0_edge <= entry_edge;
        stage0_row_odd <= entry_row_odd;
        stage0_pair_start <= entry_pair_start;
    end

    assign read_valid = entry_valid;
    assign read_address = {half, entry_column[10:3]};
    assign message_read_pair = entry_pair;

    // Track reads in flight to their data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_tag_valid <= '0;
            message_tag_valid <= '0;
        end else begin
            read_tag_valid <= {read_tag_valid[0], read_issue};
            message_tag_valid <= {message_tag_valid[0], message_issue};
        end
    end

    always_ff @(posedge clk) begin
        read_tag_bank[0] <= entry_column[1:0];
        read_tag_bank[1] <= read_tag_bank[0];
        read_tag_byte <= {read_tag_byte[0], entry_column[2]};
    end

    assign read_arrival = read_tag_valid[1];
    assign message_arrival = message_tag_valid[1];

    // Select the arriving word for stage 1 from a flop of its own
    // The select drives the whole 64-bit word, so it is registered apart from the
    // arrival flag: it is set when the word lands while its pair's first edge is in stage 2.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            message_source_arriving <= 1'b0;
        end else begin
            message_source_arriving <= message_tag_valid[0]
                                     & (advance ? (stage0_valid & stage0_pair_start) : stage1_pair_start);
        end
    end

    // Select the bank and byte of the arriving posterior
    assign arrival_word = bank_read_data[read_tag_bank[1]];
    assign arrival_byte = read_tag_byte[1] ? arrival_word[15:8] : arrival_word[7:0];

    // Hold arriving posteriors until stage 2 takes them
    // A read that lands while the lanes are frozen is overwritten by the bank's next
    // read, so every arrival is captured here and stage 2 takes the oldest.
    assign read_consume = advance & stage1_valid;
    assign read_queue_empty = (read_queue_count == 2'd0);
    assign read_store = read_arrival & ~(read_consume & read_queue_empty);
    assign read_take = read_consume & ~read_queue_empty;

    assign read_queue_sum = {1'b0, read_queue_head} + {1'b0, read_queue_count};
    assign read_queue_tail = (read_queue_sum >= 3'd3) ? 2'(read_queue_sum - 3'd3) : read_queue_sum[1:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_queue_head <= '0;
            read_queue_count <= '0;
        end else begin
            if (read_take) begin
                read_queue_head <= (read_queue_head == 2'd2) ? 2'd0 : read_queue_head + 2'd1;
            end

            if (read_store & ~read_take) begin
                read_queue_count <= read_queue_count + 2'd1;
            end else if (read_take & ~read_store) begin
                read_queue_count <= read_queue_count - 2'd1;
            end
        end
    end

    always_ff @(posedge capture_clock) begin
        for (int i = 0; i < 3; i++) begin
            if (read_store && read_queue_tail == 2'(i)) begin
                read_queue[i] <= arrival_byte;
            end
        end
    end

    // Take an arriving message word at once
    // The word can land before the last cycle of its pair's first position, while
    // stage 1 still works on the previous pair's last edge. That edge's old message
    // is then kept as it stood before the word landed.
    always_ff @(posedge message_clock) begin
        message_pair <= message_read_data;
    end


    // Stage 1: old message of the entry from its pair's word
    // The pair's second edge is in stage 1 while its first edge is in stage 2, and
    // both take the word as it arrives.
    assign message_source = message_source_arriving ? message_read_data : message_pair;
    assign row_message = stage0_row_odd ? message_source[63:32] : message_source[31:0];
    assign old_sign_bits = {15'd0, row_message[31:15]};
    assign old_sign = old_sign_bits[stage0_edge];
    assign old_magnitude = (row_message[14:10] == stage0_edge) ? row_message[9:5] : row_message[4:0];
    assign old_message = {old_sign, old_magnitude};

    always_ff @(posedge front_clock or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= stage0_valid;
        end
    end

    always_ff @(posedge front_clock) begin
        stage1_column <= stage0_column;
        stage1_row_end <= stage0_row_end;
        stage1_edge <= stage0_edge;
        stage1_pair_start <= stage0_valid & stage0_pair_start;
    end

    always_ff @(posedge old_message_clock or negedge rst_n) begin
        if (!rst_n) begin
            old_message_early <= 1'b0;
        end else begin
            old_message_early <= message_arrival & ~advance;
        end
    end

    always_ff @(posedge old_message_clock) begin
        if (!old_message_early) begin
            early_old_message <= old_message;
        end
    end

    always_ff @(posedge front_clock) begin
        stage1_old_message <= old_message_early ? early_old_message : old_message;
    end

    // Stage 2: read crossbar, byte select and Q = sat(P - R_old)
    always_comb begin
        if (read_queue_empty) begin
            posterior = arrival_byte;
        end else if (read_queue_head == 2'd2) begin
            posterior = read_queue[2];
        end else if (read_queue_head == 2'd1) begin
            posterior = read_queue[1];
        end else begin
            posterior = read_queue[0];
        end
    end

    // Old message of the pair's first edge, from the word as it lands and as held
    assign pair_old_arriving = first_edge_message(message_read_data[15:0]);
    assign pair_old_held = first_edge_message(message_pair[15:0]);

    always_comb begin
        if (first_iteration) begin
            used_old_message = '0;
        end else if (!stage1_pair_start) begin
            used_old_message = stage1_old_message;
        end else if (message_arrival) begin
            used_old_message = pair_old_arriving;
        end else begin
            used_old_message = pair_old_held;
        end
    end

    // Subtract the old message through the adder's carry: P - R is P + m for a
    // negative message and P + ~m + 1 for a positive one
    assign old_operand = used_old_message[5] ? {4'd0, used_old_message[4:0]} : {4'hF, ~used_old_message[4:0]};
    assign difference = {posterior[7], posterior} + old_operand + {8'd0, ~used_old_message[5]};

    always_comb begin
        if (difference[8] && difference[7:0] <= 8'h81) begin
            q_value = 8'h81;
        end else if (!difference[8] && difference[7]) begin
            q_value = 8'h7F;
        end else begin
            q_value = difference[7:0];
        end
    end

    always_ff @(posedge stage2_clock or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    always_ff @(posedge stage2_clock) begin
        stage2_q <= q_value;
        stage2_hard <= posterior[7];
        stage2_column <= stage1_column;
        stage2_row_end <= stage1_row_end;
        stage2_edge <= stage1_edge;
    end

    // Stage 3: magnitude, minimum and second minimum, index and sign update
    // |Q| < m is read from the sign of Q - m or of Q + m, so the comparisons do not
    // wait for the magnitude.
    assign q_magnitude = stage2_q[7] ? 7'(-stage2_q) : stage2_q[6:0];
    assign row_first = (stage2_edge == 5'd0);
    assign min1_in = row_first ? 7'd127 : stage3_min1;
    assign min2_in = row_first ? 7'd127 : stage3_min2;
    assign index_in = row_first ? 5'd0 : stage3_index;
    assign sign_product_in = row_first ? 1'b0 : stage3_sign_product;
    assign parity_in = row_first ? 1'b0 : stage3_parity;
    assign signs_in = row_first ? 17'd0 : stage3_signs;
    assign edge_sign = {16'd0, stage2_q[7]} << stage2_edge;
    assign below_min1 = stage2_q[7] ? below_from_negative(stage2_q, min1_in) : below_from_positive(stage2_q[6:0], min1_in);
    assign below_min2 = stage2_q[7] ? below_from_negative(stage2_q, min2_in) : below_from_positive(stage2_q[6:0], min2_in);

    always_ff @(posedge stage3_clock or negedge rst_n) begin
        if (!rst_n) begin
            stage3_row_done <= 1'b0;
        end else begin
            stage3_row_done <= stage2_valid & stage2_row_end;
        end
    end

    always_ff @(posedge stage3_clock) begin
        if (stage2_valid) begin
            if (below_min1) begin
                stage3_min1 <= q_magnitude;
                stage3_min2 <= min1_in;
                stage3_index <= stage2_edge;
            end else begin
                stage3_min1 <= min1_in;
                stage3_min2 <= below_min2 ? q_magnitude : min2_in;
                stage3_index <= index_in;
            end
            stage3_sign_product <= sign_product_in ^ stage2_q[7];
            stage3_parity <= parity_in ^ stage2_hard;
            stage3_signs <= signs_in | edge_sign;
            stage3_last_edge <= stage2_edge;
        end
    end

    // Queue Q, P's hard decision and the column for the write-back
    assign edge_push_data = {stage2_row_end, stage2_hard, stage2_column, stage2_q};

    edge_fifo #(
        .WIDTH      (21),
        .DEPTH      (18),
        .INDEX_BITS (5),
        .COUNT_BITS (5)
    ) u_stage3_edge_fifo (
        .clk        (stage3_clock),
        .rst_n      (rst_n),
        .push       (stage2_valid),
        .push_data  (edge_push_data),
        .pop        (write_active),
        .head_valid (edge_head_valid),
        .head_data  (edge_head)
    );

    // Stage 4: row result, offset and clip
    assign min1_reduced = {1'b0, stage3_min1} - {6'd0, offset};
    assign min2_reduced = {1'b0, stage3_min2} - {6'd0, offset};
    assign m1 = min1_reduced[7] ? 5'd0 : (min1_reduced[6:5] != 2'd0) ? 5'd31 : min1_reduced[4:0];
    assign m2 = min2_reduced[7] ? 5'd0 : (min2_reduced[6:5] != 2'd0) ? 5'd31 : min2_reduced[4:0];
    assign degree_mask = 17'h1FFFF >> (5'd16 - stage3_last_edge);
    assign row_word = {(stage3_signs ^ {17{stage3_sign_product}}) & degree_mask, stage3_index, m2, m1};
    assign pair_last_row = stage4_row[0] | (stage4_row == last_row);
    assign request_message_write = stage3_row_done & pair_last_row;

    // Three row results: the row being written and two rows waiting for it
    edge_fifo #(
        .WIDTH      (16),
        .DEPTH      (3),
        .INDEX_BITS (1),
        .COUNT_BITS (2)
    ) u_stage4_row_fifo (
        .clk        (stage4_clock),
        .rst_n      (rst_n),
        .push       (stage3_row_done),
        .push_data  ({stage3_sign_product, stage3_index, m2, m1}),
        .pop        (write_active & head_row_end),
        .head_valid (row_head_valid),
        .head_data  (row_head)
    );

    // Assemble the pair's message word
    always_ff @(posedge stage4_clock or negedge rst_n) begin
        if (!rst_n) begin
            stage4_row <= '0;
        end else if (iteration_start) begin
            stage4_row <= '0;
        end else if (stage3_row_done) begin
            stage4_row <= stage4_row + 8'd1;
        end
    end

    always_ff @(posedge stage4_clock) begin
        if (stage3_row_done) begin
            stage4_pair <= stage4_row[7:1];
            if (stage4_row[0]) begin
                stage4_pair_high <= row_word;
            end else begin
                stage4_pair_low <= row_word;
                stage4_pair_high <= '0;
            end
        end
    end

    assign message_write_pair = stage4_pair;
    assign message_write_low = stage4_pair_low;
    assign message_write_high = stage4_pair_high;

    // Stage 5: R_new by index and sign, P_new before saturation
    assign {head_row_end, head_hard, head_column, head_q} = edge_head;
    assign {row_sign_product, row_index, row_m2, row_m1} = row_head;
    assign write_active = edge_head_valid & row_head_valid;
    assign new_magnitude = (stage5_edge == row_index) ? row_m2 : row_m1;
    assign new_negative = row_sign_product ^ head_q[7];
    assign new_message = new_negative ? {4'hF, ~new_magnitude} : {4'd0, new_magnitude};
    assign sum = {head_q[7], head_q} + new_message + {8'd0, new_negative};

    assign sign_changed = sum[8] ^ head_hard;
    assign request_write = write_active;
    assign request_write_bank = head_column[1:0];
    assign request_write_address = {half, head_column[10:3]};

    always_ff @(posedge stage5_clock or negedge rst_n) begin
        if (!rst_n) begin
            stage5_valid <= 1'b0;
            stage5_edge <= '0;
            iteration_failed <= 1'b0;
        end else begin
            stage5_valid <= write_active;
            if (write_active) begin
                stage5_edge <= head_row_end ? 5'd0 : stage5_edge + 5'd1;
            end

            if (iteration_start) begin
                iteration_failed <= 1'b0;
            end else if ((stage3_row_done & stage3_parity) | (write_active & sign_changed)) begin
                iteration_failed <= 1'b1;
            end
        end
    end

    always_ff @(posedge stage5_clock) begin
        stage5_sum <= sum;
        stage5_column <= head_column[10:2];
    end

    // Stage 6: saturate P_new, then the write crossbar takes it into port B
    always_comb begin
        if (stage5_sum[8] && stage5_sum[7:0] <= 8'h81) begin
            p_new = 8'h81;
        end else if (!stage5_sum[8] && stage5_sum[7]) begin
            p_new = 8'h7F;
        end else begin
            p_new = stage5_sum[7:0];
        end
    end

    assign write_valid = stage5_valid;
    assign write_address = {half, stage5_column[10:3]};
    assign write_data = {p_new, p_new};
    assign write_mask = stage5_column[2] ? 16'hFF00 : 16'h00FF;

`ifndef SYNTHESIS
    // Row latency check
    logic [15:0] position;
    logic        latency_head_valid;
    logic [15:0] latency_head;

    always_ff @(posedge front_clock or negedge rst_n) begin
        if (!rst_n) begin
            position <= '0;
        end else begin
            position <= position + 16'd1;
        end
    end

    edge_fifo #(
        .WIDTH      (16),
        .DEPTH      (3),
        .INDEX_BITS (1),
        .COUNT_BITS (2)
    ) u_latency_fifo (
        .clk        (stage4_clock),
        .rst_n      (rst_n),
        .push       (stage3_row_done),
        .push_data  (position),
        .pop        (write_active & head_row_end),
        .head_valid (latency_head_valid),
        .head_data  (latency_head)
    );

    // The row's result formed in position r + 4, so a first write in position w
    // means stage 5 runs in w - 1 and w - r <= 9 holds when at most 4 positions
    // pass in between.
    // Stage 2 finds its posterior either held or landing
    posterior_present: assert property (@(posedge clk)
        (advance && stage1_valid) |-> (!read_queue_empty || read_arrival));

    // The posterior queue never overflows
    posterior_queue_room: assert property (@(posedge clk)
        read_store |-> (read_queue_count != 2'd3 || read_take));

    row_latency: assert property (@(posedge clk)
        (advance && write_active && stage5_edge == 5'd0)
        |-> (latency_head_valid && (position - latency_head) <= 16'd4));
`endif

endmodule
