# Written by scripts/eco_frozen.py from the ECO's patch; the sign-off's rebuilt check
# compares it with the copy that the build writes.
# 1261 cells that the change removes, then 5 flops that it adds.
[frozen]
except = [
  "_28677_",
  "_28678_",
  "_28679_",
  "_28680_",
  "_28681_",
  "_28682_",
  "_28683_",
  "_28684_",
  "_28685_",
  "_28686_",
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
  "_28699_",
  "_28700_",
  "_30477_",
  "_30479_",
  "_30480_",
  "_30481_",
  "_30482_",
  "_30483_",
  "_30484_",
  "_30827_",
  "_30828_",
  "_30830_",
  "_30831_",
  "_31106_",
  "_31321_",
  "_31324_",
  "_31325_",
  "_31326_",
  "_31327_",
  "_31328_",
  "_31329_",
  "_31330_",
  "_31333_",
  "_31334_",
  "_31335_",
  "_31336_",
  "_31337_",
  "_31338_",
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
  "_31350_",
  "_31351_",
  "_31352_",
  "_31353_",
  "_31354_",
  "_31355_",
  "_31356_",
  "_31357_",
  "_31358_",
  "_31359_",
  "_31360_",
  "_31361_",
  "_31362_",
  "_31363_",
  "_31364_",
  "_31365_",
  "_31366_",
  "_31367_",
  "_31368_",
  "_31369_",
  "_31371_",
  "_31372_",
  "_31373_",
  "_31374_",
  "_31375_",
  "_31377_",
  "_31378_",
  "_31379_",
  "_31380_",
  "_31382_",
  "_31383_",
  "_31384_",
  "_31386_",
  "_31387_",
  "_31388_",
  "_31389_",
  "_31390_",
  "_31391_",
  "_31392_",
  "_31393_",
  "_31394_",
  "_31395_",
  "_31396_",
  "_31397_",
  "_31398_",
  "_31399_",
  "_31400_",
  "_31401_",
  "_31402_",
  "_31403_",
  "_31404_",
  "_31405_",
  "_31406_",
  "_31407_",
  "_31408_",
  "_31409_",
  "_31410_",
  "_31411_",
  "_31412_",
  "_31413_",
  "_31414_",
  "_31415_",
  "_31416_",
  "_31417_",
  "_31418_",
  "_31419_",
  "_31420_",
  "_31421_",
  "_31422_",
  "_31423_",
  "_31424_",
  "_31425_",
  "_31426_",
  "_31427_",
  "_31428_",
  "_31429_",
  "_31430_",
  "_31431_",
  "_31432_",
  "_31433_",
  "_31434_",
  "_31435_",
  "_31436_",
  "_31437_",
  "_31438_",
  "_31439_",
  "_31440_",
  "_31441_",
  "_31442_",
  "_31443_",
  "_31444_",
  "_31445_",
  "_31446_",
  "_31447_",
  "_31448_",
  "_31449_",
  "_31450_",
  "_31451_",
  "_31452_",
  "_31453_",
  "_31454_",
  "_31455_",
  "_31456_",
  "_31457_",
  "_31458_",
  "_31459_",
  "_31460_",
  "_31461_",
  "_31462_",
  "_31463_",
  "_31464_",
  "_31465_",
  "_31466_",
  "_31467_",
  "_31468_",
  "_31469_",
  "_31470_",
  "_31471_",
  "_31472_",
  "_31473_",
  "_31474_",
  "_31475_",
  "_31477_",
  "_31478_",
  "_31479_",
  "_31480_",
  "_31481_",
  "_31482_",
  "_31483_",
  "_31484_",
  "_31485_",
  "_31487_",
  "_31488_",
  "_31492_",
  "_31494_",
  "_31495_",
  "_31496_",
  "_31497_",
  "_31498_",
  "_31499_",
  "_31500_",
  "_31501_",
  "_31502_",
  "_31503_",
  "_31504_",
  "_31506_",
  "_31507_",
  "_31508_",
  "_31509_",
  "_31510_",
  "_31511_",
  "_31512_",
  "_31513_",
  "_31514_",
  "_31515_",
  "_31516_",
  "_31517_",
  "_31518_",
  "_31519_",
  "_31520_",
  "_31521_",
  "_31522_",
  "_31523_",
  "_31524_",
  "_31525_",
  "_31526_",
  "_31527_",
  "_31528_",
  "_31529_",
  "_31530_",
  "_31531_",
  "_31532_",
  "_31533_",
  "_31534_",
  "_31535_",
  "_31536_",
  "_31537_",
  "_31538_",
  "_31539_",
  "_31540_",
  "_31541_",
  "_31542_",
  "_31543_",
  "_31544_",
  "_31545_",
  "_31546_",
  "_31547_",
  "_31548_",
  "_31549_",
  "_31550_",
  "_31551_",
  "_31552_",
  "_31553_",
  "_31554_",
  "_31555_",
  "_31556_",
  "_31557_",
  "_31558_",
  "_31559_",
  "_31560_",
  "_31561_",
  "_31562_",
  "_31563_",
  "_31564_",
  "_31565_",
  "_31566_",
  "_31567_",
  "_31568_",
  "_31569_",
  "_31570_",
  "_31571_",
  "_31572_",
  "_31573_",
  "_31574_",
  "_31575_",
  "_31576_",
  "_31577_",
  "_31578_",
  "_31579_",
  "_31580_",
  "_31581_",
  "_31582_",
  "_31583_",
  "_31584_",
  "_31585_",
  "_31586_",
  "_31587_",
  "_31588_",
  "_31589_",
  "_31590_",
  "_31591_",
  "_31592_",
  "_31593_",
  "_31594_",
  "_31595_",
  "_31596_",
  "_31597_",
  "_31598_",
  "_31599_",
  "_31600_",
  "_31601_",
  "_31602_",
  "_31603_",
  "_31604_",
  "_31605_",
  "_31606_",
  "_31607_",
  "_31608_",
  "_31609_",
  "_31610_",
  "_31611_",
  "_31612_",
  "_31613_",
  "_31614_",
  "_31615_",
  "_31616_",
  "_31617_",
  "_31618_",
  "_31619_",
  "_31620_",
  "_31621_",
  "_31622_",
  "_31623_",
  "_31624_",
  "_31625_",
  "_31626_",
  "_31627_",
  "_31628_",
  "_31629_",
  "_31630_",
  "_31631_",
  "_31632_",
  "_31633_",
  "_31634_",
  "_31635_",
  "_31636_",
  "_31637_",
  "_31638_",
  "_31639_",
  "_31649_",
  "_31650_",
  "_31651_",
  "_31652_",
  "_31653_",
  "_31654_",
  "_31655_",
  "_31656_",
  "_31657_",
  "_31658_",
  "_31659_",
  "_31660_",
  "_31661_",
  "_31662_",
  "_31663_",
  "_31664_",
  "_31665_",
  "_31666_",
  "_31667_",
  "_31668_",
  "_31669_",
  "_31670_",
  "_31671_",
  "_31672_",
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
  "_31697_",
  "_31698_",
  "_31699_",
  "_31700_",
  "_31701_",
  "_31702_",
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
  "_31718_",
  "_31719_",
  "_31720_",
  "_31721_",
  "_31722_",
  "_31723_",
  "_31724_",
  "_31725_",
  "_31726_",
  "_31727_",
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
  "_31743_",
  "_31744_",
  "_31745_",
  "_31746_",
  "_31747_",
  "_31748_",
  "_31749_",
  "_31750_",
  "_31751_",
  "_31752_",
  "_31753_",
  "_31754_",
  "_31755_",
  "_31756_",
  "_31757_",
  "_31758_",
  "_31759_",
  "_31760_",
  "_31761_",
  "_31762_",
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
  "_31773_",
  "_31774_",
  "_31775_",
  "_31776_",
  "_31777_",
  "_31778_",
  "_31779_",
  "_31780_",
  "_31781_",
  "_31782_",
  "_31783_",
  "_31784_",
  "_31785_",
  "_31786_",
  "_31787_",
  "_31788_",
  "_31789_",
  "_31790_",
  "_31791_",
  "_31792_",
  "_31793_",
  "_31794_",
  "_31795_",
  "_31796_",
  "_31797_",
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
  "_31813_",
  "_31814_",
  "_31815_",
  "_31816_",
  "_31817_",
  "_31818_",
  "_31819_",
  "_31820_",
  "_31821_",
  "_31822_",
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
  "_31837_",
  "_31838_",
  "_31839_",
  "_31840_",
  "_31841_",
  "_31842_",
  "_31843_",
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
  "_31858_",
  "_31859_",
  "_31860_",
  "_31861_",
  "_31862_",
  "_31863_",
  "_31864_",
  "_31865_",
  "_31866_",
  "_31867_",
  "_31868_",
  "_31869_",
  "_31870_",
  "_31871_",
  "_31872_",
  "_31873_",
  "_31874_",
  "_31875_",
  "_31876_",
  "_31877_",
  "_31878_",
  "_31879_",
  "_31880_",
  "_31881_",
  "_31882_",
  "_31883_",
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
  "_31902_",
  "_31903_",
  "_31904_",
  "_31905_",
  "_31906_",
  "_31907_",
  "_31908_",
  "_31909_",
  "_31910_",
  "_31911_",
  "_31912_",
  "_31913_",
  "_31914_",
  "_31915_",
  "_31916_",
  "_31917_",
  "_31918_",
  "_31919_",
  "_31920_",
  "_31921_",
  "_31922_",
  "_31923_",
  "_31924_",
  "_31925_",
  "_31926_",
  "_31927_",
  "_31928_",
  "_31929_",
  "_31932_",
  "_31933_",
  "_31934_",
  "_31935_",
  "_31937_",
  "_31938_",
  "_31939_",
  "_31940_",
  "_31941_",
  "_31942_",
  "_31943_",
  "_31944_",
  "_31945_",
  "_31946_",
  "_31947_",
  "_31948_",
  "_31949_",
  "_31950_",
  "_31951_",
  "_31952_",
  "_31953_",
  "_31954_",
  "_31955_",
  "_31956_",
  "_31957_",
  "_31958_",
  "_31959_",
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
  "_31977_",
  "_31978_",
  "_31979_",
  "_31980_",
  "_31981_",
  "_31982_",
  "_31983_",
  "_31984_",
  "_31985_",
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
  "_31999_",
  "_32000_",
  "_32001_",
  "_32002_",
  "_32003_",
  "_32004_",
  "_32005_",
  "_32006_",
  "_32007_",
  "_32008_",
  "_32009_",
  "_32010_",
  "_32011_",
  "_32012_",
  "_32013_",
  "_32014_",
  "_32015_",
  "_32016_",
  "_32017_",
  "_32018_",
  "_32019_",
  "_32020_",
  "_32021_",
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
  "load_slew34337",
  "load_slew34338",
  "load_slew34862",
  "load_slew34922",
  "load_slew34923",
  "load_slew37919",
  "load_slew38040",
  "load_slew38458",
  "load_slew38545",
  "load_slew38856",
  "load_slew38857",
  "load_slew38858",
  "load_slew38966",
  "load_slew39011",
  "load_slew39012",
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
  "load_slew43893",
  "load_slew49088",
  "load_slew50147",
  "load_slew51200",
  "rebuffer12563",
  "rebuffer12628",
  "rebuffer12629",
  "rebuffer12630",
  "rebuffer12632",
  "rebuffer12633",
  "rebuffer12634",
  "rebuffer12637",
  "rebuffer12641",
  "rebuffer12645",
  "rebuffer13418",
  "rebuffer16049",
  "rebuffer18539",
  "rebuffer18540",
  "rebuffer18542",
  "rebuffer18543",
  "rebuffer18544",
  "rebuffer18545",
  "rebuffer18546",
  "rebuffer18547",
  "rebuffer18548",
  "rebuffer18549",
  "rebuffer18551",
  "rebuffer18552",
  "rebuffer19160",
  "rebuffer19224",
  "rebuffer19225",
  "rebuffer19227",
  "rebuffer19231",
  "rebuffer19232",
  "rebuffer19233",
  "rebuffer19234",
  "rebuffer19235",
  "rebuffer19238",
  "rebuffer19239",
  "rebuffer19999",
  "rebuffer20000",
  "rebuffer20002",
  "rebuffer20004",
  "rebuffer20009",
  "rebuffer20010",
  "rebuffer20011",
  "rebuffer20012",
  "rebuffer20016",
  "rebuffer20017",
  "rebuffer20021",
  "rebuffer20023",
  "rebuffer20027",
  "rebuffer20028",
  "rebuffer20029",
  "rebuffer20030",
  "rebuffer20031",
  "rebuffer20032",
  "rebuffer20033",
  "rebuffer20034",
  "rebuffer20036",
  "rebuffer20038",
  "rebuffer20040",
  "rebuffer20044",
  "rebuffer21007",
  "rebuffer21062",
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
  "rebuffer21794",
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
  "rebuffer21943",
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
  "rebuffer22203",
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
  "rebuffer22305",
  "rebuffer22307",
  "rebuffer22312",
  "rebuffer22313",
  "rebuffer22314",
  "rebuffer22316",
  "rebuffer22317",
  "rebuffer22318",
  "rebuffer22319",
  "rebuffer22321",
  "rebuffer22322",
  "rebuffer22325",
  "rebuffer22326",
  "rebuffer22342",
  "rebuffer22344",
  "rebuffer22345",
  "rebuffer22348",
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
  "rebuffer24390",
  "rebuffer24437",
  "rebuffer24806",
  "rebuffer24866",
  "rebuffer24979",
  "rebuffer24980",
  "rebuffer24982",
  "rebuffer24984",
  "rebuffer24987",
  "rebuffer24989",
  "rebuffer24993",
  "rebuffer29041",
  "rebuffer29073",
  "rebuffer29075",
  "rebuffer29076",
  "rebuffer29078",
  "rebuffer29233",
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
  "rebuffer39823",
  "rebuffer39825",
  "rebuffer39826",
  "rebuffer39827",
  "rebuffer39828",
  "rebuffer39829",
  "rebuffer39830",
  "rebuffer39831",
  "rebuffer39832",
  "rebuffer39833",
  "rebuffer40736",
  "rebuffer40737",
  "rebuffer40738",
  "rebuffer40781",
  "rebuffer40782",
  "rebuffer40783",
  "rebuffer40785",
  "rebuffer40826",
  "rebuffer40827",
  "rebuffer40828",
  "rebuffer40868",
  "rebuffer40869",
  "rebuffer40897",
  "rebuffer40908",
  "rebuffer40912",
  "rebuffer40916",
  "rebuffer40922",
  "rebuffer40937",
  "rebuffer40940",
  "rebuffer40942",
  "rebuffer40949",
  "rebuffer40950",
  "rebuffer40969",
  "rebuffer41457",
  "rebuffer41463",
  "rebuffer41464",
  "rebuffer41466",
  "rebuffer44859",
  "rebuffer44879",
  "rebuffer44881",
  "rebuffer44887",
  "rebuffer45466",
  "rebuffer45788",
  "rebuffer45829",
  "rebuffer46434",
  "rebuffer46464",
  "rebuffer46518",
  "rebuffer46540",
  "rebuffer46928",
  "rebuffer47081",
  "rebuffer50119",
  "rebuffer512",
  "rebuffer513",
  "rebuffer515",
  "rebuffer516",
  "rebuffer517",
  "rebuffer518",
  "rebuffer52",
  "rebuffer522",
  "rebuffer523",
  "rebuffer526",
  "rebuffer527",
  "rebuffer529",
  "rebuffer53",
  "rebuffer533",
  "rebuffer543",
  "rebuffer545",
  "rebuffer546",
  "rebuffer547",
  "rebuffer548",
  "rebuffer549",
  "rebuffer55",
  "rebuffer551",
  "rebuffer552",
  "rebuffer553",
  "rebuffer554",
  "rebuffer556",
  "rebuffer557",
  "rebuffer558",
  "rebuffer559",
  "rebuffer56",
  "rebuffer560",
  "rebuffer561",
  "rebuffer562",
  "rebuffer564",
  "rebuffer565",
  "rebuffer566",
  "rebuffer567",
  "rebuffer568",
  "rebuffer569",
  "rebuffer57",
  "rebuffer570",
  "rebuffer571",
  "rebuffer574",
  "rebuffer576",
  "rebuffer578",
  "rebuffer579",
  "rebuffer58",
  "rebuffer580",
  "rebuffer582",
  "rebuffer583",
  "rebuffer588",
  "rebuffer589",
  "rebuffer59",
  "rebuffer590",
  "rebuffer592",
  "rebuffer594",
  "rebuffer595",
  "rebuffer597",
  "rebuffer598",
  "rebuffer599",
  "rebuffer60",
  "rebuffer600",
  "rebuffer601",
  "rebuffer602",
  "rebuffer604",
  "rebuffer605",
  "rebuffer606",
  "rebuffer607",
  "rebuffer608",
  "rebuffer61",
  "rebuffer610",
  "rebuffer611",
  "rebuffer612",
  "rebuffer615",
  "rebuffer616",
  "rebuffer617",
  "rebuffer618",
  "rebuffer619",
  "rebuffer62",
  "rebuffer620",
  "rebuffer621",
  "rebuffer622",
  "rebuffer623",
  "rebuffer624",
  "rebuffer625",
  "rebuffer626",
  "rebuffer627",
  "rebuffer628",
  "rebuffer629",
  "rebuffer63",
  "rebuffer630",
  "rebuffer631",
  "rebuffer6310",
  "rebuffer6311",
  "rebuffer6312",
  "rebuffer6313",
  "rebuffer6314",
  "rebuffer6315",
  "rebuffer6316",
  "rebuffer6317",
  "rebuffer632",
  "rebuffer633",
  "rebuffer634",
  "rebuffer635",
  "rebuffer636",
  "rebuffer637",
  "rebuffer638",
  "rebuffer64",
  "rebuffer640",
  "rebuffer641",
  "rebuffer642",
  "rebuffer643",
  "rebuffer645",
  "rebuffer646",
  "rebuffer647",
  "rebuffer649",
  "rebuffer65",
  "rebuffer652",
  "rebuffer654",
  "rebuffer655",
  "rebuffer656",
  "rebuffer657",
  "rebuffer658",
  "rebuffer659",
  "rebuffer66",
  "rebuffer664",
  "rebuffer665",
  "rebuffer667",
  "rebuffer668",
  "rebuffer669",
  "rebuffer67",
  "rebuffer670",
  "rebuffer671",
  "rebuffer673",
  "rebuffer674",
  "rebuffer675",
  "rebuffer677",
  "rebuffer678",
  "rebuffer679",
  "rebuffer680",
  "rebuffer681",
  "rebuffer682",
  "rebuffer683",
  "rebuffer684",
  "rebuffer685",
  "rebuffer687",
  "rebuffer691",
  "rebuffer787",
  "rebuffer789",
  "rebuffer790",
  "rebuffer792",
  "rebuffer798",
  "u_apb_regs.clear$_DFFE_PP_",
  "u_apb_regs.clear[0]$_DFFE_PP_",
  "u_apb_regs.clear[1]$_DFFE_PP_",
  "u_apb_regs.clear[2]$_DFFE_PP_",
  "u_apb_regs.clear[3]$_DFFE_PP_",
  "u_apb_regs.clear[4]$_DFFE_PP_",
]
