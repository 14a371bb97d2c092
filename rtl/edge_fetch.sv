// Edge fetch

module edge_fetch
    import nav_decoder_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // Settings
    input  logic [9:0]       code_a_base,
    input  logic [10:0]      code_a_steps,
    input  logic [9:0]       code_b_base,
    input  logic [10:0]      code_b_steps,
    input  logic             settings_applied,

    // Decoder control
    input  logic             prepare,
    input  logic             decoder_idle,
    output logic             ready,
    input  logic             advance,
    input  logic             launch,
    input  logic             launch_code,
    input  logic             launch_jump,

    // Entries of the next step
    output logic [3:0]       next_valid,
    output logic [3:0][10:0] next_column,
    output logic [3:0]       next_row_end,
    output logic             next_has_step,

    // Rows of each lane
    output logic [3:0][7:0]  row_count_a,
    output logic [3:0][7:0]  row_count_b,

    // Code port
    input  logic             code_request,
    input  logic             code_write,
    input  logic [9:0]       code_address,
    input  logic [63:0]      code_write_data,
    output logic             code_done,
    output logic [63:0]      code_read_data,

    // Code memories
    output logic             code0_enable,
    output logic             code0_write,
    output logic [8:0]       code0_address,
    output logic [63:0]      code0_write_data,
    input  logic [63:0]      code0_read_data,
    output logic             code1_enable,
    output logic             code1_write,
    output logic [8:0]       code1_address,
    output logic [63:0]      code1_write_data,
    input  logic [63:0]      code1_read_data
);

    typedef enum logic [2:0] {
        FETCH_IDLE,
        FETCH_SCAN_A,
        FETCH_SCAN_B,
        FETCH_SIDE,
        FETCH_STREAM
    } fetch_state_t;

    localparam logic [1:0] TO_QUEUE = 2'd0;
    localparam logic [1:0] TO_SCAN = 2'd1;
    localparam logic [1:0] TO_SIDE = 2'd2;
    localparam logic [1:0] TO_PORT = 2'd3;

    fetch_state_t state;

    // Pre-scan results kept across frames
    logic        schedule_known;
    logic        schedule_write;

    // Word generator
    logic        generator_code;
    logic        source_code;
    logic [9:0]  source_address;
    logic [9:0]  source_word_step;
    logic [13:0] source_entry_step;
    logic        source_step_last;
    logic [13:0] resume_limit;
    logic [9:0]  resume_address;
    logic [9:0]  resume_word_step;
    logic [13:0] resume_entry_step;
    logic        resume_step_last;
    logic [9:0]  generator_word;
    logic [13:0] generator_entry;
    logic [9:0]  generator_base;
    logic [13:0] generator_limit;
    logic [9:0]  generator_address;
    logic        generator_last;
    logic [9:0]  generator_word_step;
    logic [13:0] generator_entry_step;
    logic [13:0] generator_left;
    logic [2:0]  generator_count;
    logic        generator_at_last;
    logic        generator_step_last;
    logic        first_word_last_a;
    logic        first_word_last_b;
    logic [9:0]  resume_word;
    logic [13:0] resume_entry;
    logic        resume_last;
    logic [1:0]  side_index;

    // Code port request
    logic        port_pending;

    // Reads in flight
    logic        issue;
    logic [1:0]  issue_target;
    logic        issue_memory;
    logic [8:0]  issue_address;
    logic        jump;
    logic [1:0]  tag_valid;
    logic [1:0]  tag_memory;
    logic [1:0]  tag_target [2];
    logic [1:0]  tag_code;
    logic [1:0]  tag_lane [2];
    logic [2:0]  tag_count [2];
    logic [1:0]  tag_side [2];
    logic        arrival;
    logic [63:0] arrival_word;
    logic [2:0]  queue_inflight;
    logic        queue_room;

    // Word queue and code B's first words
    logic [59:0] queue_word [4];
    logic [1:0]  queue_read;
    logic [2:0]  queue_count;
    logic [1:0]  queue_write;
    logic        queue_push;
    logic [59:0] side_word [3];

    // Step extraction
    logic [2:0]   offset;
    logic         extract_code;
    logic [10:0]  next_step;
    logic [10:0]  current_steps;
    logic [10:0]  launch_steps;
    logic [10:0]  extract_steps;
    logic         next_is_last;
    logic         next_is_before_last;
    logic         step_before_last;
    logic         extract;
    logic [10:0]  step_index;
    logic         step_last;
    logic [119:0] window;
    logic [11:0]  window_entry [10];
    logic [11:0]  lane_entry [4];
    logic [1:0]   pop_count;
    logic [2:0]   offset_next;

    // Pre-scan row counts
    logic [3:0][1:0] row_increment;

    // Group clocks
    logic       fetch_enable;
    logic       fetch_clock;
    logic       step_enable;
    logic       step_clock;
    logic       row_count_enable;
    logic       row_count_clock;
    logic       side_enable;
    logic       side_clock;
    logic [3:0] queue_load;
    logic [3:0] queue_clock;

    // Generate the stream words of the selected code
    assign generator_base = generator_code ? code_b_base : code_a_base;
    assign generator_limit = {1'b0, generator_code ? code_b_steps : code_a_steps, 2'b00};
    assign generator_address = generator_base + generator_word;
    assign generator_word_step = generator_at_last ? 10'd0 : generator_word + 10'd1;
    assign generator_entry_step = generator_at_last ? 14'd0 : generator_entry + 14'd5;
    assign generator_left = generator_limit - generator_entry;

    // Find whether the following word is the code's last, one word ahead
    assign first_word_last_a = (code_a_steps <= 11'd1);
    assign first_word_last_b = (code_b_steps <= 11'd1);
    assign generator_step_last = generator_at_last ? (generator_code ? first_word_last_b : first_word_last_a)
                                                   : (generator_entry + 14'd10 >= generator_limit);

    // Code B resumes at its fourth word after a jump
    // A jump reads that word in the jump cycle itself, because the second position
    // of the new iteration already extracts a step that needs it.
    assign jump = advance & launch & launch_jump;
    assign resume_limit = {1'b0, code_b_steps, 2'b00};
    assign resume_address = code_b_base + resume_word;
    assign resume_word_step = resume_last ? 10'd0 : resume_word + 10'd1;
    assign resume_entry_step = resume_last ? 14'd0 : resume_entry + 14'd5;
    assign resume_step_last = resume_last ? first_word_last_b : (resume_entry + 14'd10 >= resume_limit);

    // Word read in this cycle and the generator's next state
    assign source_code = jump | generator_code;
    assign source_address = jump ? resume_address : generator_address;
    assign source_word_step = jump ? resume_word_step : generator_word_step;
    assign source_entry_step = jump ? resume_entry_step : generator_entry_step;
    assign source_step_last = jump ? resume_step_last : generator_step_last;
    assign generator_last = generator_at_last;

    always_comb begin
        if (generator_entry >= generator_limit) begin
            generator_count = 3'd0;
        end else if (generator_left >= 14'd5) begin
            generator_count = 3'd5;
        end else begin
            generator_count = generator_left[2:0];
        end
    end

    // Choose the read of this cycle
    assign queue_inflight = {2'd0, tag_valid[0] & (tag_target[0] == TO_QUEUE)}
                          + {2'd0, tag_valid[1] & (tag_target[1] == TO_QUEUE)};
    assign queue_room = (queue_count + queue_inflight) < 3'd4;

    always_comb begin
        issue = 1'b0;
        issue_target = TO_QUEUE;
        case (state)
            FETCH_SCAN_A,
            FETCH_SCAN_B: begin
                issue = 1'b1;
                issue_target = TO_SCAN;
            end
            FETCH_SIDE: begin
                issue = 1'b1;
                issue_target = TO_SIDE;
            end
            FETCH_STREAM: begin
                issue = queue_room | jump;
                issue_target = TO_QUEUE;
            end
            default: begin
                issue = code_request | port_pending;
                issue_target = TO_PORT;
            end
        endcase
    end

    assign issue_memory = (state == FETCH_IDLE) ? code_address[0] : source_address[0];
    assign issue_address = (state == FETCH_IDLE) ? code_address[9:1] : source_address[9:1];

    // Drive the code memories
    assign code0_enable = issue & ~issue_memory;
    assign code1_enable = issue & issue_memory;
    assign code0_write = (state == FETCH_IDLE) & code_write;
    assign code1_write = (state == FETCH_IDLE) & code_write;
    assign code0_address = issue_address;
    assign code1_address = issue_address;
    assign code0_write_data = code_write_data;
    assign code1_write_data = code_write_data;

    // Sequence the pre-scan, code B's first words and the stream
    always_ff @(posedge fetch_clock or negedge rst_n) begin
        if (!rst_n) begin
            state <= FETCH_IDLE;
            generator_code <= 1'b0;
            generator_word <= '0;
            generator_entry <= '0;
            generator_at_last <= 1'b0;
            side_index <= '0;
        end else if (prepare) begin
            state <= schedule_known ? FETCH_STREAM : FETCH_SCAN_A;
            generator_code <= 1'b0;
            generator_word <= '0;
            generator_entry <= '0;
            generator_at_last <= first_word_last_a;
        end else begin
            case (state)
                FETCH_SCAN_A: begin
                    if (generator_last) begin
                        state <= FETCH_SCAN_B;
                        generator_code <= 1'b1;
                        generator_word <= '0;
                        generator_entry <= '0;
                        generator_at_last <= first_word_last_b;
                    end else begin
                        generator_word <= generator_word_step;
                        generator_entry <= generator_entry_step;
                        generator_at_last <= generator_step_last;
                    end
                end
                FETCH_SCAN_B: begin
                    generator_word <= generator_word_step;
                    generator_entry <= generator_entry_step;
                    generator_at_last <= generator_step_last;
                    if (generator_last) begin
                        state <= FETCH_SIDE;
                        side_index <= '0;
                    end
                end
                FETCH_SIDE: begin
                    side_index <= side_index + 2'd1;
                    if (side_index == 2'd2) begin
                        state <= FETCH_STREAM;
                        generator_code <= 1'b0;
                        generator_word <= '0;
                        generator_entry <= '0;
                        generator_at_last <= first_word_last_a;
                    end else begin
                        generator_word <= generator_word_step;
                        generator_entry <= generator_entry_step;
                        generator_at_last <= generator_step_last;
                    end
                end
                FETCH_STREAM: begin
                    if (decoder_idle) begin
                        state <= FETCH_IDLE;
                    end else if (issue) begin
                        generator_code <= source_code;
                        generator_word <= source_word_step;
                        generator_entry <= source_entry_step;
                        generator_at_last <= source_step_last;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // Keep the row counts, code B's first words and its resume point until the schedule changes
    // Code writes and settings copies are taken only between frames, so they never meet a pre-scan.
    assign schedule_write = code0_write & issue;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            schedule_known <= 1'b0;
        end else if (settings_applied || schedule_write) begin
            schedule_known <= 1'b0;
        end else if (state == FETCH_SIDE && side_index == 2'd2) begin
            schedule_known <= 1'b1;
        end
    end

    // Keep where code B resumes after its first three words
    always_ff @(posedge side_clock) begin
        if (state == FETCH_SIDE && side_index == 2'd2) begin
            resume_word <= generator_word_step;
            resume_entry <= generator_entry_step;
            resume_last <= generator_step_last;
        end
    end

    // Hold a code port request until the memories are free
    // The requester keeps the access's write flag, address and data until code_done.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_pending <= 1'b0;
        end else if (state == FETCH_IDLE) begin
            port_pending <= 1'b0;
        end else if (code_request) begin
            port_pending <= 1'b1;
        end
    end

    // Follow each read to its data
    // A jump to code B replaces the queue, so reads still bound for it are dropped.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= '0;
        end else begin
            tag_valid[0] <= issue;
            tag_valid[1] <= tag_valid[0] & ~(jump & (tag_target[0] == TO_QUEUE));
        end
    end

    always_ff @(posedge clk) begin
        tag_memory <= {tag_memory[0], issue_memory};
        tag_target[0] <= issue_target;
        tag_target[1] <= tag_target[0];
        tag_code <= {tag_code[0], generator_code};
        tag_lane[0] <= generator_entry[1:0];
        tag_lane[1] <= tag_lane[0];
        tag_count[0] <= generator_count;
        tag_count[1] <= tag_count[0];
        tag_side[0] <= side_index;
        tag_side[1] <= tag_side[0];
    end

    assign arrival = tag_valid[1];
    assign arrival_word = tag_memory[1] ? code1_read_data : code0_read_data;

    // Count the rows of each lane
    always_comb begin
        for (int l = 0; l < 4; l++) begin
            row_increment[l] = '0;
            for (int k = 0; k < 5; k++) begin
                if (3'(k) < tag_count[1] && 2'(tag_lane[1] + 2'(k)) == 2'(l) && arrival_word[12 * k + 11]) begin
                    row_increment[l] = row_increment[l] + 2'd1;
                end
            end
        end
    end

    // Clear the counts while the fetch is idle with no kept schedule, so that the frame
    // start does not reach these registers
    always_ff @(posedge row_count_clock or negedge rst_n) begin
        if (!rst_n) begin
            row_count_a <= '0;
            row_count_b <= '0;
        end else if (state == FETCH_IDLE && !schedule_known) begin
            row_count_a <= '0;
            row_count_b <= '0;
        end else if (arrival && tag_target[1] == TO_SCAN) begin
            for (int l = 0; l < 4; l++) begin
                if (tag_code[1]) begin
                    row_count_b[l] <= row_count_b[l] + {6'd0, row_increment[l]};
                end else begin
                    row_count_a[l] <= row_count_a[l] + {6'd0, row_increment[l]};
                end
            end
        end
    end

    // Keep code B's first three words
    always_ff @(posedge side_clock) begin
        if (arrival && tag_target[1] == TO_SIDE) begin
            side_word[tag_side[1]] <= arrival_word[59:0];
        end
    end

    // Return code port data
    assign code_done = arrival & (tag_target[1] == TO_PORT);
    assign code_read_data = arrival_word;

    // Extract the next step's four entries
    // The queue pops only from registered flags: whether the step in next is its
    // iteration's last or second to last is found when the step is extracted.
    assign current_steps = extract_code ? code_b_steps : code_a_steps;
    assign launch_steps = launch_code ? code_b_steps : code_a_steps;
    assign extract_steps = launch ? launch_steps : current_steps;
    assign extract = advance & (launch ? (launch_steps != 11'd0) : (next_has_step & ~next_is_last));
    assign step_index = launch ? 11'd0 : next_step + 11'd1;
    assign step_last = launch ? (launch_steps == 11'd1) : next_is_before_last;
    assign step_before_last = ({1'b0, step_index} + 12'd2 == {1'b0, extract_steps});
    assign window = (launch & launch_jump) ? {side_word[1], side_word[0]}
                                           : {queue_word[queue_read + 2'd1], queue_word[queue_read]};

    always_comb begin
        for (int k = 0; k < 10; k++) begin
            window_entry[k] = window[12 * k +: 12];
        end
        for (int l = 0; l < 4; l++) begin
            case (offset)
                3'd1: lane_entry[l] = window_entry[1 + l];
                3'd2: lane_entry[l] = window_entry[2 + l];
                3'd3: lane_entry[l] = window_entry[3 + l];
                3'd4: lane_entry[l] = window_entry[4 + l];
                default: lane_entry[l] = window_entry[l];
            endcase
        end
    end

    // Drop the words of the step, and at the iteration's last step the rest of its word
    always_comb begin
        if (step_last) begin
            pop_count = (offset >= 3'd2) ? 2'd2 : 2'd1;
            offset_next = 3'd0;
        end else begin
            pop_count = (offset >= 3'd1) ? 2'd1 : 2'd0;
            offset_next = (offset == 3'd0) ? 3'd4 : offset - 3'd1;
        end
    end

    always_ff @(posedge step_clock or negedge rst_n) begin
        if (!rst_n) begin
            next_valid <= '0;
            next_has_step <= 1'b0;
            next_step <= '0;
            next_is_last <= 1'b0;
            next_is_before_last <= 1'b0;
            extract_code <= 1'b0;
            offset <= '0;
        end else if (prepare) begin
            next_valid <= '0;
            next_has_step <= 1'b0;
            offset <= '0;
        end else if (advance) begin
            if (launch) begin
                extract_code <= launch_code;
            end

            if (extract) begin
                for (int l = 0; l < 4; l++) begin
                    next_valid[l] <= (lane_entry[l][10:0] != IDLE_COLUMN);
                end
                next_has_step <= 1'b1;
                next_step <= step_index;
                next_is_last <= step_last;
                next_is_before_last <= step_before_last;
                offset <= offset_next;
            end else begin
                next_valid <= '0;
                next_has_step <= 1'b0;
            end
        end
    end

    always_ff @(posedge step_clock) begin
        if (extract) begin
            for (int l = 0; l < 4; l++) begin
                next_column[l] <= lane_entry[l][10:0];
                next_row_end[l] <= lane_entry[l][11];
            end
        end
    end

    // Queue of stream words
    assign queue_push = arrival & (tag_target[1] == TO_QUEUE) & ~jump;
    assign queue_write = queue_read + queue_count[1:0];

    always_ff @(posedge fetch_clock or negedge rst_n) begin
        if (!rst_n) begin
            queue_read <= '0;
            queue_count <= '0;
        end else if (prepare) begin
            queue_read <= '0;
            queue_count <= '0;
        end else if (jump) begin
            queue_read <= extract ? pop_count : 2'd0;
            queue_count <= extract ? 3'd3 - {1'b0, pop_count} : 3'd3;
        end else begin
            queue_read <= queue_read + (extract ? pop_count : 2'd0);
            queue_count <= queue_count + {2'd0, queue_push} - (extract ? {1'b0, pop_count} : 3'd0);
        end
    end

    // Load each queue word through its own gate
    // A jump refills words 0 to 2 with code B's first words and leaves word 3.
    for (genvar k = 0; k < 4; k++) begin : g_queue
        assign queue_load[k] = (jump & (k < 3)) | (queue_push & (queue_write == 2'(k)));

        clock_gate u_queue_gate (
            .clk       (clk),
            .enable    (queue_load[k]),
            .scan_en   (scan_en),
            .gated_clk (queue_clock[k])
        );

        logic [59:0] word;

        if (k < 3) begin : g_refill
            always_ff @(posedge queue_clock[k]) begin
                word <= jump ? side_word[k] : arrival_word[59:0];
            end
        end else begin : g_push
            always_ff @(posedge queue_clock[k]) begin
                word <= arrival_word[59:0];
            end
        end

        assign queue_word[k] = word;
    end

    assign ready = (state == FETCH_STREAM) & (queue_count == 3'd4);

    // Gate the sequencer, the step registers, the row counts and code B's first words
    // The sequencer's enable keeps arrival, because reads issued in the last stream
    // cycles still land in the first two idle cycles and move the queue count.
    // The gates of reset registers are also open in reset. A reset held from power-up has
    // no edge, so a simulator takes the asynchronous reset branch only on a clock edge.
    assign fetch_enable = ~rst_n | prepare | (state != FETCH_IDLE) | arrival;
    assign step_enable = ~rst_n | prepare | advance;
    assign row_count_enable = ~rst_n | ~schedule_known | (arrival & (tag_target[1] == TO_SCAN));
    assign side_enable = (state == FETCH_SIDE) | (arrival & (tag_target[1] == TO_SIDE));

    clock_gate u_fetch_gate (
        .clk       (clk),
        .enable    (fetch_enable),
        .scan_en   (scan_en),
        .gated_clk (fetch_clock)
    );

    clock_gate u_step_gate (
        .clk       (clk),
        .enable    (step_enable),
        .scan_en   (scan_en),
        .gated_clk (step_clock)
    );

    clock_gate u_row_count_gate (
        .clk       (clk),
        .enable    (row_count_enable),
        .scan_en   (scan_en),
        .gated_clk (row_count_clock)
    );

    clock_gate u_side_gate (
        .clk       (clk),
        .enable    (side_enable),
        .scan_en   (scan_en),
        .gated_clk (side_clock)
    );

`ifndef SYNTHESIS
    // The queue holds every word of an extracted step
    window_present: assert property (@(posedge clk)
        (extract && !(launch && launch_jump)) |-> (queue_count >= ((offset >= 3'd2) ? 3'd2 : 3'd1)));

    // The queue never overflows
    queue_limit: assert property (@(posedge clk) queue_count <= 3'd4);

    // The schedule changes only while the fetch is idle
    schedule_steady: assert property (@(posedge clk) disable iff (!rst_n)
        (settings_applied || schedule_write) |-> (state == FETCH_IDLE));

    // No step is taken while the fetch is idle, so its closed gates miss no change
    idle_without_step: assert property (@(posedge clk) disable iff (!rst_n)
        (state == FETCH_IDLE) |-> !advance);
`endif

endmodule
