// Code and counter accesses in the clk domain

module clk_access (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Request from the hclk side, fields held while the request is out
    input  logic        access_request,
    input  logic [3:0]  access_index,
    input  logic [9:0]  access_address,
    input  logic [63:0] access_write_data,
    output logic        access_acknowledge,
    output logic        access_error,
    output logic [63:0] access_read_data,

    // Reset report to the hclk side
    input  logic        clk_reset_noticed,
    output logic        clk_reset_flag,

    // Decoder state
    input  logic        cfg_enable,
    input  logic        frame_idle,
    output logic        code_access_busy,

    // Event counters
    input  logic [15:0] frames_done,
    input  logic [15:0] frames_dropped,
    input  logic [15:0] crc_failures,

    // Code memory port
    output logic        code_request,
    output logic        code_write,
    output logic [9:0]  code_address,
    output logic [63:0] code_write_data,
    input  logic        code_done,
    input  logic [63:0] code_read_data
);

    // Register indexes (address bits 5:2)
    localparam logic [3:0] INDEX_CODE_DATA_HIGH = 4'd11;
    localparam logic [3:0] INDEX_FRAMES_DONE = 4'd12;
    localparam logic [3:0] INDEX_FRAMES_DROPPED = 4'd13;

    typedef enum logic [1:0] {
        ACCESS_IDLE,
        ACCESS_CODE,
        ACCESS_RELEASE
    } access_state_t;

    access_state_t state;

    logic        request_sync;
    logic        reset_noticed_sync;
    logic        accept;
    logic        counter_access;
    logic        code_refused;
    logic        withdrawn;
    logic [15:0] counter_value;
    logic        access_enable;
    logic        access_clock;

    sync_2ff u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (access_request),
        .data_out (request_sync)
    );

    sync_2ff u_reset_noticed_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (clk_reset_noticed),
        .data_out (reset_noticed_sync)
    );

    // Report the reset until the hclk side has seen it and dropped the request it had
    // out, so that no request from before the reset is carried out after it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clk_reset_flag <= 1'b1;
        end else if (reset_noticed_sync && !request_sync) begin
            clk_reset_flag <= 1'b0;
        end
    end

    // Decode the request
    assign accept = (state == ACCESS_IDLE) & request_sync & ~clk_reset_flag;
    assign counter_access = access_index >= INDEX_FRAMES_DONE;
    assign code_refused = cfg_enable | ~frame_idle;

    // Select the counter
    always_comb begin
        case (access_index)
            INDEX_FRAMES_DONE: counter_value = frames_done;
            INDEX_FRAMES_DROPPED: counter_value = frames_dropped;
            default: counter_value = crc_failures;
        endcase
    end

    // Access sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= ACCESS_IDLE;
            access_acknowledge <= 1'b0;
            withdrawn <= 1'b0;
            code_request <= 1'b0;
            code_write <= 1'b0;
        end else begin
            code_request <= 1'b0;
            case (state)
                ACCESS_IDLE: begin
                    if (accept) begin
                        if (counter_access || code_refused) begin
                            access_acknowledge <= 1'b1;
                            state <= ACCESS_RELEASE;
                        end else begin
                            code_request <= 1'b1;
                            code_write <= access_index == INDEX_CODE_DATA_HIGH;
                            withdrawn <= 1'b0;
                            state <= ACCESS_CODE;
                        end
                    end
                end
                ACCESS_CODE: begin
                    if (code_done) begin
                        // Acknowledge only the request that is still out: after hresetn
                        // a new request may already be on its way
                        if (withdrawn || !request_sync) begin
                            state <= ACCESS_IDLE;
                        end else begin
                            access_acknowledge <= 1'b1;
                            state <= ACCESS_RELEASE;
                        end
                    end else if (!request_sync) begin
                        withdrawn <= 1'b1;
                    end
                end
                ACCESS_RELEASE: begin
                    if (!request_sync) begin
                        access_acknowledge <= 1'b0;
                        state <= ACCESS_IDLE;
                    end
                end
                default: begin
                    state <= ACCESS_IDLE;
                end
            endcase
        end
    end

    // Error flag of the response, set with the acknowledge and held until the next one.
    // It has no reset: rst_n drops the acknowledge at once, but the hclk side may still
    // see it through its synchronizer for two hclk edges, and reads the flag with it.
    always_ff @(posedge clk) begin
        if (accept) begin
            access_error <= ~counter_access & code_refused;
        end else if (state == ACCESS_CODE && code_done && !withdrawn && request_sync) begin
            access_error <= 1'b0;
        end
    end

    assign code_access_busy = state == ACCESS_CODE;

    // Gate the access registers while a request is seen or a code access runs
    assign access_enable = request_sync | code_access_busy;

    clock_gate u_access_gate (
        .clk       (clk),
        .enable    (access_enable),
        .scan_en   (scan_en),
        .gated_clk (access_clock)
    );

    // Capture the code access
    always_ff @(posedge access_clock) begin
        if (accept && !counter_access) begin
            code_address <= access_address;
            code_write_data <= access_write_data;
        end
    end

    // Response data, held while the acknowledge is up
    always_ff @(posedge access_clock) begin
        if (accept && counter_access) begin
            access_read_data <= {48'd0, counter_value};
        end else if (state == ACCESS_CODE && code_done) begin
            access_read_data <= code_read_data;
        end
    end

endmodule
