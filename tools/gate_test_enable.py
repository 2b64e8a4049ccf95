#!/usr/bin/env python3
"""Clock gate test enables"""

import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
TEST_ENABLE = "scan_en"
DIVIDER_PREFIX = "u_clkgen."
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gate_test_enable.py MAPPED.v NETLIST.v")
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()

    # Tie the test pin of every inferred gate to scan_en
    # Synthesis ties SCE low, which would stop the gated registers during scan shift. The divider
    # gates in u_clkgen keep test_mode as the RTL connects it.
    instance = re.compile(r"(\s" + GATE_CELL + r"\s+\\?(\S+)\s*\()(.*?)(\);)", re.S)
    freed = []
    count = 0

    def connect(match):
        nonlocal count
        name = match.group(2)
        if name.startswith(DIVIDER_PREFIX):
            return match.group(0)
        pins = match.group(3)
        pin = re.search(r"\.SCE\(\s*([^)]*?)\s*\)", pins)
        if pin is None:
            sys.exit(f"gate test enable: {name} has no SCE pin")
        freed.append(pin.group(1))
        count += 1
        pins = pins[:pin.start()] + f".SCE({TEST_ENABLE})" + pins[pin.end():]
        return match.group(1) + pins + match.group(4)

    text = instance.sub(connect, text)

    # Drop tie cells that now drive nothing
    dropped = 0
    for net in sorted(set(freed)):
        if len(re.findall(r"\(\s*" + re.escape(net) + r"\s*\)", text)) != 1:
            continue
        tie = re.compile(r"\s(" + "|".join(TIE_CELLS) + r")\s+\S+\s*\(\s*\.L_(LO|HI)\(\s*"
                         + re.escape(net) + r"\s*\)\s*\);")
        text, removed = tie.subn("", text, count=1)
        dropped += removed

    if re.search(r"\binput\b[^;]*\b" + TEST_ENABLE + r"\b", text) is None:
        sys.exit(f"gate test enable: the netlist has no input {TEST_ENABLE}")
    open(target, "w").write(text)
    print(f"gate test enable: {count} inferred clock gates on {TEST_ENABLE}, {dropped} tie cells dropped")


if __name__ == "__main__":
    main()
