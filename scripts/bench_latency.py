#!/usr/bin/env python3
import argparse
import re
import sys

LATENCY_LIMIT = 16
BANKS = 8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of the testbench's workload run")
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulator")
    arguments = parser.parse_args()

    banks = {}
    figure = None
    bench_passed = False
    bench_failed = False
    try:
        with open(arguments.log, errors="replace") as log:
            for line in log:
                bank = re.match(r"bank (\d+) latency (\d+) cycles", line)
                found = re.match(r"FIGURE latency_cycles (\d+)\s*$", line)
                if bank:
                    banks[int(bank.group(1))] = int(bank.group(2))
                elif found:
                    figure = int(found.group(1))
                elif line.startswith("BENCH PASS"):
                    bench_passed = True
                elif line.startswith("BENCH FAIL") or line.startswith("MISMATCH"):
                    bench_failed = True
    except OSError as error:
        print("FAIL latency_log", str(error).replace(" ", "_"))
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0

    def judge(ok, name, value):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name} {value}")
        passed += ok
        failed += not ok

    ok = bench_passed and not bench_failed and arguments.status == 0
    judge(ok, "bench_workload", f"{'BENCH_PASS' if bench_passed and not bench_failed else 'no_BENCH_PASS'},"
          f"exit_{arguments.status}")
    for bank in range(BANKS):
        if bank in banks:
            judge(banks[bank] <= LATENCY_LIMIT, f"latency_bank_{bank}", f"{banks[bank]}_cycles <={LATENCY_LIMIT}")
        else:
            judge(False, f"latency_bank_{bank}", "missing")
    if figure is None:
        judge(False, "latency_cycles", "missing")
    else:
        ok = figure <= LATENCY_LIMIT and figure == max(banks.values(), default=-1)
        judge(ok, "latency_cycles", f"{figure}_cycles <={LATENCY_LIMIT}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
