#!/usr/bin/env python3
"""Compares flat timing on the flow's extraction with flat timing on sign-off's, session by session.

usage: flat_compare.py FLOW_FOLDER SIGNOFF_FOLDER SESSION...

Prints each figure from both folders and their difference, marked 'over' where it exceeds the aim (10 ps on
the clock figures, 20 ps on the worst slacks). A session or figure that is missing or unread in either folder
ends the script with exit 1; a difference over the aim does not.
"""
import re
import sys

CLOCK_AIM = 0.010
SLACK_AIM = 0.020

FIGURES = [
    ("setup WNS", r"setup WNS ([-+]\d+\.\d+) ns", SLACK_AIM, ("slow", "fast")),
    ("hold WNS", r"hold WNS ([-+]\d+\.\d+) ns", SLACK_AIM, ("slow", "fast")),
    ("latest sink, late", r"clock insertion, every sink, early from \S+ to late (\d+\.\d+) ns", CLOCK_AIM, ("slow",)),
    ("adc registers, mid from", r"clock insertion, adc port registers, mid (\d+\.\d+) to", CLOCK_AIM, ("slow",)),
    ("adc registers, mid to", r"clock insertion, adc port registers, mid \S+ to (\d+\.\d+) ns", CLOCK_AIM, ("slow",)),
    ("sym registers, mid from", r"clock insertion, sym port registers, mid (\d+\.\d+) to", CLOCK_AIM, ("slow",)),
    ("sym registers, mid to", r"clock insertion, sym port registers, mid \S+ to (\d+\.\d+) ns", CLOCK_AIM, ("slow",)),
    ("skew with derates", r"clock skew, with derates less the common path (\d+\.\d+) ns", CLOCK_AIM, ("slow",)),
]
CLOCK_MODES = ("func_plc", "func_tp")


def read(folder, session):
    try:
        with open(f"{folder}/{session}.txt") as file:
            text = file.read()
    except OSError as error:
        raise SystemExit(f"flat compare: {error} FAIL")
    mode, corner = session.split(".")
    if not text.rstrip().endswith(f"flat: {mode} {corner} complete"):
        raise SystemExit(f"flat compare: {folder}/{session}.txt is not complete FAIL")
    return text


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    flow_folder, signoff_folder, sessions = sys.argv[1], sys.argv[2], sys.argv[3:]
    print(f"{'session':<20} {'figure':<26} {'flow':>8} {'sign-off':>8} {'diff ps':>8}")
    over = 0
    for session in sessions:
        mode, corner = session.split(".")
        texts = [read(flow_folder, session), read(signoff_folder, session)]
        for name, pattern, aim, corners in FIGURES:
            if corner not in corners or ("WNS" not in name and mode not in CLOCK_MODES):
                continue
            values = []
            for text in texts:
                match = re.search(pattern, text)
                if not match:
                    raise SystemExit(f"flat compare: {session} {name} not found FAIL")
                values.append(float(match.group(1)))
            difference = values[1] - values[0]
            mark = "over" if abs(difference) > aim + 1e-9 else ""
            over += bool(mark)
            print(f"{session:<20} {name:<26} {values[0]:8.3f} {values[1]:8.3f} {1000 * difference:+8.0f} {mark}".rstrip())
    print(f"flat compare: {over} figures over the aim of {1000 * CLOCK_AIM:.0f} ps (clock) or {1000 * SLACK_AIM:.0f} ps (slack)")


main()
