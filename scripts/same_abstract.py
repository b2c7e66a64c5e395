"""Two LEF abstracts hold the same macro: outline, every pin with its shapes, and the obstructions, in any order."""

import re
import sys


def blocks(path):
    text = open(path).read()
    if "\nEND LIBRARY" not in text:
        raise ValueError(f"{path}: no END LIBRARY")
    pieces = re.split(r"(?m)^(?=  PIN |  OBS)", text)
    named = {}
    for piece in pieces[1:]:
        key = piece.split("\n", 1)[0].strip()
        if key in named:
            raise ValueError(f"{path}: {key} twice")
        named[key] = piece
    if not any(key.startswith("PIN ") for key in named):
        raise ValueError(f"{path}: no pins")
    return pieces[0], named


def main():
    if len(sys.argv) != 3:
        print("usage: same_abstract.py RELEASED.lef CHANGED.lef", file=sys.stderr)
        return 2
    released, changed = sys.argv[1:]
    try:
        head_released, released_blocks = blocks(released)
        head_changed, changed_blocks = blocks(changed)
    except (OSError, ValueError) as error:
        print(f"FAIL  {changed}: {error}")
        return 1
    faults = []
    if head_released != head_changed:
        faults.append("header and outline differ")
    for key in sorted(set(released_blocks) | set(changed_blocks)):
        if released_blocks.get(key) != changed_blocks.get(key):
            faults.append(key)
    if faults:
        places = "1 place" if len(faults) == 1 else f"{len(faults)} places"
        print(f"FAIL  {changed}: differs from {released} in {places} ({', '.join(faults[:5])})")
        return 1
    order = "in the same order" if open(released).read() == open(changed).read() else "in another order"
    print(f"PASS  {changed}: the same outline, {sum(k.startswith('PIN ') for k in released_blocks)} pins and "
          f"obstructions as {released}, {order}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
