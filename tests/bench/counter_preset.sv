// Counter preset of the RTL

module counter_preset (
    input logic clk,
    input logic valid,
    input logic ready,
    input logic last
);

    timeunit 1ns;
    timeprecision 1ps;

    initial begin
        nav_decoder_tb.preset_available = 1;
    end

    // Write the counters in place of the count of the armed frame
    // A frame is counted one clk edge after its status word moves, through the output unit's registered event
    // flags. The registers are written half a cycle after that edge, before any other, so the result equals that
    // of the netlist form, which forces their data inputs across it.
    always @(negedge clk) begin
        if (nav_decoder_tb.preset_armed && valid && ready && last) begin
            repeat (2) @(negedge clk);
            force dut.u_control.u_event_counters.frames_done = nav_decoder_tb.preset_values[0];
            force dut.u_control.u_event_counters.frames_dropped = nav_decoder_tb.preset_values[1];
            force dut.u_control.u_event_counters.crc_failures = nav_decoder_tb.preset_values[2];
            #0.001;
            release dut.u_control.u_event_counters.frames_done;
            release dut.u_control.u_event_counters.frames_dropped;
            release dut.u_control.u_event_counters.crc_failures;
            nav_decoder_tb.preset_armed = 0;
        end
    end

endmodule

bind nav_decoder_tb counter_preset u_counter_preset (
    .clk   (clk),
    .valid (m_axis_tvalid),
    .ready (m_axis_tready),
    .last  (m_axis_tlast)
);
