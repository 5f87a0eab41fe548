#!/usr/bin/env python3
import re
import sys

GROUP_OPEN = re.compile(r"\s*(\w+)\s*\((.*)\)\s*\{\s*$")
GROUP_CLOSE = re.compile(r"\s*\}\s*$")
SIMPLE = re.compile(r'\s*(\w+)\s*:\s*("[^"]*"|[^\s";{}()]+)\s*;\s*$')
COMPLEX = re.compile(r"\s*(\w+)\s*\((.*)\)\s*;\s*$")
CLOCKED_TYPE = re.compile(r"(setup|hold|recovery|removal)_(rising|falling)$|(rising|falling)_edge$")


class ParseError(Exception):
    pass


class Group:
    def __init__(self, kind, header, number):
        self.kind = kind
        self.number = number
        self.header = header
        self.items = []
        self.attributes = {}
        self.close = None

    def text(self):
        parts = [self.header]
        for item in self.items:
            parts.append(item.text() if isinstance(item, Group) else item)
        parts.append(self.close)
        return "".join(parts)


# PARSING
def statement(lines, index):
    text = lines[index]
    end = index
    while text.rstrip("\n").endswith("\\"):
        end += 1
        if end == len(lines):
            raise ParseError(f"line {index + 1}: continuation runs past the end of the file")
        text += lines[end]
    return text, end + 1


def parse(lines):
    stack = []
    root = None
    index = 0
    while index < len(lines):
        line = lines[index]
        number = index + 1
        if not line.strip():
            if not stack:
                raise ParseError(f"line {number}: blank line outside the library group")
            stack[-1].items.append(line)
            index += 1
            continue

        opened = GROUP_OPEN.match(line)
        if opened:
            if root is not None and not stack:
                raise ParseError(f"line {number}: second top-level group")
            group = Group(opened.group(1), line, number)
            if stack:
                stack[-1].items.append(group)
            else:
                root = group
            stack.append(group)
            index += 1
            continue

        if GROUP_CLOSE.match(line):
            if not stack:
                raise ParseError(f"line {number}: closing brace outside any group")
            stack.pop().close = line
            index += 1
            continue

        if not stack:
            raise ParseError(f"line {number}: statement outside the library group")
        text, index = statement(lines, index)
        joined = text.replace("\\\n", " ")
        simple = SIMPLE.match(joined)
        if simple:
            stack[-1].attributes[simple.group(1)] = simple.group(2).strip('"')
        elif not COMPLEX.match(joined):
            raise ParseError(f"line {number}: unparsed statement: {line.strip()}")
        stack[-1].items.append(text)

    if stack:
        raise ParseError(f"group {stack[-1].kind} from line {stack[-1].number} is not closed")
    if root is None or root.kind != "library":
        raise ParseError("no library group")
    return root


# SORTING
# The static timer writes the setup, hold and clock-to-output arcs of a model
# pin in the address order of its clock edge objects, which moves with the
# heap and so with the size of the environment. These groups are sorted in
# the slots the writer gave them, and every other line keeps its place.
# Related pins go in reverse name order, which keeps hclk ahead of clk as the
# typical views had it before this sort.
def clocked(group):
    return isinstance(group, Group) and group.kind == "timing" \
        and CLOCKED_TYPE.match(group.attributes.get("timing_type", "")) is not None


def related_pin(group):
    if "related_pin" not in group.attributes:
        raise ParseError(f"line {group.number}: clocked arc without related_pin")
    return group.attributes["related_pin"]


def edge_key(group):
    timing_type = group.attributes["timing_type"]
    return "falling" in timing_type, timing_type, group.text()


def sort_pins(group):
    count = 0
    if group.kind == "pin":
        slots = [position for position, item in enumerate(group.items) if clocked(item)]
        ordered = sorted((group.items[position] for position in slots), key=edge_key)
        ordered.sort(key=related_pin, reverse=True)
        for position, item in zip(slots, ordered):
            if group.items[position] is not item:
                count += 1
            group.items[position] = item
    for item in group.items:
        if isinstance(item, Group):
            count += sort_pins(item)
    return count


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sort_timing_groups.py SOURCE TARGET")
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as stream:
        text = stream.read()
    if not text.endswith("\n"):
        sys.exit(f"sort_timing_groups: {source}: last line is not terminated")
    lines = text.splitlines(keepends=True)
    try:
        library = parse(lines)
        moved = sort_pins(library)
    except ParseError as error:
        sys.exit(f"sort_timing_groups: {source}: {error}")

    result = library.text()
    if sorted(result.splitlines()) != sorted(text.splitlines()):
        sys.exit(f"sort_timing_groups: {source}: sorting changed the set of lines")
    with open(target, "w") as stream:
        stream.write(result)
    print(f"{moved} timing groups moved")


if __name__ == "__main__":
    main()
