"""Clock-net wire capacitance: global-route estimate against extraction.

Reads two files of clock_wires.tcl (ESTIMATE at grt, EXTRACTED at route)
and writes, for the nets with a non-default rule and for the others, the
summed wire capacitance of each and their ratio, the median ratio of the
nets over 0.5 fF, and the ten nets of each kind with the highest ratio.
"""

import statistics
import sys


def read(path):
    nets = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: not a clock_wires line: {line.rstrip()}")
            name, ruled, cap = fields
            nets[name] = (ruled == "1", float(cap.split("-")[0]))
    if not nets:
        sys.exit(f"{path}: no clock nets")
    return nets


def main():
    estimate_path, extracted_path, run, out = sys.argv[1:5]
    estimate = read(estimate_path)
    extracted = read(extracted_path)
    missing = sorted(set(estimate) ^ set(extracted))
    lines = [
        "Clock-net wire capacitance: global-route estimate against extraction",
        f"run                                {run}",
        f"nets in one file only              {len(missing)}",
        "",
        "kind                     nets  estimate (fF)  extracted (fF)  ratio  median ratio",
    ]
    worst = {}
    for ruled, kind in ((True, "non-default rule"), (False, "default rule")):
        names = [n for n in estimate if n in extracted and estimate[n][0] == ruled]
        if not names:
            sys.exit(f"no clock nets of kind {kind}")
        total_estimate = sum(estimate[n][1] for n in names)
        total_extracted = sum(extracted[n][1] for n in names)
        ratios = sorted(
            ((estimate[n][1] / extracted[n][1], n) for n in names if extracted[n][1] > 0.5),
            reverse=True)
        median = statistics.median(r for r, _ in ratios) if ratios else float("nan")
        lines.append(f"{kind:<22} {len(names):>6}  {total_estimate:>13.1f}  {total_extracted:>14.1f}"
                     f"  {total_estimate / total_extracted:>5.3f}  {median:>12.3f}")
        worst[kind] = ratios[:10]
    for kind, ratios in worst.items():
        lines += ["", f"Highest ratios, {kind}", " estimate (fF)  extracted (fF)  net"]
        for ratio, name in ratios:
            lines.append(f"{estimate[name][1]:>14.2f}  {extracted[name][1]:>14.2f}  {name}")
    with open(out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))


if __name__ == "__main__":
    main()
