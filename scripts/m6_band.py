"""The M6 band rule of both levels, as the floorplans apply it, in database units.

A band covers the middle third of a tile row and ends on the boundaries between M6 track pitches, so that it
holds whole tracks. The tile widens its own band by one more pitch at each end (extra = 1), since a flipped
tile's tracks lie off the top's, and the top's band must lie inside the tile's."""

import math
import re


def read_tracks(def_text, layer="M6"):
    """(first, pitch, count) of the layer's horizontal tracks in a DEF."""
    match = re.search(rf"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER {layer} ;", def_text, re.M)
    if not match:
        raise ValueError(f"no TRACKS Y for {layer}")
    first, count, pitch = map(int, match.groups())
    return first, pitch, count


def band(row_low, row_high, first, pitch, extra=0):
    """(low, high) of the band over a row from row_low to row_high."""
    edge = first - pitch // 2
    third = (row_high - row_low) // 3
    low = edge + ((row_low + third - edge) // pitch - extra) * pitch
    high = edge + (-(-(row_high - third - edge) // pitch) + extra) * pitch
    return low, high


def tracks_within(low, high, first, pitch):
    """Tracks whose whole pitch lies between low and high."""
    start = math.ceil((low + pitch / 2 - first) / pitch)
    end = math.floor((high - pitch / 2 - first) / pitch)
    return max(0, end - start + 1)


def tracks_over(row_low, row_high, first, pitch):
    """Tracks whose centre lies over the row."""
    start = math.ceil((row_low - first) / pitch)
    end = math.floor((row_high - first) / pitch)
    return max(0, end - start + 1)


def third_held(low, high, row_low, row_high, first, pitch):
    """(held, needed): whole tracks in the band against a third of the tracks over the row, rounded up."""
    return tracks_within(low, high, first, pitch), -(-tracks_over(row_low, row_high, first, pitch) // 3)
