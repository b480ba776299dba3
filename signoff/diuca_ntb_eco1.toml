include = ["signoff/diuca_ntb.limits.toml", "signoff/diuca_ntb.common.toml"]
name = "diuca_ntb-eco1"
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/synth/diuca_ntb.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"

# RELEASE 1.0 LAYOUT
# The drop log goes into the routed layout of release 1.0, which is handed
# off and timed at the chip, so its pins, their order, the outline and the
# place of every cell stay as they were.
[frozen]
start = "build/flow/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is an ECO on the handed-off layout of release 1.0; the cells listed are the 230 gates of release 1.0 that the drop log patch leaves without a load, which the ECO removes"
# Generated: the removed_cell lines of build/eco1/patch/report.txt, written by
# scripts/eco_patch.py for eco/eco1.patch. Make them again if the patch changes.
except = [
  "_094005_", "_094254_", "_094269_", "_094270_", "_094271_", "_099286_", "_099287_", "_099288_",
  "_099789_", "_099811_", "_099812_", "_099813_", "_099814_", "_099824_", "_099825_", "_099863_",
  "_099865_", "_099866_", "_099867_", "_099868_", "_099885_", "_099892_", "_100029_", "_100033_",
  "_100034_", "_100035_", "_100036_", "_100037_", "_100038_", "_100039_", "_100040_", "_100041_",
  "_100042_", "_100043_", "_100044_", "_100045_", "_100046_", "_100067_", "_100068_", "_100069_",
  "_100070_", "_100071_", "_100072_", "_100073_", "_100074_", "_100116_", "_100122_", "_100162_",
  "_100163_", "_100164_", "_100165_", "_100166_", "_100188_", "_100189_", "_100190_", "_100192_",
  "_100193_", "_100194_", "_100196_", "_100197_", "_100198_", "_100245_", "_100256_", "_100351_",
  "_102824_", "_102849_", "_102850_", "_102851_", "_102852_", "_102853_", "_102913_", "_102914_",
  "_102993_", "_103260_", "_103261_", "_103265_", "_103266_", "_103267_", "_103268_", "_103368_",
  "_103369_", "_103370_", "_103410_", "_103411_", "_103412_", "_103419_", "_103420_", "_103421_",
  "_103422_", "_103424_", "_103425_", "_103426_", "_103427_", "_103428_", "_103429_", "_103430_",
  "_103431_", "_103432_", "_103433_", "_103434_", "_103435_", "_103436_", "_103437_", "_103438_",
  "_103439_", "_103440_", "_103441_", "_103483_", "_103484_", "_103485_", "_103538_", "_103539_",
  "_103540_", "_103541_", "_103542_", "_103543_", "_103544_", "_103545_", "_103565_", "_103573_",
  "_103574_", "_103577_", "_103579_", "_103619_", "_103620_", "_103621_", "_103622_", "_103623_",
  "_103624_", "_103625_", "_103626_", "_103629_", "_103630_", "_103631_", "_103632_", "_103633_",
  "_103636_", "_103637_", "_103661_", "_103662_", "_103663_", "_103664_", "_103665_", "_103666_",
  "_103667_", "_103668_", "_103943_", "_103944_", "_103945_", "_103949_", "_103950_", "_103951_",
  "_103953_", "_103954_", "_104569_", "_104570_", "_104626_", "_104627_", "_104628_", "_104629_",
  "_104674_", "_104678_", "_104679_", "_104680_", "_104681_", "_104682_", "_104683_", "_104711_",
  "_104712_", "_104713_", "_104914_", "_104915_", "_104919_", "_104920_", "_104961_", "_104962_",
  "_104963_", "_104968_", "_104969_", "_104970_", "_104971_", "_104972_", "_104973_", "_104974_",
  "_104975_", "_104976_", "_104977_", "_104978_", "_104979_", "_104980_", "_104981_", "_104983_",
  "_104984_", "_104985_", "_105008_", "_105009_", "_105052_", "_105692_", "_105693_", "_105694_",
  "_105724_", "_105730_", "_105731_", "_105732_", "_105733_", "_105734_", "_105735_", "_105736_",
  "_105737_", "_105738_", "_105740_", "_105741_", "_105745_", "_105746_", "_105766_", "_105767_",
  "_105768_", "_105769_", "_105770_", "_107519_", "rebuffer20122", "rebuffer295", "rebuffer296", "rebuffer3104",
  "rebuffer3236", "rebuffer4882", "rebuffer575", "rebuffer576", "rebuffer577", "rebuffer578",
]

# ECO SIZE
# From the functional patch (build/eco1/patch/report.txt): 297 logic cells,
# 28 registers and a clock gate added, 230 gates left dead and removed, 326
# nets added and 472 nets of release 1.0 read by the new logic. Added cells
# allow two clock buffers and about a quarter more for repair; rerouted nets
# allow the nets of the removed gates and about half as many again for wires
# that the router must move.
[[goal]]
figure = "cells_added"
max = 420

[[goal]]
figure = "cells_removed"
max = 240

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1300
