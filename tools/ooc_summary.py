#!/usr/bin/env python3
"""Out-of-context table of every unit from its nextpnr reports, against the targets of `make ooc`."""

import argparse
import json
import pathlib
import re
import sys

SYS, MEM, NET, PIX = 120.0, 178.0, 167.0, 33.3

# Top module, seeds, and each clock port with its domain and target (MHz)
UNITS = [
    ("ght_frontend", [1], {"clk": ("clk_sys", SYS)}),
    ("ght_capture", [1], {"clk_pix": ("clk_pix", PIX), "clk_sys": ("clk_sys", SYS)}),
    ("ght_pix_monitor", [1], {"clk_pix": ("clk_pix", PIX), "clk": ("clk_sys", SYS)}),
    ("ght_sensor_i2c", [1], {"clk": ("clk_sys", SYS)}),
    ("ght_vote_lane", [1], {"clk": ("clk_sys", SYS)}),
    ("ght_edge_reader", [1], {"clk": ("clk_sys", SYS)}),
    ("ght_acc_group", [1, 2, 3], {"clk": ("clk_sys", SYS)}),
    ("ght_peak_search", [1], {"clk": ("clk_sys", SYS)}),
    ("ght_frame_writer", [1], {"clk": ("clk_sys", SYS)}),
    ("ght_table_store", [1], {"clk": ("clk_sys", SYS)}),
    ("ght_sram_ctrl", [1], {"clk_sys": ("clk_sys", SYS), "clk_mem": ("clk_mem", MEM)}),
    ("ght_refine", [1], {"clk": ("clk_sys", SYS)}),
    ("ght_refine_solve", [1], {"clk": ("clk_sys", SYS)}),
    ("ght_frame_ctrl", [1], {"clk": ("clk_sys", SYS)}),
    ("ght_cmd", [1], {"clk": ("clk_sys", SYS)}),
    ("ght_regs", [1], {"clk": ("clk_sys", SYS)}),
    ("ght_result", [1], {"clk": ("clk_sys", SYS)}),
    ("ght_readback", [1], {"clk": ("clk_sys", SYS)}),
    ("ght_trigger", [1], {"clk": ("clk_sys", SYS)}),
    ("ght_mdio", [1], {"clk": ("clk_sys", SYS)}),
    ("ght_net_tx", [1], {"clk": ("clk_sys", SYS), "clk_tx": ("clk_tx", NET)}),
    ("ght_net_rx", [1], {"clk": ("clk_sys", SYS), "clk_rx": ("clk_rx", NET)}),
    ("ght_mac_tx", [1], {"clk": ("clk_tx", NET)}),
    ("ght_mac_rx", [1], {"clk": ("clk_rx", NET)}),
    ("ght_rx_monitor", [1], {"clk_rx": ("clk_rx", NET), "clk": ("clk_sys", SYS)}),
]

# Modules of rtl/ that are not placed alone, with the reason
NOT_RUN = {
    "ght_top": "the whole design, placed by `make pnr` and `make seeds`",
    "ght_clocks": "three EHXPLLL cells and no logic",
    "ght_accumulator": "three copies of the group and the peak search, each run alone",
    "ght_net": "wrapper of the network units run alone, with the RGMII I/O registers",
    "ght_rgmii_rx": "IDDRX1F cells only, which need I/O sites",
    "ght_rgmii_tx": "ODDRX1F cells only, which need I/O sites",
    "ght_crc32": "combinational, inside both MACs",
    "ght_canny": "inside the front end",
    "ght_cordic": "inside the front end",
    "ght_line_buffer": "inside the front end",
    "ght_bank": "inside the group",
    "ght_bank_cluster": "inside the group",
    "ght_cluster_queue": "inside the group",
    "ght_refine_accumulate": "inside the refinement",
    "ght_refine_check": "inside the refinement",
    "ght_refine_cordic": "inside the refinement",
    "ght_refine_port": "inside the refinement",
    "ght_refine_predict": "inside the refinement",
    "ght_refine_queue": "inside the refinement",
    "ght_refine_search": "inside the refinement",
    "ght_sync": "synchronizer inside the units that cross clocks",
    "ght_reset_sync": "reset synchronizer, instantiated only in the top level",
    "ght_cdc_fifo": "inside the capture, the SRAM controller and the network units",
    "ght_cdc_word": "inside ght_net only, between clk_sys and clk_rx; its arcs are the LOCAL_MAC rows of the crossing report",
    "ght_sram_clock_delay": "one DELAYG cell, placed inside the SRAM controller's own run",
    "ght_sync_fifo": "inside the frame writer and the table store",
    "ght_pulse_sync": "not instantiated in the design",
}


class ReportError(Exception):
    pass


def load(path, clocks):
    try:
        report = json.loads(path.read_text())
    except FileNotFoundError:
        raise ReportError(f"no report at {path}")
    except (OSError, ValueError) as error:
        raise ReportError(f"{path} is not a readable JSON report ({error})")

    usage = report.get("utilization") or {}
    fmax = report.get("fmax") or {}
    try:
        cells = {name: usage[name]["used"] for name in ("TRELLIS_COMB", "DP16KD", "MULT18X18D")}
    except (KeyError, TypeError):
        raise ReportError(f"{path} has no utilization figures for TRELLIS_COMB, DP16KD and MULT18X18D")

    # Each clock must be there with the target it was given, and no other
    extra = sorted(set(fmax) - set(clocks))
    if extra:
        raise ReportError(f"{path} names clocks outside the unit's list: {', '.join(extra)}")
    for port, (domain, target) in clocks.items():
        entry = fmax.get(port)
        if not entry or "achieved" not in entry or "constraint" not in entry:
            raise ReportError(f"{path} has no Fmax for clock {port}")
        if abs(entry["constraint"] - target) > 0.05:
            raise ReportError(f"{path} was run with {port} at {entry['constraint']:.2f} MHz, not {target}")
    return report, cells


def leading_path(report, port):
    """Worst path of one clock from the report: ends, delay, routing share, logic levels and nets."""
    for path in report.get("critical_paths", []):
        if re.sub(r"^\w+edge ", "", path["from"]) != port or re.sub(r"^\w+edge ", "", path["to"]) != port:
            continue
        steps = path["path"]
        total = sum(step["delay"] for step in steps)
        routing = sum(step["delay"] for step in steps if step["type"] == "routing")
        levels = sum(step["type"] == "logic" for step in steps)
        nets = [step["net"] for step in steps if step["type"] == "routing"]
        return (f"{steps[0]['from']['cell']} -> {steps[-1]['to']['cell']}: {total:.2f} ns, "
                f"{routing:.2f} ns routing, {levels} logic levels, nets {' / '.join(nets)}")
    raise ReportError(f"no critical path for clock {port} in the report")


def unlisted_modules(root):
    named = {top for top, _, _ in UNITS} | set(NOT_RUN)
    found = []
    for source in sorted((root / "rtl").rglob("*.sv")):
        for module in re.findall(r"^\s*module\s+(\w+)", source.read_text(), re.MULTILINE):
            if module not in named:
                found.append(f"{module} ({source.relative_to(root)})")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("units", nargs="*", help="top modules to show, every unit when none is given")
    parser.add_argument("--build", default="build/ooc", help="folder with UNIT/seedN/report.json")
    parser.add_argument("--seed", type=int, help="this seed for every unit shown, in place of the listed seeds")
    args = parser.parse_args()

    root = pathlib.Path(__file__).resolve().parent.parent
    build = pathlib.Path(args.build)
    known = {top for top, _, _ in UNITS}
    unknown = [unit for unit in args.units if unit not in known]
    if unknown:
        sys.exit(f"ooc_summary: not a unit of the out-of-context run: {', '.join(unknown)}")
    units = [(top, [args.seed] if args.seed else seeds, clocks)
             for top, seeds, clocks in UNITS if not args.units or top in args.units]

    errors = []
    misses = []
    print("| Unit | Seed | Clock | Fmax (MHz) | Target (MHz) | Result | Logic cells | EBR | Multipliers |")
    print("| --- | --- | --- | --- | --- | --- | --- | --- | --- |")
    for top, seeds, clocks in units:
        for seed in seeds:
            try:
                report, cells = load(build / top / f"seed{seed}" / "report.json", clocks)
            except ReportError as error:
                errors.append(str(error))
                continue
            for port, (domain, target) in clocks.items():
                achieved = report["fmax"][port]["achieved"]
                met = achieved >= target
                if not met:
                    try:
                        misses.append(f"{top} seed {seed} {domain}: {leading_path(report, port)}")
                    except ReportError as error:
                        errors.append(f"{top} seed {seed}: {error}")
                clock = domain if port == domain else f"{domain} ({port})"
                print(f"| {top} | {seed} | {clock} | {achieved:.1f} | {target:g} | {'met' if met else 'missed'} "
                      f"| {cells['TRELLIS_COMB']:,} | {cells['DP16KD']} | {cells['MULT18X18D']} |")

    if not args.units:
        errors += [f"module {name} is neither run alone nor listed with a reason" for name in unlisted_modules(root)]

    if misses:
        print()
        print("Leading path of each miss:")
        for line in misses:
            print(f"- {line}")
    rows = sum(len(seeds) * len(clocks) for _, seeds, clocks in units)
    if errors:
        for line in errors:
            print(f"ooc_summary: {line}", file=sys.stderr)
        print(f"ooc_summary: FAILED, {len(errors)} report or listing errors, so the table is incomplete", file=sys.stderr)
        sys.exit(2)
    print(f"ooc_summary: {rows - len(misses)} of {rows} clocks met their targets")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
