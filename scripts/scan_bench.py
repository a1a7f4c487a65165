#!/usr/bin/env python3
"""Write the routed-netlist scan shift harness and its vectors from a STIL scan description alone."""

import argparse
import math
import pathlib
import random
import re
import sys

import stil_reader
from stil_reader import StilError

RANDOM_LOADS = 2
SETUP_MACRO = "test_setup"
SHIFT_PROCEDURE = "load_unload"
BUS_BIT = re.compile(r"^(?P<bus>[A-Za-z_][A-Za-z0-9_]*)\[(?P<bit>\d+)\]$")
PLAIN = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")


class Bench:
    def __init__(self, description, seed):
        self.description = description
        self.random = random.Random(seed)
        self.chains = description.chains
        if not self.chains:
            raise StilError("the description holds no scan chain")
        self.clocks = []
        for chain in self.chains:
            if chain["clock"] not in self.clocks:
                self.clocks.append(chain["clock"])
        shift = description.procedures.get(SHIFT_PROCEDURE)
        setup = description.macros.get(SETUP_MACRO)
        if shift is None or setup is None:
            raise StilError(f"the description needs the procedure {SHIFT_PROCEDURE} and the macro {SETUP_MACRO}")
        tables = {stil_reader.unquote(statement.words[1]) for statement in shift + setup if statement.keyword == "W"}
        if len(tables) != 1:
            raise StilError(f"{SHIFT_PROCEDURE} and {SETUP_MACRO} must use one waveform table")
        waveform_clocks = [signal for signal, shape in
                           description.waveform_tables.get(next(iter(tables)), {"waveforms": {}})["waveforms"].items()
                           if "P" in shape]
        for clock in self.clocks:
            if clock not in waveform_clocks:
                raise StilError(f"ScanMasterClock {clock} has no pulse in the waveform table")
        self.all_clocks = waveform_clocks
        self.timing = stil_reader.Timing(description, next(iter(tables)), self.all_clocks)
        self.inputs = [signal for signal, kind in description.signals.items()
                       if kind == "In" and signal not in self.all_clocks]
        self.outputs = [signal for signal, kind in description.signals.items() if kind == "Out"]

        seen = {}
        for index, chain in enumerate(self.chains):
            for key, kind in (("ScanIn", "In"), ("ScanOut", "Out")):
                signal = chain[key]
                if description.signals[signal] != kind:
                    raise StilError(f"chain {chain['name']}: {key} {signal} is no {kind} signal")
                if (key, signal) in seen:
                    raise StilError(f"{signal} is the {key} of {seen[(key, signal)]} and {chain['name']}")
                seen[(key, signal)] = chain["name"]
        cells = [cell for chain in self.chains for cell in chain["cells"]]
        if len(cells) != len(set(cells)):
            raise StilError("a cell is named on two chains or twice on one")

        # Every procedure and macro is read, also those that this run does not expand.
        for name, statements in list(description.procedures.items()) + list(description.macros.items()):
            self.validate(name, statements)
        self.vectors = []

    def validate(self, name, statements):
        for statement in statements:
            if statement.keyword == "W":
                if len(statement.words) != 2 or stil_reader.unquote(statement.words[1]) not in \
                        self.description.waveform_tables:
                    raise StilError(f"{name}: '{' '.join(statement.words)}' names no waveform table")
            elif statement.keyword in ("V", "C"):
                self.description.assignments(statement)
            elif statement.keyword == "Shift" and statement.block is not None:
                self.validate(name, statement.block)
            else:
                raise StilError(f"{name}: '{' '.join(statement.words)}' is not understood")

    # PROCEDURES
    def run(self, statements, data, held_clocks, state):
        """Expand one procedure or macro into vectors, consuming its scan data."""
        outside = {}
        inside = {}
        for statement in statements:
            if statement.keyword == "Shift":
                for vector in statement.block or []:
                    for signal, character in self.description.assignments(vector):
                        if character == "#":
                            inside[signal] = inside.get(signal, 0) + 1
            elif statement.keyword == "V":
                for signal, character in self.description.assignments(statement):
                    if character == "#":
                        outside[signal] = outside.get(signal, 0) + 1
        consumers = set(outside) | set(inside)
        if consumers != set(data):
            raise StilError(f"the procedure takes data for {len(consumers)} signals, given {len(data)}")
        iterations = set()
        for signal in consumers:
            remaining = len(data[signal]) - outside.get(signal, 0)
            per_shift = inside.get(signal, 0)
            if per_shift == 0 or remaining < 0 or remaining % per_shift:
                raise StilError(f"the data for {signal} does not fit the procedure")
            iterations.add(remaining // per_shift)
        if len(iterations) > 1:
            raise StilError("the scan data of the signals differ in length")
        count = iterations.pop() if iterations else 0
        position = {signal: 0 for signal in data}

        def vector(statement):
            for signal, character in self.description.assignments(statement):
                if character == "#":
                    character = data[signal][position[signal]]
                    position[signal] += 1
                state[signal] = character
            self.emit(state, held_clocks)

        for statement in statements:
            if statement.keyword == "W":
                continue
            if statement.keyword == "C":
                for signal, character in self.description.assignments(statement):
                    if character == "#":
                        raise StilError("scan data in a condition statement is not supported")
                    state[signal] = character
            elif statement.keyword == "V":
                vector(statement)
            elif statement.keyword == "Shift":
                for _ in range(count):
                    for inner in statement.block:
                        if inner.keyword != "V":
                            raise StilError(f"'{inner.keyword}' inside Shift is not supported")
                        vector(inner)
            else:
                raise StilError(f"procedure statement '{' '.join(statement.words)}' is not supported")

    def emit(self, state, held_clocks):
        clocks = "".join("0" if clock in held_clocks else state[clock] for clock in self.all_clocks)
        for clock, character in zip(self.all_clocks, clocks):
            if character not in "0P":
                raise StilError(f"clock {clock} is given {character}")
        inputs = "".join(state[signal] for signal in self.inputs)
        outputs = "".join(state[signal] for signal in self.outputs)
        if set(inputs) - set("01N") or set(outputs) - set("LHX"):
            raise StilError("a vector gives an input or output a character its waveform lacks")
        self.vectors.append(f"V {clocks} {inputs} {outputs}")

    # PATTERNS
    def patterns(self):
        longest = max(chain["length"] for chain in self.chains)
        index_loads = max(1, math.ceil(math.log2(longest)))
        loads = []
        # Each cell gets the bits of its own position, so every pair of cells differs in some load; a random
        # flip per chain and load keeps the chains' streams apart.
        for load in range(index_loads):
            chains = []
            for chain in self.chains:
                flip = self.random.getrandbits(1)
                chains.append([((cell >> load) & 1) ^ flip for cell in range(chain["length"])])
            loads.append(chains)
        for _ in range(RANDOM_LOADS):
            loads.append([[self.random.getrandbits(1) for _ in range(chain["length"])] for chain in self.chains])
        return loads

    def build(self):
        state = {signal: "N" for signal in self.inputs}
        state.update({signal: "X" for signal in self.outputs})
        state.update({clock: "0" for clock in self.all_clocks})
        self.run(self.description.macros[SETUP_MACRO], {}, set(), state)

        loads = self.patterns()
        previous = None
        # The chains of one clock load together while the other clocks stay stopped, so a chain named on the
        # wrong clock does not shift. The last pass only unloads.
        for pattern in loads + [None]:
            for clock in self.clocks:
                members = [index for index, chain in enumerate(self.chains) if chain["clock"] == clock]
                depth = max(self.chains[index]["length"] for index in members)
                data = {}
                for index, chain in enumerate(self.chains):
                    length = chain["length"]
                    scan_in = ["0"] * depth
                    scan_out = ["X"] * depth
                    if index in members:
                        if pattern is not None:
                            for cell in range(length):
                                scan_in[depth - 1 - cell] = str(pattern[index][cell])
                        if previous is not None:
                            for step in range(length):
                                bit = previous[index][length - 1 - step] ^ chain["inversion"]
                                scan_out[step] = "H" if bit else "L"
                    data[chain["ScanIn"]] = "".join(scan_in)
                    data[chain["ScanOut"]] = "".join(scan_out)
                held = set(self.all_clocks) - {clock}
                self.run(self.description.procedures[SHIFT_PROCEDURE], data, held, state)
            if pattern is not None:
                expected = "".join(str(bit ^ inverted)
                                   for index, chain in enumerate(self.chains)
                                   for bit, inverted in zip(pattern[index], chain["inverted"]))
                self.vectors.append(f"C {expected}")
            previous = pattern
        return len(loads)

    # HARNESS
    def harness(self, top, state_pin, loads):
        timing = self.timing
        buses = {}
        for signal in self.description.signals:
            match = BUS_BIT.match(signal)
            if match:
                buses.setdefault(match["bus"], []).append(int(match["bit"]))
            elif PLAIN.match(signal):
                buses[signal] = None
            else:
                raise StilError(f"signal {signal} is no port name")
        for bus, bits in buses.items():
            if bits is not None and sorted(bits) != list(range(len(bits))):
                raise StilError(f"the bits of {bus} are not 0 to {len(bits) - 1}")

        cells = [cell for chain in self.chains for cell in chain["cells"]]
        cell_chain = [index for index, chain in enumerate(self.chains) for _ in chain["cells"]]
        output_chain = [next((index for index, chain in enumerate(self.chains) if chain["ScanOut"] == signal), -1)
                        for signal in self.outputs]
        for cell in cells:
            if re.search(r"\s", cell):
                raise StilError(f"cell name {cell} holds white space")

        lines = ["`timescale 1ns/1ps", "", "module scan_routed_tb;", ""]
        lines += [f"  localparam int CHAINS  = {len(self.chains)};",
                  f"  localparam int CELLS   = {len(cells)};",
                  f"  localparam int CLOCKS  = {len(self.all_clocks)};",
                  f"  localparam int INPUTS  = {len(self.inputs)};",
                  f"  localparam int OUTPUTS = {len(self.outputs)};",
                  f"  localparam int LOADS   = {loads};",
                  "  localparam int SHOWN   = 10;       // mismatches reported per chain", ""]

        lines.append("  // PORTS")
        lines += ["  logic [CLOCKS-1:0]  clock_drive = '0;",
                  "  logic [INPUTS-1:0]  input_drive = 'x;",
                  "  wire  [OUTPUTS-1:0] output_seen;"]
        for bus, bits in buses.items():
            width = f"[{len(bits) - 1}:0] " if bits is not None else ""
            lines.append(f"  wire {width}{bus};")
        for index, clock in enumerate(self.all_clocks):
            lines.append(f"  assign {clock} = clock_drive[{index}];")
        for index, signal in enumerate(self.inputs):
            lines.append(f"  assign {signal} = input_drive[{index}];")
        for index, signal in enumerate(self.outputs):
            lines.append(f"  assign output_seen[{index}] = {signal};")
        lines += ["", f"  {top} dut ("]
        lines.append(",\n".join(f"    .{bus}({bus})" for bus in buses))
        lines += ["  );", ""]

        lines.append("  // NAMED CELLS")
        lines.append("  wire [CELLS-1:0] cell_state;")
        for index, cell in enumerate(cells):
            lines.append(f"  assign cell_state[{index}] = dut.\\{cell} .{state_pin};")
        lines.append("  localparam int CELL_CHAIN [CELLS] = '{" + ", ".join(map(str, cell_chain)) + "};")
        lines.append("  localparam int OUTPUT_CHAIN [OUTPUTS] = '{" + ", ".join(map(str, output_chain)) + "};")
        lines.append("  localparam string CHAIN_NAME [CHAINS] = '{"
                     + ", ".join(f'"{chain["name"]}"' for chain in self.chains) + "};")
        lines.append("")

        lines.append("  // VECTOR")
        events = [(timing.rise, "rise"), (timing.fall, "fall"), (timing.strobe, "strobe")]
        for at in sorted(set(timing.input_times.values())):
            events.append((at, f"inputs {at}"))
        events.sort()
        labels = []
        for at, kind in events:
            if kind.startswith("inputs"):
                count = sum(1 for signal in self.inputs if timing.input_times[signal] == at)
                labels.append(f"inputs {count}")
            else:
                labels.append(kind)
        lines += ["  int checked [CHAINS];", "  int cell_mismatches [CHAINS];", "  int unloaded [CHAINS];",
                  "  int unload_mismatches [CHAINS];", "  int other_mismatches;", "  int vector_count;",
                  "  int report;",
                  f"  localparam int EVENTS = {len(events)};",
                  "  localparam string EVENT_NAME [EVENTS] = '{" + ", ".join(f'"{label}"' for label in labels) + "};",
                  "  realtime event_at [EVENTS];       // applied times of the first vector, from its start", "",
                  "  function automatic logic level(byte character);",
                  "    return character == \"1\" ? 1'b1 : character == \"0\" ? 1'b0 : 1'bx;",
                  "  endfunction", "",
                  "  task automatic run_vector(string clocks, string inputs, string outputs);",
                  "    realtime started = $realtime;"]
        now = 0.0
        for number, (at, kind) in enumerate(events):
            if at > now:
                lines.append(f"    #({at - now:.3f});")
                now = at
            lines.append(f"    if (vector_count == 0) event_at[{number}] = $realtime - started;")
            if kind == "rise":
                lines.append("    for (int i = 0; i < CLOCKS; i++) if (clocks[i] == \"P\") clock_drive[i] = 1'b1;")
            elif kind == "fall":
                lines.append("    clock_drive = '0;")
            elif kind == "strobe":
                lines += ["    for (int i = 0; i < OUTPUTS; i++) begin",
                          "      logic expected;",
                          "      if (outputs[i] == \"X\") continue;",
                          "      expected = outputs[i] == \"H\";",
                          "      if (OUTPUT_CHAIN[i] >= 0) unloaded[OUTPUT_CHAIN[i]]++;",
                          "      if (output_seen[i] !== expected) begin",
                          "        if (OUTPUT_CHAIN[i] < 0) begin",
                          "          other_mismatches++;",
                          "        end else begin",
                          "          if (unload_mismatches[OUTPUT_CHAIN[i]] < SHOWN)",
                          "            $fdisplay(report, \"unload %s vector %0d output %0d expected %b got %b\",",
                          "                      CHAIN_NAME[OUTPUT_CHAIN[i]], vector_count, i, expected, output_seen[i]);",
                          "          unload_mismatches[OUTPUT_CHAIN[i]]++;",
                          "        end",
                          "      end",
                          "    end"]
            else:
                at_ns = float(kind.split()[1])
                for index, signal in enumerate(self.inputs):
                    if timing.input_times[signal] == at_ns:
                        lines.append(f"    input_drive[{index}] = level(inputs[{index}]);")
        lines += [f"    #({timing.period - now:.3f});",
                  "    if (vector_count == 0) begin",
                  "      for (int i = 0; i < EVENTS; i++)",
                  "        $fdisplay(report, \"timing %s at %.3f\", EVENT_NAME[i], event_at[i]);",
                  "      $fdisplay(report, \"timing period at %.3f\", $realtime - started);",
                  "    end",
                  "    vector_count++;", "  endtask", ""]

        lines += ["  task automatic check_cells(string expected, int load);",
                  "    for (int i = 0; i < CELLS; i++) begin",
                  "      checked[CELL_CHAIN[i]]++;",
                  "      if (cell_state[i] !== level(expected[i])) begin",
                  "        if (cell_mismatches[CELL_CHAIN[i]] < SHOWN)",
                  "          $fdisplay(report, \"cell %s load %0d cell %0d expected %s got %b\",",
                  "                    CHAIN_NAME[CELL_CHAIN[i]], load, i, expected.substr(i, i), cell_state[i]);",
                  "        cell_mismatches[CELL_CHAIN[i]]++;",
                  "      end",
                  "    end",
                  "  endtask", ""]

        lines += ["  // REPLAY",
                  "  initial begin",
                  "    string vectors_path, report_path, line, kind, first, second, third;",
                  "    int vectors, fields, load;",
                  "    if (!$value$plusargs(\"vectors=%s\", vectors_path) || !$value$plusargs(\"report=%s\", report_path))",
                  "      $fatal(1, \"+vectors= and +report= are needed\");",
                  "    vectors = $fopen(vectors_path, \"r\");",
                  "    report = $fopen(report_path, \"w\");",
                  "    if (vectors == 0 || report == 0) $fatal(1, \"cannot open %s or %s\", vectors_path, report_path);",
                  "    load = 0;",
                  "    while ($fgets(line, vectors) > 0) begin",
                  "      fields = $sscanf(line, \"%s %s %s %s\", kind, first, second, third);",
                  "      if (kind == \"V\" && fields == 4 && first.len() == CLOCKS && second.len() == INPUTS",
                  "          && third.len() == OUTPUTS) begin",
                  "        run_vector(first, second, third);",
                  "      end else if (kind == \"C\" && fields == 2 && first.len() == CELLS) begin",
                  "        check_cells(first, load);",
                  "        load++;",
                  "      end else begin",
                  "        $fatal(1, \"vector file line not understood: %s\", line);",
                  "      end",
                  "    end",
                  "    $fclose(vectors);",
                  "    for (int chain = 0; chain < CHAINS; chain++)",
                  "      $fdisplay(report, \"chain %s cells_checked %0d cell_mismatches %0d unloaded %0d unload_mismatches %0d\",",
                  "                CHAIN_NAME[chain], checked[chain], cell_mismatches[chain], unloaded[chain],",
                  "                unload_mismatches[chain]);",
                  "    $fdisplay(report, \"loads %0d of %0d vectors %0d other_mismatches %0d\", load, LOADS, vector_count,",
                  "              other_mismatches);",
                  "    $fclose(report);",
                  "    $finish;",
                  "  end", "", "endmodule", ""]
        return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--description", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--state-pin", default="Q", help="output pin of a scan cell that holds its state")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out-dir", required=True, type=pathlib.Path)
    args = parser.parse_args()

    try:
        if not args.description.exists():
            raise StilError(f"{args.description} not found")
        description = stil_reader.Description(args.description)
        bench = Bench(description, args.seed)
        loads = bench.build()
        harness = bench.harness(args.top, args.state_pin, loads)
    except (StilError, ValueError, KeyError, IndexError) as error:
        print(f"  {error}")
        print(f"FAIL scan bench: no harness written from {args.description}")
        return 1

    args.out_dir.mkdir(parents=True, exist_ok=True)
    (args.out_dir / "scan_routed_tb.sv").write_text(harness)
    (args.out_dir / "vectors.txt").write_text("\n".join(bench.vectors) + "\n")
    print(f"scan bench: {len(bench.chains)} chains on {', '.join(bench.clocks)}, {loads} loads, "
          f"{len(bench.vectors)} vectors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
