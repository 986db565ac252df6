design = "eco/snoop_zero.json"

# the flow's work folder, which a trial run may move (-D flow=build/...), and
# the layout's variant
[vars]
flow = "build/flow"
layout = "snoop_zero"

# the resynthesized netlist with its registers named as in Release 1.1's
# layout, by the ECO's patch script, which matches them by their next state
[files]
synth = "$flow/results/asap7/trowel_mrb/snoop_zero/1_2_yosys_renamed.v"
odb = "$flow/results/asap7/trowel_mrb/$layout/6_final.odb"
gds = "$flow/results/asap7/trowel_mrb/$layout/6_final.gds"

[frozen]
start = "$flow/results/asap7/trowel_mrb/release_1_1/6_1_fill.odb"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the snoop-zero change is made on Release 1.1's routed layout, whose cells stay where they are: only the cells of the change and of its repair are added, and the cells that the change leaves without loads (the inverter of each write data bit and the old enable and word logic of banks 0 and 2) are removed, as listed under except"
# the cells that the ECO removes, as its patch report lists them (section
# cells removed of snoop_zero/5_1_patch.rpt, written by flow/functional_eco.py)
except = [
  "_053599_", "_053817_", "_053818_", "_053819_", "_053820_", "_053821_", "_053822_", "_053823_",
  "_053824_", "_053825_", "_053826_", "_053827_", "_053828_", "_053829_", "_053830_", "_053831_",
  "_053832_", "_053833_", "_053834_", "_053835_", "_053836_", "_053837_", "_053838_", "_053839_",
  "_053840_", "_053841_", "_053842_", "_053843_", "_053844_", "_053845_", "_053846_", "_053847_",
  "_053848_", "_053849_", "_053850_", "_053851_", "_053852_", "_053853_", "_053854_", "_053855_",
  "_053856_", "_053857_", "_053858_", "_053859_", "_053860_", "_053861_", "_053862_", "_053863_",
  "_053864_", "_053865_", "_053866_", "_053867_", "_053868_", "_053869_", "_053870_", "_053871_",
  "_053872_", "_053873_", "_053874_", "_053875_", "_053876_", "_053877_", "_053878_", "_053879_",
  "_053880_", "_053881_", "_053882_", "_053883_", "_053884_", "_053885_", "_053886_", "_053887_",
  "_053888_", "_053889_", "_053890_", "_053891_", "_053892_", "_053893_", "_053894_", "_053895_",
  "_053896_", "_053897_", "_053898_", "_053899_", "_053900_", "_053901_", "_053902_", "_053903_",
  "_053904_", "_053905_", "_053906_", "_053907_", "_053908_", "_053909_", "_053910_", "_053911_",
  "_053912_", "_053913_", "_053914_", "_053915_", "_053916_", "_053917_", "_053918_", "_053919_",
  "_053920_", "_053921_", "_053922_", "_053923_", "_053924_", "_053925_", "_053926_", "_053927_",
  "_053928_", "_053929_", "_053930_", "_053931_", "_053932_", "_053933_", "_053934_", "_053935_",
  "_053936_", "_053937_", "_053938_", "_053939_", "_053940_", "_053941_", "_053942_", "_053943_",
  "_053944_", "_053945_", "_053946_", "_053947_", "_053948_", "_053949_", "_053950_", "_053951_",
  "_053952_", "_053953_", "_053954_", "_053955_", "_053956_", "_053957_", "_053958_", "_053959_",
  "_053960_", "_053961_", "_053962_", "_053963_", "_053964_", "_053965_", "_053966_", "_053967_",
  "_053968_", "_053969_", "_053970_", "_053971_", "_053972_", "_053973_", "_053974_", "_053975_",
  "_053976_", "_053977_", "_053978_", "_053979_", "_053980_", "_053981_", "_053982_", "_053983_",
  "_053984_", "_053985_", "_053986_", "_053987_", "_053988_", "_053989_", "_053990_", "_053991_",
  "_053992_", "_053993_", "_053994_", "_053995_", "_053996_", "_053997_", "_053998_", "_053999_",
  "_054000_", "_054001_", "_054002_", "_054003_", "_054004_", "_054005_", "_054006_", "_054007_",
  "_054008_", "_054009_", "_054010_", "_054011_", "_054012_", "_054013_", "_054014_", "_054015_",
  "_054016_", "_054017_", "_054018_", "_054019_", "_054020_", "_054021_", "_054022_", "_054023_",
  "_054024_", "_054025_", "_054026_", "_054027_", "_054028_", "_054029_", "_054030_", "_054031_",
  "_054032_", "_054033_", "_054034_", "_054035_", "_054036_", "_054037_", "_054038_", "_054039_",
  "_054040_", "_054041_", "_054042_", "_054043_", "_054044_", "_054045_", "_054046_", "_054047_",
  "_054048_", "_054049_", "_054050_", "_054051_", "_054052_", "_054053_", "_054054_", "_054055_",
  "_054056_", "_054057_", "_054058_", "_054059_", "_054060_", "_054061_", "_054062_", "_054063_",
  "_054064_", "_054065_", "_054066_", "_054067_", "_054068_", "_054069_", "_054070_", "_054071_",
  "_054323_", "_054790_", "_054795_", "_054818_", "_054832_", "_054848_", "_054849_", "_054879_",
  "_055137_", "_055138_", "_056291_", "_056307_", "_056330_", "_056331_", "_056368_", "_057785_",
  "_057803_", "_057884_", "_057940_", "_099811_", "_099812_", "_099853_", "_100777_", "_100790_",
  "_100791_", "_100940_", "_100941_", "_100947_", "place14952"
]
