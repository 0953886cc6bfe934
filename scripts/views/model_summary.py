# Timing at the pins from the chip models

import re
import sys

LOAD_PF = 5.0


def fail(text):
    print(f"[views] FAIL {text}")
    sys.exit(1)


def interpolate(index, values, x):
    for low in range(len(index) - 1):
        if index[low] <= x <= index[low + 1]:
            share = (x - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    fail(f"load {x} pF outside the table {index}")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.\d+(?:e-?\d+)?", text)]


def arcs(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = {}
    for pin, body in re.findall(r'pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        for group in re.findall(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            kind = re.search(r"timing_type : (\w+);", group).group(1)
            related = re.search(r'related_pin : "([^"]+)";', group)
            related = related.group(1) if related else pin
            if kind in ("rising_edge", "falling_edge"):
                tables = re.findall(r"cell_(?:rise|fall)\(template_\d+\) \{\s*index_1\(\"([^\"]+)\"\);\s*values\(\"([^\"]+)\"\);", group)
                if len(tables) != 2:
                    fail(f"{path}: {pin} has {len(tables)} delay tables")
                value = max(interpolate(numbers(index), numbers(values), LOAD_PF) for index, values in tables)
            else:
                constraints = re.findall(r"(?:rise|fall)_(?:constraint|\w*)\(scalar\) \{\s*values\(\"([^\"]+)\"\);", group) \
                    or re.findall(r"cell_(?:rise|fall)\(scalar\) \{\s*values\(\"([^\"]+)\"\);", group)
                if not constraints:
                    fail(f"{path}: {pin} {kind} has no values")
                value = max(float(value) for value in constraints)
            found[(pin, kind, related)] = value
    if not found:
        fail(f"{path}: no timing arcs")
    return found


def main():
    if len(sys.argv) < 3:
        fail("usage: model_summary.py OUT MODEL...")
    out_path = sys.argv[1]
    models = [arcs(path) for path in sys.argv[2:]]
    corners = [re.sub(r".*gouda_trk_func_(\w+)\.lib$", r"\1", path) for path in sys.argv[2:]]
    keys = sorted(set().union(*models), key=lambda key: (key[2], key[1], key[0]))
    lines = [f"{'pin':16} {'arc':22} {'clock pin':10} " + " ".join(f"{corner:>16}" for corner in corners)]
    for key in keys:
        values = [f"{model[key]:16.3f}" if key in model else f"{'-':>16}" for model in models]
        lines.append(f"{key[0]:16} {key[1]:22} {key[2]:10} " + " ".join(values))
    lines.append(f"values in ns: the larger of rise and fall; output delays at {LOAD_PF} pF")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(f"[views] {line}" for line in lines))


main()
