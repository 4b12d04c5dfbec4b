"""The signal nets of a DEF and their routed lengths, for scripts/net_length.py and
scripts/net_detour.py."""
import re


def read_def(path):
    """The DEF's text and its distance unit (database units per um)."""
    text = open(path).read()
    return text, float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def nets(text):
    """Each entry of the NETS section as (name without escapes, entry text)."""
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for entry in re.split(r"\n\s*- ", section)[1:]:
        yield entry.split(None, 1)[0].replace("\\", ""), entry


def routed_length(entry, scale):
    """The Manhattan length of a net's routed segments, in um."""
    total = 0.0
    for segment in re.split(r"\b(?:ROUTED|NEW)\b", entry)[1:]:
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
            if last is None:
                last = (float(x), float(y))
                continue
            point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
            total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return total / scale
