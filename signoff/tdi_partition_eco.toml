# tdi_partition sign-off configuration after the dark-level ECO
include = "signoff/tdi_partition.limits.toml"
design = "designs/tdi_partition_eco.json"
patience = 2

[files]
synth = "build/eco/flow/tdi_partition/1_synth.v"
odb = "build/eco/flow/tdi_partition/6_final.odb"
gds = "build/eco/flow/tdi_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tdi_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdi_partition.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Port budgets as for the frozen partition
[[timing.port]]
name = ["pix_*", "drift_*", "cfg_*", "part_id*", "test_mode", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["res_valid", "res_sol", "res_slot*", "res_data*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["res_ready"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the power grid and stitched by location after global placement; the ECO adds its flops to the same chains"

# DARK_OFFSET takes cfg_data[11:0], so only the top four data bits stay unread.
[[allow]]
what = "unread_input"
names = ["cfg_data[12]", "cfg_data[13]", "cfg_data[14]", "cfg_data[15]"]
reason = "the widest partition register, DARK_OFFSET, is twelve bits wide; the upper data bits of a partition register write are reserved"

# The ECO starts from the frozen routed partition and must leave its outline, pins, pin
# order and macros as they are.
[frozen]
start = "build/tdi_partition/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The cells that the sweep removed, listed by eco/dark_level_report.tcl, and one repair
# buffer (place10780) that repair resized and legalization moved by 3.78 um. The four
# antenna diodes that the sweep also removed are not counted here.
except = [
  "_27539_", "_27548_", "_27549_", "_27550_",
  "_27551_", "_27552_", "_27553_", "_27554_", "_27555_", "_27556_", "_27560_", "_27561_",
  "_27562_", "_27563_", "_27564_", "_27565_", "_27566_", "_27567_", "_27568_", "_27569_",
  "_27570_", "_27571_", "_27572_", "_27573_", "_27574_", "_27575_", "_27576_", "_27577_",
  "_27579_", "_27580_", "_27581_", "_27582_", "_27583_", "_27716_", "_27717_", "_27718_",
  "_27719_", "_27720_", "_27722_", "_27723_", "_27724_", "_27725_", "_27726_", "_27727_",
  "_27728_", "_27729_", "_27730_", "_27731_", "_27732_", "_27733_", "_27734_", "_27735_",
  "_27736_", "_27737_", "_27738_", "_27739_", "_27740_", "_27754_", "_27756_", "_27757_",
  "_27758_", "_27759_", "_27760_", "_27761_", "_27762_", "_27763_", "_27764_", "_27765_",
  "_27766_", "_27767_", "_27768_", "_27769_", "_27770_", "_27771_", "_27772_", "_27773_",
  "_27774_", "_27775_", "_27776_", "_27777_", "_27778_", "_27804_", "_27805_", "_27806_",
  "_27807_", "_27808_", "_27809_", "_27810_", "_27811_", "_27812_", "_27813_", "_27814_",
  "_27815_", "_27816_", "_27817_", "_27818_", "_27819_", "_27820_", "_27821_", "_27822_",
  "_27823_", "_27824_", "_27825_", "_27827_", "_27828_", "_27830_", "_27831_", "_27832_",
  "_27835_", "_27836_", "_27837_", "_27838_", "_27839_", "_27840_", "_27994_", "_27995_",
  "_27996_", "_28001_", "_28002_", "_28003_", "_37385_", "_37386_", "_37387_", "_37388_",
  "_37389_", "_37390_", "_37392_", "_37393_", "_37394_", "_37395_", "_37396_", "_37397_",
  "_37398_", "_37399_", "_37400_", "_37401_", "_37402_", "_37403_", "_37405_", "_37406_",
  "_37407_", "_37408_", "_37409_", "_37410_", "_37411_", "_37412_", "_37414_", "_37415_",
  "_37416_", "_37417_", "_37418_", "_37419_", "_37420_", "_37421_", "_37422_", "_37423_",
  "_37424_", "_37425_", "_37427_", "_37428_", "_37429_", "_37430_", "_37431_", "_37432_",
  "_37433_", "_37434_", "_37436_", "_37437_", "_37438_", "_37439_", "_37440_", "_37441_",
  "_37442_", "_37443_", "_37444_", "_37445_", "_37446_", "_37447_", "_37448_", "_37449_",
  "_37450_", "_37451_", "_37452_", "_37453_", "_37454_", "_37455_", "_43727_", "_43728_",
  "_43729_", "_43730_", "_43731_", "_43732_", "hold11582", "hold11583", "hold11584", "hold11585",
  "hold11586", "hold11618", "hold11619", "hold11620", "hold11644", "hold11645", "hold11646", "hold11647",
  "hold11648", "hold11663", "hold11664", "hold11668", "hold11669", "hold11670", "hold11671", "hold11672",
  "hold11688", "hold11689", "hold11690", "hold11691", "hold11699", "hold11700", "hold11701", "hold11702",
  "hold11703", "hold11714", "hold11715", "hold11716", "hold11725", "hold11726", "hold11732", "hold11733",
  "hold11734", "hold11735", "hold11736", "hold11737", "hold11791", "hold11792", "hold11797", "hold11798",
  "hold11803", "hold11804", "hold11805", "hold11806", "hold11807", "hold11808", "hold11812", "hold11813",
  "hold11817", "hold11818", "hold11819", "hold11826", "hold11827", "hold11828", "hold11829", "hold11830",
  "hold11831", "place10673", "place10674", "place10675", "place10676", "place10677", "place10678", "place10679",
  "place10680", "place10681", "place10682", "place10683", "place10684", "place10685", "place10686", "place10687",
  "place10688", "place10689", "place10690", "place10691", "place10692", "place10693", "place10694", "place10695",
  "place10696", "place10698", "place10699", "place10700", "place10701", "place10702", "place10703", "place10704",
  "place10705", "place10706", "place10707", "place10708", "place10709", "place8838", "place8840", "place8851",
  "place8852", "place8853", "place8854", "place8855", "place8856", "place8857", "place8858", "place8859",
  "place8870", "place8871", "place8872", "place8873", "place8874", "place8875", "place8876", "place8877",
  "place8878", "place8879", "place8880", "place8891", "place8892", "place8893", "place8894", "place8895",
  "place8896", "place8897", "place8898", "place8899", "place8900", "place8901", "place8934", "place8935",
  "place8937", "place8943", "place8958", "place8961", "place8964", "place10780",
]
reason = "the dark-level ECO removes the old cones of the changed row-writer registers and row-buffer write data, with their hold cells and repair buffers (329 cells), and resizes and moves one repair buffer on the new fanout of the port registers; every other frozen cell keeps its place"

# The change's own counts: the one moved repair buffer, the old cones, and at most three
# times the 461 cells that synthesis adds, for the copied select logic and the clock,
# repair and hold buffers.
[[goal]]
figure = "cells_moved"
max = 1

[[goal]]
figure = "cells_removed"
max = 333

[[goal]]
figure = "cells_added"
max = 1383

[decks]
extra_rules = false
