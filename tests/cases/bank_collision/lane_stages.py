#!/usr/bin/env python3
# Longer butterfly lane in a copy of the RTL

import argparse
import os
import shutil
import sys


def replace_once(path, old, new):
    with open(path) as f:
        text = f.read()
    if text.count(old) != 1:
        sys.exit(f"lane_stages: {path}: expected text found {text.count(old)} times, not once:\n{old}")
    with open(path, "w") as f:
        f.write(text.replace(old, new))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", help="RTL folder to copy")
    parser.add_argument("out", help="folder that receives the copy")
    parser.add_argument("--stages", type=int, default=3, help="pipeline stages added at the lane outputs")
    args = parser.parse_args()
    if args.stages < 1:
        sys.exit("lane_stages: add at least one stage")

    # copy the RTL
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    shutil.copytree(args.rtl, args.out)
    lane = os.path.join(args.out, "bfly_lane.sv")
    control = os.path.join(args.out, "fft_ctrl.sv")

    # delay the lane outputs
    output = ("    u_out <= {sat16(shift_sum(sum_uim_q, sub_q, shift_q)), sat16(shift_sum(sum_ure_q, sub_q, shift_q))};\n"
              "    v_out <= {sat16(shift_sum(sum_vim_q, sub_q, shift_q)), sat16(shift_sum(sum_vre_q, sub_q, shift_q))};\n")
    replace_once(lane, output, output.replace("u_out <=", "u_late[0] <=").replace("v_out <=", "v_late[0] <="))
    replace_once(lane, "  logic [18:0] sum_vim_q;\n",
                 "  logic [18:0] sum_vim_q;\n"
                 f"  logic [{args.stages - 1}:0][31:0] u_late;\n"
                 f"  logic [{args.stages - 1}:0][31:0] v_late;\n")
    replace_once(lane, "\nendmodule",
                 "\n  always_ff @(posedge clk) begin\n"
                 f"    for (int k = 1; k < {args.stages}; k++) begin\n"
                 "      u_late[k] <= u_late[k-1];\n"
                 "      v_late[k] <= v_late[k-1];\n"
                 "    end\n"
                 f"    u_out <= u_late[{args.stages - 1}];\n"
                 f"    v_out <= v_late[{args.stages - 1}];\n"
                 "  end\n\nendmodule")

    # move the write slot with the lane
    # The drains are left as they are, so the last writes of a pass meet the
    # first reads of the next pass once the lane is three cycles longer.
    depth = 8 + args.stages
    replace_once(control, "  logic [7:0] read_valid;\n", f"  logic [{depth - 1}:0] read_valid;\n")
    replace_once(control, "read_valid <= {read_valid[6:0], ", f"read_valid <= {{read_valid[{depth - 2}:0], ")
    replace_once(control, "assign write_early = read_valid[7];", f"assign write_early = read_valid[{depth - 1}];")
    print(f"lane_stages: {args.out}: lane output stages added: {args.stages}, write slot at "
          f"read_valid[{depth - 1}], drains unchanged", flush=True)


if __name__ == "__main__":
    main()
