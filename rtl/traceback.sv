// Viterbi traceback

module traceback
    import nav_decoder_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    // Frame
    input  logic                   start,
    input  logic                   half,
    input  logic [8:0]             top_step,
    input  logic [8:0]             last_own_step,

    // Decision memory reads
    output logic                   trace_read_enable,
    output logic [8:0]             trace_read_address,
    input  logic [63:0]            trace_read_data,

    // Decoded bit writes
    output logic [BANKS-1:0]       write_enable,
    output logic [BANKS-1:0][8:0]  write_address,
    output logic [BANKS-1:0][15:0] write_data,
    output logic [BANKS-1:0][15:0] write_mask,

    // Result
    output logic [5:0]             end_state,
    output logic                   done
);

    logic                  read_active;
    logic [8:0]            read_step;
    logic [1:0]            read_pending;
    logic                  data_valid;
    logic [8:0]            trace_step;
    logic [5:0]            state;
    logic                  decision;
    logic                  own_step;
    logic                  group_end;
    logic                  finish;
    logic                  finish_delayed;
    logic [7:0]            bit_value;
    logic [7:0]            bit_valid;
    logic [7:0]            group_value;
    logic [7:0]            group_valid;
    logic [BANKS-1:0]      byte_low_valid;
    logic [BANKS-1:0]      byte_high_valid;
    logic [BANKS-1:0]      byte_low_value;
    logic [BANKS-1:0]      byte_high_value;
    logic [8:0]            group_address;
    logic                  traceback_enable;
    logic                  traceback_clock;

    // Gate the traceback from its start to the cycle after done
    // The gate is also open in reset. A reset held from power-up has no edge, so a
    // simulator takes the asynchronous reset branch only on a clock edge.
    assign traceback_enable = ~rst_n | start | read_active | (|read_pending) | finish_delayed | done;

    clock_gate u_traceback_gate (
        .clk       (clk),
        .enable    (traceback_enable),
        .scan_en   (scan_en),
        .gated_clk (traceback_clock)
    );

    // Read one decision word a cycle, from the top step down to step 0
    always_ff @(posedge traceback_clock or negedge rst_n) begin
        if (!rst_n) begin
            read_active <= 1'b0;
            read_step <= 9'd0;
        end else if (start) begin
            read_active <= 1'b1;
            read_step <= top_step;
        end else if (read_active) begin
            if (read_step == 9'd0) begin
                read_active <= 1'b0;
            end else begin
                read_step <= read_step - 9'd1;
            end
        end
    end

    assign trace_read_enable = read_active;
    assign trace_read_address = read_step;

    // Follow the read data, two cycles behind the read
    always_ff @(posedge traceback_clock or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 2'b00;
        end else begin
            read_pending <= {read_pending[0], read_active};
        end
    end

    assign data_valid = read_pending[1];

    // Take the decision of the current state
    assign decision = trace_read_data[state];
    assign own_step = trace_step <= last_own_step;
    assign group_end = own_step & (trace_step[2:0] == 3'd0);
    assign finish = data_valid & (trace_step == 9'd0);

    // Step back one state, collecting the bits of eight steps
    always_ff @(posedge traceback_clock) begin
        if (start) begin
            state <= 6'd0;
            trace_step <= top_step;
            bit_valid <= 8'd0;
        end else if (data_valid) begin
            state <= {state[4:0], decision};
            trace_step <= trace_step - 9'd1;
            if (group_end) begin
                bit_valid <= 8'd0;
            end else if (own_step) begin
                bit_value[trace_step[2:0]] <= state[5];
                bit_valid[trace_step[2:0]] <= 1'b1;
            end
        end
    end

    // Record the state after the last own step
    always_ff @(posedge traceback_clock or negedge rst_n) begin
        if (!rst_n) begin
            end_state <= 6'd0;
        end else if (data_valid & (trace_step == last_own_step)) begin
            end_state <= state;
        end
    end

    // Merge the group's lowest bit, then split the group over the banks
    always_comb begin
        group_value = bit_value;
        group_valid = bit_valid;
        group_value[0] = state[5];
        group_valid[0] = 1'b1;
    end

    // Write the group in one cycle: LLR 8 w + b in byte 0 and 8 w + 4 + b in byte 1 of bank b
    always_ff @(posedge traceback_clock or negedge rst_n) begin
        if (!rst_n) begin
            byte_low_valid <= '0;
            byte_high_valid <= '0;
            byte_low_value <= '0;
            byte_high_value <= '0;
        end else if (data_valid & group_end) begin
            byte_low_valid <= group_valid[3:0];
            byte_high_valid <= group_valid[7:4];
            byte_low_value <= group_value[3:0];
            byte_high_value <= group_value[7:4];
        end else begin
            byte_low_valid <= '0;
            byte_high_valid <= '0;
            byte_low_value <= '0;
            byte_high_value <= '0;
        end
    end

    always_ff @(posedge traceback_clock) begin
        if (data_valid & group_end) begin
            group_address <= {half, 2'b00, trace_step[8:3]};
        end
    end

    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            write_enable[bank] = byte_low_valid[bank] | byte_high_valid[bank];
            write_address[bank] = write_enable[bank] ? group_address : 9'd0;
            write_data[bank] = {{8{byte_high_value[bank]}}, {8{byte_low_value[bank]}}};
            write_mask[bank] = {{8{byte_high_valid[bank]}}, {8{byte_low_valid[bank]}}};
        end
    end

    // Signal the end after the last group write
    always_ff @(posedge traceback_clock or negedge rst_n) begin
        if (!rst_n) begin
            finish_delayed <= 1'b0;
            done <= 1'b0;
        end else begin
            finish_delayed <= finish;
            done <= finish_delayed;
        end
    end

endmodule
