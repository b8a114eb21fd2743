# Written by scripts/eco_frozen.py from the ECO's patch; the sign-off's rebuilt check
# compares it with the copy that the build writes.
# 726 cells that the change removes, then 5 flops that it adds.
[frozen]
except = [
  "_28678_",
  "_28685_",
  "_28687_",
  "_28688_",
  "_28689_",
  "_28690_",
  "_28691_",
  "_28692_",
  "_28693_",
  "_28694_",
  "_28695_",
  "_28696_",
  "_28697_",
  "_28698_",
  "_28700_",
  "_30477_",
  "_30479_",
  "_30480_",
  "_30481_",
  "_30482_",
  "_30483_",
  "_30484_",
  "_31325_",
  "_31327_",
  "_31329_",
  "_31330_",
  "_31333_",
  "_31336_",
  "_31339_",
  "_31340_",
  "_31341_",
  "_31342_",
  "_31343_",
  "_31344_",
  "_31345_",
  "_31347_",
  "_31348_",
  "_31349_",
  "_31351_",
  "_31352_",
  "_31353_",
  "_31354_",
  "_31356_",
  "_31361_",
  "_31362_",
  "_31363_",
  "_31364_",
  "_31366_",
  "_31367_",
  "_31368_",
  "_31373_",
  "_31374_",
  "_31378_",
  "_31379_",
  "_31383_",
  "_31384_",
  "_31388_",
  "_31389_",
  "_31395_",
  "_31397_",
  "_31398_",
  "_31399_",
  "_31401_",
  "_31402_",
  "_31403_",
  "_31405_",
  "_31406_",
  "_31407_",
  "_31409_",
  "_31410_",
  "_31411_",
  "_31413_",
  "_31414_",
  "_31415_",
  "_31417_",
  "_31418_",
  "_31419_",
  "_31421_",
  "_31422_",
  "_31423_",
  "_31425_",
  "_31426_",
  "_31427_",
  "_31429_",
  "_31430_",
  "_31431_",
  "_31435_",
  "_31437_",
  "_31438_",
  "_31439_",
  "_31441_",
  "_31442_",
  "_31443_",
  "_31445_",
  "_31446_",
  "_31450_",
  "_31452_",
  "_31453_",
  "_31454_",
  "_31455_",
  "_31457_",
  "_31458_",
  "_31462_",
  "_31464_",
  "_31465_",
  "_31466_",
  "_31468_",
  "_31469_",
  "_31470_",
  "_31472_",
  "_31473_",
  "_31474_",
  "_31481_",
  "_31483_",
  "_31484_",
  "_31485_",
  "_31487_",
  "_31488_",
  "_31508_",
  "_31512_",
  "_31516_",
  "_31520_",
  "_31525_",
  "_31529_",
  "_31532_",
  "_31533_",
  "_31537_",
  "_31542_",
  "_31546_",
  "_31551_",
  "_31555_",
  "_31559_",
  "_31563_",
  "_31568_",
  "_31573_",
  "_31578_",
  "_31582_",
  "_31586_",
  "_31588_",
  "_31589_",
  "_31590_",
  "_31594_",
  "_31598_",
  "_31602_",
  "_31606_",
  "_31611_",
  "_31612_",
  "_31614_",
  "_31615_",
  "_31616_",
  "_31617_",
  "_31622_",
  "_31624_",
  "_31625_",
  "_31626_",
  "_31631_",
  "_31635_",
  "_31639_",
  "_31650_",
  "_31651_",
  "_31652_",
  "_31653_",
  "_31654_",
  "_31657_",
  "_31660_",
  "_31661_",
  "_31663_",
  "_31665_",
  "_31668_",
  "_31670_",
  "_31673_",
  "_31674_",
  "_31675_",
  "_31676_",
  "_31677_",
  "_31678_",
  "_31679_",
  "_31680_",
  "_31681_",
  "_31682_",
  "_31683_",
  "_31684_",
  "_31685_",
  "_31686_",
  "_31687_",
  "_31688_",
  "_31689_",
  "_31690_",
  "_31691_",
  "_31692_",
  "_31693_",
  "_31694_",
  "_31695_",
  "_31696_",
  "_31700_",
  "_31703_",
  "_31704_",
  "_31705_",
  "_31706_",
  "_31707_",
  "_31708_",
  "_31709_",
  "_31710_",
  "_31711_",
  "_31712_",
  "_31713_",
  "_31714_",
  "_31715_",
  "_31716_",
  "_31717_",
  "_31719_",
  "_31720_",
  "_31721_",
  "_31722_",
  "_31723_",
  "_31724_",
  "_31725_",
  "_31728_",
  "_31729_",
  "_31730_",
  "_31731_",
  "_31732_",
  "_31733_",
  "_31734_",
  "_31735_",
  "_31736_",
  "_31737_",
  "_31738_",
  "_31739_",
  "_31740_",
  "_31741_",
  "_31742_",
  "_31744_",
  "_31747_",
  "_31750_",
  "_31751_",
  "_31753_",
  "_31755_",
  "_31758_",
  "_31760_",
  "_31763_",
  "_31764_",
  "_31765_",
  "_31766_",
  "_31767_",
  "_31768_",
  "_31769_",
  "_31770_",
  "_31771_",
  "_31772_",
  "_31774_",
  "_31775_",
  "_31776_",
  "_31777_",
  "_31778_",
  "_31779_",
  "_31780_",
  "_31781_",
  "_31782_",
  "_31784_",
  "_31785_",
  "_31786_",
  "_31787_",
  "_31788_",
  "_31790_",
  "_31791_",
  "_31795_",
  "_31798_",
  "_31799_",
  "_31800_",
  "_31801_",
  "_31802_",
  "_31803_",
  "_31804_",
  "_31805_",
  "_31806_",
  "_31807_",
  "_31808_",
  "_31809_",
  "_31810_",
  "_31811_",
  "_31812_",
  "_31814_",
  "_31815_",
  "_31816_",
  "_31817_",
  "_31818_",
  "_31819_",
  "_31820_",
  "_31823_",
  "_31824_",
  "_31825_",
  "_31826_",
  "_31827_",
  "_31828_",
  "_31829_",
  "_31830_",
  "_31831_",
  "_31832_",
  "_31833_",
  "_31834_",
  "_31835_",
  "_31836_",
  "_31838_",
  "_31841_",
  "_31844_",
  "_31845_",
  "_31846_",
  "_31847_",
  "_31848_",
  "_31849_",
  "_31850_",
  "_31851_",
  "_31852_",
  "_31853_",
  "_31854_",
  "_31855_",
  "_31856_",
  "_31857_",
  "_31861_",
  "_31862_",
  "_31863_",
  "_31865_",
  "_31868_",
  "_31869_",
  "_31870_",
  "_31871_",
  "_31872_",
  "_31873_",
  "_31874_",
  "_31876_",
  "_31877_",
  "_31878_",
  "_31879_",
  "_31880_",
  "_31882_",
  "_31884_",
  "_31885_",
  "_31886_",
  "_31887_",
  "_31888_",
  "_31889_",
  "_31890_",
  "_31891_",
  "_31892_",
  "_31893_",
  "_31894_",
  "_31895_",
  "_31896_",
  "_31897_",
  "_31898_",
  "_31899_",
  "_31900_",
  "_31901_",
  "_31903_",
  "_31906_",
  "_31907_",
  "_31908_",
  "_31909_",
  "_31910_",
  "_31911_",
  "_31912_",
  "_31913_",
  "_31914_",
  "_31916_",
  "_31917_",
  "_31918_",
  "_31920_",
  "_31923_",
  "_31925_",
  "_31927_",
  "_31929_",
  "_31933_",
  "_31935_",
  "_31939_",
  "_31941_",
  "_31944_",
  "_31947_",
  "_31948_",
  "_31949_",
  "_31952_",
  "_31953_",
  "_31954_",
  "_31955_",
  "_31958_",
  "_31960_",
  "_31961_",
  "_31962_",
  "_31963_",
  "_31964_",
  "_31965_",
  "_31966_",
  "_31967_",
  "_31968_",
  "_31969_",
  "_31970_",
  "_31971_",
  "_31972_",
  "_31973_",
  "_31974_",
  "_31975_",
  "_31976_",
  "_31978_",
  "_31979_",
  "_31983_",
  "_31984_",
  "_31986_",
  "_31987_",
  "_31988_",
  "_31989_",
  "_31990_",
  "_31991_",
  "_31992_",
  "_31993_",
  "_31994_",
  "_31995_",
  "_31996_",
  "_31997_",
  "_31998_",
  "_32001_",
  "_32002_",
  "_32004_",
  "_32006_",
  "_32007_",
  "_32008_",
  "_32010_",
  "_32013_",
  "_32015_",
  "_32016_",
  "_32018_",
  "_32020_",
  "_32022_",
  "_32023_",
  "_32024_",
  "_32025_",
  "_32026_",
  "_32027_",
  "_32028_",
  "_32029_",
  "_32030_",
  "_32031_",
  "_32032_",
  "_32033_",
  "_32034_",
  "_32035_",
  "_32036_",
  "_32037_",
  "_32038_",
  "_32039_",
  "_32040_",
  "_32041_",
  "_32042_",
  "_32043_",
  "_32044_",
  "_32045_",
  "_32046_",
  "_32047_",
  "_32048_",
  "_32049_",
  "_32050_",
  "_32051_",
  "_32052_",
  "_32053_",
  "_32054_",
  "_32055_",
  "_32056_",
  "_32057_",
  "_32058_",
  "_32059_",
  "_32060_",
  "_32061_",
  "_32062_",
  "_32063_",
  "_32064_",
  "_32065_",
  "_32066_",
  "_32067_",
  "_32068_",
  "_32069_",
  "_32070_",
  "_32071_",
  "_32072_",
  "_32073_",
  "_32074_",
  "_32075_",
  "_32076_",
  "_32077_",
  "_32078_",
  "_32079_",
  "_32080_",
  "_32081_",
  "_32082_",
  "_32083_",
  "_32084_",
  "_32085_",
  "_32086_",
  "_40440_",
  "_40442_",
  "_40447_",
  "_40498_",
  "load_slew34922",
  "load_slew34923",
  "load_slew38857",
  "load_slew38858",
  "load_slew39011",
  "load_slew39055",
  "load_slew39056",
  "load_slew39057",
  "load_slew39058",
  "load_slew39495",
  "load_slew39549",
  "load_slew39559",
  "load_slew39560",
  "load_slew39561",
  "load_slew39562",
  "load_slew39563",
  "load_slew39564",
  "load_slew39565",
  "load_slew39566",
  "load_slew39567",
  "load_slew39568",
  "load_slew39569",
  "load_slew39572",
  "load_slew39574",
  "load_slew39575",
  "load_slew39579",
  "load_slew39584",
  "load_slew39585",
  "load_slew42338",
  "load_slew42339",
  "rebuffer12634",
  "rebuffer12637",
  "rebuffer12645",
  "rebuffer16049",
  "rebuffer19160",
  "rebuffer19232",
  "rebuffer19233",
  "rebuffer19234",
  "rebuffer19239",
  "rebuffer20009",
  "rebuffer20023",
  "rebuffer20030",
  "rebuffer20031",
  "rebuffer20032",
  "rebuffer20033",
  "rebuffer20034",
  "rebuffer20036",
  "rebuffer20038",
  "rebuffer20044",
  "rebuffer21007",
  "rebuffer21063",
  "rebuffer21064",
  "rebuffer21065",
  "rebuffer21068",
  "rebuffer21069",
  "rebuffer21074",
  "rebuffer21075",
  "rebuffer21076",
  "rebuffer21077",
  "rebuffer21078",
  "rebuffer21079",
  "rebuffer21741",
  "rebuffer21788",
  "rebuffer21792",
  "rebuffer21796",
  "rebuffer21854",
  "rebuffer21919",
  "rebuffer21921",
  "rebuffer21922",
  "rebuffer21924",
  "rebuffer21927",
  "rebuffer21928",
  "rebuffer21929",
  "rebuffer21930",
  "rebuffer21931",
  "rebuffer21932",
  "rebuffer21933",
  "rebuffer21934",
  "rebuffer21935",
  "rebuffer21936",
  "rebuffer21937",
  "rebuffer21938",
  "rebuffer21940",
  "rebuffer21942",
  "rebuffer21947",
  "rebuffer22097",
  "rebuffer22098",
  "rebuffer22099",
  "rebuffer22107",
  "rebuffer22108",
  "rebuffer22113",
  "rebuffer22191",
  "rebuffer22192",
  "rebuffer22199",
  "rebuffer22204",
  "rebuffer22205",
  "rebuffer22255",
  "rebuffer22258",
  "rebuffer22259",
  "rebuffer22260",
  "rebuffer22261",
  "rebuffer22279",
  "rebuffer22286",
  "rebuffer22288",
  "rebuffer22290",
  "rebuffer22291",
  "rebuffer22307",
  "rebuffer22312",
  "rebuffer22313",
  "rebuffer22314",
  "rebuffer22316",
  "rebuffer22317",
  "rebuffer22319",
  "rebuffer22321",
  "rebuffer22322",
  "rebuffer22325",
  "rebuffer22326",
  "rebuffer22342",
  "rebuffer22344",
  "rebuffer22349",
  "rebuffer22351",
  "rebuffer22354",
  "rebuffer22355",
  "rebuffer22358",
  "rebuffer22359",
  "rebuffer22361",
  "rebuffer22363",
  "rebuffer22374",
  "rebuffer22376",
  "rebuffer22377",
  "rebuffer22379",
  "rebuffer22381",
  "rebuffer22383",
  "rebuffer22384",
  "rebuffer22386",
  "rebuffer22388",
  "rebuffer22390",
  "rebuffer22391",
  "rebuffer22393",
  "rebuffer22394",
  "rebuffer22397",
  "rebuffer22398",
  "rebuffer22400",
  "rebuffer22404",
  "rebuffer22405",
  "rebuffer22406",
  "rebuffer22409",
  "rebuffer22411",
  "rebuffer22412",
  "rebuffer24437",
  "rebuffer29255",
  "rebuffer29256",
  "rebuffer29271",
  "rebuffer29272",
  "rebuffer29273",
  "rebuffer29274",
  "rebuffer29275",
  "rebuffer29276",
  "rebuffer29277",
  "rebuffer29281",
  "rebuffer29282",
  "rebuffer29287",
  "rebuffer29288",
  "rebuffer29289",
  "rebuffer29298",
  "rebuffer29299",
  "rebuffer29301",
  "rebuffer29312",
  "rebuffer29313",
  "rebuffer29314",
  "rebuffer29315",
  "rebuffer29317",
  "rebuffer29318",
  "rebuffer29319",
  "rebuffer29320",
  "rebuffer29321",
  "rebuffer29322",
  "rebuffer29323",
  "rebuffer29324",
  "rebuffer29325",
  "rebuffer29332",
  "rebuffer29333",
  "rebuffer29334",
  "rebuffer29340",
  "rebuffer29342",
  "rebuffer29343",
  "rebuffer29345",
  "rebuffer29346",
  "rebuffer29358",
  "rebuffer29359",
  "rebuffer29360",
  "rebuffer29361",
  "rebuffer29362",
  "rebuffer29368",
  "rebuffer29371",
  "rebuffer29372",
  "rebuffer29373",
  "rebuffer29374",
  "rebuffer29377",
  "rebuffer29378",
  "rebuffer29382",
  "rebuffer40912",
  "rebuffer40916",
  "rebuffer40922",
  "rebuffer40937",
  "rebuffer40940",
  "rebuffer40942",
  "rebuffer40949",
  "rebuffer40950",
  "rebuffer40969",
  "rebuffer41463",
  "rebuffer41464",
  "rebuffer41466",
  "rebuffer45788",
  "rebuffer45829",
  "rebuffer46434",
  "rebuffer50119",
  "rebuffer6311",
  "rebuffer6315",
  "rebuffer6316",
  "rebuffer674",
  "rebuffer680",
  "rebuffer787",
  "rebuffer789",
  "rebuffer790",
  "u_apb_regs.clear$_DFFE_PP_",
  "u_apb_regs.clear[0]$_DFFE_PP_",
  "u_apb_regs.clear[1]$_DFFE_PP_",
  "u_apb_regs.clear[2]$_DFFE_PP_",
  "u_apb_regs.clear[3]$_DFFE_PP_",
  "u_apb_regs.clear[4]$_DFFE_PP_",
]
