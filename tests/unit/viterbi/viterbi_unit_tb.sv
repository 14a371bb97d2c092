// Viterbi core unit testbench

`timescale 1ns / 1ps

module viterbi_unit_tb;
    import nav_decoder_pkg::*;

    localparam int STEP_CYCLES = 64 / ACS_UNITS;
    localparam int MAX_CASES = 64;
    localparam int MAX_SYMBOLS = 984;
    localparam int MAX_BITS = 492;
    localparam int MAX_STEPS = 492;
    localparam int HALF_WORDS = 256;
    localparam int HALF_LLRS = 2048;
    localparam int CASE_CYCLE_LIMIT = 20000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;

    always #5 clk = ~clk;

    // Core ports
    logic                   viterbi_start = 1'b0;
    logic                   viterbi_half = 1'b0;
    logic [2:0]             viterbi_type = 3'd0;
    logic [5:0]             viterbi_start_state = 6'd0;
    logic                   viterbi_start_state_valid = 1'b0;
    logic                   viterbi_done;
    logic [23:0]            viterbi_cycles;
    logic [5:0]             viterbi_end_state;
    logic [BANKS-1:0]       decoder_read_enable;
    logic [BANKS-1:0][8:0]  decoder_read_address;
    logic [BANKS-1:0]       decoder_write_enable;
    logic [BANKS-1:0][8:0]  decoder_write_address;
    logic [BANKS-1:0][15:0] decoder_write_data;
    logic [BANKS-1:0][15:0] decoder_write_mask;
    logic [BANKS-1:0][15:0] bank_read_data;

    // Intake and output ports of the banks, driven by the bench
    logic [BANKS-1:0]       intake_write_request = '0;
    logic [BANKS-1:0][8:0]  intake_write_address = '0;
    logic [BANKS-1:0][15:0] intake_write_data = '0;
    logic [BANKS-1:0][15:0] intake_write_mask = '0;
    logic [BANKS-1:0]       intake_write_grant;
    logic [BANKS-1:0]       output_read_request = '0;
    logic [BANKS-1:0][8:0]  output_read_address = '0;
    logic [BANKS-1:0]       output_read_grant;

    viterbi_core u_dut (
        .clk                       (clk),
        .rst_n                     (rst_n),
        .scan_en                   (scan_en),
        .viterbi_start             (viterbi_start),
        .viterbi_half              (viterbi_half),
        .viterbi_type              (viterbi_type),
        .viterbi_start_state       (viterbi_start_state),
        .viterbi_start_state_valid (viterbi_start_state_valid),
        .viterbi_done              (viterbi_done),
        .viterbi_cycles            (viterbi_cycles),
        .viterbi_end_state         (viterbi_end_state),
        .decoder_read_enable       (decoder_read_enable),
        .decoder_read_address      (decoder_read_address),
        .decoder_write_enable      (decoder_write_enable),
        .decoder_write_address     (decoder_write_address),
        .decoder_write_data        (decoder_write_data),
        .decoder_write_mask        (decoder_write_mask),
        .bank_read_data            (bank_read_data)
    );

    llr_banks u_banks (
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

    // Cases and the model's results
    int case_count;
    int case_type [MAX_CASES];
    int case_half [MAX_CASES];
    int case_start_state [MAX_CASES];
    int case_start_valid [MAX_CASES];
    int case_symbol_count [MAX_CASES];
    int case_own [MAX_CASES];
    int case_cycles [MAX_CASES];
    int case_end_state [MAX_CASES];
    int case_best_state [MAX_CASES];
    int case_latency [MAX_CASES];
    int case_symbols [MAX_CASES][MAX_SYMBOLS];
    int case_bits [MAX_CASES][MAX_BITS];
    int case_metrics [MAX_CASES][64];
    logic [63:0] case_decisions [MAX_CASES][MAX_STEPS];

    // What the bench expects each half to hold
    logic [7:0] half_bytes [2][HALF_LLRS];

    // Handshakes between the bench processes
    bit loaded [MAX_CASES];
    bit decoded [MAX_CASES];
    bit half_free [2] = '{1'b1, 1'b1};
    int failures [MAX_CASES];
    int bench_errors = 0;
    int cycle = 0;
    int active_case = -1;
    bit frame_active = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    function automatic void fail(input int index, input string message);
        $display("  case %0d: MISMATCH %s", index, message);
        if (index >= 0) begin
            failures[index]++;
        end else begin
            bench_errors++;
        end
    endfunction

    // Read the case file
    task automatic read_cases();
        string path;
        int handle;
        int count;

        if (!$value$plusargs("cases=%s", path)) begin
            $fatal(1, "no +cases=FILE given");
        end
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        count = $fscanf(handle, "%d", case_count);
        if (count != 1 || case_count < 1 || case_count > MAX_CASES) begin
            $fatal(1, "bad case count in %s", path);
        end
        for (int index = 0; index < case_count; index++) begin
            count = $fscanf(handle, "%d %d %d %d %d %d %d %d %d", case_type[index], case_half[index],
                            case_start_state[index], case_start_valid[index], case_symbol_count[index],
                            case_own[index], case_cycles[index], case_end_state[index],
                            case_best_state[index]);
            if (count != 9 || case_symbol_count[index] > MAX_SYMBOLS || case_own[index] > MAX_BITS) begin
                $fatal(1, "bad header of case %0d", index);
            end
            for (int symbol = 0; symbol < case_symbol_count[index]; symbol++) begin
                if ($fscanf(handle, "%d", case_symbols[index][symbol]) != 1) begin
                    $fatal(1, "short symbol list in case %0d", index);
                end
            end
            for (int step = 0; step < case_own[index]; step++) begin
                if ($fscanf(handle, "%d", case_bits[index][step]) != 1) begin
                    $fatal(1, "short bit list in case %0d", index);
                end
            end
            for (int state = 0; state < 64; state++) begin
                if ($fscanf(handle, "%d", case_metrics[index][state]) != 1) begin
                    $fatal(1, "short metric list in case %0d", index);
                end
            end
            for (int step = 0; step < case_symbol_count[index] / 2; step++) begin
                if ($fscanf(handle, "%h", case_decisions[index][step]) != 1) begin
                    $fatal(1, "short decision list in case %0d", index);
                end
            end
        end
        $fclose(handle);
        $display("read %0d cases from %s", case_count, path);
    endtask

    // Load a case into its half through the intake ports, filling the rest of the half
    task automatic load_case(input int index);
        int half;
        int next_word [BANKS];
        bit busy_bank;

        half = case_half[index];
        for (int llr = 0; llr < HALF_LLRS; llr++) begin
            if (llr < case_symbol_count[index]) begin
                half_bytes[half][llr] = 8'(case_symbols[index][llr]);
            end else begin
                half_bytes[half][llr] = 8'($urandom);
            end
        end
        for (int bank = 0; bank < BANKS; bank++) begin
            next_word[bank] = 0;
        end
        do begin
            @(posedge clk);
            #1;
            busy_bank = 1'b0;
            for (int bank = 0; bank < BANKS; bank++) begin
                int word;

                word = next_word[bank];
                intake_write_request[bank] = word < HALF_WORDS;
                intake_write_address[bank] = 9'(256 * half + word);
                intake_write_data[bank] = {half_bytes[half][8 * word + 4 + bank], half_bytes[half][8 * word + bank]};
                intake_write_mask[bank] = 16'hFFFF;
                busy_bank |= word < HALF_WORDS;
            end
            @(negedge clk);
            for (int bank = 0; bank < BANKS; bank++) begin
                if (intake_write_request[bank] & intake_write_grant[bank]) begin
                    next_word[bank]++;
                end
            end
        end while (busy_bank);
        @(posedge clk);
        #1;
        intake_write_request = '0;
    endtask

    // Read a half back through the output ports and compare it with the expected bytes
    task automatic check_half(input int index);
        int half;
        int next_word [BANKS];
        int pending [2][BANKS];
        bit more;

        half = case_half[index];
        for (int bank = 0; bank < BANKS; bank++) begin
            next_word[bank] = 0;
            pending[0][bank] = -1;
            pending[1][bank] = -1;
        end
        do begin
            @(posedge clk);
            #1;
            for (int bank = 0; bank < BANKS; bank++) begin
                output_read_request[bank] = next_word[bank] < HALF_WORDS;
                output_read_address[bank] = 9'(256 * half + next_word[bank]);
            end
            @(negedge clk);
            more = 1'b0;
            for (int bank = 0; bank < BANKS; bank++) begin
                int word;

                // Compare the word read two cycles ago
                word = pending[1][bank];
                if (word >= 0) begin
                    logic [15:0] expected;

                    expected = {half_bytes[half][8 * word + 4 + bank], half_bytes[half][8 * word + bank]};
                    if (bank_read_data[bank] !== expected) begin
                        fail(index, $sformatf("half %0d bank %0d word %0d: read %h, expected %h (LLR %0d and %0d)",
                                              half, bank, word, bank_read_data[bank], expected,
                                              8 * word + bank, 8 * word + 4 + bank));
                    end
                end
                pending[1][bank] = pending[0][bank];
                pending[0][bank] = -1;
                if (output_read_request[bank] & output_read_grant[bank]) begin
                    pending[0][bank] = next_word[bank];
                    next_word[bank]++;
                end
                more |= next_word[bank] < HALF_WORDS || pending[0][bank] >= 0 || pending[1][bank] >= 0;
            end
        end while (more);
        @(posedge clk);
        #1;
        output_read_request = '0;
    endtask

    // Loader: fill each case's half once the half's previous case has been checked
    initial begin : loader
        wait (case_count > 0 && rst_n);
        for (int index = 0; index < case_count; index++) begin
            wait (half_free[case_half[index]]);
            half_free[case_half[index]] = 1'b0;
            load_case(index);
            loaded[index] = 1'b1;
        end
    end

    // Checker: read each decoded half back while the next case decodes
    initial begin : result_checker
        wait (case_count > 0 && rst_n);
        for (int index = 0; index < case_count; index++) begin
            int half;

            wait (decoded[index]);
            half = case_half[index];
            for (int step = 0; step < case_own[index]; step++) begin
                half_bytes[half][step] = case_bits[index][step] != 0 ? 8'hFF : 8'h00;
            end
            check_half(index);
            $display("case %0d: type %0d half %0d, count %0d, start to done %0d cycles, %s", index,
                     case_type[index], half, case_cycles[index], case_latency[index],
                     failures[index] == 0 ? "passed" : "FAILED");
            half_free[half] = 1'b1;
        end
    end

    // Start a case, run until its done, and check its results
    task automatic run_case(input int index);
        int start_cycle;

        viterbi_start = 1'b1;
        viterbi_half = case_half[index][0];
        viterbi_type = 3'(case_type[index]);
        viterbi_start_state = 6'(case_start_state[index]);
        viterbi_start_state_valid = case_start_valid[index][0];
        active_case = index;
        @(posedge clk);
        #1;
        viterbi_start = 1'b0;
        viterbi_half = 1'($urandom);
        viterbi_type = 3'($urandom);
        viterbi_start_state = 6'($urandom);
        viterbi_start_state_valid = 1'($urandom);
        frame_active = 1'b1;
        start_cycle = cycle;
        while (!viterbi_done) begin
            @(negedge clk);
            if (cycle - start_cycle > CASE_CYCLE_LIMIT) begin
                $fatal(1, "case %0d: no done after %0d cycles", index, CASE_CYCLE_LIMIT);
            end
        end
        if (viterbi_cycles !== 24'(case_cycles[index])) begin
            fail(index, $sformatf("cycles %0d, model %0d", viterbi_cycles, case_cycles[index]));
        end
        if (viterbi_end_state !== 6'(case_end_state[index])) begin
            fail(index, $sformatf("end state %0d, model %0d", viterbi_end_state, case_end_state[index]));
        end
        case_latency[index] = cycle - start_cycle + 1;
        if (window_checks[index] != 1 || metric_checks[index] != 1) begin
            fail(index, $sformatf("count window seen %0d times, final metrics %0d times", window_checks[index],
                                  metric_checks[index]));
        end
        window_checks[index] = 0;
        metric_checks[index] = 0;
        @(posedge clk);
        #1;
        frame_active = 1'b0;
    endtask

    // Reset the core in the middle of a frame, then decode the frame again
    int reset_failures = 0;

    task automatic reset_test();
        int index;
        int stop_cycle;

        index = 0;
        $display("reset test: case %0d, reset in the traceback, near the end and early in the forward pass", index);
        for (int round = 0; round < 3; round++) begin
            load_case(index);
            viterbi_start = 1'b1;
            viterbi_half = case_half[index][0];
            viterbi_type = 3'(case_type[index]);
            viterbi_start_state = 6'(case_start_state[index]);
            viterbi_start_state_valid = case_start_valid[index][0];
            active_case = index;
            @(posedge clk);
            #1;
            viterbi_start = 1'b0;
            frame_active = 1'b1;
            stop_cycle = round == 0 ? case_cycles[index] + 150 : round == 1 ? case_cycles[index] - 2 : 40;
            repeat (stop_cycle) @(posedge clk);
            #1;
            rst_n = 1'b0;
            frame_active = 1'b0;
            repeat (3) begin
                @(negedge clk);
                if (decoder_read_enable !== '0 || decoder_write_enable !== '0 || viterbi_done !== 1'b0
                    || u_dut.u_trace.enable !== 1'b0) begin
                    reset_failures++;
                    $display("  reset test: MISMATCH port active in reset, round %0d", round);
                end
            end
            @(posedge clk);
            #1;
            rst_n = 1'b1;
            outputs_held = 1'b0;
            if (round < 2) begin
                repeat (5) @(posedge clk);
                #1;
            end
        end

        // Start the frame again in the first cycle out of reset; the forward pass wrote no bank
        for (int step = 0; step < case_own[index]; step++) begin
            half_bytes[case_half[index]][step] = case_bits[index][step] != 0 ? 8'hFF : 8'h00;
        end
        failures[index] = 0;
        window_checks[index] = 0;
        metric_checks[index] = 0;
        run_case(index);
        check_half(index);
        reset_failures += failures[index];
        $display("reset test: %s", reset_failures == 0 ? "passed" : "FAILED");
    endtask

    // Driver: start each case when it is loaded and the core is idle
    initial begin : driver
        int passed;

        read_cases();
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;
        for (int index = 0; index < case_count; index++) begin
            wait (loaded[index]);
            repeat ($urandom_range(0, 2)) @(posedge clk);
            #1;
            run_case(index);
            decoded[index] = 1'b1;
        end
        wait (decoded[case_count - 1] && half_free[case_half[case_count - 1]]);
        reset_test();
        passed = reset_failures == 0;
        for (int index = 0; index < case_count; index++) begin
            passed += failures[index] == 0;
        end
        $display("viterbi unit bench, %0d ACS units: %0d passed, %0d failed", ACS_UNITS, passed,
                 case_count + 1 - passed);
        if (bench_errors != 0) begin
            $display("%0d checks outside a case failed", bench_errors);
        end
        if (passed != case_count + 1 || bench_errors != 0) begin
            $fatal(1, "viterbi unit bench failed");
        end
        $finish;
    end

    // Port and timing monitor
    int first_write_cycle = -10;
    int last_write_cycle = -10;
    int window_checks [MAX_CASES];
    int metric_checks [MAX_CASES];
    logic [5:0] held_end_state;
    logic [23:0] held_cycles;
    bit outputs_held = 1'b0;

    always @(negedge clk) begin
        if (rst_n) begin
            int index;
            int steps;

            index = active_case;
            steps = index >= 0 ? case_symbol_count[index] / 2 : 0;

            // Check that the buses are zero while no frame runs
            if (!frame_active) begin
                if (decoder_read_enable !== '0 || decoder_read_address !== '0 || decoder_write_enable !== '0
                    || decoder_write_address !== '0 || decoder_write_data !== '0 || decoder_write_mask !== '0) begin
                    fail(-1, $sformatf("bank buses not zero while idle, cycle %0d", cycle));
                end
                if (viterbi_done !== 1'b0) begin
                    fail(-1, $sformatf("done while idle, cycle %0d", cycle));
                end
                if (outputs_held && (viterbi_end_state !== held_end_state || viterbi_cycles !== held_cycles)) begin
                    fail(-1, $sformatf("results changed while idle, cycle %0d", cycle));
                end
            end

            // Check the addresses of the frame's reads and writes
            if (frame_active) begin
                for (int bank = 0; bank < BANKS; bank++) begin
                    if (decoder_read_enable[bank] && (decoder_read_address[bank][8] !== case_half[index][0]
                        || 8 * int'(decoder_read_address[bank][7:0]) >= case_symbol_count[index])) begin
                        fail(index, $sformatf("read of bank %0d address %0d", bank, decoder_read_address[bank]));
                    end
                    if (decoder_write_enable[bank]) begin
                        int word;

                        word = int'(decoder_write_address[bank][7:0]);
                        if (decoder_write_address[bank][8] !== case_half[index][0]) begin
                            fail(index, $sformatf("write of bank %0d address %0d", bank, decoder_write_address[bank]));
                        end
                        for (int byte_index = 0; byte_index < 2; byte_index++) begin
                            logic [7:0] mask_byte;
                            logic [7:0] data_byte;
                            int llr;

                            mask_byte = decoder_write_mask[bank][8 * byte_index +: 8];
                            data_byte = decoder_write_data[bank][8 * byte_index +: 8];
                            llr = 8 * word + 4 * byte_index + bank;
                            if (mask_byte !== 8'h00 && (mask_byte !== 8'hFF || llr >= case_own[index]
                                || (data_byte !== 8'hFF && data_byte !== 8'h00))) begin
                                fail(index, $sformatf("write of LLR %0d: mask %h data %h", llr, mask_byte, data_byte));
                            end
                        end
                    end
                end
            end

            // Check each decision word at the memory pins and measure the count window there
            if (frame_active && u_dut.u_trace.enable && u_dut.u_trace.write) begin
                int step;

                step = int'(u_dut.u_trace.address);
                if (step < steps && u_dut.u_trace.write_data !== case_decisions[index][step]) begin
                    fail(index, $sformatf("decision word of step %0d: %h, model %h", step,
                                          u_dut.u_trace.write_data, case_decisions[index][step]));
                end
                if (step == 0) begin
                    first_write_cycle = cycle;
                end
                if (step == steps - 1) begin
                    int measured;

                    last_write_cycle = cycle;
                    window_checks[index]++;
                    measured = last_write_cycle - first_write_cycle + STEP_CYCLES;
                    if (measured != case_cycles[index]) begin
                        fail(index, $sformatf("cycles at the memory pins %0d, model %0d", measured, case_cycles[index]));
                    end
                end
            end

            // Check the metrics in the cycle after the last step's decision write
            if (frame_active && last_write_cycle == cycle - 1) begin
                metric_checks[index]++;
                for (int state = 0; state < 64; state++) begin
                    logic [9:0] metric;

                    metric = u_dut.u_path_metric_store.metric[state / 16][state % 16];
                    if (metric !== 10'(case_metrics[index][state])) begin
                        fail(index, $sformatf("final metric of state %0d: %0d, model %0d", state, metric,
                                              case_metrics[index][state]));
                    end
                end
            end

            // Check the state that the traceback reaches at the last step
            if (frame_active && u_dut.u_traceback.data_valid && int'(u_dut.u_traceback.trace_step) == steps - 1) begin
                if (int'(u_dut.u_traceback.state) != case_best_state[index]) begin
                    fail(index, $sformatf("traceback state after the last step %0d, model %0d",
                                          u_dut.u_traceback.state, case_best_state[index]));
                end
            end

            // Record the results that must hold until the next start
            if (viterbi_done) begin
                held_end_state = viterbi_end_state;
                held_cycles = viterbi_cycles;
                outputs_held = 1'b1;
            end
        end
    end

endmodule
