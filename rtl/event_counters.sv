// Frame event counters

module event_counters (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        frame_sent,
    input  logic        frame_dropped,
    input  logic        crc_failed,
    output logic [15:0] frames_done,
    output logic [15:0] frames_dropped,
    output logic [15:0] crc_failures
);

    logic counter_enable;
    logic counter_clock;

    // Gate the counters on frame_sent, which comes with every dropped frame and CRC failure
    // The gate is also open in reset. A reset held from power-up has no edge, so a
    // simulator takes the asynchronous reset branch only on a clock edge.
    assign counter_enable = ~rst_n | frame_sent;

    clock_gate u_counter_gate (
        .clk       (clk),
        .enable    (counter_enable),
        .scan_en   (scan_en),
        .gated_clk (counter_clock)
    );

    // Count each event. FRAMES_DONE wraps at 16 bits; the two error counters saturate:
    // each stops at 16'hFFFF and holds it until the reset, so that a count read seldom
    // is never taken for a low one. The full flags look at the registers alone and not
    // at the incrementers, whose carry chains start from the events.
    logic frames_dropped_full;
    logic crc_failures_full;

    assign frames_dropped_full = &frames_dropped;
    assign crc_failures_full = &crc_failures;

    always_ff @(posedge counter_clock or negedge rst_n) begin
        if (!rst_n) begin
            frames_done <= 16'd0;
            frames_dropped <= 16'd0;
            crc_failures <= 16'd0;
        end else begin
            if (frame_sent) begin
                frames_done <= frames_done + 16'd1;
            end
            if (frame_dropped && !frames_dropped_full) begin
                frames_dropped <= frames_dropped + 16'd1;
            end
            if (crc_failed && !crc_failures_full) begin
                crc_failures <= crc_failures + 16'd1;
            end
        end
    end

endmodule
