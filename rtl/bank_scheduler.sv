// Bank conflict scheduler

module bank_scheduler (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,

    // Run control
    input  logic            active,
    input  logic            run_start,
    input  logic            running,
    output logic            advance,

    // Requests of the next position
    input  logic [3:0]      request_read,
    input  logic [3:0][1:0] request_read_bank,
    input  logic [3:0][8:0] request_read_address,
    input  logic [3:0]      request_write,
    input  logic [3:0][1:0] request_write_bank,
    input  logic [3:0][8:0] request_write_address,
    input  logic [3:0]      request_message_read,
    input  logic [3:0]      request_message_write,

    // Schedule of the current position
    output logic [2:0]      cycle_index,
    output logic [3:0]      held_read,
    output logic [3:0][1:0] held_read_bank,
    output logic [3:0][2:0] held_read_slot,
    output logic [3:0]      held_write,
    output logic [3:0][1:0] held_write_bank,
    output logic [3:0][1:0] held_write_slot,
    output logic [3:0]      message_read_grant,
    output logic [3:0]      message_write_grant
);

    // Conflict analysis of the next position
    logic [3:0][3:0] read_hit;
    logic [3:0][3:0] write_hit;
    logic [3:0][3:0] same_word;
    logic [3:0]      collision;
    logic [3:0][4:0] read_least;
    logic [3:0][4:0] write_least;
    logic [3:0][2:0] write_count;
    logic [3:0][8:0] bank_least;
    logic [7:0]      message_requests;
    logic [3:0]      message_count;
    logic [2:0]      message_read_count;
    logic [8:0]      position_least;
    logic            position_single;
    logic [2:0]      position_last;
    logic [3:0][2:0] read_slot;
    logic [3:0][1:0] write_slot;
    logic [3:0][1:0] message_read_slot;
    logic [3:0][2:0] message_write_slot;

    // Held schedule of the current position
    logic [2:0]      last_cycle;
    logic [3:0]      held_message_read;
    logic [3:0][1:0] held_message_read_slot;
    logic [3:0]      held_message_write;
    logic [3:0][2:0] held_message_write_slot;

    // Next cycle
    logic            next_position;
    logic            next_advance;
    logic [2:0]      next_cycle;
    logic [3:0]      next_message_read_grant;
    logic [3:0]      next_message_write_grant;

    // Register clock
    logic            scheduler_enable;
    logic            scheduler_clock;

    // Thermometer count of four request bits: bit k is set when k or more are set
    function automatic logic [4:0] at_least(input logic [3:0] bits);
        logic [4:0] result;
        result[0] = 1'b1;
        result[1] = |bits;
        result[2] = (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[0] & bits[3])
                  | (bits[1] & bits[2]) | (bits[1] & bits[3]) | (bits[2] & bits[3]);
        result[3] = (bits[0] & bits[1] & bits[2]) | (bits[0] & bits[1] & bits[3])
                  | (bits[0] & bits[2] & bits[3]) | (bits[1] & bits[2] & bits[3]);
        result[4] = &bits;
        return result;
    endfunction

    // Decode the bank of each request
    always_comb begin
        for (int l = 0; l < 4; l++) begin
            for (int b = 0; b < 4; b++) begin
                read_hit[b][l] = request_read[l] & (request_read_bank[l] == 2'(b));
                write_hit[b][l] = request_write[l] & (request_write_bank[l] == 2'(b));
            end
        end
    end

    // Find a read and a write of one word
    always_comb begin
        for (int l = 0; l < 4; l++) begin
            for (int m = 0; m < 4; m++) begin
                same_word[l][m] = request_write[m]
                                & (request_read_bank[l] == request_write_bank[m])
                                & (request_read_address[l] == request_write_address[m]);
            end
        end
        for (int b = 0; b < 4; b++) begin
            collision[b] = 1'b0;
            for (int l = 0; l < 4; l++) begin
                collision[b] = collision[b] | (read_hit[b][l] & (|same_word[l]));
            end
        end
    end

    // Cycles of each bank as thermometer codes
    // A bank needs R + W cycles when a read and a write meet on one word, else max(R, W).
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            read_least[b] = at_least(read_hit[b]);
            write_least[b] = at_least(write_hit[b]);
            write_count[b] = {write_least[b][4], write_least[b][2] & ~write_least[b][4],
                              (write_least[b][1] & ~write_least[b][2]) | (write_least[b][3] & ~write_least[b][4])};
            for (int k = 0; k < 9; k++) begin
                bank_least[b][k] = 1'b0;
                for (int i = 0; i <= 4; i++) begin
                    if (k - i >= 0 && k - i <= 4) begin
                        bank_least[b][k] = bank_least[b][k] | (read_least[b][i] & write_least[b][k - i]);
                    end
                end
                if (!collision[b]) begin
                    bank_least[b][k] = (k <= 4) ? (read_least[b][k] | write_least[b][k]) : 1'b0;
                end
            end
        end
    end

    // Message accesses: reads of pairs that start, writes of pairs that end
    assign message_requests = {request_message_write, request_message_read};

    always_comb begin
        message_count = '0;
        message_read_count = '0;
        for (int i = 0; i < 8; i++) begin
            message_count = message_count + {3'd0, message_requests[i]};
        end
        for (int l = 0; l < 4; l++) begin
            message_read_count = message_read_count + {2'd0, request_message_read[l]};
        end
    end

    // Cycles of the position
    always_comb begin
        for (int k = 0; k < 9; k++) begin
            position_least[k] = (message_count >= 4'(k));
            for (int b = 0; b < 4; b++) begin
                position_least[k] = position_least[k] | bank_least[b][k];
            end
        end
        position_single = ~position_least[2];
        position_last[2] = position_least[5];
        position_last[1] = (position_least[3] & ~position_least[5]) | position_least[7];
        position_last[0] = (position_least[2] & ~position_least[3]) | (position_least[4] & ~position_least[5])
                         | (position_least[6] & ~position_least[7]) | position_least[8];
    end

    // Give each request its cycle in the position
    // Reads and writes of a bank go in lane order. When a read and a write meet on
    // one word, every write of that bank goes first.
    always_comb begin
        for (int l = 0; l < 4; l++) begin
            read_slot[l] = collision[request_read_bank[l]] ? write_count[request_read_bank[l]] : 3'd0;
            write_slot[l] = '0;
            message_read_slot[l] = '0;
            message_write_slot[l] = message_read_count;
            for (int m = 0; m < l; m++) begin
                if (read_hit[request_read_bank[l]][m]) begin
                    read_slot[l] = read_slot[l] + 3'd1;
                end
                if (write_hit[request_write_bank[l]][m]) begin
                    write_slot[l] = write_slot[l] + 2'd1;
                end
                if (request_message_read[m]) begin
                    message_read_slot[l] = message_read_slot[l] + 2'd1;
                end
                if (request_message_write[m]) begin
                    message_write_slot[l] = message_write_slot[l] + 3'd1;
                end
            end
        end
    end

    // Compute the next cycle's advance and message grants
    assign next_position = running & advance;
    assign next_cycle = cycle_index + 3'd1;

    always_comb begin
        if (run_start) begin
            next_advance = 1'b1;
        end else if (next_position) begin
            next_advance = position_single;
        end else if (running & ~advance) begin
            next_advance = (next_cycle == last_cycle);
        end else begin
            next_advance = 1'b0;
        end
    end

    always_comb begin
        next_message_read_grant = '0;
        next_message_write_grant = '0;
        for (int l = 0; l < 4; l++) begin
            if (next_position) begin
                next_message_read_grant[l] = request_message_read[l] & (message_read_slot[l] == 2'd0);
                next_message_write_grant[l] = request_message_write[l] & (message_write_slot[l] == 3'd0);
            end else if (running & ~advance) begin
                next_message_read_grant[l] = held_message_read[l] & ({1'b0, held_message_read_slot[l]} == next_cycle);
                next_message_write_grant[l] = held_message_write[l] & (held_message_write_slot[l] == next_cycle);
            end
        end
    end

    // Gate every register while the core is idle
    // The finish cycle, in which running is 0, clears advance, the grants and the held
    // requests, so that nothing is left to change in the idle core.
    // The gate is also open in reset. A reset held from power-up has no edge, so a
    // simulator takes the asynchronous reset branch only on a clock edge.
    assign scheduler_enable = ~rst_n | active;

    clock_gate u_scheduler_gate (
        .clk       (clk),
        .enable    (scheduler_enable),
        .scan_en   (scan_en),
        .gated_clk (scheduler_clock)
    );

    // Position state
    always_ff @(posedge scheduler_clock or negedge rst_n) begin
        if (!rst_n) begin
            advance <= 1'b0;
            cycle_index <= '0;
            last_cycle <= '0;
            held_read <= '0;
            held_write <= '0;
            held_message_read <= '0;
            held_message_write <= '0;
            message_read_grant <= '0;
            message_write_grant <= '0;
        end else begin
            advance <= next_advance;
            message_read_grant <= next_message_read_grant;
            message_write_grant <= next_message_write_grant;

            if (next_position) begin
                cycle_index <= '0;
                last_cycle <= position_last;
                held_read <= request_read;
                held_write <= request_write;
                held_message_read <= request_message_read;
                held_message_write <= request_message_write;
            end else if (running & ~advance) begin
                cycle_index <= next_cycle;
            end else if (!running) begin
                held_read <= '0;
                held_write <= '0;
                held_message_read <= '0;
                held_message_write <= '0;
            end
        end
    end

    always_ff @(posedge scheduler_clock) begin
        if (next_position) begin
            held_read_bank <= request_read_bank;
            held_read_slot <= read_slot;
            held_write_bank <= request_write_bank;
            held_write_slot <= write_slot;
            held_message_read_slot <= message_read_slot;
            held_message_write_slot <= message_write_slot;
        end
    end

`ifndef SYNTHESIS
    // The idle core finds the scheduler at rest
    idle_at_rest: assert property (@(posedge clk) disable iff (!rst_n)
        !active |-> (!run_start && !running && !advance && message_read_grant == '0 && message_write_grant == '0
                     && held_read == '0 && held_write == '0 && held_message_read == '0 && held_message_write == '0));
`endif

endmodule
