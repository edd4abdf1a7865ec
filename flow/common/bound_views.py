"""Liberty view of a level with margins that keep it from timing better than the layout."""
import argparse
import pathlib
import re
import sys

CHECKS = ["setup_rise", "setup_fall", "hold_rise", "hold_fall"]
NUMBER = r"(-?\d+\.\d+|none)"
PIN_LINE = re.compile(rf"^pin (\S+) (input|output)" + rf" {NUMBER}" * 8 + "$")
DERATE = re.compile(r"^\s*set_timing_derate -(early|late) -cell_delay ([0-9.]+)\s*$", re.M)
GUARD = 0.0005
PLATEAU = 0.002
TOLERANCE = 0.005

# Check tables over the data transition at the pin, in ns
SLEW_INDEX = (0.0, 3.0)
TEMPLATE = "check_slew"


def number(text):
    return None if text == "none" else float(text)


def read_pins(path, strip):
    """Slacks and input transitions of each pin instance, by check, with the
    session's mode and whether it set its own input transition."""
    if not path.exists():
        sys.exit(f"bound_views: {path} is missing")
    pins = {}
    mode = None
    loaded = False
    for line in path.read_text().splitlines():
        if line.startswith("session "):
            mode = line.split()[2]
        elif line.startswith("drive "):
            loaded = True
        if not line.startswith("pin "):
            continue
        match = PIN_LINE.match(line)
        if not match:
            sys.exit(f"bound_views: {path}: cannot read '{line}'")
        name, direction = match.group(1, 2)
        instance = ""
        if strip:
            instance, name = name.split("/", 1)
        values = [number(text) for text in match.groups()[2:]]
        entry = pins.setdefault(name, {"direction": direction, "instances": {}})
        entry["instances"][instance] = (values[:4], values[4:])
    if not pins or mode is None:
        sys.exit(f"bound_views: {path} has no session or pin lines")
    return pins, mode, loaded


def differences(pairs, strip):
    """Per pin and check, (view transition, view - flat slack, mode, set
    transition) of every instance and run."""
    found = {}
    for models_path, flat_path in pairs:
        models, mode, loaded = read_pins(models_path, strip)
        flat = read_pins(flat_path, strip)[0]
        if set(models) != set(flat):
            sys.exit(f"bound_views: {models_path} and {flat_path} name other pins")
        for name, entry in models.items():
            record = found.setdefault(name, {"direction": entry["direction"],
                                             "points": {check: [] for check in CHECKS}, "unbounded": []})
            for instance, (view_slacks, slews) in entry["instances"].items():
                flat_slacks = flat[name]["instances"][instance][0]
                for check, view, layout, slew in zip(CHECKS, view_slacks, flat_slacks, slews):
                    if layout is None:
                        continue
                    if view is None:
                        record["unbounded"].append(f"{check} at {instance or name} in {models_path.name}")
                        continue
                    record["points"][check].append((slew, view - layout, mode, loaded))
    return found


def envelope(points):
    """Line over the transition that bounds every point, with the least pessimism
    left at the worst of them. The best slope joins two of the points."""
    points = [(slew, excess) for slew, excess, _, _ in points]
    if any(slew is None for slew, _ in points):
        sys.exit("bound_views: an input without its transition")
    slopes = {0.0}
    for slew, excess in points:
        for other_slew, other_excess in points:
            if other_slew - slew > 0.01:
                slopes.add((other_excess - excess) / (other_slew - slew))

    def spread(slope):
        rest = [excess - slope * slew for slew, excess in points]
        return max(rest) - min(rest)

    slope = min(sorted(slopes), key=spread)
    offset = max(excess - slope * slew for slew, excess in points) + GUARD
    return offset, slope, spread(slope) + GUARD


def kit_breaks(path):
    """Transitions at which the kit's delay and check tables change slope: the
    first index of every table template over an input or constrained pin's
    transition."""
    breaks = set()
    for body in re.findall(r"lu_table_template\s*\(\w+\)\s*\{(.*?)\}", path.read_text(), re.S):
        variable = re.search(r"variable_1\s*:\s*(\w+)", body)
        index = re.search(r'index_1\s*\("([^"]+)"\)', body)
        if variable and index and variable.group(1) in ("input_net_transition", "constrained_pin_transition"):
            breaks |= {float(value) for value in index.group(1).split(",")}
    if not breaks:
        sys.exit(f"bound_views: no transition index in {path}")
    return sorted(breaks)


def line_through(left, right):
    (x0, y0), (x1, y1) = left, right
    return lambda x: y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def slew_table(points, breaks):
    """Check margin over the transition, at the fitted transitions and wherever
    a run saw one. The runs with a set transition give a curve over it, and
    another mode stands above it by its own excess over the same mode under the
    constraints' drive. The runs under the constraints' drive are bounded at
    their own transition as well."""
    if any(slew is None for slew, _, _, _ in points):
        sys.exit("bound_views: an input without its transition")
    fitted = {}
    for slew, excess, _, loaded in points:
        if loaded:
            fitted[round(slew, 4)] = max(excess, fitted.get(round(slew, 4), excess))
    if len(fitted) < 2:
        offset, slope, spread = envelope(points)
        return [(slew, offset + slope * slew) for slew in SLEW_INDEX], spread
    known = sorted(fitted.items())

    # Flat timing follows the kit's tables, which are linear between their
    # index points, and a setup excess bends down as the transition grows.
    # A chord between two runs can then pass under a bend, so each bend gets
    # the lower of the neighbouring chords extended, and never less than its
    # own chord (hold excess bends up).
    inner = dict(known)
    for position, (left, right) in enumerate(zip(known, known[1:])):
        chord = line_through(left, right)
        lines = [line_through(known[position - 1], left)] if position > 0 else []
        lines += [line_through(right, known[position + 2])] if position + 2 < len(known) else []
        for point in breaks:
            if left[0] < point < right[0] and lines:
                inner[point] = max(chord(point), min(line(point) for line in lines))
    inner_slews, inner_values = zip(*sorted(inner.items()))

    # Outside the fitted transitions the end chords go on
    def curve(slew):
        if known[0][0] <= slew <= known[-1][0]:
            return interpolate(inner_slews, inner_values, slew)
        return interpolate([point for point, _ in known], [value for _, value in known], slew)

    # Mode excess at the constraints' drive, against the curve's mode there
    mode_of_curve = next(mode for _, _, mode, loaded in points if loaded)
    driven = [(slew, excess, mode) for slew, excess, mode, loaded in points if not loaded]
    base = [excess - curve(slew) for slew, excess, mode in driven if mode == mode_of_curve]
    others = [excess - curve(slew) for slew, excess, mode in driven if mode != mode_of_curve]
    lift = max(0.0, max(others) - (max(base) if base else 0.0)) if others else 0.0

    # Each transition seen under the constraints' drive gets a flat stretch of
    # PLATEAU either side at its own margin. The logs give transitions to
    # 0.1 ps, and a single knot beside a kit index point 0.2 ps away made a
    # step of 27 ps over that gap, so a session whose pin saw a transition a
    # fraction of a picosecond off read 5.9 ps better than flat.
    driven_slews = {round(slew, 4) for slew, _, _ in driven}
    edges = {round(slew + side, 4) for slew in driven_slews for side in (-PLATEAU, PLATEAU)}
    knots = []
    for slew in sorted(set(SLEW_INDEX) | set(inner_slews) | driven_slews | edges):
        if slew < 0:
            continue
        at = [excess for point, excess, _ in driven if abs(round(point, 4) - slew) <= PLATEAU + 1e-9]
        knots.append((slew, max([curve(slew) + lift] + at) + GUARD))
    knot_slews = [slew for slew, _ in knots]
    margins = [margin for _, margin in knots]
    pessimism = max(interpolate(knot_slews, margins, slew) - excess for slew, excess, _, _ in points)
    return knots, pessimism


def delay_shift(setup, hold, late, early):
    """Clock-to-output shift at each load that timing saw, leaving the same
    excess of view over flat on both checks, with the largest excess and
    pessimism left."""
    if any(load is None for load, _ in setup + hold):
        sys.exit("bound_views: an output without its load")
    knots = []
    excess = pessimism = -1.0
    for load in sorted({round(load, 4) for load, _ in setup + hold}):
        at_setup = [better for point, better in setup if round(point, 4) == load]
        at_hold = [better for point, better in hold if round(point, 4) == load]
        if at_setup and at_hold:
            shift = (max(at_setup) - max(at_hold)) / (late + early)
        elif at_setup:
            shift = max(at_setup) / late
        else:
            shift = -max(at_hold) / early
        left = [max(at_setup) - late * shift] if at_setup else []
        left += [max(at_hold) + early * shift] if at_hold else []
        excess = max(excess, max(left) + GUARD)
        shift += GUARD / late if at_setup else -GUARD / early
        pessimism = max([pessimism] + [late * shift - better for better in at_setup] +
                        [-early * shift - better for better in at_hold])
        knots.append((load, shift))
    return knots, excess, pessimism


def delay_line(setup, hold, late, early):
    """Clock-to-output shift as a line over the load, for loads that the
    tables read as an effective capacitance, which leaves the least excess of
    view over flat in either check."""
    if any(load is None for load, _ in setup + hold):
        sys.exit("bound_views: an output without its load")

    def fit(slope):
        # Excess left at an offset: late shift lowers setup, early raises hold
        top_setup = max((excess - late * slope * load for load, excess in setup), default=None)
        top_hold = max((excess + early * slope * load for load, excess in hold), default=None)
        if top_hold is None:
            offset = top_setup / late
        elif top_setup is None:
            offset = -top_hold / early
        else:
            offset = (top_setup - top_hold) / (late + early)
        left = []
        if setup:
            left.append(top_setup - late * offset)
        if hold:
            left.append(top_hold + early * offset)
        return offset, max(left)

    # A slope needs loads to tell it; with one load the shift is flat
    loads = [load for load, _ in setup + hold]
    low, high = (-2.0, 2.0) if max(loads) - min(loads) > 0.002 else (0.0, 0.0)
    for _ in range(100):
        left = low + (high - low) / 3
        right = high - (high - low) / 3
        if fit(left)[1] <= fit(right)[1]:
            high = right
        else:
            low = left
    slope = (low + high) / 2
    offset, worst = fit(slope)
    offset += GUARD / late if setup else -GUARD / early
    excess = worst + GUARD
    pessimism = max([late * (offset + slope * load) - better for load, better in setup] +
                    [-early * (offset + slope * load) - better for load, better in hold])
    return offset, slope, excess, pessimism


def shift_at(knots, load):
    """Piecewise-linear shift over the knots, held beyond the ends."""
    if load <= knots[0][0]:
        return knots[0][1]
    for (left, left_shift), (right, right_shift) in zip(knots, knots[1:]):
        if load <= right:
            return left_shift + (right_shift - left_shift) * (load - left) / (right - left)
    return knots[-1][1]


def interpolate(index, values, point):
    """Linear interpolation of a table, extrapolated at the ends as OpenSTA does."""
    for position in range(len(index) - 1):
        if point <= index[position + 1] or position == len(index) - 2:
            left, right = index[position], index[position + 1]
            return values[position] + (values[position + 1] - values[position]) * (point - left) / (right - left)
    return values[0]


def margins(found, late, early, instances, breaks):
    """Check margins of inputs (offset and slope over the transition) and delay
    shifts of outputs, with the largest pessimism left at any instance."""
    result = {}
    misses = []
    for name, record in found.items():
        points = record["points"]
        for edge in ("rise", "fall"):
            setup = points[f"setup_{edge}"]
            hold = points[f"hold_{edge}"]
            if record["direction"] == "input":
                for check, data in (("setup", setup), ("hold", hold)):
                    if data and instances:
                        result[name, check, edge] = envelope(data)
                    elif data:
                        knots, pessimism = slew_table(data, breaks)
                        result[name, check, edge] = (knots, None, pessimism)
                continue

            # One delay table serves both checks and is derated at the level
            # above, late for setup and early for hold. The shift over the load
            # leaves the same excess on both, which the tolerance must cover.
            if not setup and not hold:
                continue
            setup = [(load, excess) for load, excess, _, _ in setup]
            hold = [(load, excess) for load, excess, _, _ in hold]
            # Instances see RC loads, which the tables read as an effective
            # capacitance, so a line over the load serves them. Runs with set
            # loads get the shift at each of those loads.
            if instances:
                offset, slope, excess, pessimism = delay_line(setup, hold, late, early)
            else:
                (offset, excess, pessimism), slope = delay_shift(setup, hold, late, early), None
            if excess > TOLERANCE:
                misses.append(f"{name} {edge}: {excess:+.4f} ns better than flat in setup or hold")
            result[name, "delay", edge] = (offset, slope, pessimism)
        for check in record["unbounded"]:
            misses.append(f"{name}: the view has no {check} where the layout has one")
    return result, misses


def complete_view(raw, out, found, header):
    """Copy of the view with a check for every pin and edge that flat timing
    checks and the view does not: the other edge's value where the pin has
    the check, else zero, for the margins to set."""
    missing = {}
    for name, record in found.items():
        if record["direction"] != "input" and record["unbounded"]:
            sys.exit(f"bound_views: output {name} has no slack with the view where flat has one:"
                     f" {record['unbounded'][0]}")
        for entry in record["unbounded"]:
            check, edge = entry.split()[0].split("_")
            missing.setdefault(name, set()).add((check, edge))
    lines = raw.read_text().splitlines()
    output = [f"/* {line} */" for line in header]
    index = 0
    added = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r'^(\s*)pin\("([^"]+)"\) \{', line)
        if not match or match.group(2) not in missing:
            output.append(line)
            index += 1
            continue
        indent, name = match.groups()
        end = next(position for position in range(index + 1, len(lines)) if lines[position] == indent + "}")
        block = lines[index:end]
        for check, edge in sorted(missing[name]):
            block, count = add_check(block, check, edge, indent)
            added += count
        output += block + [lines[end]]
        index = end + 1
    out.write_text("\n".join(output) + "\n")
    return added


def add_check(block, check, edge, indent):
    """One pin's lines with a check of that edge added."""
    kind = f"timing_type : {check}_rising;"
    other = "fall" if edge == "rise" else "rise"
    related = None
    start = None
    for position, line in enumerate(block):
        if re.match(r"^\s*timing\(\) \{$", line):
            start = position
            group_indent = line[: len(line) - len(line.lstrip())]
        elif start is not None and line == group_indent + "}":
            group = block[start:position]
            related = related or next(re.search(r'related_pin : "([^"]+)"', text).group(1)
                                      for text in group if "related_pin" in text)
            if any(kind in text for text in group):
                if any(text.strip() == f"{edge}_constraint(scalar) {{" for text in group):
                    sys.exit(f"bound_views: the view has the {check} check of the {edge} edge that timing did not see")
                copy = [f"{group_indent}  {edge}_constraint(scalar) {{", f'{group_indent}    values("0.00000");',
                        f"{group_indent}  }}"]
                for offset, text in enumerate(group):
                    if text.strip() == f"{other}_constraint(scalar) {{":
                        copy[1] = group[offset + 1]
                return block[:position] + copy + block[position:], 1
            start = None
    if related is None:
        return block, 0
    pad = indent + "  "
    addition = [f"{pad}timing() {{", f'{pad}  related_pin : "{related}";', f"{pad}  {kind}",
                f"{pad}  {edge}_constraint(scalar) {{", f'{pad}    values("0.00000");', f"{pad}  }}", f"{pad}}}"]
    return block + addition, 1


def write_view(raw, out, shifts, header):
    lines = raw.read_text().splitlines()
    output = [f"/* {line} */" for line in header]
    pin = None
    kind = None
    current = None
    template = False
    edited = set()
    index = ", ".join(f"{slew:.5f}" for slew in SLEW_INDEX)
    for line in lines:
        if re.match(r"^\s*lu_table_template\(", line) and not template:
            template = True
            output += [f"  lu_table_template({TEMPLATE}) {{", "    variable_1 : constrained_pin_transition;",
                       f'    index_1("{index}");', "  }"]
        match = re.match(r'^\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r"^\s*timing_type : (\w+);", line)
        if match:
            kind = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "delay"}.get(match.group(1))
        match = re.match(r"^(\s*)(rise|fall)_constraint\(scalar\)|^(\s*)cell_(rise|fall)\(", line)
        if match:
            current = (pin, kind, match.group(2) or match.group(4))
            if match.group(2) and current in shifts:
                line = line.replace("(scalar)", f"({TEMPLATE})")
                output.append(line)
                knots = shifts[current][0] if shifts[current][1] is None else None
                slews = ", ".join(f"{slew:.5f}" for slew, _ in knots) if knots else index
                output.append(f'{match.group(1)}  index_1("{slews}");')
                continue
        match = re.match(r'^(\s*)index_1\("([^"]+)"\);', line)
        if match and current and current[1] == "delay" and current in shifts:
            loads = [float(value) for value in match.group(2).split(",")]
            index_indent = match.group(1)
            if shifts[current][1] is None:
                continue
        match = re.match(r'^(\s*values\(")([^"]+)("\);\s*)$', line)
        if match and current:
            if current in shifts:
                values = [float(value) for value in match.group(2).split(",")]
                if current[1] == "delay" and shifts[current][1] is not None:
                    offset, slope, _ = shifts[current]
                    values = [value + offset + slope * load for value, load in zip(values, loads)]
                elif current[1] == "delay":
                    # The table gains the loads that timing saw as index points
                    knots = shifts[current][0]
                    points = sorted(set(loads) | {load for load, _ in knots})
                    values = [interpolate(loads, values, point) + shift_at(knots, point) for point in points]
                    output.append(f'{index_indent}index_1("{", ".join(f"{point:.5f}" for point in points)}");')
                elif shifts[current][1] is None:
                    values = [values[0] + margin for _, margin in shifts[current][0]]
                else:
                    offset, slope, _ = shifts[current]
                    values = [values[0] + offset + slope * slew for slew in SLEW_INDEX]
                line = match.group(1) + ", ".join(f"{value:.5f}" for value in values) + match.group(3)
                edited.add(current)
            current = None
        output.append(line)
    missing = [key for key in shifts if key not in edited]
    if missing:
        sys.exit(f"bound_views: no arc in {raw} for {missing[:5]}")
    out.write_text("\n".join(output) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--sdc", type=pathlib.Path, required=True)
    parser.add_argument("--kit", type=pathlib.Path, required=True, help="the corner's standard cell Liberty")
    parser.add_argument("--pair", nargs=2, type=pathlib.Path, action="append", required=True,
                        metavar=("MODELS_LOG", "FLAT_LOG"))
    parser.add_argument("--instances", action="store_true", help="pin names carry an instance path")
    parser.add_argument("--strict", action="store_true", help="fail on a miss")
    parser.add_argument("--table", type=pathlib.Path)
    parser.add_argument("--complete", action="store_true",
                        help="only add the checks that the view lacks, with no margins")
    args = parser.parse_args()

    derates = dict(DERATE.findall(args.sdc.read_text()))
    if set(derates) != {"early", "late"}:
        sys.exit(f"bound_views: {args.sdc} has no early and late cell derate")
    late = float(derates["late"])
    early = float(derates["early"])

    found = differences(args.pair, args.instances)
    if args.complete:
        added = complete_view(args.raw, args.out, found, [f"Generated by flow/common/bound_views.py from {args.raw},"
                                                          " with the checks that flat timing has and the view lacks."])
        print(f"bound_views: {args.out}: {added} checks added")
        return
    shifts, misses = margins(found, late, early, args.instances, kit_breaks(args.kit))

    rows = ["# pin, arc, edge, check margin at no transition (ns) and slope (ns/ns), check margin at each"
            " transition (ns:ns) or delay shift at each load (pF:ns), largest pessimism left (ns)"]
    for (name, kind, edge), (offset, slope, pessimism) in sorted(shifts.items()):
        if slope is None:
            knots = " ".join(f"{load:.4f}:{shift:+.4f}" for load, shift in offset)
            rows.append(f"{name} {kind} {edge} {knots} {pessimism:.4f}")
        else:
            rows.append(f"{name} {kind} {edge} {offset:+.4f} {slope:+.4f} {pessimism:.4f}")
    args.table.write_text("\n".join(rows) + "\n")

    header = [f"Generated by flow/common/bound_views.py from {args.raw}.",
              "Check margins over the data transition and clock-to-output shifts from flat",
              "timing of the final layout (" + ", ".join(f"{models.name} against {flat.name}"
                                                       for models, flat in args.pair) + ")."]
    write_view(args.raw, args.out, shifts, header)
    for miss in misses:
        print(f"bound_views: {miss}")
    worst = max(shifts.items(), key=lambda item: item[1][2])
    print(f"bound_views: {args.out}: {len(shifts)} arcs with margins, largest pessimism left"
          f" {worst[1][2]:.4f} ns ({' '.join(worst[0])}), {len(misses)} misses")
    sys.exit(1 if misses and args.strict else 0)


if __name__ == "__main__":
    main()
