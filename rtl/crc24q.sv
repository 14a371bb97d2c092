// CRC-24Q register

module crc24q (
    input  logic        clk,
    input  logic        enable,
    input  logic        restart,
    input  logic [23:0] initial_value,
    input  logic        data_bit,
    output logic [23:0] crc
);

    localparam logic [23:0] GENERATOR = 24'h864CFB;

    logic [23:0] current;
    logic        feedback;

    // Start a block from the initial value
    assign current = restart ? initial_value : crc;
    assign feedback = current[23] ^ data_bit;

    // Shift one bit in, most significant bit first
    always_ff @(posedge clk) begin
        if (enable) begin
            crc <= {current[22:0], 1'b0} ^ (feedback ? GENERATOR : 24'h000000);
        end
    end

endmodule
