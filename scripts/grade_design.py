#!/usr/bin/env python3
"""Write a level's design file for a speed grade.

The design file of a level (design.json, designs/dpd_lane.json or the
patched copy of make eco-source) names the sources, the bench and the
clocks. A speed grade keeps all of it but the period of clk_dsp, which
sign-off applies to every bench run. This writes a copy with the grade's
period and target for clk_dsp, and fails if the file names no clk_dsp.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="the level's design file")
    parser.add_argument("--period-ps", required=True, type=float, help="the grade's clk_dsp period in ps")
    parser.add_argument("--out", required=True, help="the grade's design file to write")
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)
    period_ns = round(args.period_ps / 1000.0, 6)
    found = 0
    for clock in design.get("clocks") or []:
        if clock.get("port") == "clk_dsp":
            clock["period_ns"] = period_ns
            clock["target_ns"] = period_ns
            found += 1
    if found != 1:
        sys.exit(f"grade_design: {args.design} names clk_dsp {found} times, not once")
    with open(args.out, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    print(f"grade_design: {args.out} from {args.design}, clk_dsp at {period_ns} ns")


if __name__ == "__main__":
    main()
