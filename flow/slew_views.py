#!/usr/bin/env python3
"""Input slew tables for a timing view."""

import re
import sys

TEMPLATE = "input_slew_constraint"
CONSTRAINT_TYPES = ("setup_rising", "setup_falling", "hold_rising", "hold_falling",
                    "recovery_rising", "recovery_falling", "removal_rising", "removal_falling")


class Group:
    def __init__(self, head):
        self.head = head
        self.items = []

    def name(self):
        return self.head.split("(", 1)[0].strip()

    def argument(self):
        return self.head.split("(", 1)[1].rsplit(")", 1)[0].strip().strip('"')

    def groups(self, name=None):
        return [item for item in self.items if isinstance(item, Group) and (name is None or item.name() == name)]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(r"\s*%s\s*:\s*(.*?)\s*;?\s*$" % re.escape(name), item)
                if match:
                    return match.group(1).strip('"')
        return None


def fail(message):
    print(f"FAIL slew_views: {message}")
    sys.exit(1)


# Parse a Liberty file into nested groups
def parse(path):
    root = Group("root()")
    stack = [root]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            stripped = text.strip()
            if stripped.endswith("{"):
                group = Group(stripped[:-1].strip())
                stack[-1].items.append(group)
                stack.append(group)
            elif stripped == "}":
                if len(stack) == 1:
                    fail(f"{path}:{number}: unmatched closing brace")
                stack.pop()
            elif stripped:
                if "{" in stripped or "}" in stripped:
                    fail(f"{path}:{number}: cannot read the line '{stripped}'")
                stack[-1].items.append(stripped)
    if len(stack) != 1:
        fail(f"{path}: {len(stack) - 1} groups left open")
    return root


def write(group, handle, depth=0):
    for item in group.items:
        indent = "  " * depth
        if isinstance(item, Group):
            handle.write(f"{indent}{item.head} {{\n")
            write(item, handle, depth + 1)
            handle.write(f"{indent}}}\n")
        else:
            handle.write(f"{indent}{item}\n")


def scalar(group, where):
    values = [item for item in group.items if isinstance(item, str) and item.startswith("values")]
    if len(values) != 1 or "," in values[0]:
        fail(f"{where}: expected one scalar value")
    return float(re.search(r'"\s*([-0-9.eE+]+)\s*"', values[0]).group(1))


def pins(cell):
    for item in cell.groups():
        if item.name() == "pin":
            yield item
        elif item.name() == "bus":
            yield from item.groups("pin")


def constraint_tables(root):
    tables = {}
    for cell in root.groups("library")[0].groups("cell"):
        for pin in pins(cell):
            for number, timing in enumerate(pin.groups("timing")):
                if timing.attribute("timing_type") not in CONSTRAINT_TYPES:
                    continue
                for table in timing.groups():
                    if table.name() in ("rise_constraint", "fall_constraint"):
                        tables[(cell.argument(), pin.argument(), number, table.name())] = table
    return tables


# Blank the constraint values, which are the only text allowed to differ
def masked(root):
    tables = set(map(id, constraint_tables(root).values()))
    lines = []

    def walk(group):
        for item in group.items:
            if isinstance(item, Group):
                lines.append(item.head)
                if id(item) in tables:
                    lines.append("constraint")
                else:
                    walk(item)
            else:
                lines.append(item)
    walk(root)
    return lines


def main():
    if len(sys.argv) < 5 or len(sys.argv) % 2 != 1:
        fail("usage: slew_views.py OUTPUT MAX_TRANSITION SLEW LIB [SLEW LIB ...]")
    output = sys.argv[1]
    limit = float(sys.argv[2])
    pairs = [(float(sys.argv[index]), sys.argv[index + 1]) for index in range(3, len(sys.argv), 2)]
    slews = [slew for slew, _ in pairs]
    if slews != sorted(set(slews)) or len(slews) < 2:
        fail(f"slews {slews} must rise and be at least two")
    if slews[-1] < limit:
        fail(f"the last slew {slews[-1]} lies below the limit {limit}")

    # read every view of the sweep
    views = []
    for slew, path in pairs:
        print(f"slew_views: reading {path} ({slew:g} ps)")
        views.append(parse(path))
    base = views[0]
    reference = masked(base)
    for (slew, path), view in zip(pairs[1:], views[1:]):
        if masked(view) != reference:
            difference = next(index for index, (left, right) in enumerate(zip(reference, masked(view)))
                              if left != right)
            fail(f"{path} differs from {pairs[0][1]} outside the input constraints, at "
                 f"'{reference[difference]}'")

    # turn each scalar constraint into a table on the constrained pin's slew
    tables = [constraint_tables(view) for view in views]
    index = ", ".join(f"{slew:.5f}" for slew in slews)
    for key, table in tables[0].items():
        values = [scalar(sweep[key], f"{key}") for sweep in tables]
        table.head = f"{table.name()}({TEMPLATE})"
        table.items = [f'index_1("{index}");',
                       'values("' + ", ".join(f"{value:.5f}" for value in values) + '");']
    print(f"slew_views: {len(tables[0])} constraint tables over slews {slews}")

    # add the template and the inputs' slew limit
    library = base.groups("library")[0]
    template = Group(f"lu_table_template({TEMPLATE})")
    template.items = ["variable_1 : constrained_pin_transition;", f'index_1("{index}");']
    first_cell = library.items.index(library.groups("cell")[0])
    library.items.insert(first_cell, template)
    limited = 0
    for cell in library.groups("cell"):
        for pin in pins(cell):
            if pin.attribute("direction") == "input" and pin.attribute("clock") != "true":
                position = next(number for number, item in enumerate(pin.items)
                                if isinstance(item, str) and item.startswith("direction"))
                pin.items.insert(position + 1, f"max_transition : {limit:g};")
                limited += 1
    if limited == 0 or not tables[0]:
        fail("no input pin or constraint found")
    print(f"slew_views: max_transition {limit:g} on {limited} input pins")

    with open(output, "w") as handle:
        write(base, handle)
    print(f"slew_views: wrote {output}")


if __name__ == "__main__":
    main()
