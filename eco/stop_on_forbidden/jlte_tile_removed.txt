# Cells of the routed release netlist removed by the ECO, written by scripts/eco_patch.py
_22861_
_22866_
_22867_
_23019_
_23369_
_23376_
_23385_
_23433_
_23467_
_23571_
_23572_
_23791_
_23794_
_23795_
_23812_
_23848_
_23908_
_23917_
_23951_
_23987_
_24072_
_24119_
_24125_
_24573_
_24677_
_24678_
_24712_
_24759_
_24816_
_24817_
_24868_
_24875_
_24876_
_24885_
_24919_
_24955_
_25166_
_25167_
_25174_
_25183_
_25231_
_25304_
_25311_
_25312_
_25321_
_25369_
_25743_
_25746_
_25747_
_25783_
_26006_
_26012_
_26060_
_26094_
_26192_
_26198_
_26199_
_26384_
_26406_
_26458_
_26465_
_26474_
_26475_
_26652_
_26704_
_26752_
_26942_
_26949_
_26958_
_27028_
_27079_
_27088_
_27097_
_27131_
_27167_
_27389_
_27670_
_27671_
_27672_
_27673_
_27677_
_27678_
_27680_
_27682_
_27684_
_27690_
_27691_
_27692_
_27693_
_27697_
_27698_
_27700_
_27703_
_27705_
_27711_
_27712_
_27713_
_27714_
_27719_
_27720_
_27722_
_27725_
_27727_
_27733_
_27734_
_27735_
_27736_
_27737_
_27742_
_27743_
_27745_
_27748_
_27750_
_27882_
_27884_
_27886_
_27888_
_27889_
_27891_
_27892_
_27893_
_27894_
_27895_
_27896_
_27897_
_27898_
_27899_
_27900_
_27902_
_27904_
_27905_
_27906_
_27907_
_27908_
_27909_
_27910_
_27911_
_27912_
_27913_
_27914_
_27915_
_27916_
_27917_
_27918_
_27919_
_27920_
_27921_
_27922_
_27923_
_27924_
_27925_
_27926_
_27927_
_27928_
_27929_
_27930_
_28101_
_28103_
_28105_
_28107_
_28108_
_28110_
_28111_
_28112_
_28113_
_28114_
_28115_
_28116_
_28117_
_28118_
_28119_
_28120_
_28122_
_28123_
_28124_
_28125_
_28127_
_28129_
_28130_
_28131_
_28132_
_28133_
_28134_
_28135_
_28136_
_28137_
_28138_
_28139_
_28140_
_28141_
_28142_
_28143_
_28144_
_28145_
_28146_
_28147_
_28148_
_28149_
_28150_
_28151_
_28152_
_28155_
_28157_
_28159_
_28161_
_28162_
_28165_
_28166_
_28167_
_28168_
_28169_
_28170_
_28171_
_28172_
_28173_
_28174_
_28176_
_28178_
_28179_
_28180_
_28181_
_28182_
_28183_
_28184_
_28185_
_28186_
_28187_
_28188_
_28189_
_28190_
_28191_
_28192_
_28193_
_28194_
_28195_
_28196_
_28197_
_28198_
_28199_
_28200_
_28201_
_28202_
_28203_
_28204_
_28206_
_28209_
_28212_
_28213_
_28215_
_28217_
_28222_
_28223_
_28225_
_28227_
_28229_
_28231_
_28232_
_28233_
_28234_
_28235_
_28236_
_28237_
_28239_
_28241_
_28242_
_28243_
_28244_
_28245_
_28246_
_28247_
_28248_
_28249_
_28250_
_28251_
_28252_
_28253_
_28254_
_28255_
_28256_
_28257_
_28258_
_28259_
_28260_
_28261_
_28262_
_28263_
_28264_
_28265_
_28266_
_28267_
_28268_
_28269_
_28270_
_28271_
_28272_
_28273_
_28274_
_28275_
_28276_
_28277_
_28278_
_28279_
_28280_
_28281_
_28282_
_28283_
_28284_
_28285_
_28286_
_28287_
_28288_
_28289_
_28290_
_28291_
_28292_
_28293_
_28294_
_28295_
_28296_
_28297_
_28298_
_28299_
_28300_
_28301_
_28302_
_28303_
_28304_
_28305_
_28306_
_28307_
_28308_
_28309_
_28310_
_28311_
_28312_
_28313_
_28314_
_28315_
_28316_
_28317_
_28318_
_28319_
_28320_
_28321_
_28322_
_28323_
_28324_
_28325_
_28326_
_28327_
_28328_
_28329_
_28330_
_28331_
_28332_
_28333_
_28334_
_28335_
_28336_
_28337_
_28338_
_28339_
_28340_
_28341_
_28342_
_28343_
_28344_
_28345_
_28346_
_28347_
_28348_
_28349_
_28350_
_28351_
_28352_
_28353_
_28354_
_28355_
_28356_
_28357_
_28358_
_28359_
_28360_
_28361_
_28362_
_28363_
_28364_
_28365_
_28366_
_28367_
_28368_
_28369_
_28370_
_28371_
_28372_
_28373_
_28374_
_28375_
_28376_
_28377_
_28378_
_28379_
_28380_
_28381_
_28382_
_28383_
_28384_
_28385_
_28386_
_28387_
_28388_
_28389_
_28390_
_28391_
_28392_
_28393_
_28394_
_28395_
_28396_
_28397_
_28398_
_28399_
_28400_
_28401_
_28402_
_28403_
_28404_
_28405_
_28406_
_28407_
_28408_
_28409_
_28410_
_28411_
_28412_
_28413_
_28414_
_28415_
_28416_
_28417_
_28418_
_28419_
_28420_
_28421_
_28422_
_28423_
_28424_
_28425_
_28426_
_28427_
_28428_
_28429_
_28430_
_28431_
_28432_
_28433_
_28434_
_28435_
_28436_
_28437_
_28438_
_28439_
_28440_
_28441_
_28442_
_28443_
_28444_
_28445_
_28446_
_28447_
_28448_
_28449_
_28450_
_28451_
_28452_
_28453_
_28454_
_28455_
_28456_
_28457_
_28458_
_28459_
_28460_
_28461_
_28462_
_28463_
_28464_
_28465_
_28466_
_28467_
_28468_
_28469_
_28470_
_28471_
_28472_
_28473_
_28474_
_28475_
_28476_
_28477_
_28478_
_28479_
_28480_
_28481_
_28482_
_28483_
_28484_
_28485_
_28486_
_28487_
_28488_
_28489_
_28490_
_28491_
_28492_
_28493_
_28494_
_28495_
_28496_
_28497_
_28498_
_28499_
_28500_
_28501_
_28502_
_28503_
_28504_
_28505_
_28506_
_28507_
_28508_
_28509_
_28510_
_28511_
_28512_
_28513_
_28514_
_28515_
_28516_
_28517_
_28518_
_28519_
_28520_
_28521_
_28522_
_28523_
_28524_
_28525_
_28526_
_28527_
_28528_
_28529_
_28530_
_28531_
_28532_
_28533_
_28534_
_28535_
_28536_
_28537_
_28538_
_28539_
_28540_
_28541_
_28542_
_28543_
_28544_
_28545_
_28546_
_28547_
_28548_
_28549_
_28550_
_28551_
_28681_
_28682_
_28686_
_28687_
_28688_
_28861_
_28862_
_28863_
_28864_
_28865_
_28866_
_28867_
_28868_
_28869_
_28870_
_28871_
_28872_
_28873_
_28874_
_28875_
_28876_
_28877_
_28878_
_28879_
_28880_
_28881_
_28882_
_28883_
_28884_
_28885_
_28886_
_28887_
_28888_
_28889_
_28890_
_28891_
_28892_
_28893_
_28894_
_28895_
_28896_
_28897_
_28898_
_28899_
_28900_
_28901_
_28902_
_28903_
_28904_
_28905_
_28906_
_28907_
_28908_
_28909_
_28910_
_28911_
_28912_
_28913_
_28914_
_29085_
_29086_
_29087_
_29088_
_29089_
_29090_
_29091_
_29092_
_29093_
_29094_
_29095_
_29096_
_29097_
_29098_
_29099_
_29100_
_29101_
_29102_
_29103_
_29104_
_29105_
_29106_
_29107_
_29108_
_29109_
_29110_
_29111_
_29112_
_29113_
_29114_
_29115_
_29116_
_29117_
_29118_
_29119_
_29120_
_29121_
_29122_
_29123_
_29124_
_29125_
_29126_
_29127_
_29128_
_29129_
_29130_
_29131_
_29132_
_29133_
_29134_
_29135_
_29136_
_29137_
_29138_
_29251_
_29252_
_29253_
_29254_
_29255_
_29256_
_29257_
_29258_
_29259_
_29260_
_29261_
_29262_
_29263_
_29264_
_29265_
_29266_
_29267_
_29268_
_29269_
_29270_
_29271_
_29272_
_29273_
_29274_
_29275_
_29276_
_29277_
_29278_
_29279_
_29280_
_29281_
_29282_
_29283_
_29284_
_29285_
_29286_
_29287_
_29288_
_29289_
_29290_
_29291_
_29292_
_29293_
_29294_
_29295_
_29296_
_29297_
_29298_
_29299_
_29300_
_29301_
_29302_
_29303_
_29304_
_29434_
_29435_
_29436_
_29437_
_29438_
_29439_
_29440_
_29441_
_29442_
_29443_
_29444_
_29445_
_29446_
_29447_
_29448_
_29449_
_29450_
_29451_
_29452_
_29453_
_29454_
_29455_
_29456_
_29457_
_29458_
_29459_
_29460_
_29461_
_29462_
_29463_
_29464_
_29465_
_29466_
_29467_
_29468_
_29469_
_29470_
_29471_
_29472_
_29473_
_29474_
_29475_
_29476_
_29477_
_29478_
_29479_
_29480_
_29481_
_29482_
_29483_
_29484_
_29485_
_29486_
_29487_
_29621_
_29622_
_29623_
_29624_
_29625_
_29626_
_29627_
_29628_
_29629_
_29630_
_29631_
_29632_
_29633_
_29634_
_29635_
_29636_
_29637_
_29638_
_29639_
_29640_
_29641_
_29642_
_29643_
_29644_
_29645_
_29646_
_29647_
_29648_
_29649_
_29650_
_29651_
_29652_
_29653_
_29654_
_29655_
_29656_
_29657_
_29658_
_29659_
_29660_
_29661_
_29662_
_29663_
_29664_
_29665_
_29666_
_29667_
_29668_
_29669_
_29670_
_29671_
_29672_
_29673_
_29674_
_29675_
_29676_
_29677_
_29678_
_29679_
_29680_
_29681_
_29682_
_29683_
_29684_
_29685_
_29686_
_29687_
_29688_
_29689_
_29690_
_29691_
_29692_
_29693_
_29694_
_30250_
_30255_
_30270_
_30274_
_30275_
_30276_
_30277_
_30315_
_30316_
_30317_
_30318_
_30319_
_30320_
_30321_
_30322_
_30323_
_30324_
_30325_
_30326_
_30327_
_30328_
_30329_
_30330_
_30331_
_30332_
_30333_
_30334_
_30335_
_30336_
_30337_
_30338_
_30339_
_30340_
_30341_
_30344_
_30345_
_30346_
_30347_
_30348_
_30349_
_30350_
_30351_
_30352_
_30353_
_30354_
_30355_
_30356_
_30357_
_30358_
_30359_
_30360_
_30361_
_30362_
_30363_
_30364_
_30365_
_30366_
_30367_
_30368_
_30369_
_30370_
_30371_
_30372_
_30373_
_30375_
_30376_
_30377_
_30378_
_30379_
_30380_
_30381_
_30382_
_30383_
_30384_
_30386_
_30387_
_30388_
_30389_
_30390_
_30391_
_30392_
_30393_
_30394_
_30395_
_30396_
_30397_
_30398_
_30399_
_30400_
_30401_
_30402_
_30403_
_30404_
_30405_
_30406_
_30407_
_30408_
_30409_
_30410_
_30411_
_30412_
_30413_
_30414_
_30415_
_30421_
_30422_
_30423_
_30429_
_30430_
_30439_
_30440_
_30441_
_30442_
_30447_
_30448_
_30449_
_30450_
_30459_
_30460_
_30461_
_30462_
_30471_
_30472_
_30473_
_30474_
_30475_
_30480_
_30489_
_30491_
_30499_
_30502_
_30504_
_30545_
rebuffer1036
rebuffer1038
rebuffer1042
rebuffer1043
rebuffer1044
rebuffer1045
rebuffer1046
rebuffer1047
rebuffer1048
rebuffer1049
rebuffer1050
rebuffer1051
rebuffer1052
rebuffer1053
rebuffer1054
rebuffer1055
rebuffer1056
rebuffer1057
rebuffer1058
rebuffer1059
rebuffer1060
rebuffer1061
rebuffer1062
rebuffer1063
rebuffer1064
rebuffer1065
rebuffer1066
rebuffer1102
rebuffer1103
rebuffer1104
rebuffer1105
rebuffer1106
rebuffer1107
rebuffer1108
rebuffer1109
rebuffer1110
rebuffer1111
rebuffer1112
rebuffer1113
rebuffer1114
rebuffer1115
rebuffer1116
rebuffer1117
rebuffer1118
rebuffer1119
rebuffer1121
rebuffer1155
rebuffer1157
rebuffer1163
rebuffer1173
rebuffer1411
rebuffer1760
rebuffer1821
rebuffer960
rebuffer961
remap1898
remap1929
remap1954
remap1957
remap1958
remap2001
remap2013
remap2014
remap2017
remap2018
remap2019
remap2020
remap2021
remap2040
remap2041
remap2042
remap2052
remap2054
remap2129
remap2130
remap2146
remap2147
remap2164
remap2165
remap2166
remap2167
remap2173
remap2174
remap2227
remap2228
remap2259
remap2260
remap2267
remap2268
remap2299
remap2300
