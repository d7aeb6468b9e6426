#!/usr/bin/env python3
"""Run named simulations outside pytest: exit 0 if all pass, 1 if one fails with a
RESULT line, 3 if one does not build, 4 if one crashes or ends without a result."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import benches  # noqa: E402
from tbsim import Pool  # noqa: E402


def main(keys):
    unknown = [k for k in keys if k not in benches.RUNS]
    if not keys or unknown:
        print("runsim: name one or more of " + ", ".join(sorted(benches.RUNS)))
        return 2
    pool = Pool()
    runs = [pool.submit(benches.RUNS[k]) for k in keys]
    status = 0
    for key, run in zip(keys, runs):
        passed, reason, _ = run.future.result()
        print(f"{key}: {'PASS' if passed else 'FAIL'} {'' if passed else reason}")
        if not passed:
            if reason.startswith(("not built", "build failed")):
                status = max(status, 3)
            elif reason.startswith(("no RESULT line", "time-out", "unparsed")):
                status = max(status, 4)
            else:
                status = max(status, 1)
    pool.shutdown()
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
