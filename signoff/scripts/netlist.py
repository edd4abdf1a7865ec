# Structural Verilog and Liberty reading shared by the check scripts
import re


def cell_classes(liberty_text):
    """Flops with their clock pin, and one-input buffers and inverters with
    their input, output and whether they invert."""
    flops, passing = {}, {}
    for cell in re.split(r"\n\s*cell\s*\(", liberty_text)[1:]:
        name = cell.split(")")[0].strip().strip('"')
        clocked = re.search(r'\bff\s*\([^)]*\)\s*\{[^}]*clocked_on\s*:\s*"?([\w!]+)', cell)
        if clocked:
            flops[name] = clocked.group(1)
            continue
        pins = re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*direction\s*:\s*"?(\w+)"?\s*;'
                          r'(?:\s*function\s*:\s*"([^"]*)")?', cell)
        inputs = [pin for pin, direction, _ in pins if direction == "input"]
        outputs = [(pin, function.replace(" ", "")) for pin, direction, function in pins if direction == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            source, (output, function) = inputs[0], outputs[0]
            if function in (source, f"({source})"):
                passing[name] = (source, output, False)
            elif function in (f"!{source}", f"(!{source})", f"{source}'", f"({source})'"):
                passing[name] = (source, output, True)
    return flops, passing


def bit(expression):
    # An escaped name ends at a space, which may stand before its index
    expression = re.sub(r"\\(\S+)\s+(\[\d+\])", r"\1\2", expression.strip())
    return re.sub(r"\\(\S+)", r"\1", expression).replace(" ", "")


def _concatenation(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [bit(part) for part in expression[1:-1].split(",")]
    return [bit(expression)]


def read(path):
    """Instances as (cell, name, {pin: net}) and assigns as {left: right},
    one bit each, of every module in the file."""
    text = re.sub(r"//.*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    instances, alias = [], {}
    for statement in text.split(";"):
        statement = statement.strip()
        assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assign:
            left, right = _concatenation(assign.group(1)), _concatenation(assign.group(2))
            if len(left) == len(right):
                alias.update(zip(left, right))
            continue
        instance = re.match(r"(\\?\S+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance or instance.group(1) in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {pin: bit(net) for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)",
                                                          instance.group(3))}
        instances.append((instance.group(1), bit(instance.group(2)), pins))
    return instances, alias
