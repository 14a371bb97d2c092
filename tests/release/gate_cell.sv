// Clock gate cell for the simulator

module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic CLK,
    input  logic GATE,
    input  logic SCE
);

    logic open_gate;

    // Take the enable while the clock is low
    always_latch begin
        if (!CLK) begin
            open_gate = GATE | SCE;
        end
    end

    assign GCLK = CLK & open_gate;

endmodule
