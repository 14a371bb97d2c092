// Two-port 512x16 SRAM wrapper

module sram_2p_512x16 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        read_enable,
    input  logic [8:0]  read_address,
    output logic [15:0] read_data,
    input  logic        write_enable,
    input  logic [8:0]  write_address,
    input  logic [15:0] write_data,
    input  logic [15:0] write_mask
);

    logic        port_a_enable;
    logic        port_b_enable;
    logic        read_pending;
    logic [15:0] macro_read_data;
    logic [15:0] unused_port_b_data;
    logic        read_clock;

    // Hold the memory idle during scan shift
    assign port_a_enable = read_enable & ~scan_en;
    assign port_b_enable = write_enable & ~scan_en;

    // Port A reads, port B writes with the bit mask
    RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (port_a_enable),
        .A_WEN       (1'b0),
        .A_REN       (port_a_enable),
        .A_ADDR      (read_address),
        .A_DIN       (16'h0000),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_read_data),
        .A_BM        (16'h0000),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'h000),
        .A_BIST_DIN  (16'h0000),
        .A_BIST_BM   (16'h0000),
        .B_CLK       (clk),
        .B_MEN       (port_b_enable),
        .B_WEN       (port_b_enable),
        .B_REN       (1'b0),
        .B_ADDR      (write_address),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (unused_port_b_data),
        .B_BM        (write_mask),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'h000),
        .B_BIST_DIN  (16'h0000),
        .B_BIST_BM   (16'h0000)
    );

    // Register read data at the macro pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= port_a_enable;
        end
    end

    clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_pending),
        .scan_en   (scan_en),
        .gated_clk (read_clock)
    );

    always_ff @(posedge read_clock) begin
        read_data <= macro_read_data;
    end

endmodule
