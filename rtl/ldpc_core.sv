// LDPC decoder core

module ldpc_core
    import nav_decoder_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // Settings
    input  logic [5:0]       cfg_max_iterations,
    input  logic [1:0]       cfg_offset,
    input  logic [9:0]       cfg_code_a_base,
    input  logic [10:0]      cfg_code_a_steps,
    input  logic [9:0]       cfg_code_b_base,
    input  logic [10:0]      cfg_code_b_steps,
    input  logic [8:0]       cfg_message_base_a,
    input  logic [8:0]       cfg_message_base_b,
    input  logic             cfg_applied,

    // Frame control
    input  logic             ldpc_start,
    input  logic             ldpc_half,
    output logic             ldpc_done,
    output logic [5:0]       ldpc_iterations_a,
    output logic [5:0]       ldpc_iterations_b,
    output logic             ldpc_converged_a,
    output logic             ldpc_converged_b,
    output logic [23:0]      ldpc_cycles,

    // Code port
    input  logic             code_request,
    input  logic             code_write,
    input  logic [9:0]       code_address,
    input  logic [63:0]      code_write_data,
    output logic             code_done,
    output logic [63:0]      code_read_data,

    // Posterior banks
    output logic [3:0]       decoder_read_enable,
    output logic [3:0][8:0]  decoder_read_address,
    output logic [3:0]       decoder_write_enable,
    output logic [3:0][8:0]  decoder_write_address,
    output logic [3:0][15:0] decoder_write_data,
    output logic [3:0][15:0] decoder_write_mask,
    input  logic [3:0][15:0] bank_read_data,

    // Check message store
    output logic             message_active,
    output logic [8:0]       message_base,
    output logic [3:0]       message_read_grant,
    output logic [3:0]       message_write_grant,
    output logic [3:0][6:0]  message_read_pair,
    output logic [3:0][6:0]  message_write_pair,
    output logic [3:0][31:0] message_write_low,
    output logic [3:0][31:0] message_write_high,
    input  logic [63:0]      message_read_data
);

    typedef enum logic [2:0] {
        CORE_IDLE,
        CORE_PREPARE,
        CORE_LAUNCH,
        CORE_PRELUDE,
        CORE_RUN,
        CORE_FINISH
    } core_state_t;

    core_state_t state;

    // Frame context
    logic        half;
    logic        code;
    logic        first_iteration;
    logic        jump;
    logic [5:0]  iteration;
    logic [5:0]  iteration_limit;
    logic        counting;
    logic [7:0]  in_flight;

    // Iteration end
    logic [2:0]  position_reads;
    logic [2:0]  position_writes;
    logic [7:0]  in_flight_after;
    logic        iteration_end;
    logic        passed;
    logic [5:0]  iteration_done;
    logic        code_stop;
    logic        run_start;

    // Fetch
    logic             fetch_ready;
    logic [3:0]       next_valid;
    logic [3:0][10:0] next_column;
    logic [3:0]       next_row_end;
    logic             next_has_step;
    logic [3:0][7:0]  row_count_a;
    logic [3:0][7:0]  row_count_b;
    logic             code0_enable;
    logic             code0_write;
    logic [8:0]       code0_address;
    logic [63:0]      code0_write_data;
    logic [63:0]      code0_read_data;
    logic             code1_enable;
    logic             code1_write;
    logic [8:0]       code1_address;
    logic [63:0]      code1_write_data;
    logic [63:0]      code1_read_data;

    // Scheduler
    logic             advance;
    logic             running;
    logic [2:0]       cycle_index;
    logic [3:0]       held_read;
    logic [3:0][1:0]  held_read_bank;
    logic [3:0][2:0]  held_read_slot;
    logic [3:0]       held_write;
    logic [3:0][1:0]  held_write_bank;
    logic [3:0][1:0]  held_write_slot;
    logic [3:0]       read_issue;

    // Lanes
    logic             iteration_start;
    logic [3:0][7:0]  last_row;
    logic [3:0]       request_read;
    logic [3:0][1:0]  request_read_bank;
    logic [3:0][8:0]  request_read_address;
    logic [3:0]       request_write;
    logic [3:0][1:0]  request_write_bank;
    logic [3:0][8:0]  request_write_address;
    logic [3:0]       request_message_read;
    logic [3:0]       request_message_write;
    logic [3:0]       lane_read_valid;
    logic [3:0][8:0]  lane_read_address;
    logic [3:0]       lane_write_valid;
    logic [3:0][8:0]  lane_write_address;
    logic [3:0][15:0] lane_write_data;
    logic [3:0][15:0] lane_write_mask;
    logic [3:0]       lane_failed;

    // Core register clock
    logic             core_enable;
    logic             core_clock;

    // Code memories
    sram_1p_512x64 u_code0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .enable     (code0_enable),
        .write      (code0_write),
        .address    (code0_address),
        .write_data (code0_write_data),
        .read_data  (code0_read_data)
    );

    sram_1p_512x64 u_code1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .enable     (code1_enable),
        .write      (code1_write),
        .address    (code1_address),
        .write_data (code1_write_data),
        .read_data  (code1_read_data)
    );

    edge_fetch u_fetch (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .code_a_base      (cfg_code_a_base),
        .code_a_steps     (cfg_code_a_steps),
        .code_b_base      (cfg_code_b_base),
        .code_b_steps     (cfg_code_b_steps),
        .settings_applied (cfg_applied),
        .prepare          (state == CORE_IDLE && ldpc_start),
        .decoder_idle     (state == CORE_IDLE),
        .ready            (fetch_ready),
        .advance          (advance),
        .launch           (iteration_start),
        .launch_code      (code),
        .launch_jump      (jump),
        .next_valid       (next_valid),
        .next_column      (next_column),
        .next_row_end     (next_row_end),
        .next_has_step    (next_has_step),
        .row_count_a      (row_count_a),
        .row_count_b      (row_count_b),
        .code_request     (code_request),
        .code_write       (code_write),
        .code_address     (code_address),
        .code_write_data  (code_write_data),
        .code_done        (code_done),
        .code_read_data   (code_read_data),
        .code0_enable     (code0_enable),
        .code0_write      (code0_write),
        .code0_address    (code0_address),
        .code0_write_data (code0_write_data),
        .code0_read_data  (code0_read_data),
        .code1_enable     (code1_enable),
        .code1_write      (code1_write),
        .code1_address    (code1_address),
        .code1_write_data (code1_write_data),
        .code1_read_data  (code1_read_data)
    );

    bank_scheduler u_scheduler (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .active                (message_active),
        .run_start             (run_start),
        .running               (running),
        .advance               (advance),
        .request_read          (request_read),
        .request_read_bank     (request_read_bank),
        .request_read_address  (request_read_address),
        .request_write         (request_write),
        .request_write_bank    (request_write_bank),
        .request_write_address (request_write_address),
        .request_message_read  (request_message_read),
        .request_message_write (request_message_write),
        .cycle_index           (cycle_index),
        .held_read             (held_read),
        .held_read_bank        (held_read_bank),
        .held_read_slot        (held_read_slot),
        .held_write            (held_write),
        .held_write_bank       (held_write_bank),
        .held_write_slot       (held_write_slot),
        .message_read_grant    (message_read_grant),
        .message_write_grant   (message_write_grant)
    );

    address_crossbar u_address_crossbar (
        .cycle_index          (cycle_index),
        .held_read            (held_read),
        .held_read_bank       (held_read_bank),
        .held_read_slot       (held_read_slot),
        .lane_read_address    (lane_read_address),
        .read_issue           (read_issue),
        .decoder_read_enable  (decoder_read_enable),
        .decoder_read_address (decoder_read_address)
    );

    write_crossbar u_write_crossbar (
        .cycle_index           (cycle_index),
        .held_write            (held_write),
        .held_write_bank       (held_write_bank),
        .held_write_slot       (held_write_slot),
        .lane_write_address    (lane_write_address),
        .lane_write_data       (lane_write_data),
        .lane_write_mask       (lane_write_mask),
        .decoder_write_enable  (decoder_write_enable),
        .decoder_write_address (decoder_write_address),
        .decoder_write_data    (decoder_write_data),
        .decoder_write_mask    (decoder_write_mask)
    );

    // Lane context
    assign iteration_start = (state == CORE_LAUNCH);

    // Index of each lane's last row in the code of the iteration
    always_ff @(posedge core_clock or negedge rst_n) begin
        if (!rst_n) begin
            last_row <= '0;
        end else if (iteration_start) begin
            for (int l = 0; l < 4; l++) begin
                last_row[l] <= (code ? row_count_b[l] : row_count_a[l]) - 8'd1;
            end
        end
    end

    check_node_lane u_lane0 (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .advance               (advance),
        .iteration_start       (iteration_start),
        .first_iteration       (first_iteration),
        .offset                (cfg_offset),
        .last_row              (last_row[0]),
        .half                  (half),
        .next_valid            (next_valid[0]),
        .next_column           (next_column[0]),
        .next_row_end          (next_row_end[0]),
        .request_read          (request_read[0]),
        .request_read_bank     (request_read_bank[0]),
        .request_read_address  (request_read_address[0]),
        .request_write         (request_write[0]),
        .request_write_bank    (request_write_bank[0]),
        .request_write_address (request_write_address[0]),
        .request_message_read  (request_message_read[0]),
        .request_message_write (request_message_write[0]),
        .read_valid            (lane_read_valid[0]),
        .read_address          (lane_read_address[0]),
        .read_issue            (read_issue[0]),
        .bank_read_data        (bank_read_data),
        .write_valid           (lane_write_valid[0]),
        .write_address         (lane_write_address[0]),
        .write_data            (lane_write_data[0]),
        .write_mask            (lane_write_mask[0]),
        .message_issue         (message_read_grant[0]),
        .message_read_data     (message_read_data),
        .message_read_pair     (message_read_pair[0]),
        .message_write_pair    (message_write_pair[0]),
        .message_write_low     (message_write_low[0]),
        .message_write_high    (message_write_high[0]),
        .iteration_failed      (lane_failed[0])
    );

    check_node_lane u_lane1 (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .advance               (advance),
        .iteration_start       (iteration_start),
        .first_iteration       (first_iteration),
        .offset                (cfg_offset),
        .last_row              (last_row[1]),
        .half                  (half),
        .next_valid            (next_valid[1]),
        .next_column           (next_column[1]),
        .next_row_end          (next_row_end[1]),
        .request_read          (request_read[1]),
        .request_read_bank     (request_read_bank[1]),
        .request_read_address  (request_read_address[1]),
        .request_write         (request_write[1]),
        .request_write_bank    (request_write_bank[1]),
        .request_write_address (request_write_address[1]),
        .request_message_read  (request_message_read[1]),
        .request_message_write (request_message_write[1]),
        .read_valid            (lane_read_valid[1]),
        .read_address          (lane_read_address[1]),
        .read_issue            (read_issue[1]),
        .bank_read_data        (bank_read_data),
        .write_valid           (lane_write_valid[1]),
        .write_address         (lane_write_address[1]),
        .write_data            (lane_write_data[1]),
        .write_mask            (lane_write_mask[1]),
        .message_issue         (message_read_grant[1]),
        .message_read_data     (message_read_data),
        .message_read_pair     (message_read_pair[1]),
        .message_write_pair    (message_write_pair[1]),
        .message_write_low     (message_write_low[1]),
        .message_write_high    (message_write_high[1]),
        .iteration_failed      (lane_failed[1])
    );

    check_node_lane u_lane2 (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .advance               (advance),
        .iteration_start       (iteration_start),
        .first_iteration       (first_iteration),
        .offset                (cfg_offset),
        .last_row              (last_row[2]),
        .half                  (half),
        .next_valid            (next_valid[2]),
        .next_column           (next_column[2]),
        .next_row_end          (next_row_end[2]),
        .request_read          (request_read[2]),
        .request_read_bank     (request_read_bank[2]),
        .request_read_address  (request_read_address[2]),
        .request_write         (request_write[2]),
        .request_write_bank    (request_write_bank[2]),
        .request_write_address (request_write_address[2]),
        .request_message_read  (request_message_read[2]),
        .request_message_write (request_message_write[2]),
        .read_valid            (lane_read_valid[2]),
        .read_address          (lane_read_address[2]),
        .read_issue            (read_issue[2]),
        .bank_read_data        (bank_read_data),
        .write_valid           (lane_write_valid[2]),
        .write_address         (lane_write_address[2]),
        .write_data            (lane_write_data[2]),
        .write_mask            (lane_write_mask[2]),
        .message_issue         (message_read_grant[2]),
        .message_read_data     (message_read_data),
        .message_read_pair     (message_read_pair[2]),
        .message_write_pair    (message_write_pair[2]),
        .message_write_low     (message_write_low[2]),
        .message_write_high    (message_write_high[2]),
        .iteration_failed      (lane_failed[2])
    );

    check_node_lane u_lane3 (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .advance               (advance),
        .iteration_start       (iteration_start),
        .first_iteration       (first_iteration),
        .offset                (cfg_offset),
        .last_row              (last_row[3]),
        .half                  (half),
        .next_valid            (next_valid[3]),
        .next_column           (next_column[3]),
        .next_row_end          (next_row_end[3]),
        .request_read          (request_read[3]),
        .request_read_bank     (request_read_bank[3]),
        .request_read_address  (request_read_address[3]),
        .request_write         (request_write[3]),
        .request_write_bank    (request_write_bank[3]),
        .request_write_address (request_write_address[3]),
        .request_message_read  (request_message_read[3]),
        .request_message_write (request_message_write[3]),
        .read_valid            (lane_read_valid[3]),
        .read_address          (lane_read_address[3]),
        .read_issue            (read_issue[3]),
        .bank_read_data        (bank_read_data),
        .write_valid           (lane_write_valid[3]),
        .write_address         (lane_write_address[3]),
        .write_data            (lane_write_data[3]),
        .write_mask            (lane_write_mask[3]),
        .message_issue         (message_read_grant[3]),
        .message_read_data     (message_read_data),
        .message_read_pair     (message_read_pair[3]),
        .message_write_pair    (message_write_pair[3]),
        .message_write_low     (message_write_low[3]),
        .message_write_high    (message_write_high[3]),
        .iteration_failed      (lane_failed[3])
    );

    // Count the edges between their read and their write
    always_comb begin
        position_reads = '0;
        position_writes = '0;
        for (int l = 0; l < 4; l++) begin
            position_reads = position_reads + {2'd0, lane_read_valid[l]};
            position_writes = position_writes + {2'd0, lane_write_valid[l]};
        end
    end

    assign in_flight_after = in_flight + {5'd0, position_reads} - {5'd0, position_writes};

    // The iteration ends with the position of its last write
    assign iteration_end = (state == CORE_RUN) & advance & ~next_has_step & (in_flight_after == 8'd0);

    // Decide between the next iteration, the next code and the end
    assign passed = ~|lane_failed;
    assign iteration_done = iteration + 6'd1;
    assign code_stop = passed | (iteration_done == iteration_limit);
    assign run_start = (state == CORE_PREPARE) & fetch_ready;

    // Positions run from the launch of code A to the end of code B
    // The finish cycle still takes one empty position, which changes nothing.
    assign running = (state == CORE_LAUNCH) | (state == CORE_PRELUDE) | (state == CORE_RUN);

    // Gate the core's registers from the frame start to the cycle after done
    // The gate is also open in reset. A reset held from power-up has no edge, so a
    // simulator takes the asynchronous reset branch only on a clock edge.
    assign core_enable = ~rst_n | ldpc_start | (state != CORE_IDLE) | ldpc_done;

    clock_gate u_core_gate (
        .clk       (clk),
        .enable    (core_enable),
        .scan_en   (scan_en),
        .gated_clk (core_clock)
    );

    always_ff @(posedge core_clock or negedge rst_n) begin
        if (!rst_n) begin
            state <= CORE_IDLE;
            half <= 1'b0;
            code <= 1'b0;
            first_iteration <= 1'b1;
            jump <= 1'b0;
            iteration <= '0;
            iteration_limit <= 6'd1;
            counting <= 1'b0;
            in_flight <= '0;
            ldpc_done <= 1'b0;
            ldpc_iterations_a <= '0;
            ldpc_iterations_b <= '0;
            ldpc_converged_a <= 1'b0;
            ldpc_converged_b <= 1'b0;
            ldpc_cycles <= '0;
        end else begin
            ldpc_done <= 1'b0;

            if (counting) begin
                ldpc_cycles <= ldpc_cycles + 24'd1;
            end

            if (state == CORE_RUN && advance) begin
                in_flight <= in_flight_after;
            end

            case (state)
                CORE_IDLE: begin
                    if (ldpc_start) begin
                        state <= CORE_PREPARE;
                        half <= ldpc_half;
                        code <= 1'b0;
                        first_iteration <= 1'b1;
                        jump <= 1'b0;
                        iteration <= '0;
                        ldpc_cycles <= '0;
                        if (cfg_max_iterations > 6'd50) begin
                            iteration_limit <= 6'd50;
                        end else if (cfg_max_iterations == 6'd0) begin
                            iteration_limit <= 6'd1;
                        end else begin
                            iteration_limit <= cfg_max_iterations;
                        end
                    end
                end
                CORE_PREPARE: begin
                    if (fetch_ready) begin
                        state <= CORE_LAUNCH;
                    end
                end
                CORE_LAUNCH: begin
                    state <= CORE_PRELUDE;
                end
                CORE_PRELUDE: begin
                    state <= CORE_RUN;
                    if (!code && first_iteration) begin
                        counting <= 1'b1;
                    end
                end
                CORE_RUN: begin
                    if (iteration_end) begin
                        if (!code_stop) begin
                            state <= CORE_LAUNCH;
                            iteration <= iteration_done;
                            first_iteration <= 1'b0;
                            jump <= 1'b0;
                        end else if (!code) begin
                            state <= CORE_LAUNCH;
                            ldpc_iterations_a <= iteration_done;
                            ldpc_converged_a <= passed;
                            code <= 1'b1;
                            iteration <= '0;
                            first_iteration <= 1'b1;
                            jump <= 1'b1;
                        end else begin
                            state <= CORE_FINISH;
                            ldpc_iterations_b <= iteration_done;
                            ldpc_converged_b <= passed;
                            counting <= 1'b0;
                        end
                    end
                end
                default: begin
                    state <= CORE_IDLE;
                    ldpc_done <= 1'b1;
                end
            endcase
        end
    end

    assign message_active = (state != CORE_IDLE);
    assign message_base = code ? cfg_message_base_b : cfg_message_base_a;

endmodule
