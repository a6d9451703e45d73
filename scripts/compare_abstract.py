#!/usr/bin/env python3
import math
import sys

# A view may be pessimistic without bound, but never more than this much
# optimistic on any pin, in ps.
TOLERANCE_PS = 1.0

CLASSES = ("sample_in", "sample_ready", "control_in", "readout_out", "reset")


def read_table(path):
    table = {}
    with open(path) as file:
        for line in file:
            pin, group, setup, hold = line.split()
            table[pin] = (group, slack(setup), slack(hold))
    return table


def slack(text):
    if text == "noload":
        return None
    return math.inf if text == "none" else float(text)


def show(value):
    return "none" if math.isinf(value) else f"{value:.1f}"


def main():
    work = sys.argv[1]
    corners = sys.argv[2:]
    passed = 0
    failed = 0
    print(f"{'corner':6} {'class':13} {'pins':>5} {'setup view':>11} {'setup flat':>11} "
          f"{'hold view':>10} {'hold flat':>10} {'optimism':>9}  worst pin")
    for corner in corners:
        view = read_table(f"{work}/view_{corner}.txt")
        flat = read_table(f"{work}/flat_{corner}.txt")
        if set(view) != set(flat):
            print(f"{corner}: the two sessions list different pins")
            failed += 1
            continue
        for group in CLASSES:
            pins = [pin for pin in view if view[pin][0] == group]
            if not pins:
                print(f"{corner:6} {group:13} no pins")
                failed += 1
                continue
            unloaded = [pin for pin in pins if view[pin][1] is None or flat[pin][1] is None]
            if unloaded:
                print(f"{corner:6} {group:13} {len(unloaded)} pins reach no load, the first {unloaded[0]}")
                print(f"abstract_{group}_{corner} FAIL")
                failed += 1
                continue
            worst = {}
            for check in (1, 2):
                worst[check] = (min(view[pin][check] for pin in pins),
                                min(flat[pin][check] for pin in pins))
            # Optimism is how much better the view reads than flat timing.
            optimism = -math.inf
            worst_pin = ""
            for pin in pins:
                for check in (1, 2):
                    own, reference = view[pin][check], flat[pin][check]
                    if math.isinf(own) and math.isinf(reference):
                        continue
                    difference = own - reference
                    if difference > optimism:
                        optimism = difference
                        worst_pin = f"{pin} {'setup' if check == 1 else 'hold'}"
            verdict = "PASS" if optimism <= TOLERANCE_PS else "FAIL"
            margin = "no arc" if optimism == math.inf else show(optimism)
            print(f"{corner:6} {group:13} {len(pins):5} {show(worst[1][0]):>11} {show(worst[1][1]):>11} "
                  f"{show(worst[2][0]):>10} {show(worst[2][1]):>10} {margin:>9}  {worst_pin}")
            print(f"abstract_{group}_{corner} {verdict}")
            if verdict == "PASS":
                passed += 1
            else:
                failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
