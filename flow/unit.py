"""Grids, strips and slots of the Parula-RVQ unit, shared by the floorplan and pin scripts."""

import math

# kit pitches in um
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_OFFSET, M4_PITCH = 0.012, 0.048
M5_OFFSET, M5_PITCH = 0.012, 0.048
M6_OFFSET, M6_PITCH = 0.016, 0.064

# partition origins sit on these grids, so every slot sees the same sites, rows and tracks
GRID_X = 1.728
GRID_Y = 8.64

# top-level M6 corridors: in each 8.64 um band, tracks 45 to 89 of the 135 belong to the top
CORRIDOR_FIRST_TRACK = 45
CORRIDOR_TRACKS = 45
TRACKS_PER_BAND = 135

# partition height: 16 bands, which brings the unit to about 3:1; the memory row still sets the
# stage's width, so the stage sits near 52% utilization (derived in the floorplan report)
PARTITION_BANDS = 16
PARTITION_HEIGHT = round(PARTITION_BANDS * GRID_Y, 4)

# top-level strips and channels
SOUTH_STRIP = 1 * GRID_Y
WEST_STRIP = 8 * GRID_X
EAST_STRIP = 13 * GRID_X
CHANNEL = 6 * GRID_X


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def m4_track(y):
    """Nearest M4 track at or above y."""
    return M4_OFFSET + math.ceil(round((y - M4_OFFSET) / M4_PITCH, 6)) * M4_PITCH


def m5_track(x):
    return M5_OFFSET + math.ceil(round((x - M5_OFFSET) / M5_PITCH, 6)) * M5_PITCH


def corridors(height):
    """M6 corridor rectangles (y low, y high) over a partition of this height, edge to edge of the top's wires."""
    half_width = 0.016
    spans = []
    for band in range(round(height / GRID_Y)):
        first = band * TRACKS_PER_BAND + CORRIDOR_FIRST_TRACK
        last = first + CORRIDOR_TRACKS - 1
        spans.append((round(M6_OFFSET + first * M6_PITCH - half_width, 4),
                       round(M6_OFFSET + last * M6_PITCH + half_width, 4)))
    return spans


def slots(front_width, stage_width):
    """Origins of the partitions in the unit, west to east, and the unit's size."""
    x = WEST_STRIP
    placed = {"u_front": (round(x, 4), SOUTH_STRIP)}
    x += front_width + CHANNEL
    for index in range(1, 5):
        placed[f"u_stage{index}"] = (round(x, 4), SOUTH_STRIP)
        x += stage_width + (CHANNEL if index < 4 else 0)
    width = x + EAST_STRIP
    return placed, round(width, 4), round(SOUTH_STRIP + PARTITION_HEIGHT, 4)
