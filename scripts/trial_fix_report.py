#!/usr/bin/env python3
# Table and summary of the trial fixes, against the grid pitch's estimate
import os
import sys

PLAN_PS_PER_UM = 0.83
PLAN_WORST_NS = 0.28
PITCH_UM = 170.0
ABSORB_NS = 0.5


def fail(message):
    print(f"trial_fix_report: {message}", file=sys.stderr)
    sys.exit(1)


def read_sites(folder):
    sites = []
    for line in open(os.path.join(folder, "sites.txt")):
        if line.strip():
            sites.append(int(line.split()[0]))
    if not sites:
        fail("no sites listed")
    return sites


def read_result(folder, index):
    path = os.path.join(folder, "sites", f"{index}.txt")
    if not os.path.exists(path):
        return {"index": index, "endpoint": "?", "node": "?", "failed": "no result written"}
    fields = open(path).read().rstrip("\n").split("\t")
    endpoint = fields[1].replace("\\", "")
    if len(fields) < 10 or fields[3] == "FAILED":
        reason = fields[4] if len(fields) > 4 else "no reason given"
        return {"index": index, "endpoint": endpoint, "node": fields[2], "failed": reason}
    distance, before, after, reference, added = (float(value) for value in fields[3:8])
    detour = 2 * distance
    cost = (reference - after) * 1000
    return {
        "index": index, "endpoint": endpoint, "node": fields[2], "distance": distance,
        "before": before, "after": after, "reference": reference, "cost": cost,
        "per_um": cost / detour, "gates": (before - reference) * 1000, "added": added,
        "tie": fields[8], "driver": fields[9].removeprefix("sg13g2_"), "failed": None,
    }


def main():
    if len(sys.argv) != 2:
        fail("usage: trial_fix_report.py OUT_DIR")
    folder = sys.argv[1]
    rows = [read_result(folder, index) for index in read_sites(folder)]
    measured = [row for row in rows if not row["failed"]]
    failed = [row for row in rows if row["failed"]]

    lines = []
    header = (f"{'site':>4}  {'endpoint':<40} {'node':<16} {'dist um':>7} {'before ns':>9} {'after ns':>8} "
              f"{'ref ns':>7} {'detour ps':>9} {'ps/um':>6} {'gates ps':>8} {'added um':>8}  driver")
    lines.append(header)
    lines.append("-" * len(header))
    for row in rows:
        if row["failed"]:
            lines.append(f"{row['index']:>4}  {row['endpoint']:<40} {row['node']:<16} FAILED: {row['failed']}")
            continue
        lines.append(
            f"{row['index']:>4}  {row['endpoint']:<40} {row['node']:<16} {row['distance']:7.1f} {row['before']:9.3f} "
            f"{row['after']:8.3f} {row['reference']:7.3f} {row['cost']:9.1f} {row['per_um']:6.2f} "
            f"{row['gates']:8.1f} {row['added']:8.1f}  {row['driver']}")
    lines.append("")
    lines.append("dist um: Manhattan from the D pin to the node's nand2_1 and inv_1, the mean of the two legs")
    lines.append("detour ps: slack with the spares on the register less slack through the node; ps/um over 2 x dist")
    lines.append("gates ps: slack before less slack with the spares on the register")
    lines.append("added um: driver to nand2_1 plus inv_1 to D, less driver to D, Manhattan")
    lines.append("driver: the cell that drove the D pin and now drives the way out to the node")
    lines.append("")

    lines.append(f"Summary: {len(measured)} of {len(rows)} sites measured, {len(failed)} failed")
    for row in failed:
        lines.append(f"  FAILED site {row['index']} {row['endpoint']}: {row['failed']}")
    if measured:
        per_um = [row["per_um"] for row in measured]
        slope = sum(row["cost"] * 2 * row["distance"] for row in measured) / sum(
            (2 * row["distance"]) ** 2 for row in measured)
        far = [row for row in measured if row["distance"] >= 0.85 * PITCH_UM]
        worst_cost = max(measured, key=lambda row: row["cost"])
        worst_total = max(measured, key=lambda row: row["before"] - row["after"])
        lines.append(f"  detour cost per um: mean {sum(per_um) / len(per_um):.2f}, worst {max(per_um):.2f}, "
                     f"least {min(per_um):.2f}, fitted slope {slope:.2f} ps/um; the plan takes {PLAN_PS_PER_UM}")
        if far:
            far_per_um = [row["per_um"] for row in far]
            lines.append(f"  sites at {0.85 * PITCH_UM:.0f} um or more from their node: {len(far)}, "
                         f"mean {sum(far_per_um) / len(far_per_um):.2f} ps/um, worst {max(far_per_um):.2f} ps/um")
        lines.append(f"  worst detour cost {worst_cost['cost'] / 1000:.3f} ns at site {worst_cost['index']} "
                     f"({worst_cost['distance']:.1f} um); the plan's bound is {PLAN_WORST_NS} ns at 2p = "
                     f"{2 * PITCH_UM:.0f} um, and the worst rate gives {max(per_um) * 2 * PITCH_UM / 1000:.3f} ns there")
        lines.append(f"  worst whole fix, gates included: {worst_total['before'] - worst_total['after']:.3f} ns at site "
                     f"{worst_total['index']} ({worst_total['distance']:.1f} um)")
        for label, group in (("strength 1", [row for row in measured if row["driver"].endswith("_1")]),
                             ("stronger", [row for row in measured if not row["driver"].endswith("_1")])):
            if group:
                rates = [row["per_um"] for row in group]
                lines.append(f"  sites whose D pin was driven by a {label} cell: {len(group)}, "
                             f"mean {sum(rates) / len(rates):.2f} ps/um, worst {max(rates):.2f} ps/um")
        gates = [row["gates"] for row in measured]
        lines.append(f"  the two gates alone: {min(gates):.0f} to {max(gates):.0f} ps")
        absorbing = [row for row in measured if row["before"] >= ABSORB_NS]
        negative = [row for row in absorbing if row["after"] <= 0]
        if absorbing:
            least = min(absorbing, key=lambda row: row["after"])
            lines.append(f"  sites at {ABSORB_NS} ns or more before: {len(absorbing)}, {len(absorbing) - len(negative)} "
                         f"kept positive slack, least {least['after']:.3f} ns at site {least['index']}")
        for row in negative:
            lines.append(f"  NEGATIVE site {row['index']} {row['endpoint']}: {row['before']:.3f} -> {row['after']:.3f} ns")
        under = [row for row in measured if row["before"] < ABSORB_NS]
        if under:
            lines.append(f"  sites under {ABSORB_NS} ns before: {len(under)}, "
                         f"{sum(row['after'] > 0 for row in under)} kept positive slack")
    if failed:
        lines.append("  FAIL: the failed sites were not measured, so the figures above cover only the others")

    calibration = os.path.join(folder, "calibration.txt")
    if os.path.exists(calibration):
        last = open(calibration).read().rstrip("\n").split("\n")[-1]
        lines.append("  estimate against extraction: " + last.removeprefix("Trial: "))
    else:
        lines.append("  FAIL: no calibration of the estimate against extraction")

    text = "\n".join(lines) + "\n"
    open(os.path.join(folder, "results.txt"), "w").write(text)
    print(text, end="")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
