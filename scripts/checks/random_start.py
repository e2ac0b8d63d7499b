import pathlib
import re
import sys


def verdict(log):
    if not log.exists():
        return "no log"
    text = log.read_text(errors="replace")
    verdicts = re.findall(r"^BENCH (PASS|FAIL)\s*$", text, re.M)
    if verdicts and set(verdicts) == {"PASS"}:
        return None
    error = re.search(r"^ERROR.*$", text, re.M)
    if error:
        return error.group(0)
    return "no verdict (crash or time-out)"


def main():
    folder = pathlib.Path(sys.argv[1])
    seeds = int(sys.argv[2])
    failed = 0
    for seed in range(1, seeds + 1):
        problem = verdict(folder / ("seed_%d.log" % seed))
        if problem:
            failed += 1
            print("FAIL random_start seed %d: %s" % (seed, problem))
    if not failed:
        print("PASS random_start %d of %d seeds" % (seeds, seeds))
    print("random start: %d of %d seeds failed" % (failed, seeds))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
