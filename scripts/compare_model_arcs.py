#!/usr/bin/env python3
# Timing model arcs against an earlier release

import argparse
import re
import sys

TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^)]*)\)\s*;')
JUDGED_TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def read_arcs(path):
    """Every table of every timing group, keyed by pin, related pin, type, condition and table."""
    print(f"compare_model_arcs: reading {path}", flush=True)
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    templates = {}
    tables = []
    arcs = {}
    stack = []
    timing = None
    group = None
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()].strip()
        if gap:
            sys.exit(f"compare_model_arcs: unparsed text in {path}: {gap[:60]}")
        position = match.end()
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip().strip('"')))
            group = {"variables": {}, "index_1": None, "index_2": None, "values": None}
            if match.group(1) == "timing":
                timing = {"related_pin": "", "timing_type": "", "timing_sense": "", "when": "", "sdf_cond": "", "tables": {}}
        elif match.group(3):
            kind, name = stack.pop()
            if kind == "lu_table_template":
                templates[name] = group
            elif timing is not None and kind != "timing":
                group["template"] = name
                timing["tables"][kind] = group
            elif kind == "timing":
                pin = next((group_name for group_kind, group_name in reversed(stack) if group_kind == "pin"), None)
                if pin is None:
                    sys.exit(f"compare_model_arcs: a timing group outside a pin in {path}")
                # An arc that the model gives twice, once under a condition,
                # keeps its condition in the key.
                condition = " ".join(filter(None, (timing["when"], timing["sdf_cond"])))
                for table, values in timing["tables"].items():
                    key = (pin, timing["related_pin"], timing["timing_type"], timing["timing_sense"], condition, table)
                    if key in arcs:
                        sys.exit(f"compare_model_arcs: {' '.join(key)} twice in {path}")
                    arcs[key] = values
                timing = None
            group = {"variables": {}, "index_1": None, "index_2": None, "values": None}
        elif match.group(4):
            if timing is not None and match.group(4) in timing and stack and stack[-1][0] == "timing":
                timing[match.group(4)] = match.group(5).strip().strip('"')
            elif match.group(4).startswith("variable_"):
                group["variables"][match.group(4)] = match.group(5).strip()
        elif match.group(6) in ("index_1", "index_2", "values"):
            group[match.group(6)] = numbers(match.group(7))
    if text[position:].strip() or stack:
        sys.exit(f"compare_model_arcs: {path} ends inside a group or with unparsed text")
    if not arcs:
        sys.exit(f"compare_model_arcs: no timing arcs in {path}")

    # Give each table its axes, from the table or from its template
    for key, table in arcs.items():
        template = templates.get(table["template"], {"variables": {}, "index_1": None, "index_2": None})
        axes = []
        for number in ("1", "2"):
            index = table["index_" + number] or template["index_" + number]
            variable = template["variables"].get("variable_" + number)
            if index is not None and variable is not None:
                axes.append((variable, index))
        size = 1
        for variable, index in axes:
            size *= len(index)
        if table["values"] is None or len(table["values"]) != size:
            sys.exit(f"compare_model_arcs: {' '.join(key)} in {path} has {len(table['values'] or [])} values for axes of {size}")
        arcs[key] = (axes, table["values"])
    return arcs


def interpolate(axes, values, point):
    """Table value at a point of named variables, linear between and beyond the index."""
    if not axes:
        return values[0]
    (variable, index), rest = axes[0], axes[1:]
    stride = len(values) // len(index)
    if len(index) == 1:
        return interpolate(rest, values[:stride], point)
    x = point[variable]
    low = max(0, min(len(index) - 2, sum(1 for value in index if value <= x) - 1))
    first = interpolate(rest, values[low * stride:(low + 1) * stride], point)
    second = interpolate(rest, values[(low + 1) * stride:(low + 2) * stride], point)
    return first + (second - first) * (x - index[low]) / (index[low + 1] - index[low])


def grid(axes):
    """Every point of a table's axes, in the order of its values."""
    points = [{}]
    for variable, index in axes:
        points = [dict(point, **{variable: value}) for point in points for value in index]
    return points


def change_of(before, after):
    """Largest change of the later table at the earlier table's points."""
    before_axes, before_values = before
    after_axes, after_values = after
    if sorted(variable for variable, index in before_axes) != sorted(variable for variable, index in after_axes):
        return None
    changes = [interpolate(after_axes, after_values, point) - value for point, value in zip(grid(before_axes), before_values)]
    return max(changes, key=abs, default=0.0)


parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--limit", type=float, required=True, help="largest change of a delay or constraint, in ns")
arguments = parser.parse_args()

before = read_arcs(arguments.before)
after = read_arcs(arguments.after)
failures = []
for key in sorted(set(before) ^ set(after)):
    failures.append(f"{' '.join(key)} is in {'the earlier' if key in before else 'the later'} model only")

# Compare each table at the earlier table's points
changes = []
for key in sorted(set(before) & set(after)):
    change = change_of(before[key], after[key])
    if change is None:
        failures.append(f"{' '.join(key)} has other variables in the later model")
        continue
    changes.append((abs(change), change, key))
judged = [entry for entry in changes if entry[2][-1] in JUDGED_TABLES]
transitions = [entry for entry in changes if entry[2][-1] not in JUDGED_TABLES]
print(f"compare_model_arcs: {len(judged)} delay and constraint tables and {len(transitions)} transition tables compared")
for size, change, key in sorted(judged, reverse=True)[:8]:
    pin, related, kind, sense, condition, table = key
    print(f"compare_model_arcs: {pin} from {related or '-'} {kind} {sense} {condition} {table}: {1000 * change:+.1f} ps")
if transitions:
    size, change, key = max(transitions)
    print(f"compare_model_arcs: largest transition change {1000 * change:+.1f} ps ({' '.join(key)})")
for size, change, key in judged:
    if size > arguments.limit:
        failures.append(f"{' '.join(key)} changed by {1000 * change:+.1f} ps")
for failure in failures[:20]:
    print(f"compare_model_arcs: fail: {failure}")
print(f"MODEL ARCS {'FAIL' if failures else 'PASS'}: {len(failures)} over the {1000 * arguments.limit:.0f} ps limit or unmatched")
sys.exit(1 if failures else 0)
