#!/usr/bin/env python3
"""Write zero-delay Verilog models of standard cells from their Liberty functions.

The kit's own models describe flip-flops and latches with primitive tables,
which Verilator does not read, so gate-level runs of the testbench use these.
"""

import argparse
import gzip
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\[\]!\'+*&|^-]+|[(){}:;,]')
BRACE = re.compile(r"[{}]")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def cell_blocks(text, wanted):
    for match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 1
        for brace in BRACE.finditer(text, match.end()):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                yield name, text[match.end():brace.start()]
                break


def parse_group(tokens, index):
    """Attributes and subgroups of one group body, up to its closing brace."""
    attributes = {}
    groups = []
    while index < len(tokens) and tokens[index] != "}":
        name = tokens[index]
        if tokens[index + 1] == ":":
            value_end = index + 2
            while tokens[value_end] != ";" and tokens[value_end] != "}":
                value_end += 1
            attributes[name] = " ".join(tokens[index + 2:value_end]).strip('"')
            index = value_end + (1 if tokens[value_end] == ";" else 0)
        elif tokens[index + 1] == "(":
            close = tokens.index(")", index)
            arguments = [token.strip('"') for token in tokens[index + 2:close] if token != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                body, index = parse_group(tokens, close + 2)
                groups.append((name, arguments, body))
                index += 1
            else:
                index = close + 1
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        else:
            index += 1
    return {"attributes": attributes, "groups": groups}, index


def parse_cell(body):
    body = body.replace("\\\n", " ")
    # a simple attribute may end at the line end without its semicolon
    body = re.sub(r"^(\s*[A-Za-z_]\w*\s*:\s*[^;{}\n]*?)\s*$", r"\1;", body, flags=re.M)
    tokens = TOKEN.findall(body)
    cell, _ = parse_group(tokens, 0)
    return cell


# liberty expressions

def expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!'+*&|^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and():
        terms = [parse_unary()]
        # a space between two operands is an AND as well
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary():
        if peek() == "!":
            take()
            return "~" + parse_unary()
        if peek() == "(":
            take()
            inner = parse_or()
            if take() != ")":
                raise ValueError("unbalanced expression: " + text)
            result = "(" + inner + ")"
        else:
            token = take()
            result = {"0": "1'b0", "1": "1'b1"}.get(token, token)
        while peek() == "'":
            take()
            result = "~" + result
        return result

    result = parse_or()
    if position[0] != len(tokens):
        raise ValueError("unparsed expression: " + text)
    return result


def value_at_zero(verilog):
    """The expression's value with every input at 0."""
    text = verilog.replace("1'b0", "0").replace("1'b1", "1")
    text = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", "0", text)
    return eval(text, {"__builtins__": {}}) & 1


def edge(text):
    plain = text.strip()
    match = re.fullmatch(r"!\s*\(?\s*([A-Za-z_][A-Za-z0-9_]*)\s*\)?", plain)
    if match:
        return "negedge " + match.group(1), "~" + match.group(1)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", plain):
        return "posedge " + plain, plain
    raise ValueError("clock or reset is not a single pin: " + text)


def model(name, cell):
    pins = []
    lines = []
    state_lines = []
    for group, arguments, body in cell["groups"]:
        if group == "pin":
            direction = body["attributes"].get("direction")
            if direction in ("input", "output", "inout"):
                pins.append((arguments[0], direction, body["attributes"]))
        elif group == "ff":
            state, inverse = arguments
            attributes = body["attributes"]
            clock_edge, _ = edge(attributes["clocked_on"])
            sensitivity = [clock_edge]
            statements = []
            for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if kind in attributes:
                    reset_edge, reset_active = edge(attributes[kind])
                    sensitivity.append(reset_edge)
                    statements.append((reset_active, value))
            if "clear" in attributes and "preset" in attributes:
                raise ValueError(name + ": flip-flop with both clear and preset")
            next_state = expression(attributes["next_state"])
            # Each flip-flop starts as if it had captured a 0, which is the
            # RTL's start, rather than with its stored complement at 0.
            state_lines.append("  reg %s = 1'b%d;" % (state, value_at_zero(next_state)))
            state_lines.append("  wire %s = ~%s;" % (inverse, state))
            state_lines.append("  always @(%s)" % " or ".join(sensitivity))
            if statements:
                active, value = statements[0]
                state_lines.append("    if (%s) %s <= %s;" % (active, state, value))
                state_lines.append("    else %s <= %s;" % (state, next_state))
            else:
                state_lines.append("    %s <= %s;" % (state, next_state))
        elif group == "latch":
            state, inverse = arguments
            attributes = body["attributes"]
            if "clear" in attributes or "preset" in attributes:
                raise ValueError(name + ": latch with clear or preset")
            state_lines.append("  reg %s;" % state)
            state_lines.append("  wire %s = ~%s;" % (inverse, state))
            state_lines.append("  always @*")
            state_lines.append("    if (%s) %s = %s;" % (expression(attributes["enable"]), state,
                                                        expression(attributes["data_in"])))
        elif group == "statetable":
            if cell["attributes"].get("clock_gating_integrated_cell") != "latch_posedge_precontrol":
                raise ValueError(name + ": state table of an unknown kind")

    gate_kind = cell["attributes"].get("clock_gating_integrated_cell")
    if gate_kind:
        roles = {}
        for pin, _, attributes in pins:
            for role in ("clock", "enable", "test"):
                if attributes.get("clock_gate_%s_pin" % role) == "true":
                    roles[role] = pin
        if gate_kind not in ("latch_posedge", "latch_posedge_precontrol") or "clock" not in roles:
            raise ValueError(name + ": clock gate of kind " + gate_kind)
        enable = roles["enable"] if "test" not in roles else "(%s | %s)" % (roles["enable"], roles["test"])
        internal = [group[1][0] for group in cell["groups"] if group[0] == "pin"
                    and group[2]["attributes"].get("direction") == "internal"]
        state = internal[0] if internal else "IQ"
        state_lines = ["  reg %s;" % state, "  always @*",
                       "    if (!%s) %s = %s;" % (roles["clock"], state, enable)]

    ports = []
    for pin, direction, attributes in pins:
        ports.append("  %s wire %s" % (direction, pin))
        function = attributes.get("function") or attributes.get("state_function")
        if direction == "output":
            if not function:
                raise ValueError("%s: output %s has no function" % (name, pin))
            lines.append("  assign %s = %s;" % (pin, expression(function)))
    if not ports:
        return None
    text = ["module %s (" % name, ",\n".join(ports), ");"]
    text += state_lines + lines
    text.append("endmodule")
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="file with one cell name a line")
    parser.add_argument("--libraries", required=True, help="file with one Liberty path a line")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    wanted = {line.strip() for line in open(arguments.cells) if line.strip()}
    found = {}
    for path in (line.strip() for line in open(arguments.libraries) if line.strip()):
        for name, body in cell_blocks(read_text(path), wanted - set(found)):
            found[name] = model(name, parse_cell(body))

    missing = sorted(wanted - set(found))
    if missing:
        sys.exit("cell_models: no Liberty cell for " + " ".join(missing))
    with open(arguments.output, "w") as stream:
        stream.write("`timescale 1ns/1ps\n\n")
        for name in sorted(found):
            if found[name]:
                stream.write(found[name] + "\n")
    skipped = [name for name in found if not found[name]]
    print("cell_models: %d models, %d cells without signal pins" % (len(found) - len(skipped), len(skipped)))


if __name__ == "__main__":
    main()
