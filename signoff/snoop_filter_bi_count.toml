include = ["signoff/snoop_filter.limits.toml", "signoff/snoop_filter_bumps.toml", "signoff/snoop_filter_top.toml"]
design = "build/snoop_filter_bi_count/src/design.json"
patience = 2

# The released top's routed database after the ECO stage, and the synthesis of the patched RTL.
[files]
synth = "build/snoop_filter_bi_count/1_synth.v"
def = "build/snoop_filter_bi_count/6_final.def"
gds = "build/snoop_filter_bi_count/6_final.gds"

# FROZEN
# The ECO starts from the released top's routed DEF. The cells under except are the released gates
# and buffers that drove only the reconnected register inputs; the ECO stage removes them and lists
# them in its report eco_removed.txt, from which this list is copied.
[frozen]
start = "build/snoop_filter/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the released gates of the old input cones of the reconnected registers are left without a load and removed"
except = [
  "_31797_", "_31798_", "_31799_", "_31800_", "_31801_", "_31802_", "_31803_", "_31805_",
  "_31807_", "_31809_", "_31811_", "_31813_", "_31815_", "_31817_", "_31819_", "_31867_",
  "_31868_", "_31869_", "_31870_", "_31871_", "_31872_", "_31873_", "_31875_", "_31877_",
  "_31879_", "_31881_", "_31883_", "_31885_", "_31887_", "_31889_", "_31891_", "_31893_",
  "_31894_", "_31895_", "_36599_", "_36600_", "_36601_", "_36602_", "_36605_", "_36610_",
  "_36611_", "_36612_", "_36613_", "_36614_", "_36615_", "_36616_", "_36618_", "_36620_",
  "_36622_", "_36624_", "_36626_", "_36628_", "_36630_", "_36632_", "_36634_", "_36636_",
  "_36638_", "_36640_", "_36642_", "_36644_", "_36646_", "_36648_", "_36650_", "_36652_",
  "_36654_", "_36656_", "_36658_", "_36660_", "_36662_", "_36663_", "_36664_", "_36665_",
  "_36666_", "_36667_", "_36668_", "_36669_", "_36670_", "_36671_", "_36672_", "_36673_",
  "_36675_", "_36676_", "_36678_", "_36679_", "_36680_", "_36681_", "_36685_", "_36686_",
  "_36687_", "_36688_", "_36689_", "_36690_", "_36691_", "_36692_", "_36693_", "_36694_",
  "_36695_", "_36696_", "_36697_", "_36698_", "_36699_", "_36700_", "_36701_", "_36702_",
  "_36703_", "_36704_", "_36710_", "_36713_", "_36714_", "_36715_", "_36716_", "_36717_",
  "_36719_", "_36720_", "_36721_", "_36722_", "_36723_", "_36724_", "_36725_", "_36727_",
  "_36728_", "_36729_", "_36730_", "_36731_", "_36732_", "_36733_", "_36734_", "_36736_",
  "_36737_", "_36738_", "_36740_", "_36741_", "_36742_", "_36743_", "_36744_", "_36745_",
  "_36746_", "_36747_", "_36749_", "_36751_", "_36752_", "_36753_", "_36754_", "_36755_",
  "_36756_", "_36757_", "_36758_", "_36759_", "_36760_", "_36761_", "_36763_", "_36765_",
  "_36767_", "_36769_", "_36801_", "_36802_", "_36806_", "_36807_", "_36808_", "_36809_",
  "_36810_", "_36811_", "_36812_", "_36813_", "_36814_", "_36817_", "_36818_", "_36819_",
  "_36821_", "_36822_", "_36823_", "_36824_", "_36825_", "_36826_", "_36827_", "_36828_",
  "_36830_", "_36831_", "_36832_", "_36833_", "_36834_", "_36835_", "_36836_", "_36837_",
  "_36838_", "_36839_", "_36840_", "_36841_", "_36842_", "_36843_", "_36844_", "_36845_",
  "_36846_", "_36847_", "_36862_", "_36863_", "_36864_", "_36865_", "_36868_", "_36869_",
  "_36870_", "_36871_", "_36872_", "_36873_", "_36874_", "_36875_", "_36876_", "_36877_",
  "_36878_", "_36879_", "_36880_", "_36881_", "_36882_", "_36883_", "_36885_", "_36886_",
  "_36887_", "_36889_", "_36890_", "_36891_", "_36892_", "_36893_", "_36894_", "_36895_",
  "_36897_", "_36898_", "_36899_", "_36900_", "_36901_", "_36903_", "_36905_", "_36907_",
  "_42781_", "_42782_", "_42784_", "_42785_", "_42787_", "_42788_", "_42790_", "_42791_",
  "_42792_", "_42795_", "_42796_", "_42797_", "_42799_", "_42801_", "_42802_", "_42803_",
  "_42805_", "_43006_", "_43007_", "_43008_", "_43009_", "_43013_", "_43014_", "_43023_",
  "_43032_", "_43033_", "_43034_", "_43035_", "_43039_", "_43042_", "_43046_", "_43047_",
  "_43048_", "_43049_", "_43050_", "_43144_", "_43204_", "_43562_", "_43563_", "_43564_",
  "_43565_", "_43566_", "_43567_", "_43602_", "_43603_", "_43604_", "_43605_", "_43606_",
  "_44312_", "rebuffer1034", "rebuffer1036", "rebuffer1037", "rebuffer1038", "rebuffer1039", "rebuffer1056", "rebuffer1745",
  "rebuffer1770", "rebuffer2041", "rebuffer2042", "rebuffer2111", "rebuffer2188", "rebuffer2494", "rebuffer2513", "rebuffer2514",
  "rebuffer2601", "rebuffer2603", "rebuffer3155", "rebuffer3583", "rebuffer3585", "rebuffer3589", "rebuffer3591", "rebuffer3593",
  "rebuffer4501", "rebuffer4502", "rebuffer4512", "rebuffer4544", "rebuffer4558", "rebuffer4559", "rebuffer4560", "rebuffer4561",
  "rebuffer4562", "rebuffer4857", "rebuffer728", "rebuffer928",
]

# ECO GOALS
# The netlist change that the ECO stage derives from the synthesis of the patched RTL holds 390 cells
# (373 gates and 17 registers), so at most 585 may be added, repair buffers included.
[[goal]]
figure = "cells_added"
max = 585

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "nets_rerouted"
