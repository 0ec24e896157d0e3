# Written by scripts/power_sources.tcl from the routed power grid; do not edit.
# 34 columns and 5 rows on M7, 40 um apart for each net

[power.sources]
VDD = [
  ["M7", 16.888, 6.400],
  ["M7", 16.888, 46.400],
  ["M7", 16.888, 86.400],
  ["M7", 16.888, 126.400],
  ["M7", 16.888, 166.400],
  ["M7", 56.888, 6.400],
  ["M7", 56.888, 46.400],
  ["M7", 56.888, 86.400],
  ["M7", 56.888, 126.400],
  ["M7", 56.888, 166.400],
  ["M7", 96.888, 6.400],
  ["M7", 96.888, 46.400],
  ["M7", 96.888, 86.400],
  ["M7", 96.888, 126.400],
  ["M7", 96.888, 166.400],
  ["M7", 136.888, 6.400],
  ["M7", 136.888, 46.400],
  ["M7", 136.888, 86.400],
  ["M7", 136.888, 126.400],
  ["M7", 136.888, 166.400],
  ["M7", 176.888, 6.400],
  ["M7", 176.888, 46.400],
  ["M7", 176.888, 86.400],
  ["M7", 176.888, 126.400],
  ["M7", 176.888, 166.400],
  ["M7", 216.888, 6.400],
  ["M7", 216.888, 46.400],
  ["M7", 216.888, 86.400],
  ["M7", 216.888, 126.400],
  ["M7", 216.888, 166.400],
  ["M7", 256.888, 6.400],
  ["M7", 256.888, 46.400],
  ["M7", 256.888, 86.400],
  ["M7", 256.888, 126.400],
  ["M7", 256.888, 166.400],
  ["M7", 296.888, 6.400],
  ["M7", 296.888, 46.400],
  ["M7", 296.888, 86.400],
  ["M7", 296.888, 126.400],
  ["M7", 296.888, 166.400],
  ["M7", 336.888, 6.400],
  ["M7", 336.888, 46.400],
  ["M7", 336.888, 86.400],
  ["M7", 336.888, 126.400],
  ["M7", 336.888, 166.400],
  ["M7", 376.888, 6.400],
  ["M7", 376.888, 46.400],
  ["M7", 376.888, 86.400],
  ["M7", 376.888, 126.400],
  ["M7", 376.888, 166.400],
  ["M7", 416.888, 6.400],
  ["M7", 416.888, 46.400],
  ["M7", 416.888, 86.400],
  ["M7", 416.888, 126.400],
  ["M7", 416.888, 166.400],
  ["M7", 456.888, 6.400],
  ["M7", 456.888, 46.400],
  ["M7", 456.888, 86.400],
  ["M7", 456.888, 126.400],
  ["M7", 456.888, 166.400],
  ["M7", 496.888, 6.400],
  ["M7", 496.888, 46.400],
  ["M7", 496.888, 86.400],
  ["M7", 496.888, 126.400],
  ["M7", 496.888, 166.400],
  ["M7", 536.888, 6.400],
  ["M7", 536.888, 46.400],
  ["M7", 536.888, 86.400],
  ["M7", 536.888, 126.400],
  ["M7", 536.888, 166.400],
  ["M7", 576.888, 6.400],
  ["M7", 576.888, 46.400],
  ["M7", 576.888, 86.400],
  ["M7", 576.888, 126.400],
  ["M7", 576.888, 166.400],
  ["M7", 616.888, 6.400],
  ["M7", 616.888, 46.400],
  ["M7", 616.888, 86.400],
  ["M7", 616.888, 126.400],
  ["M7", 616.888, 166.400],
  ["M7", 656.888, 6.400],
  ["M7", 656.888, 46.400],
  ["M7", 656.888, 86.400],
  ["M7", 656.888, 126.400],
  ["M7", 656.888, 166.400],
]
VSS = [
  ["M7", 34.388, 6.400],
  ["M7", 34.388, 46.400],
  ["M7", 34.388, 86.400],
  ["M7", 34.388, 126.400],
  ["M7", 34.388, 166.400],
  ["M7", 74.388, 6.400],
  ["M7", 74.388, 46.400],
  ["M7", 74.388, 86.400],
  ["M7", 74.388, 126.400],
  ["M7", 74.388, 166.400],
  ["M7", 114.388, 6.400],
  ["M7", 114.388, 46.400],
  ["M7", 114.388, 86.400],
  ["M7", 114.388, 126.400],
  ["M7", 114.388, 166.400],
  ["M7", 154.388, 6.400],
  ["M7", 154.388, 46.400],
  ["M7", 154.388, 86.400],
  ["M7", 154.388, 126.400],
  ["M7", 154.388, 166.400],
  ["M7", 194.388, 6.400],
  ["M7", 194.388, 46.400],
  ["M7", 194.388, 86.400],
  ["M7", 194.388, 126.400],
  ["M7", 194.388, 166.400],
  ["M7", 234.388, 6.400],
  ["M7", 234.388, 46.400],
  ["M7", 234.388, 86.400],
  ["M7", 234.388, 126.400],
  ["M7", 234.388, 166.400],
  ["M7", 274.388, 6.400],
  ["M7", 274.388, 46.400],
  ["M7", 274.388, 86.400],
  ["M7", 274.388, 126.400],
  ["M7", 274.388, 166.400],
  ["M7", 314.388, 6.400],
  ["M7", 314.388, 46.400],
  ["M7", 314.388, 86.400],
  ["M7", 314.388, 126.400],
  ["M7", 314.388, 166.400],
  ["M7", 354.388, 6.400],
  ["M7", 354.388, 46.400],
  ["M7", 354.388, 86.400],
  ["M7", 354.388, 126.400],
  ["M7", 354.388, 166.400],
  ["M7", 394.388, 6.400],
  ["M7", 394.388, 46.400],
  ["M7", 394.388, 86.400],
  ["M7", 394.388, 126.400],
  ["M7", 394.388, 166.400],
  ["M7", 434.388, 6.400],
  ["M7", 434.388, 46.400],
  ["M7", 434.388, 86.400],
  ["M7", 434.388, 126.400],
  ["M7", 434.388, 166.400],
  ["M7", 474.388, 6.400],
  ["M7", 474.388, 46.400],
  ["M7", 474.388, 86.400],
  ["M7", 474.388, 126.400],
  ["M7", 474.388, 166.400],
  ["M7", 514.388, 6.400],
  ["M7", 514.388, 46.400],
  ["M7", 514.388, 86.400],
  ["M7", 514.388, 126.400],
  ["M7", 514.388, 166.400],
  ["M7", 554.388, 6.400],
  ["M7", 554.388, 46.400],
  ["M7", 554.388, 86.400],
  ["M7", 554.388, 126.400],
  ["M7", 554.388, 166.400],
  ["M7", 594.388, 6.400],
  ["M7", 594.388, 46.400],
  ["M7", 594.388, 86.400],
  ["M7", 594.388, 126.400],
  ["M7", 594.388, 166.400],
  ["M7", 634.388, 6.400],
  ["M7", 634.388, 46.400],
  ["M7", 634.388, 86.400],
  ["M7", 634.388, 126.400],
  ["M7", 634.388, 166.400],
  ["M7", 674.388, 6.400],
  ["M7", 674.388, 46.400],
  ["M7", 674.388, 86.400],
  ["M7", 674.388, 126.400],
  ["M7", 674.388, 166.400],
]
