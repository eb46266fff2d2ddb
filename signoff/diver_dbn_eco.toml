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
  "_36785_", "_36862_", "_36866_", "_36899_", "_36900_", "_36902_", "_36908_", "_36912_",
  "_36949_", "_36972_", "_36977_", "_36996_", "_36998_", "_37059_", "_37068_", "_37076_",
  "_37110_", "_37197_", "_37590_", "_37646_", "_37736_", "_37922_", "_37956_", "_38019_",
  "_38113_", "_38127_", "_38130_", "_38196_", "_38204_", "_38210_", "_38213_", "_38347_",
  "_38353_", "_38372_", "_38435_", "_38443_", "_38483_", "_38536_", "_38658_", "_38716_",
  "_38717_", "_38863_", "_38994_", "_39090_", "_39102_", "_39161_", "_39190_", "_39241_",
  "_39417_", "_39479_", "_39499_", "_39532_", "_39597_", "_39603_", "_39618_", "_39775_",
  "_39872_", "_40032_", "_40052_", "_40136_", "_40141_", "_40144_", "_40178_", "_40181_",
  "_40201_", "_40226_", "_40227_", "_40266_", "_40669_", "_40684_", "_40715_", "_40776_",
  "_40851_", "_40856_", "_40956_", "_40977_", "_41050_", "_41150_", "_41194_", "_41203_",
  "_41241_", "_41267_", "_41280_", "_41281_", "_41289_", "_41372_", "_41428_", "_41440_",
  "_41465_", "_41468_", "_41471_", "_41569_", "_41612_", "_41705_", "_41723_", "_41801_",
  "_41883_", "_41896_", "_41897_", "_41937_", "_41944_", "_41950_", "_41967_", "_42023_",
  "_42054_", "_42088_", "_42187_", "_42250_", "_42294_", "_42300_", "_42319_", "_42331_",
  "_42373_", "_42394_", "_42447_", "_42450_", "_42468_", "_42470_", "_42486_", "_42495_",
  "_42502_", "_42514_", "_42540_", "_42565_", "_42593_", "_42723_", "_42727_", "_42742_",
  "_42747_", "_42832_", "_42833_", "_42908_", "_42910_", "_42927_", "_42929_", "_42996_",
  "_43065_", "_43082_", "_43126_", "_43261_", "_43262_", "_43287_", "_43331_", "_43409_",
  "_43428_", "_43473_", "_43571_", "_43745_", "_43780_", "_43871_", "_43873_", "_43979_",
  "_44116_", "_44214_", "_44233_", "_44250_", "_44278_", "_44340_", "_44350_", "_44365_",
  "_44384_", "_44411_", "_44424_", "_44425_", "_44690_", "_44726_", "_44847_", "_44858_",
  "_44871_", "_44872_", "_45066_", "_45224_", "_45229_", "_45230_", "_45239_", "_45347_",
  "_45353_", "_45356_", "_45383_", "_45388_", "_45397_", "_45443_", "_45446_", "_45463_",
  "_45469_", "_45483_", "_45486_", "_45513_", "_45518_", "_45578_", "_45595_", "_45731_",
  "_45775_", "_45778_", "_45797_", "_45798_", "_45854_", "_45866_", "_45940_", "_46023_",
  "_46040_", "_46067_", "_46072_", "_46081_", "_46106_", "_46123_", "_46138_", "_46175_",
  "_46211_", "_46281_", "_46344_", "_46420_", "_46432_", "_46502_", "_46597_", "_46641_",
  "_46663_", "_46671_", "_46693_", "_46723_", "_46731_", "_46740_", "_46794_", "_46795_",
  "_46804_", "_46859_", "_46889_", "_46918_", "_46919_", "_46928_", "_46953_", "_46975_",
  "_46983_", "_47012_", "_47022_", "_47084_", "_47093_", "_47118_", "_47121_", "_47123_",
  "_47127_", "_47131_", "_47135_", "_47138_", "_47144_", "_47149_", "_47166_", "_47173_",
  "_47175_", "_47195_", "_47205_", "_47242_", "_47258_", "_47275_", "_47300_", "_47309_",
  "_47386_", "_47540_", "_47638_", "_47708_", "_47739_", "_47778_", "_47831_", "_47933_",
  "_47966_", "_48010_", "_48034_", "_48035_", "_48607_", "_48609_", "_49513_", "_49524_",
  "_49527_", "_49532_", "_49637_", "_49641_", "_49645_", "_49654_", "_49662_", "_49878_",
  "_49881_", "_49882_", "_49886_", "_49888_", "_49894_", "_49921_", "_50082_", "_50088_",
  "_50096_", "_50105_", "_50115_", "_50119_", "_50217_", "_50218_", "_50291_", "_50360_",
  "_50370_", "_50397_", "_50415_", "_50423_", "_50441_", "_50454_", "_50457_", "_50485_",
  "_50537_", "_50557_", "_50566_", "_50570_", "_50574_", "_50590_", "_50632_", "_50688_",
  "_50707_", "_50713_", "_50732_", "_50830_", "_50845_", "_50847_", "_50849_", "_50850_",
  "_50851_", "_50861_", "_50873_", "_50882_", "_50912_", "_50917_", "_50925_", "_50927_",
  "_50943_", "_50955_", "_50961_", "_50980_", "_51030_", "_51034_", "_51054_", "_51057_",
  "_51080_", "_51081_", "_51111_", "_51119_", "_51149_", "_51158_", "_51164_", "_51201_",
  "_51216_", "_51217_", "_51231_", "_51232_", "_51234_", "_51303_", "_51317_", "_51325_",
  "_51361_", "_51408_", "_51437_", "_51470_", "_51582_", "_51593_", "_51626_", "_51654_",
  "_51658_", "_51664_", "_51675_", "_51695_", "_51698_", "_51699_", "_51735_", "_51738_",
  "_51739_", "_51743_", "_51745_", "_51746_", "_51749_", "_51752_", "_51788_", "_51789_",
  "_51790_", "_51804_", "_51826_", "_51837_", "_51859_", "_51870_", "_51873_", "_51887_",
  "_51943_", "_51946_", "_51967_", "_52036_", "_52039_", "_52040_", "_52045_", "_52049_",
  "_52061_", "_52062_", "_52075_", "_52083_", "_52111_", "_52113_", "_52118_", "_52137_",
  "_52167_", "_52168_", "_52169_", "_52172_", "_52173_", "_52174_", "_52230_", "_52304_",
  "_52318_", "_52332_", "_52353_", "_52357_", "_52361_", "_52377_", "_52385_", "_52389_",
  "_52409_", "_52413_", "_52417_", "_52421_", "_52425_", "_52437_", "_52441_", "_52445_",
  "_52449_", "_52457_", "_52473_", "_52477_", "_52481_", "_52497_", "_52501_", "_52509_",
  "_52513_", "_52525_", "_52537_", "_52541_", "_52545_", "_52553_", "_52569_", "_52573_",
  "_52581_", "_52597_", "_52601_", "_52609_", "_52613_", "_52617_", "_52621_", "_52625_",
  "_52661_", "_52665_", "_52708_", "_52744_", "_52745_", "_52752_", "_52823_", "_52850_",
  "_52933_", "_52960_", "_52982_", "_53030_", "_53122_", "_53249_", "_53267_", "_53359_",
  "_53410_", "_53429_", "_53452_", "_53506_", "_53531_", "_53631_", "_53745_", "_53788_",
  "_53823_", "_53868_", "_54015_", "_54175_", "_54176_", "_54268_", "_54286_", "_54304_",
  "_54358_", "_54379_", "_54485_", "_54582_", "_54684_", "_54953_", "_54967_", "_54988_",
  "_55085_", "_55127_", "_55138_", "_55180_", "_55267_", "_55296_", "_55352_", "_55398_",
  "_55447_", "_55583_", "_55628_", "_55691_", "_55705_", "_55727_", "_55742_", "_55833_",
  "_55849_", "_55902_", "_55909_", "_55910_", "_55931_", "_55940_", "_55956_", "_55967_",
  "_56002_", "_56035_", "_56124_", "_56148_", "_56205_", "_56350_", "_56504_", "_56544_",
  "_56552_", "_56604_", "_56616_", "_56743_", "_56971_", "_57038_", "_57077_", "_57277_",
  "_57278_", "_57318_", "_57356_", "_57397_", "_57468_", "_57534_", "_57588_", "_57604_",
  "_57625_", "_57637_", "_57664_", "_57673_", "_57686_", "_57711_", "_57728_", "_57811_",
  "_57831_", "_57834_", "_57836_", "_57838_", "_57883_", "_57893_", "_57909_", "_57914_",
  "_57953_", "_57957_", "_57982_", "_57987_", "_58048_", "_58063_", "_58064_", "_58066_",
  "_58088_", "_58152_", "_58278_", "_58308_", "_58382_", "_58435_", "_58538_", "_58557_",
  "_58594_", "_58633_", "_58656_", "_58744_", "_58748_", "_58757_", "_58774_", "_58776_",
  "_58782_", "_58838_", "_58879_", "_58911_", "_58921_", "_58940_", "_59040_", "_59088_",
  "_59095_", "_59132_", "_59134_", "_59139_", "_59174_", "_59183_", "_59189_", "_59200_",
  "_59207_", "_59274_", "_59404_", "_59405_", "_59425_", "_59470_", "_59484_", "_59491_",
  "_59493_", "_59503_", "_59791_", "_59843_", "_59857_", "_59922_", "_59940_", "_59982_",
  "_60032_", "_60086_", "_60122_", "_60159_", "_60163_", "_60206_", "_60218_", "_60219_",
  "_60237_", "_60266_", "_60290_", "_60291_", "_60292_", "_60304_", "_60323_", "_60324_",
  "_60325_", "_60341_", "_60346_", "_60385_", "_60414_", "_60415_", "_60554_", "_60684_",
  "_60726_", "_60727_", "_61045_", "_61058_", "_61081_", "_61100_", "_61149_", "_61200_",
  "_61308_", "_61498_", "_61503_", "_61584_", "_61727_", "_61839_", "_61841_", "_61845_",
  "_61846_", "_61851_", "_61955_", "_61982_", "_62032_", "_62033_", "_62035_", "_62036_",
  "_62071_", "_62162_", "_62328_", "_62332_", "_62575_", "_62577_", "_62587_", "_62706_",
  "_62908_", "_62932_", "_62996_", "_63328_", "_63331_", "_63341_", "_63348_", "_63351_",
  "_63398_", "_63403_", "_63422_", "_63478_", "_63526_", "_63539_", "_63783_", "_63835_",
  "_63896_", "_63971_", "_63986_", "_64024_", "_64060_", "_64076_", "_64135_", "_64144_",
  "_64190_", "_64202_", "_64207_", "_64218_", "_64237_", "_64332_", "_64351_", "_64382_",
  "_64475_", "_64564_", "_64623_", "_64704_", "_64759_", "_64760_", "_64768_", "_64812_",
  "_64924_", "_65065_", "_65122_", "_65171_", "_65173_", "_65206_", "_65221_", "_65222_",
  "_65249_", "_65292_", "_65344_", "_65357_", "_65367_", "_65523_", "_65565_", "_65589_",
  "_65610_", "_65613_", "_65622_", "_65687_", "_65703_", "_65715_", "_66033_", "_66045_",
  "_66107_", "_66238_", "_66492_", "_66648_", "_66665_", "_66670_", "_66680_", "_66751_",
  "_66829_", "_66841_", "_66866_", "_66887_", "_66889_", "_66919_", "_66946_", "_67010_",
  "_67012_", "_67097_", "_67118_", "_67173_", "_67185_", "_67188_", "_67210_", "_67247_",
  "_67293_", "_67324_", "_67327_", "_67349_", "_67351_", "_67392_", "_67402_", "_67404_",
  "_67455_", "_67471_", "_67475_", "_67536_", "_67565_", "_67569_", "_67733_", "_67926_",
  "_67953_", "_67988_", "_68062_", "_68067_", "_68088_", "_68089_", "_68112_", "_68123_",
  "_68158_", "_68163_", "_68172_", "_68195_", "_68198_", "_68199_", "_68205_", "_68206_",
  "_68220_", "_68228_", "_68372_", "_68490_", "_68555_", "_68599_", "_68639_", "_68672_",
  "_68935_", "_68978_", "_68995_", "_69061_", "_69083_", "_69102_", "_69118_", "_69140_",
  "_69143_", "_69144_", "_69157_", "_69275_", "_69332_", "_69349_", "_69448_", "_69464_",
  "_69466_", "_69469_", "_69471_", "_69526_", "_69590_", "_69594_", "_69651_", "_69679_",
  "_69680_", "_69687_", "_69708_", "_69759_", "_69861_", "_69868_", "_69925_", "_69931_",
  "_70003_", "_70027_", "_70030_", "_70091_", "_70100_", "_70104_", "_70225_", "_70347_",
  "_70356_", "_70383_", "_70404_", "_70405_", "_70493_", "_70570_", "_70629_", "_70689_",
  "_70718_", "_70720_", "_70756_", "_70771_", "_70831_", "_70847_", "_70863_", "_70874_",
  "_70981_", "_71027_", "_71031_", "_71045_", "_71073_", "_71111_", "_71214_", "_71287_",
  "_71307_", "_71456_", "_71459_", "_71464_", "_71495_", "_71530_", "_71537_", "_71540_",
  "_71582_", "_71600_", "_71638_", "_71650_", "_71739_", "_71769_", "_71780_", "_71942_",
  "_71993_", "_72032_", "_72054_", "_72069_", "_72160_", "_72161_", "_72266_", "_72366_",
  "_72375_", "_72388_", "_72404_", "_72415_", "_72511_", "_72527_", "_72557_", "_72589_",
  "_72735_", "_72839_", "_72852_", "_72866_", "_72977_", "_72988_", "_73033_", "_73039_",
  "_73061_", "_73068_", "_73092_", "_73205_", "_73216_", "_73243_", "_73290_", "_73339_",
  "_73382_", "_73437_", "_73449_", "_73561_", "_73562_", "_73575_", "_73720_", "_73823_",
  "_73834_", "place20758", "place23603",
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
