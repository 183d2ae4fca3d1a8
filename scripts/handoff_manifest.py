"""Manifest of the hand-off folder, which fails on any view missing or empty.

Usage: python3 scripts/handoff_manifest.py FOLDER FILE:LEVEL:KIND:CORNER:MODE ...
"""
import hashlib
import re
import sys
from pathlib import Path


def lef_pins_without_antenna(path):
    """Signal pins of a LEF with no ANTENNA figure."""
    bare = []
    pin = None
    figures = False
    signal = True
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"] and len(words) > 1:
            pin, figures, signal = words[1], False, True
        elif pin and words[:1] == ["USE"] and len(words) > 1:
            signal = words[1] not in ("POWER", "GROUND")
        elif pin and words and re.match(r"ANTENNA\w*AREA$", words[0]):
            figures = True
        elif pin and words == ["END", pin]:
            if signal and not figures:
                bare.append(pin)
            pin = None
    return bare


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    folder = Path(argv[1])
    manifest = folder / "manifest.tsv"
    rows = []
    failures = []
    for entry in argv[2:]:
        fields = entry.split(":")
        if len(fields) != 5:
            sys.exit(f"FAIL entry {entry!r} is not FILE:LEVEL:KIND:CORNER:MODE")
        name, level, kind, corner, mode = fields
        path = folder / name
        if not path.is_file():
            failures.append(f"{name}: missing")
            continue
        size = path.stat().st_size
        if size == 0:
            failures.append(f"{name}: empty")
            continue
        if kind == "lef":
            bare = lef_pins_without_antenna(path)
            if bare:
                failures.append(f"{name}: {len(bare)} signal pins without antenna figures, such as {' '.join(bare[:5])}")
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        rows.append([name, level, kind, corner, mode, str(size), digest.hexdigest()])

    # A manifest is written only for a complete hand-off.
    manifest.unlink(missing_ok=True)
    for line in failures:
        print(f"FAIL {line}")
    if failures:
        print(f"handoff: FAIL, {len(failures)} of {len(argv) - 2} views")
        return 1
    with open(manifest, "w") as handle:
        handle.write("file\tlevel\tkind\tcorner\tmode\tbytes\tsha256\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"handoff: PASS, {len(rows)} views in {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
