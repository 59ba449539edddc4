#!/usr/bin/env python3
import argparse
import csv
import re
import tomllib

CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|delaybuf_|ctl_clk_delay|clk_root|memory_clock_|clock_lift_)")
REPAIR_NAMES = re.compile(r"^(place|wire|load_slew|eco_slew|rebuffer|split|clone|input|output|max_|fanout|gain|eco)")
REGISTER_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
GROUPS = ["clock tree", "registers", "hold buffers", "other repair buffers", "other logic", "macros"]


def group_of(name, cell):
    if cell.startswith(("fakeram", "fakeregfile")):
        return "macros"
    if cell.startswith("ICG") or CLOCK_NAMES.match(name):
        return "clock tree"
    if REGISTER_CELLS.match(cell):
        return "registers"
    if name.startswith(("hold", "eco_hold_", "eco_late_hold_")):
        return "hold buffers"
    if REPAIR_NAMES.match(name) and re.match(r"^(BUF|INV|HB)", cell):
        return "other repair buffers"
    return "other logic"


def main():
    parser = argparse.ArgumentParser(description="power of sign-off's instance table by group of cells")
    parser.add_argument("table", help="instances.tsv of sign-off's power check")
    parser.add_argument("--limits", help="limits file whose [power.macro_mw] is added to each macro")
    args = parser.parse_args()

    macro_mw = {}
    if args.limits:
        with open(args.limits, "rb") as file:
            macro_mw = tomllib.load(file).get("power", {}).get("macro_mw", {})

    cells = dict.fromkeys(GROUPS, 0)
    parts = {group: [0.0, 0.0, 0.0] for group in GROUPS}
    added = 0.0
    with open(args.table) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            if row["cell"].startswith(("FILLER", "TAPCELL")):
                continue
            group = group_of(row["instance"], row["cell"])
            cells[group] += 1
            for index, key in enumerate(("internal_w", "switching_w", "leakage_w")):
                parts[group][index] += float(row[key]) * 1e3
            if group == "macros":
                extra = macro_mw.get(row["cell"], 0.0)
                added += extra
                print(f"macro {row['instance']:24} {row['cell']:20} liberty {float(row['total_w']) * 1e3:6.3f} mW"
                      f"  drop analysis {float(row['total_w']) * 1e3 + extra:6.3f} mW")

    total = sum(sum(values) for values in parts.values())
    print(f"\n{'group':22} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8} {'share':>6}")
    for group in GROUPS:
        internal, switching, leakage = parts[group]
        power = internal + switching + leakage
        print(f"{group:22} {cells[group]:7d} {internal:9.3f} {switching:9.3f} {leakage:8.3f} {power:8.3f} {power / total * 100:5.1f}%")
    print(f"{'all':22} {sum(cells.values()):7d} {'':9} {'':9} {'':8} {total:8.3f}")
    if added:
        print(f"{'macro_mw added':22} {'':7} {'':9} {'':9} {'':8} {added:8.3f}")
        print(f"{'drop analysis':22} {'':7} {'':9} {'':9} {'':8} {total + added:8.3f}")


if __name__ == "__main__":
    main()
