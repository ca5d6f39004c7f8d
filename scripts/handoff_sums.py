"""Prints a SHA-256 sum of every file in the hand-off folder, over its content without its time stamps.

A GDS file is summed over its records with the date fields of the library and structure headers
(BGNLIB, BGNSTR) set to zero; a SPEF file without its *DATE line. Every other file is summed as it is.
Two runs of the same commit can so be compared on another machine, from the committed list alone.
A GDS file whose records don't parse, or an empty folder, stops the script with an error.

    python3 scripts/handoff_sums.py build/handoff > runs/handoff_sums.txt
"""
import hashlib
import pathlib
import sys

BGNLIB, BGNSTR = 0x0102, 0x0502  # record type and data type of the two headers that carry dates


def gds_sum(path):
    data = path.read_bytes()
    digest = hashlib.sha256()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = int.from_bytes(data[offset + 2:offset + 4], "big")
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset} runs past the file")
        record = data[offset:offset + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: date record of length {length} at byte {offset}, 28 expected")
            record = record[:4] + bytes(24)
        digest.update(record)
        offset += length
        if kind == 0x0400:  # ENDLIB; what follows is padding
            if data[offset:].strip(b"\0"):
                raise ValueError(f"{path}: data after ENDLIB at byte {offset}")
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest(), "GDS dates zeroed"


def spef_sum(path):
    lines = path.read_bytes().splitlines(keepends=True)
    kept = [line for line in lines if not line.startswith(b"*DATE")]
    if len(lines) - len(kept) != 1:
        raise ValueError(f"{path}: {len(lines) - len(kept)} *DATE lines, one expected")
    return hashlib.sha256(b"".join(kept)).hexdigest(), "SPEF *DATE dropped"


def main(folder):
    root = pathlib.Path(folder)
    files = sorted(path for path in root.rglob("*") if path.is_file())
    if not files:
        sys.exit(f"{folder}: no files")
    lines = [f"# SHA-256 of the hand-off files under {folder}, written by scripts/handoff_sums.py"]
    for path in files:
        if path.suffix == ".gds":
            value, note = gds_sum(path)
        elif path.suffix == ".spef":
            value, note = spef_sum(path)
        else:
            value, note = hashlib.sha256(path.read_bytes()).hexdigest(), ""
        lines.append(f"{value}  {path.relative_to(root)}  {note}".rstrip())
    print("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: handoff_sums.py FOLDER")
    try:
        main(sys.argv[1])
    except ValueError as error:
        sys.exit(str(error))
