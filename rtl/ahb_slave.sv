// AHB-Lite register slave

module ahb_slave (
    input  logic        hclk,
    input  logic        hreset_n,

    // AHB-Lite slave
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,

    // Register file
    output logic [3:0]  read_index,
    input  logic [31:0] read_data,
    output logic        write_enable,
    output logic [3:0]  write_index,
    output logic        high_read_done,
    output logic        hold_load,
    output logic        code_write_done,
    output logic        code_read_done,
    input  logic        ctrl_enable,

    // Accesses carried out in the clk domain
    input  logic        crossing_ready,
    input  logic        clk_reset,
    output logic        access_request,
    output logic [3:0]  access_index,
    input  logic        access_acknowledge,
    input  logic        access_error,
    input  logic [31:0] access_read_low
);

    // Register indexes (address bits 5:2)
    localparam logic [3:0] INDEX_ID = 4'd0;
    localparam logic [3:0] INDEX_STATUS = 4'd2;
    localparam logic [3:0] INDEX_CODE_DATA_LOW = 4'd10;
    localparam logic [3:0] INDEX_CODE_DATA_HIGH = 4'd11;
    localparam logic [3:0] INDEX_FRAMES_DONE = 4'd12;
    localparam logic [3:0] INDEX_LAST = 4'd14;

    // Transfer types that carry a transfer
    localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
    localparam logic [1:0] HTRANS_SEQ = 2'b11;

    typedef enum logic [2:0] {
        RESPONSE_IDLE,
        RESPONSE_ERROR_FIRST,
        RESPONSE_ERROR_SECOND,
        RESPONSE_READ_WAIT,
        RESPONSE_ACCESS_START,
        RESPONSE_ACCESS_WAIT
    } response_state_t;

    response_state_t state;
    response_state_t next_state;

    logic        acknowledge_sync;
    logic        address_phase;
    logic [3:0]  address_index;
    logic        address_mapped;
    logic        address_aligned;
    logic        word_size;
    logic        read_only;
    logic        transfer_bad;
    logic        clk_domain;
    logic        read_now;
    logic        write_pending;
    logic [3:0]  transfer_index;
    logic        access_code;
    logic        access_refused;
    logic        request_start;
    logic        access_end;
    logic        access_success;

    // Acknowledge from the clk domain
    sync_2ff u_acknowledge_sync (
        .clk      (hclk),
        .rst_n    (hreset_n),
        .data_in  (access_acknowledge),
        .data_out (acknowledge_sync)
    );

    // Decode the address phase
    assign address_phase = hsel & hready & ((htrans == HTRANS_NONSEQ) | (htrans == HTRANS_SEQ));
    assign address_index = haddr[5:2];
    assign address_mapped = (haddr[11:6] == 6'd0) & (address_index <= INDEX_LAST);
    assign address_aligned = haddr[1:0] == 2'b00;
    assign word_size = hsize == 3'b010;
    assign read_only = (address_index == INDEX_ID) |
                       (address_index == INDEX_STATUS) |
                       (address_index >= INDEX_FRAMES_DONE);
    assign transfer_bad = ~address_mapped | ~address_aligned | ~word_size | (hwrite & read_only);

    // Select the transfers that the clk domain carries out
    assign clk_domain = hwrite ? (address_index == INDEX_CODE_DATA_HIGH) :
                                 ((address_index == INDEX_CODE_DATA_LOW) | (address_index >= INDEX_FRAMES_DONE));

    // Answer a register read at once. A read waits one cycle when a write lands in its
    // address phase, and in the first cycles after hresetn until the status synchronizers
    // show the clk domain again.
    assign read_now = (state == RESPONSE_IDLE || state == RESPONSE_ERROR_SECOND) &
                      address_phase & ~transfer_bad & ~clk_domain & ~hwrite &
                      ~write_pending & crossing_ready;

    // Check the access that waits in the data phase
    assign access_code = transfer_index == INDEX_CODE_DATA_LOW || transfer_index == INDEX_CODE_DATA_HIGH;
    assign access_refused = clk_reset | (access_code & ctrl_enable);
    assign request_start = (state == RESPONSE_ACCESS_START) & crossing_ready &
                           ~access_refused & ~acknowledge_sync;
    assign access_end = (state == RESPONSE_ACCESS_WAIT) & ~clk_reset & acknowledge_sync;
    assign access_success = access_end & ~access_error;

    // Next response state
    always_comb begin
        next_state = state;
        case (state)
            RESPONSE_IDLE, RESPONSE_ERROR_SECOND: begin
                if (!address_phase) begin
                    next_state = RESPONSE_IDLE;
                end else if (transfer_bad) begin
                    next_state = RESPONSE_ERROR_FIRST;
                end else if (clk_domain) begin
                    next_state = RESPONSE_ACCESS_START;
                end else if (!hwrite && (write_pending || !crossing_ready)) begin
                    next_state = RESPONSE_READ_WAIT;
                end else begin
                    next_state = RESPONSE_IDLE;
                end
            end
            RESPONSE_ERROR_FIRST: begin
                next_state = RESPONSE_ERROR_SECOND;
            end
            RESPONSE_READ_WAIT: begin
                if (crossing_ready) begin
                    next_state = RESPONSE_IDLE;
                end
            end
            RESPONSE_ACCESS_START: begin
                if (crossing_ready && access_refused) begin
                    next_state = RESPONSE_ERROR_FIRST;
                end else if (request_start) begin
                    next_state = RESPONSE_ACCESS_WAIT;
                end
            end
            RESPONSE_ACCESS_WAIT: begin
                if (clk_reset) begin
                    next_state = RESPONSE_ERROR_FIRST;
                end else if (acknowledge_sync) begin
                    next_state = access_error ? RESPONSE_ERROR_FIRST : RESPONSE_IDLE;
                end
            end
            default: begin
                next_state = RESPONSE_IDLE;
            end
        endcase
    end

    // Response state and output flops
    always_ff @(posedge hclk or negedge hreset_n) begin
        if (!hreset_n) begin
            state <= RESPONSE_IDLE;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
        end else begin
            state <= next_state;
            hreadyout <= next_state == RESPONSE_IDLE || next_state == RESPONSE_ERROR_SECOND;
            hresp <= next_state == RESPONSE_ERROR_FIRST || next_state == RESPONSE_ERROR_SECOND;
        end
    end

    // Register the accepted transfer
    always_ff @(posedge hclk or negedge hreset_n) begin
        if (!hreset_n) begin
            write_pending <= 1'b0;
            transfer_index <= 4'd0;
        end else begin
            write_pending <= (state == RESPONSE_IDLE || state == RESPONSE_ERROR_SECOND) &
                             address_phase & hwrite & ~transfer_bad & ~clk_domain;
            if ((state == RESPONSE_IDLE || state == RESPONSE_ERROR_SECOND) && address_phase) begin
                transfer_index <= address_index;
            end
        end
    end

    // Load the read data
    always_ff @(posedge hclk or negedge hreset_n) begin
        if (!hreset_n) begin
            hrdata <= 32'd0;
        end else if (read_now || (state == RESPONSE_READ_WAIT && crossing_ready)) begin
            hrdata <= read_data;
        end else if (access_success && transfer_index != INDEX_CODE_DATA_HIGH) begin
            hrdata <= access_read_low;
        end
    end

    // Register file strobes
    assign read_index = (state == RESPONSE_READ_WAIT) ? transfer_index : address_index;
    assign write_enable = write_pending;
    assign write_index = transfer_index;
    assign high_read_done = (read_now & (address_index == INDEX_CODE_DATA_HIGH)) |
                            ((state == RESPONSE_READ_WAIT) & crossing_ready &
                             (transfer_index == INDEX_CODE_DATA_HIGH));
    assign hold_load = request_start;
    assign code_write_done = access_success & (transfer_index == INDEX_CODE_DATA_HIGH);
    assign code_read_done = access_success & (transfer_index == INDEX_CODE_DATA_LOW);

    // Request to the clk domain, held until its acknowledge or its reset
    always_ff @(posedge hclk or negedge hreset_n) begin
        if (!hreset_n) begin
            access_request <= 1'b0;
        end else if (request_start) begin
            access_request <= 1'b1;
        end else if (state == RESPONSE_ACCESS_WAIT && (clk_reset || acknowledge_sync)) begin
            access_request <= 1'b0;
        end
    end

    // Access kind, held from the request's start until the next one. It has no reset:
    // hresetn drops the request at once, but the clk side may still take it through its
    // synchronizer for up to three clk edges after that, and reads the kind then.
    always_ff @(posedge hclk) begin
        if (request_start) begin
            access_index <= transfer_index;
        end
    end

endmodule
