#!/usr/bin/env python3
"""eqcheck job of one level: the RTL reference against the netlist copy, both in in/."""

import argparse


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("job")
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--constants", nargs="*", default=[], metavar="PORT=VALUE")
    parser.add_argument("--mode", default="replace", help="settled matches registers by function")
    parser.add_argument("--fine-cells", help="who may hold Yosys's gate cells, such as both")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget-s", type=int, default=1800)
    args = parser.parse_args()

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.libs)}",
        f"mode: {args.mode}",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks)}",
    ]
    if args.fine_cells:
        lines.append(f"fine_cells: {args.fine_cells}")

    # The control rule needs a single clock. With several it is turned off, so glitches on clocks
    # and resets and the crossings between the clocks are not checked by this job.
    if len(args.clocks) > 1:
        lines.append("control_rule: off")

    if args.constants:
        held = ", ".join(item.replace("=", ": ") for item in args.constants)
        lines.append(f"constants: {{{held}}}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget_s}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(args.job, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
