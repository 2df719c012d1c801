#!/usr/bin/env python3

import sys


def read(path):
    streams = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"FAIL: line {number} of {path} does not parse")
                stream, position, value = int(fields[0]), int(fields[1]), fields[2].lower()
                symbols = streams.setdefault(stream, [])
                if position != len(symbols):
                    sys.exit(f"FAIL: {path} line {number}: position {position}, expected {len(symbols)}")
                symbols.append(value)
    except OSError as problem:
        sys.exit(f"FAIL: {problem}")
    return streams


def show(value):
    if any(digit in value for digit in "xz"):
        return value
    word = int(value, 16)
    signed = lambda field: field - 4096 if field & 2048 else field
    return f"index {word >> 24} i {signed((word >> 12) & 4095)} q {signed(word & 4095)}"


def main():
    run, reference = read(sys.argv[1]), read(sys.argv[2])
    compared = differ = unknown = other_length = shown = 0
    for stream in sorted(set(run) | set(reference)):
        own = run.get(stream, [])
        theirs = reference.get(stream, [])
        if len(own) != len(theirs):
            other_length += 1
            if shown < 10:
                print(f"stream {stream}: {len(own)} symbols, the replay has {len(theirs)}")
                shown += 1
        for position, value in enumerate(own[:len(theirs)]):
            compared += 1
            if any(digit in value for digit in "xz") or any(digit in theirs[position] for digit in "xz"):
                unknown += 1
            if value != theirs[position]:
                differ += 1
                if shown < 10:
                    print(f"stream {stream} symbol {position}: {show(value)}, replay {show(theirs[position])}")
                    shown += 1
    symbols = sum(len(own) for own in run.values())
    streams_run = max(run) + 1 if run else 0
    streams_reference = max(reference) + 1 if reference else 0
    print(f"values {compared} of {symbols} symbols compared with the replay, {differ} differ, {unknown} unknown, "
          f"{other_length} streams of another length, {streams_run} streams against {streams_reference}")
    good = symbols and compared == symbols and not differ and not unknown and not other_length \
        and streams_run == streams_reference
    if not good:
        print("values: FAIL")
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
