#!/usr/bin/env python3
import sys

EVENTS = [
    ("test_mode", "test_mode"),
    ("rst_core_n", "rst_core_n"),
    ("rst_cfg_n", "rst_cfg_n"),
    ("rate_cfg", "CTRL.RATE"),
    ("core_rst_n", "core_rst_n"),
    ("core_ready", "core_ready"),
    ("core_rate", "select"),
    ("want_bi", "want_bi"),
    ("want_sb", "want_sb"),
    ("gate_bi", "gate_bi"),
    ("gate_sb", "gate_sb"),
    ("hold_bi", "hold_bi"),
    ("hold_sb", "hold_sb"),
    ("silent_status", "STATUS.SILENT"),
    ("clock_status", "STATUS.CLOCK"),
]


def read_vcd(path):
    names = {}
    scope = []
    steps = []
    values = {}
    time = None
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and len(scope) == 1:
                names.setdefault(words[3], []).append(words[4])
            elif words[0].startswith("#"):
                if time is not None and time % 10 == 0:
                    steps.append(dict(values))
                time = int(words[0][1:])
            elif words[0][0] in "01xz" and len(words) == 1:
                for name in names.get(words[0][1:], []):
                    values[name] = words[0][0]
            elif words[0][0] == "b" and len(words) == 2:
                for name in names.get(words[1], []):
                    values[name] = words[0][1:]
    if time is not None and time % 10 == 0:
        steps.append(dict(values))
    return steps


def main():
    steps = read_vcd(sys.argv[1])
    half_max = int(sys.argv[2]) if len(sys.argv) > 2 else 3
    edges = {"clk_bi": 0, "clk_sb": 0, "clk_cfg": 0, "clk_core": 0}
    length = {"clk_bi": 0, "clk_sb": 0}
    last = {}
    for step, values in enumerate(steps):
        notes = []
        for clock in edges:
            if last and values.get(clock) == "1" and last.get(clock) == "0":
                edges[clock] += 1
        for clock in length:
            if last and values.get(clock) != last.get(clock):
                if length[clock] > half_max:
                    notes.append("%s restarts after %d steps %s" % (clock, length[clock], "high" if last[clock] == "1" else "low"))
                length[clock] = 1
            else:
                length[clock] += 1
                if length[clock] == half_max + 1:
                    notes.append("%s stops %s" % (clock, "high" if values.get(clock) == "1" else "low"))
        for name, label in EVENTS:
            if name in values and values[name] != last.get(name):
                notes.append("%s=%s" % (label, values[name]))
        if notes:
            counts = " ".join("%s %d" % (clock[4:], count) for clock, count in edges.items())
            print("%4d  [%s]  %s" % (step, counts, ", ".join(notes)))
        last = values


if __name__ == "__main__":
    main()
