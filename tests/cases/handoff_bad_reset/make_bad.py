#!/usr/bin/env python3
"""SS reset report copy in which core_rst_n's path has lost its maximum delay bound."""

import re
import sys

PORT = "core_rst_n"


def main():
    source, out = sys.argv[1:3]
    text = open(source).read()
    blocks = re.split(r"(?=^reset )", text, flags=re.M)
    spoilt = [n for n, block in enumerate(blocks) if block.startswith(f"reset {PORT}\n")]
    if len(spoilt) != 1:
        sys.exit(f"make_bad: {source} has no single report of {PORT}")
    block, count = re.subn(r"^.*\smax_delay\s*\n", "", blocks[spoilt[0]], flags=re.M)
    if count != 1:
        sys.exit(f"make_bad: expected one max_delay line in the report of {PORT}")
    blocks[spoilt[0]] = block
    open(out, "w").write("".join(blocks))
    print(f"make_bad: bound of {PORT} dropped in {out}")


if __name__ == "__main__":
    main()
