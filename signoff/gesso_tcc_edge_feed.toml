include = "signoff/gesso_tcc.toml"
name = "gesso_tcc-edge_feed"

# EDGE FEED
# The block's supply pins are its met5 straps, and met5 is the kit's top metal, so a chip grid
# can meet them only at their ends, 25 um inside the west and east edges of the outline.
# Every strap is fed there and nowhere else. The points are written by
# scripts/integration_pins.py --feed from the final DEF of the clean build of commit 3bf1cb3.
[power]
sources.VDD = [
  ["met5", 26.30, 54.40],
  ["met5", 5174.00, 54.40],
  ["met5", 26.30, 81.60],
  ["met5", 5174.00, 81.60],
  ["met5", 26.30, 108.80],
  ["met5", 5174.00, 108.80],
  ["met5", 26.30, 136.00],
  ["met5", 5174.00, 136.00],
  ["met5", 26.30, 163.20],
  ["met5", 5174.00, 163.20],
  ["met5", 26.30, 190.40],
  ["met5", 5174.00, 190.40],
  ["met5", 26.30, 217.60],
  ["met5", 5174.00, 217.60],
  ["met5", 26.30, 244.80],
  ["met5", 5174.00, 244.80],
  ["met5", 26.30, 272.00],
  ["met5", 5174.00, 272.00],
  ["met5", 26.30, 299.20],
  ["met5", 5174.00, 299.20],
  ["met5", 26.30, 326.40],
  ["met5", 5174.00, 326.40],
  ["met5", 26.30, 353.60],
  ["met5", 5174.00, 353.60],
  ["met5", 26.30, 380.80],
  ["met5", 5174.00, 380.80],
  ["met5", 26.30, 408.00],
  ["met5", 5174.00, 408.00],
  ["met5", 26.30, 435.20],
  ["met5", 5174.00, 435.20],
  ["met5", 26.30, 462.40],
  ["met5", 5174.00, 462.40],
  ["met5", 26.30, 489.60],
  ["met5", 5174.00, 489.60],
  ["met5", 26.30, 516.80],
  ["met5", 5174.00, 516.80],
  ["met5", 26.30, 544.00],
  ["met5", 5174.00, 544.00],
  ["met5", 26.30, 571.20],
  ["met5", 5174.00, 571.20],
  ["met5", 26.30, 598.40],
  ["met5", 5174.00, 598.40],
  ["met5", 26.30, 625.60],
  ["met5", 5174.00, 625.60],
  ["met5", 26.30, 652.80],
  ["met5", 5174.00, 652.80],
  ["met5", 26.30, 680.00],
  ["met5", 5174.00, 680.00],
  ["met5", 26.30, 707.20],
  ["met5", 5174.00, 707.20],
  ["met5", 26.30, 734.40],
  ["met5", 5174.00, 734.40],
  ["met5", 26.30, 761.60],
  ["met5", 5174.00, 761.60],
  ["met5", 26.30, 788.80],
  ["met5", 5174.00, 788.80],
  ["met5", 26.30, 816.00],
  ["met5", 5174.00, 816.00],
  ["met5", 26.30, 843.20],
  ["met5", 5174.00, 843.20],
  ["met5", 26.30, 870.40],
  ["met5", 5174.00, 870.40],
  ["met5", 26.30, 897.60],
  ["met5", 5174.00, 897.60],
  ["met5", 26.30, 924.80],
  ["met5", 5174.00, 924.80],
  ["met5", 26.30, 952.00],
  ["met5", 5174.00, 952.00],
  ["met5", 26.30, 979.20],
  ["met5", 5174.00, 979.20],
  ["met5", 26.30, 1006.40],
  ["met5", 5174.00, 1006.40],
  ["met5", 26.30, 1033.60],
  ["met5", 5174.00, 1033.60],
  ["met5", 26.30, 1060.80],
  ["met5", 5174.00, 1060.80],
  ["met5", 26.30, 1088.00],
  ["met5", 5174.00, 1088.00],
  ["met5", 26.30, 1115.20],
  ["met5", 5174.00, 1115.20],
  ["met5", 26.30, 1142.40],
  ["met5", 5174.00, 1142.40],
  ["met5", 26.30, 1169.60],
  ["met5", 5174.00, 1169.60],
  ["met5", 26.30, 1196.80],
  ["met5", 5174.00, 1196.80],
  ["met5", 26.30, 1224.00],
  ["met5", 5174.00, 1224.00],
  ["met5", 26.30, 1251.20],
  ["met5", 5174.00, 1251.20],
]
sources.VSS = [
  ["met5", 26.30, 40.80],
  ["met5", 5174.00, 40.80],
  ["met5", 26.30, 68.00],
  ["met5", 5174.00, 68.00],
  ["met5", 26.30, 95.20],
  ["met5", 5174.00, 95.20],
  ["met5", 26.30, 122.40],
  ["met5", 5174.00, 122.40],
  ["met5", 26.30, 149.60],
  ["met5", 5174.00, 149.60],
  ["met5", 26.30, 176.80],
  ["met5", 5174.00, 176.80],
  ["met5", 26.30, 204.00],
  ["met5", 5174.00, 204.00],
  ["met5", 26.30, 231.20],
  ["met5", 5174.00, 231.20],
  ["met5", 26.30, 258.40],
  ["met5", 5174.00, 258.40],
  ["met5", 26.30, 285.60],
  ["met5", 5174.00, 285.60],
  ["met5", 26.30, 312.80],
  ["met5", 5174.00, 312.80],
  ["met5", 26.30, 340.00],
  ["met5", 5174.00, 340.00],
  ["met5", 26.30, 367.20],
  ["met5", 5174.00, 367.20],
  ["met5", 26.30, 394.40],
  ["met5", 5174.00, 394.40],
  ["met5", 26.30, 421.60],
  ["met5", 5174.00, 421.60],
  ["met5", 26.30, 448.80],
  ["met5", 5174.00, 448.80],
  ["met5", 26.30, 476.00],
  ["met5", 5174.00, 476.00],
  ["met5", 26.30, 503.20],
  ["met5", 5174.00, 503.20],
  ["met5", 26.30, 530.40],
  ["met5", 5174.00, 530.40],
  ["met5", 26.30, 557.60],
  ["met5", 5174.00, 557.60],
  ["met5", 26.30, 584.80],
  ["met5", 5174.00, 584.80],
  ["met5", 26.30, 612.00],
  ["met5", 5174.00, 612.00],
  ["met5", 26.30, 639.20],
  ["met5", 5174.00, 639.20],
  ["met5", 26.30, 666.40],
  ["met5", 5174.00, 666.40],
  ["met5", 26.30, 693.60],
  ["met5", 5174.00, 693.60],
  ["met5", 26.30, 720.80],
  ["met5", 5174.00, 720.80],
  ["met5", 26.30, 748.00],
  ["met5", 5174.00, 748.00],
  ["met5", 26.30, 775.20],
  ["met5", 5174.00, 775.20],
  ["met5", 26.30, 802.40],
  ["met5", 5174.00, 802.40],
  ["met5", 26.30, 829.60],
  ["met5", 5174.00, 829.60],
  ["met5", 26.30, 856.80],
  ["met5", 5174.00, 856.80],
  ["met5", 26.30, 884.00],
  ["met5", 5174.00, 884.00],
  ["met5", 26.30, 911.20],
  ["met5", 5174.00, 911.20],
  ["met5", 26.30, 938.40],
  ["met5", 5174.00, 938.40],
  ["met5", 26.30, 965.60],
  ["met5", 5174.00, 965.60],
  ["met5", 26.30, 992.80],
  ["met5", 5174.00, 992.80],
  ["met5", 26.30, 1020.00],
  ["met5", 5174.00, 1020.00],
  ["met5", 26.30, 1047.20],
  ["met5", 5174.00, 1047.20],
  ["met5", 26.30, 1074.40],
  ["met5", 5174.00, 1074.40],
  ["met5", 26.30, 1101.60],
  ["met5", 5174.00, 1101.60],
  ["met5", 26.30, 1128.80],
  ["met5", 5174.00, 1128.80],
  ["met5", 26.30, 1156.00],
  ["met5", 5174.00, 1156.00],
  ["met5", 26.30, 1183.20],
  ["met5", 5174.00, 1183.20],
  ["met5", 26.30, 1210.40],
  ["met5", 5174.00, 1210.40],
  ["met5", 26.30, 1237.60],
  ["met5", 5174.00, 1237.60],
  ["met5", 26.30, 1264.80],
  ["met5", 5174.00, 1264.80],
]
