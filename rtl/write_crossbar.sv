// Write crossbar into the banks' write ports

module write_crossbar (
    input  logic [2:0]       cycle_index,
    input  logic [3:0]       held_write,
    input  logic [3:0][1:0]  held_write_bank,
    input  logic [3:0][1:0]  held_write_slot,
    input  logic [3:0][8:0]  lane_write_address,
    input  logic [3:0][15:0] lane_write_data,
    input  logic [3:0][15:0] lane_write_mask,
    output logic [3:0]       decoder_write_enable,
    output logic [3:0][8:0]  decoder_write_address,
    output logic [3:0][15:0] decoder_write_data,
    output logic [3:0][15:0] decoder_write_mask
);

    logic [3:0] write_issue;

    // Issue each lane's write in its cycle of the position
    always_comb begin
        for (int l = 0; l < 4; l++) begin
            write_issue[l] = held_write[l] & ({1'b0, held_write_slot[l]} == cycle_index);
        end
    end

    // Select the issuing lane of each bank
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            decoder_write_enable[b] = 1'b0;
            decoder_write_address[b] = '0;
            decoder_write_data[b] = '0;
            decoder_write_mask[b] = '0;
            for (int l = 0; l < 4; l++) begin
                if (write_issue[l] && held_write_bank[l] == 2'(b)) begin
                    decoder_write_enable[b] = 1'b1;
                    decoder_write_address[b] = decoder_write_address[b] | lane_write_address[l];
                    decoder_write_data[b] = decoder_write_data[b] | lane_write_data[l];
                    decoder_write_mask[b] = decoder_write_mask[b] | lane_write_mask[l];
                end
            end
        end
    end

endmodule
