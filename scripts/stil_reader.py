"""Read the part of STIL that the project's scan description uses."""

import pathlib
import re

TOKEN = re.compile(r"""Ann\s*\{\*.*?\*\}|"[^"]*"|'[^']*'|//[^\n]*|[{};=]|[^\s{};="']+""", re.S)


class StilError(Exception):
    pass


class Statement:
    def __init__(self, words, block):
        self.words = words             # tokens up to ';' or '{'
        self.block = block             # list of statements, or None

    @property
    def keyword(self):
        return self.words[0] if self.words else ""


def unquote(token):
    return token[1:-1] if len(token) >= 2 and token[0] == token[-1] and token[0] in "\"'" else token


def parse_blocks(text):
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("Ann", "//"))]
    position = 0

    def block(closing):
        nonlocal position
        statements = []
        words = []
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == ";":
                statements.append(Statement(words, None))
                words = []
            elif token == "{":
                statements.append(Statement(words, block(True)))
                words = []
            elif token == "}":
                if not closing:
                    raise StilError("a '}' closes no block")
                if words:
                    raise StilError(f"statement '{' '.join(words)}' has no ';'")
                return statements
            else:
                words.append(token)
        if closing:
            raise StilError("the description ends inside a block")
        if words:
            raise StilError(f"statement '{' '.join(words)}' has no ';'")
        return statements

    return block(False)


def time_ns(token):
    match = re.fullmatch(r"'?\s*([0-9.]+)\s*ns\s*'?", token)
    if not match:
        raise StilError(f"time {token} is not in ns")
    return float(match.group(1))


class Timing:
    """Event times of a waveform table in which every clock pulses at the same times."""

    def __init__(self, description, table_name, clocks):
        table = description.waveform_tables.get(table_name)
        if table is None:
            raise StilError(f"waveform table {table_name} is not defined")
        self.period = table["period"]
        waveforms = table["waveforms"]
        pulses = set()
        for clock in clocks:
            shape = waveforms.get(clock, {})
            if set(shape) != {"0", "P"} or [event for _, event in shape["P"]] != ["U", "D"] \
                    or [event for _, event in shape["0"]] != ["D"]:
                raise StilError(f"clock {clock} needs the characters 0 (D) and P (U then D)")
            pulses.add(tuple(at for at, _ in shape["P"]))
        if len(pulses) != 1:
            raise StilError("the clocks pulse at different times")
        self.rise, self.fall = pulses.pop()
        if self.fall <= self.rise:
            raise StilError(f"the clock pulse falls at {self.fall} ns, not after its rise at {self.rise} ns")
        self.input_times = {}
        self.strobe = None
        for signal, direction in description.signals.items():
            if signal in clocks:
                continue
            shape = waveforms.get(signal)
            if shape is None:
                raise StilError(f"signal {signal} has no waveform in {table_name}")
            if direction == "In":
                times = {at for character in "01" for at, _ in shape.get(character, [])}
                if set(shape) - set("01N") or len(times) != 1:
                    raise StilError(f"input {signal} needs 0, 1 and N at one time")
                self.input_times[signal] = times.pop()
            else:
                strobes = {at for character in "LH" for at, event in shape.get(character, []) if event in "LH"}
                if set(shape) - set("LHX") or len(strobes) != 1:
                    raise StilError(f"output {signal} needs L, H and X with one strobe")
                strobe = strobes.pop()
                if self.strobe not in (None, strobe):
                    raise StilError("the outputs are strobed at different times")
                self.strobe = strobe
        if self.strobe is None:
            raise StilError(f"waveform table {table_name} strobes no output")
        events = [self.rise, self.fall, self.strobe] + list(self.input_times.values())
        if min(events) < 0 or max(events) >= self.period:
            raise StilError("an event lies outside the period")

        # Two events at one time may be taken in either order by a simulator or a pattern generator.
        for at in sorted(set(self.input_times.values())) + [self.strobe]:
            if at in (self.rise, self.fall):
                raise StilError(f"an input change or strobe at {at} ns coincides with a clock edge")
        if self.strobe in self.input_times.values():
            raise StilError(f"the strobe at {self.strobe} ns coincides with an input change")


class Description:
    def __init__(self, path):
        self.signals = {}              # name -> In or Out, in order
        self.groups = {}               # name -> [signal]
        self.chains = []               # dicts in the description's order
        self.waveform_tables = {}      # name -> {period, waveforms: {signal: {wfc: [(ns, event)]}}}
        self.procedures = {}           # name -> [Statement]
        self.macros = {}
        statements = parse_blocks(pathlib.Path(path).read_text())
        if not statements or statements[0].words != ["STIL", "1.0"]:
            raise StilError("the description does not start with 'STIL 1.0;'")
        for statement in statements[1:]:
            reader = {"Signals": self._signals, "SignalGroups": self._groups,
                      "ScanStructures": self._scan_structures, "Timing": self._timing,
                      "Procedures": self._procedures, "MacroDefs": self._macros,
                      "Header": lambda block: None}.get(statement.keyword)
            if reader is None or statement.block is None:
                raise StilError(f"top-level statement '{' '.join(statement.words)}' is not understood")
            reader(statement.block)

    def _signals(self, block):
        for statement in block:
            if len(statement.words) != 2 or statement.words[1] not in ("In", "Out"):
                raise StilError(f"signal '{' '.join(statement.words)}' is not understood")
            self.signals[unquote(statement.words[0])] = statement.words[1]

    def _groups(self, block):
        for statement in block:
            words = statement.words
            if len(words) != 3 or words[1] != "=":
                raise StilError(f"signal group '{' '.join(words)}' is not understood")
            members = [unquote(member.strip()) for member in unquote(words[2]).split("+")]
            for member in members:
                if member not in self.signals:
                    raise StilError(f"group {unquote(words[0])} names unknown signal {member}")
            self.groups[unquote(words[0])] = members

    def _scan_structures(self, block):
        for statement in block:
            if statement.keyword != "ScanChain" or statement.block is None or len(statement.words) != 2:
                raise StilError(f"scan structure '{' '.join(statement.words)}' is not understood")
            chain = {"name": unquote(statement.words[1]), "inversion": 0, "cells": [], "inverted": []}
            for item in statement.block:
                key, values = item.keyword, item.words[1:]
                if key == "ScanLength" and len(values) == 1:
                    chain["length"] = int(values[0])
                elif key in ("ScanIn", "ScanOut") and len(values) == 1:
                    chain[key] = unquote(values[0])
                elif key == "ScanMasterClock" and len(values) == 1:
                    chain["clock"] = unquote(values[0])
                elif key == "ScanInversion" and values in (["0"], ["1"]):
                    chain["inversion"] = int(values[0])
                elif key == "ScanCells":
                    invert = False
                    for value in values:
                        if value == "!":
                            invert = True
                            continue
                        chain["cells"].append(unquote(value))
                        chain["inverted"].append(invert)
                        invert = False
                else:
                    raise StilError(f"chain {chain['name']}: '{' '.join(item.words)}' is not understood")
            for key in ("length", "ScanIn", "ScanOut", "clock"):
                if key not in chain:
                    raise StilError(f"chain {chain['name']} has no {key}")
            if chain["length"] != len(chain["cells"]):
                raise StilError(f"chain {chain['name']}: ScanLength {chain['length']} with "
                                f"{len(chain['cells'])} ScanCells")
            for key in ("ScanIn", "ScanOut", "clock"):
                if chain[key] not in self.signals:
                    raise StilError(f"chain {chain['name']}: {chain[key]} is no signal")
            self.chains.append(chain)

    def _timing(self, block):
        for statement in block:
            if statement.keyword != "WaveformTable" or statement.block is None:
                raise StilError(f"timing statement '{' '.join(statement.words)}' is not understood")
            table = {"period": None, "waveforms": {}}
            for item in statement.block:
                if item.keyword == "Period" and len(item.words) == 2:
                    table["period"] = time_ns(item.words[1])
                elif item.keyword == "Waveforms" and item.block is not None:
                    for waveform in item.block:
                        self._waveform(waveform, table["waveforms"])
                else:
                    raise StilError(f"waveform table statement '{' '.join(item.words)}' is not understood")
            if table["period"] is None:
                raise StilError(f"waveform table {unquote(statement.words[1])} has no period")
            self.waveform_tables[unquote(statement.words[1])] = table

    def _waveform(self, statement, waveforms):
        if len(statement.words) != 1 or statement.block is None:
            raise StilError(f"waveform '{' '.join(statement.words)}' is not understood")
        signals = self.expand(unquote(statement.words[0]))
        for shape in statement.block:
            if len(shape.words) != 1 or shape.block is None:
                raise StilError(f"waveform characters '{' '.join(shape.words)}' are not understood")
            characters = shape.words[0]
            events = {character: [] for character in characters}
            for event in shape.block:
                if len(event.words) != 2:
                    raise StilError(f"event '{' '.join(event.words)}' is not understood")
                at = time_ns(event.words[0])
                choices = event.words[1].split("/")
                if len(choices) == 1:
                    choices *= len(characters)
                if len(choices) != len(characters):
                    raise StilError(f"event '{' '.join(event.words)}' does not match '{characters}'")
                for character, choice in zip(characters, choices):
                    events[character].append((at, choice))
            for signal in signals:
                waveforms.setdefault(signal, {}).update(events)

    def _procedures(self, block):
        for statement in block:
            if len(statement.words) != 1 or statement.block is None:
                raise StilError(f"procedure '{' '.join(statement.words)}' is not understood")
            self.procedures[unquote(statement.words[0])] = statement.block

    def _macros(self, block):
        for statement in block:
            if len(statement.words) != 1 or statement.block is None:
                raise StilError(f"macro '{' '.join(statement.words)}' is not understood")
            self.macros[unquote(statement.words[0])] = statement.block

    def expand(self, name):
        if name in self.groups:
            return self.groups[name]
        if name in self.signals:
            return [name]
        raise StilError(f"{name} is neither a signal nor a group")

    def assignments(self, statement):
        """Signal and waveform character pairs of a V or C statement."""
        if statement.block is None:
            raise StilError(f"'{statement.keyword}' has no block")
        pairs = []
        for item in statement.block:
            words = item.words
            if len(words) != 3 or words[1] != "=":
                raise StilError(f"assignment '{' '.join(words)}' is not understood")
            signals = self.expand(unquote(words[0]))
            if len(words[2]) != len(signals):
                raise StilError(f"{unquote(words[0])} has {len(signals)} signals, given {len(words[2])} characters")
            pairs.extend(zip(signals, words[2]))
        return pairs
