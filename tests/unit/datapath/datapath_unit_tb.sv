// Datapath unit testbench

`timescale 1ns / 1ps

module datapath_unit_tb;
    import nav_decoder_pkg::*;

    localparam int TIME_LIMIT_NS = 400_000_000;
    localparam int ENABLE_AFTER_NS = 20_000;

    logic clk = 1'b0;
    logic rst_n;
    logic scan_en = 1'b0;

    always #4 clk = ~clk;

    // Settings from plusargs
    string cases = ".";
    int seed = 1;
    int input_gap_percent = 30;
    int ready_percent = 70;
    int busy_percent = 30;
    int state_grant_percent = 70;
    int settings_per_mille = 20;
    int reset_at = 0;
    bit trace = 0;

    // Symbol stream
    logic [31:0] s_axis_tdata;
    logic        s_axis_tvalid;
    logic        s_axis_tready;
    logic        s_axis_tlast;
    logic [5:0]  s_axis_tid;
    logic [3:0]  s_axis_tuser;

    // Decoded stream
    logic [31:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tready;
    logic        m_axis_tlast;

    // Intake and banks
    logic             intake_half_grant;
    logic             intake_half;
    logic             frame_complete;
    logic [5:0]       frame_channel;
    logic [3:0]       frame_tuser;
    logic             frame_error;
    logic [3:0]       intake_write_request;
    logic [3:0][8:0]  intake_write_address;
    logic [3:0][15:0] intake_write_data;
    logic [3:0][15:0] intake_write_mask;
    logic [3:0]       intake_write_grant;
    logic [3:0]       decoder_read_enable;
    logic [3:0][8:0]  decoder_read_address;
    logic [3:0]       decoder_write_enable;
    logic [3:0][8:0]  decoder_write_address;
    logic [3:0][15:0] decoder_write_data;
    logic [3:0][15:0] decoder_write_mask;
    logic [3:0]       output_read_request;
    logic [3:0][8:0]  output_read_address;
    logic [3:0]       output_read_grant;
    logic [3:0][15:0] bank_read_data;

    // Settings copy
    logic cfg_enable;
    logic config_hold;
    logic frame_idle;

    // Cores
    logic        ldpc_start;
    logic        ldpc_half;
    logic        ldpc_done;
    logic [5:0]  ldpc_iterations_a;
    logic [5:0]  ldpc_iterations_b;
    logic        ldpc_converged_a;
    logic        ldpc_converged_b;
    logic [23:0] ldpc_cycles;
    logic        viterbi_start;
    logic        viterbi_half;
    logic [2:0]  viterbi_type;
    logic [5:0]  viterbi_start_state;
    logic        viterbi_start_state_valid;
    logic        viterbi_done;
    logic [23:0] viterbi_cycles;
    logic [5:0]  viterbi_end_state;

    // Output unit
    logic        output_start;
    logic        output_half;
    logic [5:0]  output_channel;
    logic [3:0]  output_tuser;
    logic        output_error;
    logic [5:0]  output_iterations_a;
    logic [5:0]  output_iterations_b;
    logic        output_converged_a;
    logic        output_converged_b;
    logic [23:0] output_cycles;
    logic        output_state_used;
    logic [23:0] output_crc_state;
    logic        output_crc_state_valid;
    logic        output_done;
    logic        output_crc_passed;
    logic [23:0] output_crc_register;
    logic        output_even_part;
    logic        frame_sent;
    logic        frame_dropped;
    logic        crc_failed;

    // Channel-state client
    logic        state_request;
    logic        state_write;
    logic [5:0]  state_address;
    logic [63:0] state_write_data;
    logic        state_grant;
    logic [63:0] state_read_data;

    // Units under test
    intake u_intake (.*);

    llr_banks u_llr_banks (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .decoder_read_enable   (decoder_read_enable),
        .decoder_read_address  (decoder_read_address),
        .decoder_write_enable  (decoder_write_enable),
        .decoder_write_address (decoder_write_address),
        .decoder_write_data    (decoder_write_data),
        .decoder_write_mask    (decoder_write_mask),
        .intake_write_request  (intake_write_request),
        .intake_write_address  (intake_write_address),
        .intake_write_data     (intake_write_data),
        .intake_write_mask     (intake_write_mask),
        .intake_write_grant    (intake_write_grant),
        .output_read_request   (output_read_request),
        .output_read_address   (output_read_address),
        .output_read_grant     (output_read_grant),
        .bank_read_data        (bank_read_data)
    );

    frame_control u_frame_control (.*);

    output_stream u_output_stream (.*);

    // Error count
    int errors = 0;

    function automatic void fail(string message);
        errors++;
        $display("ERROR at %0d ns: %s", $time, message);
    endfunction

    // Vector files
    logic [42:0] input_beats [$];
    logic [32:0] expected_words [$];
    int input_position = 0;
    int output_position = 0;
    int decode_file;
    int intake_file;
    int ends_file;
    int sent_count = 0;
    int dropped_count = 0;
    int failed_count = 0;
    int part_a_words = 0;
    bit part_b = 0;

    function automatic string case_file(string name);
        return {cases, "/", name};
    endfunction

    function automatic void load_part(string suffix);
        int file;
        logic [42:0] beat;
        logic [32:0] word;
        input_beats.delete();
        expected_words.delete();
        file = $fopen(case_file({"input", suffix, ".hex"}), "r");
        if (file == 0) $fatal(1, "missing %s", case_file({"input", suffix, ".hex"}));
        while ($fscanf(file, "%h", beat) == 1) input_beats.push_back(beat);
        $fclose(file);
        file = $fopen(case_file({"expected", suffix, ".hex"}), "r");
        if (file == 0) $fatal(1, "missing %s", case_file({"expected", suffix, ".hex"}));
        while ($fscanf(file, "%h", word) == 1) expected_words.push_back(word);
        $fclose(file);
        decode_file = $fopen(case_file({"decode", suffix, ".hex"}), "r");
        intake_file = $fopen(case_file({"intake", suffix, ".hex"}), "r");
        ends_file = $fopen(case_file({"ends", suffix, ".hex"}), "r");
        if (decode_file == 0 || intake_file == 0 || ends_file == 0) $fatal(1, "missing case files in %s", cases);
        $display("part %s: %0d input beats, %0d decoded words expected", suffix == "" ? "A" : "B",
                 input_beats.size(), expected_words.size());
    endfunction

    initial begin
        void'($value$plusargs("cases=%s", cases));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("gap=%d", input_gap_percent));
        void'($value$plusargs("ready=%d", ready_percent));
        void'($value$plusargs("busy=%d", busy_percent));
        void'($value$plusargs("grant=%d", state_grant_percent));
        void'($value$plusargs("settings=%d", settings_per_mille));
        void'($value$plusargs("reset_at=%d", reset_at));
        trace = $test$plusargs("trace");
        void'($urandom(seed));
        $display("settings: seed %0d, gap %0d%%, ready %0d%%, busy %0d%%, state grant %0d%%, settings %0d per mille, reset at cycle %0d",
                 seed, input_gap_percent, ready_percent, busy_percent, state_grant_percent, settings_per_mille,
                 reset_at);
        load_part("");
    end

    // Resets: one at the start, and one in mid-traffic after which part B is sent
    initial begin
        rst_n = 1'b1;
        #1 rst_n = 1'b0;
        repeat (5) @(posedge clk);
        #1 rst_n = 1'b1;
        if (reset_at > 0) begin
            repeat (reset_at) @(posedge clk);
            #3 rst_n = 1'b0;
            $display("clk reset at %0d ns after %0d of %0d input beats and %0d decoded words", $time, input_position,
                     input_beats.size(), output_position);
            part_a_words = output_position;
            $fclose(decode_file);
            $fclose(intake_file);
            $fclose(ends_file);
            load_part("_b");
            part_b = 1;
            input_position = 0;
            output_position = 0;
            sent_count = 0;
            dropped_count = 0;
            failed_count = 0;
            repeat (3) @(posedge clk);
            #1 rst_n = 1'b1;
        end
    end

    // Symbol stream source, offering a beat from the first cycle after reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axis_tvalid <= 1'b0;
        end else begin
            if (s_axis_tvalid & s_axis_tready) begin
                input_position++;
            end
            if (s_axis_tvalid & ~s_axis_tready) begin
                s_axis_tvalid <= 1'b1;
            end else if ((input_position < input_beats.size()) && (($urandom % 100) >= input_gap_percent)) begin
                s_axis_tvalid <= 1'b1;
                {s_axis_tlast, s_axis_tuser, s_axis_tid, s_axis_tdata} <= input_beats[input_position];
            end else begin
                s_axis_tvalid <= 1'b0;
                s_axis_tdata <= $urandom;
            end
        end
    end

    // Settings copy: applied at once while idle, else held until idle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enable <= 1'b0;
            config_hold <= 1'b0;
        end else if (config_hold & frame_idle) begin
            config_hold <= 1'b0;
            cfg_enable <= ($time > ENABLE_AFTER_NS) && (($urandom % 100) >= 10);
        end else if (($urandom % 1000) < settings_per_mille) begin
            if (frame_idle & ~config_hold) begin
                cfg_enable <= ($time > ENABLE_AFTER_NS) && (($urandom % 100) >= 10);
            end else begin
                config_hold <= 1'b1;
            end
        end else if (~config_hold & frame_idle & ~cfg_enable & ($time > ENABLE_AFTER_NS) & (($urandom % 100) < 5)) begin
            cfg_enable <= 1'b1;
        end
    end

    // Channel-state store: random grants, read data two cycles after the grant
    logic [63:0] state_memory [64];
    logic        state_grant_random;
    logic        state_read_pending;
    logic [63:0] state_read_stage;

    initial begin
        for (int i = 0; i < 64; i++) state_memory[i] = {$urandom, $urandom};
    end

    assign state_grant = state_request & state_grant_random;

    always @(posedge clk) begin
        state_grant_random <= ($urandom % 100) < state_grant_percent;
        state_read_pending <= state_grant & ~state_write;
        if (state_grant & state_write) state_memory[state_address] <= state_write_data;
        if (state_grant & ~state_write) state_read_stage <= state_memory[state_address];
        if (state_read_pending) state_read_data <= state_read_stage;
        else state_read_data <= {$urandom, $urandom};
    end

    // Stub cores: busy ports at random, then the model's results written into the half
    typedef enum {STUB_IDLE, STUB_DELAY, STUB_WRITE, STUB_DONE} stub_state_t;

    stub_state_t stub_state;
    int          stub_delay;
    logic        stub_l1c;
    logic        stub_half;
    logic [15:0] stub_data [4][256];
    logic [15:0] stub_mask [4][256];
    int          stub_next [4];
    int          stub_last;

    task automatic stub_load();
        int fields [10];
        int value;
        for (int i = 0; i < 10; i++) void'($fscanf(decode_file, "%h", fields[i]));
        if (ldpc_start & viterbi_start) fail("both cores started");
        if (ldpc_start != (fields[0] == 0)) fail($sformatf("wrong core started for type %0d", fields[0]));
        if (viterbi_start) begin
            if (viterbi_type != 3'(fields[0])) fail($sformatf("viterbi_type %0d, model %0d", viterbi_type, fields[0]));
            if (viterbi_start_state_valid != fields[7][0])
                fail($sformatf("viterbi_start_state_valid %0d, model %0d", viterbi_start_state_valid, fields[7]));
            if (fields[7] != 0 && viterbi_start_state != 6'(fields[8]))
                fail($sformatf("viterbi_start_state %0d, model %0d", viterbi_start_state, fields[8]));
        end
        stub_l1c = ldpc_start;
        stub_half = ldpc_start ? ldpc_half : viterbi_half;
        ldpc_iterations_a <= 6'(fields[1]);
        ldpc_iterations_b <= 6'(fields[2]);
        ldpc_converged_a <= fields[3][0];
        ldpc_converged_b <= fields[4][0];
        ldpc_cycles <= 24'(fields[5]);
        viterbi_cycles <= 24'(fields[5]);
        viterbi_end_state <= 6'(fields[6]);
        for (int b = 0; b < 4; b++) begin
            for (int w = 0; w < 256; w++) begin
                stub_data[b][w] = 16'h0000;
                stub_mask[b][w] = 16'h0000;
            end
            stub_next[b] = 0;
        end
        for (int i = 0; i < fields[9]; i++) begin
            void'($fscanf(decode_file, "%h", value));
            stub_data[i % 4][i / 8][8 * ((i / 4) % 2) +: 8] = 8'(value);
            stub_mask[i % 4][i / 8][8 * ((i / 4) % 2) +: 8] = 8'hFF;
        end
        stub_last = (fields[9] - 1) / 8;
    endtask

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stub_state <= STUB_IDLE;
            ldpc_done <= 1'b0;
            viterbi_done <= 1'b0;
            decoder_read_enable <= '0;
            decoder_write_enable <= '0;
        end else begin
            ldpc_done <= 1'b0;
            viterbi_done <= 1'b0;

            // Busy ports: reads anywhere, writes with an empty mask
            for (int b = 0; b < 4; b++) begin
                decoder_read_enable[b] <= ($urandom % 100) < busy_percent;
                decoder_read_address[b] <= 9'($urandom);
                decoder_write_enable[b] <= ($urandom % 100) < busy_percent;
                decoder_write_address[b] <= 9'($urandom);
                decoder_write_data[b] <= 16'($urandom);
                decoder_write_mask[b] <= 16'h0000;
            end

            case (stub_state)
                STUB_IDLE: begin
                    if (ldpc_start | viterbi_start) begin
                        stub_load();
                        stub_delay <= $urandom % 200;
                        stub_state <= STUB_DELAY;
                    end
                end
                STUB_DELAY: begin
                    if (stub_delay == 0) stub_state <= STUB_WRITE;
                    else stub_delay <= stub_delay - 1;
                end
                STUB_WRITE: begin
                    int remaining;
                    remaining = 0;
                    for (int b = 0; b < 4; b++) begin
                        if (stub_next[b] <= stub_last) begin
                            if (($urandom % 100) < 60) begin
                                decoder_write_enable[b] <= 1'b1;
                                decoder_write_address[b] <= {stub_half, 8'(stub_next[b])};
                                decoder_write_data[b] <= stub_data[b][stub_next[b]];
                                decoder_write_mask[b] <= stub_mask[b][stub_next[b]];
                                stub_next[b] = stub_next[b] + 1;
                            end
                            remaining++;
                        end
                    end
                    if (remaining == 0) stub_state <= STUB_DONE;
                end
                default: begin
                    if (stub_l1c) ldpc_done <= 1'b1;
                    else viterbi_done <= 1'b1;
                    stub_state <= STUB_IDLE;
                end
            endcase
        end
    end

    // Bank contents
    function automatic logic [15:0] bank_word(int bank, int address);
        case (bank)
            0: return u_llr_banks.u_bank0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
            1: return u_llr_banks.u_bank1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
            2: return u_llr_banks.u_bank2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
            default: return u_llr_banks.u_bank3.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
        endcase
    endfunction

    // Hand-over point and the deinterleaved half of every complete frame
    int frames_checked = 0;

    always @(posedge clk) begin
        if (rst_n & frame_complete) begin
            int end_position;
            void'($fscanf(ends_file, "%h", end_position));
            if (input_position != end_position)
                fail($sformatf("frame handed on after %0d beats, model %0d", input_position, end_position));
        end
        if (rst_n & frame_complete & ~frame_error) begin
            int count;
            int value;
            int mismatches;
            logic [15:0] word;
            logic [7:0] llr;
            mismatches = 0;
            void'($fscanf(intake_file, "%h", count));
            for (int i = 0; i < count; i++) begin
                void'($fscanf(intake_file, "%h", value));
                word = bank_word(i % 4, 256 * int'(intake_half) + i / 8);
                llr = word[8 * ((i / 4) % 2) +: 8];
                if (llr !== 8'(value)) begin
                    if (mismatches < 5)
                        fail($sformatf("LLR %0d of checked frame %0d: %02x, model %02x", i, frames_checked, llr, value));
                    mismatches++;
                end
            end
            frames_checked++;
        end
    end

    // Port rules
    logic        reset_seen = 1'b0;
    logic        held_valid;
    logic [32:0] held_word;

    always @(posedge clk) begin
        if (!rst_n) reset_seen <= 1'b1;
        if (!rst_n & s_axis_tready) fail("s_axis_tready in reset");
        if (!rst_n & m_axis_tvalid) fail("m_axis_tvalid in reset");
        if (rst_n & s_axis_tready & ~intake_half_grant) fail("s_axis_tready while the intake owns no half");
        if (rst_n & (ldpc_start | viterbi_start | output_start) & ~cfg_enable) fail("frame started while disabled");
        if (rst_n & state_request & state_write & (state_address >= 6'd48)) fail("state write for channel 48 to 63");
        if (rst_n & u_output_stream.skid_valid & ~m_axis_tvalid) fail("decoded word held back until ready");
        if (reset_seen & $isunknown({s_axis_tready, m_axis_tvalid, intake_write_request, output_read_request,
                                     state_request, frame_complete, ldpc_start, viterbi_start, output_start,
                                     output_done, frame_idle, intake_half_grant, frame_sent, frame_dropped,
                                     crc_failed, intake_write_grant, output_read_grant}))
            fail("unknown control signal");
        if (reset_seen & m_axis_tvalid & $isunknown({m_axis_tlast, m_axis_tdata})) fail("unknown decoded word");
    end

    // Decoded stream sink: random ready, stable words, words against the model
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tready <= 1'b0;
            held_valid <= 1'b0;
        end else begin
            if (held_valid) begin
                if (!m_axis_tvalid) fail("m_axis_tvalid fell before the transfer");
                else if ({m_axis_tlast, m_axis_tdata} !== held_word) fail("decoded word changed while stalled");
            end
            held_valid <= m_axis_tvalid & ~m_axis_tready;
            held_word <= {m_axis_tlast, m_axis_tdata};
            if (m_axis_tvalid & m_axis_tready) begin
                if (output_position >= expected_words.size()) begin
                    fail($sformatf("extra decoded word %09x", {m_axis_tlast, m_axis_tdata}));
                end else if ({m_axis_tlast, m_axis_tdata} !== expected_words[output_position]) begin
                    fail($sformatf("decoded word %0d: %09x, model %09x", output_position, {m_axis_tlast, m_axis_tdata},
                                   expected_words[output_position]));
                end
                output_position++;
            end
            m_axis_tready <= ($urandom % 100) < ready_percent;
        end
    end

    // Counter events
    always @(posedge clk) begin
        if (rst_n & frame_sent) sent_count++;
        if (rst_n & frame_dropped) dropped_count++;
        if (rst_n & crc_failed) failed_count++;
    end

    // Event trace
    always @(posedge clk) begin
        if (trace & rst_n) begin
            if (frame_complete) $display("%0d ns: frame handed on, half %0d, error %0d", $time, intake_half, frame_error);
            if (ldpc_start) $display("%0d ns: LDPC start, half %0d", $time, ldpc_half);
            if (viterbi_start) $display("%0d ns: Viterbi start, half %0d", $time, viterbi_half);
            if (output_start) $display("%0d ns: output start, half %0d", $time, output_half);
            if (output_done) $display("%0d ns: output done", $time);
        end
    end

    // Progress and end
    initial begin
        int file;
        int done_expected;
        int dropped_expected;
        int failed_expected;
        int reported;
        reported = 0;
        wait (rst_n);
        if (reset_at > 0) begin
            wait (part_b);
            wait (rst_n);
        end
        while ((output_position < expected_words.size()) && ($time < TIME_LIMIT_NS) && (errors < 20)) begin
            @(posedge clk);
            if (output_position >= reported + 100) begin
                reported = output_position;
                $display("%0d ns: %0d of %0d decoded words compared", $time, output_position, expected_words.size());
            end
        end
        repeat (200) @(posedge clk);
        if (output_position < expected_words.size())
            fail($sformatf("stopped after %0d of %0d decoded words", output_position, expected_words.size()));
        if (input_position != input_beats.size())
            fail($sformatf("%0d of %0d input beats taken", input_position, input_beats.size()));
        file = $fopen(case_file(reset_at > 0 ? "counters_b.hex" : "counters.hex"), "r");
        void'($fscanf(file, "%h %h %h", done_expected, dropped_expected, failed_expected));
        $fclose(file);
        if (sent_count != done_expected || dropped_count != dropped_expected || failed_count != failed_expected)
            fail($sformatf("events: %0d sent, %0d dropped, %0d CRC failed; model %0d, %0d, %0d", sent_count,
                           dropped_count, failed_count, done_expected, dropped_expected, failed_expected));
        if (reset_at > 0) $display("part A: %0d decoded words compared before the reset", part_a_words);
        $display("%0d decoded words compared, %0d frames' LLRs checked, events %0d sent, %0d dropped, %0d CRC failed",
                 output_position, frames_checked, sent_count, dropped_count, failed_count);
        if (errors == 0) $display("PASS");
        else $display("FAIL: %0d errors", errors);
        $finish;
    end

endmodule
