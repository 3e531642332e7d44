#!/usr/bin/env python3
# ============================================================================
# rc_placement.py -- placement wire estimate against extraction
# ============================================================================
"""Usage: rc_placement.py DIR OUT RUN

DIR holds the extracted session's paths_extracted.txt and nets_extracted.txt
and the placement session's paths_estimated.txt and nets_estimated.txt
(rc_correlation.tcl with PARASITICS=placement, on the same database).
"""

import statistics
import sys


def read_values(path, kind, width):
    values = {}
    missing = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0] in ("#", "path"):
                continue
            if fields[0] == "missing":
                missing += 1
                continue
            if fields[0] != kind or len(fields) != width:
                sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
            values[tuple(fields[1:-1])] = float(fields[-1])
    if not values:
        sys.exit(f"{path}: no {kind} lines")
    return values, missing


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    directory, output, run = sys.argv[1:]

    nets_extracted, _ = read_values(f"{directory}/nets_extracted.txt", "net", 3)
    nets_estimated, nets_missing = read_values(f"{directory}/nets_estimated.txt", "net", 3)
    arcs_extracted, _ = read_values(f"{directory}/paths_extracted.txt", "arc", 4)
    arcs_estimated, arcs_missing = read_values(f"{directory}/paths_estimated.txt", "arc", 4)

    # Capacitance of long nets
    capacitance = [nets_extracted[name] / nets_estimated[name]
                   for name in nets_extracted
                   if name in nets_estimated and nets_estimated[name] > 0.0]
    within = sum(1 for ratio in capacitance if abs(1.0 / ratio - 1.0) <= 0.10)

    # Wire delay of the arcs that the estimate puts at 1 ps or more
    pairs = [(arcs_extracted[arc], arcs_estimated[arc])
             for arc in arcs_extracted if arc in arcs_estimated]
    delay = [extracted / estimated for extracted, estimated in pairs if estimated >= 1.0]
    if not capacitance or not delay:
        sys.exit("no net or arc found in both sessions")

    capacitance_median = statistics.median(capacitance)
    delay_median = statistics.median(delay)
    total_extracted = sum(extracted for extracted, _ in pairs)
    total_estimated = sum(estimated for _, estimated in pairs)

    lines = [
        "Placement wire estimate against extraction",
        f"run                    {run}",
        "estimate               Steiner trees with the kit's set_wire_rc -signal",
        "",
        f"long nets compared     {len(capacitance)} ({nets_missing} missing in the estimate)",
        f"capacitance median     {capacitance_median:.3f} extracted over estimated",
        f"within 10%             {100.0 * within / len(capacitance):.1f}%",
        f"arcs compared          {len(pairs)} ({arcs_missing} missing), {len(delay)} at 1 ps or more",
        f"wire delay median      {delay_median:.3f} extracted over estimated",
        f"wire delay total       {total_extracted:.1f} ps extracted, {total_estimated:.1f} ps estimated",
        "",
        "A factor f on both resistance and capacitance per um scales the wire",
        "capacitance by f, and the wire delay by less than f squared, since",
        "pin loads and vias take part of it.",
    ]
    text = "\n".join(lines) + "\n"
    with open(output, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
