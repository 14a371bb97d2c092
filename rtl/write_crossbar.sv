// Write crossbar into the banks' write ports

module write_crossbar (
    input  logic [3:0][3:0]  write_grant,
    input  logic [3:0][8:0]  lane_write_address,
    input  logic [3:0][15:0] lane_write_data,
    input  logic [3:0][15:0] lane_write_mask,
    output logic [3:0]       decoder_write_enable,
    output logic [3:0][8:0]  decoder_write_address,
    output logic [3:0][15:0] decoder_write_data,
    output logic [3:0][15:0] decoder_write_mask
);

    // Select the granted lane of each bank
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            decoder_write_enable[b] = |write_grant[b];
            decoder_write_address[b] = '0;
            decoder_write_data[b] = '0;
            decoder_write_mask[b] = '0;
            for (int l = 0; l < 4; l++) begin
                decoder_write_address[b] = decoder_write_address[b] | ({9{write_grant[b][l]}} & lane_write_address[l]);
                decoder_write_data[b] = decoder_write_data[b] | ({16{write_grant[b][l]}} & lane_write_data[l]);
                decoder_write_mask[b] = decoder_write_mask[b] | ({16{write_grant[b][l]}} & lane_write_mask[l]);
            end
        end
    end

endmodule
