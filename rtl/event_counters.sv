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

    // Count each event, wrapping at 16 bits
    always_ff @(posedge counter_clock or negedge rst_n) begin
        if (!rst_n) begin
            frames_done <= 16'd0;
            frames_dropped <= 16'd0;
            crc_failures <= 16'd0;
        end else begin
            if (frame_sent) begin
                frames_done <= frames_done + 16'd1;
            end
            if (frame_dropped) begin
                frames_dropped <= frames_dropped + 16'd1;
            end
            if (crc_failed) begin
                crc_failures <= crc_failures + 16'd1;
            end
        end
    end

endmodule
