"""Worst slack of each path group, top on the tile views against flat."""
import argparse
import pathlib
import re
import sys

GROUPS = ["top_clk", "top_to_tile", "tile_to_top", "tile_to_tile", "inputs", "outputs",
          "top_hclk", "clk_to_hclk", "hclk_to_clk", "all"]
MODES = ["func", "shift"]
SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
LINE = re.compile(r"^group (\w+) (setup|hold) (?:(none)|(-?\d+\.\d+) (\S+) (\S+))$")


def read_run(path):
    if not path.exists():
        sys.exit(f"model_compare: {path} is missing")
    slacks = {}
    for line in path.read_text().splitlines():
        if not line.startswith("group "):
            continue
        match = LINE.match(line)
        if not match:
            sys.exit(f"model_compare: {path}: cannot read '{line}'")
        name, check, none, slack = match.group(1, 2, 3, 4)
        slacks[name, check] = None if none else float(slack)
    for name in GROUPS:
        for check in ("setup", "hold"):
            if (name, check) not in slacks:
                sys.exit(f"model_compare: {path} has no {check} line for {name}")
    return slacks


def cell(value):
    return "--" if value is None else f"{value:+.3f}"


def difference(models, flat):
    if models is None or flat is None:
        return "--"
    return f"{models - flat:+.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    folder = parser.parse_args().folder

    # Slack in ns, and the models' figure less the flat one
    header = ["group", "setup models", "setup flat", "difference", "hold models", "hold flat", "difference"]
    widths = [14, 12, 12, 10, 12, 12, 10]
    rule = " ".join("=" * width for width in widths)
    for mode in MODES:
        runs = {(view, corner): read_run(folder / f"{view}.{mode}.{corner}.log")
                for view in ("models", "flat") for corner in (SLOW, FAST)}
        print(f"{mode}, setup at {SLOW} and hold at {FAST} (ns)")
        print()
        print(rule)
        print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
        print(rule)
        for name in GROUPS:
            setup = [runs[view, SLOW][name, "setup"] for view in ("models", "flat")]
            hold = [runs[view, FAST][name, "hold"] for view in ("models", "flat")]
            row = [name, cell(setup[0]), cell(setup[1]), difference(*setup),
                   cell(hold[0]), cell(hold[1]), difference(*hold)]
            print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        print(rule)
        print()


if __name__ == "__main__":
    main()
