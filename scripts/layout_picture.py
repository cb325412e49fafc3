import sys

# boxes and picture are given with klayout -rd, and the folder of this script with -rd here
sys.path.insert(0, here)
from box_picture import draw

colors = {
    "lane0": "#1f77b4", "lane1": "#ff7f0e", "lane2": "#2ca02c", "lane3": "#d62728",
    "lane4": "#9467bd", "lane5": "#8c564b", "arm": "#e377c2", "other": "#7f7f7f",
    "sram": "#202020", "die": "#000000",
}
draw(boxes, {group: int(color[1:], 16) for group, color in colors.items()}, picture, (800, 500))
