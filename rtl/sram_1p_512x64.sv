// Single-port 512x64 SRAM wrapper

module sram_1p_512x64 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    logic        macro_enable;
    logic        macro_write;
    logic        macro_read;
    logic        read_pending;
    logic [63:0] macro_read_data;
    logic        read_clock;

    // Hold the memory idle during scan shift
    assign macro_enable = enable & ~scan_en;
    assign macro_write = macro_enable & write;
    assign macro_read = macro_enable & ~write;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_enable),
        .A_WEN       (macro_write),
        .A_REN       (macro_read),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_read_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'h000),
        .A_BIST_DIN  (64'h0),
        .A_BIST_BM   (64'h0)
    );

    // Register read data at the macro pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= macro_read;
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
