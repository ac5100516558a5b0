{
 "registers": [
  "u_fill_buffer.inv_flag[0]$_SDFFE_PP0P_",
  "u_fill_buffer.inv_flag[1]$_SDFFE_PP0P_"
 ],
 "clocks": {
  "u_fill_buffer.inv_flag[0]$_SDFFE_PP0P_": [
   "clknet_leaf_150_clk",
   "clknet_leaf_280_clk"
  ],
  "u_fill_buffer.inv_flag[1]$_SDFFE_PP0P_": [
   "clknet_leaf_150_clk",
   "clknet_leaf_280_clk"
  ]
 },
 "cells": [
  [
   "u_fill_buffer.inv_flag[0]$_SDFFE_PP0P_",
   "DFFHQNx1_ASAP7_75t_L",
   {
    "QN": "b0_eco_net_1",
    "CLK": "clknet_leaf_150_clk",
    "D": "b0_eco_net_109"
   }
  ],
  [
   "u_fill_buffer.inv_flag[1]$_SDFFE_PP0P_",
   "DFFHQNx1_ASAP7_75t_L",
   {
    "QN": "b0_eco_net_2",
    "CLK": "clknet_leaf_150_clk",
    "D": "b0_eco_net_189"
   }
  ],
  [
   "b0_eco_cell_4",
   "INVx1_ASAP7_75t_L",
   {
    "A": "b0_eco_net_1",
    "Y": "b0_eco_net_3"
   }
  ],
  [
   "b0_eco_cell_8",
   "INVx1_ASAP7_75t_L",
   {
    "A": "b0_eco_net_1",
    "Y": "b0_eco_net_7"
   }
  ],
  [
   "b0_eco_cell_10",
   "OR2x2_ASAP7_75t_L",
   {
    "A": "_08357_",
    "B": "b0_eco_net_7",
    "Y": "b0_eco_net_9"
   }
  ],
  [
   "b0_eco_cell_16",
   "INVx1_ASAP7_75t_L",
   {
    "A": "b0_eco_net_2",
    "Y": "b0_eco_net_15"
   }
  ],
  [
   "b0_eco_cell_18",
   "OR2x2_ASAP7_75t_L",
   {
    "A": "_12367_",
    "B": "b0_eco_net_15",
    "Y": "b0_eco_net_17"
   }
  ],
  [
   "b0_eco_cell_20",
   "OAI22xp33_ASAP7_75t_SL",
   {
    "A1": "_11808_",
    "A2": "b0_eco_net_2",
    "B1": "net14707",
    "B2": "b0_eco_net_1",
    "Y": "b0_eco_net_19"
   }
  ],
  [
   "b0_eco_cell_22",
   "INVx1_ASAP7_75t_L",
   {
    "A": "b0_eco_net_19",
    "Y": "b0_eco_net_21"
   }
  ],
  [
   "b0_eco_cell_24",
   "OAI21xp33_ASAP7_75t_L",
   {
    "A1": "_11812_",
    "A2": "b0_eco_net_21",
    "B": "_11810_",
    "Y": "b0_eco_net_23"
   }
  ],
  [
   "b0_eco_cell_26",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_12384_",
    "A2": "_02211_",
    "B1": "net17759",
    "B2": "_02209_",
    "Y": "b0_eco_net_25"
   }
  ],
  [
   "b0_eco_cell_28",
   "AOI21xp33_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_1",
    "A2": "_12384_",
    "B": "b0_eco_net_2",
    "Y": "b0_eco_net_27"
   }
  ],
  [
   "b0_eco_cell_30",
   "AOI21xp33_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_3",
    "A2": "_12384_",
    "B": "b0_eco_net_27",
    "Y": "b0_eco_net_29"
   }
  ],
  [
   "b0_eco_cell_32",
   "OAI21xp33_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_25",
    "A2": "b0_eco_net_29",
    "B": "_12388_",
    "Y": "b0_eco_net_31"
   }
  ],
  [
   "b0_eco_cell_34",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00868_",
    "Y": "b0_eco_net_33"
   }
  ],
  [
   "b0_eco_cell_36",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00867_",
    "Y": "b0_eco_net_35"
   }
  ],
  [
   "b0_eco_cell_38",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_35",
    "A2": "_03827_",
    "B1": "_00867_",
    "B2": "net18996",
    "Y": "b0_eco_net_37"
   }
  ],
  [
   "b0_eco_cell_40",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_00868_",
    "A2": "net562",
    "B1": "b0_eco_net_33",
    "B2": "_03828_",
    "C": "b0_eco_net_37",
    "Y": "b0_eco_net_39"
   }
  ],
  [
   "b0_eco_cell_42",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00872_",
    "Y": "b0_eco_net_41"
   }
  ],
  [
   "b0_eco_cell_44",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00871_",
    "Y": "b0_eco_net_43"
   }
  ],
  [
   "b0_eco_cell_46",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_03831_",
    "A2": "_00871_",
    "B1": "net572",
    "B2": "b0_eco_net_43",
    "Y": "b0_eco_net_45"
   }
  ],
  [
   "b0_eco_cell_48",
   "OAI221xp5_ASAP7_75t_L",
   {
    "A1": "_00872_",
    "A2": "net577",
    "B1": "_03832_",
    "B2": "b0_eco_net_41",
    "C": "b0_eco_net_45",
    "Y": "b0_eco_net_47"
   }
  ],
  [
   "b0_eco_cell_50",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00873_",
    "Y": "b0_eco_net_49"
   }
  ],
  [
   "b0_eco_cell_52",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00874_",
    "Y": "b0_eco_net_51"
   }
  ],
  [
   "b0_eco_cell_54",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_00874_",
    "A2": "_03834_",
    "B1": "b0_eco_net_51",
    "B2": "net20994",
    "Y": "b0_eco_net_53"
   }
  ],
  [
   "b0_eco_cell_56",
   "OAI221xp5_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_49",
    "A2": "_03833_",
    "B1": "_00873_",
    "B2": "net16071",
    "C": "b0_eco_net_53",
    "Y": "b0_eco_net_55"
   }
  ],
  [
   "b0_eco_cell_58",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00869_",
    "Y": "b0_eco_net_57"
   }
  ],
  [
   "b0_eco_cell_60",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00870_",
    "Y": "b0_eco_net_59"
   }
  ],
  [
   "b0_eco_cell_62",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_03830_",
    "A2": "_00870_",
    "B1": "net16063",
    "B2": "b0_eco_net_59",
    "Y": "b0_eco_net_61"
   }
  ],
  [
   "b0_eco_cell_64",
   "OAI221xp5_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_57",
    "A2": "_03829_",
    "B1": "_00869_",
    "B2": "net20984",
    "C": "b0_eco_net_61",
    "Y": "b0_eco_net_63"
   }
  ],
  [
   "b0_eco_cell_66",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00864_",
    "Y": "b0_eco_net_65"
   }
  ],
  [
   "b0_eco_cell_68",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00863_",
    "Y": "b0_eco_net_67"
   }
  ],
  [
   "b0_eco_cell_70",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_67",
    "A2": "_03823_",
    "B1": "_00863_",
    "B2": "net544",
    "Y": "b0_eco_net_69"
   }
  ],
  [
   "b0_eco_cell_72",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_00864_",
    "A2": "net16053",
    "B1": "b0_eco_net_65",
    "B2": "_03824_",
    "C": "b0_eco_net_69",
    "Y": "b0_eco_net_71"
   }
  ],
  [
   "b0_eco_cell_74",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00866_",
    "Y": "b0_eco_net_73"
   }
  ],
  [
   "b0_eco_cell_76",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00865_",
    "Y": "b0_eco_net_75"
   }
  ],
  [
   "b0_eco_cell_78",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net16061",
    "A2": "_00865_",
    "B1": "b0_eco_net_75",
    "B2": "_03825_",
    "Y": "b0_eco_net_77"
   }
  ],
  [
   "b0_eco_cell_80",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_03826_",
    "A2": "b0_eco_net_73",
    "B1": "_00866_",
    "B2": "net552",
    "C": "b0_eco_net_77",
    "Y": "b0_eco_net_79"
   }
  ],
  [
   "b0_eco_cell_82",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00860_",
    "Y": "b0_eco_net_81"
   }
  ],
  [
   "b0_eco_cell_84",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00859_",
    "Y": "b0_eco_net_83"
   }
  ],
  [
   "b0_eco_cell_86",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net529",
    "A2": "_00859_",
    "B1": "b0_eco_net_83",
    "B2": "_03819_",
    "Y": "b0_eco_net_85"
   }
  ],
  [
   "b0_eco_cell_88",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_03820_",
    "A2": "b0_eco_net_81",
    "B1": "_00860_",
    "B2": "_08754_",
    "C": "b0_eco_net_85",
    "Y": "b0_eco_net_87"
   }
  ],
  [
   "b0_eco_cell_90",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00862_",
    "Y": "b0_eco_net_89"
   }
  ],
  [
   "b0_eco_cell_92",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00861_",
    "Y": "b0_eco_net_91"
   }
  ],
  [
   "b0_eco_cell_94",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net539",
    "A2": "_00861_",
    "B1": "b0_eco_net_91",
    "B2": "_03821_",
    "Y": "b0_eco_net_93"
   }
  ],
  [
   "b0_eco_cell_96",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_03822_",
    "A2": "b0_eco_net_89",
    "B1": "_00862_",
    "B2": "_08756_",
    "C": "b0_eco_net_93",
    "Y": "b0_eco_net_95"
   }
  ],
  [
   "b0_eco_cell_98",
   "NAND4xp25_ASAP7_75t_L",
   {
    "A": "b0_eco_net_71",
    "B": "b0_eco_net_79",
    "C": "b0_eco_net_87",
    "D": "b0_eco_net_95",
    "Y": "b0_eco_net_97"
   }
  ],
  [
   "b0_eco_cell_100",
   "NOR4xp25_ASAP7_75t_L",
   {
    "A": "b0_eco_net_47",
    "B": "b0_eco_net_55",
    "C": "b0_eco_net_63",
    "D": "b0_eco_net_97",
    "Y": "b0_eco_net_99"
   }
  ],
  [
   "b0_eco_cell_102",
   "NAND2xp33_ASAP7_75t_L",
   {
    "A": "b0_eco_net_39",
    "B": "b0_eco_net_99",
    "Y": "b0_eco_net_101"
   }
  ],
  [
   "b0_eco_cell_104",
   "NAND2xp5_ASAP7_75t_SL",
   {
    "A": "_03223_",
    "B": "_03222_",
    "Y": "b0_eco_net_103"
   }
  ],
  [
   "b0_eco_cell_106",
   "NAND2xp33_ASAP7_75t_L",
   {
    "A": "_09054_",
    "B": "_07939_",
    "Y": "b0_eco_net_105"
   }
  ],
  [
   "b0_eco_cell_108",
   "AOI321xp33_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_101",
    "A2": "_03224_",
    "A3": "b0_eco_net_103",
    "B1": "b0_eco_net_101",
    "B2": "net5128",
    "C": "b0_eco_net_105",
    "Y": "b0_eco_net_107"
   }
  ],
  [
   "b0_eco_cell_110",
   "OA211x2_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_107",
    "A2": "b0_eco_net_7",
    "B": "u_fill_buffer._0132_",
    "C": "net10136",
    "Y": "b0_eco_net_109"
   }
  ],
  [
   "b0_eco_cell_112",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00890_",
    "Y": "b0_eco_net_111"
   }
  ],
  [
   "b0_eco_cell_114",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00889_",
    "Y": "b0_eco_net_113"
   }
  ],
  [
   "b0_eco_cell_116",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net16071",
    "A2": "_00889_",
    "B1": "b0_eco_net_113",
    "B2": "_03833_",
    "Y": "b0_eco_net_115"
   }
  ],
  [
   "b0_eco_cell_118",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_03834_",
    "A2": "b0_eco_net_111",
    "B1": "net20994",
    "B2": "_00890_",
    "C": "b0_eco_net_115",
    "Y": "b0_eco_net_117"
   }
  ],
  [
   "b0_eco_cell_120",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00885_",
    "Y": "b0_eco_net_119"
   }
  ],
  [
   "b0_eco_cell_122",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00886_",
    "Y": "b0_eco_net_121"
   }
  ],
  [
   "b0_eco_cell_124",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net16063",
    "A2": "_00886_",
    "B1": "b0_eco_net_121",
    "B2": "_03830_",
    "Y": "b0_eco_net_123"
   }
  ],
  [
   "b0_eco_cell_126",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_03829_",
    "A2": "b0_eco_net_119",
    "B1": "net20984",
    "B2": "_00885_",
    "C": "b0_eco_net_123",
    "Y": "b0_eco_net_125"
   }
  ],
  [
   "b0_eco_cell_128",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00884_",
    "Y": "b0_eco_net_127"
   }
  ],
  [
   "b0_eco_cell_130",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00883_",
    "Y": "b0_eco_net_129"
   }
  ],
  [
   "b0_eco_cell_132",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_00883_",
    "A2": "_03827_",
    "B1": "b0_eco_net_129",
    "B2": "net18996",
    "Y": "b0_eco_net_131"
   }
  ],
  [
   "b0_eco_cell_134",
   "OAI221xp5_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_127",
    "A2": "_03828_",
    "B1": "_00884_",
    "B2": "net562",
    "C": "b0_eco_net_131",
    "Y": "b0_eco_net_133"
   }
  ],
  [
   "b0_eco_cell_136",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00887_",
    "Y": "b0_eco_net_135"
   }
  ],
  [
   "b0_eco_cell_138",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00888_",
    "Y": "b0_eco_net_137"
   }
  ],
  [
   "b0_eco_cell_140",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_00888_",
    "A2": "_03832_",
    "B1": "b0_eco_net_137",
    "B2": "net577",
    "Y": "b0_eco_net_139"
   }
  ],
  [
   "b0_eco_cell_142",
   "OAI221xp5_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_135",
    "A2": "_03831_",
    "B1": "_00887_",
    "B2": "net572",
    "C": "b0_eco_net_139",
    "Y": "b0_eco_net_141"
   }
  ],
  [
   "b0_eco_cell_144",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00880_",
    "Y": "b0_eco_net_143"
   }
  ],
  [
   "b0_eco_cell_146",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00879_",
    "Y": "b0_eco_net_145"
   }
  ],
  [
   "b0_eco_cell_148",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net544",
    "A2": "_00879_",
    "B1": "b0_eco_net_145",
    "B2": "_03823_",
    "Y": "b0_eco_net_147"
   }
  ],
  [
   "b0_eco_cell_150",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_03824_",
    "A2": "b0_eco_net_143",
    "B1": "_00880_",
    "B2": "net16053",
    "C": "b0_eco_net_147",
    "Y": "b0_eco_net_149"
   }
  ],
  [
   "b0_eco_cell_152",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00882_",
    "Y": "b0_eco_net_151"
   }
  ],
  [
   "b0_eco_cell_154",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00881_",
    "Y": "b0_eco_net_153"
   }
  ],
  [
   "b0_eco_cell_156",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net16061",
    "A2": "_00881_",
    "B1": "b0_eco_net_153",
    "B2": "_03825_",
    "Y": "b0_eco_net_155"
   }
  ],
  [
   "b0_eco_cell_158",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_03826_",
    "A2": "b0_eco_net_151",
    "B1": "_00882_",
    "B2": "net552",
    "C": "b0_eco_net_155",
    "Y": "b0_eco_net_157"
   }
  ],
  [
   "b0_eco_cell_160",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00876_",
    "Y": "b0_eco_net_159"
   }
  ],
  [
   "b0_eco_cell_162",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00875_",
    "Y": "b0_eco_net_161"
   }
  ],
  [
   "b0_eco_cell_164",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net529",
    "A2": "_00875_",
    "B1": "b0_eco_net_161",
    "B2": "_03819_",
    "Y": "b0_eco_net_163"
   }
  ],
  [
   "b0_eco_cell_166",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_03820_",
    "A2": "b0_eco_net_159",
    "B1": "_00876_",
    "B2": "_08754_",
    "C": "b0_eco_net_163",
    "Y": "b0_eco_net_165"
   }
  ],
  [
   "b0_eco_cell_168",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00878_",
    "Y": "b0_eco_net_167"
   }
  ],
  [
   "b0_eco_cell_170",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00877_",
    "Y": "b0_eco_net_169"
   }
  ],
  [
   "b0_eco_cell_172",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net539",
    "A2": "_00877_",
    "B1": "b0_eco_net_169",
    "B2": "_03821_",
    "Y": "b0_eco_net_171"
   }
  ],
  [
   "b0_eco_cell_174",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_03822_",
    "A2": "b0_eco_net_167",
    "B1": "_08756_",
    "B2": "_00878_",
    "C": "b0_eco_net_171",
    "Y": "b0_eco_net_173"
   }
  ],
  [
   "b0_eco_cell_176",
   "NAND4xp25_ASAP7_75t_L",
   {
    "A": "b0_eco_net_149",
    "B": "b0_eco_net_157",
    "C": "b0_eco_net_165",
    "D": "b0_eco_net_173",
    "Y": "b0_eco_net_175"
   }
  ],
  [
   "b0_eco_cell_178",
   "NOR3xp33_ASAP7_75t_L",
   {
    "A": "b0_eco_net_133",
    "B": "b0_eco_net_141",
    "C": "b0_eco_net_175",
    "Y": "b0_eco_net_177"
   }
  ],
  [
   "b0_eco_cell_180",
   "NAND3xp33_ASAP7_75t_L",
   {
    "A": "b0_eco_net_117",
    "B": "b0_eco_net_125",
    "C": "b0_eco_net_177",
    "Y": "b0_eco_net_179"
   }
  ],
  [
   "b0_eco_cell_182",
   "A2O1A1Ixp33_ASAP7_75t_L",
   {
    "A1": "_03224_",
    "A2": "b0_eco_net_103",
    "B": "net5128",
    "C": "b0_eco_net_179",
    "Y": "b0_eco_net_181"
   }
  ],
  [
   "b0_eco_cell_184",
   "NAND3xp33_ASAP7_75t_L",
   {
    "A": "_09054_",
    "B": "b0_eco_net_181",
    "C": "_08209_",
    "Y": "b0_eco_net_183"
   }
  ],
  [
   "b0_eco_cell_186",
   "INVx1_ASAP7_75t_L",
   {
    "A": "net22221",
    "Y": "b0_eco_net_185"
   }
  ],
  [
   "b0_eco_cell_188",
   "NOR2xp33_ASAP7_75t_L",
   {
    "A": "b0_eco_net_185",
    "B": "_05157_",
    "Y": "b0_eco_net_187"
   }
  ],
  [
   "b0_eco_cell_190",
   "AOI211xp5_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_183",
    "A2": "b0_eco_net_2",
    "B": "net10405",
    "C": "b0_eco_net_187",
    "Y": "b0_eco_net_189"
   }
  ],
  [
   "b0_eco_cell_192",
   "NAND4xp25_ASAP7_75t_L",
   {
    "A": "_05211_",
    "B": "_10485_",
    "C": "_11767_",
    "D": "_11765_",
    "Y": "b0_eco_net_191"
   }
  ],
  [
   "b0_eco_cell_194",
   "OAI21xp33_ASAP7_75t_L",
   {
    "A1": "_02292_",
    "A2": "b0_eco_net_191",
    "B": "_11769_",
    "Y": "b0_eco_net_193"
   }
  ]
 ],
 "nets": [
  "b0_eco_net_1",
  "b0_eco_net_2",
  "b0_eco_net_3",
  "b0_eco_net_7",
  "b0_eco_net_9",
  "b0_eco_net_15",
  "b0_eco_net_17",
  "b0_eco_net_19",
  "b0_eco_net_21",
  "b0_eco_net_23",
  "b0_eco_net_25",
  "b0_eco_net_27",
  "b0_eco_net_29",
  "b0_eco_net_31",
  "b0_eco_net_33",
  "b0_eco_net_35",
  "b0_eco_net_37",
  "b0_eco_net_39",
  "b0_eco_net_41",
  "b0_eco_net_43",
  "b0_eco_net_45",
  "b0_eco_net_47",
  "b0_eco_net_49",
  "b0_eco_net_51",
  "b0_eco_net_53",
  "b0_eco_net_55",
  "b0_eco_net_57",
  "b0_eco_net_59",
  "b0_eco_net_61",
  "b0_eco_net_63",
  "b0_eco_net_65",
  "b0_eco_net_67",
  "b0_eco_net_69",
  "b0_eco_net_71",
  "b0_eco_net_73",
  "b0_eco_net_75",
  "b0_eco_net_77",
  "b0_eco_net_79",
  "b0_eco_net_81",
  "b0_eco_net_83",
  "b0_eco_net_85",
  "b0_eco_net_87",
  "b0_eco_net_89",
  "b0_eco_net_91",
  "b0_eco_net_93",
  "b0_eco_net_95",
  "b0_eco_net_97",
  "b0_eco_net_99",
  "b0_eco_net_101",
  "b0_eco_net_103",
  "b0_eco_net_105",
  "b0_eco_net_107",
  "b0_eco_net_109",
  "b0_eco_net_111",
  "b0_eco_net_113",
  "b0_eco_net_115",
  "b0_eco_net_117",
  "b0_eco_net_119",
  "b0_eco_net_121",
  "b0_eco_net_123",
  "b0_eco_net_125",
  "b0_eco_net_127",
  "b0_eco_net_129",
  "b0_eco_net_131",
  "b0_eco_net_133",
  "b0_eco_net_135",
  "b0_eco_net_137",
  "b0_eco_net_139",
  "b0_eco_net_141",
  "b0_eco_net_143",
  "b0_eco_net_145",
  "b0_eco_net_147",
  "b0_eco_net_149",
  "b0_eco_net_151",
  "b0_eco_net_153",
  "b0_eco_net_155",
  "b0_eco_net_157",
  "b0_eco_net_159",
  "b0_eco_net_161",
  "b0_eco_net_163",
  "b0_eco_net_165",
  "b0_eco_net_167",
  "b0_eco_net_169",
  "b0_eco_net_171",
  "b0_eco_net_173",
  "b0_eco_net_175",
  "b0_eco_net_177",
  "b0_eco_net_179",
  "b0_eco_net_181",
  "b0_eco_net_183",
  "b0_eco_net_185",
  "b0_eco_net_187",
  "b0_eco_net_189",
  "b0_eco_net_191",
  "b0_eco_net_193"
 ],
 "moves": [
  [
   "_17211_",
   "C",
   "_08357_",
   "b0_eco_net_9"
  ],
  [
   "rebuffer14370",
   "A",
   "_12367_",
   "b0_eco_net_17"
  ],
  [
   "_18485_",
   "A",
   "net8833",
   "b0_eco_net_23"
  ],
  [
   "_19286_",
   "A1",
   "net8833",
   "b0_eco_net_23"
  ],
  [
   "g_check[0].u_check._07329_",
   "A",
   "net8833",
   "b0_eco_net_23"
  ],
  [
   "_19041_",
   "A",
   "net15039",
   "b0_eco_net_31"
  ],
  [
   "_19292_",
   "B",
   "net15039",
   "b0_eco_net_31"
  ],
  [
   "output20623",
   "A",
   "net7791",
   "b0_eco_net_193"
  ]
 ],
 "removed": [
  "_19043_",
  "rebuffer15039",
  "rebuffer8833"
 ],
 "endpoints_changed": 124,
 "differences_left": []
}
