"""Liberty reader and Verilog models of the cells that it describes."""

import gzip
import re


class LibertyError(ValueError):
    pass


class UnsupportedCell(LibertyError):
    pass


# Liberty groups

# Groups outside this set (tables, timing, power) are skipped by matching braces, which keeps a read
# of every cell in the kit to a few seconds.
READ_GROUPS = {"library", "cell", "pin", "bus", "bundle", "ff", "latch", "ff_bank", "latch_bank", "statetable"}
STATEMENT = re.compile(r"\s*(?:(?P<close>\})|(?P<name>[\w.]+)\s*(?P<kind>[:(]))")
VALUE = re.compile(r"\s*(\"[^\"]*\"|[^;\n]*?)[ \t]*(?:;|(?=\n))")
ARGUMENTS = re.compile(r"([^\")]*(?:\"[^\"]*\"[^\")]*)*)\)\s*(\{)?[ \t]*;?")
BRACE = re.compile(r"[^{}\"]*(?:\"[^\"]*\"[^{}\"]*)*([{}])")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text.replace("\\\n", " ")


def skip_group(text, position):
    depth = 1
    while depth:
        match = BRACE.match(text, position)
        if not match:
            raise LibertyError("Liberty group without its closing brace")
        depth += 1 if match.group(1) == "{" else -1
        position = match.end()
    return position


def parse_group(text, position, wanted, top=False):
    """Body of the group that opens just before position; returns (group, end)."""
    group = {"attributes": {}, "groups": []}
    while True:
        match = STATEMENT.match(text, position)
        if not match:
            if top and not text[position:].strip():
                return group, len(text)
            raise LibertyError(f"unparsed Liberty text: {text[position:position + 80]!r}")
        position = match.end()
        if match.group("close"):
            if top:
                raise LibertyError(f"closing brace without a group after {text[max(0, position - 80):position]!r}")
            return group, position

        name = match.group("name")
        if match.group("kind") == ":":
            value = VALUE.match(text, position)
            if not value:
                raise LibertyError(f"unparsed Liberty attribute {name}: {text[position:position + 80]!r}")
            group["attributes"][name] = value.group(1).strip().strip('"')
            position = value.end()
            continue

        arguments = ARGUMENTS.match(text, position)
        if not arguments:
            raise LibertyError(f"unparsed Liberty arguments of {name}: {text[position:position + 80]!r}")
        position = arguments.end()
        if not arguments.group(2):
            continue
        values = [value.strip().strip('"') for value in arguments.group(1).split(",")]
        if name in READ_GROUPS and (name != "cell" or wanted is None or values[0] in wanted):
            child, position = parse_group(text, position, wanted)
        else:
            child = {"attributes": {}, "groups": []}
            position = skip_group(text, position)
        child["type"], child["args"] = name, values
        group["groups"].append(child)


def read_liberty(paths, wanted=None):
    """Cell groups by name, each from the first file that has it; every cell when wanted is None."""
    cells = {}
    for path in paths:
        try:
            root, _ = parse_group(read_text(path), 0, wanted, top=True)
        except LibertyError as error:
            raise LibertyError(f"{path}: {error}") from None
        for library in root["groups"]:
            for group in library["groups"]:
                if group["type"] == "cell" and (wanted is None or group["args"][0] in wanted):
                    cells.setdefault(group["args"][0], group)
    return cells


# Liberty functions

def translate(expression, names, bracketed=False):
    """Verilog of a Liberty function, with names mapping each Liberty name to its Verilog.

    The Liberty precedence, from highest, is ' and ! (invert), ^ (XOR), & * and space (AND),
    + and | (OR). Verilog puts AND above XOR, so the minimal form brackets an XOR term of an AND.
    """
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1] if position <= len(tokens) else None

    def starts_operand(token):
        return token is not None and (token in ("(", "!", "0", "1") or re.match(r"[A-Za-z_]", token))

    def join(left, operator, right):
        return f"({left} {operator} {right})" if bracketed else f"{left} {operator} {right}"

    def primary():
        token = take()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise LibertyError(f"unbalanced function {expression!r}")
            return f"({inner})"
        if token in ("0", "1"):
            return f"1'b{token}"
        if token is not None and re.match(r"[A-Za-z_]", token):
            if token not in names:
                raise LibertyError(f"unknown name {token!r} in function {expression!r}")
            return names[token]
        raise LibertyError(f"unparsed function {expression!r}")

    def invert():
        if peek() == "!":
            take()
            inner = invert()
            return f"(~{inner})" if bracketed else f"~{inner}"
        text = primary()
        while peek() == "'":
            take()
            text = f"(~{text})" if bracketed else f"~({text})"
        return text

    def exclusive():
        text = invert()
        xor = False
        while peek() == "^":
            take()
            text = join(text, "^", invert())
            xor = True
        return text, xor

    def conjunction():
        factors = [exclusive()]
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            factors.append(exclusive())
        if len(factors) == 1:
            return factors[0][0]
        text = None
        for factor, xor in factors:
            if xor and not bracketed:
                factor = f"({factor})"
            text = factor if text is None else join(text, "&", factor)
        return text

    def disjunction():
        text = conjunction()
        while peek() in ("+", "|"):
            take()
            text = join(text, "|", conjunction())
        return text

    verilog = disjunction()
    if position != len(tokens):
        raise LibertyError(f"unparsed function {expression!r}")
    return verilog


# Cell models

def required(group, attribute, cell):
    if attribute not in group["attributes"]:
        raise LibertyError(f"{cell}: {group['type']} ({', '.join(group['args'])}) has no {attribute}")
    return group["attributes"][attribute]


def four_state_latch(register, open_expression, data_expression):
    return [f"  wire open = {open_expression};",
            f"  wire data = {data_expression};",
            "  always @(open or data)",
            f"    if (open === 1'b1) {register} <= data;",
            f"    else if (open !== 1'b0 && {register} !== data) {register} <= 1'bx;"]


def cell_model(name, cell, four_state=False):
    """Verilog module of one cell. Raises UnsupportedCell where the cell has no model of the kind asked for.

    Four-state models hold X in a flop or latch whose clock or enable is X, unless the new value
    equals the old, and have no set or reset. The others are zero-delay models for two-state
    simulation, with set and reset.
    """
    pins = [group for group in cell["groups"] if group["type"] == "pin"
            and group["attributes"].get("direction") in ("input", "output")]
    ports = [(pin["args"][0], pin["attributes"]["direction"]) for pin in pins]
    if not any(direction == "output" for _, direction in ports):
        raise UnsupportedCell(f"{name} has no output pin")
    kinds = {group["type"] for group in cell["groups"]}
    if kinds & {"bus", "bundle", "ff_bank", "latch_bank"}:
        raise UnsupportedCell(f"{name} has buses, bundles or banks")
    names = {port: port for port, _ in ports}

    # Ports
    if four_state:
        lines = [f"module {name} ({', '.join(port for port, _ in ports)});"]
        lines += [f"  {direction} {port};" for port, direction in ports]
    else:
        lines = [f"module {name} (", ",\n".join(f"  {direction} wire {port}" for port, direction in ports), ");"]

    # Integrated clock gate
    gating = cell["attributes"].get("clock_gating_integrated_cell")
    tables = [group for group in cell["groups"] if group["type"] == "statetable"]
    if gating:
        clock = [pin["args"][0] for pin in pins if pin["attributes"].get("clock_gate_clock_pin") == "true"]
        enables = [pin["args"][0] for pin in pins
                   if pin["attributes"].get("clock_gate_enable_pin") == "true"
                   or pin["attributes"].get("clock_gate_test_pin") == "true"]
        if gating not in ("latch_posedge", "latch_posedge_precontrol"):
            raise UnsupportedCell(f"{name}: clock gate type {gating} has no model here")
        if len(clock) != 1 or not enables or len(tables) != 1:
            raise UnsupportedCell(f"{name}: clock gate without one clock pin, an enable and a state table")
        variable = tables[0]["args"][-1]
        if four_state:
            names[variable] = variable
            lines.append(f"  reg {variable};")
            lines += four_state_latch(variable, f"~{clock[0]}", " | ".join(enables))
        else:
            names[variable] = "enable_latched"
            lines.append("  reg enable_latched;")
            lines.append(f"  always_latch if (!{clock[0]}) enable_latched = {' | '.join(enables)};")
    elif tables:
        raise UnsupportedCell(f"{name}: state tables other than a clock gate's have no model here")

    # Flops and latches
    for state in (group for group in cell["groups"] if group["type"] in ("ff", "latch")):
        if len(state["args"]) != 2:
            raise LibertyError(f"{name}: {state['type']} group without two state variables")
        variable, complement = state["args"]
        attributes = state["attributes"]
        resets = [(kind, value) for kind, value in (("clear", "1'b0"), ("preset", "1'b1")) if kind in attributes]
        if four_state:
            if resets:
                raise UnsupportedCell(f"{name}: flops and latches with set or reset have no four-state model")
            names[variable], names[complement] = variable, complement
            lines += [f"  reg {variable};", f"  wire {complement} = ~{variable};"]
            if state["type"] == "ff":
                lines += [f"  wire clock = {translate(required(state, 'clocked_on', name), names, True)};",
                          f"  wire next_value = {translate(required(state, 'next_state', name), names, True)};",
                          "  reg clock_last;",
                          "  always @(clock) begin",
                          f"    if (clock_last === 1'b0 && clock === 1'b1) {variable} <= next_value;",
                          "    else if (clock_last !== 1'b1 && clock !== 1'b0 && "
                          f"{variable} !== next_value) {variable} <= 1'bx;",
                          "    clock_last = clock;",
                          "  end"]
            else:
                lines += four_state_latch(variable, translate(required(state, "enable", name), names, True),
                                          translate(required(state, "data_in", name), names, True))
            continue

        names[variable], names[complement] = f"state_{variable}", f"~state_{variable}"
        lines.append(f"  reg state_{variable};")
        for kind, _ in resets:
            lines.append(f"  wire {kind} = {translate(attributes[kind], names)};")
        if state["type"] == "ff":
            clocked_on = required(state, "clocked_on", name)
            pin = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", clocked_on)
            if pin and pin.group(2) in names:
                edge = f"{'negedge' if pin.group(1) else 'posedge'} {pin.group(2)}"
            else:
                lines.append(f"  wire clock = {translate(clocked_on, names)};")
                edge = "posedge clock"
            events = " or ".join([edge] + [f"posedge {kind}" for kind, _ in resets])
            lines.append(f"  always @({events}) begin")
            update = f"state_{variable} <= {translate(required(state, 'next_state', name), names)};"
        else:
            lines.append("  always_latch begin")
            update = (f"if ({translate(required(state, 'enable', name), names)}) "
                      f"state_{variable} = {translate(required(state, 'data_in', name), names)};")
        assignment = "<=" if state["type"] == "ff" else "="
        prefix = "    "
        for kind, value in resets:
            lines.append(f"{prefix}if ({kind}) state_{variable} {assignment} {value};")
            prefix = "    else "
        lines += [f"{prefix}{update}", "  end"]

    # Outputs
    for pin in pins:
        attributes = pin["attributes"]
        if attributes["direction"] != "output":
            continue
        port = pin["args"][0]
        function = attributes.get("function") or attributes.get("state_function")
        if function is None:
            raise UnsupportedCell(f"{name}: output {port} has no function")
        lines.append(f"  assign {port} = {translate(function, names, four_state)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"
