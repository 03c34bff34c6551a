#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_views.py : written SDC and timing models against the routed level
# ---------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys

TIMING_SCRIPT = "scripts/check_views_timing.tcl"

# Representative ports of each kind at the top: samples, APB and scan, the
# first and last bit of each bus, and each scan chain that enters a tile,
# the one that leaves lane 7 and the pclk chain.
TOP_PORTS = [
    "in_data[0]", "in_data[191]", "in_valid", "tx_on",
    "apb_paddr[2]", "apb_pwdata[0]", "apb_psel", "apb_penable", "apb_pwrite",
    "scan_in[0]", "scan_in[7]", "scan_in[8]",
    "out_data[0]", "out_data[223]", "out_valid",
    "apb_prdata[0]", "apb_prdata[31]", "apb_pready", "apb_pslverr",
    "scan_out[0]", "scan_out[7]", "scan_out[8]",
]

# The written SDC carries each output's reconvergence credit, so it may
# differ from the sign-off SDC by rounding alone, either way. Every port of
# both routed levels, in both modes at SS and FF, read within 0.001 ps.
SDC_ROUNDING_PS = 0.05

# The model may differ from flat timing by its table interpolation.
MODEL_PS = 2.0


def run(pnr, settings, log):
    """One timing session; its figures, or None where it did not pass."""
    environment = dict(os.environ, **settings)
    with open(log, "w") as output:
        status = subprocess.run(shlex.split(pnr) + [TIMING_SCRIPT], env=environment,
                                stdout=output, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M)}
    for line in re.findall(r"^(?:fail|error): .*$", text, re.M):
        print(f"fail: {os.path.basename(log)}: {line.split(': ', 1)[1]}")
    if status != 0 or not re.search(r"^CHECK PASS$", text, re.M):
        print(f"fail: {log} ended with exit {status} and no pass")
        return None
    return figures


def check_sdc(arguments):
    failures = 0
    settings = {"VIEWS_RUN": "slack", "VIEWS_LEVEL": arguments.level, "FLOW_BUILD": arguments.build}
    if arguments.tile:
        settings["FLOW_TILE"] = arguments.tile
    for corner, label in (("SS", "setup"), ("FF", "hold")):
        results = {}
        for name, sdc in (("signoff", arguments.reference), ("written", arguments.written)):
            log = os.path.join(arguments.work, f"{arguments.mode}_{corner}_{name}.log")
            results[name] = run(arguments.pnr, dict(settings, VIEWS_CORNER=corner, VIEWS_SDC=sdc), log)
        if None in results.values():
            failures += 1
            continue
        for figure in (f"{label}_ps", f"{label}_inputs_ps", f"{label}_outputs_ps"):
            reference = results["signoff"][figure]
            written = results["written"][figure]
            difference = written - reference
            name = f"{arguments.level}_{arguments.mode}_{figure[:-3]}"
            print(f"FIGURE {name}_signoff_ps {reference:.3f}")
            print(f"FIGURE {name}_written_ps {written:.3f}")
            if abs(difference) > SDC_ROUNDING_PS:
                print(f"fail: {name} is {written:.3f} ps with the written SDC and {reference:.3f} ps "
                      f"with the sign-off SDC, {difference:+.3f} ps against {SDC_ROUNDING_PS} ps either way")
                failures += 1
    return failures


def check_model(arguments):
    failures = 0
    ports = " ".join(TOP_PORTS)
    common = {"VIEWS_CORNER": arguments.corner, "VIEWS_SDC": arguments.sdc, "VIEWS_PORTS": ports,
              "VIEWS_WORK": arguments.work}
    flat = run(arguments.pnr, dict(common, VIEWS_RUN="flat", VIEWS_DESIGN=arguments.design,
                                   VIEWS_BLOCK=arguments.block, VIEWS_NETLIST=arguments.netlist,
                                   VIEWS_SPEF=arguments.spef, VIEWS_BLOCK_NETLIST=arguments.block_netlist,
                                   VIEWS_BLOCK_SPEF=arguments.block_spef),
               os.path.join(arguments.work, f"flat_{arguments.corner}.log"))
    model = run(arguments.pnr, dict(common, VIEWS_RUN="model", VIEWS_MODEL=arguments.model,
                                    VIEWS_LEF=arguments.lef),
                os.path.join(arguments.work, f"model_{arguments.corner}.log"))
    if flat is None or model is None:
        return 1
    worst = {}
    print(f"{'figure':32s} {'flat':>10s} {'model':>10s} {'model-flat':>10s}")
    for figure in sorted(flat):
        if figure not in model:
            print(f"fail: the model gives no {figure}")
            failures += 1
            continue
        difference = model[figure] - flat[figure]
        kind = figure[:-3].rsplit("_", 1)[1]
        if abs(difference) >= abs(worst.get(kind, 0.0)):
            worst[kind] = difference
        print(f"{figure[:-3]:32s} {flat[figure]:10.3f} {model[figure]:10.3f} {difference:+10.3f}")
        if abs(difference) > MODEL_PS:
            print(f"fail: {figure[:-3]} at {arguments.corner} is {model[figure]:.3f} ps by the model "
                  f"and {flat[figure]:.3f} ps flat, {difference:+.3f} ps against {MODEL_PS} ps")
            failures += 1
    for kind, difference in sorted(worst.items()):
        print(f"FIGURE model_{arguments.corner}_{kind}_worst_difference_ps {difference:+.3f}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True, help="the router's command line")
    parser.add_argument("--work", required=True, help="folder for the sessions' logs")
    commands = parser.add_subparsers(dest="command", required=True)

    sdc = commands.add_parser("sdc", help="the written SDC against the sign-off SDC")
    sdc.add_argument("--level", required=True)
    sdc.add_argument("--build", required=True, help="the level's build folder")
    sdc.add_argument("--tile", help="the tile's views, for the top")
    sdc.add_argument("--mode", required=True)
    sdc.add_argument("--reference", required=True, help="the sign-off SDC")
    sdc.add_argument("--written", required=True, help="the written SDC")

    model = commands.add_parser("model", help="the top's model against flat timing")
    model.add_argument("--corner", required=True)
    model.add_argument("--model", required=True)
    model.add_argument("--lef", required=True)
    model.add_argument("--sdc", required=True, help="the written functional SDC")
    model.add_argument("--design", required=True)
    model.add_argument("--netlist", required=True)
    model.add_argument("--spef", required=True)
    model.add_argument("--block", required=True)
    model.add_argument("--block-netlist", required=True)
    model.add_argument("--block-spef", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    failures = check_sdc(arguments) if arguments.command == "sdc" else check_model(arguments)
    print("CHECK FAIL" if failures else "CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
