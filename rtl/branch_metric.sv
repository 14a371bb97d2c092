// Branch metric table

module branch_metric #(
    parameter int GROUPS = 4
) (
    input  logic                       clk,
    input  logic [3:0]                 first_symbol,
    input  logic [3:0]                 second_symbol,
    input  logic [1:0]                 label_flip,
    input  logic                       zero,
    output logic [GROUPS-1:0][3:0][4:0] branch
);

    logic [3:0]      first_cost_one;
    logic [3:0]      second_cost_one;
    logic [3:0][4:0] table_next;

    // Cost of a symbol against an expected 1 is y + 8, against a 0 it is 15 minus that
    assign first_cost_one = {~first_symbol[3], first_symbol[2:0]};
    assign second_cost_one = {~second_symbol[3], second_symbol[2:0]};

    // Sum the two costs of each label (c1, c2), relabelled for the coming cycle
    always_comb begin
        for (int label = 0; label < 4; label++) begin
            logic [1:0] expected;
            logic [3:0] first_cost;
            logic [3:0] second_cost;

            expected = 2'(label) ^ label_flip;
            first_cost = expected[1] ? first_cost_one : ~first_cost_one;
            second_cost = expected[0] ? second_cost_one : ~second_cost_one;
            table_next[label] = zero ? 5'd0 : 5'(first_cost) + 5'(second_cost);
        end
    end

    // Keep one copy of the table for every eight ACS units to limit the fanout
    always_ff @(posedge clk) begin
        for (int group = 0; group < GROUPS; group++) begin
            branch[group] <= table_next;
        end
    end

endmodule
