// FIFO with a registered head

module edge_fifo #(
    parameter int WIDTH = 21,
    parameter int DEPTH = 18,
    parameter int INDEX_BITS = 5,
    parameter int COUNT_BITS = 5
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_data
);

    localparam int SLOTS = DEPTH - 1;
    localparam logic [INDEX_BITS-1:0] LAST_SLOT = INDEX_BITS'(SLOTS - 1);

    logic [WIDTH-1:0]      slot_data [SLOTS];
    logic [INDEX_BITS-1:0] read_index;
    logic [INDEX_BITS-1:0] write_index;
    logic [COUNT_BITS-1:0] count;
    logic                  refill;
    logic                  stored_empty;
    logic                  take;
    logic                  store;
    logic [WIDTH-1:0]      read_data;

    // Refill the head from the slots, or from the pushed entry when they are empty
    assign refill = pop | ~head_valid;
    assign stored_empty = (count == '0);
    assign take = refill & ~stored_empty;
    assign store = push & ~(refill & stored_empty);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            read_index <= '0;
            write_index <= '0;
            count <= '0;
        end else begin
            if (refill) begin
                head_valid <= ~stored_empty | push;
            end

            if (take) begin
                read_index <= (read_index == LAST_SLOT) ? '0 : read_index + 1'b1;
            end

            if (store) begin
                write_index <= (write_index == LAST_SLOT) ? '0 : write_index + 1'b1;
            end

            if (store & ~take) begin
                count <= count + 1'b1;
            end else if (take & ~store) begin
                count <= count - 1'b1;
            end
        end
    end

    // Select the oldest stored entry
    always_comb begin
        read_data = slot_data[0];
        for (int i = 1; i < SLOTS; i++) begin
            if (read_index == INDEX_BITS'(i)) begin
                read_data = slot_data[i];
            end
        end
    end

    // Head and slot contents
    always_ff @(posedge clk) begin
        if (refill) begin
            head_data <= stored_empty ? push_data : read_data;
        end

        if (store) begin
            slot_data[write_index] <= push_data;
        end
    end

`ifndef SYNTHESIS
    // Overflow and underflow checks
    fifo_room: assert property (@(posedge clk) store |-> (count != COUNT_BITS'(SLOTS) || take));
    fifo_pop_valid: assert property (@(posedge clk) pop |-> head_valid);
`endif

endmodule
