#!/usr/bin/env python3
# ----------------------------------------------------------------
# mutate.py  Write a netlist copy with one functional fault
# ----------------------------------------------------------------

import argparse
import re
import sys

# Cells of the same pins and another function
DUAL = {
    "nand2": "nor2", "nor2": "nand2",
    "and2": "or2", "or2": "and2",
    "nand3": "nor3", "nor3": "nand3",
    "and3": "or3", "or3": "and3",
    "nand4": "nor4", "nor4": "nand4",
    "and4": "or4", "or4": "and4",
    "a21oi": "o21ai", "o21ai": "a21oi",
    "a21o": "o21a", "o21a": "a21o",
}

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def fail(message):
    sys.exit("EQUIV BAD FAIL: " + message)


def read_directions(liberty):
    """Output pins of every cell in the Liberty files."""
    outputs = {}
    for path in liberty:
        text = open(path).read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            end = text.find("\n  cell", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            pins = re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*[^}]*?direction\s*:\s*\"?(\w+)", body)
            outputs[cell.group(1)] = {name for name, direction in pins if direction == "output"}
    return outputs


def read_netlist(text, outputs):
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).strip()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances[name] = (cell, pins, match.span())
        for pin in outputs.get(cell, ()):
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = (name, pin)
    return instances, drivers


def is_register(cell):
    return re.match(r"sg13g2_s?dfr", cell) is not None


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|inv|dlygate)", cell) is not None


def register_behind(port, instances, drivers, outputs):
    """Register whose output reaches the port through buffers and inverters alone."""
    net = port
    for _ in range(64):
        if net not in drivers:
            fail("nothing drives %s" % net)
        name, pin = drivers[net]
        cell, pins, _ = instances[name]
        if is_register(cell):
            return name
        if not is_buffer(cell):
            fail("%s reaches %s through %s %s, not through buffers and inverters alone" % (net, port, cell, name))
        net = pins["A"]
    fail("no register behind %s" % port)


def replace_pin(text, span, pin, net):
    body = text[span[0]:span[1]]
    if net.startswith("\\"):
        net += " "
    body, count = re.subn(r"\.%s\(\s*(\\\S+\s|[^()\s]*)\s*\)" % pin, lambda _: ".%s(%s)" % (pin, net), body, count=1)
    if count != 1:
        fail("no pin %s" % pin)
    return text[:span[0]] + body + text[span[1]:]


def swap_data(text, instances, first, second):
    """Swap the D nets of two registers, the later one in the text first."""
    (_, first_pins, first_span), (_, second_pins, second_span) = instances[first], instances[second]
    if first_pins["D"] == second_pins["D"]:
        fail("%s and %s share their data net" % (first, second))
    edits = sorted([(first_span, second_pins["D"]), (second_span, first_pins["D"])], reverse=True)
    for span, net in edits:
        text = replace_pin(text, span, "D", net)
    return text


def swap_function(text, instances, drivers, register, liberty_cells):
    """Give the first gate upstream of the register's data pin its dual function.

    The search passes buffers, inverters and further registers, so the gate can sit a few
    register stages before the port.
    """
    net = instances[register][1]["D"]
    for _ in range(64):
        name, _ = drivers[net]
        cell, pins, span = instances[name]
        match = re.match(r"sg13g2_([a-z0-9]+?)_(\d+)$", cell)
        if match and match.group(1) in DUAL:
            dual = "sg13g2_%s_%s" % (DUAL[match.group(1)], match.group(2))
            if dual not in liberty_cells:
                dual = "sg13g2_%s_1" % DUAL[match.group(1)]
            if dual not in liberty_cells:
                fail("no dual cell for %s" % cell)
            body = text[span[0]:span[1]]
            text = text[:span[0]] + body.replace(cell, dual, 1) + text[span[1]:]
            return text, name, cell, dual
        if is_register(cell):
            net = pins["D"]
        elif is_buffer(cell):
            net = pins["A"]
        else:
            fail("the gate %s %s before %s has no dual" % (cell, name, register))
    fail("no gate before %s" % register)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["data", "gate"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", required=True, help="output bit whose register is changed")
    parser.add_argument("--other", help="second output bit, for the data swap")
    parser.add_argument("--liberty", action="append", required=True)
    options = parser.parse_args()

    outputs = read_directions(options.liberty)
    text = open(options.netlist).read()
    instances, drivers = read_netlist(text, outputs)

    register = register_behind(options.port, instances, drivers, outputs)
    if options.fault == "data":
        if not options.other:
            fail("the data swap needs --other")
        other = register_behind(options.other, instances, drivers, outputs)
        text = swap_data(text, instances, register, other)
        print("MUTANT data pins of %s and %s swapped (ports %s and %s)" % (register, other, options.port, options.other))
    else:
        text, gate, cell, dual = swap_function(text, instances, drivers, register, outputs)
        print("MUTANT %s %s made %s, feeding %s (port %s)" % (cell, gate, dual, register, options.port))

    with open(options.output, "w") as netlist:
        netlist.write(text)


if __name__ == "__main__":
    main()
