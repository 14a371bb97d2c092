// LLR banks and port selection

module llr_banks
    import nav_decoder_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    // Decoder requests
    input  logic [BANKS-1:0]       decoder_read_enable,
    input  logic [BANKS-1:0][8:0]  decoder_read_address,
    input  logic [BANKS-1:0]       decoder_write_enable,
    input  logic [BANKS-1:0][8:0]  decoder_write_address,
    input  logic [BANKS-1:0][15:0] decoder_write_data,
    input  logic [BANKS-1:0][15:0] decoder_write_mask,

    // Intake writes
    input  logic [BANKS-1:0]       intake_write_request,
    input  logic [BANKS-1:0][8:0]  intake_write_address,
    input  logic [BANKS-1:0][15:0] intake_write_data,
    input  logic [BANKS-1:0][15:0] intake_write_mask,
    output logic [BANKS-1:0]       intake_write_grant,

    // Output reads
    input  logic [BANKS-1:0]       output_read_request,
    input  logic [BANKS-1:0][8:0]  output_read_address,
    output logic [BANKS-1:0]       output_read_grant,

    // Read data
    output logic [BANKS-1:0][15:0] bank_read_data
);

    logic [BANKS-1:0]       read_enable;
    logic [BANKS-1:0][8:0]  read_address;
    logic [BANKS-1:0]       write_enable;
    logic [BANKS-1:0][8:0]  write_address;
    logic [BANKS-1:0][15:0] write_data;
    logic [BANKS-1:0][15:0] write_mask;

    // Grant free port cycles
    assign intake_write_grant = intake_write_request & ~decoder_write_enable;
    assign output_read_grant = output_read_request & ~decoder_read_enable;

    // Select the port A reader, decoder first
    assign read_enable = decoder_read_enable | output_read_request;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            read_address[b] = decoder_read_enable[b] ? decoder_read_address[b] : output_read_address[b];
        end
    end

    // Select the port B writer, decoder first
    assign write_enable = decoder_write_enable | intake_write_request;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            if (decoder_write_enable[b]) begin
                write_address[b] = decoder_write_address[b];
                write_data[b] = decoder_write_data[b];
                write_mask[b] = decoder_write_mask[b];
            end else begin
                write_address[b] = intake_write_address[b];
                write_data[b] = intake_write_data[b];
                write_mask[b] = intake_write_mask[b];
            end
        end
    end

    // Banks
    sram_2p_512x16 u_bank0 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .read_enable   (read_enable[0]),
        .read_address  (read_address[0]),
        .read_data     (bank_read_data[0]),
        .write_enable  (write_enable[0]),
        .write_address (write_address[0]),
        .write_data    (write_data[0]),
        .write_mask    (write_mask[0])
    );

    sram_2p_512x16 u_bank1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .read_enable   (read_enable[1]),
        .read_address  (read_address[1]),
        .read_data     (bank_read_data[1]),
        .write_enable  (write_enable[1]),
        .write_address (write_address[1]),
        .write_data    (write_data[1]),
        .write_mask    (write_mask[1])
    );

    sram_2p_512x16 u_bank2 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .read_enable   (read_enable[2]),
        .read_address  (read_address[2]),
        .read_data     (bank_read_data[2]),
        .write_enable  (write_enable[2]),
        .write_address (write_address[2]),
        .write_data    (write_data[2]),
        .write_mask    (write_mask[2])
    );

    sram_2p_512x16 u_bank3 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .read_enable   (read_enable[3]),
        .read_address  (read_address[3]),
        .read_data     (bank_read_data[3]),
        .write_enable  (write_enable[3]),
        .write_address (write_address[3]),
        .write_data    (write_data[3]),
        .write_mask    (write_mask[3])
    );

endmodule
