import re
import sys
import xml.etree.ElementTree as ElementTree

# Usage: antenna_report.py REPORT.lyrdb
# A cumulative metal ratio up to 220 stands, as the customer allows against the limit of 200. Any other item
# of the report fails the check, and so does a report that lacks the deck's categories.
STANDING_RATIO = 220.0
SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}

report = sys.argv[1]
root = ElementTree.parse(report).getroot()
categories = [category.findtext("name") for category in root.iter("category")]
if not any(name.startswith("Ant.b_") for name in categories):
    print(f"FAIL antennas: {report} holds no Ant.b category, so the deck did not finish")
    sys.exit(1)

failed = 0
standing = 0
items = root.find("items")
for item in [] if items is None else items:
    category = item.findtext("category").strip("'")
    text = " ".join(value.text or "" for value in item.iter("value"))
    properties = dict(re.findall(r"\[#(\w+)\] float: (\S+)", text))
    corner = re.search(r"polygon: \(([-\d.]+),([-\d.]+);", text)
    where = f"at ({corner.group(1)}, {corner.group(2)})" if corner else "at an unread place"
    layer = category.split("_", 1)[1] if category.startswith(("Ant.b_", "Ant.e_")) else ""
    if layer in SUMS and SUMS[layer] in properties:
        ratio = float(properties[SUMS[layer]])
        if ratio <= STANDING_RATIO:
            standing += 1
            print(f"stands {category} {where}: ratio {ratio:.1f}")
            continue
        print(f"FAIL {category} {where}: ratio {ratio:.1f}")
    else:
        print(f"FAIL {category} {where}: {text[:200]}")
    failed += 1

if failed:
    print(f"FAIL antennas: {failed} items of {report} fail, {standing} stand")
    sys.exit(1)
print(f"PASS antennas: no item over {STANDING_RATIO:.0f} in {len(categories)} categories of {report}, {standing} stand")
