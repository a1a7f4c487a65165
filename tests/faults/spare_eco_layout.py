# deliberate test bug: a synthetic metal-only fix in a copy of the release DEF, and bad copies (make spare-eco-faults)
import pathlib
import re
import sys

good = pathlib.Path(sys.argv[1]).read_text()
table = pathlib.Path(sys.argv[2]).read_text().splitlines()
report = pathlib.Path(sys.argv[3]).read_text().splitlines()
out = pathlib.Path(sys.argv[4])
out.mkdir(parents=True, exist_ok=True)

REGISTER = "u_readout.table_write_en$_DFF_PP0_"
SECOND_INPUT = "u_readout.d8_valid"


def move_pin(text, component, pin, net):
    """Take a pin off its net and, unless net is None, put it at the front of net's pin list."""
    text, count = re.subn(rf" \( {re.escape(component)} {pin} \)", "", text)
    assert count == 1, f"{component} {pin} found on {count} nets"
    if net is not None:
        text, count = re.subn(rf"^( *- {re.escape(net)}) ", lambda match: f"{match[1]} ( {component} {pin} ) ",
                              text, count=1, flags=re.M)
        assert count == 1, f"net {net} not found"
    return text


def add_nets(text, nets):
    text, count = re.subn(r"^NETS (\d+) ;", lambda match: f"NETS {int(match[1]) + len(nets)} ;", text, flags=re.M)
    assert count == 1, "NETS not found"
    statements = ""
    for name, pins in nets:
        connections = " ".join(f"( {component} {pin} )" for component, pin in pins)
        statements += f"    - {name} {connections} + USE SIGNAL ;\n"
    return text.replace("END NETS\n", statements + "END NETS\n", 1)


# the cluster nearest the register whose D input the fix gates
match = re.search(rf"^ *- {re.escape(REGISTER)} \S+ \+ \w+ \( (\d+) (\d+) \)", good, flags=re.M)
assert match, f"{REGISTER} not found"
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", good, flags=re.M)[1])
x, y = int(match[1]) / units, int(match[2]) / units
corners = {}
for line in table:
    fields = line.split(",")
    if not line.startswith("#") and len(fields) == 7 and fields[0] != "cluster":
        corners[fields[0]] = (float(fields[2]), float(fields[3]))
cluster = min(corners, key=lambda name: abs(corners[name][0] - x) + abs(corners[name][1] - y))
nand = f"spare_{cluster}_nand2_0"
inverter = f"spare_{cluster}_inv_0"

# the register's D net, from the last net statement before its pin
pin_at = good.find(f"( {REGISTER} D )", good.index("\nNETS "))
assert pin_at > 0, f"the D net of {REGISTER} not found"
d_net = good[good.rindex("\n    - ", 0, pin_at):].split()[1]

# The NAND2 takes the old D net and the second input, the inverter follows it, and its output drives D.
eco = move_pin(good, nand, "A", d_net)
eco = move_pin(eco, nand, "B", SECOND_INPUT)
eco = move_pin(eco, inverter, "A", None)
eco = move_pin(eco, REGISTER, "D", None)
eco = add_nets(eco, [("eco_gate_nand", [(nand, "Y"), (inverter, "A")]),
                     ("eco_gate_out", [(inverter, "Y"), (REGISTER, "D")])])
(out / "eco.def").write_text(eco)
unescaped = d_net.replace("\\", "")
(out / "eco_spares.tsv").write_text(
    "instance\tmaster\tcluster\trole\tconnections\n"
    f"{nand}\tsg13g2_nand2_1\t{cluster}\tgate\tA={unescaped},B={SECOND_INPUT},Y=eco_gate_nand\n"
    f"{inverter}\tsg13g2_inv_1\t{cluster}\tgate\tA=eco_gate_nand,Y=eco_gate_out\n")

# the used spares lose dont_touch
lines = [re.sub(r",1$", ",0", line) if line.split(",")[0] in (nand, inverter) else line for line in report]
assert sum(line.endswith(",0") for line in lines) == 2, "the used spares are not in the report"
(out / "eco_dont_touch.csv").write_text("\n".join(lines) + "\n")

# the NAND2's B input on the old D net, where the table says the second input
wrong = move_pin(eco, nand, "B", d_net)
(out / "spare_eco_wrong_net.def").write_text(wrong)

# the A input of the cluster's unused NAND2 taken off its tie net
unused = f"spare_{cluster}_nand2_1"
(out / "spare_eco_untied_input.def").write_text(move_pin(eco, unused, "A", None))

# the unused NAND2 without dont_touch
lines = [re.sub(r",1$", ",0", line) if line.split(",")[0] == unused else line for line in lines]
(out / "spare_eco_dont_touch_dropped.csv").write_text("\n".join(lines) + "\n")

# in the release, a spare flop without dont_touch
flop = f"spare_{cluster}_ff_0"
lines = [re.sub(r",1$", ",0", line) if line.split(",")[0] == flop else line for line in report]
assert sum(line.endswith(",0") for line in lines) == 1, f"{flop} is not held in the report"
(out / "spare_flop_dont_touch_dropped.csv").write_text("\n".join(lines) + "\n")
print(f"cluster {cluster}: {nand} and {inverter} gate {REGISTER} D")
