# Frozen cells that the symmetric-MVD change removes, resizes, moves or adds to the clock tree
# Written by eco/smvd/frozen_except.py from the change's stage lists and layouts (make smvd-frozen-except);
# do not edit.

[frozen]
except = [
  # Base cells that the patch removed
  '_051937_',
  '_063452_',
  '_063457_',
  '_063458_',
  '_063459_',
  '_063494_',
  '_063566_',
  '_063568_',
  '_063574_',
  '_063577_',
  '_063578_',
  '_063579_',
  '_063580_',
  '_063589_',
  '_063602_',
  '_063603_',
  '_063604_',
  '_063605_',
  '_063680_',
  '_063685_',
  '_063687_',
  '_063688_',
  '_063692_',
  '_063694_',
  '_063695_',
  '_063698_',
  '_063699_',
  '_063700_',
  '_063701_',
  '_063702_',
  '_063712_',
  '_063722_',
  '_063723_',
  '_063726_',
  '_063729_',
  '_063730_',
  '_063731_',
  '_063732_',
  '_063733_',
  '_064416_',
  '_064417_',
  '_064418_',
  '_064419_',
  '_064421_',
  '_064422_',
  '_064757_',
  '_064798_',
  '_064799_',
  '_064800_',
  '_064801_',
  '_064823_',
  '_064824_',
  '_064851_',
  '_065020_',
  '_065021_',
  '_065023_',
  '_065024_',
  '_065025_',
  '_065027_',
  '_065029_',
  '_065030_',
  '_065031_',
  '_065032_',
  '_065037_',
  '_065039_',
  '_065040_',
  '_065042_',
  '_065043_',
  '_065044_',
  '_065046_',
  '_065048_',
  '_065050_',
  '_065052_',
  '_065053_',
  '_065077_',
  '_065078_',
  '_065079_',
  '_065080_',
  '_065081_',
  '_065082_',
  '_065795_',
  '_065855_',
  '_065897_',
  '_065900_',
  '_065903_',
  '_065921_',
  '_065939_',
  '_065940_',
  '_065941_',
  '_065947_',
  '_065948_',
  '_065965_',
  '_065966_',
  '_066014_',
  '_066019_',
  '_066021_',
  '_066022_',
  '_066023_',
  '_066024_',
  '_066025_',
  '_066026_',
  '_066027_',
  '_066028_',
  '_066032_',
  '_066033_',
  '_066034_',
  '_066039_',
  '_066040_',
  '_066041_',
  '_066042_',
  '_066063_',
  '_066065_',
  '_066067_',
  '_066068_',
  '_066069_',
  '_066070_',
  '_066072_',
  '_066073_',
  '_066074_',
  '_066076_',
  '_066078_',
  '_066714_',
  '_066736_',
  '_066752_',
  '_066753_',
  '_066758_',
  '_066759_',
  '_066760_',
  '_067039_',
  '_067040_',
  '_067042_',
  '_067043_',
  '_067044_',
  '_067045_',
  '_067049_',
  '_067050_',
  '_067058_',
  '_067063_',
  '_067064_',
  '_067071_',
  '_067081_',
  '_067085_',
  '_067092_',
  '_067096_',
  '_067105_',
  '_067106_',
  '_067107_',
  '_067122_',
  '_067123_',
  '_067128_',
  '_067139_',
  '_067142_',
  '_067144_',
  '_067145_',
  '_067157_',
  '_067185_',
  '_067191_',
  '_067194_',
  '_067195_',
  '_067196_',
  '_067200_',
  '_067203_',
  '_067204_',
  '_067205_',
  '_067206_',
  '_067209_',
  '_067210_',
  '_067211_',
  '_067212_',
  '_067214_',
  '_067215_',
  '_067216_',
  '_067226_',
  '_067300_',
  '_067301_',
  '_067302_',
  '_067303_',
  '_067306_',
  '_067307_',
  '_067310_',
  '_067312_',
  '_067313_',
  '_067314_',
  '_067321_',
  '_067364_',
  '_067366_',
  '_067367_',
  '_067368_',
  '_067369_',
  '_067370_',
  '_067999_',
  '_068002_',
  '_068003_',
  '_068004_',
  '_068006_',
  '_068007_',
  '_068028_',
  '_068031_',
  '_068032_',
  '_068034_',
  '_068055_',
  '_068058_',
  '_068059_',
  '_068061_',
  '_068082_',
  '_068085_',
  '_068086_',
  '_068088_',
  '_068108_',
  '_068111_',
  '_068112_',
  '_068114_',
  '_068133_',
  '_068136_',
  '_068137_',
  '_068139_',
  '_068158_',
  '_068161_',
  '_068162_',
  '_068164_',
  '_068183_',
  '_068186_',
  '_068187_',
  '_068189_',
  '_068207_',
  '_068209_',
  '_068212_',
  '_068213_',
  '_068215_',
  '_068234_',
  '_068237_',
  '_068238_',
  '_068240_',
  '_068259_',
  '_068262_',
  '_068263_',
  '_068265_',
  '_068283_',
  '_068286_',
  '_068287_',
  '_068289_',
  '_068309_',
  '_068312_',
  '_068313_',
  '_068315_',
  '_068333_',
  '_068336_',
  '_068337_',
  '_068339_',
  '_068358_',
  '_068361_',
  '_068362_',
  '_068364_',
  '_068381_',
  '_068383_',
  '_068386_',
  '_068387_',
  '_068389_',
  '_069108_',
  '_069112_',
  '_069113_',
  '_069115_',
  '_069137_',
  '_069141_',
  '_069143_',
  '_069163_',
  '_069167_',
  '_069169_',
  '_069189_',
  '_069193_',
  '_069195_',
  '_069214_',
  '_069218_',
  '_069220_',
  '_069239_',
  '_069243_',
  '_069245_',
  '_069264_',
  '_069268_',
  '_069270_',
  '_069289_',
  '_069293_',
  '_069295_',
  '_069315_',
  '_069319_',
  '_069321_',
  '_069340_',
  '_069344_',
  '_069346_',
  '_069365_',
  '_069369_',
  '_069371_',
  '_069390_',
  '_069394_',
  '_069396_',
  '_069416_',
  '_069419_',
  '_069420_',
  '_069422_',
  '_069440_',
  '_069444_',
  '_069445_',
  '_069446_',
  '_069464_',
  '_069467_',
  '_069468_',
  '_069470_',
  '_069488_',
  '_069491_',
  '_069492_',
  '_069494_',
  '_069958_',
  '_069962_',
  '_069964_',
  '_069983_',
  '_069987_',
  '_069989_',
  '_070007_',
  '_070011_',
  '_070013_',
  '_070080_',
  '_070084_',
  '_070086_',
  '_070104_',
  '_070108_',
  '_070110_',
  '_070126_',
  '_070130_',
  '_070132_',
  '_070149_',
  '_070153_',
  '_070155_',
  '_070172_',
  '_070176_',
  '_070178_',
  '_070196_',
  '_070198_',
  '_070199_',
  '_070214_',
  '_070216_',
  '_070217_',
  '_070232_',
  '_070236_',
  '_070238_',
  '_070253_',
  '_070255_',
  '_070259_',
  '_070261_',
  '_070279_',
  '_070283_',
  '_070285_',
  '_070301_',
  '_070305_',
  '_070307_',
  '_070324_',
  '_070328_',
  '_070329_',
  '_070330_',
  '_070344_',
  '_070346_',
  '_070350_',
  '_070352_',
  '_070836_',
  '_070840_',
  '_070842_',
  '_070865_',
  '_070869_',
  '_070871_',
  '_070891_',
  '_070895_',
  '_070897_',
  '_070914_',
  '_070918_',
  '_070920_',
  '_070938_',
  '_070942_',
  '_070944_',
  '_070962_',
  '_070966_',
  '_070968_',
  '_070990_',
  '_070992_',
  '_071009_',
  '_071013_',
  '_071015_',
  '_071034_',
  '_071038_',
  '_071040_',
  '_071058_',
  '_071062_',
  '_071064_',
  '_071082_',
  '_071086_',
  '_071088_',
  '_071106_',
  '_071110_',
  '_071112_',
  '_071130_',
  '_071134_',
  '_071136_',
  '_071153_',
  '_071157_',
  '_071159_',
  '_071176_',
  '_071180_',
  '_071182_',
  '_071198_',
  '_071201_',
  '_071203_',
  '_073166_',
  '_073167_',
  '_073168_',
  '_073169_',
  '_073170_',
  '_073171_',
  '_073174_',
  '_073175_',
  '_073177_',
  '_073178_',
  '_073179_',
  '_073181_',
  '_073182_',
  '_073183_',
  '_073184_',
  '_073206_',
  '_073207_',
  '_073208_',
  '_073210_',
  '_073213_',
  '_073217_',
  '_073218_',
  '_073219_',
  '_073220_',
  '_073221_',
  '_073223_',
  '_073224_',
  '_073225_',
  '_073241_',
  '_073242_',
  '_073243_',
  '_073245_',
  '_073246_',
  '_073248_',
  '_073250_',
  '_073256_',
  '_073257_',
  '_073258_',
  '_073270_',
  '_073271_',
  '_073272_',
  '_073273_',
  '_073275_',
  '_073277_',
  '_073279_',
  '_073281_',
  '_073282_',
  '_073283_',
  '_073284_',
  '_073285_',
  '_073287_',
  '_073289_',
  '_073290_',
  '_075906_',
  '_075907_',
  '_075908_',
  '_075911_',
  '_075912_',
  '_075913_',
  '_075914_',
  '_075915_',
  '_075916_',
  '_075917_',
  '_075918_',
  '_075919_',
  '_075922_',
  '_075923_',
  '_075925_',
  '_075926_',
  '_075928_',
  '_075929_',
  '_075930_',
  '_075931_',
  '_075932_',
  '_075934_',
  '_075935_',
  '_076013_',
  '_076014_',
  '_076016_',
  '_076017_',
  '_076018_',
  '_076019_',
  '_076020_',
  '_076021_',
  '_076023_',
  '_076024_',
  '_076026_',
  '_076027_',
  '_076029_',
  '_076030_',
  '_076036_',
  '_076037_',
  '_076038_',
  '_076039_',
  '_076041_',
  '_076044_',
  '_076045_',
  '_076046_',
  '_076047_',
  '_076048_',
  '_076049_',
  '_076050_',
  '_076124_',
  '_076126_',
  '_076127_',
  '_076128_',
  '_076131_',
  '_076132_',
  '_076133_',
  '_076134_',
  '_076135_',
  '_076138_',
  '_076140_',
  '_076141_',
  '_076149_',
  '_076151_',
  '_076152_',
  '_076153_',
  '_076154_',
  '_076157_',
  '_076158_',
  '_076159_',
  '_076160_',
  '_076161_',
  '_076247_',
  '_076248_',
  '_076249_',
  '_076252_',
  '_076253_',
  '_076254_',
  '_076255_',
  '_076256_',
  '_076257_',
  '_076258_',
  '_076259_',
  '_076263_',
  '_076266_',
  '_076273_',
  '_076274_',
  '_076275_',
  '_076276_',
  '_076277_',
  '_076279_',
  '_076282_',
  '_076283_',
  '_076284_',
  '_076285_',
  '_076286_',
  '_076287_',
  'rebuffer2991',
  'rebuffer3000',
  'rebuffer3002',
  'rebuffer3010',
  'rebuffer3011',
  'rebuffer4123',
  'rebuffer4130',
  'rebuffer4135',
  'remap4582',
  'remap4707',
  'remap4708',
  'remap4710',
  'remap4720',
  'remap4721',
  'remap4724',
  'remap4725',
  'remap4744',
  'remap4745',
  'remap4746',
  'remap4754',
  'remap4755',
  'remap4771',
  'remap4772',
  'remap4773',
  'remap4774',
  'remap4781',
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
