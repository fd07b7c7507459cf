include = ["signoff/llc_tag.limits.toml", "signoff/llc_tag.sources.toml"]
name = "llc_tag_eco1"
design = "build/eco1/design.json"
patience = 4

# ECO build folder, as eco/eco.mk's ECO1_BUILD, and the 1.0 layout that it starts from
[vars]
eco = "build/eco1"
flow = "build/flow"

[files]
synth = "$eco/synth/results/asap7/llc_tag/eco1/1_2_yosys.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# functional mode, scan_en held low
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# scan shift at 100 MHz, scan_en held high
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and are stitched into 16 chains after global placement"

[[allow]]
what = "constant_output"
names = ["victim_data[54]", "victim_data[55]"]
reason = "reserved bits of the victim record, 0 by the specification"

[[allow]]
what = "unread_input"
names = ["req_flit[71]", "req_flit[72]", "req_flit[73]", "req_flit[74]", "req_flit[75]", "req_flit[76]", "req_flit[77]", "req_flit[78]", "req_flit[79]", "fill_data[51]", "fill_data[52]", "fill_data[53]", "fill_data[54]", "fill_data[55]", "fill_data[56]", "fill_data[57]", "fill_data[58]", "fill_data[59]", "fill_data[60]", "fill_data[61]", "fill_data[62]", "fill_data[63]"]
reason = "the requesting core and the reserved bits of the flit, and the reserved bits of the fill, which the specification has the block ignore"

# The released layout, kept but for the cells that the patch removes. The list
# is the stage's build/eco1/removed_cells.txt.
[frozen]
start = "$flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "gates of the counters' old next-state logic, left driving nothing once the 48 counter registers take their patched cones"
except = [
    "_35503_", "_35504_", "_35505_", "_35506_", "_35507_", "_35508_", "_35509_", "_35510_", "_35511_", "_35512_",
    "_35513_", "_35514_", "_35515_", "_35516_", "_35517_", "_35518_", "_35519_", "_35520_", "_35521_", "_35522_",
    "_35523_", "_35524_", "_35525_", "_35526_", "_35527_", "_35528_", "_35529_", "_35530_", "_35531_", "_35532_",
    "_35533_", "_35534_", "_35535_", "_35536_", "_35537_", "_35538_", "_35539_", "_35540_", "_35541_", "_35542_",
    "_35543_", "_35544_", "_35545_", "_35546_", "_35547_", "_35548_", "_35549_", "_35550_", "_35551_", "_35552_",
    "_35553_", "_35554_", "_35555_", "_35556_", "_35557_", "_35558_", "_35559_", "_35560_", "_35561_", "_35562_",
    "_35563_", "_35564_", "_35565_", "_35566_", "_35567_", "_35568_", "_35569_", "_35570_", "_35571_", "_35573_",
    "_35574_", "_35575_", "_35576_", "_35577_", "_35578_", "_35579_", "_35580_", "_35581_", "_35582_", "_35583_",
    "_35584_", "_35585_", "_35586_", "_35587_", "_35588_", "_35589_", "_35590_", "_35591_", "_35592_", "_35594_",
    "_35595_", "_35596_", "_35597_", "_35598_", "_35599_", "_35600_", "_35602_", "_35603_", "_35604_", "_35605_",
    "_35606_", "_35607_", "_35608_", "_35609_", "_35610_", "_35611_", "_35612_", "_35613_", "_35614_", "_35615_",
    "_35616_", "_35618_", "_35619_", "_35620_", "_35622_", "_35623_", "_35625_", "_35626_", "_35627_", "_35628_",
    "_35629_", "_35630_", "_35631_", "_35633_", "_35634_", "_35635_", "_35636_", "_35637_", "_35638_", "_35640_",
    "_35641_", "_35642_", "_35643_", "_35644_", "_35645_", "_35647_", "_35648_", "_35649_", "_35650_", "_35651_",
    "_35652_", "_35653_", "_35654_", "_35655_", "_35656_", "_35657_", "_35658_", "_35659_", "_35660_", "_35661_",
    "_35662_", "_35663_", "_35664_", "_35665_", "_35666_", "_35667_", "_35668_", "_35669_", "_35670_", "_35672_",
    "_35673_", "_35674_", "_35675_", "_35676_", "_35677_", "_35678_", "_35679_", "_35680_", "_35681_", "_35682_",
    "_35683_", "_35684_", "_35685_", "_35686_", "_35687_", "_35688_", "_35689_", "_35690_", "_35691_", "_35692_",
    "_35693_", "_35695_", "_35696_", "_35697_", "_35698_", "_35699_", "_35700_", "_35701_", "_35702_", "_35703_",
    "_35704_", "_35705_", "_35706_", "_35707_", "_35708_", "_35709_", "_35710_", "_35711_", "_35712_", "_35713_",
    "_35714_", "_35715_", "_35716_", "_35717_", "_35718_", "_35719_", "_35720_", "_35721_", "_35722_", "_35723_",
    "_35724_", "_35725_", "_35726_", "_35727_", "_35728_", "_35729_", "_35730_", "_35731_", "_35732_", "_35733_",
    "_35734_", "_35735_", "_35736_", "_35737_", "_35738_", "_35739_", "_35740_", "_35742_", "_35743_", "_35744_",
    "_35745_", "_35746_", "_35748_", "_35749_", "_35750_", "_35751_", "_35752_", "_35753_", "_35754_", "_35756_",
    "_35758_", "_35759_", "_35760_", "_35761_", "_35763_", "_35764_", "_35765_", "_35766_", "_35767_", "_35768_",
    "_35769_", "_35770_", "_35771_", "_35772_", "_35773_", "_35774_", "_35775_", "_35776_", "_35778_", "_35779_",
    "_35780_", "_35781_", "_35782_", "_35784_", "_35785_", "_35786_", "_35787_", "_35788_", "_35790_", "_35791_",
    "_35792_", "_35794_", "_35795_", "_35796_", "_35797_", "_35799_", "_35800_", "_35801_", "_35802_", "_35803_",
    "_35804_", "_35805_", "_35806_", "_35807_", "_35808_", "_35809_", "_35810_", "_35811_", "_35812_", "_35813_",
    "_35814_", "_35815_", "_35816_", "_35817_", "_35818_", "_35819_", "_35820_", "_35821_", "_35822_", "_35824_",
    "_35825_", "_35826_", "_35827_", "_35828_", "_35829_", "_35831_", "_35833_", "_35834_", "_35835_", "_35836_",
    "_35837_", "_35838_", "_35839_", "_35840_", "_35841_", "_35843_", "_35844_", "_35845_", "_35846_", "_35847_",
    "_35848_", "_35849_", "_35850_", "_35851_", "_35852_", "_35853_", "_35854_", "_35856_", "_35857_", "_35858_",
    "_35859_", "_35860_", "_35861_", "_35862_", "_35863_", "_35864_", "_35865_", "_35866_", "_35867_", "_35868_",
    "_35869_", "_35870_", "_35871_", "_35872_", "_35873_", "_35874_", "_35875_", "_35876_", "_35877_", "_35878_",
    "_35879_", "_35880_", "_35881_", "_35882_", "_35883_", "_35884_", "_35885_", "_35886_", "_35887_", "_35888_",
    "_35889_", "_35890_", "_35891_", "_40053_", "_40054_", "_40059_", "_40068_",
]

# The ECO's own bounds, from the stage's count before routing: 545 cone gates and
# 627 spare cells added, 367 gates removed, none resized or moved, and 689 nets on
# changed cells with 2,166 neighbour nets rerouted. The router may rip up a few
# more nets while it repairs, hence the margin on nets_rerouted.
[[goal]]
figure = "cells_added"
max = 1250

[[goal]]
figure = "cells_removed"
max = 367

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3500

# hand-off views of 1.1 in views/eco1 (make eco1-views-commit), each against the
# one that make eco1-views writes from the ECO layout
[[rebuilt]]
committed = "views/eco1/llc_tag.lef"
built = "$eco/views/llc_tag.lef"

[[rebuilt]]
committed = "views/eco1/llc_tag_ss.lib"
built = "$eco/views/llc_tag_ss.lib"

[[rebuilt]]
committed = "views/eco1/llc_tag_tt.lib"
built = "$eco/views/llc_tag_tt.lib"

[[rebuilt]]
committed = "views/eco1/llc_tag_ff.lib"
built = "$eco/views/llc_tag_ff.lib"
