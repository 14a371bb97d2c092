// Clock-domain status for the hclk side

module domain_status (
    // clk side
    input  logic clk,
    input  logic rst_n,
    input  logic frame_idle,
    input  logic clk_reset_flag,

    // hclk side
    input  logic hclk,
    input  logic hreset_n,
    output logic clk_busy,
    output logic clk_reset,
    output logic crossing_ready
);

    logic       busy;
    logic [2:0] startup;

    // Register the busy state for its synchronizer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= ~frame_idle;
        end
    end

    sync_2ff u_busy_sync (
        .clk      (hclk),
        .rst_n    (hreset_n),
        .data_in  (busy),
        .data_out (clk_busy)
    );

    sync_2ff u_clk_reset_sync (
        .clk      (hclk),
        .rst_n    (hreset_n),
        .data_in  (clk_reset_flag),
        .data_out (clk_reset)
    );

    // Start no handshake for three cycles after hresetn. The synchronizers' reset
    // value could hide an acknowledge that the clk side drops only after it has
    // seen the request fall, up to about 35 ns after hresetn is asserted.
    always_ff @(posedge hclk or negedge hreset_n) begin
        if (!hreset_n) begin
            startup <= 3'b000;
        end else begin
            startup <= {startup[1:0], 1'b1};
        end
    end

    assign crossing_ready = startup[2];

endmodule
