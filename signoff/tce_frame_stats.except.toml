# generated-by: eco/frame_stats/except.py from the ECO stage's plan and sweep (make frame-stats-except)
# The [frozen] exceptions of release 1.1: the 144 new flops join the clock tree, and the sweep
# removed 199 start gates whose outputs no longer reached anything.
[frozen]
except = [
    "u_regs.status_data[10]$_DFFE_PP_",
    "u_regs.status_data[11]$_DFFE_PP_",
    "u_regs.status_data[12]$_DFFE_PP_",
    "u_regs.status_data[13]$_DFFE_PP_",
    "u_regs.status_data[14]$_DFFE_PP_",
    "u_regs.status_data[15]$_DFFE_PP_",
    "u_regs.status_data[16]$_DFFE_PP_",
    "u_regs.status_data[17]$_DFFE_PP_",
    "u_regs.status_data[18]$_DFFE_PP_",
    "u_regs.status_data[19]$_DFFE_PP_",
    "u_regs.status_data[20]$_DFFE_PP_",
    "u_regs.status_data[21]$_DFFE_PP_",
    "u_regs.status_data[22]$_DFFE_PP_",
    "u_regs.status_data[23]$_DFFE_PP_",
    "u_regs.status_data[24]$_DFFE_PP_",
    "u_regs.status_data[25]$_DFFE_PP_",
    "u_regs.status_data[26]$_DFFE_PP_",
    "u_regs.status_data[27]$_DFFE_PP_",
    "u_regs.status_data[28]$_DFFE_PP_",
    "u_regs.status_data[29]$_DFFE_PP_",
    "u_regs.status_data[30]$_DFFE_PP_",
    "u_regs.status_data[31]$_DFFE_PP_",
    "u_regs.status_data[32]$_DFFE_PP_",
    "u_regs.status_data[33]$_DFFE_PP_",
    "u_regs.status_data[34]$_DFFE_PP_",
    "u_regs.status_data[35]$_DFFE_PP_",
    "u_regs.status_data[36]$_DFFE_PP_",
    "u_regs.status_data[37]$_DFFE_PP_",
    "u_regs.status_data[38]$_DFFE_PP_",
    "u_regs.status_data[39]$_DFFE_PP_",
    "u_regs.status_data[3]$_DFFE_PP_",
    "u_regs.status_data[40]$_DFFE_PP_",
    "u_regs.status_data[41]$_DFFE_PP_",
    "u_regs.status_data[42]$_DFFE_PP_",
    "u_regs.status_data[43]$_DFFE_PP_",
    "u_regs.status_data[44]$_DFFE_PP_",
    "u_regs.status_data[45]$_DFFE_PP_",
    "u_regs.status_data[46]$_DFFE_PP_",
    "u_regs.status_data[47]$_DFFE_PP_",
    "u_regs.status_data[48]$_DFFE_PP_",
    "u_regs.status_data[49]$_DFFE_PP_",
    "u_regs.status_data[4]$_DFFE_PP_",
    "u_regs.status_data[50]$_DFFE_PP_",
    "u_regs.status_data[51]$_DFFE_PP_",
    "u_regs.status_data[52]$_DFFE_PP_",
    "u_regs.status_data[5]$_DFFE_PP_",
    "u_regs.status_data[6]$_DFFE_PP_",
    "u_regs.status_data[7]$_DFFE_PP_",
    "u_regs.status_data[8]$_DFFE_PP_",
    "u_regs.status_data[9]$_DFFE_PP_",
    "u_stats.decision_pass$_DFF_P_",
    "u_stats.decision_valid$_DFF_P_",
    "u_stats.frame_number[0]$_DFFE_PP_",
    "u_stats.frame_number[1]$_DFFE_PP_",
    "u_stats.frame_number[2]$_DFFE_PP_",
    "u_stats.frame_number[3]$_DFFE_PP_",
    "u_stats.frame_number[4]$_DFFE_PP_",
    "u_stats.frame_number[5]$_DFFE_PP_",
    "u_stats.frame_number[6]$_DFFE_PP_",
    "u_stats.frame_number[7]$_DFFE_PP_",
    "u_stats.held_reused[0]$_DFFE_PP_",
    "u_stats.held_reused[10]$_DFFE_PP_",
    "u_stats.held_reused[11]$_DFFE_PP_",
    "u_stats.held_reused[12]$_DFFE_PP_",
    "u_stats.held_reused[13]$_DFFE_PP_",
    "u_stats.held_reused[14]$_DFFE_PP_",
    "u_stats.held_reused[15]$_DFFE_PP_",
    "u_stats.held_reused[16]$_DFFE_PP_",
    "u_stats.held_reused[17]$_DFFE_PP_",
    "u_stats.held_reused[18]$_DFFE_PP_",
    "u_stats.held_reused[19]$_DFFE_PP_",
    "u_stats.held_reused[1]$_DFFE_PP_",
    "u_stats.held_reused[20]$_DFFE_PP_",
    "u_stats.held_reused[2]$_DFFE_PP_",
    "u_stats.held_reused[3]$_DFFE_PP_",
    "u_stats.held_reused[4]$_DFFE_PP_",
    "u_stats.held_reused[5]$_DFFE_PP_",
    "u_stats.held_reused[6]$_DFFE_PP_",
    "u_stats.held_reused[7]$_DFFE_PP_",
    "u_stats.held_reused[8]$_DFFE_PP_",
    "u_stats.held_reused[9]$_DFFE_PP_",
    "u_stats.held_searched[0]$_DFFE_PP_",
    "u_stats.held_searched[10]$_DFFE_PP_",
    "u_stats.held_searched[11]$_DFFE_PP_",
    "u_stats.held_searched[12]$_DFFE_PP_",
    "u_stats.held_searched[13]$_DFFE_PP_",
    "u_stats.held_searched[14]$_DFFE_PP_",
    "u_stats.held_searched[15]$_DFFE_PP_",
    "u_stats.held_searched[16]$_DFFE_PP_",
    "u_stats.held_searched[17]$_DFFE_PP_",
    "u_stats.held_searched[18]$_DFFE_PP_",
    "u_stats.held_searched[19]$_DFFE_PP_",
    "u_stats.held_searched[1]$_DFFE_PP_",
    "u_stats.held_searched[20]$_DFFE_PP_",
    "u_stats.held_searched[2]$_DFFE_PP_",
    "u_stats.held_searched[3]$_DFFE_PP_",
    "u_stats.held_searched[4]$_DFFE_PP_",
    "u_stats.held_searched[5]$_DFFE_PP_",
    "u_stats.held_searched[6]$_DFFE_PP_",
    "u_stats.held_searched[7]$_DFFE_PP_",
    "u_stats.held_searched[8]$_DFFE_PP_",
    "u_stats.held_searched[9]$_DFFE_PP_",
    "u_stats.running_reused[0]$_DFF_P_",
    "u_stats.running_reused[10]$_DFF_P_",
    "u_stats.running_reused[11]$_DFF_P_",
    "u_stats.running_reused[12]$_DFF_P_",
    "u_stats.running_reused[13]$_DFF_P_",
    "u_stats.running_reused[14]$_DFF_P_",
    "u_stats.running_reused[15]$_DFF_P_",
    "u_stats.running_reused[16]$_DFF_P_",
    "u_stats.running_reused[17]$_DFF_P_",
    "u_stats.running_reused[18]$_DFF_P_",
    "u_stats.running_reused[19]$_DFF_P_",
    "u_stats.running_reused[1]$_DFF_P_",
    "u_stats.running_reused[20]$_DFF_P_",
    "u_stats.running_reused[2]$_DFF_P_",
    "u_stats.running_reused[3]$_DFF_P_",
    "u_stats.running_reused[4]$_DFF_P_",
    "u_stats.running_reused[5]$_DFF_P_",
    "u_stats.running_reused[6]$_DFF_P_",
    "u_stats.running_reused[7]$_DFF_P_",
    "u_stats.running_reused[8]$_DFF_P_",
    "u_stats.running_reused[9]$_DFF_P_",
    "u_stats.running_searched[0]$_DFF_P_",
    "u_stats.running_searched[10]$_DFF_P_",
    "u_stats.running_searched[11]$_DFF_P_",
    "u_stats.running_searched[12]$_DFF_P_",
    "u_stats.running_searched[13]$_DFF_P_",
    "u_stats.running_searched[14]$_DFF_P_",
    "u_stats.running_searched[15]$_DFF_P_",
    "u_stats.running_searched[16]$_DFF_P_",
    "u_stats.running_searched[17]$_DFF_P_",
    "u_stats.running_searched[18]$_DFF_P_",
    "u_stats.running_searched[19]$_DFF_P_",
    "u_stats.running_searched[1]$_DFF_P_",
    "u_stats.running_searched[20]$_DFF_P_",
    "u_stats.running_searched[2]$_DFF_P_",
    "u_stats.running_searched[3]$_DFF_P_",
    "u_stats.running_searched[4]$_DFF_P_",
    "u_stats.running_searched[5]$_DFF_P_",
    "u_stats.running_searched[6]$_DFF_P_",
    "u_stats.running_searched[7]$_DFF_P_",
    "u_stats.running_searched[8]$_DFF_P_",
    "u_stats.running_searched[9]$_DFF_P_",
    "_071222_",
    "_071223_",
    "_071226_",
    "_071228_",
    "_071229_",
    "_071230_",
    "_071231_",
    "_071232_",
    "_071233_",
    "_071234_",
    "_071235_",
    "_071236_",
    "_071237_",
    "_071238_",
    "_071239_",
    "_071240_",
    "_071241_",
    "_071242_",
    "_071243_",
    "_071244_",
    "_071245_",
    "_071246_",
    "_071247_",
    "_071248_",
    "_071249_",
    "_071251_",
    "_071252_",
    "_071253_",
    "_071254_",
    "_071255_",
    "_071257_",
    "_071258_",
    "_071259_",
    "_071275_",
    "_071276_",
    "_071309_",
    "_071667_",
    "_071668_",
    "_071669_",
    "_071700_",
    "_071704_",
    "_084823_",
    "_084999_",
    "_085026_",
    "_085027_",
    "_085028_",
    "_085029_",
    "_085030_",
    "_085031_",
    "_085032_",
    "_085033_",
    "_085034_",
    "_085035_",
    "_085036_",
    "_085037_",
    "_085038_",
    "_085039_",
    "_085040_",
    "_085041_",
    "_085042_",
    "_085043_",
    "_085044_",
    "_085045_",
    "_085046_",
    "_085047_",
    "_085048_",
    "_085049_",
    "_085050_",
    "_085051_",
    "_085052_",
    "_085053_",
    "_085054_",
    "_085055_",
    "_085056_",
    "_085065_",
    "_085066_",
    "_085067_",
    "_085068_",
    "_085069_",
    "_085070_",
    "_085091_",
    "_085092_",
    "_085099_",
    "_094546_",
    "_094547_",
    "_094548_",
    "_094549_",
    "_094550_",
    "_094737_",
    "_094852_",
    "_094853_",
    "_094854_",
    "_094855_",
    "_094856_",
    "_094857_",
    "_094858_",
    "_094859_",
    "_094860_",
    "_094861_",
    "_094862_",
    "_094863_",
    "_094864_",
    "_094865_",
    "_094866_",
    "_094867_",
    "_094868_",
    "_094869_",
    "_094870_",
    "_094871_",
    "_094872_",
    "_094873_",
    "_094874_",
    "_094875_",
    "_094876_",
    "_094877_",
    "_094878_",
    "_094879_",
    "_094880_",
    "_094881_",
    "_094882_",
    "_094883_",
    "_094884_",
    "_094885_",
    "_094886_",
    "_094887_",
    "_094888_",
    "_094889_",
    "_094890_",
    "_094891_",
    "_094892_",
    "_094893_",
    "_094894_",
    "_094895_",
    "_094896_",
    "_094965_",
    "_094972_",
    "_094973_",
    "_094974_",
    "_094975_",
    "_094976_",
    "_094977_",
    "_094978_",
    "_094979_",
    "_095012_",
    "_095013_",
    "_095014_",
    "_095015_",
    "_095016_",
    "_095017_",
    "_095018_",
    "_095019_",
    "_095020_",
    "_095021_",
    "_095022_",
    "_095023_",
    "_101809_",
    "_101875_",
    "_101876_",
    "_101877_",
    "_101878_",
    "_101908_",
    "_101914_",
    "_101915_",
    "_101916_",
    "_101956_",
    "_101957_",
    "_101958_",
    "_101959_",
    "_101960_",
    "_101961_",
    "_101962_",
    "_101963_",
    "_101964_",
    "_101965_",
    "_101966_",
    "_101967_",
    "_101968_",
    "_101996_",
    "_101997_",
    "_101998_",
    "_101999_",
    "_102000_",
    "_102001_",
    "_105211_",
    "_105212_",
    "_105239_",
    "_106396_",
    "_106397_",
    "_106398_",
    "_106399_",
    "_106400_",
    "_106401_",
    "rebuffer1939",
    "rebuffer2780",
    "rebuffer3078",
    "rebuffer7562",
    "rebuffer7563",
    "rebuffer7830",
    "rebuffer8194",
]
