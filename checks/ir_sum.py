# ----------------------------------------------------------------------------
# ir_sum.py : static IR drop of the levels added up
# ----------------------------------------------------------------------------

import json
import sys
from pathlib import Path

LIMIT_PCT = 2.0


def fail(message):
    print(f"ir_sum: FAIL, {message}")
    sys.exit(1)


def main():
    levels = [argument.split("=", 1) for argument in sys.argv[1:]]
    if not levels or any(len(level) != 2 for level in levels):
        fail("usage: ir_sum.py LEVEL=REPORT_JSON ...")

    # Each level's own drop is judged by signoff. A partition's drop adds to
    # the top's, so only the sum is held to the tile's limit here.
    drops = {}
    for level, path in levels:
        if not Path(path).exists():
            fail(f"missing {path}")
        try:
            drops[level] = float(json.loads(Path(path).read_text())["figures"]["ir_drop_pct"])
        except (ValueError, KeyError, TypeError) as error:
            fail(f"no ir_drop_pct figure in {path} ({error})")

    total = sum(drops.values())
    print(f"  {'level':<10} {'drop %':>8}")
    for level, drop in drops.items():
        print(f"  {level:<10} {drop:>8.2f}")
    print(f"  {'sum':<10} {total:>8.2f}, limit {LIMIT_PCT:.1f}")

    if total > LIMIT_PCT:
        fail(f"the levels drop {total:.2f}% together, over {LIMIT_PCT:.1f}%")
    print("ir_sum: PASS")


if __name__ == "__main__":
    main()
