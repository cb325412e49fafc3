import sys

# boxes and picture are given with klayout -rd, and the folder of this script with -rd here
sys.path.insert(0, here)
from box_picture import draw

shades = {f"density{level}": 0xF0F0F0 - level * 0x141414 for level in range(10)}
colors = {**shades, "sram": 0x3060C0, "die": 0x000000, "marker": 0xE01010}
draw(boxes, colors, picture, (960, 600), cell="map", frame_groups=[group for group in colors if not group.startswith("density")])
