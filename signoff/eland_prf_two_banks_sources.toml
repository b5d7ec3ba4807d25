# Feed points at both ends of each met5 strap, written by flow/power_sources.py from the routed DEF.
[power]
sources.VDD = [
  ["met5", 10.92, 38.08],
  ["met5", 2520.00, 38.08],
  ["met5", 10.92, 65.28],
  ["met5", 2520.00, 65.28],
  ["met5", 10.92, 92.48],
  ["met5", 2520.00, 92.48],
  ["met5", 10.92, 119.68],
  ["met5", 2520.00, 119.68],
  ["met5", 10.92, 146.88],
  ["met5", 2520.00, 146.88],
  ["met5", 10.92, 174.08],
  ["met5", 2520.00, 174.08],
  ["met5", 10.92, 201.28],
  ["met5", 2520.00, 201.28],
  ["met5", 10.92, 228.48],
  ["met5", 2520.00, 228.48],
  ["met5", 10.92, 255.68],
  ["met5", 2520.00, 255.68],
  ["met5", 10.92, 282.88],
  ["met5", 2520.00, 282.88],
  ["met5", 10.92, 310.08],
  ["met5", 2520.00, 310.08],
  ["met5", 10.92, 337.28],
  ["met5", 2520.00, 337.28],
  ["met5", 10.92, 364.48],
  ["met5", 2520.00, 364.48],
  ["met5", 10.92, 391.68],
  ["met5", 2520.00, 391.68],
  ["met5", 10.92, 418.88],
  ["met5", 2520.00, 418.88],
  ["met5", 10.92, 446.08],
  ["met5", 2520.00, 446.08],
  ["met5", 10.92, 473.28],
  ["met5", 2520.00, 473.28],
  ["met5", 10.92, 500.48],
  ["met5", 2520.00, 500.48],
  ["met5", 10.92, 527.68],
  ["met5", 2520.00, 527.68],
  ["met5", 10.92, 554.88],
  ["met5", 2520.00, 554.88],
  ["met5", 10.92, 582.08],
  ["met5", 2520.00, 582.08],
  ["met5", 10.92, 609.28],
  ["met5", 2520.00, 609.28],
  ["met5", 10.92, 636.48],
  ["met5", 2520.00, 636.48],
  ["met5", 10.92, 663.68],
  ["met5", 2520.00, 663.68],
  ["met5", 10.92, 690.88],
  ["met5", 2520.00, 690.88],
  ["met5", 10.92, 718.08],
  ["met5", 2520.00, 718.08],
  ["met5", 10.92, 745.28],
  ["met5", 2520.00, 745.28],
  ["met5", 10.92, 772.48],
  ["met5", 2520.00, 772.48],
  ["met5", 10.92, 799.68],
  ["met5", 2520.00, 799.68],
  ["met5", 10.92, 826.88],
  ["met5", 2520.00, 826.88],
  ["met5", 10.92, 854.08],
  ["met5", 2520.00, 854.08],
  ["met5", 10.92, 881.28],
  ["met5", 2520.00, 881.28],
  ["met5", 10.92, 908.48],
  ["met5", 2520.00, 908.48],
  ["met5", 10.92, 935.68],
  ["met5", 2520.00, 935.68],
  ["met5", 10.92, 962.88],
  ["met5", 2520.00, 962.88],
  ["met5", 10.92, 990.08],
  ["met5", 2520.00, 990.08],
  ["met5", 10.92, 1017.28],
  ["met5", 2520.00, 1017.28],
  ["met5", 10.92, 1044.48],
  ["met5", 2520.00, 1044.48],
  ["met5", 10.92, 1071.68],
  ["met5", 2520.00, 1071.68],
  ["met5", 10.92, 1098.88],
  ["met5", 2520.00, 1098.88],
  ["met5", 10.92, 1126.08],
  ["met5", 2520.00, 1126.08],
  ["met5", 10.92, 1153.28],
  ["met5", 2520.00, 1153.28],
  ["met5", 10.92, 1180.48],
  ["met5", 2520.00, 1180.48],
  ["met5", 10.92, 1207.68],
  ["met5", 2520.00, 1207.68],
  ["met5", 10.92, 1234.88],
  ["met5", 2520.00, 1234.88],
  ["met5", 10.92, 1262.08],
  ["met5", 2520.00, 1262.08],
  ["met5", 10.92, 1289.28],
  ["met5", 2520.00, 1289.28],
  ["met5", 10.92, 1316.48],
  ["met5", 2520.00, 1316.48],
  ["met5", 10.92, 1343.68],
  ["met5", 2520.00, 1343.68],
  ["met5", 10.92, 1370.88],
  ["met5", 2520.00, 1370.88],
  ["met5", 10.92, 1398.08],
  ["met5", 2520.00, 1398.08],
  ["met5", 10.92, 1425.28],
  ["met5", 2520.00, 1425.28],
  ["met5", 10.92, 1452.48],
  ["met5", 2520.00, 1452.48],
  ["met5", 10.92, 1479.68],
  ["met5", 2520.00, 1479.68],
  ["met5", 10.92, 1506.88],
  ["met5", 2520.00, 1506.88],
  ["met5", 10.92, 1534.08],
  ["met5", 2520.00, 1534.08],
  ["met5", 10.92, 1561.28],
  ["met5", 2520.00, 1561.28],
  ["met5", 10.92, 1588.48],
  ["met5", 2520.00, 1588.48],
  ["met5", 10.92, 1615.68],
  ["met5", 2520.00, 1615.68],
  ["met5", 10.92, 1642.88],
  ["met5", 2520.00, 1642.88],
  ["met5", 10.92, 1670.08],
  ["met5", 2520.00, 1670.08],
]
sources.VSS = [
  ["met5", 10.92, 24.48],
  ["met5", 2520.57, 24.48],
  ["met5", 10.92, 51.68],
  ["met5", 2520.57, 51.68],
  ["met5", 10.92, 78.88],
  ["met5", 2520.57, 78.88],
  ["met5", 10.92, 106.08],
  ["met5", 2520.57, 106.08],
  ["met5", 10.92, 133.28],
  ["met5", 2520.57, 133.28],
  ["met5", 10.92, 160.48],
  ["met5", 2520.57, 160.48],
  ["met5", 10.92, 187.68],
  ["met5", 2520.57, 187.68],
  ["met5", 10.92, 214.88],
  ["met5", 2520.57, 214.88],
  ["met5", 10.92, 242.08],
  ["met5", 2520.57, 242.08],
  ["met5", 10.92, 269.28],
  ["met5", 2520.57, 269.28],
  ["met5", 10.92, 296.48],
  ["met5", 2520.57, 296.48],
  ["met5", 10.92, 323.68],
  ["met5", 2520.57, 323.68],
  ["met5", 10.92, 350.88],
  ["met5", 2520.57, 350.88],
  ["met5", 10.92, 378.08],
  ["met5", 2520.57, 378.08],
  ["met5", 10.92, 405.28],
  ["met5", 2520.57, 405.28],
  ["met5", 10.92, 432.48],
  ["met5", 2520.57, 432.48],
  ["met5", 10.92, 459.68],
  ["met5", 2520.57, 459.68],
  ["met5", 10.92, 486.88],
  ["met5", 2520.57, 486.88],
  ["met5", 10.92, 514.08],
  ["met5", 2520.57, 514.08],
  ["met5", 10.92, 541.28],
  ["met5", 2520.57, 541.28],
  ["met5", 10.92, 568.48],
  ["met5", 2520.57, 568.48],
  ["met5", 10.92, 595.68],
  ["met5", 2520.57, 595.68],
  ["met5", 10.92, 622.88],
  ["met5", 2520.57, 622.88],
  ["met5", 10.92, 650.08],
  ["met5", 2520.57, 650.08],
  ["met5", 10.92, 677.28],
  ["met5", 2520.57, 677.28],
  ["met5", 10.92, 704.48],
  ["met5", 2520.57, 704.48],
  ["met5", 10.92, 731.68],
  ["met5", 2520.57, 731.68],
  ["met5", 10.92, 758.88],
  ["met5", 2520.57, 758.88],
  ["met5", 10.92, 786.08],
  ["met5", 2520.57, 786.08],
  ["met5", 10.92, 813.28],
  ["met5", 2520.57, 813.28],
  ["met5", 10.92, 840.48],
  ["met5", 2520.57, 840.48],
  ["met5", 10.92, 867.68],
  ["met5", 2520.57, 867.68],
  ["met5", 10.92, 894.88],
  ["met5", 2520.57, 894.88],
  ["met5", 10.92, 922.08],
  ["met5", 2520.57, 922.08],
  ["met5", 10.92, 949.28],
  ["met5", 2520.57, 949.28],
  ["met5", 10.92, 976.48],
  ["met5", 2520.57, 976.48],
  ["met5", 10.92, 1003.68],
  ["met5", 2520.57, 1003.68],
  ["met5", 10.92, 1030.88],
  ["met5", 2520.57, 1030.88],
  ["met5", 10.92, 1058.08],
  ["met5", 2520.57, 1058.08],
  ["met5", 10.92, 1085.28],
  ["met5", 2520.57, 1085.28],
  ["met5", 10.92, 1112.48],
  ["met5", 2520.57, 1112.48],
  ["met5", 10.92, 1139.68],
  ["met5", 2520.57, 1139.68],
  ["met5", 10.92, 1166.88],
  ["met5", 2520.57, 1166.88],
  ["met5", 10.92, 1194.08],
  ["met5", 2520.57, 1194.08],
  ["met5", 10.92, 1221.28],
  ["met5", 2520.57, 1221.28],
  ["met5", 10.92, 1248.48],
  ["met5", 2520.57, 1248.48],
  ["met5", 10.92, 1275.68],
  ["met5", 2520.57, 1275.68],
  ["met5", 10.92, 1302.88],
  ["met5", 2520.57, 1302.88],
  ["met5", 10.92, 1330.08],
  ["met5", 2520.57, 1330.08],
  ["met5", 10.92, 1357.28],
  ["met5", 2520.57, 1357.28],
  ["met5", 10.92, 1384.48],
  ["met5", 2520.57, 1384.48],
  ["met5", 10.92, 1411.68],
  ["met5", 2520.57, 1411.68],
  ["met5", 10.92, 1438.88],
  ["met5", 2520.57, 1438.88],
  ["met5", 10.92, 1466.08],
  ["met5", 2520.57, 1466.08],
  ["met5", 10.92, 1493.28],
  ["met5", 2520.57, 1493.28],
  ["met5", 10.92, 1520.48],
  ["met5", 2520.57, 1520.48],
  ["met5", 10.92, 1547.68],
  ["met5", 2520.57, 1547.68],
  ["met5", 10.92, 1574.88],
  ["met5", 2520.57, 1574.88],
  ["met5", 10.92, 1602.08],
  ["met5", 2520.57, 1602.08],
  ["met5", 10.92, 1629.28],
  ["met5", 2520.57, 1629.28],
  ["met5", 10.92, 1656.48],
  ["met5", 2520.57, 1656.48],
  ["met5", 10.92, 1683.68],
  ["met5", 2520.57, 1683.68],
]
