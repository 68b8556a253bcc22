# Cells of the routed release netlist removed by the ECO, written by scripts/eco_patch.py
_23362_
_23448_
_23449_
_23453_
_23454_
_23813_
_23814_
_23816_
_23885_
_23886_
_23901_
_23902_
_23904_
_23919_
_23920_
_23921_
_23926_
_23940_
_23941_
_23942_
_23956_
_23957_
_23972_
_23987_
_24001_
_24002_
_24014_
_24015_
_24017_
_24018_
_24033_
_24048_
_24060_
_24061_
_24062_
_24063_
_24064_
_24079_
_24094_
_24109_
_24123_
_24124_
_24125_
_24126_
_24130_
_24134_
_24136_
_24137_
_24141_
_24143_
_24144_
_24146_
_24147_
_24151_
_24153_
_24154_
_24155_
_24156_
_24161_
_24162_
_24163_
_24165_
_24167_
_24169_
_24171_
_24172_
_24173_
_24174_
_24175_
_24176_
_24177_
_24178_
_24180_
_24182_
_24184_
_24186_
_24188_
_25055_
_25074_
_25082_
_25085_
_25092_
_25159_
_25160_
_25161_
_25162_
_25164_
_25165_
_25167_
_25168_
_26401_
_26402_
_26403_
_26404_
_28548_
_28550_
_28551_
_28553_
_28554_
_28556_
_28558_
_34326_
_34377_
_34378_
_34380_
_34381_
_34401_
_34448_
_34450_
load_slew18561
load_slew18562
load_slew18563
load_slew19679
load_slew19723
load_slew19747
load_slew19825
max_length19239
max_length19323
rebuffer10701
rebuffer10872
rebuffer11037
rebuffer13184
rebuffer13290
rebuffer13354
rebuffer14458
rebuffer14495
rebuffer14509
rebuffer8065
rebuffer8422
rebuffer8423
rebuffer8424
rebuffer8425
rebuffer8428
rebuffer8429
rebuffer8469
rebuffer8529
rebuffer8779
