// Field check of the clk domain's code accesses

module access_fields_check (
    input logic        clk,
    input logic        access_request,
    input logic [3:0]  access_index,
    input logic [9:0]  access_address,
    input logic [63:0] access_write_data,
    input logic        code_request,
    input logic        code_write,
    input logic [9:0]  code_address,
    input logic [63:0] code_write_data
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam logic [3:0] INDEX_CODE_DATA_LOW = 4'd10;
    localparam logic [3:0] INDEX_CODE_DATA_HIGH = 4'd11;

    // Sample the fields a little after the request rises, once the hold registers loaded on the same edge have settled
    localparam real SAMPLE_DELAY_NS = 0.2;

    bit held = 0;
    logic [3:0] held_index;
    logic [9:0] held_address;
    logic [63:0] held_write_data;

    initial begin
        nav_decoder_tb.field_check_bound = 1;
        $display("access fields check: bound to %m");
    end

    // Record the fields held when the request rises
    always @(posedge access_request) begin
        #(SAMPLE_DELAY_NS);
        held = 1;
        held_index = access_index;
        held_address = access_address;
        held_write_data = access_write_data;
    end

    // Compare each code memory access that the clk domain starts with the request it came from
    always @(negedge clk) begin
        if (code_request === 1'b1) begin
            nav_decoder_tb.field_check_count++;
            if (!held || (held_index != INDEX_CODE_DATA_LOW && held_index != INDEX_CODE_DATA_HIGH)
                || code_write !== (held_index == INDEX_CODE_DATA_HIGH) || code_address !== held_address
                || code_write && code_write_data !== held_write_data) begin
                report_mismatch(held, held_index, held_address, held_write_data);
            end
            held = 0;
        end
    end

    // Report a code access that differs from its request
    function automatic void report_mismatch(input bit was_held, input logic [3:0] index, input logic [9:0] address,
                                            input logic [63:0] write_data);
        string kind;
        string request;
        kind = "read";
        if (code_write) begin
            kind = "write";
        end
        request = "none";
        if (was_held) begin
            request = $sformatf("index %0d, word %03h, data %016h", index, address, write_data);
        end
        nav_decoder_tb_pkg::report_error($sformatf("the clk domain starts a code %s of word %03h with %016h, %s %s",
                                                   kind, code_address, code_write_data, "its request held",
                                                   request));
        $error("code access fields differ from the request that the clk domain took");
    endfunction

endmodule

bind clk_access access_fields_check u_access_fields_check (
    .clk               (clk),
    .access_request    (access_request),
    .access_index      (access_index),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .code_request      (code_request),
    .code_write        (code_write),
    .code_address      (code_address),
    .code_write_data   (code_write_data)
);
