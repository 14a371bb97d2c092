// Add-compare-select unit

module acs_unit (
    input  logic [9:0] upper_metric,
    input  logic [9:0] lower_metric,
    input  logic [4:0] upper_branch,
    input  logic [4:0] lower_branch,
    input  logic       start_load,
    input  logic       start_high,
    output logic [9:0] metric,
    output logic       decision
);

    logic [9:0] upper_sum;
    logic [9:0] lower_sum;
    logic       take_upper;
    logic       take_lower;

    // Add the branch metrics, modulo 1,024
    assign upper_sum = upper_metric + 10'(upper_branch);
    assign lower_sum = lower_metric + 10'(lower_branch);

    // Compare by the sign of the modular difference, ties to the upper branch
    assign decision = 1'((lower_sum - upper_sum) >> 9);

    // Select, or load a start metric of 0 or 256
    assign take_upper = ~decision & ~start_load;
    assign take_lower = decision & ~start_load;

    always_comb begin
        metric = ({10{take_upper}} & upper_sum) | ({10{take_lower}} & lower_sum);
        metric[8] = metric[8] | start_high;
    end

endmodule
