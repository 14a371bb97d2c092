// Four-state reset harness

`timescale 1ns / 1ps

module four_state_tb;

    localparam realtime CLK_HALF = 8.695 / 2.0;
    localparam realtime HCLK_HALF = 16.666 / 2.0;
    localparam int IDLE_CYCLES = 300;
    localparam int TRANSFER_LIMIT = 200;

    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic rst_n = 1'bx;
    logic hresetn = 1'bx;

    // Symbol stream, payload unknown while not valid
    logic [31:0] s_axis_tdata = 'x;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tready;
    logic        s_axis_tlast = 1'bx;
    logic [5:0]  s_axis_tid = 'x;
    logic [3:0]  s_axis_tuser = 'x;

    // Decoded stream, always accepted
    logic [31:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tready = 1'b1;
    logic        m_axis_tlast;

    // AHB-Lite, address and data unknown outside their phases
    logic        hsel = 1'b0;
    logic [11:0] haddr = 'x;
    logic [1:0]  htrans = 2'b00;
    logic        hwrite = 1'bx;
    logic [2:0]  hsize = 'x;
    logic [31:0] hwdata = 'x;
    logic        hready;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;

    // Scan held off, chains unused
    logic [7:0] scan_in = 'x;
    logic [7:0] scan_out;

    // The only slave on the bus drives the bus ready
    assign hready = hreadyout;

    nav_decoder dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tid    (s_axis_tid),
        .s_axis_tuser  (s_axis_tuser),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .hsel          (hsel),
        .haddr         (haddr),
        .htrans        (htrans),
        .hwrite        (hwrite),
        .hsize         (hsize),
        .hwdata        (hwdata),
        .hready        (hready),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .hrdata        (hrdata),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Clocks
    always #(CLK_HALF) clk = ~clk;
    always #(HCLK_HALF) hclk = ~hclk;

    int samples = 0;
    int unknowns = 0;
    string forced_output;

    // Check every control output in the middle of each cycle of either clock
    task automatic check_outputs(input string clock_name);
        logic [12:0] outputs;

        outputs = {s_axis_tready, m_axis_tvalid, m_axis_tlast, hreadyout, hresp, scan_out};
        samples++;
        if ($isunknown(outputs)) begin
            unknowns++;
            if (unknowns <= 10) begin
                $error("unknown control output at %0.3f ns (%s low): s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b hreadyout %b hresp %b scan_out %b",
                       $realtime, clock_name, s_axis_tready, m_axis_tvalid, m_axis_tlast, hreadyout, hresp, scan_out);
            end
        end
    endtask

    always @(negedge clk) check_outputs("clk");
    always @(negedge hclk) check_outputs("hclk");

    // One AHB-Lite transfer of a word, driven and sampled on falling edges
    task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error);
        int waits;

        // Address phase, taken at the first rising edge with the bus ready
        @(negedge hclk);
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = address;
        hwrite = write;
        hsize = 3'd2;
        waits = 0;
        while (hready !== 1'b1 && waits < TRANSFER_LIMIT) begin
            @(negedge hclk);
            waits++;
        end

        // Data phase, until the slave is ready
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        haddr = 'x;
        hwrite = 1'bx;
        hsize = 'x;
        hwdata = write ? write_data : 'x;
        while (hreadyout !== 1'b1 && waits < TRANSFER_LIMIT) begin
            @(negedge hclk);
            waits++;
        end
        read_data = hrdata;
        error = hresp;
        @(negedge hclk);
        hwdata = 'x;
        if (waits >= TRANSFER_LIMIT) begin
            $error("the transfer to %03h did not end within %0d hclk cycles", address, TRANSFER_LIMIT);
        end
    endtask

    initial begin
        logic [31:0] read_data;
        logic        error;

        // Assert both resets from the unknown power-up level before the first clock edge
        #1;
        rst_n = 1'b0;
        hresetn = 1'b0;
        $display("Four-state: both resets asserted at %0.3f ns", $realtime);
        repeat (8) @(posedge hclk);

        // Release hresetn and then rst_n, each between clock edges
        @(negedge hclk);
        hresetn = 1'b1;
        $display("Four-state: hresetn released at %0.3f ns", $realtime);
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        $display("Four-state: rst_n released at %0.3f ns", $realtime);

        // Idle
        repeat (IDLE_CYCLES) @(posedge clk);
        $display("Four-state: %0d idle clk cycles done, %0d samples, %0d unknown", IDLE_CYCLES, samples, unknowns);

        // A write of the settings and a read that the clk domain serves
        transfer(1'b1, 12'h00C, 32'h0000_0132, read_data, error);
        $display("Four-state: write LDPC_CONFIG 0x00000132: %s", error ? "ERROR" : "OKAY");
        transfer(1'b0, 12'h030, 32'h0, read_data, error);
        $display("Four-state: read FRAMES_DONE: %s, %08h", error ? "ERROR" : "OKAY", read_data);

        // Plant an unknown output when asked to, to show that the check sees it
        if ($value$plusargs("force_unknown=%s", forced_output)) begin
            $display("Four-state: forcing %s to x", forced_output);
            case (forced_output)
                "s_axis_tready": force s_axis_tready = 1'bx;
                "m_axis_tvalid": force m_axis_tvalid = 1'bx;
                "m_axis_tlast": force m_axis_tlast = 1'bx;
                "hreadyout": force hreadyout = 1'bx;
                "hresp": force hresp = 1'bx;
                "scan_out": force scan_out = 'x;
                default: $error("no control output %s", forced_output);
            endcase
        end

        // Idle after the access
        repeat (IDLE_CYCLES) @(posedge clk);
        $display("Four-state: %0d samples, %0d with an unknown control output", samples, unknowns);
        if (unknowns != 0) begin
            $display("FOUR-STATE FAIL");
            $fatal(1, "unknown control outputs");
        end
        $display("FOUR-STATE PASS");
        $finish;
    end

endmodule
