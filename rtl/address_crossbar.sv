// Address crossbar into the banks' read ports

module address_crossbar (
    input  logic [2:0]      cycle_index,
    input  logic [3:0]      held_read,
    input  logic [3:0][1:0] held_read_bank,
    input  logic [3:0][2:0] held_read_slot,
    input  logic [3:0][8:0] lane_read_address,
    output logic [3:0]      read_issue,
    output logic [3:0]      decoder_read_enable,
    output logic [3:0][8:0] decoder_read_address
);

    // Issue each lane's read in its cycle of the position
    always_comb begin
        for (int l = 0; l < 4; l++) begin
            read_issue[l] = held_read[l] & (held_read_slot[l] == cycle_index);
        end
    end

    // Select the issuing lane of each bank
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            decoder_read_enable[b] = 1'b0;
            decoder_read_address[b] = '0;
            for (int l = 0; l < 4; l++) begin
                if (read_issue[l] && held_read_bank[l] == 2'(b)) begin
                    decoder_read_enable[b] = 1'b1;
                    decoder_read_address[b] = decoder_read_address[b] | lane_read_address[l];
                end
            end
        end
    end

endmodule
