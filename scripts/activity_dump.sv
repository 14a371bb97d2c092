// Workload trace of the design

module activity_dump;

    string trace_file;

    initial begin
        if ($value$plusargs("activity_vcd=%s", trace_file)) begin
            $dumpfile(trace_file);
            $dumpvars(0, nav_decoder_tb.dut);
        end
    end

endmodule
