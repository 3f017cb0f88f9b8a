# ============================================================================
# amethyst_vrf_eco.toml
# Sign-off configuration of the release 1.1 counter ECO
# ============================================================================

include  = "signoff/amethyst_vrf.limits.toml"
design   = "eco/design.json"
patience = 3

[files]
synth = "build/eco/amethyst_vrf/1_synth.v"
odb   = "build/eco/amethyst_vrf/13_final.odb"
gds   = "build/eco/amethyst_vrf/13_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/amethyst_vrf.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/amethyst_vrf.sdc"]

# ----------------------------------------------------------------------------
# Port budgets the specification leaves to the implementation
# ----------------------------------------------------------------------------

# The core reset comes from the same block as the west inputs.
[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name     = "rst_ring_n"
modes    = ["func"]
input_ns = [0.0, 5.0]

# In func the chain ends still drive scan_out, timed against clk.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_ring"]
reason = "lockup latch between the clk_ring flops that lead chain 0 and the clk flops behind them"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.update_request_q*", "u_ring.capture_request_q*", "u_ring.update_ack_q*", "u_ring.capture_ack_q*", "u_ring.reload_request_q*"]
reason = "update and capture request and acknowledge levels and the core's reload request, each through a two-flop vrf_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.shadow_q*", "u_ring.snapshot_q*"]
reason = "shadow and snapshot are held while their request is high and loaded only where the synchronized request or acknowledge rises"

# ----------------------------------------------------------------------------
# Frozen block
# ----------------------------------------------------------------------------

# The ECO starts from the frozen block's final database. The cells of the
# replaced cones are the only start cells it removes, and none may move.
[frozen]
start  = "build/amethyst_vrf/13_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the counters' next values, the snapshot's inputs and the counter clock gate enables are replaced by the saturating, restarting ones, and the old cones' gates and buffers drive nothing afterwards"
# begin generated except list
# Written by eco/frozen_except.py from the ECO's removal report (791 cells).
except = [
    # synthesized gates of the old cones (719)
    "_075009_", "_075010_", "_075012_", "_075013_", "_075014_", "_075015_",
    "_075016_", "_075017_", "_075018_", "_075019_", "_075020_", "_075021_",
    "_075022_", "_075023_", "_075024_", "_075025_", "_075026_", "_075027_",
    "_075031_", "_075032_", "_075033_", "_075034_", "_075035_", "_075036_",
    "_075037_", "_075038_", "_075041_", "_075042_", "_075043_", "_075044_",
    "_075045_", "_075046_", "_075047_", "_075048_", "_075049_", "_075050_",
    "_075051_", "_075052_", "_075053_", "_075054_", "_075055_", "_075056_",
    "_075057_", "_075058_", "_075059_", "_075060_", "_075061_", "_075062_",
    "_075063_", "_075064_", "_075065_", "_075067_", "_075068_", "_075069_",
    "_075070_", "_075071_", "_075072_", "_075073_", "_075074_", "_075075_",
    "_075076_", "_075077_", "_075078_", "_075079_", "_075080_", "_075081_",
    "_075082_", "_075083_", "_075084_", "_075085_", "_075086_", "_075087_",
    "_075088_", "_075089_", "_075090_", "_075091_", "_075092_", "_075093_",
    "_075094_", "_075095_", "_075097_", "_075098_", "_075099_", "_075100_",
    "_075101_", "_075102_", "_075103_", "_075104_", "_075105_", "_075107_",
    "_075108_", "_075109_", "_075111_", "_075112_", "_075113_", "_075114_",
    "_075116_", "_075117_", "_075118_", "_075119_", "_075120_", "_075121_",
    "_075122_", "_075123_", "_075124_", "_075125_", "_075126_", "_075127_",
    "_075128_", "_075129_", "_075131_", "_075132_", "_075133_", "_075134_",
    "_075135_", "_075136_", "_075137_", "_075138_", "_075140_", "_075141_",
    "_075142_", "_075143_", "_075144_", "_075145_", "_075146_", "_075147_",
    "_075148_", "_075149_", "_075150_", "_075151_", "_075152_", "_075153_",
    "_075154_", "_075155_", "_075156_", "_075157_", "_075158_", "_075159_",
    "_075160_", "_075161_", "_075162_", "_075163_", "_075164_", "_075165_",
    "_075167_", "_075168_", "_075169_", "_075170_", "_075171_", "_075172_",
    "_075173_", "_075174_", "_075176_", "_075177_", "_075178_", "_075179_",
    "_075180_", "_075181_", "_075182_", "_075183_", "_075184_", "_075185_",
    "_075186_", "_075187_", "_075190_", "_075192_", "_075193_", "_075194_",
    "_075195_", "_075196_", "_075197_", "_075198_", "_075199_", "_075200_",
    "_075201_", "_075202_", "_075203_", "_075204_", "_075205_", "_075206_",
    "_075208_", "_075209_", "_075210_", "_075211_", "_075212_", "_075213_",
    "_075214_", "_075215_", "_075216_", "_075217_", "_075218_", "_075219_",
    "_075220_", "_075221_", "_075222_", "_075223_", "_075224_", "_075225_",
    "_075226_", "_075227_", "_075228_", "_075229_", "_075230_", "_075233_",
    "_075234_", "_075235_", "_075236_", "_075237_", "_075238_", "_075239_",
    "_075240_", "_075241_", "_075242_", "_075243_", "_075244_", "_075245_",
    "_075246_", "_075247_", "_075248_", "_075249_", "_075250_", "_075251_",
    "_075252_", "_075253_", "_075254_", "_075255_", "_075256_", "_075257_",
    "_075258_", "_075259_", "_075260_", "_075261_", "_075262_", "_075263_",
    "_075264_", "_075265_", "_075266_", "_075268_", "_075269_", "_075270_",
    "_075271_", "_075272_", "_075273_", "_075274_", "_075275_", "_075276_",
    "_075277_", "_075278_", "_075279_", "_075280_", "_075281_", "_075282_",
    "_075283_", "_075284_", "_075285_", "_075286_", "_075287_", "_075288_",
    "_075289_", "_075290_", "_075291_", "_075292_", "_075293_", "_075294_",
    "_075295_", "_075296_", "_075298_", "_075299_", "_075300_", "_075301_",
    "_075302_", "_075303_", "_075304_", "_075305_", "_075306_", "_075307_",
    "_075308_", "_075309_", "_075310_", "_075311_", "_075312_", "_075313_",
    "_075314_", "_075315_", "_075316_", "_075317_", "_075318_", "_075319_",
    "_075320_", "_075321_", "_075322_", "_075323_", "_075324_", "_075325_",
    "_075326_", "_075327_", "_075329_", "_075330_", "_075331_", "_075332_",
    "_075333_", "_075334_", "_075335_", "_075336_", "_075337_", "_075338_",
    "_075339_", "_075340_", "_075341_", "_075342_", "_075345_", "_075346_",
    "_075347_", "_075348_", "_075349_", "_075350_", "_075351_", "_075352_",
    "_075353_", "_075354_", "_075355_", "_075356_", "_075357_", "_075358_",
    "_075359_", "_075360_", "_075361_", "_075362_", "_075363_", "_075364_",
    "_075365_", "_075366_", "_075367_", "_075368_", "_075369_", "_075370_",
    "_075371_", "_075372_", "_075373_", "_075374_", "_075375_", "_075376_",
    "_075377_", "_075378_", "_075379_", "_075380_", "_075381_", "_075382_",
    "_075383_", "_075384_", "_075385_", "_075386_", "_075387_", "_075388_",
    "_075389_", "_075390_", "_075391_", "_075392_", "_075393_", "_075395_",
    "_075396_", "_075397_", "_075398_", "_075399_", "_075400_", "_075401_",
    "_075402_", "_075403_", "_075404_", "_075405_", "_075406_", "_075407_",
    "_075408_", "_075409_", "_075410_", "_075414_", "_075415_", "_075416_",
    "_075417_", "_075418_", "_075419_", "_075420_", "_075421_", "_075422_",
    "_075423_", "_075424_", "_075425_", "_075426_", "_075427_", "_075428_",
    "_075429_", "_075430_", "_075431_", "_075433_", "_075434_", "_075435_",
    "_075436_", "_075437_", "_075438_", "_075439_", "_075440_", "_075441_",
    "_075442_", "_075443_", "_075444_", "_075447_", "_075448_", "_075449_",
    "_075450_", "_075451_", "_075452_", "_075453_", "_075454_", "_075455_",
    "_075456_", "_075457_", "_075458_", "_075459_", "_075460_", "_075461_",
    "_075462_", "_075463_", "_075464_", "_075465_", "_075466_", "_075467_",
    "_075468_", "_075469_", "_075470_", "_075471_", "_075472_", "_075473_",
    "_075474_", "_075475_", "_075476_", "_075477_", "_075478_", "_075479_",
    "_075480_", "_075481_", "_075483_", "_075484_", "_075485_", "_075486_",
    "_075487_", "_075488_", "_075489_", "_075490_", "_075491_", "_075492_",
    "_075493_", "_075494_", "_075495_", "_075496_", "_075497_", "_075498_",
    "_075499_", "_075500_", "_075501_", "_075502_", "_075503_", "_075504_",
    "_075505_", "_075506_", "_075507_", "_075508_", "_075509_", "_075510_",
    "_075512_", "_075513_", "_075514_", "_075515_", "_075516_", "_075517_",
    "_075518_", "_075519_", "_075520_", "_075521_", "_075522_", "_075523_",
    "_075524_", "_075525_", "_075526_", "_075527_", "_075528_", "_075529_",
    "_075530_", "_075531_", "_075532_", "_075533_", "_075534_", "_075535_",
    "_075536_", "_075537_", "_075538_", "_075539_", "_075540_", "_075542_",
    "_075543_", "_075544_", "_075545_", "_075546_", "_075547_", "_075548_",
    "_075549_", "_075550_", "_075551_", "_075552_", "_075553_", "_075554_",
    "_075555_", "_075556_", "_075557_", "_075558_", "_075559_", "_075560_",
    "_075561_", "_075562_", "_075563_", "_075564_", "_075565_", "_075566_",
    "_075567_", "_075568_", "_075569_", "_075570_", "_075571_", "_075572_",
    "_075573_", "_075574_", "_075575_", "_075576_", "_075577_", "_075578_",
    "_075579_", "_075580_", "_075581_", "_075583_", "_075584_", "_075586_",
    "_075587_", "_075588_", "_075589_", "_075590_", "_075591_", "_075592_",
    "_075593_", "_075594_", "_075595_", "_075596_", "_075597_", "_075598_",
    "_075599_", "_075600_", "_075601_", "_075602_", "_075603_", "_075604_",
    "_075605_", "_075606_", "_075607_", "_075608_", "_075609_", "_075611_",
    "_075612_", "_075613_", "_075614_", "_075615_", "_075616_", "_075618_",
    "_075619_", "_075620_", "_075621_", "_075622_", "_075623_", "_075624_",
    "_075625_", "_075626_", "_075627_", "_075628_", "_075629_", "_075630_",
    "_075631_", "_075632_", "_075633_", "_075634_", "_075635_", "_075636_",
    "_075637_", "_075638_", "_075639_", "_075640_", "_075641_", "_075642_",
    "_075643_", "_075644_", "_075645_", "_075646_", "_075647_", "_075648_",
    "_075649_", "_075650_", "_075651_", "_075652_", "_075653_", "_075654_",
    "_075655_", "_075656_", "_075657_", "_075658_", "_075659_", "_075660_",
    "_075661_", "_075662_", "_075663_", "_075664_", "_075666_", "_075667_",
    "_075668_", "_075669_", "_075670_", "_075671_", "_075672_", "_075673_",
    "_075674_", "_075675_", "_075676_", "_075677_", "_075678_", "_075679_",
    "_075680_", "_075681_", "_075682_", "_075683_", "_075684_", "_075685_",
    "_075686_", "_075687_", "_075688_", "_075689_", "_075690_", "_075691_",
    "_075692_", "_075693_", "_075694_", "_075695_", "_075696_", "_075697_",
    "_075698_", "_075700_", "_075701_", "_075702_", "_075703_", "_075704_",
    "_075705_", "_075706_", "_075707_", "_075708_", "_075709_", "_075710_",
    "_075711_", "_075712_", "_075713_", "_075714_", "_075715_", "_075716_",
    "_075717_", "_075718_", "_075719_", "_075720_", "_075721_", "_075722_",
    "_075723_", "_075724_", "_075725_", "_075726_", "_075727_", "_075729_",
    "_075730_", "_075731_", "_075732_", "_075733_", "_075734_", "_075735_",
    "_075736_", "_075737_", "_075738_", "_075739_", "_097700_", "_097701_",
    "_097702_", "_097978_", "_097979_", "_097980_", "_097981_", "_098436_",
    "_098437_", "_098442_", "_098443_", "_098444_", "_098648_", "_098649_",
    "_098990_", "_098991_", "_101497_", "_101498_", "_101501_", "_101502_",
    "_101503_", "_101504_", "_101510_", "_101511_", "_101531_", "_101532_",
    "_101552_", "_101553_", "_101554_", "_101556_", "_101557_",
    # placement repair buffers in the old cones (56)
    "place5986", "place5987", "place5988", "place6029", "place6030", "place6031",
    "place6032", "place6033", "place6067", "place6068", "place6069", "place6070",
    "place6106", "place6107", "place6108", "place6142", "place6143", "place6144",
    "place6145", "place6146", "place6147", "place6170", "place6171", "place6172",
    "place6173", "place6174", "place6175", "place6266", "place6267", "place6268",
    "place6305", "place6306", "place6307", "place6308", "place6309", "place6310",
    "place6325", "place6326", "place6327", "place6328", "place6329", "place6330",
    "place6331", "place6347", "place6348", "place6349", "place6441", "place6442",
    "place6443", "place6788", "place6789", "place6790", "place7308", "place9275",
    "place9350", "place9374",
    # fanout buffers in the old cones (4)
    "fanout11546", "fanout11556", "fanout11557", "fanout11558",
    # hold buffers in the old cones (12)
    "hold17567", "hold17568", "hold17622", "hold17751", "hold17781", "hold17797",
    "hold17815", "hold17944", "hold17958", "hold18027", "hold18028", "hold18172",
]
# end generated except list

# ----------------------------------------------------------------------------
# ECO bounds
# ----------------------------------------------------------------------------

# The estimate of the specification's ECO section, made before the first
# ECO run
[[goal]]
figure = "cells_removed"
max    = 1000

[[goal]]
figure = "cells_added"
max    = 1600

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2000
