// Address crossbar into the banks' read ports

module address_crossbar (
    input  logic [3:0][3:0] read_grant,
    input  logic [3:0][8:0] lane_read_address,
    output logic [3:0]      decoder_read_enable,
    output logic [3:0][8:0] decoder_read_address
);

    // Select the granted lane of each bank
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            decoder_read_enable[b] = |read_grant[b];
            decoder_read_address[b] = '0;
            for (int l = 0; l < 4; l++) begin
                decoder_read_address[b] = decoder_read_address[b] | ({9{read_grant[b][l]}} & lane_read_address[l]);
            end
        end
    end

endmodule
