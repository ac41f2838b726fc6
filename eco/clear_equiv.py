import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="combinational equivalence of two netlists of a level with their registers matched by name")
parser.add_argument("--gold", required=True, help="synthesized netlist")
parser.add_argument("--gate", required=True, help="netlist of the final database, physical cells left out")
parser.add_argument("--work", required=True)
parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of the logic cells")
parser.add_argument("--ignore", nargs="*", default=["scan_out"], help="output ports left out of the comparison")
args = parser.parse_args()

IDENT = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"


def statements(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    return [part.strip() for part in body.split(";") if part.strip()]


# An escaped name ends at white space, which the pin pattern strips.
def spaced(expression):
    return re.sub(r"(\\[^\s,{}]+)\s*", r"\1 ", expression)


def items(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [spaced(item.strip()) for item in expression[1:-1].split(",")]
    return [spaced(expression)]


# A register becomes a cut point: its QN an input named after the register
# and its D an output of the same name. Scan flops are taken with SE at 0,
# where they load D as a DFFHQNx1 does. A clock gate keeps its enables as
# outputs, and the register file swaps its inputs and outputs likewise.
def cut(path, module, out):
    ports, declarations, wires, lines = [], [], [], []
    extra_inputs, extra_outputs = [], []
    for statement in statements(path):
        words = statement.split(None, 1)
        kind = words[0]
        if kind in ("input", "output", "wire"):
            match = re.match(r"(\[\d+:\d+\]\s*)?(.*)$", words[1], re.S)
            for name in match.group(2).split(","):
                name = name.strip()
                if kind == "output" and name in args.ignore:
                    kind_here = "wire"
                else:
                    kind_here = kind
                declaration = (name, f"  {kind_here} {match.group(1) or ''}{name} ;")
                if kind_here == "wire":
                    wires.append(declaration)
                else:
                    ports.append(name)
                    declarations.append(declaration[1])
            continue
        if kind == "assign":
            lines.append(f"  {statement} ;")
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            sys.exit(f"{path}: cannot read: {statement[:80]}")
        master, name, body = match.groups()
        name = name.strip()
        pins = {pin: spaced(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S)}
        stem = name.lstrip("\\")
        if re.match(r"(DFF|SDF)", master):
            state, nxt = f"\\{stem}.state ", f"\\{stem}.next "
            extra_inputs.append(state)
            extra_outputs.append(nxt)
            if pins.get("QN"):
                lines.append(f"  assign {pins['QN']} = {state};")
            lines.append(f"  assign {nxt} = {pins['D']};")
        elif master.startswith("ICG"):
            for pin in ("ENA", "SE"):
                port = f"\\{stem}.{pin} "
                extra_outputs.append(port)
                lines.append(f"  assign {port} = {pins[pin]};")
        elif master.startswith("fake"):
            for pin, expression in sorted(pins.items()):
                for index, item in enumerate(items(expression)):
                    port = f"\\{stem}.{pin}.{index} "
                    if pin.endswith("_out"):
                        extra_inputs.append(port)
                        lines.append(f"  assign {item} = {port};")
                    elif "clk" not in pin:
                        extra_outputs.append(port)
                        lines.append(f"  assign {port} = {item};")
        else:
            connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
            lines.append(f"  {master} {name} ({connections});")
    header = [f"module {module} ({', '.join(ports + extra_inputs + extra_outputs)});"]
    header += [f"  input {port};" for port in extra_inputs]
    header += [f"  output {port};" for port in extra_outputs]
    header += declarations + [line for name, line in wires if name not in ports]
    with open(out, "w") as handle:
        handle.write("\n".join(header + lines + ["endmodule", ""]))
    return len(extra_inputs), len(extra_outputs)


os.makedirs(args.work, exist_ok=True)
gold = os.path.join(args.work, "gold.v")
gate = os.path.join(args.work, "gate.v")
print("gold: %d cut inputs, %d cut outputs" % cut(args.gold, "gold", gold))
print("gate: %d cut inputs, %d cut outputs" % cut(args.gate, "gate", gate))

script = os.path.join(args.work, "miter.ys")
with open(script, "w") as handle:
    for lib in args.libs:
        handle.write(f"read_liberty -ignore_miss_func {lib}\n")
    handle.write(f"read_verilog {gold} {gate}\n")
    handle.write("hierarchy -check\nflatten\nopt_clean\n")
    handle.write("miter -equiv -flatten -ignore_gold_x gold gate miter\n")
    # Undriven and undefined bits become free inputs, which can fail the
    # proof but never pass it falsely.
    handle.write("hierarchy -top miter\nsetundef -undriven -anyseq\n")
    handle.write("opt -fast\ntechmap\naigmap\nopt_clean\n")
    handle.write(f"write_aiger -zinit {os.path.join(args.work, 'miter.aig')}\n")
subprocess.run(["yosys", "-q", "-l", os.path.join(args.work, "yosys.log"), "-s", script], check=True,
               stderr=subprocess.DEVNULL)
result = subprocess.run(["yosys-abc", "-c", f"read_aiger {os.path.join(args.work, 'miter.aig')}; strash; print_stats; iprove"],
                        capture_output=True, text=True)
print(result.stdout.strip())
equal = "UNSAT" in result.stdout or "equivalent" in result.stdout.lower()
print(f"equiv: {'PASS' if equal else 'FAIL'}")
sys.exit(0 if equal else 1)
