import re
import sys

lane_path, top_path, scale_width, out_path = sys.argv[1:5]
top = open(top_path).read()

# the black-box instances carry the lane's parameters, which the lane's own
# netlist has already applied
instance = re.compile(r"(\n\s*dmap_lane) #\((.*?)\n\s*\) (u_lane_\d+ \()", re.S)
found = instance.findall(top)
if len(found) != 4:
    sys.exit(f"link_netlist: {len(found)} lane instances in {top_path}, 4 expected")
if len({parameters.strip() for _, parameters, _ in found}) != 1:
    sys.exit("link_netlist: the lanes differ in their parameters")
width = re.search(r"\.SCALE_W\(32'b([01]+)\)", found[0][1])
if width is None or int(width.group(1), 2) != int(scale_width):
    sys.exit(f"link_netlist: lanes not at SCALE_W {scale_width}")
if re.search(r"^module dmap_lane\b", top, re.M):
    sys.exit(f"link_netlist: {top_path} defines dmap_lane")

with open(out_path, "w") as out:
    out.write(open(lane_path).read())
    out.write(instance.sub(r"\1 \3", top))
