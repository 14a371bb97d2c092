// Properties for the gating proof

// Intake flags every type-7 frame
// The intake loads frame_tuser and frame_error from the same first beat, and frame_error
// only rises on later beats, so a type-7 frame never reaches the frame controller unflagged.
module intake_flags_type7 (
    input  logic [3:0] frame_tuser,
    input  logic       frame_error,
    output logic       holds
);

    assign holds = (frame_tuser[2:0] != 3'd7) | frame_error;

endmodule

// Output stream raises a drop or a CRC failure only with frame_sent
module output_events_with_sent (
    input  logic frame_sent,
    input  logic frame_dropped,
    input  logic crc_failed,
    output logic holds
);

    assign holds = frame_sent | ~(frame_dropped | crc_failed);

endmodule

// Idle output stream holds nothing
// Its gate closes in SEND_IDLE, so a read, a grant, a word or a check left over from the frame
// would be lost there.
module output_stream_idle_at_rest (
    input  logic [2:0] send_state,
    input  logic       m_axis_tvalid,
    input  logic       skid_valid,
    input  logic [3:0] output_read_request,
    input  logic [3:0] grant_delay1,
    input  logic [3:0] grant_delay2,
    input  logic       fetch_open,
    input  logic       check_a,
    input  logic       check_b,
    output logic       holds
);

    assign holds = (send_state != 3'd0)
                   | ~(m_axis_tvalid | skid_valid | (|output_read_request) | (|grant_delay1)
                       | (|grant_delay2) | fetch_open | check_a | check_b);

endmodule

// Output stream fetches ahead of its bits
// Each loaded group holds eight bits, and the frame's last group covers its last bit, so the data
// phase cannot end with a fetch open. A fetch that is open keeps exactly one of request, grant and
// capture per bank that has not delivered yet. Proved with the idle property, whose proof needs it.
module output_stream_fetch_ahead (
    input  logic [2:0] send_state,
    input  logic       frame_error,
    input  logic [2:0] frame_type,
    input  logic [7:0] fetch_group,
    input  logic [3:0] group_count,
    input  logic [9:0] bit_index,
    input  logic [9:0] bit_total,
    input  logic [7:0] last_group,
    input  logic       fetch_end,
    input  logic       fetch_open,
    input  logic [3:0] output_read_request,
    input  logic [3:0] grant_delay1,
    input  logic [3:0] grant_delay2,
    input  logic [3:0] fetch_collected,
    output logic       holds
);

    logic        l1c;
    logic [7:0]  loaded;
    logic [7:0]  groups;
    logic        sending;
    logic        counted;
    logic        bounded;
    logic        banks_held;

    // Count the groups loaded, with the L1C jump from group 74 to group 150
    assign l1c = (frame_type == 3'd0);
    assign loaded = (l1c & (fetch_group >= 8'd150)) ? fetch_group - 8'd75 : fetch_group;
    assign groups = l1c ? last_group - 8'd74 : last_group + 8'd1;
    assign sending = ((send_state == 3'd1) | (send_state == 3'd2)) & ~frame_error;

    assign counted = ({3'd0, loaded} << 3) == ({1'b0, bit_index} + {7'd0, group_count});
    assign bounded = (loaded <= groups) & (group_count <= 4'd8)
                     & ({1'b0, bit_total} <= ({3'd0, groups} << 3))
                     & ({1'b0, bit_total} > ({3'd0, groups - 8'd1} << 3));

    always_comb begin
        banks_held = 1'b1;
        for (int b = 0; b < 4; b++) begin
            if (fetch_open & ~fetch_collected[b]) begin
                banks_held &= ({2'd0, output_read_request[b]} + {2'd0, grant_delay1[b]}
                               + {2'd0, grant_delay2[b]}) == 3'd1;
            end else begin
                banks_held &= ~(output_read_request[b] | grant_delay1[b] | grant_delay2[b]);
            end
        end
    end

    // Fetch only in the data phase of a frame without error, and never past the L1C jump
    assign holds = banks_held & ((frame_type != 3'd7) | frame_error) & ~(fetch_open & fetch_end)
                   & ((send_state == 3'd2) | ~fetch_open) & ((send_state != 3'd2) | ~frame_error)
                   & (~l1c | (fetch_group <= 8'd74) | (fetch_group >= 8'd150))
                   & (~sending | (counted & bounded & (fetch_end == (loaded == groups))));

endmodule

// Frame controller starts the output stream only while it is idle
module output_handshake (
    input  logic [2:0] output_stream_send_state,
    input  logic       output_stream_output_done,
    input  logic [3:0] frame_control_frame_state,
    output logic       holds
);

    logic idle;
    logic waiting;

    assign idle = (output_stream_send_state == 3'd0);
    assign waiting = (frame_control_frame_state == 4'd8);
    assign holds = (idle | waiting) & (~output_stream_output_done | (idle & waiting))
                   & ((frame_control_frame_state != 4'd7) | (idle & ~output_stream_output_done));

endmodule

// Frame controller keeps the type-7 error flag of each queued frame
module frame_control_flags_type7 (
    input  logic [3:0] queued_tuser_0_,
    input  logic [3:0] queued_tuser_1_,
    input  logic [1:0] queued_error,
    output logic       holds
);

    assign holds = ((queued_tuser_0_[2:0] != 3'd7) | queued_error[0])
                   & ((queued_tuser_1_[2:0] != 3'd7) | queued_error[1]);

endmodule

// Output stream's last word is the status word
// Once the status word is pushed, only it or the data word ahead of it is held, so the gate closes
// with both registers empty.
module output_stream_words (
    input  logic [2:0] send_state,
    input  logic       m_axis_tvalid,
    input  logic       m_axis_tlast,
    input  logic       skid_valid,
    input  logic       skid_last,
    input  logic       check_a,
    input  logic       check_b,
    output logic       holds
);

    logic status_out;
    logic status_held;
    logic word_ok;

    assign status_out = m_axis_tvalid & m_axis_tlast;
    assign status_held = skid_valid & skid_last;

    always_comb begin
        case (send_state)
            3'd0:    word_ok = ~m_axis_tvalid & ~skid_valid;
            3'd1,
            3'd2,
            3'd3:    word_ok = ~status_out & ~status_held;
            3'd4:    word_ok = ((status_out & ~skid_valid) | (m_axis_tvalid & ~m_axis_tlast & status_held))
                               & ~check_a & ~check_b;
            default: word_ok = 1'b0;
        endcase
    end

    assign holds = word_ok & (~skid_valid | m_axis_tvalid);

endmodule
