#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402

# Clock root outputs, by the domain that they carry in functional mode
ROOTS = {
    r"u_clock_root\.u_reg_mux\.": "clk_reg",
    r"u_clock_root\.g_group\[0\]\.u_mux\.": "clk_sample",
}

# The input that passes the clock through each kind of cell on a clock net
CLOCK_INPUTS = {"sg13g2_buf_": "A", "sg13g2_inv_": "A", "sg13g2_slgcp_": "CLK", "sg13g2_lgcp_": "CLK"}


def drivers(design):
    """The output pin that drives each net, and the net on each instance pin."""
    driver_of = {}
    net_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if pin in check_floorplan.OUTPUT_PINS or instance == "PIN":
                driver_of.setdefault(net, (instance, pin))
    return driver_of, net_of


def domain(flop, design, driver_of, net_of):
    """The clock root or port behind a flop's clock pin, through the tree's
    buffers, inverters and clock gates."""
    net = net_of.get((flop, "CLK"))
    for _ in range(100):
        driver = driver_of.get(net)
        if driver is None:
            return f"undriven net {net}"
        instance, pin = driver
        if instance == "PIN":
            return pin
        name = instance.replace("\\", "")
        for pattern, clock in ROOTS.items():
            if re.match(pattern, name):
                return clock
        master = design.components[instance][0]
        through = next((clock_input for prefix, clock_input in CLOCK_INPUTS.items() if master.startswith(prefix)), None)
        if through is None:
            return f"{master} {name}"
        net = net_of.get((instance, through))
    return f"a loop behind {flop}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="the top's layout")
    parser.add_argument("--pair-def", required=True, type=Path, help="the partition's layout, for the chains' lengths")
    arguments = parser.parse_args()

    report = check_floorplan.Report("annecy_rdc")
    figures = []
    try:
        pair = check_floorplan.Def(arguments.pair_def)
        pair_lengths = check_floorplan.check_chains(pair, "rdc_pair", check_floorplan.Report(), [])
        design = check_floorplan.Def(arguments.def_file)

        # COUNT, LENGTHS AND LAST FLOPS
        tails = check_floorplan.check_chains(design, "annecy_rdc", report, pair_lengths)
        lengths = [tail + pair_lengths[chain % len(pair_lengths)] for chain, tail in enumerate(tails)]
        figures.append(f"FIGURE scan_chains {len(lengths)}")
        if lengths:
            figures.append(f"FIGURE scan_chain_spread_pct {100 * (max(lengths) - min(lengths)) / max(lengths):.1f}")

        # CLOCK DOMAIN OF EACH TAIL
        # A tail that steps between clk_reg and clk_sample flops takes a hold
        # check in shift mode that no functional mode repairs.
        driver_of, net_of = drivers(design)
        mixed = 0
        for chain, (members, _, _) in sorted(check_floorplan.trace_chains(design, "annecy_rdc")[0].items()):
            found = {}
            for flop in members:
                found.setdefault(domain(flop, design, driver_of, net_of), []).append(flop)
            counts = ", ".join(f"{len(flops)} on {clock}" for clock, flops in sorted(found.items()))
            ok = len(found) == 1 and next(iter(found)) in ("clk_sample", "clk_reg")
            mixed += not ok
            report.check(ok, f"chain {chain} tail: {counts}")
        figures.append(f"FIGURE scan_tails_mixed {mixed}")
    except (OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        report.check(False, f"check could not run: {type(error).__name__}: {error}")

    print(f"from {arguments.def_file} and {arguments.pair_def}")
    for line in figures + report.lines:
        print(line)
    if report.failures:
        print(f"SCAN CHAINS FAIL: {len(report.failures)} misses")
        return 1
    print("SCAN CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
