// Scan shift harness

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam realtime HALF_PERIOD = 20.0;

    // Both clock pins in phase at the shift rate
    logic clk = 1'b0;
    logic hclk = 1'b0;

    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    // Outputs that the shift does not look at
    logic        s_axis_tready;
    logic [31:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;

    // Shift mode: scan enable and test mode on, resets released, functional inputs at 0
    nav_decoder dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .s_axis_tdata  (32'h0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .s_axis_tlast  (1'b0),
        .s_axis_tid    (6'h0),
        .s_axis_tuser  (4'h0),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b0),
        .m_axis_tlast  (m_axis_tlast),
        .hclk          (hclk),
        .hresetn       (1'b1),
        .hsel          (1'b0),
        .haddr         (12'h0),
        .htrans        (2'b00),
        .hwrite        (1'b0),
        .hsize         (3'h0),
        .hwdata        (32'h0),
        .hready        (1'b1),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .hrdata        (hrdata),
        .scan_en       (1'b1),
        .scan_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    int length [CHAINS];
    int longest;
    int checked [CHAINS];
    int mismatches [CHAINS];
    int failures;

    // Shift sequence of a chain of length L: L ones, L zeros, then alternating bits from 0
    function automatic logic pattern_bit(input int chain_length, input int cycle);
        if (cycle < chain_length) begin
            return 1'b1;
        end
        if (cycle < 2 * chain_length) begin
            return 1'b0;
        end
        return 1'((cycle - 2 * chain_length) % 2);
    endfunction

    initial begin
        // Read the chain lengths
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $display("FAIL: no length given for chain %0d (+chain%0d=N)", chain, chain);
                $fatal(1);
            end
            longest = (length[chain] > longest) ? length[chain] : longest;
            checked[chain] = 0;
            mismatches[chain] = 0;
        end
        $display("Scan shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, 4 * longest);

        // Shift, comparing each scan output just before the edge with the bit sent one chain length earlier
        for (int cycle = 0; cycle < 4 * longest; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern_bit(length[chain], cycle);
            end
            #(HALF_PERIOD);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain] && cycle < 4 * length[chain]) begin
                    checked[chain]++;
                    if (scan_out[chain] !== pattern_bit(length[chain], cycle - length[chain])) begin
                        if (mismatches[chain] < 3) begin
                            $display("Chain %0d: cycle %0d, scan_out %b, expected %b", chain, cycle, scan_out[chain],
                                     pattern_bit(length[chain], cycle - length[chain]));
                        end
                        mismatches[chain]++;
                    end
                end
            end
            clk = 1'b1;
            hclk = 1'b1;
            #(HALF_PERIOD);
            clk = 1'b0;
            hclk = 1'b0;
            if (cycle % 1000 == 999) begin
                $display("Scan shift: %0d cycles done", cycle + 1);
            end
        end

        // Report each chain
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("Chain %0d: length %0d, %0d bits compared, %0d wrong", chain, length[chain], checked[chain],
                     mismatches[chain]);
            if (mismatches[chain] != 0 || checked[chain] != 3 * length[chain]) begin
                failures++;
            end
        end
        if (failures != 0) begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
            $fatal(1);
        end
        $display("SCAN SHIFT PASS");
        $finish;
    end

endmodule
