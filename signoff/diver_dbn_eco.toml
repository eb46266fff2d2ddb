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
  "_38903_", "_38918_", "_39042_", "_39061_", "_39168_", "_39176_", "_39314_", "_39537_",
  "_39584_", "_39585_", "_39648_", "_39671_", "_39859_", "_39861_", "_39872_", "_39905_",
  "_39909_", "_39943_", "_39983_", "_40161_", "_40392_", "_40415_", "_40456_", "_40545_",
  "_40552_", "_40564_", "_40684_", "_40725_", "_40793_", "_40829_", "_40868_", "_40869_",
  "_40969_", "_40970_", "_40972_", "_40988_", "_41051_", "_41152_", "_41357_", "_41401_",
  "_41433_", "_41752_", "_41933_", "_41952_", "_41963_", "_41964_", "_42250_", "_42285_",
  "_42307_", "_42316_", "_42334_", "_42337_", "_42461_", "_42513_", "_42519_", "_42707_",
  "_42736_", "_42749_", "_42826_", "_42959_", "_43161_", "_43208_", "_43237_", "_43299_",
  "_43300_", "_43317_", "_43332_", "_43358_", "_43362_", "_43363_", "_43432_", "_43466_",
  "_43483_", "_43657_", "_43666_", "_43672_", "_43798_", "_43849_", "_43988_", "_44012_",
  "_44021_", "_44040_", "_44132_", "_44144_", "_44182_", "_44241_", "_44350_", "_44355_",
  "_44403_", "_44461_", "_44591_", "_44640_", "_44669_", "_44676_", "_44686_", "_44721_",
  "_44738_", "_44786_", "_44879_", "_44919_", "_44920_", "_45040_", "_45050_", "_45312_",
  "_45347_", "_45350_", "_45354_", "_45483_", "_45570_", "_45590_", "_45594_", "_45602_",
  "_45625_", "_45629_", "_45630_", "_45756_", "_45757_", "_45758_", "_45785_", "_45952_",
  "_46131_", "_46173_", "_46221_", "_46309_", "_46380_", "_46433_", "_46502_", "_46528_",
  "_46542_", "_46557_", "_46560_", "_46562_", "_46709_", "_46777_", "_46860_", "_46920_",
  "_46928_", "_46944_", "_47002_", "_47035_", "_47042_", "_47407_", "_47588_", "_47651_",
  "_47665_", "_47721_", "_47733_", "_47767_", "_47837_", "_47861_", "_47865_", "_47923_",
  "_47935_", "_47972_", "_48026_", "_48127_", "_48162_", "_48223_", "_48259_", "_48336_",
  "_48361_", "_48403_", "_48467_", "_48645_", "_48688_", "_48729_", "_48795_", "_48797_",
  "_48799_", "_48805_", "_48826_", "_48983_", "_49071_", "_49101_", "_49117_", "_49289_",
  "_49315_", "_49319_", "_49453_", "_49492_", "_49560_", "_49592_", "_49599_", "_49615_",
  "_49639_", "_49663_", "_49743_", "_49749_", "_49766_", "_49774_", "_49783_", "_49796_",
  "_49797_", "_49805_", "_49850_", "_49853_", "_49959_", "_50107_", "_50336_", "_50352_",
  "_50418_", "_50528_", "_50546_", "_50638_", "_50686_", "_50754_", "_50767_", "_50912_",
  "_50988_", "_50989_", "_51012_", "_51027_", "_51028_", "_51074_", "_51081_", "_51124_",
  "_51134_", "_51187_", "_51190_", "_51197_", "_51266_", "_51313_", "_51476_", "_51584_",
  "_51679_", "_51729_", "_51752_", "_51758_", "_51795_", "_51806_", "_51834_", "_51840_",
  "_51871_", "_51878_", "_51880_", "_51898_", "_51922_", "_52016_", "_52065_", "_52121_",
  "_52254_", "_52292_", "_52321_", "_52486_", "_52496_", "_52505_", "_52520_", "_52533_",
  "_52551_", "_52552_", "_52592_", "_52595_", "_52622_", "_52636_", "_52706_", "_52770_",
  "_52803_", "_52859_", "_52933_", "_53013_", "_53021_", "_53082_", "_53092_", "_53142_",
  "_53152_", "_53182_", "_53212_", "_53242_", "_53272_", "_53302_", "_53352_", "_53392_",
  "_53442_", "_53482_", "_53499_", "_53539_", "_53547_", "_53551_", "_53563_", "_53567_",
  "_53571_", "_53575_", "_53578_", "_53580_", "_53604_", "_53651_", "_53662_", "_53663_",
  "_53690_", "_53712_", "_53728_", "_53875_", "_53888_", "_53893_", "_53919_", "_53955_",
  "_54012_", "_54081_", "_54089_", "_54101_", "_54107_", "_54119_", "_54131_", "_54217_",
  "_54257_", "_54275_", "_54300_", "_54306_", "_54392_", "_54674_", "_54685_", "_54701_",
  "_54713_", "_54723_", "_54743_", "_54759_", "_54771_", "_54799_", "_54874_", "_54876_",
  "_54918_", "_54933_", "_54959_", "_55785_", "_55857_", "_55865_", "_55976_", "_56045_",
  "_56051_", "_56058_", "_56103_", "_56191_", "_56228_", "_56311_", "_56362_", "_56399_",
  "_56419_", "_56451_", "_56453_", "_56491_", "_56492_", "_56499_", "_56658_", "_56721_",
  "_56781_", "_56792_", "_56836_", "_56841_", "_56873_", "_56874_", "_56882_", "_56890_",
  "_56894_", "_56898_", "_56906_", "_56918_", "_56930_", "_56934_", "_56938_", "_56942_",
  "_56950_", "_56958_", "_56962_", "_56970_", "_56978_", "_56986_", "_56990_", "_56998_",
  "_57002_", "_57006_", "_57010_", "_57014_", "_57026_", "_57030_", "_57034_", "_57038_",
  "_57042_", "_57046_", "_57054_", "_57058_", "_57062_", "_57066_", "_57070_", "_57074_",
  "_57078_", "_57090_", "_57094_", "_57098_", "_57102_", "_57106_", "_57110_", "_57126_",
  "_57130_", "_57134_", "_57138_", "_57142_", "_57146_", "_57154_", "_57240_", "_57329_",
  "_57351_", "_57399_", "_57467_", "_57571_", "_57589_", "_57616_", "_57622_", "_57630_",
  "_57640_", "_57649_", "_57653_", "_57671_", "_57770_", "_57788_", "_57794_", "_57887_",
  "_57899_", "_57908_", "_57911_", "_57924_", "_57941_", "_57951_", "_57955_", "_57966_",
  "_57979_", "_58051_", "_58079_", "_58124_", "_58188_", "_58193_", "_58197_", "_58199_",
  "_58205_", "_58209_", "_58229_", "_58235_", "_58239_", "_58240_", "_58255_", "_58297_",
  "_58301_", "_58312_", "_58314_", "_58315_", "_58316_", "_58324_", "_58325_", "_58346_",
  "_58353_", "_58354_", "_58360_", "_58361_", "_58366_", "_58374_", "_58387_", "_58388_",
  "_58397_", "_58398_", "_58421_", "_58484_", "_58488_", "_58534_", "_58536_", "_58539_",
  "_58547_", "_58549_", "_58563_", "_58566_", "_58568_", "_58569_", "_58584_", "_58611_",
  "_58612_", "_58613_", "_58620_", "_58623_", "_58636_", "_58637_", "_58651_", "_58681_",
  "_58716_", "_58719_", "_58731_", "_58751_", "_58788_", "_58806_", "_58812_", "_58820_",
  "_58885_", "_58890_", "_58904_", "_58923_", "_58928_", "_58933_", "_59046_", "_59061_",
  "_59081_", "_59082_", "_59119_", "_59157_", "_59160_", "_59272_", "_59279_", "_59397_",
  "_59441_", "_59565_", "_59625_", "_59688_", "_59708_", "_59709_", "_59717_", "_59743_",
  "_59758_", "_59784_", "_59786_", "_59788_", "_59789_", "_59844_", "_59848_", "_59875_",
  "_59882_", "_59908_", "_59921_", "_59929_", "_60030_", "_60034_", "_60040_", "_60042_",
  "_60085_", "_60128_", "_60197_", "_60235_", "_60241_", "_60247_", "_60269_", "_60315_",
  "_60448_", "_60600_", "_60614_", "_60629_", "_60744_", "_60752_", "_60763_", "_60782_",
  "_60790_", "_60837_", "_60838_", "_60846_", "_60860_", "_60954_", "_60983_", "_60999_",
  "_61011_", "_61095_", "_61132_", "_61152_", "_61292_", "_61300_", "_61316_", "_61385_",
  "_61421_", "_61431_", "_61485_", "_61507_", "_61543_", "_61614_", "_61688_", "_61751_",
  "_61805_", "_61817_", "_61837_", "_61845_", "_61849_", "_61868_", "_61993_", "_62029_",
  "_62038_", "_62040_", "_62091_", "_62146_", "_62220_", "_62244_", "_62248_", "_62291_",
  "_62558_", "_62559_", "_62565_", "_62608_", "_62662_", "_62738_", "_62752_", "_62774_",
  "_62780_", "_62782_", "_62783_", "_62786_", "_62787_", "_62788_", "_62789_", "_62798_",
  "_62806_", "_62838_", "_62856_", "_62858_", "_62873_", "_62882_", "_62899_", "_62905_",
  "_62922_", "_62963_", "_62979_", "_63010_", "_63020_", "_63054_", "_63065_", "_63098_",
  "_63142_", "_63162_", "_63196_", "_63225_", "_63268_", "_63338_", "_63415_", "_63536_",
  "_63571_", "_63584_", "_63623_", "_63661_", "_63714_", "_63715_", "_63716_", "_63741_",
  "_63813_", "_63817_", "_63819_", "_63820_", "_63861_", "_63869_", "_63875_", "_63883_",
  "_63919_", "_63933_", "_63935_", "_63947_", "_63959_", "_64019_", "_64069_", "_64090_",
  "_64091_", "_64098_", "_64134_", "_64167_", "_64193_", "_64204_", "_64208_", "_64215_",
  "_64216_", "_64220_", "_64277_", "_64290_", "_64307_", "_64308_", "_64320_", "_64321_",
  "_64334_", "_64335_", "_64343_", "_64384_", "_64578_", "_64614_", "_64652_", "_64669_",
  "_64680_", "_64718_", "_64876_", "_64893_", "_64915_", "_65039_", "_65057_", "_65100_",
  "_65125_", "_65214_", "_65217_", "_65257_", "_65301_", "_65322_", "_65379_", "_65392_",
  "_65396_", "_65411_", "_65418_", "_65436_", "_65537_", "_65550_", "_65688_", "_65699_",
  "_65740_", "_65783_", "_65789_", "_65795_", "_65804_", "_65834_", "_65872_", "_65893_",
  "_65900_", "_65901_", "_65916_", "_65954_", "_65963_", "_65965_", "_65975_", "_66015_",
  "_66026_", "_66052_", "_66131_", "_66243_", "_66512_", "_66513_", "_66540_", "_66660_",
  "_66674_", "_66693_", "_66720_", "_66922_", "_66991_", "_67044_", "_67085_", "_67141_",
  "_67358_", "_67402_", "_67559_", "_67703_", "_67803_", "_67832_", "_67900_", "_67902_",
  "_67927_", "_68020_", "_68036_", "_68046_", "_68068_", "_68083_", "_68136_", "_68152_",
  "_68224_", "_68252_", "_68270_", "_68286_", "_68287_", "_68302_", "_68309_", "_68310_",
  "_68318_", "_68626_", "_68684_", "_68689_", "_68730_", "_68738_", "_68868_", "_68888_",
  "_68958_", "_68962_", "_68963_", "_68965_", "_68974_", "_68985_", "_69014_", "_69062_",
  "_69095_", "_69096_", "_69098_", "_69099_", "_69126_", "_69207_", "_69228_", "_69428_",
  "_69431_", "_69493_", "_69515_", "_69516_", "_69565_", "_69599_", "_69650_", "_69651_",
  "_69663_", "_69689_", "_69715_", "_69755_", "_69757_", "_69810_", "_69822_", "_69852_",
  "_69864_", "_69867_", "_69923_", "_69956_", "_70182_", "_70225_", "_70228_", "_70282_",
  "_70292_", "_70312_", "_70325_", "_70353_", "_70409_", "_70431_", "_70449_", "_70474_",
  "_70478_", "_70534_", "_70535_", "_70547_", "_70548_", "_70558_", "_70583_", "_70608_",
  "_70643_", "_70653_", "_70676_", "_70780_", "_70839_", "_70846_", "_70922_", "_71012_",
  "_71053_", "_71072_", "_71124_", "_71129_", "_71218_", "_71247_", "_71249_", "_71250_",
  "_71258_", "_71277_", "_71288_", "_71300_", "_71325_", "_71397_", "_71498_", "_71538_",
  "_71539_", "_71611_", "_71615_", "_71653_", "_71666_", "_71712_", "_71734_", "_71938_",
  "_71984_", "_71999_", "_72061_", "_72207_", "_72232_", "_72266_", "_72301_", "_72361_",
  "_72382_", "_72428_", "_72446_", "_72464_", "_72475_", "_72486_", "_72508_", "_72528_",
  "_72541_", "_72551_", "_72575_", "_72603_", "_72625_", "_72629_", "_72634_", "_72666_",
  "_72685_", "_72686_", "_72699_", "_72709_", "_72777_", "_72785_", "_72797_", "_72850_",
  "_72852_", "_72955_", "_72978_", "_73095_", "_73109_", "_73215_", "_73216_", "_73240_",
  "_73258_", "_73267_", "_73275_", "_73303_", "_73305_", "_73326_", "_73468_", "_73472_",
  "_73473_", "_73478_", "_73484_", "_73529_", "_73533_", "_73650_", "_73703_", "_73705_",
  "_73831_", "_73989_", "_74005_", "_74061_", "_74108_", "_74110_", "_74157_", "_74159_",
  "_74174_", "_74191_", "_74208_", "_74239_", "_74247_", "_74254_", "_74277_", "_74293_",
  "_74335_", "_74382_", "_74386_", "_74494_", "_74496_", "_74534_", "_74542_", "_74548_",
  "_74564_", "_74567_", "_74594_", "_74655_", "_74683_", "_74719_", "_74721_", "_74731_",
  "_74815_", "_74932_", "_75028_", "_75038_", "_75049_", "_75069_", "_75090_", "_75101_",
  "_75119_", "_75124_", "_75146_", "_75168_", "_75186_", "_75209_", "_75246_", "_75254_",
  "_75278_", "_75411_", "_75433_", "_75443_", "_75454_", "_75485_", "_75584_", "_75628_",
  "_75666_", "_75672_", "_75862_", "_75883_", "_75924_", "_75950_", "_75951_", "_76014_",
  "_76016_", "_76180_", "_76265_", "_76283_", "_76335_", "_76336_", "_76337_", "_76381_",
  "_76382_", "_76388_", "_76417_", "_76445_", "_76447_", "_76449_", "_76451_", "_76473_",
  "_76479_", "_76483_", "_76495_", "_76512_", "_76525_", "_76529_", "_76621_", "_76704_",
  "_76721_", "_76748_", "_76753_", "_76762_", "_76796_", "_76799_", "_76801_", "_76808_",
  "_76860_", "_76869_", "_76879_", "_77126_", "_77301_", "_77306_", "_77326_", "_77425_",
  "_77430_", "_77431_", "_77453_", "_77460_", "_77461_", "_77463_", "_77506_", "_77525_",
  "_77538_", "_77552_", "_77581_", "_77607_", "_77692_", "_77733_", "_77764_", "_77779_",
  "_77784_", "_77810_", "_77880_", "_77899_", "_77923_", "_77950_", "_77951_", "_78052_",
  "_78113_", "_78130_", "_78152_", "_78172_", "_78239_", "fanout29357", "place25586", "place26075",
  "place28126", "u_in_port.input_word\\[24\\]$_DFF_P_", "u_in_port.input_word\\[29\\]$_DFF_P_", "u_in_port.slot_row\\[4\\]$_DFFE_PN0P_",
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
