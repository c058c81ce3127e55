#!/usr/bin/env python3
# Reset copies that assert asynchronously, read as data by flops of both levels
# Usage: reset_data.py OUT_DIR [SOURCE_ROOT]
# SOURCE_ROOT holds rtl/ (default: the checkout); the file lists are the designs' own.

import json
import os
import subprocess
import sys
import threading
from collections import defaultdict

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
LEVELS = ("coho_sch", "coho_port")
TIMEOUT = 600

# Port-level blackboxes of the kit and the memory generator
STUBS = """\
(* blackbox *)
module fakeregfile_128x64 (input rclk, input ren_in, input [6:0] raddr_in, output [63:0] rdata_out,
  input wclk, input wen_in, input [6:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in);
endmodule
(* blackbox *)
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
"""

FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
         "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}
ASYNC_PORTS = {"ARST", "SET", "CLR", "AD", "ALOAD"}
CLOCK_PORTS = {"CLK", "clk", "rclk", "wclk"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$bwmux"}
IGNORED = {"$scopeinfo", "$check", "$print", "$assert", "$assume", "$cover"}


def fail(message):
    print(f"RESET DATA FAIL: {message}")
    sys.exit(1)


def design(level):
    with open(os.path.join(ROOT, "designs", f"{level}.json")) as handle:
        config = json.load(handle)
    pins = [config["reset"]["port"]] + [reset["port"] for reset in config.get("more_resets", [])]
    return config["files"], pins


def run_yosys(level, files, sources, out):
    paths = [os.path.join(sources, file) for file in files]
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no {path}")
    partitions = "blackbox coho_port*; hierarchy -top coho_sch;" if level == "coho_sch" else ""
    script = (f"read_verilog -lib {out}/stubs.v; read_slang {' '.join(paths)} --top {level} --keep-hierarchy; "
              f"hierarchy -check -top {level}; setattr -mod -set keep_hierarchy 1 rst_sync*; {partitions} "
              f"proc; flatten; opt -nodffe; write_json {out}/{level}.json")
    log = open(f"{out}/yosys_{level}.log", "w")
    return subprocess.Popen(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT)


def flop_names(module):
    """Name each flop bit after the variable that its process drives."""
    aliases = defaultdict(dict)
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                aliases[bit][name] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
    scopes = defaultdict(set)
    for cell_name, cell in module["cells"].items():
        if cell["type"] == "$scopeinfo":
            scopes[cell["attributes"].get("module_src", "").split(":")[0]].add(cell_name)
    names = {}
    for cell_name, cell in module["cells"].items():
        if "Q" not in cell["connections"]:
            continue
        variable = cell_name.replace("$flatten\\", "").replace("$driver$", "")
        source_file = cell["attributes"].get("src", "").split(":")[0]
        for bit in cell["connections"]["Q"]:
            choices = aliases.get(bit, {})
            # A flop that opt_dff split keeps only its source line, so the
            # alias inside an instance of that file's module names it.
            local = [label for name, label in choices.items() if name.rpartition(".")[0] in scopes[source_file]]
            names[bit] = choices.get(variable) or min(local or choices.values(), key=len, default=cell_name)
    return names


def extend(vector, width, signed):
    if len(vector) >= width:
        return vector[:width]
    return vector + [vector[-1] if signed and vector else 0] * (width - len(vector))


def any_true(vector):
    if 1 in vector:
        return 1
    return 0 if all(value == 0 for value in vector) else None


class Evaluator:
    """Three-valued value of a net with one reset held asserted and every other source unknown."""

    def __init__(self, drivers, reached, source_bit):
        self.drivers = drivers
        self.reached = reached
        self.values = {source_bit: 0}

    def bit(self, bit):
        if bit in ("0", "1"):
            return int(bit)
        if not isinstance(bit, int) or bit not in self.reached:
            return None
        if bit not in self.values:
            self.values[bit] = None
            cell, index = self.drivers.get(bit, (None, 0))
            self.values[bit] = self.cell(cell, index) if cell else None
        return self.values[bit]

    def port(self, cell, port):
        return [self.bit(bit) for bit in cell["connections"][port]]

    def cell(self, cell, index):
        kind = cell["type"]
        parameters = {key: int(value, 2) for key, value in cell["parameters"].items()
                      if isinstance(value, str) and set(value) <= {"0", "1"}}
        width = len(cell["connections"].get("Y", []))
        if kind in ("$not", "$pos", "$and", "$or", "$xor", "$xnor"):
            a = extend(self.port(cell, "A"), width, parameters.get("A_SIGNED"))[index]
            if kind == "$pos":
                return a
            if kind == "$not":
                return None if a is None else 1 - a
            b = extend(self.port(cell, "B"), width, parameters.get("B_SIGNED"))[index]
            if kind == "$and":
                return 0 if 0 in (a, b) else (1 if a == b == 1 else None)
            if kind == "$or":
                return 1 if 1 in (a, b) else (0 if a == b == 0 else None)
            if a is None or b is None:
                return None
            return a ^ b if kind == "$xor" else 1 - (a ^ b)
        if index > 0 and kind.startswith(("$logic_", "$reduce_", "$eq", "$ne")):
            return 0
        if kind in ("$reduce_or", "$reduce_bool"):
            return any_true(self.port(cell, "A"))
        if kind == "$logic_not":
            a = any_true(self.port(cell, "A"))
            return None if a is None else 1 - a
        if kind == "$reduce_and":
            a = self.port(cell, "A")
            return 0 if 0 in a else (1 if all(value == 1 for value in a) else None)
        if kind in ("$logic_and", "$logic_or"):
            a, b = any_true(self.port(cell, "A")), any_true(self.port(cell, "B"))
            if kind == "$logic_and":
                return 0 if 0 in (a, b) else (1 if a == b == 1 else None)
            return 1 if 1 in (a, b) else (0 if a == b == 0 else None)
        if kind in ("$eq", "$ne", "$eqx", "$nex"):
            size = max(len(cell["connections"]["A"]), len(cell["connections"]["B"]))
            a = extend(self.port(cell, "A"), size, parameters.get("A_SIGNED"))
            b = extend(self.port(cell, "B"), size, parameters.get("B_SIGNED"))
            if any(x is not None and y is not None and x != y for x, y in zip(a, b)):
                equal = 0
            elif None in a or None in b:
                return None
            else:
                equal = 1
            return equal if kind in ("$eq", "$eqx") else 1 - equal
        if kind in ("$mux", "$bwmux"):
            select = self.port(cell, "S")[index if kind == "$bwmux" else 0]
            a = self.bit(cell["connections"]["A"][index])
            b = self.bit(cell["connections"]["B"][index])
            if select is None:
                return a if a == b else None
            return b if select else a
        if kind == "$pmux":
            selects = self.port(cell, "S")
            choices = [] if 1 in selects else [self.bit(cell["connections"]["A"][index])]
            for number, select in enumerate(selects):
                if select != 0:
                    choices.append(self.bit(cell["connections"]["B"][number * width + index]))
            return choices[0] if len(set(choices)) == 1 else None
        return None


def check_level(level, pins, modules):
    module = modules[level]
    names = flop_names(module)
    cells = module["cells"]

    # Asynchronously asserting reset copies
    sources = {}
    for pin in pins:
        if pin not in module["ports"]:
            fail(f"{level} has no reset pin {pin}")
        sources[f"pin {pin}"] = module["ports"][pin]["bits"][0]
    synchronizers = 0
    for name, cell in cells.items():
        if cell["type"].split("$")[0] == "rst_sync":
            synchronizers += 1
            sources[f"{name} (rst_sync)"] = cell["connections"]["rst_n_out"][0]

    # Combinational fan-out and driver of every bit
    fanout = defaultdict(list)
    drivers = {}
    readers = []
    for name, cell in cells.items():
        kind = cell["type"]
        connections = cell["connections"]
        if kind in IGNORED:
            continue
        if kind in FLOPS or (kind == "$memrd_v2" and int(cell["parameters"]["CLK_ENABLE"], 2)) \
                or kind == "$memwr_v2":
            readers.append((name, cell))
            continue
        if not kind.startswith("$"):
            if kind.split("$")[0] != "rst_sync":
                readers.append((name, cell))
            continue
        directions = cell["port_directions"]
        outputs = [port for port in connections if directions[port] == "output"]
        inputs = [port for port in connections if directions[port] == "input"]
        output_bits = [bit for port in outputs for bit in connections[port]]
        for port in outputs:
            for index, bit in enumerate(connections[port]):
                drivers[bit] = (cell, index)
        width = len(connections[outputs[0]]) if outputs else 0
        for port in inputs:
            bits = connections[port]
            lanes = (kind in BITWISE or (kind == "$mux" and port in ("A", "B"))) and len(bits) == width
            for index, bit in enumerate(bits):
                fanout[bit].extend([connections[outputs[0]][index]] if lanes else output_bits)

    report = []
    for source, source_bit in sources.items():
        reached = {source_bit}
        stack = [source_bit]
        while stack:
            for bit in fanout[stack.pop()]:
                if bit not in reached:
                    reached.add(bit)
                    stack.append(bit)
        evaluate = Evaluator(drivers, reached, source_bit)

        # A synchronizer stage, or an input that the asserted reset holds constant
        flagged = defaultdict(set)
        synchronous = 0
        stages = 0
        for name, cell in readers:
            kind = cell["type"]
            connections = cell["connections"]
            directions = cell.get("port_directions", {})
            partition = kind.split("$")[0] in LEVELS
            if kind in FLOPS:
                for index, q in enumerate(connections["Q"]):
                    inputs = {port: bits[index] if len(bits) > 1 else bits[0] for port, bits in connections.items()
                              if port in ("D", "EN", "SRST")}
                    if not any(bit in reached for bit in inputs.values()):
                        continue
                    if inputs.get("D") == source_bit and not any(inputs[port] in reached for port in inputs if port != "D"):
                        stages += 1
                        continue
                    if next_state(kind, cell, index, inputs, evaluate) is not None:
                        synchronous += 1
                        continue
                    flagged[names.get(q, name)] |= {port for port in inputs if inputs[port] in reached}
                continue
            for port, bits in connections.items():
                if port in ASYNC_PORTS or port in CLOCK_PORTS or directions.get(port) == "output":
                    continue
                for bit in bits:
                    if bit not in reached or (partition and bit == source_bit):
                        continue
                    if evaluate.bit(bit) is not None:
                        synchronous += 1
                        continue
                    flagged[f"{name} ({kind.split('$')[0] or kind})"].add(port)
        print(f"{level}: {source}: {stages} synchronizer stages, {synchronous} inputs held constant while asserted")
        variables = defaultdict(lambda: [set(), []])
        for label, ports in flagged.items():
            variable, _, index = label.partition("[")
            variables[variable][0].update(ports)
            variables[variable][1] += [index.rstrip("]")] if index else []
        for variable, (ports, indices) in sorted(variables.items()):
            bits = f"[{','.join(sorted(indices, key=lambda index: int(index) if index.isdigit() else 0))}]" if indices else ""
            report.append(f"{level}: {variable}{bits} reads {source} through {'/'.join(sorted(ports))}")
    return report, synchronizers


def next_state(kind, cell, index, inputs, evaluate):
    """The flop bit's next value while the reset is asserted, or None."""
    parameters = cell["parameters"]
    if "SRST" in inputs:
        active = int(parameters["SRST_POLARITY"], 2)
        reset_value = int(parameters["SRST_VALUE"][::-1][index]) if parameters["SRST_VALUE"][::-1][index] in "01" else None
        srst = evaluate.bit(inputs["SRST"])
        if srst == active and (kind != "$sdffce" or evaluate.bit(inputs.get("EN")) == int(parameters["EN_POLARITY"], 2)):
            return reset_value
        if srst is None:
            data = evaluate.bit(inputs["D"])
            return data if data == reset_value else None
    if "EN" in inputs and evaluate.bit(inputs["EN"]) != int(parameters["EN_POLARITY"], 2):
        return None
    return evaluate.bit(inputs["D"])


def main():
    if len(sys.argv) < 2:
        fail("usage: reset_data.py OUT_DIR [SOURCE_ROOT]")
    out = os.path.abspath(sys.argv[1])
    sources = os.path.abspath(sys.argv[2]) if len(sys.argv) > 2 else ROOT
    os.makedirs(out, exist_ok=True)
    with open(f"{out}/stubs.v", "w") as handle:
        handle.write(STUBS)

    levels = {}
    for level in LEVELS:
        try:
            levels[level] = design(level)
        except (OSError, KeyError, ValueError) as error:
            fail(f"cannot read designs/{level}.json: {error}")
    try:
        processes = {level: run_yosys(level, levels[level][0], sources, out) for level in LEVELS}
    except OSError as error:
        fail(f"cannot start yosys: {error}")
    for level, process in processes.items():
        try:
            status = process.wait(timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"yosys on {level} ran over {TIMEOUT} s")
        if status != 0:
            with open(f"{out}/yosys_{level}.log") as handle:
                print("".join(handle.readlines()[-10:]), end="")
            fail(f"yosys stopped on {level} (exit {status}), see {out}/yosys_{level}.log")

    report = []
    synchronizers = 0
    for level in LEVELS:
        with open(f"{out}/{level}.json") as handle:
            modules = json.load(handle)["modules"]
        if level not in modules:
            fail(f"no module {level} in {out}/{level}.json")
        lines, found = check_level(level, levels[level][1], modules)
        report += lines
        synchronizers += found
    if synchronizers == 0:
        fail("no rst_sync instance found")

    for line in report:
        print(line)
    if report:
        fail(f"{len(report)} registers or cell inputs read an asynchronously asserting reset as data")
    print(f"RESET DATA PASS: {synchronizers} rst_sync outputs and the reset pins of {', '.join(LEVELS)}")


# The cones are evaluated recursively, deeper than the default stack allows
if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    threading.stack_size(512 * 1024 * 1024)
    status = [1]

    def run():
        try:
            main()
            status[0] = 0
        except SystemExit as exit:
            status[0] = exit.code

    thread = threading.Thread(target=run)
    thread.start()
    thread.join()
    sys.exit(status[0])
