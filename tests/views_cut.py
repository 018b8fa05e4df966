#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# views_cut.py    Timing view with table axes cut away
# ------------------------------------------------------------------------------
import re
import sys

TABLE = re.compile(r"^(\s*)(\w+)\((check_template|clock_output_template|clock_tree_template)\) \{$")
TEMPLATE = re.compile(r"^(\s*)lu_table_template\((\w+)\) \{$")


def numbers(text):
    return [value.strip() for value in text.split(",")]


def rows_of(lines):
    """Rows of a values() group that may run over several lines."""
    text = " ".join(line.strip().rstrip("\\") for line in lines)
    match = re.match(r'values\((.*)\);$', text)
    if not match:
        raise SystemExit(f"unparsed values: {text}")
    return [numbers(row) for row in re.findall(r'"([^"]*)"', match.group(1))]


def cut_table(indent, name, template, body, mode):
    """Lines of one table after the cut, or None where it stays."""
    index = {}
    values = []
    for line in body:
        match = re.match(r'^\s*index_(\d)\("([^"]*)"\);$', line)
        if match:
            index[match.group(1)] = match.group(2)
        else:
            values.append(line)
    rows = rows_of(values)
    inner = indent + "  "
    if mode == "scalar" and template == "check_template":
        return [f"{indent}{name}(scalar) {{", f'{inner}values("{rows[0][0]}");', f"{indent}}}"]
    if mode == "no-clock" and template == "check_template":
        column = ", ".join(row[0] for row in rows)
        return [f"{indent}{name}(check_template) {{", f'{inner}index_1("{index["1"]}");',
                f'{inner}values("{column}");', f"{indent}}}"]
    if mode == "no-clock" and template == "clock_output_template":
        return [f"{indent}{name}(clock_output_template) {{", f'{inner}index_1("{index["2"]}");',
                f'{inner}values("{", ".join(rows[0])}");', f"{indent}}}"]
    if mode == "no-clock" and template == "clock_tree_template":
        return [f"{indent}{name}(scalar) {{", f'{inner}values("{rows[0][0]}");', f"{indent}}}"]
    return None


def cut_template(indent, name, body, mode):
    """Template lines after the cut: 'no-clock' leaves one axis."""
    if mode != "no-clock" or name not in ("check_template", "clock_output_template"):
        return None
    lines = {}
    for line in body:
        match = re.match(r"^\s*(variable_\d|index_\d)", line)
        if match:
            lines[match.group(1)] = line.strip()
    inner = indent + "  "
    if name == "check_template":
        kept = [lines["variable_1"], lines["index_1"]]
    else:
        kept = ["variable_1 : total_output_net_capacitance;", lines["index_2"].replace("index_2", "index_1")]
    return [f"{indent}lu_table_template({name}) {{"] + [inner + line for line in kept] + [f"{indent}}}"]


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in ("scalar", "no-clock"):
        raise SystemExit("usage: views_cut.py VIEW OUT scalar|no-clock")
    source, target, mode = sys.argv[1:]
    with open(source) as handle:
        lines = handle.read().split("\n")

    out = []
    cuts = 0
    i = 0
    while i < len(lines):
        line = lines[i]
        template = TEMPLATE.match(line)
        table = None if template else TABLE.match(line)
        if table or template:
            end = i + 1
            while lines[end].strip() != "}":
                end += 1
            body = lines[i + 1:end]
            if table:
                new = cut_table(table.group(1), table.group(2), table.group(3), body, mode)
            else:
                new = cut_template(template.group(1), template.group(2), body, mode)
            if new is not None:
                out.extend(new)
                cuts += 1
                i = end + 1
                continue
        out.append(line)
        i += 1

    if not cuts:
        raise SystemExit(f"{source}: no table to cut")
    with open(target, "w") as handle:
        handle.write("\n".join(out))
    print(f"{target}: {cuts} tables and templates cut ({mode})")


if __name__ == "__main__":
    main()
