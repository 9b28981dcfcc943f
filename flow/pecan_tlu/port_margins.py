#!/usr/bin/env python3
"""Least margin of each partition port group by copy, from flat timing's partition pin tables."""
import sys

GROUPS = ["core_rst_n", "fill_valid", "fill_buffer", "fill_block", "fill_pair", "fill_last", "fill_count",
          "fill_pointer", "fill_color", "fill_ready", "read_req_valid", "read_req_buffer", "read_req_quad",
          "read_req_pair", "read_release_valid", "read_release_buffer", "read_data_valid", "read_data",
          "read_full", "read_older", "scan_in", "scan_out"]


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: port_margins.py TITLE OUTPUT PINS_TABLE...")
    title, output, tables = sys.argv[1], sys.argv[2], sys.argv[3:]
    least = {}
    budgets = {}
    directions = {}
    copies = []
    for table in tables:
        print(f"margins: reading {table}")
        with open(table) as rows:
            header = rows.readline().split()
            if header[:4] != ["copy", "orient", "pin", "direction"] or "margin" not in header:
                sys.exit(f"margins: {table} has no partition pin header")
            margin_column = header.index("margin")
            for line in rows:
                fields = line.split()
                if len(fields) != len(header):
                    sys.exit(f"margins: {table} has a line of {len(fields)} fields: {line.strip()}")
                copy, pin, direction, budget = fields[0], fields[2], fields[3], fields[4]
                group = pin.split("[")[0]
                if copy not in copies:
                    copies.append(copy)
                if fields[margin_column] == "-":
                    continue
                margin = float(fields[margin_column])
                key = (group, copy)
                least[key] = min(least.get(key, margin), margin)
                budgets[group] = budget
                directions[group] = direction
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "", "   * - Group", "     - Budget (ps)"]
    lines += [f"     - ``{copy}``" for copy in copies]
    for group in GROUPS:
        if group not in budgets:
            sys.exit(f"margins: no timed pin of {group}")
        lines.append(f"   * - ``{group}`` ({directions[group]})")
        lines.append(f"     - {budgets[group]}")
        for copy in copies:
            if (group, copy) not in least:
                sys.exit(f"margins: no timed pin of {group} in {copy}")
            lines.append(f"     - {least[(group, copy)]:.1f}")
    with open(output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"margins: wrote {len(GROUPS)} groups of {len(copies)} copies to {output}")


if __name__ == "__main__":
    main()
