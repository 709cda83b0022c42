#!/usr/bin/env python3
import argparse
import json
import sys

LIMIT_PCT = 3.0


def level_drop(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError:
        return None, f"{path} missing"
    except ValueError as error:
        return None, f"{path} unreadable ({error})"

    # The run's figure, else the ir check's own
    value = report.get("figures", {}).get("ir_drop_pct")
    if value is None:
        value = report.get("checks", {}).get("ir", {}).get("figures", {}).get("ir_drop_pct", {}).get("value")
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        return None, f"{path} has no ir_drop_pct figure"
    return float(value), None


parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+", help="report.json of each level")
args = parser.parse_args()

total = 0.0
shares = []
failures = []
for path in args.reports:
    drop, error = level_drop(path)
    if error:
        failures.append(error)
        continue
    total += drop
    shares.append(f"{drop:.3f}")

if failures:
    print(f"FAIL ir_drop_sum none {'; '.join(failures)}")
    sys.exit(1)
figure = f"{total:.3f}%"
if total > LIMIT_PCT:
    print(f"FAIL ir_drop_sum {figure} levels {' + '.join(shares)} over {LIMIT_PCT}%")
    sys.exit(1)
print(f"PASS ir_drop_sum {figure}")
