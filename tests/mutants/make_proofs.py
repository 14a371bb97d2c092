#!/usr/bin/env python3
# Proof sources for surviving mutants

import pathlib
import re
import sys

PROJECT = pathlib.Path(__file__).resolve().parents[2]
RTL = PROJECT / "rtl"

# Pass the clock through every gate
# A register that a property names either loads under a condition of its own or keeps its value in the
# cycles that its gate stops, so each step of the proof stands for one clock edge.
CLOCK_PASS = """module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic gated_clk
);
    assign gated_clk = clk;
endmodule
"""


def read(name):
    return (RTL / f"{name}.sv").read_text()


def insert_before(text, anchor, extra):
    if text.count(anchor) != 1:
        sys.exit(f"make_proofs: anchor not found once: {anchor.strip()}")
    return text.replace(anchor, extra + anchor)


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"make_proofs: text not found once: {old.strip()}")
    return text.replace(old, new)


def append_to_module(text, extra):
    end = text.rindex("endmodule")
    return text[:end] + extra + "\nendmodule\n"


def stub(name, text=None):
    text = read(name) if text is None else text
    match = re.search(rf"module {name}\b.*?\n\);", text, re.S)
    if not match:
        sys.exit(f"make_proofs: no port list in {name}.sv")
    return "(* blackbox *)\n" + match.group(0) + "\nendmodule\n"


def write(folder, files):
    folder.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (folder / name).write_text(text)
    print(f"make_proofs: wrote {len(files)} files to {folder}")


# Mutant in bank_least: one product term of a bank's cycle count forced to 1
def bank_least(folder, cycles, reads):
    extra = f"""    // Bank cycle counts with one product term forced to 1
    logic [3:0][8:0] bank_least_forced;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            for (int k = 0; k < 9; k++) begin
                bank_least_forced[b][k] = 1'b0;
                for (int i = 0; i <= 4; i++) begin
                    if (k - i >= 0 && k - i <= 4) begin
                        bank_least_forced[b][k] = bank_least_forced[b][k]
                            | ((k == {cycles} && i == {reads}) ? 1'b1 : (read_least[b][i] & write_least[b][k - i]));
                    end
                end
                if (!collision[b]) begin
                    bank_least_forced[b][k] = (k <= 4) ? (read_least[b][k] | write_least[b][k]) : 1'b0;
                end
            end
        end
    end

    always_comb assert (bank_least_forced == bank_least);

"""
    text = insert_before(read("bank_scheduler"), "    // Message accesses: reads of pairs that start", extra)
    write(folder, {"clock_pass.sv": CLOCK_PASS, "bank_scheduler.sv": text})


# Mutant in stage3_signs: stage 3 also loads the signs in a cycle without an edge
def stage3_signs(folder, legal_schedule):
    extra = """    // Signs as the mutant loads them, without the stage 2 valid condition
    logic [16:0] stage3_signs_mutant;
    logic [16:0] signs_in_mutant;
    logic [31:0] row_word_mutant;

    assign signs_in_mutant = row_first ? 17'd0 : stage3_signs_mutant;

    always_ff @(posedge stage3_clock) begin
        stage3_signs_mutant <= signs_in_mutant | edge_sign;
    end

    assign row_word_mutant = {(stage3_signs_mutant ^ {17{stage3_sign_product}}) & degree_mask, stage3_index, m2, m1};

    // Stage 4 takes the same row word
    always_comb assert (!stage3_row_done || (row_word_mutant == row_word));

"""
    if legal_schedule:
        extra += """    // Invariants: an entry inside a row follows a valid entry down the pipeline
    always_comb assert (!stage3_row_done || (stage3_signs_mutant == stage3_signs));
    always_comb assert (!(stage2_valid && stage2_edge != 5'd0) || (stage3_signs_mutant == stage3_signs));
    always_comb assert (!(stage1_valid && stage1_edge != 5'd0) || stage2_valid);
    always_comb assert (!(stage0_valid && stage0_edge != 5'd0) || stage1_valid);
    always_comb assert (!(entry_valid && entry_edge != 5'd0) || stage0_valid);
    always_comb assert ((tracker_edge == 5'd0) || entry_valid);

    // Legal schedule: no idle step inside a row
    always_comb assume (next_valid || (tracker_edge == 5'd0));

"""
    else:
        extra += """    // Every cycle advances, so that the trace is one that the gated lane can take
    always_comb assume (advance);

"""
    text = insert_before(read("check_node_lane"), "    // Queue Q, P's hard decision and the column", extra)
    write(folder, {"clock_pass.sv": CLOCK_PASS, "check_node_lane.sv": text})


# Mutant in first_iteration: the flag is also set by a start that finds the core busy
def first_iteration(folder, decode_done):
    core = read("ldpc_core")
    core = replace_once(core, "    input  logic [63:0]      message_read_data\n);",
                        "    input  logic [63:0]      message_read_data,\n"
                        "    input  logic             frame_l1c_wait,\n"
                        "    input  logic             frame_half_held\n);")
    core_checks = """
    // A start finds the core idle
    always_comb assert (!ldpc_start || (state == CORE_IDLE));
"""
    if decode_done is None:
        core_checks += """
    // Invariants: the frame controller waits for the busy core
    always_comb assert ((state == CORE_IDLE) || (frame_l1c_wait && frame_half_held));
    always_comb assert (!ldpc_done || (state == CORE_IDLE));
    always_comb assert (!ldpc_done || frame_l1c_wait);
    always_comb assert (state <= CORE_FINISH);
"""
    core = append_to_module(core, core_checks)

    frame = read("frame_control")
    frame = replace_once(frame, "    input  logic [63:0] state_read_data\n);",
                         "    input  logic [63:0] state_read_data,\n"
                         "    output logic        frame_l1c_wait,\n"
                         "    output logic        frame_half_held,\n"
                         "    output logic        fill_half_full\n);")
    if decode_done is not None:
        frame = replace_once(frame, "    assign decode_done = current_l1c ? ldpc_done : viterbi_done;",
                             f"    assign decode_done = {decode_done};")
    frame_checks = """
    assign frame_l1c_wait = (frame_state == FRAME_DECODE_WAIT) & current_l1c;
    assign frame_half_held = half_full[process_half];
    assign fill_half_full = half_full[fill_half];
"""
    if decode_done is None:
        frame_checks += """
    // Invariants: the intake fills a free half, and a frame in work holds its half
    always_comb assert (!frame_complete || !half_full[fill_half]);
    always_comb assert ((frame_state == FRAME_IDLE) || half_full[process_half]);
    always_comb assert (frame_state <= FRAME_UPDATE);
"""
    frame = append_to_module(frame, frame_checks)

    intake = read("intake")
    intake = replace_once(intake, "    input  logic [BANKS-1:0]       intake_write_grant\n);",
                          "    input  logic [BANKS-1:0]       intake_write_grant,\n"
                          "    input  logic                   fill_half_full\n);")
    if decode_done is None:
        intake = append_to_module(intake, """
    // Invariants: the stream opens and a frame runs only into a free half
    always_comb assert (!((receive_state == RECEIVE_FRAME) || (receive_state == RECEIVE_CLOSE)
                          || (receive_state == RECEIVE_HANDOFF)) || !fill_half_full);
    always_comb assert (!s_axis_tready || !fill_half_full);
""")

    # Join the intake, the frame controller and the core; every other input is free
    top = """module proof_top (
    input  logic clk,
    input  logic rst_n
);
    logic       intake_half_grant;
    logic       intake_half;
    logic       frame_complete;
    logic [5:0] frame_channel;
    logic [3:0] frame_tuser;
    logic       frame_error;
    logic       fill_half_full;
    logic       ldpc_start;
    logic       ldpc_half;
    logic       ldpc_done;
    logic       frame_l1c_wait;
    logic       frame_half_held;

    intake u_intake (
        .clk               (clk),
        .rst_n             (rst_n),
        .intake_half_grant (intake_half_grant),
        .intake_half       (intake_half),
        .frame_complete    (frame_complete),
        .frame_channel     (frame_channel),
        .frame_tuser       (frame_tuser),
        .frame_error       (frame_error),
        .fill_half_full    (fill_half_full)
    );

    frame_control u_frame_control (
        .clk               (clk),
        .rst_n             (rst_n),
        .intake_half_grant (intake_half_grant),
        .intake_half       (intake_half),
        .frame_complete    (frame_complete),
        .frame_channel     (frame_channel),
        .frame_tuser       (frame_tuser),
        .frame_error       (frame_error),
        .ldpc_start        (ldpc_start),
        .ldpc_half         (ldpc_half),
        .ldpc_done         (ldpc_done),
        .frame_l1c_wait    (frame_l1c_wait),
        .frame_half_held   (frame_half_held),
        .fill_half_full    (fill_half_full)
    );

    ldpc_core u_ldpc_core (
        .clk               (clk),
        .rst_n             (rst_n),
        .ldpc_start        (ldpc_start),
        .ldpc_half         (ldpc_half),
        .ldpc_done         (ldpc_done),
        .frame_l1c_wait    (frame_l1c_wait),
        .frame_half_held   (frame_half_held)
    );
endmodule
"""
    # The core's memories, fetch, scheduler, crossbars and lanes are cut out, so their outputs are free
    stubs = [stub(name) for name in ["sram_1p_512x64", "edge_fetch", "bank_scheduler",
                                     "address_crossbar", "write_crossbar", "check_node_lane"]]

    # Cut the intake out of the faulty case too, since a real L1C frame takes 219 beats to reach the decoder
    if decode_done is not None:
        stubs.append(stub("intake", intake))
        intake = "// cut out\n"
    write(folder, {"clock_pass.sv": CLOCK_PASS, "stubs.sv": "\n".join(stubs), "intake.sv": intake,
                   "frame_control.sv": frame, "ldpc_core.sv": core, "proof_top.sv": top})


CASES = {
    "bank_least": lambda folder: bank_least(folder, 2, 1),
    "bank_least_wrong_term": lambda folder: bank_least(folder, 3, 1),
    "stage3_signs": lambda folder: stage3_signs(folder, True),
    "stage3_signs_idle_in_row": lambda folder: stage3_signs(folder, False),
    "first_iteration": lambda folder: first_iteration(folder, None),
    "first_iteration_early_done": lambda folder: first_iteration(folder, "ldpc_done | viterbi_done"),
}

if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[2] not in CASES:
        sys.exit(f"usage: make_proofs.py FOLDER {'|'.join(CASES)}")
    CASES[sys.argv[2]](pathlib.Path(sys.argv[1]))
