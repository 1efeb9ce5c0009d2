#!/usr/bin/env python3
"""Adds the tile's own OCV and an input slew limit to a timing view that write_timing_model wrote."""

import argparse
import re
import sys

# write_timing_model sets derates aside, so a check arc holds the tile's data path less its clock path
# at nominal delay. With 5% OCV inside the tile, setup needs 1.05 d - 0.95 c and hold 1.05 c - 0.95 d,
# which with d close to the arc plus c give the factors and the share of the clock insertion below.
DERATE = 0.05
CHECK_FACTOR = {"setup_rising": 1 + DERATE, "recovery_rising": 1 + DERATE,
                "hold_rising": 1 - DERATE, "removal_rising": 1 - DERATE}

# The check arcs are scalars taken at one input slew, so the top must keep its drivers' slew at the
# mesh link and reset inputs within this limit, in ps.
LINK_INPUT = re.compile(r"^(act|wgt|psm)_[nesw]_(in_(data|tag|valid)|out_credit)(\[\d+\])?$|^rst_n$")
SLEW_LIMIT = 50.0


def fail(message):
    print(f"FAIL view_limits: {message}")
    sys.exit(1)


def clock_insertion(text):
    values = []
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        found = re.search(r"timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\(\"([-0-9.]+)\"\)" % kind, text)
        if not found:
            fail(f"no {kind} arc")
        values.append(float(found.group(1)))
    return sum(values) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lib", help="view to rewrite in place")
    options = parser.parse_args()

    text = open(options.lib).read()
    if "view_limits:" in text:
        fail(f"{options.lib} was already rewritten")
    insertion = clock_insertion(text)
    share = 2 * DERATE * insertion

    # CHECK ARCS
    checks = 0

    def derate(match):
        nonlocal checks
        kind, body = match.group(1), match.group(2)
        factor = CHECK_FACTOR[kind]
        checks += 1

        def scale(value):
            return 'values("%.5f")' % (factor * float(value.group(1)) + share)

        return "timing_type : %s;%s" % (kind, re.sub(r'values\("([-0-9.]+)"\)', scale, body))

    text = re.sub(r"timing_type : (setup_rising|hold_rising|recovery_rising|removal_rising);"
                  r"((?:\s*(?:rise|fall)_constraint\(scalar\) \{\s*values\(\"[-0-9.]+\"\);\s*\})+)", derate, text)
    if checks == 0:
        fail("no scalar check arcs")

    # INPUT SLEW LIMIT
    limited = 0

    def limit(match):
        nonlocal limited
        if not LINK_INPUT.match(match.group(2)):
            return match.group(0)
        limited += 1
        return "%s\n      max_transition : %.1f;" % (match.group(0), SLEW_LIMIT)

    text = re.sub(r'(pin\("([^"]+)"\) \{\s*direction : input;)', limit, text)
    if limited == 0:
        fail("no mesh link inputs")

    note = (f"view_limits: check arcs scaled for {DERATE:.0%} OCV plus {share:.1f} ps of the clock insertion, "
            f"{SLEW_LIMIT:.0f} ps input slew limit on {limited} pins")
    text = text.replace('comment                        : "";', f'comment                        : "{note}";', 1)
    if note not in text:
        fail("no comment attribute in the library header")
    open(options.lib, "w").write(text)
    print(f"{options.lib}: {checks} check arcs, {note}")


if __name__ == "__main__":
    main()
