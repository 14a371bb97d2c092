// Clock gate and latch cell models

// Scan clock gate: the enable or the test enable is latched while the clock is low
module sg13g2_slgcp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    logic enable;

    always_latch begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule

// Clock gate without test enable
module sg13g2_lgcp_1 (
    input  logic CLK,
    input  logic GATE,
    output logic GCLK
);

    logic enable;

    always_latch begin
        if (!CLK) begin
            enable = GATE;
        end
    end

    assign GCLK = CLK & enable;

endmodule

// Latch, transparent low, with reset
module sg13g2_dllrq_1 (
    input  logic D,
    input  logic GATE_N,
    input  logic RESET_B,
    output logic Q
);

    always_latch begin
        if (!RESET_B) begin
            Q = 1'b0;
        end else if (!GATE_N) begin
            Q = D;
        end
    end

endmodule

// Latch, transparent low, with reset and inverted output
module sg13g2_dllr_1 (
    input  logic D,
    input  logic GATE_N,
    input  logic RESET_B,
    output logic Q,
    output logic Q_N
);

    always_latch begin
        if (!RESET_B) begin
            Q = 1'b0;
        end else if (!GATE_N) begin
            Q = D;
        end
    end

    assign Q_N = ~Q;

endmodule

// Latch, transparent high
module sg13g2_dlhq_1 (
    input  logic D,
    input  logic GATE,
    output logic Q
);

    always_latch begin
        if (GATE) begin
            Q = D;
        end
    end

endmodule

// Latch, transparent high, with reset
module sg13g2_dlhrq_1 (
    input  logic D,
    input  logic GATE,
    input  logic RESET_B,
    output logic Q
);

    always_latch begin
        if (!RESET_B) begin
            Q = 1'b0;
        end else if (GATE) begin
            Q = D;
        end
    end

endmodule

// Latch, transparent high, with reset and inverted output
module sg13g2_dlhr_1 (
    input  logic D,
    input  logic GATE,
    input  logic RESET_B,
    output logic Q,
    output logic Q_N
);

    always_latch begin
        if (!RESET_B) begin
            Q = 1'b0;
        end else if (GATE) begin
            Q = D;
        end
    end

    assign Q_N = ~Q;

endmodule
