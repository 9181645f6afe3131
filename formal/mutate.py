#!/usr/bin/env python3
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# LOST RESETS
SYNC_RESET = """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], d};
    end
  end
"""

SYNC_NO_RESET = """  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], d};
  end
"""

COUNTED_RESET = """      read_first <= 1'b0;
      counted_last <= 1'b0;
    end else begin
      read_valid <= hold_valid[HOLD_STAGES-1];
      read_first <= hold_first[HOLD_STAGES-1];
      counted_last <= hold_last[HOLD_STAGES-1];
    end
  end
"""

COUNTED_NO_RESET = """      read_first <= 1'b0;
    end else begin
      read_valid <= hold_valid[HOLD_STAGES-1];
      read_first <= hold_first[HOLD_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    counted_last <= hold_last[HOLD_STAGES-1];
  end
"""


def pointer_sync(instance):
    """The elastic buffer with one pointer synchronizer that has lost its reset."""
    return [
        ("rtl/lcf_sync.sv", {"lcf_sync": "lcf_sync_mutant"}, [(SYNC_RESET, SYNC_NO_RESET)]),
        ("rtl/lcf_elastic_buffer.sv", {"lcf_elastic_buffer": "lcf_elastic_buffer_mutant"},
         [(f"  lcf_sync #(\n    .WIDTH (6)\n  ) {instance} (",
           f"  lcf_sync_mutant #(\n    .WIDTH (6)\n  ) {instance} (")]),
    ]


def pointer_sync_stages(instance):
    """The elastic buffer with a third stage in one pointer synchronizer."""
    return [
        ("rtl/lcf_elastic_buffer.sv", {"lcf_elastic_buffer": "lcf_elastic_buffer_mutant"},
         [(f"  lcf_sync #(\n    .WIDTH (6)\n  ) {instance} (",
           f"  lcf_sync #(\n    .WIDTH (6),\n    .STAGES (3)\n  ) {instance} (")]),
    ]


# The elastic buffer with a transport delay from near_full and from read_gray to each one's
# synchronizer, set by +near_full_delay and +read_gray_delay in ps, for the timeout bench
CROSSING_DELAYS = ("rtl/lcf_elastic_buffer.sv", {}, [
    ("  logic       near_full_seen;\n",
     "  logic       near_full_seen;\n  logic       near_full_late;\n  logic [5:0] read_gray_late;\n"
     "  int         near_full_delay = 0;\n  int         read_gray_delay = 0;\n\n"
     "  initial begin\n    void'($value$plusargs(\"near_full_delay=%d\", near_full_delay));\n"
     "    void'($value$plusargs(\"read_gray_delay=%d\", read_gray_delay));\n  end\n\n"
     "  always @(near_full) near_full_late <= #(near_full_delay) near_full;\n"
     "  always @(read_gray) read_gray_late <= #(read_gray_delay) read_gray;\n"),
    ("    .rst_n (write_rst_n),\n    .d     (read_gray),", "    .rst_n (write_rst_n),\n    .d     (read_gray_late),"),
    ("    .rst_n (read_rst_n),\n    .d     (near_full),", "    .rst_n (read_rst_n),\n    .d     (near_full_late),"),
])

# NAME: [(source, {module: new name}, [(text, replacement)])]
MUTANTS = {
    # TEST COPIES
    "crossing_delays": [CROSSING_DELAYS],

    # SURVIVORS
    # The sign-off's mutants, as its mutants.csv gives them: a register that has lost its reset, or a
    # bit of a condition or register stuck
    "write_pointer_sync": pointer_sync("u_write_pointer_sync"),
    "read_pointer_sync": pointer_sync("u_read_pointer_sync"),
    "counted_last": [
        ("rtl/lcf_forney.sv", {"lcf_forney": "lcf_forney_mutant"},
         [(COUNTED_RESET, COUNTED_NO_RESET)]),
    ],
    # state_next[1] stuck at 1 in 'state_next == RELEASED' of the threshold load
    "deskew_threshold": [
        ("rtl/lcf_deskew.sv", {"lcf_deskew": "lcf_deskew_mutant"},
         [("if (state == HOLD && state_next == RELEASED) begin",
           "if (state == HOLD && {1'b1, state_next[0]} == RELEASED) begin")]),
    ],
    # 'send_flit == 2'd0' stuck at 1 in the first term of sending
    "ring_send": [
        ("rtl/lcf_ring_node.sv", {"lcf_ring_node": "lcf_ring_node_mutant"},
         [("(response_pending && !ring_in_valid && !ring_out_valid && send_flit == 2'd0)",
           "(response_pending && !ring_in_valid && !ring_out_valid && 1'b1)")]),
    ],

    # The decoder unit bench runs this one in place of the Forney stage, so the module keeps its name
    "picked_valid": [
        ("rtl/lcf_forney.sv", {},
         [("      correction_valid <= picked_valid;", "      correction_valid <= 1'b1;"),
          ("    if (picked_valid) begin\n      correction <= correction_next;",
           "    if (1'b1) begin\n      correction <= correction_next;")]),
    ],

    # The elastic buffer unit bench runs this one in place of the lane bridge. The send term is stuck
    # where both send and send_wanted read it.
    "spacing_send": [
        ("rtl/lcf_lane_cdc.sv", {},
         [("  assign send = (send_wanted | spacing_update | (resend & lane_running)) & (send_age == 3'd7);",
           "  assign send = 1'b1 & (send_age == 3'd7);"),
          ("      send_wanted <= (send_wanted | spacing_update | (resend & lane_running)) & ~send;",
           "      send_wanted <= 1'b1 & ~send;")]),
    ],

    # FAULTS
    # Changes at the same places that do reach an output, which each check must report. The last is
    # the write pointer's survivor itself with the two clocks left free, which shows that its proof
    # needs the faster core clock.
    "write_pointer_sync_fault": pointer_sync_stages("u_write_pointer_sync"),
    "write_pointer_sync_free_clocks_fault": pointer_sync("u_write_pointer_sync"),
    "read_pointer_sync_fault": pointer_sync_stages("u_read_pointer_sync"),
    "counted_last_fault": [
        ("rtl/lcf_forney.sv", {"lcf_forney": "lcf_forney_mutant"},
         [("      counted_last <= hold_last[HOLD_STAGES-1];", "      counted_last <= 1'b0;")]),
    ],
    "deskew_threshold_fault": [
        ("rtl/lcf_deskew.sv", {"lcf_deskew": "lcf_deskew_mutant"},
         [("if (state == HOLD && state_next == RELEASED) begin",
           "if (state_next == RELEASED) begin")]),
    ],
    "ring_send_fault": [
        ("rtl/lcf_ring_node.sv", {"lcf_ring_node": "lcf_ring_node_mutant"},
         [("(response_pending && !ring_in_valid && !ring_out_valid && send_flit == 2'd0)",
           "(response_pending && !ring_in_valid && !ring_out_valid && 1'b0)")]),
    ],

    # ASSERTION FAULTS
    # Each breaks what one crossing assertion guards. The unit benches build the copy in place of the
    # original, so the module keeps its name, and each run must stop on that assertion's message.
    "write_gray_binary": [
        ("rtl/lcf_elastic_buffer.sv", {},
         [("      write_gray <= to_gray(write_pointer + 6'(write));",
           "      write_gray <= write_pointer + 6'(write);")]),
    ],
    "read_gray_binary": [
        ("rtl/lcf_elastic_buffer.sv", {},
         [("      read_gray <= to_gray(read_pointer + 6'(read));",
           "      read_gray <= read_pointer + 6'(read);")]),
    ],
    # the write side's reset synchronizer loses the core reset, and the read side its lane flush
    "write_flush_lost": [
        ("rtl/lcf_elastic_buffer.sv", {},
         [("  lcf_reset_sync u_write_reset_sync (\n    .clk       (wclk),\n    .arst_n    (wrst_n & rrst_n),",
           "  lcf_reset_sync u_write_reset_sync (\n    .clk       (wclk),\n    .arst_n    (wrst_n),")]),
    ],
    "read_flush_lost": [
        ("rtl/lcf_elastic_buffer.sv", {},
         [("  lcf_reset_sync u_read_reset_sync (\n    .clk       (rclk),\n    .arst_n    (rrst_n & ~rd_flush),",
           "  lcf_reset_sync u_read_reset_sync (\n    .clk       (rclk),\n    .arst_n    (rrst_n),")]),
    ],
    # the occupancy sample taken one lane cycle after its request rises
    "sample_late": [
        ("rtl/lcf_lane_cdc.sv", {},
         [("  logic       sample_request;\n",
           "  logic       sample_request;\n  logic       sample_late;\n"),
          ("        sample <= occupancy_max;\n        sample_request <= 1'b1;",
           "        sample_request <= 1'b1;"),
          ("    end else begin\n      if (!sample_request && !ack_seen) begin",
           "    end else begin\n      sample_late <= !sample_request && !ack_seen;\n"
           "      if (sample_late) begin\n        sample <= occupancy_max;\n      end\n"
           "      if (!sample_request && !ack_seen) begin")]),
    ],
    # the spacing loaded one core cycle after its toggle
    "spacing_late": [
        ("rtl/lcf_lane_cdc.sv", {},
         [("  logic        send;\n", "  logic        send;\n  logic        send_late;\n"),
          ("      if (send) begin\n        spacing_hold <= spacing_core;\n",
           "      send_late <= send;\n      if (send_late) begin\n        spacing_hold <= spacing_core;\n"
           "      end\n      if (send) begin\n")]),
    ],
    "locked_in_reset": [
        ("rtl/lcf_lane_cdc.sv", {},
         [("      locked_core <= locked_seen & lane_running;", "      locked_core <= locked_seen;")]),
    ],
    # the request fields held one ring cycle after the request rises
    "request_late": [
        ("rtl/lcf_reg_bridge.sv", {},
         [("  logic        hold_write;\n", "  logic        hold_write;\n  logic        hold_late;\n"),
          ("  always_ff @(posedge ring_clk) begin\n    if (state == IDLE && req_valid) begin\n"
           "      hold_write <= req_write;",
           "  always_ff @(posedge ring_clk) begin\n    hold_late <= state == IDLE && req_valid;\n"
           "    if (hold_late) begin\n      hold_write <= req_write;")]),
    ],
    # the answer held one core cycle after the acknowledge rises
    "answer_late": [
        ("rtl/lcf_reg_bridge.sv", {},
         [("  logic        answer_error;\n", "  logic        answer_error;\n  logic        answer_late;\n"),
          ("  always_ff @(posedge core_clk) begin\n    if (reg_valid) begin\n      answer_error <= reg_error;",
           "  always_ff @(posedge core_clk) begin\n    answer_late <= reg_valid;\n"
           "    if (answer_late) begin\n      answer_error <= reg_error;")]),
    ],
    # the ring side no longer sees the core reset, and waits for the core to come back
    "core_down_ignored": [
        ("rtl/lcf_reg_bridge.sv", {},
         [("          if (req_valid && core_down_ring) begin", "          if (1'b0) begin"),
          ("          if (acknowledge_ring || core_down_ring) begin", "          if (acknowledge_ring) begin")]),
    ],
}


def mutate(name, outdir):
    outdir.mkdir(parents=True, exist_ok=True)
    for source, renames, edits in MUTANTS[name]:
        text = (ROOT / source).read_text()

        # Each edit must match exactly once, so an RTL change that moves its text stops the check
        # instead of comparing the wrong thing
        for old, new in edits:
            count = text.count(old)
            if count != 1:
                sys.exit(f"mutate.py: {name}: {source}: edit text found {count} times, "
                         f"expected once:\n{old}")
            text = text.replace(old, new)
        for module, new_name in renames.items():
            text, count = re.subn(rf"^module {module}\b", f"module {new_name}", text,
                                  flags=re.MULTILINE)
            if count != 1:
                sys.exit(f"mutate.py: {name}: {source}: module {module} declared {count} times")
        target = outdir / (pathlib.Path(source).stem + "_mutant.sv")
        target.write_text(text)
        print(target)


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in MUTANTS:
        sys.exit(f"usage: mutate.py {{{','.join(MUTANTS)}}} OUTDIR\n"
                 "writes the mutant copies of NAME's sources")
    mutate(sys.argv[1], pathlib.Path(sys.argv[2]))
