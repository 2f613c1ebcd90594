#!/usr/bin/env python3
"""Writes the DEF that sign-off reads: the closing ECO's DEF without its placement blockages.

The soft partial blockage over the session table steers placement only. The DEF reader of the sign-off
tools refuses a placement blockage that is both soft and partial (DEFPARS-6543), so it is left out; no
shape, cell or net changes.
"""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = Path(args.def_file).read_text()
    section = re.search(r"^BLOCKAGES (\d+) ;\n(.*?)^END BLOCKAGES\n", text, re.MULTILINE | re.DOTALL)
    if section is None:
        Path(args.out).write_text(text)
        print("sign-off DEF: no blockages")
        return 0
    entries = re.findall(r"^\s*- .*?;\n", section.group(2), re.MULTILINE | re.DOTALL)
    if len(entries) != int(section.group(1)) or "".join(entries) != section.group(2):
        sys.exit(f"sign-off DEF: cannot read the BLOCKAGES section of {args.def_file}")
    kept = [entry for entry in entries if not entry.lstrip().startswith("- PLACEMENT")]
    body = f"BLOCKAGES {len(kept)} ;\n" + "".join(kept) + "END BLOCKAGES\n" if kept else ""
    Path(args.out).write_text(text[:section.start()] + body + text[section.end():])
    print(f"sign-off DEF: {len(entries) - len(kept)} placement blockages left out, {len(kept)} kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
