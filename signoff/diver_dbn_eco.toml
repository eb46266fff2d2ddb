include = "signoff/diver_dbn.limits.toml"
design = "design.json"
patience = 3

[vars]
eco_build = "build/diver_dbn_eco"
kit = "build/kit_update/flow/platforms/ihp-sg13g2"

# The synthesized netlist is the signed-off one with each banned cell renamed
# to its replacement, as the ECO writes it, so that the updated Liberty reads it.
[files]
synth = "$eco_build/1_synth.v"
odb = "$eco_build/7_finish.odb"
gds = "$eco_build/7_finish.gds"

# The kit update: cell Liberty without the banned cells, and extraction rules
# with the capacitance of Metal1 to Metal5 raised by 12%. The rules keep the
# kit's file name, so that sign-off spreads them for the slow and fast corners
# as it does the kit's own.
[[corner]]
name = "slow_1p08V_125C"
lib = ["$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
rcx = "$kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = ["$kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
rcx = "$kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
rcx = "$kit/IHP_rcx_patterns.rules"

# The ECO starts from the signed-off database and keeps its ports, pins,
# outline and the places of its cells. The exceptions are the start cells
# that the ECO moved, as its instance report lists them.
[frozen]
start = "build/diver_dbn/7_finish.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the banned sg13g2_nand2b_1 and sg13g2_nor2b_1 become their wider drive-2 cells, and where a replacement did not fit in place the legaliser moved it to the nearest free sites, as it did cells that repair sized up; every other start cell keeps its place. make eco_except writes this list from the ECO's instance report"
except = [
  "_36785_", "_36844_", "_36866_", "_36877_", "_36900_", "_36903_", "_36949_", "_36956_",
  "_36977_", "_36996_", "_36998_", "_37059_", "_37076_", "_37110_", "_37146_", "_37197_",
  "_37324_", "_37638_", "_37644_", "_37646_", "_37736_", "_37931_", "_38019_", "_38121_",
  "_38130_", "_38157_", "_38162_", "_38171_", "_38210_", "_38240_", "_38245_", "_38254_",
  "_38303_", "_38323_", "_38347_", "_38353_", "_38368_", "_38372_", "_38435_", "_38442_",
  "_38483_", "_38658_", "_38716_", "_38770_", "_38851_", "_38994_", "_39102_", "_39147_",
  "_39161_", "_39190_", "_39241_", "_39402_", "_39417_", "_39430_", "_39432_", "_39479_",
  "_39514_", "_39603_", "_39612_", "_39618_", "_39872_", "_40028_", "_40032_", "_40053_",
  "_40123_", "_40136_", "_40141_", "_40178_", "_40181_", "_40201_", "_40227_", "_40266_",
  "_40512_", "_40684_", "_40715_", "_40756_", "_40776_", "_40831_", "_40851_", "_40856_",
  "_40956_", "_40977_", "_40979_", "_41050_", "_41143_", "_41150_", "_41158_", "_41180_",
  "_41218_", "_41224_", "_41241_", "_41267_", "_41280_", "_41281_", "_41289_", "_41372_",
  "_41440_", "_41464_", "_41468_", "_41471_", "_41485_", "_41490_", "_41608_", "_41723_",
  "_41801_", "_41883_", "_41937_", "_41967_", "_42088_", "_42101_", "_42187_", "_42221_",
  "_42250_", "_42267_", "_42294_", "_42300_", "_42317_", "_42319_", "_42373_", "_42394_",
  "_42447_", "_42450_", "_42457_", "_42468_", "_42470_", "_42478_", "_42502_", "_42513_",
  "_42540_", "_42727_", "_42742_", "_42747_", "_42833_", "_42908_", "_42910_", "_42929_",
  "_42996_", "_43065_", "_43082_", "_43123_", "_43126_", "_43262_", "_43279_", "_43331_",
  "_43404_", "_43428_", "_43473_", "_43745_", "_43873_", "_43979_", "_44116_", "_44168_",
  "_44181_", "_44233_", "_44250_", "_44278_", "_44324_", "_44340_", "_44350_", "_44365_",
  "_44445_", "_44551_", "_44593_", "_44690_", "_44726_", "_44842_", "_44858_", "_44871_",
  "_44872_", "_45033_", "_45098_", "_45224_", "_45229_", "_45230_", "_45239_", "_45260_",
  "_45347_", "_45353_", "_45356_", "_45383_", "_45388_", "_45397_", "_45443_", "_45446_",
  "_45469_", "_45513_", "_45518_", "_45527_", "_45574_", "_45595_", "_45731_", "_45785_",
  "_45798_", "_45866_", "_45940_", "_46001_", "_46023_", "_46031_", "_46067_", "_46072_",
  "_46081_", "_46102_", "_46116_", "_46123_", "_46138_", "_46175_", "_46211_", "_46281_",
  "_46344_", "_46382_", "_46428_", "_46432_", "_46502_", "_46641_", "_46671_", "_46693_",
  "_46731_", "_46740_", "_46765_", "_46787_", "_46794_", "_46795_", "_46881_", "_46919_",
  "_46928_", "_46953_", "_47012_", "_47022_", "_47062_", "_47084_", "_47093_", "_47118_",
  "_47123_", "_47135_", "_47144_", "_47147_", "_47149_", "_47153_", "_47157_", "_47161_",
  "_47164_", "_47170_", "_47175_", "_47178_", "_47195_", "_47242_", "_47275_", "_47280_",
  "_47282_", "_47708_", "_47738_", "_47739_", "_47791_", "_47827_", "_47933_", "_47966_",
  "_47978_", "_48010_", "_48034_", "_48035_", "_48607_", "_49513_", "_49524_", "_49528_",
  "_49529_", "_49531_", "_49534_", "_49645_", "_49654_", "_49689_", "_49878_", "_49886_",
  "_49888_", "_49894_", "_49921_", "_49934_", "_50082_", "_50088_", "_50115_", "_50119_",
  "_50217_", "_50291_", "_50360_", "_50370_", "_50397_", "_50409_", "_50415_", "_50423_",
  "_50441_", "_50457_", "_50470_", "_50475_", "_50479_", "_50485_", "_50524_", "_50527_",
  "_50557_", "_50566_", "_50570_", "_50574_", "_50590_", "_50632_", "_50688_", "_50713_",
  "_50732_", "_50772_", "_50807_", "_50845_", "_50851_", "_50857_", "_50861_", "_50873_",
  "_50880_", "_50912_", "_50917_", "_50925_", "_50927_", "_50955_", "_50961_", "_50987_",
  "_51004_", "_51030_", "_51034_", "_51053_", "_51080_", "_51081_", "_51111_", "_51119_",
  "_51149_", "_51158_", "_51160_", "_51163_", "_51164_", "_51201_", "_51217_", "_51231_",
  "_51232_", "_51281_", "_51302_", "_51317_", "_51324_", "_51333_", "_51357_", "_51361_",
  "_51408_", "_51424_", "_51462_", "_51470_", "_51500_", "_51511_", "_51653_", "_51654_",
  "_51658_", "_51664_", "_51675_", "_51690_", "_51694_", "_51699_", "_51735_", "_51738_",
  "_51739_", "_51743_", "_51745_", "_51749_", "_51752_", "_51753_", "_51790_", "_51803_",
  "_51804_", "_51825_", "_51837_", "_51838_", "_51850_", "_51859_", "_51870_", "_51873_",
  "_51887_", "_51913_", "_51938_", "_51943_", "_51946_", "_52040_", "_52047_", "_52049_",
  "_52050_", "_52061_", "_52073_", "_52111_", "_52113_", "_52118_", "_52137_", "_52140_",
  "_52167_", "_52169_", "_52172_", "_52174_", "_52231_", "_52268_", "_52322_", "_52349_",
  "_52361_", "_52365_", "_52369_", "_52373_", "_52389_", "_52397_", "_52401_", "_52413_",
  "_52425_", "_52429_", "_52433_", "_52437_", "_52449_", "_52453_", "_52465_", "_52469_",
  "_52485_", "_52489_", "_52493_", "_52497_", "_52501_", "_52505_", "_52513_", "_52521_",
  "_52525_", "_52529_", "_52533_", "_52549_", "_52557_", "_52565_", "_52573_", "_52577_",
  "_52585_", "_52589_", "_52597_", "_52601_", "_52617_", "_52625_", "_52661_", "_52703_",
  "_52708_", "_52752_", "_52823_", "_52850_", "_52933_", "_52982_", "_53092_", "_53122_",
  "_53267_", "_53359_", "_53399_", "_53410_", "_53446_", "_53506_", "_53531_", "_53630_",
  "_53788_", "_53790_", "_53868_", "_54015_", "_54175_", "_54268_", "_54277_", "_54286_",
  "_54472_", "_54526_", "_54582_", "_54583_", "_54953_", "_54988_", "_55085_", "_55091_",
  "_55127_", "_55246_", "_55352_", "_55355_", "_55398_", "_55447_", "_55525_", "_55583_",
  "_55628_", "_55691_", "_55705_", "_55729_", "_55742_", "_55783_", "_55833_", "_55849_",
  "_55856_", "_55902_", "_55909_", "_55910_", "_55915_", "_55931_", "_55935_", "_55936_",
  "_55956_", "_55967_", "_55971_", "_56002_", "_56035_", "_56124_", "_56150_", "_56350_",
  "_56433_", "_56544_", "_56552_", "_56604_", "_56971_", "_57038_", "_57077_", "_57233_",
  "_57277_", "_57278_", "_57334_", "_57356_", "_57382_", "_57396_", "_57455_", "_57496_",
  "_57534_", "_57588_", "_57604_", "_57625_", "_57637_", "_57664_", "_57673_", "_57686_",
  "_57711_", "_57728_", "_57811_", "_57833_", "_57838_", "_57893_", "_57900_", "_57909_",
  "_57953_", "_57955_", "_57982_", "_57987_", "_58061_", "_58062_", "_58064_", "_58068_",
  "_58071_", "_58088_", "_58112_", "_58152_", "_58167_", "_58183_", "_58208_", "_58278_",
  "_58323_", "_58347_", "_58366_", "_58380_", "_58437_", "_58480_", "_58488_", "_58489_",
  "_58538_", "_58557_", "_58564_", "_58594_", "_58629_", "_58633_", "_58637_", "_58656_",
  "_58657_", "_58744_", "_58748_", "_58769_", "_58776_", "_58781_", "_58782_", "_58807_",
  "_58879_", "_58901_", "_58911_", "_58940_", "_58998_", "_59040_", "_59044_", "_59055_",
  "_59088_", "_59095_", "_59132_", "_59134_", "_59156_", "_59158_", "_59179_", "_59183_",
  "_59200_", "_59207_", "_59227_", "_59274_", "_59404_", "_59405_", "_59425_", "_59484_",
  "_59491_", "_59669_", "_59791_", "_59843_", "_59857_", "_59982_", "_60068_", "_60080_",
  "_60086_", "_60122_", "_60151_", "_60163_", "_60206_", "_60211_", "_60218_", "_60219_",
  "_60237_", "_60266_", "_60277_", "_60278_", "_60291_", "_60304_", "_60312_", "_60323_",
  "_60341_", "_60346_", "_60453_", "_60454_", "_60685_", "_60726_", "_61045_", "_61048_",
  "_61058_", "_61100_", "_61149_", "_61200_", "_61308_", "_61494_", "_61498_", "_61503_",
  "_61571_", "_61584_", "_61625_", "_61727_", "_61775_", "_61839_", "_61841_", "_61851_",
  "_61852_", "_61910_", "_61955_", "_61982_", "_62032_", "_62036_", "_62071_", "_62328_",
  "_62332_", "_62587_", "_62706_", "_62938_", "_62969_", "_62996_", "_62997_", "_63020_",
  "_63302_", "_63338_", "_63342_", "_63348_", "_63358_", "_63422_", "_63478_", "_63526_",
  "_63697_", "_63783_", "_63855_", "_63971_", "_63986_", "_64028_", "_64135_", "_64154_",
  "_64182_", "_64190_", "_64198_", "_64218_", "_64237_", "_64332_", "_64351_", "_64382_",
  "_64475_", "_64623_", "_64704_", "_64760_", "_64768_", "_64839_", "_64911_", "_64924_",
  "_65065_", "_65195_", "_65206_", "_65225_", "_65242_", "_65292_", "_65357_", "_65367_",
  "_65523_", "_65565_", "_65570_", "_65610_", "_65613_", "_65687_", "_65700_", "_65703_",
  "_65715_", "_66033_", "_66086_", "_66107_", "_66185_", "_66234_", "_66330_", "_66344_",
  "_66346_", "_66460_", "_66490_", "_66492_", "_66525_", "_66595_", "_66649_", "_66665_",
  "_66670_", "_66680_", "_66751_", "_66829_", "_66842_", "_66865_", "_66889_", "_66946_",
  "_66967_", "_67012_", "_67031_", "_67036_", "_67118_", "_67173_", "_67185_", "_67188_",
  "_67210_", "_67224_", "_67247_", "_67268_", "_67293_", "_67324_", "_67350_", "_67392_",
  "_67402_", "_67404_", "_67455_", "_67471_", "_67536_", "_67565_", "_67631_", "_67733_",
  "_67883_", "_67953_", "_67988_", "_67991_", "_68062_", "_68067_", "_68089_", "_68123_",
  "_68154_", "_68162_", "_68172_", "_68195_", "_68202_", "_68205_", "_68206_", "_68220_",
  "_68228_", "_68372_", "_68377_", "_68505_", "_68556_", "_68599_", "_68600_", "_68613_",
  "_68639_", "_68672_", "_68718_", "_68721_", "_68935_", "_68936_", "_69044_", "_69083_",
  "_69103_", "_69118_", "_69143_", "_69144_", "_69275_", "_69349_", "_69431_", "_69448_",
  "_69458_", "_69464_", "_69469_", "_69471_", "_69510_", "_69590_", "_69648_", "_69651_",
  "_69677_", "_69679_", "_69680_", "_69687_", "_69821_", "_69861_", "_69868_", "_69925_",
  "_69926_", "_70003_", "_70027_", "_70030_", "_70047_", "_70104_", "_70225_", "_70293_",
  "_70348_", "_70356_", "_70404_", "_70405_", "_70423_", "_70456_", "_70473_", "_70493_",
  "_70569_", "_70570_", "_70629_", "_70720_", "_70771_", "_70831_", "_70847_", "_70864_",
  "_70874_", "_70875_", "_70896_", "_70981_", "_71001_", "_71026_", "_71027_", "_71030_",
  "_71031_", "_71045_", "_71214_", "_71287_", "_71306_", "_71456_", "_71537_", "_71540_",
  "_71542_", "_71600_", "_71638_", "_71739_", "_71780_", "_71928_", "_71942_", "_72032_",
  "_72148_", "_72160_", "_72161_", "_72266_", "_72366_", "_72388_", "_72404_", "_72405_",
  "_72415_", "_72511_", "_72527_", "_72557_", "_72624_", "_72735_", "_72827_", "_72832_",
  "_72838_", "_72852_", "_72867_", "_72925_", "_72977_", "_72988_", "_73033_", "_73039_",
  "_73061_", "_73068_", "_73092_", "_73216_", "_73231_", "_73339_", "_73437_", "_73475_",
  "_73561_", "_73562_", "_73633_", "_73688_", "_73695_", "_73783_", "_73822_", "_73834_",
  "place20482", "place20483", "wire27838",
]

[[mode]]
name = "func"
sdc = ["constraints/diver_dbn_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/diver_dbn_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Crossings between clk and apb_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.settings_request", "u_cfg_cdc.settings_acknowledge", "u_cfg_cdc.report_request", "u_cfg_cdc.report_acknowledge", "u_cfg_cdc.alive_count[4]"]
reason = "levels of the two four-phase handshakes and the core's out-of-reset indication, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.transfer_bypass", "u_cfg_cdc.transfer_seam_right", "u_cfg_cdc.transfer_threshold", "u_cfg_cdc.transfer_height", "u_cfg_cdc.report"]
reason = "held while the request is up and taken in one clock when the synchronised request rises"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "outside pins, each released through its own two-flop reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers, so in shift the pins reset their flops directly; the tester holds them high"

# Two neighbouring strips of one panel, for the seam rule
[[extra_bench]]
top = "diver_dbn_seam_tb"
files = ["tb/diver_dbn_seam_tb.sv"]
plusargs = ["+left=0", "+left=1", "+left=2", "+left=0 +rule=0"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops before the power grid and the chains are stitched by location after global placement"

# Register map bits that nothing drives or reads
[[allow]]
what = "constant_output"
names = ["apb_prdata[12]", "apb_prdata[13]", "apb_prdata[15]", "apb_prdata[16]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register drives a read data bit above bit 11, and the ID value 0x44424E20 has these bits at zero"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable bit above bit 11"

# Hand-off views, committed by make handoff_commit
[[rebuilt]]
committed = "handoff/diver_dbn.lef"
built = "build/handoff/diver_dbn.lef"

[[rebuilt]]
committed = "handoff/diver_dbn_*.lib"
built = "build/handoff/diver_dbn_*.lib"

[[rebuilt]]
committed = "handoff/diver_dbn_*.sdc"
built = "build/handoff/diver_dbn_*.sdc"

[[rebuilt]]
committed = "handoff/diver_dbn_instance_report.txt"
built = "build/handoff/diver_dbn_instance_report.txt"
