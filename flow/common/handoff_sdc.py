#!/usr/bin/env python3
"""Self-contained hand-off SDC from the project's SDC and handoff_sdc.tcl's arrivals"""
import argparse
import hashlib
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
KIT_PREFIX = "sg13g2_stdcell_"
BUDGET = re.compile(r"\s*set (\w+) \[at_mean_arrival (\w+)\]\s*")


def read_arrivals(paths):
    corners = {}
    for path in paths:
        clocks = {}
        with open(path) as lines:
            for line in lines:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "corner":
                    corner, source, netlist, spef = fields[1:]
                else:
                    clock, pin, late, early = fields[1:]
                    clocks[clock] = (pin, float(late), float(early))
        corners[corner] = dict(source=source, netlist=netlist, spef=spef, clocks=clocks)
    if sorted(corners) != sorted(CORNERS):
        sys.exit(f"handoff_sdc: arrivals of {sorted(corners)}, not of {CORNERS}")
    for field in ("source", "netlist"):
        if len({corners[corner][field] for corner in CORNERS}) != 1:
            sys.exit(f"handoff_sdc: the corners were measured on different {field} files")
    return corners


def tcl_words(line):
    words, word, depth = [], "", 0
    for char in line:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def shifted(value, sign, name):
    match = re.fullmatch(r"\[expr \{(.*)\}\]", value)
    inner = match.group(1) if match else value
    if re.search(r"[?<>=&|]", inner):
        sys.exit(f"handoff_sdc: cannot add a clock arrival to {value}")
    if inner == "0":
        return f"${name}" if sign == "+" else f"[expr {{-${name}}}]"
    return f"[expr {{{inner} {sign} ${name}}}]"


# set_input_delay {*}$outside -max VALUE PORTS becomes -clock CLOCK with the
# arrival added to VALUE, and subtracted for an output
def port_delay(line, budgets):
    words = tcl_words(line)
    command = words[0]
    reference = [word for word in words if word.startswith("{*}$") and word[4:] in budgets]
    sides = [word for word in words if word in ("-max", "-min")]
    if command not in ("set_input_delay", "set_output_delay") or len(reference) != 1 or len(sides) != 1:
        sys.exit(f"handoff_sdc: cannot resolve '{line.strip()}'")
    if any(word in ("-clock", "-clock_fall", "-reference_pin", "-add_delay") for word in words):
        sys.exit(f"handoff_sdc: unexpected option in '{line.strip()}'")
    clock = budgets[reference[0][4:]]
    arrival = f"{clock}_late" if sides[0] == "-max" else f"{clock}_early"
    sign = "+" if command == "set_input_delay" else "-"
    value = words.index(sides[0]) + 1
    words[value] = shifted(words[value], sign, arrival)
    words[words.index(reference[0])] = f"-clock {clock}"
    indent = line[: len(line) - len(line.lstrip())]
    return indent + " ".join(words)


def arrival_table(corners, clocks):
    lines = [
        "# Clock arrival in ns at the register nearest the mean, late and early,",
        "# on the final layout at each corner. -max delays take the late arrival",
        "# and -min delays the early one. The corner is that of the kit's Liberty",
        "# in the session, unless sdc_corner names it before read_sdc.",
    ]
    for corner in CORNERS:
        for clock in clocks:
            lines.append(f"#   {corner} {clock}: {corners[corner]['clocks'][clock][0]}")
    lines.append("set reference_arrivals {")
    for corner in CORNERS:
        entries = " ".join(f"{clock} {{{corners[corner]['clocks'][clock][1]:.6f} "
                           f"{corners[corner]['clocks'][clock][2]:.6f}}}" for clock in clocks)
        lines.append(f"  {corner} {{{entries}}}")
    lines += [
        "}",
        "if {[info exists ::sdc_corner]} {",
        "  set reference_corner $::sdc_corner",
        "} else {",
        f"  set reference_corner [lmap lib [get_libs -quiet {KIT_PREFIX}*] "
        f"{{regsub {{^{KIT_PREFIX}}} [get_name $lib] {{}}}}]",
        "}",
        "if {[llength $reference_corner] != 1 || ![dict exists $reference_arrivals $reference_corner]} {",
        '  error "corner \'$reference_corner\' is not one of [dict keys $reference_arrivals],'
        ' expected one kit library in the session or sdc_corner set"',
        "}",
        "",
        "# The arrivals are those of the routed clock trees",
        "set_propagated_clock [all_clocks]",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("arrivals", nargs="+", help="handoff_sdc.tcl output, one a corner")
    args = parser.parse_args()

    corners = read_arrivals(args.arrivals)
    source = corners[CORNERS[0]]["source"]
    netlist = corners[CORNERS[0]]["netlist"]
    with open(netlist, "rb") as data:
        netlist_sum = hashlib.sha256(data.read()).hexdigest()
    with open(source) as text:
        lines = text.read().splitlines()

    # Each clock's budget variable, from set NAME [at_mean_arrival CLOCK]
    budgets = {}
    for line in lines:
        match = BUDGET.fullmatch(line)
        if match:
            budgets[match.group(1)] = match.group(2)
    clocks = list(dict.fromkeys(budgets.values()))
    for corner in CORNERS:
        if sorted(corners[corner]["clocks"]) != sorted(clocks):
            sys.exit(f"handoff_sdc: {corner} has reference pins of {sorted(corners[corner]['clocks'])},"
                     f" the SDC budgets {sorted(clocks)}")
    for clock in clocks:
        if re.search(rf"\${clock}_(late|early)\b", "\n".join(lines)):
            sys.exit(f"handoff_sdc: the SDC already uses ${clock}_late or ${clock}_early")

    spef = ", ".join(corners[corner]["spef"] for corner in CORNERS)
    out = [
        f"# Generated file, do not edit: change {source} and generate it again",
        f"# flow/common/handoff_sdc.tcl and handoff_sdc.py, from {source} on {netlist} (sha256 {netlist_sum})"
        f" with {spef}",
    ]
    for line in lines:
        code = "" if line.lstrip().startswith("#") else line
        match = BUDGET.fullmatch(line)
        if re.fullmatch(r"\s*source\s+\S*/sdc\.tcl\s*", line):
            out += arrival_table(corners, clocks)
        elif match:
            clock = match.group(2)
            out.append(f"lassign [dict get $reference_arrivals $reference_corner {clock}] {clock}_late {clock}_early")
        elif any(re.search(rf"\${name}\b", code) for name in budgets):
            out.append(port_delay(line, budgets))
        elif re.search(r"\b(source|at_mean_arrival|mean_clock_arrival)\b", code):
            sys.exit(f"handoff_sdc: cannot resolve '{line.strip()}'")
        else:
            out.append(line)

    with open(args.out, "w") as sdc:
        sdc.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
