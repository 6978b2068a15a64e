# ----------------------------------------------------------------------------
# trk-power.toml : supply sources of the twelve-channel layout (trk, trk-eco, trk160, trk160-eco)
# ----------------------------------------------------------------------------

# ============================================================================
# IR drop, fed where the chip's TopMetal2 straps cross the TopMetal1 straps
# ============================================================================
# The chip's straps run east to west, VDD and VSS alternate, each net at a
# 150 um pitch from y = 50 um (integration notes, section 3).
[power]
# written by scripts/power_sources.py --pitch 150 --first 50
sources.VDD = [
    ["TopMetal1", 51.540, 50.000], ["TopMetal1", 51.540, 200.000], ["TopMetal1", 51.540, 350.000], ["TopMetal1", 51.540, 500.000],
    ["TopMetal1", 51.540, 650.000], ["TopMetal1", 51.540, 800.000], ["TopMetal1", 51.540, 950.000], ["TopMetal1", 51.540, 1100.000],
    ["TopMetal1", 51.540, 1250.000], ["TopMetal1", 127.140, 50.000], ["TopMetal1", 127.140, 200.000], ["TopMetal1", 127.140, 350.000],
    ["TopMetal1", 127.140, 500.000], ["TopMetal1", 127.140, 650.000], ["TopMetal1", 127.140, 800.000], ["TopMetal1", 127.140, 950.000],
    ["TopMetal1", 127.140, 1100.000], ["TopMetal1", 127.140, 1250.000], ["TopMetal1", 202.740, 50.000], ["TopMetal1", 202.740, 200.000],
    ["TopMetal1", 202.740, 350.000], ["TopMetal1", 202.740, 500.000], ["TopMetal1", 202.740, 650.000], ["TopMetal1", 202.740, 800.000],
    ["TopMetal1", 202.740, 950.000], ["TopMetal1", 202.740, 1100.000], ["TopMetal1", 202.740, 1250.000], ["TopMetal1", 278.340, 50.000],
    ["TopMetal1", 278.340, 200.000], ["TopMetal1", 278.340, 350.000], ["TopMetal1", 278.340, 500.000], ["TopMetal1", 278.340, 650.000],
    ["TopMetal1", 278.340, 800.000], ["TopMetal1", 278.340, 950.000], ["TopMetal1", 278.340, 1100.000], ["TopMetal1", 278.340, 1250.000],
    ["TopMetal1", 353.940, 50.000], ["TopMetal1", 353.940, 200.000], ["TopMetal1", 353.940, 350.000], ["TopMetal1", 353.940, 500.000],
    ["TopMetal1", 353.940, 650.000], ["TopMetal1", 353.940, 800.000], ["TopMetal1", 353.940, 950.000], ["TopMetal1", 353.940, 1100.000],
    ["TopMetal1", 353.940, 1250.000], ["TopMetal1", 429.540, 50.000], ["TopMetal1", 429.540, 200.000], ["TopMetal1", 429.540, 350.000],
    ["TopMetal1", 429.540, 500.000], ["TopMetal1", 429.540, 650.000], ["TopMetal1", 429.540, 800.000], ["TopMetal1", 429.540, 950.000],
    ["TopMetal1", 429.540, 1100.000], ["TopMetal1", 429.540, 1250.000], ["TopMetal1", 505.140, 50.000], ["TopMetal1", 505.140, 200.000],
    ["TopMetal1", 505.140, 350.000], ["TopMetal1", 505.140, 500.000], ["TopMetal1", 505.140, 650.000], ["TopMetal1", 505.140, 800.000],
    ["TopMetal1", 505.140, 950.000], ["TopMetal1", 505.140, 1100.000], ["TopMetal1", 505.140, 1250.000], ["TopMetal1", 580.740, 50.000],
    ["TopMetal1", 580.740, 200.000], ["TopMetal1", 580.740, 350.000], ["TopMetal1", 580.740, 500.000], ["TopMetal1", 580.740, 650.000],
    ["TopMetal1", 580.740, 800.000], ["TopMetal1", 580.740, 950.000], ["TopMetal1", 580.740, 1100.000], ["TopMetal1", 580.740, 1250.000],
    ["TopMetal1", 656.340, 50.000], ["TopMetal1", 656.340, 200.000], ["TopMetal1", 656.340, 350.000], ["TopMetal1", 656.340, 500.000],
    ["TopMetal1", 656.340, 650.000], ["TopMetal1", 656.340, 800.000], ["TopMetal1", 656.340, 950.000], ["TopMetal1", 656.340, 1100.000],
    ["TopMetal1", 656.340, 1250.000], ["TopMetal1", 731.940, 50.000], ["TopMetal1", 731.940, 200.000], ["TopMetal1", 731.940, 350.000],
    ["TopMetal1", 731.940, 500.000], ["TopMetal1", 731.940, 650.000], ["TopMetal1", 731.940, 800.000], ["TopMetal1", 731.940, 950.000],
    ["TopMetal1", 731.940, 1100.000], ["TopMetal1", 731.940, 1250.000], ["TopMetal1", 807.540, 50.000], ["TopMetal1", 807.540, 200.000],
    ["TopMetal1", 807.540, 350.000], ["TopMetal1", 807.540, 500.000], ["TopMetal1", 807.540, 650.000], ["TopMetal1", 807.540, 800.000],
    ["TopMetal1", 807.540, 950.000], ["TopMetal1", 807.540, 1100.000], ["TopMetal1", 807.540, 1250.000], ["TopMetal1", 883.140, 50.000],
    ["TopMetal1", 883.140, 200.000], ["TopMetal1", 883.140, 350.000], ["TopMetal1", 883.140, 500.000], ["TopMetal1", 883.140, 650.000],
    ["TopMetal1", 883.140, 800.000], ["TopMetal1", 883.140, 950.000], ["TopMetal1", 883.140, 1100.000], ["TopMetal1", 883.140, 1250.000],
    ["TopMetal1", 958.740, 50.000], ["TopMetal1", 958.740, 200.000], ["TopMetal1", 958.740, 350.000], ["TopMetal1", 958.740, 500.000],
    ["TopMetal1", 958.740, 650.000], ["TopMetal1", 958.740, 800.000], ["TopMetal1", 958.740, 950.000], ["TopMetal1", 958.740, 1100.000],
    ["TopMetal1", 958.740, 1250.000], ["TopMetal1", 1034.340, 50.000], ["TopMetal1", 1034.340, 200.000], ["TopMetal1", 1034.340, 350.000],
    ["TopMetal1", 1034.340, 500.000], ["TopMetal1", 1034.340, 650.000], ["TopMetal1", 1034.340, 800.000], ["TopMetal1", 1034.340, 950.000],
    ["TopMetal1", 1034.340, 1100.000], ["TopMetal1", 1034.340, 1250.000], ["TopMetal1", 1109.940, 50.000], ["TopMetal1", 1109.940, 200.000],
    ["TopMetal1", 1109.940, 350.000], ["TopMetal1", 1109.940, 500.000], ["TopMetal1", 1109.940, 650.000], ["TopMetal1", 1109.940, 800.000],
    ["TopMetal1", 1109.940, 950.000], ["TopMetal1", 1109.940, 1100.000], ["TopMetal1", 1109.940, 1250.000], ["TopMetal1", 1185.540, 50.000],
    ["TopMetal1", 1185.540, 200.000], ["TopMetal1", 1185.540, 350.000], ["TopMetal1", 1185.540, 500.000], ["TopMetal1", 1185.540, 650.000],
    ["TopMetal1", 1185.540, 800.000], ["TopMetal1", 1185.540, 950.000], ["TopMetal1", 1185.540, 1100.000], ["TopMetal1", 1185.540, 1250.000],
    ["TopMetal1", 1261.140, 50.000], ["TopMetal1", 1261.140, 200.000], ["TopMetal1", 1261.140, 350.000], ["TopMetal1", 1261.140, 500.000],
    ["TopMetal1", 1261.140, 650.000], ["TopMetal1", 1261.140, 800.000], ["TopMetal1", 1261.140, 950.000], ["TopMetal1", 1261.140, 1100.000],
    ["TopMetal1", 1261.140, 1250.000], ["TopMetal1", 1336.740, 50.000], ["TopMetal1", 1336.740, 200.000], ["TopMetal1", 1336.740, 350.000],
    ["TopMetal1", 1336.740, 500.000], ["TopMetal1", 1336.740, 650.000], ["TopMetal1", 1336.740, 800.000], ["TopMetal1", 1336.740, 950.000],
    ["TopMetal1", 1336.740, 1100.000], ["TopMetal1", 1336.740, 1250.000], ["TopMetal1", 1412.340, 50.000], ["TopMetal1", 1412.340, 200.000],
    ["TopMetal1", 1412.340, 350.000], ["TopMetal1", 1412.340, 500.000], ["TopMetal1", 1412.340, 650.000], ["TopMetal1", 1412.340, 800.000],
    ["TopMetal1", 1412.340, 950.000], ["TopMetal1", 1412.340, 1100.000], ["TopMetal1", 1412.340, 1250.000], ["TopMetal1", 1487.940, 50.000],
    ["TopMetal1", 1487.940, 200.000], ["TopMetal1", 1487.940, 350.000], ["TopMetal1", 1487.940, 500.000], ["TopMetal1", 1487.940, 650.000],
    ["TopMetal1", 1487.940, 800.000], ["TopMetal1", 1487.940, 950.000], ["TopMetal1", 1487.940, 1100.000], ["TopMetal1", 1487.940, 1250.000],
    ["TopMetal1", 1563.540, 50.000], ["TopMetal1", 1563.540, 200.000], ["TopMetal1", 1563.540, 350.000], ["TopMetal1", 1563.540, 500.000],
    ["TopMetal1", 1563.540, 650.000], ["TopMetal1", 1563.540, 800.000], ["TopMetal1", 1563.540, 950.000], ["TopMetal1", 1563.540, 1100.000],
    ["TopMetal1", 1563.540, 1250.000], ["TopMetal1", 1639.140, 50.000], ["TopMetal1", 1639.140, 200.000], ["TopMetal1", 1639.140, 350.000],
    ["TopMetal1", 1639.140, 500.000], ["TopMetal1", 1639.140, 650.000], ["TopMetal1", 1639.140, 800.000], ["TopMetal1", 1639.140, 950.000],
    ["TopMetal1", 1639.140, 1100.000], ["TopMetal1", 1639.140, 1250.000], ["TopMetal1", 1714.740, 50.000], ["TopMetal1", 1714.740, 200.000],
    ["TopMetal1", 1714.740, 350.000], ["TopMetal1", 1714.740, 500.000], ["TopMetal1", 1714.740, 650.000], ["TopMetal1", 1714.740, 800.000],
    ["TopMetal1", 1714.740, 950.000], ["TopMetal1", 1714.740, 1100.000], ["TopMetal1", 1714.740, 1250.000], ["TopMetal1", 1790.340, 50.000],
    ["TopMetal1", 1790.340, 200.000], ["TopMetal1", 1790.340, 350.000], ["TopMetal1", 1790.340, 500.000], ["TopMetal1", 1790.340, 650.000],
    ["TopMetal1", 1790.340, 800.000], ["TopMetal1", 1790.340, 950.000], ["TopMetal1", 1790.340, 1100.000], ["TopMetal1", 1790.340, 1250.000],
    ["TopMetal1", 1865.940, 50.000], ["TopMetal1", 1865.940, 200.000], ["TopMetal1", 1865.940, 350.000], ["TopMetal1", 1865.940, 500.000],
    ["TopMetal1", 1865.940, 650.000], ["TopMetal1", 1865.940, 800.000], ["TopMetal1", 1865.940, 950.000], ["TopMetal1", 1865.940, 1100.000],
    ["TopMetal1", 1865.940, 1250.000], ["TopMetal1", 1941.540, 50.000], ["TopMetal1", 1941.540, 200.000], ["TopMetal1", 1941.540, 350.000],
    ["TopMetal1", 1941.540, 500.000], ["TopMetal1", 1941.540, 650.000], ["TopMetal1", 1941.540, 800.000], ["TopMetal1", 1941.540, 950.000],
    ["TopMetal1", 1941.540, 1100.000], ["TopMetal1", 1941.540, 1250.000], ["TopMetal1", 2017.140, 50.000], ["TopMetal1", 2017.140, 200.000],
    ["TopMetal1", 2017.140, 350.000], ["TopMetal1", 2017.140, 500.000], ["TopMetal1", 2017.140, 650.000], ["TopMetal1", 2017.140, 800.000],
    ["TopMetal1", 2017.140, 950.000], ["TopMetal1", 2017.140, 1100.000], ["TopMetal1", 2017.140, 1250.000],
]
sources.VSS = [
    ["TopMetal1", 44.340, 125.000], ["TopMetal1", 44.340, 275.000], ["TopMetal1", 44.340, 425.000], ["TopMetal1", 44.340, 575.000],
    ["TopMetal1", 44.340, 725.000], ["TopMetal1", 44.340, 875.000], ["TopMetal1", 44.340, 1025.000], ["TopMetal1", 44.340, 1175.000],
    ["TopMetal1", 44.340, 1325.000], ["TopMetal1", 119.940, 125.000], ["TopMetal1", 119.940, 275.000], ["TopMetal1", 119.940, 425.000],
    ["TopMetal1", 119.940, 575.000], ["TopMetal1", 119.940, 725.000], ["TopMetal1", 119.940, 875.000], ["TopMetal1", 119.940, 1025.000],
    ["TopMetal1", 119.940, 1175.000], ["TopMetal1", 119.940, 1325.000], ["TopMetal1", 195.540, 125.000], ["TopMetal1", 195.540, 275.000],
    ["TopMetal1", 195.540, 425.000], ["TopMetal1", 195.540, 575.000], ["TopMetal1", 195.540, 725.000], ["TopMetal1", 195.540, 875.000],
    ["TopMetal1", 195.540, 1025.000], ["TopMetal1", 195.540, 1175.000], ["TopMetal1", 195.540, 1325.000], ["TopMetal1", 271.140, 125.000],
    ["TopMetal1", 271.140, 275.000], ["TopMetal1", 271.140, 425.000], ["TopMetal1", 271.140, 575.000], ["TopMetal1", 271.140, 725.000],
    ["TopMetal1", 271.140, 875.000], ["TopMetal1", 271.140, 1025.000], ["TopMetal1", 271.140, 1175.000], ["TopMetal1", 271.140, 1325.000],
    ["TopMetal1", 346.740, 125.000], ["TopMetal1", 346.740, 275.000], ["TopMetal1", 346.740, 425.000], ["TopMetal1", 346.740, 575.000],
    ["TopMetal1", 346.740, 725.000], ["TopMetal1", 346.740, 875.000], ["TopMetal1", 346.740, 1025.000], ["TopMetal1", 346.740, 1175.000],
    ["TopMetal1", 346.740, 1325.000], ["TopMetal1", 422.340, 125.000], ["TopMetal1", 422.340, 275.000], ["TopMetal1", 422.340, 425.000],
    ["TopMetal1", 422.340, 575.000], ["TopMetal1", 422.340, 725.000], ["TopMetal1", 422.340, 875.000], ["TopMetal1", 422.340, 1025.000],
    ["TopMetal1", 422.340, 1175.000], ["TopMetal1", 422.340, 1325.000], ["TopMetal1", 497.940, 125.000], ["TopMetal1", 497.940, 275.000],
    ["TopMetal1", 497.940, 425.000], ["TopMetal1", 497.940, 575.000], ["TopMetal1", 497.940, 725.000], ["TopMetal1", 497.940, 875.000],
    ["TopMetal1", 497.940, 1025.000], ["TopMetal1", 497.940, 1175.000], ["TopMetal1", 497.940, 1325.000], ["TopMetal1", 573.540, 125.000],
    ["TopMetal1", 573.540, 275.000], ["TopMetal1", 573.540, 425.000], ["TopMetal1", 573.540, 575.000], ["TopMetal1", 573.540, 725.000],
    ["TopMetal1", 573.540, 875.000], ["TopMetal1", 573.540, 1025.000], ["TopMetal1", 573.540, 1175.000], ["TopMetal1", 573.540, 1325.000],
    ["TopMetal1", 649.140, 125.000], ["TopMetal1", 649.140, 275.000], ["TopMetal1", 649.140, 425.000], ["TopMetal1", 649.140, 575.000],
    ["TopMetal1", 649.140, 725.000], ["TopMetal1", 649.140, 875.000], ["TopMetal1", 649.140, 1025.000], ["TopMetal1", 649.140, 1175.000],
    ["TopMetal1", 649.140, 1325.000], ["TopMetal1", 724.740, 125.000], ["TopMetal1", 724.740, 275.000], ["TopMetal1", 724.740, 425.000],
    ["TopMetal1", 724.740, 575.000], ["TopMetal1", 724.740, 725.000], ["TopMetal1", 724.740, 875.000], ["TopMetal1", 724.740, 1025.000],
    ["TopMetal1", 724.740, 1175.000], ["TopMetal1", 724.740, 1325.000], ["TopMetal1", 800.340, 125.000], ["TopMetal1", 800.340, 275.000],
    ["TopMetal1", 800.340, 425.000], ["TopMetal1", 800.340, 575.000], ["TopMetal1", 800.340, 725.000], ["TopMetal1", 800.340, 875.000],
    ["TopMetal1", 800.340, 1025.000], ["TopMetal1", 800.340, 1175.000], ["TopMetal1", 800.340, 1325.000], ["TopMetal1", 875.940, 125.000],
    ["TopMetal1", 875.940, 275.000], ["TopMetal1", 875.940, 425.000], ["TopMetal1", 875.940, 575.000], ["TopMetal1", 875.940, 725.000],
    ["TopMetal1", 875.940, 875.000], ["TopMetal1", 875.940, 1025.000], ["TopMetal1", 875.940, 1175.000], ["TopMetal1", 875.940, 1325.000],
    ["TopMetal1", 951.540, 125.000], ["TopMetal1", 951.540, 275.000], ["TopMetal1", 951.540, 425.000], ["TopMetal1", 951.540, 575.000],
    ["TopMetal1", 951.540, 725.000], ["TopMetal1", 951.540, 875.000], ["TopMetal1", 951.540, 1025.000], ["TopMetal1", 951.540, 1175.000],
    ["TopMetal1", 951.540, 1325.000], ["TopMetal1", 1027.140, 125.000], ["TopMetal1", 1027.140, 275.000], ["TopMetal1", 1027.140, 425.000],
    ["TopMetal1", 1027.140, 575.000], ["TopMetal1", 1027.140, 725.000], ["TopMetal1", 1027.140, 875.000], ["TopMetal1", 1027.140, 1025.000],
    ["TopMetal1", 1027.140, 1175.000], ["TopMetal1", 1027.140, 1325.000], ["TopMetal1", 1102.740, 125.000], ["TopMetal1", 1102.740, 275.000],
    ["TopMetal1", 1102.740, 425.000], ["TopMetal1", 1102.740, 575.000], ["TopMetal1", 1102.740, 725.000], ["TopMetal1", 1102.740, 875.000],
    ["TopMetal1", 1102.740, 1025.000], ["TopMetal1", 1102.740, 1175.000], ["TopMetal1", 1102.740, 1325.000], ["TopMetal1", 1178.340, 125.000],
    ["TopMetal1", 1178.340, 275.000], ["TopMetal1", 1178.340, 425.000], ["TopMetal1", 1178.340, 575.000], ["TopMetal1", 1178.340, 725.000],
    ["TopMetal1", 1178.340, 875.000], ["TopMetal1", 1178.340, 1025.000], ["TopMetal1", 1178.340, 1175.000], ["TopMetal1", 1178.340, 1325.000],
    ["TopMetal1", 1253.940, 125.000], ["TopMetal1", 1253.940, 275.000], ["TopMetal1", 1253.940, 425.000], ["TopMetal1", 1253.940, 575.000],
    ["TopMetal1", 1253.940, 725.000], ["TopMetal1", 1253.940, 875.000], ["TopMetal1", 1253.940, 1025.000], ["TopMetal1", 1253.940, 1175.000],
    ["TopMetal1", 1253.940, 1325.000], ["TopMetal1", 1329.540, 125.000], ["TopMetal1", 1329.540, 275.000], ["TopMetal1", 1329.540, 425.000],
    ["TopMetal1", 1329.540, 575.000], ["TopMetal1", 1329.540, 725.000], ["TopMetal1", 1329.540, 875.000], ["TopMetal1", 1329.540, 1025.000],
    ["TopMetal1", 1329.540, 1175.000], ["TopMetal1", 1329.540, 1325.000], ["TopMetal1", 1405.140, 125.000], ["TopMetal1", 1405.140, 275.000],
    ["TopMetal1", 1405.140, 425.000], ["TopMetal1", 1405.140, 575.000], ["TopMetal1", 1405.140, 725.000], ["TopMetal1", 1405.140, 875.000],
    ["TopMetal1", 1405.140, 1025.000], ["TopMetal1", 1405.140, 1175.000], ["TopMetal1", 1405.140, 1325.000], ["TopMetal1", 1480.740, 125.000],
    ["TopMetal1", 1480.740, 275.000], ["TopMetal1", 1480.740, 425.000], ["TopMetal1", 1480.740, 575.000], ["TopMetal1", 1480.740, 725.000],
    ["TopMetal1", 1480.740, 875.000], ["TopMetal1", 1480.740, 1025.000], ["TopMetal1", 1480.740, 1175.000], ["TopMetal1", 1480.740, 1325.000],
    ["TopMetal1", 1556.340, 125.000], ["TopMetal1", 1556.340, 275.000], ["TopMetal1", 1556.340, 425.000], ["TopMetal1", 1556.340, 575.000],
    ["TopMetal1", 1556.340, 725.000], ["TopMetal1", 1556.340, 875.000], ["TopMetal1", 1556.340, 1025.000], ["TopMetal1", 1556.340, 1175.000],
    ["TopMetal1", 1556.340, 1325.000], ["TopMetal1", 1631.940, 125.000], ["TopMetal1", 1631.940, 275.000], ["TopMetal1", 1631.940, 425.000],
    ["TopMetal1", 1631.940, 575.000], ["TopMetal1", 1631.940, 725.000], ["TopMetal1", 1631.940, 875.000], ["TopMetal1", 1631.940, 1025.000],
    ["TopMetal1", 1631.940, 1175.000], ["TopMetal1", 1631.940, 1325.000], ["TopMetal1", 1707.540, 125.000], ["TopMetal1", 1707.540, 275.000],
    ["TopMetal1", 1707.540, 425.000], ["TopMetal1", 1707.540, 575.000], ["TopMetal1", 1707.540, 725.000], ["TopMetal1", 1707.540, 875.000],
    ["TopMetal1", 1707.540, 1025.000], ["TopMetal1", 1707.540, 1175.000], ["TopMetal1", 1707.540, 1325.000], ["TopMetal1", 1783.140, 125.000],
    ["TopMetal1", 1783.140, 275.000], ["TopMetal1", 1783.140, 425.000], ["TopMetal1", 1783.140, 575.000], ["TopMetal1", 1783.140, 725.000],
    ["TopMetal1", 1783.140, 875.000], ["TopMetal1", 1783.140, 1025.000], ["TopMetal1", 1783.140, 1175.000], ["TopMetal1", 1783.140, 1325.000],
    ["TopMetal1", 1858.740, 125.000], ["TopMetal1", 1858.740, 275.000], ["TopMetal1", 1858.740, 425.000], ["TopMetal1", 1858.740, 575.000],
    ["TopMetal1", 1858.740, 725.000], ["TopMetal1", 1858.740, 875.000], ["TopMetal1", 1858.740, 1025.000], ["TopMetal1", 1858.740, 1175.000],
    ["TopMetal1", 1858.740, 1325.000], ["TopMetal1", 1934.340, 125.000], ["TopMetal1", 1934.340, 275.000], ["TopMetal1", 1934.340, 425.000],
    ["TopMetal1", 1934.340, 575.000], ["TopMetal1", 1934.340, 725.000], ["TopMetal1", 1934.340, 875.000], ["TopMetal1", 1934.340, 1025.000],
    ["TopMetal1", 1934.340, 1175.000], ["TopMetal1", 1934.340, 1325.000], ["TopMetal1", 2009.940, 125.000], ["TopMetal1", 2009.940, 275.000],
    ["TopMetal1", 2009.940, 425.000], ["TopMetal1", 2009.940, 575.000], ["TopMetal1", 2009.940, 725.000], ["TopMetal1", 2009.940, 875.000],
    ["TopMetal1", 2009.940, 1025.000], ["TopMetal1", 2009.940, 1175.000], ["TopMetal1", 2009.940, 1325.000], ["TopMetal1", 2039.780, 275.000],
]


