# ----------------------------------------------------------------
# make_bad.py  Copy of hand-off views with one listed fault
# ----------------------------------------------------------------

import os
import re
import sys

fault, good, bad = sys.argv[1:4]
os.makedirs(bad, exist_ok=True)
for name in os.listdir(good):
    os.symlink(os.path.abspath(os.path.join(good, name)), os.path.join(bad, name))


def rewrite(name, change):
    path = os.path.join(bad, name)
    with open(path) as stream:
        text = stream.read()
    new = change(text)
    if new == text:
        sys.exit(f"{fault}: {name} is unchanged")
    os.unlink(path)
    with open(path, "w") as stream:
        stream.write(new)


def lef_pin(text, pin, change):
    pattern = re.compile(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(pin), re.escape(pin)), re.M | re.S)
    return pattern.sub(lambda match: change(match.group(0)), text, count=1)


def to_east(text):
    width = float(re.search(r"SIZE (\S+) BY", text).group(1))

    def move(match):
        x0, y0, x1, y1 = map(float, match.groups())
        return "RECT  %g %g %g %g ;" % (width - (x1 - x0), y0, width, y1)

    return lef_pin(text, "cor_data[37]", lambda block: re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", move, block))


def group_end(text, open_at):
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"{fault}: unbalanced braces")


def without_arcs(text, pin):
    start = text.index('pin("%s")' % pin)
    end = group_end(text, text.index("{", start))
    body = text[start:end]
    while "timing()" in body:
        at = body.index("timing()")
        body = body[:at] + body[group_end(body, body.index("{", at)):]
    return text[:start] + body + text[end:]


if fault == "lef_pin_side":
    rewrite("ddmc.lef", to_east)
elif fault == "lef_pin_removed":
    rewrite("ddmc.lef", lambda text: lef_pin(text, "win_valid[2]", lambda block: ""))
elif fault == "lef_pin_layer":
    rewrite("ddmc.lef", lambda text: lef_pin(text, "dl_ready", lambda block: block.replace("      LAYER Metal3 ;", "      LAYER Metal4 ;")))
elif fault == "lib_arc_removed":
    rewrite("ddmc_fast.lib", lambda text: without_arcs(text, "dl_ready"))
elif fault == "lib_missing":
    os.unlink(os.path.join(bad, "ddmc_typ.lib"))
elif fault == "netlist_unresolved":
    rewrite("ddmc.v", lambda text: re.sub(r"^(\s+)sg13g2_buf_1 ", r"\1sg13g2_buf_missing ", text, count=1, flags=re.M))
elif fault == "sdc_missing_port":
    rewrite("ddmc_func_slow.sdc", lambda text: text + "set_input_delay -clock clk_core -max 5.0 [get_ports {cor_spare}]\n")
elif fault == "sdc_source":
    rewrite("ddmc_func_slow.sdc", lambda text: "source /opt/signoff/sdc.tcl\n" + text)
elif fault == "sdc_budget":
    rewrite("ddmc_func_slow.sdc", lambda text: re.sub(r"(set_input_delay -clock clk_core -max )(\S+)",
                                                      lambda match: match.group(1) + "%.4f" % (float(match.group(2)) + 0.1),
                                                      text, count=1))
elif fault == "sdc_base_values":
    rewrite("ddmc_func_slow.sdc", lambda text: re.sub(r"set_clock_uncertainty -hold \S+", "set_clock_uncertainty -hold 0.04", text))
else:
    sys.exit(f"unknown fault {fault}")
