# Wigtown-LSU top sign-off, late change

# The late change keeps the base's grid, so its feed points are the base's
include = ["signoff/wigtown_lsu.limits.toml", "signoff/wigtown_lsu.power.toml"]
design = "designs/wigtown_lsu.json"

# The constraint audit of a mode, which the clocks, constrained and
# exceptions checks share, searches from each of the top's 5,031 ports twice:
# 119 minutes on the layout of a913fee, against the 60 that a patience of 3
# gives and the 120 of 6
patience = 12

[files]
synth = "build/synth/wigtown_lsu/wigtown_lsu.v"
def = "build/wigtown_lsu_eco/final.def"
gds = "build/wigtown_lsu_eco/final.gds"

[[rebuilt]]
committed = "signoff/wigtown_lsu.power.toml"
built = "build/wigtown_lsu/power_sources.toml"

# Constraints by mode, written by make eco-constraints
[[mode]]
name = "func"
sdc = ["build/wigtown_lsu_eco/wigtown_lsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/wigtown_lsu_eco/wigtown_lsu_shift.sdc"]

# Operand inputs and L1 requests at half the period in functional mode,
# tighter than the catch-all of the limits
[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = ["l1req_*"]
modes = ["func"]
output_pct = [0, 50]

# Start of the late change: the base's routed layout
# Placement is not kept: the late change may add or move up to 5% of the
# top's cells and 3% of a partition's, which make eco-share holds it to. It
# moves the return outputs' port buffers toward the corridor and sizes them,
# and its setup repair on the 50% budgets copies the far cells of late
# operand paths to their endpoints, sizes and buffers cells, whose
# legalization moves neighbours, and swaps cells to their SLVT twins in
# place; logic allows all of these.
[frozen]
start = "build/wigtown_lsu/repair.def"
keep = ["logic", "clock_tree", "outline", "ports", "pins", "pin_order"]
except = ["ret_out[*]"]
reason = "ret_out[*]: the 540 return outputs move from the spine band to the corridor's M6 band in the upper third of the west edge"

# Memories, with the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["rtl/models/fakeram7_64x21.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# Hardened partition, placed four times
[[macro]]
name = "lsu_slice"
lef = "build/lsu_slice/lsu_slice.lef"
gds = "build/lsu_slice/final.gds"
lib = { slow = "build/lsu_slice/lsu_slice_slow.lib", typical = "build/lsu_slice/lsu_slice_typical.lib", fast = "build/lsu_slice/lsu_slice_fast.lib" }

# Bits 31 to 16 of the c2 and c3 components of each lane's store data, which
# no texel format packs; the operand registers keep only the 96 bits a lane
# that some format reads
[[allow]]
what = "unread_input"
names = [
  "op_data[80]", "op_data[81]", "op_data[82]", "op_data[83]", "op_data[84]", "op_data[85]", "op_data[86]", "op_data[87]",
  "op_data[88]", "op_data[89]", "op_data[90]", "op_data[91]", "op_data[92]", "op_data[93]", "op_data[94]", "op_data[95]",
  "op_data[112]", "op_data[113]", "op_data[114]", "op_data[115]", "op_data[116]", "op_data[117]", "op_data[118]", "op_data[119]",
  "op_data[120]", "op_data[121]", "op_data[122]", "op_data[123]", "op_data[124]", "op_data[125]", "op_data[126]", "op_data[127]",
  "op_data[208]", "op_data[209]", "op_data[210]", "op_data[211]", "op_data[212]", "op_data[213]", "op_data[214]", "op_data[215]",
  "op_data[216]", "op_data[217]", "op_data[218]", "op_data[219]", "op_data[220]", "op_data[221]", "op_data[222]", "op_data[223]",
  "op_data[240]", "op_data[241]", "op_data[242]", "op_data[243]", "op_data[244]", "op_data[245]", "op_data[246]", "op_data[247]",
  "op_data[248]", "op_data[249]", "op_data[250]", "op_data[251]", "op_data[252]", "op_data[253]", "op_data[254]", "op_data[255]",
  "op_data[336]", "op_data[337]", "op_data[338]", "op_data[339]", "op_data[340]", "op_data[341]", "op_data[342]", "op_data[343]",
  "op_data[344]", "op_data[345]", "op_data[346]", "op_data[347]", "op_data[348]", "op_data[349]", "op_data[350]", "op_data[351]",
  "op_data[368]", "op_data[369]", "op_data[370]", "op_data[371]", "op_data[372]", "op_data[373]", "op_data[374]", "op_data[375]",
  "op_data[376]", "op_data[377]", "op_data[378]", "op_data[379]", "op_data[380]", "op_data[381]", "op_data[382]", "op_data[383]",
  "op_data[464]", "op_data[465]", "op_data[466]", "op_data[467]", "op_data[468]", "op_data[469]", "op_data[470]", "op_data[471]",
  "op_data[472]", "op_data[473]", "op_data[474]", "op_data[475]", "op_data[476]", "op_data[477]", "op_data[478]", "op_data[479]",
  "op_data[496]", "op_data[497]", "op_data[498]", "op_data[499]", "op_data[500]", "op_data[501]", "op_data[502]", "op_data[503]",
  "op_data[504]", "op_data[505]", "op_data[506]", "op_data[507]", "op_data[508]", "op_data[509]", "op_data[510]", "op_data[511]",
  "op_data[592]", "op_data[593]", "op_data[594]", "op_data[595]", "op_data[596]", "op_data[597]", "op_data[598]", "op_data[599]",
  "op_data[600]", "op_data[601]", "op_data[602]", "op_data[603]", "op_data[604]", "op_data[605]", "op_data[606]", "op_data[607]",
  "op_data[624]", "op_data[625]", "op_data[626]", "op_data[627]", "op_data[628]", "op_data[629]", "op_data[630]", "op_data[631]",
  "op_data[632]", "op_data[633]", "op_data[634]", "op_data[635]", "op_data[636]", "op_data[637]", "op_data[638]", "op_data[639]",
  "op_data[720]", "op_data[721]", "op_data[722]", "op_data[723]", "op_data[724]", "op_data[725]", "op_data[726]", "op_data[727]",
  "op_data[728]", "op_data[729]", "op_data[730]", "op_data[731]", "op_data[732]", "op_data[733]", "op_data[734]", "op_data[735]",
  "op_data[752]", "op_data[753]", "op_data[754]", "op_data[755]", "op_data[756]", "op_data[757]", "op_data[758]", "op_data[759]",
  "op_data[760]", "op_data[761]", "op_data[762]", "op_data[763]", "op_data[764]", "op_data[765]", "op_data[766]", "op_data[767]",
  "op_data[848]", "op_data[849]", "op_data[850]", "op_data[851]", "op_data[852]", "op_data[853]", "op_data[854]", "op_data[855]",
  "op_data[856]", "op_data[857]", "op_data[858]", "op_data[859]", "op_data[860]", "op_data[861]", "op_data[862]", "op_data[863]",
  "op_data[880]", "op_data[881]", "op_data[882]", "op_data[883]", "op_data[884]", "op_data[885]", "op_data[886]", "op_data[887]",
  "op_data[888]", "op_data[889]", "op_data[890]", "op_data[891]", "op_data[892]", "op_data[893]", "op_data[894]", "op_data[895]",
  "op_data[976]", "op_data[977]", "op_data[978]", "op_data[979]", "op_data[980]", "op_data[981]", "op_data[982]", "op_data[983]",
  "op_data[984]", "op_data[985]", "op_data[986]", "op_data[987]", "op_data[988]", "op_data[989]", "op_data[990]", "op_data[991]",
  "op_data[1008]", "op_data[1009]", "op_data[1010]", "op_data[1011]", "op_data[1012]", "op_data[1013]", "op_data[1014]", "op_data[1015]",
  "op_data[1016]", "op_data[1017]", "op_data[1018]", "op_data[1019]", "op_data[1020]", "op_data[1021]", "op_data[1022]", "op_data[1023]",
  "op_data[1104]", "op_data[1105]", "op_data[1106]", "op_data[1107]", "op_data[1108]", "op_data[1109]", "op_data[1110]", "op_data[1111]",
  "op_data[1112]", "op_data[1113]", "op_data[1114]", "op_data[1115]", "op_data[1116]", "op_data[1117]", "op_data[1118]", "op_data[1119]",
  "op_data[1136]", "op_data[1137]", "op_data[1138]", "op_data[1139]", "op_data[1140]", "op_data[1141]", "op_data[1142]", "op_data[1143]",
  "op_data[1144]", "op_data[1145]", "op_data[1146]", "op_data[1147]", "op_data[1148]", "op_data[1149]", "op_data[1150]", "op_data[1151]",
  "op_data[1232]", "op_data[1233]", "op_data[1234]", "op_data[1235]", "op_data[1236]", "op_data[1237]", "op_data[1238]", "op_data[1239]",
  "op_data[1240]", "op_data[1241]", "op_data[1242]", "op_data[1243]", "op_data[1244]", "op_data[1245]", "op_data[1246]", "op_data[1247]",
  "op_data[1264]", "op_data[1265]", "op_data[1266]", "op_data[1267]", "op_data[1268]", "op_data[1269]", "op_data[1270]", "op_data[1271]",
  "op_data[1272]", "op_data[1273]", "op_data[1274]", "op_data[1275]", "op_data[1276]", "op_data[1277]", "op_data[1278]", "op_data[1279]",
  "op_data[1360]", "op_data[1361]", "op_data[1362]", "op_data[1363]", "op_data[1364]", "op_data[1365]", "op_data[1366]", "op_data[1367]",
  "op_data[1368]", "op_data[1369]", "op_data[1370]", "op_data[1371]", "op_data[1372]", "op_data[1373]", "op_data[1374]", "op_data[1375]",
  "op_data[1392]", "op_data[1393]", "op_data[1394]", "op_data[1395]", "op_data[1396]", "op_data[1397]", "op_data[1398]", "op_data[1399]",
  "op_data[1400]", "op_data[1401]", "op_data[1402]", "op_data[1403]", "op_data[1404]", "op_data[1405]", "op_data[1406]", "op_data[1407]",
  "op_data[1488]", "op_data[1489]", "op_data[1490]", "op_data[1491]", "op_data[1492]", "op_data[1493]", "op_data[1494]", "op_data[1495]",
  "op_data[1496]", "op_data[1497]", "op_data[1498]", "op_data[1499]", "op_data[1500]", "op_data[1501]", "op_data[1502]", "op_data[1503]",
  "op_data[1520]", "op_data[1521]", "op_data[1522]", "op_data[1523]", "op_data[1524]", "op_data[1525]", "op_data[1526]", "op_data[1527]",
  "op_data[1528]", "op_data[1529]", "op_data[1530]", "op_data[1531]", "op_data[1532]", "op_data[1533]", "op_data[1534]", "op_data[1535]",
  "op_data[1616]", "op_data[1617]", "op_data[1618]", "op_data[1619]", "op_data[1620]", "op_data[1621]", "op_data[1622]", "op_data[1623]",
  "op_data[1624]", "op_data[1625]", "op_data[1626]", "op_data[1627]", "op_data[1628]", "op_data[1629]", "op_data[1630]", "op_data[1631]",
  "op_data[1648]", "op_data[1649]", "op_data[1650]", "op_data[1651]", "op_data[1652]", "op_data[1653]", "op_data[1654]", "op_data[1655]",
  "op_data[1656]", "op_data[1657]", "op_data[1658]", "op_data[1659]", "op_data[1660]", "op_data[1661]", "op_data[1662]", "op_data[1663]",
  "op_data[1744]", "op_data[1745]", "op_data[1746]", "op_data[1747]", "op_data[1748]", "op_data[1749]", "op_data[1750]", "op_data[1751]",
  "op_data[1752]", "op_data[1753]", "op_data[1754]", "op_data[1755]", "op_data[1756]", "op_data[1757]", "op_data[1758]", "op_data[1759]",
  "op_data[1776]", "op_data[1777]", "op_data[1778]", "op_data[1779]", "op_data[1780]", "op_data[1781]", "op_data[1782]", "op_data[1783]",
  "op_data[1784]", "op_data[1785]", "op_data[1786]", "op_data[1787]", "op_data[1788]", "op_data[1789]", "op_data[1790]", "op_data[1791]",
  "op_data[1872]", "op_data[1873]", "op_data[1874]", "op_data[1875]", "op_data[1876]", "op_data[1877]", "op_data[1878]", "op_data[1879]",
  "op_data[1880]", "op_data[1881]", "op_data[1882]", "op_data[1883]", "op_data[1884]", "op_data[1885]", "op_data[1886]", "op_data[1887]",
  "op_data[1904]", "op_data[1905]", "op_data[1906]", "op_data[1907]", "op_data[1908]", "op_data[1909]", "op_data[1910]", "op_data[1911]",
  "op_data[1912]", "op_data[1913]", "op_data[1914]", "op_data[1915]", "op_data[1916]", "op_data[1917]", "op_data[1918]", "op_data[1919]",
  "op_data[2000]", "op_data[2001]", "op_data[2002]", "op_data[2003]", "op_data[2004]", "op_data[2005]", "op_data[2006]", "op_data[2007]",
  "op_data[2008]", "op_data[2009]", "op_data[2010]", "op_data[2011]", "op_data[2012]", "op_data[2013]", "op_data[2014]", "op_data[2015]",
  "op_data[2032]", "op_data[2033]", "op_data[2034]", "op_data[2035]", "op_data[2036]", "op_data[2037]", "op_data[2038]", "op_data[2039]",
  "op_data[2040]", "op_data[2041]", "op_data[2042]", "op_data[2043]", "op_data[2044]", "op_data[2045]", "op_data[2046]", "op_data[2047]",
]
reason = "no texel format packs the upper halves of c2 and c3, so the operand registers do not take them (specification, partition interface)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains after global placement, so the RTL ties scan_out low and reads no scan_in"

# Clock-domain crossings
# Each reset pin enters its domain through three flip-flops of lsu_reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized in their own domains for assertion and release alike"

# Configuration handshake and status flags, each through an lsu_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_config.cfg_request", "u_config.status_parity_error", "u_config.status_core_in_reset", "u_ring_station.cfg_ack", "u_ring_station.cfg_update_wanted", "u_ring_station.cfg_reset_seen"]
gated_by = ["u_core_reset.stage3", "u_ring_reset.stage3"]
reason = "single-bit request, acknowledge, update-wanted, parity_error, core_in_reset and its return from the ring, each into a two-flop lsu_sync, which the synchronized reset of its domain clears"

# Holding register, read by the core only while the synchronized acknowledge is high
[[crossing]]
scheme = "qualified"
from = ["u_ring_station.cfg_holding"]
reason = "the ring loads the holding register before it raises the acknowledge and keeps it until the request falls, and the core loads it only at an edge where u_config.u_sync_ack gives the acknowledge"

# Station number, a strap
[[crossing]]
scheme = "static"
from = ["ring_id"]
reason = "ring_id is tied at the chip level and never changes while the ring runs"
