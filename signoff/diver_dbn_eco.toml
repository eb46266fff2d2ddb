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
  "_40460_", "_40621_", "_40647_", "_40700_", "_40810_", "_40868_", "_41042_", "_41060_",
  "_41114_", "_41159_", "_41190_", "_41239_", "_41320_", "_41373_", "_41414_", "_41450_",
  "_41454_", "_41461_", "_41474_", "_41475_", "_41488_", "_41571_", "_41658_", "_41805_",
  "_41848_", "_41880_", "_42136_", "_42266_", "_42527_", "_42532_", "_42533_", "_42537_",
  "_42578_", "_42590_", "_42591_", "_42592_", "_42646_", "_43119_", "_43338_", "_43341_",
  "_43466_", "_43548_", "_43566_", "_43604_", "_43610_", "_43696_", "_43697_", "_43706_",
  "_43712_", "_43853_", "_43855_", "_44129_", "_44341_", "_44385_", "_44396_", "_44420_",
  "_44422_", "_44479_", "_44529_", "_44722_", "_44952_", "_45012_", "_45082_", "_45183_",
  "_45237_", "_45239_", "_45413_", "_45534_", "_45579_", "_45617_", "_45891_", "_45901_",
  "_45970_", "_45991_", "_45994_", "_46000_", "_46009_", "_46010_", "_46034_", "_46036_",
  "_46056_", "_46223_", "_46249_", "_46387_", "_46474_", "_46584_", "_46619_", "_46701_",
  "_47039_", "_47105_", "_47131_", "_47146_", "_47174_", "_47178_", "_47205_", "_47331_",
  "_47341_", "_47347_", "_47465_", "_47514_", "_47645_", "_47647_", "_47677_", "_47840_",
  "_47986_", "_48250_", "_48280_", "_48285_", "_48291_", "_48338_", "_48407_", "_48443_",
  "_48449_", "_48505_", "_48506_", "_48519_", "_48528_", "_48718_", "_48834_", "_48854_",
  "_48859_", "_48881_", "_49190_", "_49240_", "_49333_", "_49364_", "_49451_", "_49535_",
  "_49537_", "_49560_", "_49690_", "_49756_", "_49899_", "_49916_", "_49946_", "_50244_",
  "_50294_", "_50318_", "_50341_", "_50346_", "_50389_", "_50456_", "_50550_", "_50561_",
  "_50738_", "_50751_", "_50794_", "_50822_", "_50839_", "_50873_", "_50942_", "_51000_",
  "_51001_", "_51015_", "_51020_", "_51054_", "_51145_", "_51212_", "_51279_", "_51305_",
  "_51333_", "_51347_", "_51410_", "_51417_", "_51420_", "_51443_", "_51488_", "_51557_",
  "_51576_", "_51587_", "_51665_", "_51677_", "_51728_", "_51749_", "_51799_", "_51883_",
  "_51886_", "_51897_", "_51899_", "_51915_", "_51931_", "_51932_", "_52073_", "_52223_",
  "_52227_", "_52300_", "_52301_", "_52312_", "_52596_", "_52630_", "_52667_", "_52751_",
  "_52783_", "_52785_", "_52796_", "_52799_", "_52802_", "_52817_", "_52899_", "_52920_",
  "_52926_", "_52931_", "_52937_", "_53017_", "_53066_", "_53218_", "_53453_", "_53603_",
  "_53733_", "_53908_", "_53914_", "_53979_", "_54010_", "_54034_", "_54198_", "_54208_",
  "_54234_", "_54242_", "_54278_", "_54283_", "_54292_", "_54335_", "_54344_", "_54371_",
  "_54376_", "_54385_", "_54420_", "_54469_", "_54541_", "_54570_", "_54614_", "_54624_",
  "_54637_", "_54641_", "_54669_", "_54708_", "_54837_", "_54860_", "_54868_", "_54874_",
  "_54877_", "_54909_", "_54918_", "_54939_", "_54960_", "_55038_", "_55042_", "_55108_",
  "_55155_", "_55175_", "_55253_", "_55272_", "_55370_", "_55391_", "_55399_", "_55408_",
  "_55430_", "_55461_", "_55470_", "_55484_", "_55492_", "_55523_", "_55532_", "_55554_",
  "_55585_", "_55616_", "_55625_", "_55639_", "_55647_", "_55656_", "_55678_", "_55687_",
  "_55709_", "_55718_", "_55740_", "_55771_", "_55780_", "_56213_", "_56214_", "_56252_",
  "_56359_", "_56390_", "_56423_", "_56488_", "_56502_", "_56520_", "_56575_", "_56612_",
  "_56681_", "_56704_", "_56709_", "_56725_", "_56744_", "_56796_", "_56862_", "_56887_",
  "_56895_", "_56924_", "_56983_", "_56985_", "_56991_", "_56996_", "_58466_", "_58481_",
  "_58486_", "_58492_", "_58495_", "_58497_", "_58514_", "_58647_", "_58648_", "_58679_",
  "_58739_", "_58791_", "_58805_", "_58807_", "_58831_", "_58865_", "_58866_", "_58870_",
  "_58874_", "_58878_", "_58882_", "_58886_", "_58890_", "_58894_", "_58902_", "_58906_",
  "_58914_", "_58918_", "_58922_", "_58926_", "_58930_", "_58938_", "_58946_", "_58950_",
  "_58954_", "_58962_", "_58966_", "_58970_", "_58974_", "_58978_", "_59002_", "_59006_",
  "_59010_", "_59014_", "_59018_", "_59022_", "_59026_", "_59038_", "_59042_", "_59046_",
  "_59050_", "_59058_", "_59062_", "_59066_", "_59074_", "_59078_", "_59082_", "_59090_",
  "_59094_", "_59098_", "_59106_", "_59110_", "_59118_", "_59122_", "_59126_", "_59130_",
  "_59138_", "_59146_", "_59240_", "_59248_", "_59267_", "_59271_", "_59359_", "_59413_",
  "_59514_", "_59515_", "_59527_", "_59533_", "_59537_", "_59590_", "_59615_", "_59651_",
  "_59682_", "_59689_", "_59763_", "_59765_", "_59766_", "_59784_", "_59815_", "_59821_",
  "_59927_", "_59933_", "_59946_", "_59957_", "_59961_", "_60075_", "_60083_", "_60133_",
  "_60138_", "_60163_", "_60308_", "_60313_", "_60343_", "_60364_", "_60368_", "_60375_",
  "_60380_", "_60385_", "_60399_", "_60400_", "_60414_", "_60440_", "_60441_", "_60462_",
  "_60463_", "_60495_", "_60537_", "_60548_", "_60575_", "_60581_", "_60582_", "_60587_",
  "_60588_", "_60603_", "_60608_", "_60663_", "_60699_", "_60703_", "_60706_", "_60714_",
  "_60716_", "_60720_", "_60729_", "_60731_", "_60760_", "_60762_", "_60789_", "_60791_",
  "_60792_", "_60844_", "_60991_", "_61118_", "_61138_", "_61176_", "_61343_", "_61355_",
  "_61429_", "_61545_", "_61560_", "_61570_", "_61651_", "_61740_", "_61808_", "_61837_",
  "_61860_", "_61874_", "_61893_", "_61895_", "_61955_", "_62135_", "_62151_", "_62161_",
  "_62223_", "_62303_", "_62340_", "_62344_", "_62352_", "_62465_", "_62490_", "_62495_",
  "_62543_", "_62584_", "_62635_", "_62658_", "_62660_", "_62663_", "_62667_", "_62703_",
  "_62721_", "_62731_", "_62732_", "_62760_", "_62886_", "_62898_", "_62950_", "_62957_",
  "_62969_", "_63017_", "_63022_", "_63148_", "_63149_", "_63150_", "_63151_", "_63153_",
  "_63154_", "_63155_", "_63192_", "_63202_", "_63270_", "_63274_", "_63310_", "_63322_",
  "_63328_", "_63341_", "_63429_", "_63435_", "_63595_", "_63647_", "_63668_", "_63669_",
  "_63773_", "_63792_", "_63796_", "_63807_", "_63835_", "_63893_", "_63905_", "_63979_",
  "_64025_", "_64072_", "_64119_", "_64167_", "_64220_", "_64260_", "_64263_", "_64519_",
  "_64545_", "_64699_", "_64729_", "_64730_", "_64750_", "_64782_", "_64835_", "_64893_",
  "_64926_", "_64938_", "_65005_", "_65010_", "_65057_", "_65193_", "_65305_", "_65338_",
  "_65352_", "_65358_", "_65399_", "_65402_", "_65418_", "_65419_", "_65467_", "_65469_",
  "_65473_", "_65474_", "_65500_", "_65543_", "_65557_", "_65566_", "_65574_", "_65583_",
  "_65589_", "_65592_", "_65665_", "_65675_", "_65684_", "_65719_", "_65720_", "_65726_",
  "_65780_", "_65789_", "_65816_", "_65887_", "_65901_", "_65926_", "_65945_", "_65997_",
  "_66005_", "_66019_", "_66034_", "_66167_", "_66189_", "_66269_", "_66394_", "_66417_",
  "_66448_", "_66466_", "_66487_", "_66546_", "_66572_", "_66590_", "_66650_", "_66704_",
  "_66709_", "_66712_", "_66713_", "_66714_", "_66725_", "_66727_", "_66758_", "_66760_",
  "_66780_", "_66794_", "_66814_", "_66881_", "_66891_", "_66921_", "_66938_", "_66948_",
  "_67027_", "_67054_", "_67089_", "_67090_", "_67092_", "_67093_", "_67117_", "_67122_",
  "_67128_", "_67136_", "_67152_", "_67159_", "_67235_", "_67244_", "_67258_", "_67313_",
  "_67351_", "_67401_", "_67403_", "_67408_", "_67467_", "_67473_", "_67492_", "_67543_",
  "_67565_", "_67575_", "_67579_", "_67587_", "_67622_", "_67634_", "_67657_", "_67788_",
  "_67908_", "_67948_", "_68002_", "_68122_", "_68176_", "_68225_", "_68239_", "_68295_",
  "_68319_", "_68332_", "_68371_", "_68406_", "_68414_", "_68466_", "_68478_", "_68543_",
  "_68635_", "_68638_", "_68681_", "_68711_", "_68748_", "_68777_", "_68785_", "_68786_",
  "_68827_", "_68828_", "_68830_", "_68834_", "_68835_", "_68837_", "_68842_", "_68847_",
  "_68889_", "_68904_", "_68931_", "_69050_", "_69066_", "_69164_", "_69272_", "_69329_",
  "_69350_", "_69371_", "_69373_", "_69384_", "_69572_", "_69664_", "_69880_", "_69887_",
  "_70021_", "_70078_", "_70173_", "_70594_", "_70661_", "_70673_", "_70675_", "_70676_",
  "_70683_", "_70719_", "_70720_", "_70723_", "_70779_", "_70924_", "_71003_", "_71035_",
  "_71040_", "_71081_", "_71089_", "_71123_", "_71177_", "_71219_", "_71223_", "_71225_",
  "_71365_", "_71368_", "_71369_", "_71430_", "_71445_", "_71488_", "_71489_", "_71502_",
  "_71549_", "_71722_", "_71945_", "_71976_", "_72010_", "_72152_", "_72178_", "_72292_",
  "_72296_", "_72310_", "_72322_", "_72327_", "_72338_", "_72361_", "_72379_", "_72410_",
  "_72440_", "_72452_", "_72461_", "_72464_", "_72467_", "_72470_", "_72475_", "_72498_",
  "_72501_", "_72510_", "_72514_", "_72520_", "_72581_", "_72612_", "_72613_", "_72614_",
  "_72632_", "_72636_", "_72643_", "_72645_", "_72675_", "_72688_", "_72689_", "_72695_",
  "_72704_", "_72786_", "_72787_", "_72804_", "_72805_", "_72812_", "_72814_", "_72830_",
  "_72844_", "_72865_", "_72885_", "_72926_", "_72936_", "_72963_", "_72972_", "_73104_",
  "_73179_", "_73210_", "_73244_", "_73260_", "_73369_", "_73377_", "_73397_", "_73442_",
  "_73446_", "_73757_", "_73758_", "_73864_", "_73898_", "_73900_", "_73909_", "_73979_",
  "_73982_", "_74011_", "_74129_", "_74191_", "_74207_", "_74511_", "_74562_", "_74601_",
  "_74694_", "_74724_", "_74825_", "_74833_", "_74837_", "_74853_", "_74855_", "_74862_",
  "_74866_", "_74956_", "_74983_", "_75036_", "_75054_", "_75115_", "_75217_", "_75218_",
  "_75243_", "_75247_", "_75307_", "_75376_", "_75383_", "_75464_", "_75479_", "_75548_",
  "_75578_", "_75634_", "_75637_", "_75660_", "_75688_", "_75712_", "_75744_", "_75805_",
  "_75891_", "_75906_", "_75928_", "_75944_", "_75964_", "_75967_", "_76018_", "_76023_",
  "_76034_", "_76079_", "_76102_", "_76107_", "_76128_", "_76143_", "_76321_", "_76322_",
  "_76419_", "_76444_", "_76451_", "_76506_", "_76512_", "_76517_", "_76527_", "_76597_",
  "_76715_", "_76719_", "_76720_", "_76856_", "_76889_", "_76897_", "_76933_", "_76966_",
  "_77004_", "_77084_", "_77085_", "_77128_", "_77131_", "_77145_", "_77178_", "_77183_",
  "_77188_", "_77274_", "_77297_", "_77308_", "_77329_", "_77366_", "_77375_", "_77391_",
  "_77393_", "_77397_", "_77455_", "_77474_", "_77531_", "_77574_", "_77600_", "_77624_",
  "_77626_", "_77796_", "_77797_", "_77819_", "_78026_", "_78038_", "_78052_", "_78072_",
  "_78075_", "_78092_", "_78130_", "_78253_", "_78264_", "_78285_", "_78367_", "_78431_",
  "_78451_", "_78480_", "_78502_", "_78503_", "_78598_", "_78606_", "_78668_", "_78740_",
  "_78760_", "_78807_", "_78857_", "_78879_", "_78938_", "_78949_", "_78972_", "_78980_",
  "_78985_", "_78996_", "_79103_", "_79156_", "_79159_", "_79161_", "_79162_", "_79197_",
  "_79206_", "_79255_", "_79257_", "_79258_", "_79293_", "_79308_", "_79310_", "_79317_",
  "_79320_", "_79373_", "_79423_", "_79427_", "_79591_", "_79613_", "_79621_", "_79623_",
  "_79652_", "_79654_", "_79838_", "_79872_", "_80034_", "_80289_", "_80373_", "_80384_",
  "_80571_", "_80579_", "_80585_", "_80588_", "_80597_", "_80615_", "_80620_", "_80694_",
  "_80861_", "_80953_", "_80962_", "fanout31197", "fanout31390", "place26922", "place27384", "place27533",
  "place27577", "place27580", "place27866", "place27941", "place28022", "place28651", "place28659", "place30134",
  "u_filter.u_vrun.end_previous_0\\[30\\]$_DFF_P_", "u_in_port.input_word\\[41\\]$_DFF_P_", "u_in_port.input_word\\[44\\]$_DFF_P_", "u_in_port.input_word\\[46\\]$_DFF_P_", "u_line_buffers.win_pixels\\[40\\]$_DFF_P_", "wire33338",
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
