#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_bad.py : hand-off views with one pin and one arc broken
# ----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

RENAMED = "hready"
SCALED = "irq"
FACTOR = 1.5


def main():
    good, bad = Path(sys.argv[1]).resolve(), Path(sys.argv[2])
    bad.mkdir(parents=True, exist_ok=True)
    for view in good.iterdir():
        target = bad / view.name
        target.unlink(missing_ok=True)
        if view.suffix not in (".lef", ".lib"):
            target.symlink_to(view)

    # One pin renamed in the abstract
    for view in good.glob("*.lef"):
        text, count = re.subn(rf"^(\s*(PIN|END) ){re.escape(RENAMED)}$", rf"\g<1>{RENAMED}_b", view.read_text(), flags=re.M)
        if count != 2:
            sys.exit(f"{view}: pin {RENAMED} found {count} times")
        (bad / view.name).write_text(text)

    # Late clock-to-output of one pin scaled in the slow model
    for view in good.glob("*.lib"):
        lines = view.read_text().splitlines(keepends=True)
        if view.stem.endswith("_slow"):
            inside, late, delay, scaled = False, False, False, 0
            for number, line in enumerate(lines):
                if re.match(r"\s*pin\(", line):
                    inside = f'pin("{SCALED}")' in line
                elif inside and "timing()" in line:
                    late = True
                elif inside and "sdf_cond" in line:
                    late = False
                elif inside and re.match(r"\s*(cell|rise|fall)_\w+\(", line):
                    delay = line.strip().startswith("cell_")
                elif inside and late and delay and re.match(r'\s*(values\()?"', line):
                    lines[number] = re.sub(r"-?\d+\.\d+", lambda found: f"{float(found.group()) * FACTOR:.5f}", line)
                    scaled += 1
            if not scaled:
                sys.exit(f"{view}: no late arc of {SCALED}")
        (bad / view.name).write_text("".join(lines))

    print(f"{bad}: pin {RENAMED} renamed in the LEF, late clock-to-output of {SCALED} scaled by {FACTOR} in the slow model")


if __name__ == "__main__":
    main()
