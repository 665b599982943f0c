#!/usr/bin/env python3
import argparse
import subprocess
import tempfile
from pathlib import Path

GENERATOR = "tests/cases/gen_stimulus_cases.py"

# Each case breaks one part of the stimulus in the patched bench, so that one stimulus check of fast_path_resets
# must fail: (what is broken, messages expected, edits as pairs of old and new text).
CASES = {
    "stimulus_reset_released_first": (
        "The core reset is released before the first access to CTRL.",
        ["stimulus: the core reset ended before CTRL was accessed"],
        [("      core_reset_begin();\n      repeat (3) @(posedge clk);\n",
          "      core_reset_begin();\n      core_reset_end();\n      repeat (3) @(posedge clk);\n"),
         ("accessed\");\n      core_reset_end();\n", "accessed\");\n")]),
    "stimulus_reset_released_early": (
        "The core reset is released after one access to CTRL.",
        ["stimulus: the core reset ended before CTRL was accessed"],
        [("      reg_read(ADDR_CTRL, value, error);\n      set_fast_path(0);\n",
          "      reg_read(ADDR_CTRL, value, error);\n      core_reset_end();\n      set_fast_path(0);\n"),
         ("accessed\");\n      core_reset_end();\n", "accessed\");\n")]),
    "stimulus_stale_hits_early": (
        "The stale hits lead the change by 200 clk cycles, so their walks have installed before its window.",
        ["stimulus: no qualified descriptor inside the window of the change"],
        [("  localparam int CHANGE_LEAD = 22;", "  localparam int CHANGE_LEAD = 200;")]),
    "stimulus_stream_late": (
        "The stream starts only at the change.",
        ["stimulus: no qualified descriptor before the window of the change"],
        [("            if (desc_queue.size() < 2) begin\n              fast_sent.push_back(",
          "            if (desc_queue.size() < 2 && $realtime > change_ns) begin\n              fast_sent.push_back(")]),
    "stimulus_stream_short": (
        "The stream ends ten clk cycles before the change.",
        ["stimulus: no qualified descriptor after the change"],
        [("  localparam int CHANGE_TAIL = 100;", "  localparam int CHANGE_TAIL = -10;")]),
    "stimulus_change_misplaced": (
        "The schedule counts one pclk period too few from the request to the change.",
        ["the schedule put the change to"],
        [("(by == CHANGE_BY_APB_RESET ? 3 : 2);", "(by == CHANGE_BY_APB_RESET ? 2 : 1);")]),
    "stimulus_status_late": (
        "CORE_STATUS is read 300 clk cycles after the core reset, after the clearing has ended.",
        ["stimulus: desc_ready rose before CORE_STATUS was read after the core reset"],
        [("0.8 ns up.\n      acknowledge_core_reset();\n",
          "0.8 ns up.\n      repeat (300) @(posedge clk);\n      acknowledge_core_reset();\n")]),
    "stimulus_sequence_gap": (
        "The events of a pending sequence leave 60 idle cycles after its first packet, so they arrive after its "
        "install.",
        ["arrived after the install of"],
        [("foreach (events[i]) sent.push_back(send(key, events[i], 0, label));",
          "foreach (events[i]) sent.push_back(send(key, events[i], i == 0 ? 60 : 0, label));")]),
    "stimulus_write_cut": (
        "An APB reset cuts the write that sets the fast path bit.",
        ["stimulus: CTRL write of 1 did not complete"],
        [("      reg_write(ADDR_CTRL, (rng.next() & 32'hFFFF_FFFE) | 32'(value), error);\n",
          "      fork\n        reg_write(ADDR_CTRL, (rng.next() & 32'hFFFF_FFFE) | 32'(value), error);\n"
          "        if (value) apb_reset_pulse(4);\n      join\n")]),
    "stimulus_no_flow": (
        "The first flows are asked to allow in rules that deny every flow.",
        ["stimulus found no flow with the verdicts asked for"],
        [("      set_fast_path(1);\n      load_rules(tree_chain12(load));\n      load++;\n"
          "      for (int i = 0; i < 12; i++) flows.push_back(flow_judged(i % SLICES, 1));\n      establish(flows);\n"
          "      commit(error);\n      wait_scrub_done();\n      fast_sent.delete();\n",
          "      set_fast_path(1);\n      load_rules(tree_deny(load));\n      load++;\n"
          "      for (int i = 0; i < 12; i++) flows.push_back(flow_judged(i % SLICES, 1, 1));\n      establish(flows);\n"
          "      commit(error);\n      wait_scrub_done();\n      fast_sent.delete();\n")]),
}

# A change that breaks nothing, on which the runner of these cases must fail.
HARMLESS = {
    "harmless_comment": (
        "Only a comment of the bench changes.",
        ["stimulus:"],
        [("    // FAST PATH\n", "    // FAST PATH TESTS\n")]),
}


def main():
    parser = argparse.ArgumentParser(description="write the broken stimulus of the patched bench")
    parser.add_argument("--bench", type=Path, required=True, help="the patched sgc_tb.sv")
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent)
    args = parser.parse_args()
    base = args.bench.read_text()
    for name, (broken, messages, edits) in {**CASES, **HARMLESS}.items():
        text = base
        for old, new in edits:
            if text.count(old) != 1:
                raise SystemExit(f"error: {name}: the text to change occurs {text.count(old)} times: {old!r}")
            text = text.replace(old, new)
        with tempfile.TemporaryDirectory() as folder:
            before = Path(folder) / "a.sv"
            after = Path(folder) / "b.sv"
            before.write_text(base)
            after.write_text(text)
            diff = subprocess.run(["diff", "-u", "--label", "a/tb/sgc_tb.sv", "--label", "b/tb/sgc_tb.sv",
                                   str(before), str(after)], capture_output=True, text=True)
        if diff.returncode != 1:
            raise SystemExit(f"error: {name}: diff failed: {diff.stderr.strip()}")
        header = f"Generated by {GENERATOR} from the patched bench.\n{broken}\n"
        header += "".join(f"expect: {message}\n" for message in messages)
        (args.out / f"{name}.patch").write_text(header + "\n" + diff.stdout)
    print(f"{len(CASES)} broken stimulus cases and {len(HARMLESS)} harmless one written to {args.out}")


if __name__ == "__main__":
    main()
