// Settings copy from hclk to clk

module settings_crossing #(
    parameter int                 WIDTH = 69,
    parameter logic [WIDTH-1:0]   RESET_VALUE = '0
) (
    // hclk side
    input  logic             hclk,
    input  logic             hreset_n,
    input  logic             scan_en,
    input  logic             crossing_ready,
    input  logic             settings_written,
    input  logic             clk_reset,
    input  logic [WIDTH-1:0] settings,
    output logic             config_pending,

    // clk side
    input  logic             clk,
    input  logic             rst_n,
    input  logic             frame_idle,
    output logic             copy_waiting,
    output logic [WIDTH-1:0] settings_copy
);

    logic             dirty;
    logic             written;
    logic             written_sent;
    logic             request;
    logic             send_start;
    logic [WIDTH-1:0] transmit;
    logic             acknowledge;
    logic             acknowledge_sync;
    logic             request_sync;
    logic             transmit_clock;
    logic             copy_enable;
    logic             copy_clock;

    // Send again after every change, after hresetn and after a clk-domain reset
    assign send_start = crossing_ready & dirty & ~request & ~acknowledge_sync & ~clk_reset;

    always_ff @(posedge hclk or negedge hreset_n) begin
        if (!hreset_n) begin
            dirty <= 1'b1;
        end else begin
            dirty <= settings_written | clk_reset | (dirty & ~send_start);
        end
    end

    // Request level, held until the acknowledge
    always_ff @(posedge hclk or negedge hreset_n) begin
        if (!hreset_n) begin
            request <= 1'b0;
        end else if (send_start) begin
            request <= 1'b1;
        end else if (acknowledge_sync) begin
            request <= 1'b0;
        end
    end

    // Gate the copy to send while settings wait to be sent
    clock_gate u_transmit_gate (
        .clk       (hclk),
        .enable    (dirty),
        .scan_en   (scan_en),
        .gated_clk (transmit_clock)
    );

    // Copy held stable while the request is out; it has no reset, so hresetn never
    // changes it while the clk side may be sampling it
    always_ff @(posedge transmit_clock) begin
        if (send_start) begin
            transmit <= settings;
        end
    end

    // Track written settings alone: the copies sent after a reset are not reported
    always_ff @(posedge hclk or negedge hreset_n) begin
        if (!hreset_n) begin
            written <= 1'b0;
            written_sent <= 1'b0;
        end else begin
            written <= settings_written | (written & ~send_start);
            if (send_start) begin
                written_sent <= written;
            end else if (acknowledge_sync) begin
                written_sent <= 1'b0;
            end
        end
    end

    assign config_pending = written | written_sent;

    sync_2ff u_acknowledge_sync (
        .clk      (hclk),
        .rst_n    (hreset_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_sync)
    );

    sync_2ff u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (request),
        .data_out (request_sync)
    );

    // Apply the copy only between frames
    assign copy_waiting = request_sync & ~acknowledge;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
        end else if (copy_waiting) begin
            if (frame_idle) begin
                acknowledge <= 1'b1;
            end
        end else if (!request_sync) begin
            acknowledge <= 1'b0;
        end
    end

    // Gate the applied copy while a copy waits
    // The gate is also open in reset. A reset held from power-up has no edge, so a
    // simulator takes the asynchronous reset branch only on a clock edge.
    assign copy_enable = ~rst_n | copy_waiting;

    clock_gate u_copy_gate (
        .clk       (clk),
        .enable    (copy_enable),
        .scan_en   (scan_en),
        .gated_clk (copy_clock)
    );

    always_ff @(posedge copy_clock or negedge rst_n) begin
        if (!rst_n) begin
            settings_copy <= RESET_VALUE;
        end else if (frame_idle) begin
            settings_copy <= transmit;
        end
    end

endmodule
