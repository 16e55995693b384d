# ------------------------------------------------------------------
# sprt_verifier_eco.frozen.toml
# Frozen release database of the ECO, written by flow/eco_frozen.py
# ------------------------------------------------------------------

# Start cells may not move or go, pins and outline stay, and the
# grid's straps and pins on TopVia1 and TopMetal1 keep every shape. The
# exceptions are the 398 gates of the release netlist whose
# only loads were the replaced cones: the ECO removes them as dead logic.
[frozen]
start  = "build/flow/results/ihp-sg13g2/sprt_verifier/base/6_final.def"
keep   = ["pins", "pin_order", "outline", "placement"]
layers = ["TopVia1", "TopMetal1"]
reason = "dead gates of the cones that the patched netlist replaces"
except = [
    "rebuffer1076",
    "rebuffer1078",
    "rebuffer1079",
    "rebuffer11453",
    "rebuffer12498",
    "rebuffer12569",
    "rebuffer1404",
    "rebuffer1405",
    "rebuffer1406",
    "rebuffer16498",
    "rebuffer2418",
    "rebuffer3241",
    "rebuffer3246",
    "rebuffer3346",
    "rebuffer4078",
    "rebuffer4079",
    "rebuffer5024",
    "u_scheduler._08957_",
    "u_scheduler._08961_",
    "u_scheduler._08962_",
    "u_scheduler._08963_",
    "u_scheduler._09019_",
    "u_scheduler._09719_",
    "u_scheduler._09722_",
    "u_scheduler._09723_",
    "u_scheduler._09724_",
    "u_scheduler._09729_",
    "u_scheduler._09730_",
    "u_scheduler._09731_",
    "u_scheduler._09733_",
    "u_scheduler._09734_",
    "u_scheduler._09735_",
    "u_scheduler._09736_",
    "u_scheduler._09897_",
    "u_scheduler._09898_",
    "u_scheduler._09900_",
    "u_scheduler._09904_",
    "u_scheduler._09906_",
    "u_scheduler._09907_",
    "u_scheduler._09908_",
    "u_scheduler._09909_",
    "u_scheduler._09910_",
    "u_scheduler._09912_",
    "u_scheduler._09913_",
    "u_scheduler._09914_",
    "u_scheduler._09916_",
    "u_scheduler._09917_",
    "u_scheduler._09920_",
    "u_scheduler._09921_",
    "u_scheduler._09922_",
    "u_scheduler._09923_",
    "u_scheduler._09924_",
    "u_scheduler._09925_",
    "u_scheduler._09926_",
    "u_scheduler._09927_",
    "u_scheduler._09928_",
    "u_scheduler._09929_",
    "u_scheduler._09930_",
    "u_scheduler._09931_",
    "u_scheduler._09932_",
    "u_scheduler._09933_",
    "u_scheduler._09934_",
    "u_scheduler._09935_",
    "u_scheduler._09936_",
    "u_scheduler._09937_",
    "u_scheduler._09938_",
    "u_scheduler._09939_",
    "u_scheduler._09940_",
    "u_scheduler._09941_",
    "u_scheduler._09942_",
    "u_scheduler._09943_",
    "u_scheduler._09944_",
    "u_scheduler._09945_",
    "u_scheduler._09946_",
    "u_scheduler._09947_",
    "u_scheduler._09948_",
    "u_scheduler._09949_",
    "u_scheduler._09950_",
    "u_scheduler._09951_",
    "u_scheduler._09952_",
    "u_scheduler._09953_",
    "u_scheduler._09954_",
    "u_scheduler._09955_",
    "u_scheduler._09956_",
    "u_scheduler._09957_",
    "u_scheduler._09958_",
    "u_scheduler._09959_",
    "u_scheduler._09960_",
    "u_scheduler._09962_",
    "u_scheduler._09963_",
    "u_scheduler._09964_",
    "u_scheduler._09965_",
    "u_scheduler._09966_",
    "u_scheduler._09967_",
    "u_scheduler._09968_",
    "u_scheduler._09969_",
    "u_scheduler._09970_",
    "u_scheduler._09971_",
    "u_scheduler._09972_",
    "u_scheduler._09973_",
    "u_scheduler._09974_",
    "u_scheduler._09975_",
    "u_scheduler._09976_",
    "u_scheduler._09977_",
    "u_scheduler._09978_",
    "u_scheduler._09979_",
    "u_scheduler._09980_",
    "u_scheduler._09981_",
    "u_scheduler._09982_",
    "u_scheduler._09983_",
    "u_scheduler._09984_",
    "u_scheduler._09985_",
    "u_scheduler._09986_",
    "u_scheduler._09987_",
    "u_scheduler._09988_",
    "u_scheduler._09989_",
    "u_scheduler._09990_",
    "u_scheduler._09991_",
    "u_scheduler._09992_",
    "u_scheduler._09993_",
    "u_scheduler._09994_",
    "u_scheduler._09995_",
    "u_scheduler._09996_",
    "u_scheduler._09997_",
    "u_scheduler._09998_",
    "u_scheduler._09999_",
    "u_scheduler._10000_",
    "u_scheduler._10001_",
    "u_scheduler._10002_",
    "u_scheduler._10003_",
    "u_scheduler._10004_",
    "u_scheduler._10005_",
    "u_scheduler._10006_",
    "u_scheduler._10007_",
    "u_scheduler._10008_",
    "u_scheduler._10009_",
    "u_scheduler._10010_",
    "u_scheduler._10011_",
    "u_scheduler._10012_",
    "u_scheduler._10013_",
    "u_scheduler._10014_",
    "u_scheduler._10015_",
    "u_scheduler._10016_",
    "u_scheduler._10017_",
    "u_scheduler._10018_",
    "u_scheduler._10021_",
    "u_scheduler._10022_",
    "u_scheduler._10023_",
    "u_scheduler._10024_",
    "u_scheduler._10025_",
    "u_scheduler._10026_",
    "u_scheduler._10027_",
    "u_scheduler._10028_",
    "u_scheduler._10029_",
    "u_scheduler._10030_",
    "u_scheduler._10031_",
    "u_scheduler._10032_",
    "u_scheduler._10033_",
    "u_scheduler._10034_",
    "u_scheduler._10035_",
    "u_scheduler._10037_",
    "u_scheduler._10038_",
    "u_scheduler._10040_",
    "u_scheduler._10042_",
    "u_scheduler._10043_",
    "u_scheduler._10044_",
    "u_scheduler._10045_",
    "u_scheduler._10046_",
    "u_scheduler._10047_",
    "u_scheduler._10048_",
    "u_scheduler._10049_",
    "u_scheduler._10050_",
    "u_scheduler._10051_",
    "u_scheduler._10052_",
    "u_scheduler._10053_",
    "u_scheduler._10054_",
    "u_scheduler._11057_",
    "u_scheduler._11078_",
    "u_scheduler._11079_",
    "u_scheduler._11080_",
    "u_scheduler._11081_",
    "u_scheduler._11082_",
    "u_scheduler._11083_",
    "u_scheduler._11084_",
    "u_scheduler._11085_",
    "u_scheduler._11086_",
    "u_scheduler._11087_",
    "u_scheduler._11088_",
    "u_scheduler._11089_",
    "u_scheduler._11090_",
    "u_scheduler._11091_",
    "u_scheduler._11092_",
    "u_scheduler._11093_",
    "u_scheduler._11094_",
    "u_scheduler._11095_",
    "u_scheduler._11096_",
    "u_scheduler._11097_",
    "u_scheduler._11098_",
    "u_scheduler._11442_",
    "u_scheduler._11443_",
    "u_scheduler._11444_",
    "u_scheduler._11446_",
    "u_scheduler._11447_",
    "u_scheduler._11448_",
    "u_scheduler._11449_",
    "u_scheduler._11450_",
    "u_scheduler._11451_",
    "u_scheduler._11452_",
    "u_scheduler._11453_",
    "u_scheduler._11454_",
    "u_scheduler._11455_",
    "u_scheduler._11459_",
    "u_scheduler._11460_",
    "u_scheduler._11461_",
    "u_scheduler._11462_",
    "u_scheduler._11463_",
    "u_scheduler._11464_",
    "u_scheduler._11465_",
    "u_scheduler._11466_",
    "u_scheduler._11467_",
    "u_scheduler._11469_",
    "u_scheduler._11470_",
    "u_scheduler._11471_",
    "u_scheduler._11473_",
    "u_scheduler._11474_",
    "u_scheduler._11475_",
    "u_scheduler._11476_",
    "u_scheduler._11477_",
    "u_scheduler._11478_",
    "u_scheduler._11479_",
    "u_scheduler._11480_",
    "u_scheduler._11481_",
    "u_scheduler._11482_",
    "u_scheduler._11483_",
    "u_scheduler._11484_",
    "u_scheduler._11486_",
    "u_scheduler._11487_",
    "u_scheduler._11488_",
    "u_scheduler._11489_",
    "u_scheduler._11490_",
    "u_scheduler._11491_",
    "u_scheduler._11492_",
    "u_scheduler._11493_",
    "u_scheduler._11494_",
    "u_scheduler._11495_",
    "u_scheduler._11496_",
    "u_scheduler._11497_",
    "u_scheduler._11498_",
    "u_scheduler._11499_",
    "u_scheduler._11500_",
    "u_scheduler._11501_",
    "u_scheduler._11502_",
    "u_scheduler._11503_",
    "u_scheduler._11504_",
    "u_scheduler._11505_",
    "u_scheduler._11506_",
    "u_scheduler._11559_",
    "u_scheduler._11560_",
    "u_scheduler._11561_",
    "u_scheduler._11562_",
    "u_scheduler._11563_",
    "u_scheduler._11564_",
    "u_scheduler._11565_",
    "u_scheduler._11566_",
    "u_scheduler._11567_",
    "u_scheduler._11568_",
    "u_scheduler._11569_",
    "u_scheduler._11570_",
    "u_scheduler._11571_",
    "u_scheduler._11572_",
    "u_scheduler._11573_",
    "u_scheduler._11574_",
    "u_scheduler._11575_",
    "u_scheduler._11576_",
    "u_scheduler._11577_",
    "u_scheduler._11578_",
    "u_scheduler._11579_",
    "u_scheduler._11580_",
    "u_scheduler._11581_",
    "u_scheduler._11582_",
    "u_scheduler._11583_",
    "u_scheduler._11584_",
    "u_scheduler._11585_",
    "u_scheduler._11586_",
    "u_scheduler._11587_",
    "u_scheduler._11588_",
    "u_scheduler._11589_",
    "u_scheduler._11590_",
    "u_scheduler._11591_",
    "u_scheduler._11592_",
    "u_scheduler._11593_",
    "u_scheduler._11594_",
    "u_scheduler._11595_",
    "u_scheduler._11596_",
    "u_scheduler._11597_",
    "u_scheduler._11598_",
    "u_scheduler._11599_",
    "u_scheduler._11600_",
    "u_scheduler._11601_",
    "u_scheduler._11602_",
    "u_scheduler._11603_",
    "u_scheduler._11604_",
    "u_scheduler._11605_",
    "u_scheduler._11606_",
    "u_scheduler._11607_",
    "u_scheduler._11608_",
    "u_scheduler._11609_",
    "u_scheduler._11610_",
    "u_scheduler._11611_",
    "u_scheduler._11612_",
    "u_scheduler._11613_",
    "u_scheduler._11614_",
    "u_scheduler._11615_",
    "u_scheduler._11616_",
    "u_scheduler._11617_",
    "u_scheduler._13619_",
    "u_scheduler._13620_",
    "u_scheduler._13622_",
    "u_scheduler._13623_",
    "u_scheduler._13624_",
    "u_scheduler._13625_",
    "u_scheduler._13626_",
    "u_scheduler._13627_",
    "u_scheduler._13628_",
    "u_scheduler._13629_",
    "u_scheduler._13630_",
    "u_scheduler._13631_",
    "u_scheduler._13632_",
    "u_scheduler._13633_",
    "u_scheduler._13634_",
    "u_scheduler._13635_",
    "u_scheduler._13636_",
    "u_scheduler._13637_",
    "u_scheduler._15764_",
    "u_scheduler._15765_",
    "u_scheduler._15766_",
    "u_scheduler._15767_",
    "u_scheduler._15768_",
    "u_scheduler._15769_",
    "u_scheduler._15770_",
    "u_scheduler._15800_",
    "u_scheduler._15801_",
    "u_scheduler._15802_",
    "u_scheduler._15803_",
    "u_scheduler._15804_",
    "u_scheduler._15805_",
    "u_scheduler._15806_",
    "u_scheduler._15807_",
    "u_scheduler._17487_",
    "u_scheduler._17488_",
    "u_scheduler._17489_",
    "u_scheduler._17490_",
    "u_scheduler._17491_",
    "u_scheduler._17492_",
    "u_scheduler._17493_",
    "u_scheduler._17494_",
    "u_scheduler._17495_",
    "u_scheduler._17496_",
    "u_scheduler._17497_",
    "u_scheduler._17498_",
    "u_scheduler._17499_",
    "u_scheduler._17518_",
    "u_scheduler._17523_",
    "u_scheduler._17525_",
    "u_scheduler._17526_",
    "u_scheduler._17527_",
    "u_scheduler._17528_",
    "u_scheduler._17529_",
    "u_scheduler._17530_",
    "u_scheduler._17531_",
    "u_scheduler._17532_",
    "u_scheduler._17533_",
    "u_scheduler._17534_",
    "u_scheduler._17535_",
    "u_scheduler._17536_",
    "u_scheduler._17537_",
    "u_scheduler._17538_",
    "u_scheduler._17539_",
    "u_scheduler._17540_",
    "u_scheduler._17541_",
    "u_scheduler._17542_",
    "u_scheduler._17543_",
    "u_scheduler._17544_",
    "u_scheduler._17545_",
    "u_scheduler._17546_",
    "u_scheduler._17547_",
    "u_scheduler._17548_",
    "u_scheduler._17549_",
    "u_scheduler._17550_",
    "u_scheduler._17595_",
    "u_scheduler._17596_",
    "u_scheduler._17597_",
    "u_scheduler._18142_",
    "u_scheduler._18144_",
    "u_scheduler._18145_",
    "u_scheduler._18146_",
    "u_scheduler._18147_",
    "u_scheduler._18148_"
]
