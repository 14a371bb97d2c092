// Viterbi decoder core

module viterbi_core
    import nav_decoder_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    // Frame start and result
    input  logic                   viterbi_start,
    input  logic                   viterbi_half,
    input  logic [2:0]             viterbi_type,
    input  logic [5:0]             viterbi_start_state,
    input  logic                   viterbi_start_state_valid,
    output logic                   viterbi_done,
    output logic [23:0]            viterbi_cycles,
    output logic [5:0]             viterbi_end_state,

    // Bank ports
    output logic [BANKS-1:0]       decoder_read_enable,
    output logic [BANKS-1:0][8:0]  decoder_read_address,
    output logic [BANKS-1:0]       decoder_write_enable,
    output logic [BANKS-1:0][8:0]  decoder_write_address,
    output logic [BANKS-1:0][15:0] decoder_write_data,
    output logic [BANKS-1:0][15:0] decoder_write_mask,
    input  logic [BANKS-1:0][15:0] bank_read_data
);

    localparam int STEP_CYCLES = 64 / ACS_UNITS;
    localparam int GROUPS = ACS_UNITS / 8;
    localparam int GROUP_CYCLES = 4 * STEP_CYCLES;
    localparam int SEARCH_STEPS = 6;
    localparam int COUNT_WIDTH = 12;

    // Steps count modulo 512. The forward pass starts in step 510 or 511, so that the first
    // symbol word arrives in the last cycle before step 0, and step 511 loads the start metrics.
    localparam logic [8:0] LEAD_STEP = 9'(512 - 4 / STEP_CYCLES);
    localparam logic [8:0] START_STEP = 9'd511;

    // Upper branch of unit u in cycle c: register 64 b + 2 j (see the path metric store)
    function automatic int upper_register(input int cycle, input int unit);
        int butterfly;
        int input_bit;

        if (ACS_UNITS == 32) begin
            butterfly = 16 * cycle + unit % 16;
            input_bit = unit / 16;
        end else begin
            butterfly = 16 * (cycle / 2) + unit;
            input_bit = cycle % 2;
        end
        return 64 * input_bit + 2 * butterfly;
    endfunction

    function automatic logic [1:0] branch_label(input logic [6:0] register);
        return {^(register & 7'o171), ^(register & 7'o133)};
    endfunction

    // Label of each unit's upper branch in cycle 0, and its change in cycle c (the same for every unit)
    function automatic logic [1:0] unit_label(input int unit);
        return branch_label(7'(upper_register(0, unit)));
    endfunction

    function automatic logic [1:0] cycle_flip(input int cycle);
        return branch_label(7'(upper_register(cycle, 0))) ^ branch_label(7'(upper_register(0, 0)));
    endfunction

    logic                          busy;
    logic [2:0]                    frame_type;
    logic                          frame_half;
    logic                          start_penalty;
    logic [5:0]                    start_state;
    logic                          terminated;
    logic [8:0]                    frame_steps;
    logic [8:0]                    own_steps;
    logic [8:0]                    last_step;
    logic [6:0]                    last_word;
    logic [8:0]                    last_own_step;

    logic                          forward_active;
    logic [8:0]                    issue_step;
    logic [1:0]                    issue_cycle;
    logic [3:0]                    group_cycle;
    logic [6:0]                    next_word;
    logic                          issue_lead;
    logic                          issue_start;
    logic                          issue_real;
    logic                          issue_zero;
    logic                          issue_valid;
    logic                          issue_step_end;
    logic                          issue_last;
    logic                          read_now;
    logic                          symbol_read;
    logic [8:0]                    symbol_address;
    logic [7:0][3:0]               symbols;
    logic [3:0]                    first_symbol;
    logic [3:0]                    second_symbol;
    logic [1:0]                    label_flip;

    logic                          acs_real;
    logic                          decision_write;
    logic [8:0]                    decision_address;
    logic                          traceback_start;
    logic [COUNT_WIDTH-1:0]        cycle_count;

    logic [GROUPS-1:0][3:0][4:0]   branch;
    logic [ACS_UNITS-1:0][9:0]     upper_metric;
    logic [ACS_UNITS-1:0][9:0]     lower_metric;
    logic [ACS_UNITS-1:0]          start_load;
    logic [ACS_UNITS-1:0]          start_high;
    logic [ACS_UNITS-1:0][9:0]     acs_metric;
    logic [ACS_UNITS-1:0]          acs_decision;
    logic [63:0]                   decision_word;

    logic                          trace_read_enable;
    logic [8:0]                    trace_read_address;
    logic [63:0]                   trace_read_data;
    logic                          traceback_done;

    logic                          forward_enable;
    logic                          forward_clock;

    // Track the frame from start to done
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else if (viterbi_start) begin
            busy <= 1'b1;
        end else if (traceback_done) begin
            busy <= 1'b0;
        end
    end

    // Gate the core from the frame start to the cycle after the last issue
    // In that cycle traceback_start is high and the operation flags take their last
    // change; busy stays on clk, since it lasts until the traceback is done.
    // The gate is also open in reset. A reset held from power-up has no edge, so a
    // simulator takes the asynchronous reset branch only on a clock edge.
    assign forward_enable = ~rst_n | viterbi_start | forward_active | traceback_start;

    clock_gate u_forward_gate (
        .clk       (clk),
        .enable    (forward_enable),
        .scan_en   (scan_en),
        .gated_clk (forward_clock)
    );

    // Register the frame's settings
    always_ff @(posedge forward_clock) begin
        if (viterbi_start) begin
            frame_type <= viterbi_type;
            frame_half <= viterbi_half;
            if (viterbi_type inside {TYPE_INAV, TYPE_FNAV, TYPE_CNAV}) begin
                start_penalty <= 1'b1;
                start_state <= 6'd0;
            end else begin
                start_penalty <= viterbi_start_state_valid;
                start_state <= viterbi_start_state;
            end
        end
    end

    // Frame lengths in trellis steps
    always_comb begin
        terminated = 1'b0;
        case (frame_type)
            TYPE_INAV: begin
                frame_steps = 9'd120;
                own_steps = 9'd120;
                terminated = 1'b1;
            end
            TYPE_FNAV: begin
                frame_steps = 9'd244;
                own_steps = 9'd244;
                terminated = 1'b1;
            end
            TYPE_CNAV: begin
                frame_steps = 9'd492;
                own_steps = 9'd492;
                terminated = 1'b1;
            end
            TYPE_SBAS: begin
                frame_steps = 9'd282;
                own_steps = 9'd250;
            end
            default: begin
                frame_steps = 9'd332;
                own_steps = 9'd300;
            end
        endcase
    end

    // Continuous frames add six steps with zero branch metrics: tracing them back from state 0
    // reaches the least-metric state, lowest number on a tie, without a 64-way compare
    assign last_step = terminated ? frame_steps - 9'd1 : frame_steps + 9'(SEARCH_STEPS - 1);
    assign last_word = 7'((frame_steps - 9'd1) >> 2);
    assign last_own_step = own_steps - 9'd1;

    // Issue one ACS operation a cycle
    always_ff @(posedge forward_clock or negedge rst_n) begin
        if (!rst_n) begin
            forward_active <= 1'b0;
            issue_step <= 9'd0;
            issue_cycle <= 2'd0;
        end else if (viterbi_start) begin
            forward_active <= 1'b1;
            issue_step <= LEAD_STEP;
            issue_cycle <= 2'd0;
        end else if (forward_active) begin
            if (issue_last) begin
                forward_active <= 1'b0;
            end
            if (issue_step_end) begin
                issue_step <= issue_step + 9'd1;
                issue_cycle <= 2'd0;
            end else begin
                issue_cycle <= issue_cycle + 2'd1;
            end
        end
    end

    assign issue_lead = &issue_step[8:2];
    assign issue_start = issue_step == START_STEP;
    assign issue_real = ~issue_lead & (issue_step < frame_steps);
    assign issue_zero = ~issue_lead & ~issue_real;
    assign issue_valid = forward_active & (issue_start | ~issue_lead);
    assign issue_step_end = issue_cycle == 2'(STEP_CYCLES - 1);
    assign issue_last = issue_step_end & (issue_step == last_step);

    // Read the symbols of four steps at once, two cycles before the last use of the previous word
    assign group_cycle = 4'(int'(issue_step[1:0]) * STEP_CYCLES) + 4'(issue_cycle);
    assign next_word = issue_step[8:2] + 7'd1;
    assign read_now = forward_active & (group_cycle == 4'(GROUP_CYCLES - 4)) & (next_word <= last_word);

    always_ff @(posedge forward_clock or negedge rst_n) begin
        if (!rst_n) begin
            symbol_read <= 1'b0;
            symbol_address <= 9'd0;
        end else begin
            symbol_read <= read_now;
            symbol_address <= read_now ? {frame_half, 1'b0, next_word} : 9'd0;
        end
    end

    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            decoder_read_enable[bank] = symbol_read;
            decoder_read_address[bank] = symbol_address;
        end
    end

    // Take the word in the one cycle its data is certain to be on the bank outputs
    always_ff @(posedge forward_clock) begin
        if (forward_active & (group_cycle == 4'(GROUP_CYCLES - 1))) begin
            for (int index = 0; index < 8; index++) begin
                symbols[index] <= bank_read_data[index % 4][8 * (index / 4) +: 4];
            end
        end
    end

    // Branch metrics of the coming cycle, zero in the search steps
    assign first_symbol = symbols[2 * issue_step[1:0]];
    assign second_symbol = symbols[2 * issue_step[1:0] + 1];

    always_comb begin
        label_flip = 2'b00;
        for (int cycle = 0; cycle < STEP_CYCLES; cycle++) begin
            if (int'(issue_cycle) == cycle) begin
                label_flip = cycle_flip(cycle);
            end
        end
        label_flip[0] = label_flip[0] ^ terminated;
    end

    branch_metric #(
        .GROUPS (GROUPS)
    ) u_branch_metric (
        .clk           (clk),
        .first_symbol  (first_symbol),
        .second_symbol (second_symbol),
        .label_flip    (label_flip),
        .zero          (issue_zero),
        .branch        (branch)
    );

    // Path metrics and decisions
    path_metric_store #(
        .ACS_UNITS (ACS_UNITS)
    ) u_path_metric_store (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .next_valid    (issue_valid),
        .next_cycle    (issue_cycle),
        .next_start    (issue_valid & issue_start),
        .start_penalty (start_penalty),
        .start_state   (start_state),
        .upper_metric  (upper_metric),
        .lower_metric  (lower_metric),
        .start_load    (start_load),
        .start_high    (start_high),
        .acs_metric    (acs_metric),
        .acs_decision  (acs_decision),
        .decision_word (decision_word)
    );

    // ACS units, each wired to the branch metrics of its two labels
    for (genvar unit = 0; unit < ACS_UNITS; unit++) begin : g_acs
        localparam logic [1:0] LABEL = unit_label(unit);

        acs_unit u_acs (
            .upper_metric (upper_metric[unit]),
            .lower_metric (lower_metric[unit]),
            .upper_branch (branch[unit / 8][LABEL]),
            .lower_branch (branch[unit / 8][LABEL ^ 2'b11]),
            .start_load   (start_load[unit]),
            .start_high   (start_high[unit]),
            .metric       (acs_metric[unit]),
            .decision     (acs_decision[unit])
        );
    end

    // Follow each operation into its ACS cycle, and write the step's decision word in its last cycle
    always_ff @(posedge forward_clock or negedge rst_n) begin
        if (!rst_n) begin
            acs_real <= 1'b0;
            decision_write <= 1'b0;
            decision_address <= 9'd0;
            traceback_start <= 1'b0;
        end else begin
            acs_real <= issue_valid & issue_real;
            decision_write <= issue_valid & issue_step_end & ~issue_lead;
            decision_address <= (issue_valid & issue_step_end & ~issue_lead) ? issue_step : 9'd0;
            traceback_start <= issue_valid & issue_last;
        end
    end

    sram_1p_512x64 u_trace (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .enable     (decision_write | trace_read_enable),
        .write      (decision_write),
        .address    (decision_address | trace_read_address),
        .write_data (decision_word),
        .read_data  (trace_read_data)
    );

    // Count the ACS cycles of the frame's own trellis steps, from the first path metric update to
    // the last decision write; the search steps after them are not counted
    always_ff @(posedge forward_clock or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= '0;
        end else if (viterbi_start) begin
            cycle_count <= '0;
        end else if (acs_real) begin
            cycle_count <= cycle_count + 1'b1;
        end
    end

    assign viterbi_cycles = 24'(cycle_count);

    // Trace back and write the decoded bits
    traceback u_traceback (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .start              (traceback_start),
        .half               (frame_half),
        .top_step           (last_step),
        .last_own_step      (last_own_step),
        .trace_read_enable  (trace_read_enable),
        .trace_read_address (trace_read_address),
        .trace_read_data    (trace_read_data),
        .write_enable       (decoder_write_enable),
        .write_address      (decoder_write_address),
        .write_data         (decoder_write_data),
        .write_mask         (decoder_write_mask),
        .end_state          (viterbi_end_state),
        .done               (traceback_done)
    );

    assign viterbi_done = traceback_done;

    // Check that a frame starts only while the core is idle
    always_ff @(posedge clk) begin
        start_while_idle : assert (!(viterbi_start & busy));
    end

`ifndef SYNTHESIS
    // After the cycle that follows the last issue the operation flags rest, so the closed gate misses no change
    forward_at_rest: assert property (@(posedge clk) disable iff (!rst_n)
        (!forward_active && !traceback_start) |-> (!acs_real && !decision_write && !symbol_read));
`endif

endmodule
