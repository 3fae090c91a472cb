"""Port-group timing of xdc's hand-off Liberty views, as an RST table.

Usage: python3 scripts/liberty_ports.py build/handoff/xdc_slow.lib build/handoff/xdc_typical.lib
           build/handoff/xdc_fast.lib

For each corner it gives, per port group: the worst setup and hold constraint of the inputs to
the rising edge at the clk pin, the clk-to-output delay of the outputs at the load of the port
budgets (latest and earliest over the group's pins and both edges, interpolated in the view's
load table, or on its first segment's line below it), and clk's own min and max clock tree path arcs. Every figure counts from the edge
at the clk pin. A view without the expected groups is an error.
"""

import re
import sys

INPUT_GROUPS = [
    ("in_* (data, valid)", re.compile(r"^in_(?!ready)")),
    ("out_ready", re.compile(r"^out_ready$")),
    ("rst_n", re.compile(r"^rst_n$")),
    ("scan_in", re.compile(r"^scan_in$")),
]
OUTPUT_GROUPS = [
    ("in_ready", re.compile(r"^in_ready$"), 5.0),
    ("out_* (data, valid)", re.compile(r"^out_(?!ready)"), 10.0),
    ("scan_out", re.compile(r"^scan_out$"), 5.0),
]


def parse(path):
    """Returns {pin: [(timing_type, {table: (index, values)})]} and the clock tree arcs."""
    text = open(path).read()
    templates = {}
    for name, index in re.findall(r'lu_table_template\((\w+)\)\s*\{[^}]*?index_1\("([^"]*)"\)', text):
        templates[name] = [float(v) for v in index.split(",")]
    pins = {}
    # pin("name") or pin(name) blocks; bus members carry the bus's name
    for match in re.finditer(r'pin\("?([A-Za-z_0-9\[\]]+)"?\)\s*\{', text):
        name = re.sub(r"\[.*", "", match.group(1))
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                raise SystemExit(f"{path}: unbalanced braces in pin {name}")
            depth += 1 if brace.group(0) == "{" else -1
            position = brace.end()
        body = text[match.end():position]
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n\s{6}\}", body, re.S):
            block = timing.group(1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", block)
            if kind is None:
                raise SystemExit(f"{path}: timing group without timing_type on {name}")
            tables = {}
            for table, template, inner in re.findall(r"(\w+)\((\w+)\)\s*\{(.*?)\}", block, re.S):
                values = [float(v) for v in re.search(r'values\("([^"]*)"\)', inner).group(1).split(",")]
                index = re.search(r'index_1\("([^"]*)"\)', inner)
                if index:
                    axis = [float(v) for v in index.group(1).split(",")]
                elif template == "scalar":
                    axis = None
                else:
                    axis = templates[template]
                tables[table] = (axis, values)
            pins.setdefault(name, []).append((kind.group(1), tables))
    return pins


def at_load(table, load):
    axis, values = table
    if axis is None:
        return values[0]
    for i in range(len(axis) - 1):
        if axis[i] <= load <= axis[i + 1]:
            t = (load - axis[i]) / (axis[i + 1] - axis[i])
            return values[i] + t * (values[i + 1] - values[i])
    if load < axis[0]:
        # below the table, as for ports whose view starts at 11.52 fF: the first segment's line
        t = (load - axis[0]) / (axis[1] - axis[0])
        return values[0] + t * (values[1] - values[0])
    raise SystemExit(f"load {load} fF above the table {axis}")


def corner_figures(path):
    pins = parse(path)
    rows = []
    clock = pins.get("clk")
    if not clock:
        raise SystemExit(f"{path}: no clk pin")
    arcs = {kind: max(t["cell_rise"][1][0], t["cell_fall"][1][0]) if kind.startswith("max")
            else min(t["cell_rise"][1][0], t["cell_fall"][1][0]) for kind, t in clock}
    if "min_clock_tree_path" not in arcs or "max_clock_tree_path" not in arcs:
        raise SystemExit(f"{path}: clk has no clock tree path arcs")
    rows.append(("clk", "clock tree path, min / max",
                 f"{arcs['min_clock_tree_path']:.1f} / {arcs['max_clock_tree_path']:.1f}"))
    for label, pattern in INPUT_GROUPS:
        setup, hold = [], []
        for name, timings in pins.items():
            if not pattern.match(name):
                continue
            for kind, tables in timings:
                worst = max(v[1][0] for k, v in tables.items() if k.endswith("constraint"))
                (setup if kind == "setup_rising" else hold if kind == "hold_rising" else []).append(worst)
        if not setup or not hold:
            raise SystemExit(f"{path}: no setup or hold arcs for {label}")
        rows.append((label, "setup / hold, worst", f"{max(setup):.1f} / {max(hold):.1f}"))
    for label, pattern, load in OUTPUT_GROUPS:
        late, early = [], []
        for name, timings in pins.items():
            if not pattern.match(name):
                continue
            for kind, tables in timings:
                if kind != "rising_edge":
                    continue
                delays = [at_load(tables[k], load) for k in ("cell_rise", "cell_fall") if k in tables]
                late.append(max(delays))
                early.append(min(delays))
        if not late:
            raise SystemExit(f"{path}: no clk-to-output arcs for {label}")
        rows.append((label, f"clk to output at {load:g} fF, min / max",
                     f"{min(early):.1f} / {max(late):.1f}"))
    return rows


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    corners = [corner_figures(path) for path in sys.argv[1:]]
    print(".. list-table::")
    print("   :header-rows: 1")
    print("")
    print("   * - Ports")
    print("     - Arc (ps, from the clk pin)")
    for corner in ("SS", "TT", "FF"):
        print(f"     - {corner}")
    for i, (label, arc, _) in enumerate(corners[0]):
        print(f"   * - ``{label}``" if " " not in label else f"   * - {label}")
        print(f"     - {arc}")
        for rows in corners:
            if rows[i][0] != label:
                raise SystemExit("views list different port groups")
            print(f"     - {rows[i][2]}")


if __name__ == "__main__":
    main()
