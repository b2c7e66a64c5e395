"""Rows of a metal-only change's list: instance, pin, net before and net after, '-' for no net."""


def read(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if len(words) != 4:
                raise ValueError(f"{path}:{number}: not parsed, four columns expected: {text[:80]}")
            instance, pin, before, after = words
            if (instance, pin) in rows:
                raise ValueError(f"{path}:{number}: {instance} {pin} listed twice")
            rows[(instance, pin)] = (None if before == "-" else before, None if after == "-" else after)
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def plain(name):
    """A DEF name without its escapes, as the list writes it."""
    return name.replace("\\", "")
