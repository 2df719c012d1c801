#!/usr/bin/env python3

import argparse
import fnmatch
import re
import statistics
import sys

PAIRS = [("-setup", "-hold"), ("-max", "-min"), ("-rise", "-fall"), ("-early", "-late")]
VALUED = {"-from", "-to", "-through", "-clock", "-source", "-reference_pin", "-name", "-period", "-waveform",
          "-divide_by", "-multiply_by", "-lib_cell", "-pin", "-library"}
OBJECT_SLOTS = ("-from", "-to", "-through", "-clock", "-source")
NEEDS_REASON = {"set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
                "set_disable_timing", "create_generated_clock", "set_clock_groups"}
SECTION = re.compile(r"^#\s+[A-Z][A-Z0-9 ,/()-]*$")


def fail(text):
    sys.exit(f"handoff_sdc: {text}")


# TCL WORDS
def words(text):
    """Split one command into words, keeping braces and brackets whole."""
    out, index = [], 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start, depth = index, 0
        while index < len(text):
            char = text[index]
            if char in "{[":
                depth += 1
            elif char in "}]":
                depth -= 1
            elif char.isspace() and depth == 0:
                break
            index += 1
        out.append(text[start:index])
    return out


def commands(path):
    """(comment lines, section label, command text) for each command, continuation lines joined."""
    found, comments, section, pending = [], [], None, ""
    for line in open(path):
        line = line.rstrip("\n")
        if pending:
            pending += " " + line.strip()
        elif line.strip().startswith("#"):
            text = line.strip()
            if SECTION.match(text):
                section, comments = text, []
            else:
                comments.append(text)
            continue
        elif not line.strip():
            comments = []
            continue
        else:
            pending = line.strip()
        if pending.endswith("\\"):
            pending = pending[:-1].rstrip()
            continue
        found.append((comments, section, pending))
        comments, pending = [], ""
    return found


# OBJECTS
def names(word, variables):
    """The names or patterns that one word stands for."""
    word = word.strip()
    if word.startswith("$"):
        return names(variables.get(word[1:], word), variables)
    if word.startswith("[") and word.endswith("]"):
        inner = words(word[1:-1])
        if not inner:
            return []
        if inner[0] == "list":
            return [name for item in inner[1:] for name in names(item, variables)]
        if inner[0] in ("all_clocks", "all_inputs", "all_outputs"):
            return ["*"]
        if inner[0].startswith("get_"):
            return [name for item in inner[1:] if not item.startswith("-") for name in names(item, variables)]
        return [word]
    if word.startswith("{") and word.endswith("}"):
        return word[1:-1].split()
    return [word]


def parse(text, variables):
    """Command name, switches, object slots and values of one command."""
    tokens = words(text)
    expanded = []
    for token in tokens[1:]:
        if token.startswith("{*}$"):
            expanded += words(variables.get(token[4:], ""))
        else:
            expanded.append(token)
    switches, slots, values, index = set(), {}, [], 0
    while index < len(expanded):
        token = expanded[index]
        if re.match(r"^-[a-z_]+$", token):
            if token in VALUED and index + 1 < len(expanded):
                slots.setdefault(token, []).extend(names(expanded[index + 1], variables))
                index += 2
                continue
            switches.add(token)
        elif re.match(r"^[-+]?[0-9.]+(e[-+]?[0-9]+)?$", token) or token.startswith("[expr") or \
                (token.startswith("$") and not token[1:] in variables):
            values.append(token)
        else:
            slots.setdefault("objects", []).extend(names(token, variables))
        index += 1
    return tokens[0], switches, slots, values


def overlaps(written, source):
    return any(fnmatch.fnmatchcase(name, pattern) for name in written for pattern in source)


def matches(written, source):
    """The written command covers some of the paths or objects of the source command."""
    if written[0] != source[0]:
        return False
    for pair in PAIRS:
        wanted = source[1] & set(pair)
        if wanted and (written[1] & set(pair)) != wanted:
            return False
    keys = [key for key in set(written[2]) | set(source[2]) if key in OBJECT_SLOTS or key == "objects"]
    for key in keys:
        if key not in written[2] or key not in source[2]:
            return False
        if not overlaps(written[2][key], source[2][key]):
            return False
    return True


# REFERENCE PINS
def arrivals(path):
    found = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 3:
            fail(f"{path}: unparsed line: {line.rstrip()}")
        clock, pin, time = fields
        found.setdefault(clock, {})[pin] = float(time)
    return found


REFERENCE = re.compile(r"-clock \[get_clocks \{([^}]+)\}\](.*?)-reference_pin \[get_pins \{([^}]+)\}\]")


def without_pins(text):
    return REFERENCE.sub(lambda match: f"-clock {match.group(1)}{match.group(2)}-reference_pin PIN", text)


def references(written, table, corner):
    """{clock: (pin, offset from the clock's mean arrival)} for the reference pins of one corner's SDC."""
    chosen = {}
    for text in written:
        for match in REFERENCE.finditer(text):
            clock, pin = match.group(1), match.group(3)
            if clock in chosen and chosen[clock][0] != pin:
                fail(f"{clock} has two reference pins at the {corner} corner: {chosen[clock][0]} and {pin}")
            if clock not in table or pin not in table[clock]:
                fail(f"{pin} of {clock} has no arrival at the {corner} corner")
            chosen[clock] = (pin, table[clock][pin] - statistics.fmean(table[clock].values()))
    return chosen


# MAIN
def annotate(written, sources, source_name):
    """The written commands in the project's order, each under its section and with the project's reasons."""
    placed = []
    for position, text in enumerate(written):
        command = parse(text, {})
        covered = [index for index, (_, _, source) in enumerate(sources) if matches(command, source)]
        if command[0] == "set_propagated_clock":
            covered = [index for index, (_, _, source) in enumerate(sources)
                       if source[0] in ("create_clock", "create_generated_clock")
                       and overlaps(command[2].get("objects", []), source[2].get("-name", []))]
        if not covered:
            fail(f"no command of {source_name} covers: {text}")
        if command[0] in NEEDS_REASON and not any(sources[index][0] for index in covered):
            fail(f"no reason in {source_name} for: {text}")
        placed.append((covered[0], position, covered, text))
    out, emitted, section = [], set(), None
    for first, _, covered, text in sorted(placed):
        if sources[first][1] != section:
            section = sources[first][1]
            out += ["", section or "# CONSTRAINTS"]
        for index in covered:
            if index not in emitted and sources[index][0]:
                out += sources[index][0]
            emitted.add(index)
        out.append(text)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--written", nargs="+", required=True)
    parser.add_argument("--arrivals", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--output", nargs="+", required=True)
    arguments = parser.parse_args()
    if not len(arguments.written) == len(arguments.arrivals) == len(arguments.corners) == len(arguments.output):
        fail("one written SDC, one arrival table and one output are needed for each corner")

    corners = [[text for _, _, text in commands(path) if not text.startswith("current_design")]
               for path in arguments.written]
    if not corners[0]:
        fail(f"{arguments.written[0]} holds no command")
    # The corners may differ only in the register that each port delay counts from.
    for name, listed in zip(arguments.corners[1:], corners[1:]):
        if [without_pins(text) for text in listed] != [without_pins(text) for text in corners[0]]:
            fail(f"the constraints written at the {name} corner differ from the {arguments.corners[0]} corner's "
                 "in more than their reference pins")

    # The project's commands, with the variables they use.
    variables, sources = {}, []
    for comments, section, text in commands(arguments.source):
        tokens = words(text)
        if tokens[0] == "set" and len(tokens) == 3:
            value = tokens[2]
            match = re.match(r"^\[at_mean_arrival (\S+)\]$", value)
            variables[tokens[1]] = f"-clock {match.group(1)}" if match else value
            continue
        if tokens[0] == "source":
            continue
        sources.append((comments, section, parse(text, variables)))

    for corner, written, table, output in zip(arguments.corners, corners, arguments.arrivals, arguments.output):
        chosen = references(written, arrivals(table), corner)
        out = [f"# Generated by make {arguments.target} from {arguments.source} on the routed layout, for the "
               f"{corner} corner. Edit the source, not this file.",
               "# Port delays count from the mean clock arrival at the registers. Each clock's reference pin is "
               "the register",
               f"# nearest that mean at the {corner} corner, as the project's constraints pick it there; "
               "its offset from the mean (ps):"]
        for clock, (pin, offset) in sorted(chosen.items()):
            out.append(f"#   {clock}: {pin} {1000 * offset:+.3f}")
        if not chosen:
            out.append("#   none, every port delay counts from its clock's source")
        out += annotate(written, sources, arguments.source)
        with open(output, "w") as file:
            file.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
