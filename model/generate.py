# Testbench vector generator

import argparse
import os
import sys
import time

from model import cases


def main():
    parser = argparse.ArgumentParser(description="Write the top-level testbench's stimulus and expected results.")
    parser.add_argument("--out", default=os.path.join("tests", "cases"), help="folder of the run folders")
    parser.add_argument("runs", nargs="*", help="runs to write (default: every run)")
    arguments = parser.parse_args()

    # Build each run through the model and write its files
    total = 0
    for run in cases.all_runs():
        if arguments.runs and run.name not in arguments.runs:
            continue
        start = time.time()
        counts = run.write(arguments.out)
        size = sum(os.path.getsize(os.path.join(arguments.out, run.name, name)) for name in counts)
        total += size
        print("%s; %d KB, %.1f s" % (run.summary(), size // 1024, time.time() - start))
    print("generate: %d KB in %s" % (total // 1024, arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
