#!/usr/bin/env python3
import argparse
import collections
import re
import sys

KINDS = [
    "clock buffers",
    "clock-gate clones",
    "hold buffers",
    "slew, load and fanout buffers",
    "setup repair buffers",
    "setup repair logic",
    "port buffers",
    "tie cells",
    "antenna diodes",
    "other added cells",
    "resized cells",
    "scan flop swaps",
    "fill cells",
    "tap cells",
    "synthesized cells removed",
]

# Plain cells and their scan twins, as the scan swap pairs them.
SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}

# Prefixes that the repair steps give the cells they insert.
NEW_PREFIXES = [
    (r"clkbuf_", "clock buffers"),
    (r"hold\d", "hold buffers"),
    (r"(load_slew|fanout|split|wire|max_cap|max_length)\d", "slew, load and fanout buffers"),
    (r"rebuffer\d", "setup repair buffers"),
    (r"remap\d", "setup repair logic"),
    (r"(input|output)\d", "port buffers"),
]


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\(", re.M)
    with open(path) as source:
        for master, name in pattern.findall(source.read()):
            cells[plain(name)] = master
    if not cells:
        sys.exit(f"closure-cells: no cell instances read from {path}")
    return cells


def read_def(path):
    cells = {}
    inside = False
    declared = None
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                inside = True
                continue
            if inside and line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("-"):
                match = pattern.match(line)
                if not match:
                    sys.exit(f"closure-cells: unread component line in {path}: {line.strip()}")
                cells[plain(match.group(1))] = match.group(2)
    if declared is None or declared != len(cells):
        sys.exit(f"closure-cells: {path} declares {declared} components, {len(cells)} were read")
    return cells


def kind_of(name, master, synth):
    if master.startswith(("sg13g2_fill_", "sg13g2_decap_")):
        return "fill cells"
    if "tap" in master:
        return "tap cells"
    if master.startswith("sg13g2_antenna"):
        return "antenna diodes"
    if name in synth:
        before = synth[name]
        if before == master:
            return None
        if SCAN_TWINS.get(before) == master:
            return "scan flop swaps"
        return "resized cells"
    if "lgcp" in master:
        return "clock-gate clones"
    if master.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
        return "tie cells"
    for prefix, kind in NEW_PREFIXES:
        if re.match(prefix, name):
            return kind
    return "other added cells"


def census(cells, synth):
    counts = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    others = []
    for name, master in cells.items():
        kind = kind_of(name, master, synth)
        if kind:
            counts[kind] += 1
            masters[kind][master] += 1
            if kind == "other added cells":
                others.append(name)
    removed = [name for name in synth if name not in cells]
    counts["synthesized cells removed"] = len(removed)
    for name in removed:
        masters["synthesized cells removed"][synth[name]] += 1
    return counts, masters, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--report", required=True)
    parser.add_argument("stages", nargs="+", help="NAME=DEF in flow order, the final one last")
    args = parser.parse_args()

    synth = read_netlist(args.synth)
    rows = []
    for stage in args.stages:
        name, _, path = stage.partition("=")
        if not path:
            sys.exit(f"closure-cells: {stage} is not NAME=DEF")
        rows.append((name, census(read_def(path), synth)))

    final_name, (final_counts, final_masters, others) = rows[-1]
    lines = [f"synthesized netlist {args.synth}: {len(synth)} instances"]
    widths = max(len(kind) for kind in KINDS)
    lines.append(f"{'kind':{widths}} " + " ".join(f"{name:>13}" for name, _ in rows))
    for kind in KINDS:
        lines.append(f"{kind:{widths}} " + " ".join(f"{counts[kind]:>13,}" for _, (counts, _, _) in rows))
    added = sum(final_counts[kind] for kind in KINDS[:10])
    lines.append(f"cells added after synthesis at {final_name}, fill and swaps aside: {added:,}")
    lines.append("")
    lines.append(f"Masters at {final_name}, the three most common of each kind:")
    for kind in KINDS:
        if final_counts[kind]:
            common = ", ".join(f"{master} {count:,}" for master, count in final_masters[kind].most_common(3))
            lines.append(f"  {kind}: {common}")
    if others:
        lines.append(f"  other added cells, such as: {' '.join(sorted(others)[:5])}")

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
