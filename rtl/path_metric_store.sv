// Path metric and decision registers

module path_metric_store #(
    parameter int ACS_UNITS = 32
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          scan_en,

    // Operation of the coming cycle
    input  logic                          next_valid,
    input  logic [1:0]                    next_cycle,
    input  logic                          next_start,
    input  logic                          start_penalty,
    input  logic [5:0]                    start_state,

    // ACS unit operands
    output logic [ACS_UNITS-1:0][9:0]     upper_metric,
    output logic [ACS_UNITS-1:0][9:0]     lower_metric,
    output logic [ACS_UNITS-1:0]          start_load,
    output logic [ACS_UNITS-1:0]          start_high,

    // ACS unit results
    input  logic [ACS_UNITS-1:0][9:0]     acs_metric,
    input  logic [ACS_UNITS-1:0]          acs_decision,

    output logic [63:0]                   decision_word
);

    localparam int STEP_CYCLES = 64 / ACS_UNITS;
    localparam int START_GROUPS = ACS_UNITS / 4;

    // Unit u in cycle c serves butterfly j, which reads old states 2j and 2j + 1 and
    // writes new state 32 b + j:
    //   32 units: j = 16 c + (u mod 16), b = u div 16
    //   16 units: j = 16 (c div 2) + u, b = c mod 2
    function automatic int butterfly_of(input int cycle, input int unit);
        if (ACS_UNITS == 32) begin
            return 16 * cycle + unit % 16;
        end
        return 16 * (cycle / 2) + unit;
    endfunction

    function automatic int new_state(input int cycle, input int unit);
        int input_bit;

        input_bit = (ACS_UNITS == 32) ? unit / 16 : cycle % 2;
        return 32 * input_bit + butterfly_of(cycle, unit);
    endfunction

    logic                          operation_valid;
    logic [1:0]                    operation_cycle;
    logic [15:0]                   upper_select;
    logic [15:0]                   lower_select;
    logic [START_GROUPS-1:0]       start_group;
    logic [STEP_CYCLES-1:0]        cycle_clock;
    logic                          temporary_clock;
    logic [3:0]                    quarter_clock;
    logic [3:0][15:0][9:0]         quarter_data;
    logic [3:0][15:0][9:0]         metric;
    logic [15:0][9:0]              temporary;

    // Register the operation control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operation_valid <= 1'b0;
            operation_cycle <= 2'd0;
        end else begin
            operation_valid <= next_valid;
            operation_cycle <= next_cycle;
        end
    end

    // Register the operand selects of each butterfly apart to limit the fanout
    always_ff @(posedge clk) begin
        for (int butterfly = 0; butterfly < 16; butterfly++) begin
            upper_select[butterfly] <= (ACS_UNITS == 32) ? next_cycle[0] : next_cycle[1];
            lower_select[butterfly] <= (ACS_UNITS == 32) ? next_cycle[0] : next_cycle[1];
        end
    end

    // Select old states 32 s + 2 p and 32 s + 2 p + 1 for butterfly p of half s
    always_comb begin
        for (int unit = 0; unit < ACS_UNITS; unit++) begin
            int pair;

            pair = unit % 16;
            upper_metric[unit] = metric[2 * upper_select[pair] + pair / 8][2 * pair % 16];
            lower_metric[unit] = metric[2 * lower_select[pair] + pair / 8][2 * pair % 16 + 1];
        end
    end

    // Load the start metrics: 0 for the start state, 256 for the others when penalized
    always_ff @(posedge clk) begin
        for (int group = 0; group < START_GROUPS; group++) begin
            start_group[group] <= next_start;
        end
        for (int unit = 0; unit < ACS_UNITS; unit++) begin
            logic [5:0] state;

            state = 6'd0;
            for (int cycle = 0; cycle < STEP_CYCLES; cycle++) begin
                if (int'(next_cycle) == cycle) begin
                    state = 6'(new_state(cycle, unit));
                end
            end
            start_high[unit] <= next_start & start_penalty & (state != start_state);
        end
    end

    always_comb begin
        for (int unit = 0; unit < ACS_UNITS; unit++) begin
            start_load[unit] = start_group[unit / 4];
        end
    end

    // Gate the clock of each cycle's registers
    for (genvar cycle = 0; cycle < STEP_CYCLES; cycle++) begin : g_cycle_gate
        clock_gate u_cycle_gate (
            .clk       (clk),
            .enable    (operation_valid & (operation_cycle == 2'(cycle))),
            .scan_en   (scan_en),
            .gated_clk (cycle_clock[cycle])
        );
    end

    if (ACS_UNITS == 32) begin : g_32
        // Cycle 1 still reads old states 32-63, so new states 32-47 from cycle 0 wait in the
        // temporary registers until the end of cycle 1
        assign temporary_clock = cycle_clock[0];
        assign quarter_clock = {cycle_clock[1], cycle_clock[1], cycle_clock[1], cycle_clock[0]};

        for (genvar unit = 0; unit < 16; unit++) begin : g_unit
            assign quarter_data[0][unit] = acs_metric[unit];
            assign quarter_data[1][unit] = acs_metric[unit];
            assign quarter_data[2][unit] = temporary[unit];
            assign quarter_data[3][unit] = acs_metric[unit + 16];
        end

        always_ff @(posedge temporary_clock) begin
            for (int unit = 0; unit < 16; unit++) begin
                temporary[unit] <= acs_metric[unit + 16];
            end
        end

        // Hold the decisions of cycle 0 (states 0-15 and 32-47); those of cycle 1 go straight
        // to the decision memory, which writes the word in that cycle
        logic [15:0] decision_quarter0;
        logic [15:0] decision_quarter2;

        always_ff @(posedge cycle_clock[0]) begin
            decision_quarter0 <= acs_decision[15:0];
            decision_quarter2 <= acs_decision[31:16];
        end

        assign decision_word = {acs_decision[31:16], decision_quarter2, acs_decision[15:0], decision_quarter0};
    end else begin : g_16
        // Old states 0-31 are read in cycles 0 and 1, and 32-63 in cycles 2 and 3, so new
        // states 0-15 (cycle 0) wait until the end of cycle 1 and 32-47 (cycle 1) until the
        // end of cycle 3
        clock_gate u_temporary_gate (
            .clk       (clk),
            .enable    (operation_valid & ~operation_cycle[1]),
            .scan_en   (scan_en),
            .gated_clk (temporary_clock)
        );

        assign quarter_clock = {cycle_clock[3], cycle_clock[3], cycle_clock[2], cycle_clock[1]};

        for (genvar unit = 0; unit < 16; unit++) begin : g_unit
            assign quarter_data[0][unit] = temporary[unit];
            assign quarter_data[1][unit] = acs_metric[unit];
            assign quarter_data[2][unit] = temporary[unit];
            assign quarter_data[3][unit] = acs_metric[unit];
        end

        always_ff @(posedge temporary_clock) begin
            temporary <= acs_metric;
        end

        // Hold the decisions of cycles 0 to 2; those of cycle 3 (states 48-63) go straight to
        // the decision memory, which writes the word in that cycle
        logic [15:0] decision_quarter0;
        logic [15:0] decision_quarter1;
        logic [15:0] decision_quarter2;

        always_ff @(posedge cycle_clock[0]) begin
            decision_quarter0 <= acs_decision;
        end

        always_ff @(posedge cycle_clock[2]) begin
            decision_quarter1 <= acs_decision;
        end

        always_ff @(posedge cycle_clock[1]) begin
            decision_quarter2 <= acs_decision;
        end

        assign decision_word = {acs_decision, decision_quarter2, decision_quarter1, decision_quarter0};
    end

    // Metric quarters, states 16 q to 16 q + 15
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
        logic [15:0][9:0] metric_register;

        always_ff @(posedge quarter_clock[quarter]) begin
            metric_register <= quarter_data[quarter];
        end

        assign metric[quarter] = metric_register;
    end

endmodule
