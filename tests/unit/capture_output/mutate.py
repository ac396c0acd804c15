"""Copies of seq_capture and bin_out with a faulty FIFO clock gate, region check or output handshake, for the self-test."""

import argparse
import pathlib
import re
import shutil

TEST_EN = re.compile(r"(u_fifo_gate \([^;]*?\.test_en\s*)\(test_en\)")
GATE = "    clock_gate u_fifo_gate ("

# The write condition of each FIFO, which is also its gate's enable
WRITE = {"seq_capture.v": "push", "bin_out.v": "arrive"}


def enable(name):
    return re.compile(r"(u_fifo_gate \([^;]*?\.enable\s*)\(" + WRITE[name] + r"\)")


def late(name):
    return ("    reg enable_late;\n\n"
            "    always @(posedge clk)\n"
            f"        enable_late <= {WRITE[name]};\n\n" + GATE)


# Faults of bin_out's output handshake, each with its pattern and replacement
TVALID_HOLD = r"        else if \(m_axis_tready\)\n            m_axis_tvalid <= 1'b0;"
HANDSHAKE = {
    # TDATA follows the FIFO head while the output is stalled
    "tdata_stalled": [
        (r"            m_axis_tdata <= head\[31:0\];\n", ""),
        (r"    // TLAST is a control output",
         "    always @(posedge clk)\n"
         "        if (pop | (m_axis_tvalid & ~m_axis_tready))\n"
         "            m_axis_tdata <= head[31:0];\n\n"
         "    // TLAST is a control output"),
    ],
    # TVALID falls in the third cycle of a stall
    "valid_dropped": [
        (TVALID_HOLD, "        else if (m_axis_tready | stalled_before)\n"
                      "            m_axis_tvalid <= 1'b0;"),
        (r"    // output flops\n",
         "    // output flops\n"
         "    reg stalled_before;\n\n"
         "    always @(posedge clk)\n"
         "        stalled_before <= m_axis_tvalid & ~m_axis_tready;\n\n"),
    ],
    # a bin read out of the FIFO while TREADY is high and a new bin arrives
    # leaves with TVALID low
    "pop_lost": [
        (r"        else if \(pop\)\n            m_axis_tvalid <= 1'b1;",
         "        else if (pop & ~(arrive & m_axis_tready))\n            m_axis_tvalid <= 1'b1;"),
    ],
    # the FIFO is read only while the output is empty, a bubble after each beat
    "bubble": [
        (r"\(~m_axis_tvalid \| m_axis_tready\);", "~m_axis_tvalid;"),
    ],
    # the region is freed when the last bin is read out of the FIFO
    "release_early": [
        (r"release_valid <= m_axis_tvalid & m_axis_tready & m_axis_tlast;",
         "release_valid <= pop & head[49];"),
    ],
    # TLAST without reset
    "tlast_unreset": [
        (r"        if \(reset\)\n            m_axis_tlast <= 1'b0;\n        else if \(pop\)",
         "        if (pop)"),
    ],
}

# Faults of seq_capture's region check at an antenna's first write
REFUSED = r"wire       refused = due & sel_skipping & region_busy\[smp_ant\] & ~released_now;"
CHECK = {
    # a release in the check cycle comes too late
    "release_same_cycle_ignored": [
        (REFUSED, "wire       refused = due & sel_skipping & region_busy[smp_ant];"),
    ],
    # a release of any antenna frees the region in the check cycle
    "release_any_antenna": [
        (r"release_valid & \(release_ant == smp_ant\) & ", "release_valid & "),
    ],
    # a release of any region frees it in the check cycle
    "release_any_region": [
        (r" & \(release_region == occ_region\);", ";"),
    ],
    # a refused antenna is not counted
    "refusal_uncounted": [
        (r"busy_drop <= refused;", "busy_drop <= 1'b0;"),
    ],
    # a refused antenna still writes its first sample
    "refused_writes": [
        (r"wire       push = due & ~refused;", "wire       push = due;"),
    ],
    # a refused antenna stays in the job
    "refused_in_job": [
        (r"        else if \(refused\)\n            occ_mask\[smp_ant\] <= 1'b0;\n", ""),
    ],
}

MUTANTS = {
    "enable_high": lambda name: [(enable(name), r"\1(1'b1)")],
    "enable_late": lambda name: [(enable(name), r"\1(enable_late)"),
                                 (re.escape(GATE), late(name))],
    "test_en_ignored": lambda name: [(TEST_EN, r"\1(1'b0)")],
}
for fault, changes in HANDSHAKE.items():
    MUTANTS[fault] = lambda name, changes=changes: changes if name == "bin_out.v" else []
for fault, changes in CHECK.items():
    MUTANTS[fault] = lambda name, changes=changes: changes if name == "seq_capture.v" else []
FILES = ["seq_capture.v", "bin_out.v"]


def mutate(text, changes, name):
    for pattern, replacement in changes:
        text, count = re.subn(pattern, lambda match: match.expand(replacement), text)
        if count != 1:
            raise SystemExit(f"{name}: {count} matches of {pattern!r}, expected 1")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    parser.add_argument("mutants", nargs="*", default=list(MUTANTS))
    args = parser.parse_args()

    rtl = pathlib.Path(args.rtl)
    for mutant in args.mutants:
        folder = pathlib.Path(args.out) / mutant
        folder.mkdir(parents=True, exist_ok=True)
        for name in ["clock_gate.v", "seq_buffer.v"]:
            shutil.copy(rtl / name, folder / name)
        for name in FILES:
            text = (rtl / name).read_text()
            changed = mutate(text, MUTANTS[mutant](name), f"{mutant} {name}")
            (folder / name).write_text(changed)
        print(folder)


if __name__ == "__main__":
    main()
