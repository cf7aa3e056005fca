# Frozen cells that the symmetric-MVD change removes, resizes, moves or adds to the clock tree
# Written by eco/smvd/frozen_except.py from the change's stage lists and layouts (make smvd-frozen-except);
# do not edit.

[frozen]
except = [
  # Base cells that the patch removed
  '_051525_',
  '_051687_',
  '_063350_',
  '_063355_',
  '_063356_',
  '_063417_',
  '_063427_',
  '_063434_',
  '_063437_',
  '_063458_',
  '_063461_',
  '_063462_',
  '_063578_',
  '_063579_',
  '_063580_',
  '_063581_',
  '_063583_',
  '_063586_',
  '_063604_',
  '_063622_',
  '_063623_',
  '_063624_',
  '_063625_',
  '_063626_',
  '_063629_',
  '_063630_',
  '_063631_',
  '_063632_',
  '_063633_',
  '_063634_',
  '_063664_',
  '_063666_',
  '_063667_',
  '_063668_',
  '_063669_',
  '_063674_',
  '_063676_',
  '_063677_',
  '_063678_',
  '_063679_',
  '_063680_',
  '_063683_',
  '_063685_',
  '_064348_',
  '_064349_',
  '_064373_',
  '_064374_',
  '_064387_',
  '_064393_',
  '_064403_',
  '_064404_',
  '_064405_',
  '_064415_',
  '_064418_',
  '_064425_',
  '_064428_',
  '_064429_',
  '_064729_',
  '_064747_',
  '_064748_',
  '_064759_',
  '_064760_',
  '_064766_',
  '_064767_',
  '_064779_',
  '_064780_',
  '_064785_',
  '_064786_',
  '_064789_',
  '_064799_',
  '_064804_',
  '_064811_',
  '_064814_',
  '_064815_',
  '_064816_',
  '_064818_',
  '_064819_',
  '_064820_',
  '_064821_',
  '_064825_',
  '_064913_',
  '_064914_',
  '_064918_',
  '_064919_',
  '_064963_',
  '_064965_',
  '_064966_',
  '_064967_',
  '_064969_',
  '_064970_',
  '_064973_',
  '_064974_',
  '_064975_',
  '_064976_',
  '_064977_',
  '_064978_',
  '_064979_',
  '_064982_',
  '_064983_',
  '_064987_',
  '_064990_',
  '_065009_',
  '_065010_',
  '_065012_',
  '_065013_',
  '_065014_',
  '_065015_',
  '_065016_',
  '_065017_',
  '_065020_',
  '_065976_',
  '_065977_',
  '_065995_',
  '_066004_',
  '_066005_',
  '_066018_',
  '_066026_',
  '_066131_',
  '_066136_',
  '_066142_',
  '_066143_',
  '_066201_',
  '_066202_',
  '_066215_',
  '_066219_',
  '_066220_',
  '_066222_',
  '_066225_',
  '_066260_',
  '_066263_',
  '_066264_',
  '_066265_',
  '_066266_',
  '_066273_',
  '_066275_',
  '_066276_',
  '_066280_',
  '_066281_',
  '_066283_',
  '_066284_',
  '_066305_',
  '_066308_',
  '_066309_',
  '_066315_',
  '_066318_',
  '_066323_',
  '_067032_',
  '_067040_',
  '_067064_',
  '_067066_',
  '_067067_',
  '_067080_',
  '_067081_',
  '_067084_',
  '_067085_',
  '_067087_',
  '_067088_',
  '_067094_',
  '_067095_',
  '_067359_',
  '_067360_',
  '_067379_',
  '_067380_',
  '_067383_',
  '_067398_',
  '_067399_',
  '_067403_',
  '_067404_',
  '_067411_',
  '_067412_',
  '_067419_',
  '_067420_',
  '_067425_',
  '_067426_',
  '_067573_',
  '_067575_',
  '_067576_',
  '_067577_',
  '_067578_',
  '_067584_',
  '_067585_',
  '_067588_',
  '_067590_',
  '_067591_',
  '_067592_',
  '_067593_',
  '_067594_',
  '_067595_',
  '_067606_',
  '_067627_',
  '_067628_',
  '_067629_',
  '_067630_',
  '_067631_',
  '_067632_',
  '_067633_',
  '_067634_',
  '_067635_',
  '_067637_',
  '_067641_',
  '_067642_',
  '_067643_',
  '_067644_',
  '_067648_',
  '_067651_',
  '_068182_',
  '_068183_',
  '_068187_',
  '_068189_',
  '_068209_',
  '_068213_',
  '_068215_',
  '_068234_',
  '_068238_',
  '_068240_',
  '_068259_',
  '_068263_',
  '_068265_',
  '_068285_',
  '_068289_',
  '_068291_',
  '_068308_',
  '_068312_',
  '_068314_',
  '_068331_',
  '_068335_',
  '_068337_',
  '_068354_',
  '_068358_',
  '_068360_',
  '_068379_',
  '_068383_',
  '_068385_',
  '_068403_',
  '_068406_',
  '_068408_',
  '_068424_',
  '_068428_',
  '_068430_',
  '_068448_',
  '_068452_',
  '_068454_',
  '_068473_',
  '_068477_',
  '_068479_',
  '_068497_',
  '_068501_',
  '_068503_',
  '_068521_',
  '_068525_',
  '_068527_',
  '_068546_',
  '_068550_',
  '_068552_',
  '_069250_',
  '_069254_',
  '_069256_',
  '_069278_',
  '_069279_',
  '_069283_',
  '_069285_',
  '_069306_',
  '_069310_',
  '_069312_',
  '_069332_',
  '_069336_',
  '_069338_',
  '_069359_',
  '_069363_',
  '_069365_',
  '_069384_',
  '_069388_',
  '_069390_',
  '_069409_',
  '_069413_',
  '_069415_',
  '_069434_',
  '_069438_',
  '_069440_',
  '_069461_',
  '_069465_',
  '_069467_',
  '_069486_',
  '_069490_',
  '_069492_',
  '_069511_',
  '_069515_',
  '_069517_',
  '_069536_',
  '_069540_',
  '_069541_',
  '_069542_',
  '_069561_',
  '_069565_',
  '_069566_',
  '_069567_',
  '_069586_',
  '_069590_',
  '_069591_',
  '_069592_',
  '_069611_',
  '_069615_',
  '_069616_',
  '_069617_',
  '_069636_',
  '_069640_',
  '_069641_',
  '_069642_',
  '_070120_',
  '_070125_',
  '_070127_',
  '_070150_',
  '_070154_',
  '_070156_',
  '_070177_',
  '_070181_',
  '_070183_',
  '_070203_',
  '_070207_',
  '_070209_',
  '_070231_',
  '_070235_',
  '_070237_',
  '_070256_',
  '_070259_',
  '_070261_',
  '_070280_',
  '_070284_',
  '_070286_',
  '_070305_',
  '_070309_',
  '_070311_',
  '_070331_',
  '_070335_',
  '_070337_',
  '_070356_',
  '_070360_',
  '_070362_',
  '_070381_',
  '_070385_',
  '_070387_',
  '_070406_',
  '_070410_',
  '_070412_',
  '_070432_',
  '_070436_',
  '_070438_',
  '_070457_',
  '_070461_',
  '_070463_',
  '_070482_',
  '_070486_',
  '_070488_',
  '_070507_',
  '_070511_',
  '_070513_',
  '_070909_',
  '_070913_',
  '_070915_',
  '_070939_',
  '_070943_',
  '_070945_',
  '_070967_',
  '_070971_',
  '_070973_',
  '_070993_',
  '_070997_',
  '_070999_',
  '_071020_',
  '_071024_',
  '_071026_',
  '_071045_',
  '_071049_',
  '_071051_',
  '_071070_',
  '_071074_',
  '_071076_',
  '_071096_',
  '_071100_',
  '_071102_',
  '_071124_',
  '_071128_',
  '_071130_',
  '_071143_',
  '_071145_',
  '_071149_',
  '_071151_',
  '_071166_',
  '_071170_',
  '_071172_',
  '_071192_',
  '_071196_',
  '_071198_',
  '_071219_',
  '_071223_',
  '_071225_',
  '_071244_',
  '_071248_',
  '_071250_',
  '_071269_',
  '_071273_',
  '_071275_',
  '_071292_',
  '_071294_',
  '_071297_',
  '_071299_',
  '_073215_',
  '_073216_',
  '_073217_',
  '_073218_',
  '_073220_',
  '_073223_',
  '_073227_',
  '_073228_',
  '_073229_',
  '_073230_',
  '_073232_',
  '_073233_',
  '_073234_',
  '_073253_',
  '_073254_',
  '_073255_',
  '_073256_',
  '_073258_',
  '_073259_',
  '_073262_',
  '_073264_',
  '_073265_',
  '_073266_',
  '_073267_',
  '_073268_',
  '_073270_',
  '_073271_',
  '_073272_',
  '_073286_',
  '_073287_',
  '_073288_',
  '_073289_',
  '_073290_',
  '_073291_',
  '_073295_',
  '_073296_',
  '_073297_',
  '_073298_',
  '_073299_',
  '_073301_',
  '_073302_',
  '_073303_',
  '_073317_',
  '_073318_',
  '_073319_',
  '_073322_',
  '_073324_',
  '_073326_',
  '_073327_',
  '_073329_',
  '_073330_',
  '_073331_',
  '_073333_',
  '_073334_',
  '_073335_',
  '_076279_',
  '_076280_',
  '_076283_',
  '_076284_',
  '_076285_',
  '_076286_',
  '_076287_',
  '_076288_',
  '_076290_',
  '_076291_',
  '_076292_',
  '_076293_',
  '_076297_',
  '_076298_',
  '_076301_',
  '_076303_',
  '_076304_',
  '_076305_',
  '_076307_',
  '_076308_',
  '_076392_',
  '_076393_',
  '_076397_',
  '_076398_',
  '_076400_',
  '_076401_',
  '_076404_',
  '_076407_',
  '_076408_',
  '_076409_',
  '_076411_',
  '_076417_',
  '_076418_',
  '_076419_',
  '_076420_',
  '_076421_',
  '_076422_',
  '_076423_',
  '_076425_',
  '_076426_',
  '_076427_',
  '_076428_',
  '_076429_',
  '_076510_',
  '_076511_',
  '_076513_',
  '_076516_',
  '_076517_',
  '_076518_',
  '_076519_',
  '_076523_',
  '_076524_',
  '_076525_',
  '_076526_',
  '_076527_',
  '_076532_',
  '_076533_',
  '_076534_',
  '_076535_',
  '_076536_',
  '_076537_',
  '_076540_',
  '_076541_',
  '_076542_',
  '_076544_',
  '_076545_',
  '_076546_',
  '_076547_',
  '_076619_',
  '_076620_',
  '_076624_',
  '_076625_',
  '_076626_',
  '_076627_',
  '_076630_',
  '_076631_',
  '_076633_',
  '_076634_',
  '_076640_',
  '_076642_',
  '_076643_',
  '_076644_',
  '_076645_',
  '_076647_',
  '_076650_',
  '_076651_',
  '_076652_',
  'hold8521',
  'hold8766',
  'hold8774',
  'hold8783',
  'hold8822',
  'hold9011',
  'rebuffer3169',
  'rebuffer3170',
  'rebuffer3172',
  'rebuffer3173',
  'rebuffer3186',
  'rebuffer3188',
  'rebuffer3194',
  'remap4851',
  'remap4916',
  'remap4936',
  'remap4939',
  'remap4940',
  'remap4973',
  'remap4974',
  'remap4982',
  'remap4983',
  'remap4988',
  'remap4989',
  'remap4997',
  'remap4998',
  'remap4999',
  'remap5000',
  'remap5006',
  'remap5019',
  'remap5020',
  'remap5022',
  'remap5031',
  'remap5032',
  'remap5035',
  'remap5036',
  'remap5037',
  'remap5038',
  'remap5051',
  'remap5052',
  'remap5053',
  'remap5057',
  'remap5059',
  'remap5060',
  'remap5061',
  'remap5074',
  'remap5075',
  'remap5076',
  'remap5083',
  'remap5084',
  'remap5091',
  'remap5092',
  'remap5093',
  'remap5096',
  # New registers on the clock tree
  'gen_lanes[0].u_lane.u_binarizer.active_sym_mvd$_DFF_P_',
  'gen_lanes[0].u_lane.u_config.smvd_enabled$_DFF_P_',
  'gen_lanes[1].u_lane.u_binarizer.active_sym_mvd$_DFF_P_',
  'gen_lanes[1].u_lane.u_config.smvd_enabled$_DFF_P_',
  'gen_lanes[2].u_lane.u_binarizer.active_sym_mvd$_DFF_P_',
  'gen_lanes[2].u_lane.u_config.smvd_enabled$_DFF_P_',
  'gen_lanes[3].u_lane.u_binarizer.active_sym_mvd$_DFF_P_',
  'gen_lanes[3].u_lane.u_config.smvd_enabled$_DFF_P_',
]
