# ============================================================================
# epn_part_eco.toml : sign-off of the partition after the rounding ECO
# ============================================================================
include = "signoff/epn_part.limits.toml"
design  = "build/eco/design_part.json"

# The ECO database against the netlist synthesized from the patched RTL.
[files]
synth = "build/eco/syn/epn_part/synth.v"
def   = "build/eco/part/final.def"
gds   = "build/eco/part/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/epn_part.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/epn_part.sdc"]

# Port budgets as for the frozen partition (Coppermine-EPN Interface
# Specification, section 6).
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.5658]
output_ns = [0.0, 0.5658]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[sim]
models = ["tb/models/ICGx1_ASAP7_75t_R.v"]

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode has no user inside the partition, which has no reset synchronizer"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched in the layout flow"

# ----------------------------------------------------------------------------
# Against the frozen partition
# ----------------------------------------------------------------------------
# Ports, pins, outline and the clock tree stay exactly as signed off, and no
# frozen cell moves. Logic, netlist and base layers change by design.
# Excepted from placement:
#   243 cells between _40638_ and _40886_, the old cones of the rounded
#                       register, removed when the new cones took their
#                       place (six cells in that range still serve other
#                       loads and stay)
#   spare_inv_32        a spare taken into the new cone and upsized by its
#                       repair, which legalization moved one site over
[frozen]
start  = "build/part/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "_40638_", "_40640_", "_40641_", "_40642_", "_40643_", "_40644_", "_40645_", "_40646_",
    "_40649_", "_40650_", "_40651_", "_40653_", "_40654_", "_40655_", "_40656_", "_40657_",
    "_40658_", "_40659_", "_40660_", "_40661_", "_40662_", "_40663_", "_40664_", "_40665_",
    "_40666_", "_40667_", "_40668_", "_40669_", "_40670_", "_40671_", "_40672_", "_40673_",
    "_40674_", "_40675_", "_40676_", "_40677_", "_40678_", "_40679_", "_40680_", "_40681_",
    "_40682_", "_40683_", "_40684_", "_40685_", "_40686_", "_40687_", "_40688_", "_40689_",
    "_40690_", "_40691_", "_40692_", "_40693_", "_40694_", "_40695_", "_40696_", "_40697_",
    "_40698_", "_40699_", "_40700_", "_40701_", "_40702_", "_40703_", "_40704_", "_40705_",
    "_40706_", "_40707_", "_40708_", "_40709_", "_40710_", "_40711_", "_40712_", "_40713_",
    "_40714_", "_40715_", "_40716_", "_40717_", "_40718_", "_40720_", "_40721_", "_40722_",
    "_40723_", "_40724_", "_40725_", "_40726_", "_40727_", "_40728_", "_40729_", "_40730_",
    "_40731_", "_40732_", "_40733_", "_40734_", "_40735_", "_40736_", "_40737_", "_40738_",
    "_40739_", "_40740_", "_40741_", "_40742_", "_40743_", "_40744_", "_40745_", "_40746_",
    "_40747_", "_40748_", "_40749_", "_40750_", "_40751_", "_40752_", "_40753_", "_40754_",
    "_40755_", "_40756_", "_40757_", "_40758_", "_40759_", "_40760_", "_40761_", "_40762_",
    "_40763_", "_40764_", "_40765_", "_40766_", "_40767_", "_40768_", "_40769_", "_40770_",
    "_40771_", "_40772_", "_40773_", "_40774_", "_40775_", "_40776_", "_40777_", "_40778_",
    "_40779_", "_40780_", "_40781_", "_40782_", "_40783_", "_40784_", "_40785_", "_40786_",
    "_40787_", "_40788_", "_40789_", "_40790_", "_40791_", "_40792_", "_40793_", "_40794_",
    "_40795_", "_40796_", "_40797_", "_40798_", "_40799_", "_40800_", "_40802_", "_40803_",
    "_40804_", "_40805_", "_40806_", "_40807_", "_40808_", "_40809_", "_40810_", "_40811_",
    "_40812_", "_40813_", "_40814_", "_40815_", "_40816_", "_40817_", "_40818_", "_40819_",
    "_40820_", "_40821_", "_40822_", "_40823_", "_40824_", "_40825_", "_40826_", "_40827_",
    "_40828_", "_40829_", "_40830_", "_40831_", "_40832_", "_40833_", "_40834_", "_40835_",
    "_40836_", "_40837_", "_40838_", "_40839_", "_40840_", "_40841_", "_40842_", "_40843_",
    "_40844_", "_40845_", "_40846_", "_40847_", "_40848_", "_40849_", "_40850_", "_40851_",
    "_40852_", "_40853_", "_40854_", "_40855_", "_40856_", "_40857_", "_40858_", "_40859_",
    "_40860_", "_40861_", "_40862_", "_40863_", "_40864_", "_40865_", "_40866_", "_40867_",
    "_40868_", "_40869_", "_40870_", "_40871_", "_40872_", "_40873_", "_40874_", "_40875_",
    "_40876_", "_40877_", "_40878_", "_40879_", "_40880_", "_40881_", "_40882_", "_40883_",
    "_40884_", "_40885_", "_40886_",
    "spare_inv_32"]
reason = "the old rounding cones are removed by the ECO, and one spare that it upsized moved one site"

# ----------------------------------------------------------------------------
# ECO size
# ----------------------------------------------------------------------------
# Cells added, removed, resized and moved stay under 2% of the 41,181 cells
# of the frozen partition without fill and taps, as the ECO stage demands of
# its own count.
[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 823
