{
 "registers": [
  "u_fill_buffer.inv_flag[0]$_SDFFE_PP0P_",
  "u_fill_buffer.inv_flag[1]$_SDFFE_PP0P_"
 ],
 "clocks": {
  "u_fill_buffer.inv_flag[0]$_SDFFE_PP0P_": [
   "clknet_leaf_193_clk",
   "clknet_leaf_194_clk",
   "clknet_leaf_90_clk"
  ],
  "u_fill_buffer.inv_flag[1]$_SDFFE_PP0P_": [
   "clknet_leaf_193_clk",
   "clknet_leaf_194_clk",
   "clknet_leaf_90_clk"
  ]
 },
 "cells": [
  [
   "u_fill_buffer.inv_flag[0]$_SDFFE_PP0P_",
   "DFFHQNx1_ASAP7_75t_L",
   {
    "QN": "b0_eco_net_1",
    "CLK": "clknet_leaf_193_clk",
    "D": "b0_eco_net_355"
   }
  ],
  [
   "u_fill_buffer.inv_flag[1]$_SDFFE_PP0P_",
   "DFFHQNx1_ASAP7_75t_L",
   {
    "QN": "b0_eco_net_2",
    "CLK": "clknet_leaf_193_clk",
    "D": "b0_eco_net_429"
   }
  ],
  [
   "b0_eco_cell_10",
   "AND2x2_ASAP7_75t_L",
   {
    "A": "_10163_",
    "B": "b0_eco_net_2",
    "Y": "b0_eco_net_9"
   }
  ],
  [
   "b0_eco_cell_24",
   "OAI22xp33_ASAP7_75t_SL",
   {
    "A1": "_02031_",
    "A2": "_00891_",
    "B1": "_09762_",
    "B2": "_09747_",
    "Y": "b0_eco_net_23"
   }
  ],
  [
   "b0_eco_cell_26",
   "AOI221xp5_ASAP7_75t_SL",
   {
    "A1": "_09750_",
    "A2": "_02034_",
    "B1": "_00894_",
    "B2": "net19711",
    "C": "_10172_",
    "Y": "b0_eco_net_25"
   }
  ],
  [
   "b0_eco_cell_28",
   "XOR2xp5_ASAP7_75t_L",
   {
    "A": "_09749_",
    "B": "_09764_",
    "Y": "b0_eco_net_27"
   }
  ],
  [
   "b0_eco_cell_30",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_09748_",
    "A2": "_02032_",
    "B1": "_00892_",
    "B2": "net13358",
    "C": "b0_eco_net_27",
    "Y": "b0_eco_net_29"
   }
  ],
  [
   "b0_eco_cell_32",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net18684",
    "A2": "_00898_",
    "B1": "_02038_",
    "B2": "_09752_",
    "Y": "b0_eco_net_31"
   }
  ],
  [
   "b0_eco_cell_34",
   "OAI22xp33_ASAP7_75t_SL",
   {
    "A1": "net18678",
    "A2": "_00896_",
    "B1": "_02036_",
    "B2": "_09751_",
    "Y": "b0_eco_net_33"
   }
  ],
  [
   "b0_eco_cell_36",
   "NOR3xp33_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_31",
    "B": "b0_eco_net_33",
    "C": "_11267_",
    "Y": "b0_eco_net_35"
   }
  ],
  [
   "b0_eco_cell_38",
   "AND5x1_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_1",
    "B": "b0_eco_net_23",
    "C": "b0_eco_net_25",
    "D": "b0_eco_net_29",
    "E": "b0_eco_net_35",
    "Y": "b0_eco_net_37"
   }
  ],
  [
   "b0_eco_cell_64",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_02209_",
    "Y": "b0_eco_net_63"
   }
  ],
  [
   "b0_eco_cell_66",
   "AOI22xp33_ASAP7_75t_SL",
   {
    "A1": "net19193",
    "A2": "_10428_",
    "B1": "b0_eco_net_63",
    "B2": "net19191",
    "Y": "b0_eco_net_65"
   }
  ],
  [
   "b0_eco_cell_68",
   "OAI221xp5_ASAP7_75t_SL",
   {
    "A1": "b0_eco_net_1",
    "A2": "net19193",
    "B1": "b0_eco_net_2",
    "B2": "net19191",
    "C": "b0_eco_net_65",
    "Y": "b0_eco_net_67"
   }
  ],
  [
   "b0_eco_cell_70",
   "OAI22xp33_ASAP7_75t_SL",
   {
    "A1": "b0_eco_net_2",
    "A2": "net32995",
    "B1": "g_check[1].u_check._03010_",
    "B2": "b0_eco_net_1",
    "Y": "b0_eco_net_69"
   }
  ],
  [
   "b0_eco_cell_72",
   "INVx1_ASAP7_75t_L",
   {
    "A": "_11926_",
    "Y": "b0_eco_net_71"
   }
  ],
  [
   "b0_eco_cell_74",
   "AO21x1_ASAP7_75t_SL",
   {
    "A1": "b0_eco_net_69",
    "A2": "_11922_",
    "B": "b0_eco_net_71",
    "Y": "b0_eco_net_73"
   }
  ],
  [
   "b0_eco_cell_76",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net19193",
    "A2": "_02208_",
    "B1": "net19191",
    "B2": "_02210_",
    "Y": "b0_eco_net_75"
   }
  ],
  [
   "b0_eco_cell_78",
   "INVxp67_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_75",
    "Y": "b0_eco_net_77"
   }
  ],
  [
   "b0_eco_cell_80",
   "OAI33xp33_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_2",
    "A2": "_10428_",
    "A3": "net19191",
    "B1": "b0_eco_net_1",
    "B2": "b0_eco_net_63",
    "B3": "net19193",
    "Y": "b0_eco_net_79"
   }
  ],
  [
   "b0_eco_cell_82",
   "NOR2xp33_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_77",
    "B": "b0_eco_net_79",
    "Y": "b0_eco_net_81"
   }
  ],
  [
   "b0_eco_cell_84",
   "AO221x1_ASAP7_75t_SL",
   {
    "A1": "b0_eco_net_63",
    "A2": "net32995",
    "B1": "_10428_",
    "B2": "g_check[1].u_check._03010_",
    "C": "b0_eco_net_69",
    "Y": "b0_eco_net_83"
   }
  ],
  [
   "b0_eco_cell_86",
   "NOR3xp33_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_71",
    "B": "_12574_",
    "C": "b0_eco_net_83",
    "Y": "b0_eco_net_85"
   }
  ],
  [
   "b0_eco_cell_90",
   "XNOR2xp5_ASAP7_75t_SL",
   {
    "A": "u_registers._1302_",
    "B": "b0_eco_net_85",
    "Y": "b0_eco_net_89"
   }
  ],
  [
   "b0_eco_cell_96",
   "INVx1_ASAP7_75t_L",
   {
    "A": "_12468_",
    "Y": "b0_eco_net_95"
   }
  ],
  [
   "b0_eco_cell_98",
   "OAI21xp33_ASAP7_75t_L",
   {
    "A1": "net32995",
    "A2": "net5658",
    "B": "b0_eco_net_95",
    "Y": "b0_eco_net_97"
   }
  ],
  [
   "b0_eco_cell_100",
   "AOI21xp33_ASAP7_75t_SL",
   {
    "A1": "b0_eco_net_97",
    "A2": "_11922_",
    "B": "net12484",
    "Y": "b0_eco_net_99"
   }
  ],
  [
   "b0_eco_cell_102",
   "AO21x1_ASAP7_75t_SL",
   {
    "A1": "b0_eco_net_99",
    "A2": "b0_eco_net_73",
    "B": "u_registers._1365_",
    "Y": "b0_eco_net_101"
   }
  ],
  [
   "b0_eco_cell_104",
   "OR2x2_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_89",
    "B": "u_registers._0129_",
    "Y": "b0_eco_net_103"
   }
  ],
  [
   "b0_eco_cell_106",
   "NAND2xp33_ASAP7_75t_L",
   {
    "A": "u_registers._0771_",
    "B": "b0_eco_net_103",
    "Y": "b0_eco_net_105"
   }
  ],
  [
   "b0_eco_cell_108",
   "AOI21xp33_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_89",
    "A2": "u_registers._0129_",
    "B": "b0_eco_net_105",
    "Y": "b0_eco_net_107"
   }
  ],
  [
   "b0_eco_cell_110",
   "NAND2xp5_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_85",
    "B": "u_registers._1302_",
    "Y": "b0_eco_net_109"
   }
  ],
  [
   "b0_eco_cell_112",
   "A2O1A1Ixp33_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_109",
    "A2": "b0_eco_net_89",
    "B": "u_registers._0325_",
    "C": "u_registers._0771_",
    "Y": "b0_eco_net_111"
   }
  ],
  [
   "b0_eco_cell_114",
   "NOR2xp33_ASAP7_75t_L",
   {
    "A": "_11926_",
    "B": "b0_eco_net_97",
    "Y": "b0_eco_net_113"
   }
  ],
  [
   "b0_eco_cell_116",
   "NAND2xp5_ASAP7_75t_SL",
   {
    "A": "_12721_",
    "B": "_12455_",
    "Y": "b0_eco_net_115"
   }
  ],
  [
   "b0_eco_cell_118",
   "NOR2xp33_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_115",
    "B": "_12717_",
    "Y": "b0_eco_net_117"
   }
  ],
  [
   "b0_eco_cell_120",
   "INVx1_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_117",
    "Y": "b0_eco_net_119"
   }
  ],
  [
   "b0_eco_cell_122",
   "OAI311xp33_ASAP7_75t_L",
   {
    "A1": "net8370",
    "A2": "b0_eco_net_83",
    "A3": "b0_eco_net_113",
    "B1": "net8833",
    "C1": "b0_eco_net_119",
    "Y": "b0_eco_net_121"
   }
  ],
  [
   "b0_eco_cell_124",
   "O2A1O1Ixp33_ASAP7_75t_L",
   {
    "A1": "net8833",
    "A2": "_02207_",
    "B": "b0_eco_net_121",
    "C": "net11957",
    "Y": "b0_eco_net_123"
   }
  ],
  [
   "b0_eco_cell_126",
   "FAx1_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_103",
    "B": "u_registers._0130_",
    "CI": "b0_eco_net_109",
    "CON": "b0_eco_net_125"
   }
  ],
  [
   "b0_eco_cell_128",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "u_registers._0131_",
    "Y": "b0_eco_net_127"
   }
  ],
  [
   "b0_eco_cell_130",
   "NAND2xp33_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_125",
    "B": "b0_eco_net_127",
    "Y": "b0_eco_net_129"
   }
  ],
  [
   "b0_eco_cell_132",
   "OA211x2_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_127",
    "A2": "b0_eco_net_125",
    "B": "u_registers._0771_",
    "C": "b0_eco_net_129",
    "Y": "b0_eco_net_131"
   }
  ],
  [
   "b0_eco_cell_134",
   "FAx1_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_103",
    "B": "u_registers._0130_",
    "CI": "b0_eco_net_109",
    "SN": "b0_eco_net_133"
   }
  ],
  [
   "b0_eco_cell_136",
   "AND2x2_ASAP7_75t_L",
   {
    "A": "b0_eco_net_133",
    "B": "u_registers._0771_",
    "Y": "b0_eco_net_135"
   }
  ],
  [
   "b0_eco_cell_138",
   "NOR2xp33_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_109",
    "B": "u_registers._0130_",
    "Y": "b0_eco_net_137"
   }
  ],
  [
   "b0_eco_cell_140",
   "NOR3xp33_ASAP7_75t_SL",
   {
    "A": "u_registers._0130_",
    "B": "u_registers._0129_",
    "C": "b0_eco_net_89",
    "Y": "b0_eco_net_139"
   }
  ],
  [
   "b0_eco_cell_142",
   "NOR3xp33_ASAP7_75t_L",
   {
    "A": "u_registers._0132_",
    "B": "u_registers._0133_",
    "C": "u_registers._0134_",
    "Y": "b0_eco_net_141"
   }
  ],
  [
   "b0_eco_cell_144",
   "OA211x2_ASAP7_75t_SL",
   {
    "A1": "b0_eco_net_137",
    "A2": "b0_eco_net_139",
    "B": "b0_eco_net_127",
    "C": "b0_eco_net_141",
    "Y": "b0_eco_net_143"
   }
  ],
  [
   "b0_eco_cell_146",
   "INVx1_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_143",
    "Y": "b0_eco_net_145"
   }
  ],
  [
   "b0_eco_cell_148",
   "NAND2xp5_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_143",
    "B": "u_registers._0424_",
    "Y": "b0_eco_net_147"
   }
  ],
  [
   "b0_eco_cell_150",
   "INVx1_ASAP7_75t_L",
   {
    "A": "u_registers._0463_",
    "Y": "b0_eco_net_149"
   }
  ],
  [
   "b0_eco_cell_152",
   "OR3x1_ASAP7_75t_L",
   {
    "A": "u_registers._0144_",
    "B": "u_registers._0145_",
    "C": "b0_eco_net_149",
    "Y": "b0_eco_net_151"
   }
  ],
  [
   "b0_eco_cell_154",
   "NOR2xp33_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_147",
    "B": "b0_eco_net_151",
    "Y": "b0_eco_net_153"
   }
  ],
  [
   "b0_eco_cell_156",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "u_registers._0146_",
    "Y": "b0_eco_net_155"
   }
  ],
  [
   "b0_eco_cell_158",
   "INVx1_ASAP7_75t_L",
   {
    "A": "u_registers._0973_",
    "Y": "b0_eco_net_157"
   }
  ],
  [
   "b0_eco_cell_160",
   "NAND2xp5_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_125",
    "B": "b0_eco_net_157",
    "Y": "b0_eco_net_159"
   }
  ],
  [
   "b0_eco_cell_162",
   "OA211x2_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_153",
    "A2": "b0_eco_net_155",
    "B": "b0_eco_net_159",
    "C": "u_registers._0771_",
    "Y": "b0_eco_net_161"
   }
  ],
  [
   "b0_eco_cell_164",
   "NOR2xp33_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_159",
    "B": "u_registers._0147_",
    "Y": "b0_eco_net_163"
   }
  ],
  [
   "b0_eco_cell_166",
   "AOI211xp5_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_159",
    "A2": "u_registers._0147_",
    "B": "u_registers._0770_",
    "C": "b0_eco_net_163",
    "Y": "b0_eco_net_165"
   }
  ],
  [
   "b0_eco_cell_168",
   "NOR2xp33_ASAP7_75t_L",
   {
    "A": "b0_eco_net_129",
    "B": "u_registers._0132_",
    "Y": "b0_eco_net_167"
   }
  ],
  [
   "b0_eco_cell_170",
   "AOI211xp5_ASAP7_75t_L",
   {
    "A1": "u_registers._0132_",
    "A2": "b0_eco_net_129",
    "B": "u_registers._0770_",
    "C": "b0_eco_net_167",
    "Y": "b0_eco_net_169"
   }
  ],
  [
   "b0_eco_cell_172",
   "OR3x1_ASAP7_75t_L",
   {
    "A": "u_registers._0149_",
    "B": "u_registers._0147_",
    "C": "u_registers._0148_",
    "Y": "b0_eco_net_171"
   }
  ],
  [
   "b0_eco_cell_174",
   "NOR4xp25_ASAP7_75t_L",
   {
    "A": "u_registers._0150_",
    "B": "u_registers._0151_",
    "C": "b0_eco_net_171",
    "D": "u_registers._0973_",
    "Y": "b0_eco_net_173"
   }
  ],
  [
   "b0_eco_cell_176",
   "OAI21xp5_ASAP7_75t_SL",
   {
    "A1": "b0_eco_net_137",
    "A2": "b0_eco_net_139",
    "B": "b0_eco_net_173",
    "Y": "b0_eco_net_175"
   }
  ],
  [
   "b0_eco_cell_178",
   "NOR2xp33_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_175",
    "B": "u_registers._0152_",
    "Y": "b0_eco_net_177"
   }
  ],
  [
   "b0_eco_cell_180",
   "AOI211xp5_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_175",
    "A2": "u_registers._0152_",
    "B": "u_registers._0770_",
    "C": "b0_eco_net_177",
    "Y": "b0_eco_net_179"
   }
  ],
  [
   "b0_eco_cell_182",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "u_registers._0149_",
    "Y": "b0_eco_net_181"
   }
  ],
  [
   "b0_eco_cell_184",
   "NOR3xp33_ASAP7_75t_SL",
   {
    "A": "u_registers._0147_",
    "B": "u_registers._0148_",
    "C": "b0_eco_net_159",
    "Y": "b0_eco_net_183"
   }
  ],
  [
   "b0_eco_cell_186",
   "NAND2xp5_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_183",
    "B": "b0_eco_net_181",
    "Y": "b0_eco_net_185"
   }
  ],
  [
   "b0_eco_cell_188",
   "OA211x2_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_181",
    "A2": "b0_eco_net_183",
    "B": "u_registers._0771_",
    "C": "b0_eco_net_185",
    "Y": "b0_eco_net_187"
   }
  ],
  [
   "b0_eco_cell_190",
   "NAND2xp33_ASAP7_75t_L",
   {
    "A": "u_registers._0771_",
    "B": "b0_eco_net_175",
    "Y": "b0_eco_net_189"
   }
  ],
  [
   "b0_eco_cell_192",
   "O2A1O1Ixp33_ASAP7_75t_L",
   {
    "A1": "u_registers._0150_",
    "A2": "b0_eco_net_185",
    "B": "u_registers._0151_",
    "C": "b0_eco_net_189",
    "Y": "b0_eco_net_191"
   }
  ],
  [
   "b0_eco_cell_194",
   "OR3x1_ASAP7_75t_L",
   {
    "A": "u_registers._0154_",
    "B": "u_registers._0152_",
    "C": "u_registers._0153_",
    "Y": "b0_eco_net_193"
   }
  ],
  [
   "b0_eco_cell_196",
   "OR2x2_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_175",
    "B": "b0_eco_net_193",
    "Y": "b0_eco_net_195"
   }
  ],
  [
   "b0_eco_cell_198",
   "INVxp67_ASAP7_75t_L",
   {
    "A": "b0_eco_net_177",
    "Y": "b0_eco_net_197"
   }
  ],
  [
   "b0_eco_cell_200",
   "OAI21xp33_ASAP7_75t_SL",
   {
    "A1": "b0_eco_net_197",
    "A2": "u_registers._0153_",
    "B": "u_registers._0154_",
    "Y": "b0_eco_net_199"
   }
  ],
  [
   "b0_eco_cell_202",
   "AND3x1_ASAP7_75t_L",
   {
    "A": "u_registers._0771_",
    "B": "b0_eco_net_195",
    "C": "b0_eco_net_199",
    "Y": "b0_eco_net_201"
   }
  ],
  [
   "b0_eco_cell_204",
   "INVxp67_ASAP7_75t_L",
   {
    "A": "b0_eco_net_163",
    "Y": "b0_eco_net_203"
   }
  ],
  [
   "b0_eco_cell_206",
   "AOI211xp5_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_203",
    "A2": "u_registers._0148_",
    "B": "u_registers._0770_",
    "C": "b0_eco_net_183",
    "Y": "b0_eco_net_205"
   }
  ],
  [
   "b0_eco_cell_208",
   "NOR2xp33_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_195",
    "B": "u_registers._0155_",
    "Y": "b0_eco_net_207"
   }
  ],
  [
   "b0_eco_cell_210",
   "AOI211xp5_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_195",
    "A2": "u_registers._0155_",
    "B": "u_registers._0770_",
    "C": "b0_eco_net_207",
    "Y": "b0_eco_net_209"
   }
  ],
  [
   "b0_eco_cell_212",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "u_registers._0140_",
    "Y": "b0_eco_net_211"
   }
  ],
  [
   "b0_eco_cell_214",
   "INVx1_ASAP7_75t_L",
   {
    "A": "b0_eco_net_147",
    "Y": "b0_eco_net_213"
   }
  ],
  [
   "b0_eco_cell_216",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_211",
    "A2": "b0_eco_net_213",
    "B1": "u_registers._0140_",
    "B2": "b0_eco_net_147",
    "C": "u_registers._0770_",
    "Y": "b0_eco_net_215"
   }
  ],
  [
   "b0_eco_cell_218",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "u_registers._0153_",
    "A2": "b0_eco_net_197",
    "B1": "u_registers._0386_",
    "B2": "b0_eco_net_177",
    "C": "net6003",
    "Y": "b0_eco_net_217"
   }
  ],
  [
   "b0_eco_cell_220",
   "NOR2xp33_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_147",
    "B": "b0_eco_net_149",
    "Y": "b0_eco_net_219"
   }
  ],
  [
   "b0_eco_cell_222",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "u_registers._0144_",
    "Y": "b0_eco_net_221"
   }
  ],
  [
   "b0_eco_cell_224",
   "NAND2xp5_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_219",
    "B": "b0_eco_net_221",
    "Y": "b0_eco_net_223"
   }
  ],
  [
   "b0_eco_cell_226",
   "OA211x2_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_219",
    "A2": "b0_eco_net_221",
    "B": "b0_eco_net_223",
    "C": "u_registers._0771_",
    "Y": "b0_eco_net_225"
   }
  ],
  [
   "b0_eco_cell_228",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "u_registers._0142_",
    "Y": "b0_eco_net_227"
   }
  ],
  [
   "b0_eco_cell_230",
   "NOR3xp33_ASAP7_75t_SL",
   {
    "A": "u_registers._0141_",
    "B": "u_registers._0140_",
    "C": "b0_eco_net_147",
    "Y": "b0_eco_net_229"
   }
  ],
  [
   "b0_eco_cell_232",
   "NAND2xp33_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_229",
    "B": "b0_eco_net_227",
    "Y": "b0_eco_net_231"
   }
  ],
  [
   "b0_eco_cell_234",
   "OA211x2_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_227",
    "A2": "b0_eco_net_229",
    "B": "u_registers._0771_",
    "C": "b0_eco_net_231",
    "Y": "b0_eco_net_233"
   }
  ],
  [
   "b0_eco_cell_236",
   "OR3x1_ASAP7_75t_SL",
   {
    "A": "u_registers._0155_",
    "B": "u_registers._0156_",
    "C": "b0_eco_net_195",
    "Y": "b0_eco_net_235"
   }
  ],
  [
   "b0_eco_cell_238",
   "NOR2xp33_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_235",
    "B": "u_registers._0157_",
    "Y": "b0_eco_net_237"
   }
  ],
  [
   "b0_eco_cell_240",
   "AOI211xp5_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_235",
    "A2": "u_registers._0157_",
    "B": "b0_eco_net_237",
    "C": "u_registers._0770_",
    "Y": "b0_eco_net_239"
   }
  ],
  [
   "b0_eco_cell_242",
   "NOR2xp33_ASAP7_75t_L",
   {
    "A": "u_registers._0150_",
    "B": "b0_eco_net_185",
    "Y": "b0_eco_net_241"
   }
  ],
  [
   "b0_eco_cell_244",
   "AOI211xp5_ASAP7_75t_L",
   {
    "A1": "u_registers._0150_",
    "A2": "b0_eco_net_185",
    "B": "net6003",
    "C": "b0_eco_net_241",
    "Y": "b0_eco_net_243"
   }
  ],
  [
   "b0_eco_cell_246",
   "AOI211xp5_ASAP7_75t_SL",
   {
    "A1": "b0_eco_net_223",
    "A2": "u_registers._0145_",
    "B": "u_registers._0770_",
    "C": "b0_eco_net_153",
    "Y": "b0_eco_net_245"
   }
  ],
  [
   "b0_eco_cell_248",
   "AOI211xp5_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_231",
    "A2": "u_registers._0143_",
    "B": "b0_eco_net_219",
    "C": "net6003",
    "Y": "b0_eco_net_247"
   }
  ],
  [
   "b0_eco_cell_250",
   "NAND2xp33_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_213",
    "B": "b0_eco_net_211",
    "Y": "b0_eco_net_249"
   }
  ],
  [
   "b0_eco_cell_252",
   "AOI211xp5_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_249",
    "A2": "u_registers._0141_",
    "B": "b0_eco_net_229",
    "C": "u_registers._0770_",
    "Y": "b0_eco_net_251"
   }
  ],
  [
   "b0_eco_cell_254",
   "AOI211xp5_ASAP7_75t_SL",
   {
    "A1": "u_registers._1394_",
    "A2": "u_registers._0139_",
    "B": "net6003",
    "C": "b0_eco_net_213",
    "Y": "b0_eco_net_253"
   }
  ],
  [
   "b0_eco_cell_256",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "u_registers._0156_",
    "Y": "b0_eco_net_255"
   }
  ],
  [
   "b0_eco_cell_258",
   "OAI21xp33_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_255",
    "A2": "b0_eco_net_207",
    "B": "b0_eco_net_235",
    "Y": "b0_eco_net_257"
   }
  ],
  [
   "b0_eco_cell_260",
   "NOR2xp33_ASAP7_75t_L",
   {
    "A": "b0_eco_net_257",
    "B": "u_registers._0770_",
    "Y": "b0_eco_net_259"
   }
  ],
  [
   "b0_eco_cell_262",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "u_registers._0158_",
    "Y": "b0_eco_net_261"
   }
  ],
  [
   "b0_eco_cell_264",
   "OR3x1_ASAP7_75t_SL",
   {
    "A": "u_registers._0157_",
    "B": "u_registers._0158_",
    "C": "b0_eco_net_235",
    "Y": "b0_eco_net_263"
   }
  ],
  [
   "b0_eco_cell_266",
   "OA211x2_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_261",
    "A2": "b0_eco_net_237",
    "B": "u_registers._0771_",
    "C": "b0_eco_net_263",
    "Y": "b0_eco_net_265"
   }
  ],
  [
   "b0_eco_cell_268",
   "NOR2xp33_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_263",
    "B": "u_registers._0159_",
    "Y": "b0_eco_net_267"
   }
  ],
  [
   "b0_eco_cell_270",
   "AOI211xp5_ASAP7_75t_SL",
   {
    "A1": "b0_eco_net_263",
    "A2": "u_registers._0159_",
    "B": "b0_eco_net_267",
    "C": "u_registers._0770_",
    "Y": "b0_eco_net_269"
   }
  ],
  [
   "b0_eco_cell_272",
   "INVxp67_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_267",
    "Y": "b0_eco_net_271"
   }
  ],
  [
   "b0_eco_cell_274",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "u_registers._0160_",
    "Y": "b0_eco_net_273"
   }
  ],
  [
   "b0_eco_cell_276",
   "AOI221xp5_ASAP7_75t_SL",
   {
    "A1": "b0_eco_net_271",
    "A2": "u_registers._0160_",
    "B1": "b0_eco_net_273",
    "B2": "b0_eco_net_267",
    "C": "u_registers._0770_",
    "Y": "b0_eco_net_275"
   }
  ],
  [
   "b0_eco_cell_278",
   "NAND2xp33_ASAP7_75t_L",
   {
    "A": "_10936_",
    "B": "_08610_",
    "Y": "b0_eco_net_277"
   }
  ],
  [
   "b0_eco_cell_280",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00863_",
    "Y": "b0_eco_net_279"
   }
  ],
  [
   "b0_eco_cell_282",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00864_",
    "Y": "b0_eco_net_281"
   }
  ],
  [
   "b0_eco_cell_284",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_03824_",
    "A2": "_00864_",
    "B1": "net632",
    "B2": "b0_eco_net_281",
    "Y": "b0_eco_net_283"
   }
  ],
  [
   "b0_eco_cell_286",
   "OAI221xp5_ASAP7_75t_L",
   {
    "A1": "_00863_",
    "A2": "net630",
    "B1": "_03823_",
    "B2": "b0_eco_net_279",
    "C": "b0_eco_net_283",
    "Y": "b0_eco_net_285"
   }
  ],
  [
   "b0_eco_cell_288",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00866_",
    "Y": "b0_eco_net_287"
   }
  ],
  [
   "b0_eco_cell_290",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00865_",
    "Y": "b0_eco_net_289"
   }
  ],
  [
   "b0_eco_cell_292",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_03825_",
    "A2": "_00865_",
    "B1": "net641",
    "B2": "b0_eco_net_289",
    "Y": "b0_eco_net_291"
   }
  ],
  [
   "b0_eco_cell_294",
   "OAI221xp5_ASAP7_75t_L",
   {
    "A1": "_00866_",
    "A2": "_09127_",
    "B1": "_03826_",
    "B2": "b0_eco_net_287",
    "C": "b0_eco_net_291",
    "Y": "b0_eco_net_293"
   }
  ],
  [
   "b0_eco_cell_296",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00860_",
    "Y": "b0_eco_net_295"
   }
  ],
  [
   "b0_eco_cell_298",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00859_",
    "Y": "b0_eco_net_297"
   }
  ],
  [
   "b0_eco_cell_300",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_03819_",
    "A2": "_00859_",
    "B1": "net609",
    "B2": "b0_eco_net_297",
    "Y": "b0_eco_net_299"
   }
  ],
  [
   "b0_eco_cell_302",
   "OAI221xp5_ASAP7_75t_L",
   {
    "A1": "_00860_",
    "A2": "net19735",
    "B1": "_03820_",
    "B2": "b0_eco_net_295",
    "C": "b0_eco_net_299",
    "Y": "b0_eco_net_301"
   }
  ],
  [
   "b0_eco_cell_304",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00862_",
    "Y": "b0_eco_net_303"
   }
  ],
  [
   "b0_eco_cell_306",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00861_",
    "Y": "b0_eco_net_305"
   }
  ],
  [
   "b0_eco_cell_308",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_03821_",
    "A2": "_00861_",
    "B1": "net619",
    "B2": "b0_eco_net_305",
    "Y": "b0_eco_net_307"
   }
  ],
  [
   "b0_eco_cell_310",
   "OAI221xp5_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_303",
    "A2": "_03822_",
    "B1": "_00862_",
    "B2": "net10814",
    "C": "b0_eco_net_307",
    "Y": "b0_eco_net_309"
   }
  ],
  [
   "b0_eco_cell_312",
   "OR4x1_ASAP7_75t_L",
   {
    "A": "b0_eco_net_285",
    "B": "b0_eco_net_293",
    "C": "b0_eco_net_301",
    "D": "b0_eco_net_309",
    "Y": "b0_eco_net_311"
   }
  ],
  [
   "b0_eco_cell_314",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00874_",
    "Y": "b0_eco_net_313"
   }
  ],
  [
   "b0_eco_cell_316",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00873_",
    "Y": "b0_eco_net_315"
   }
  ],
  [
   "b0_eco_cell_318",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net13495",
    "A2": "_00873_",
    "B1": "b0_eco_net_315",
    "B2": "_03833_",
    "Y": "b0_eco_net_317"
   }
  ],
  [
   "b0_eco_cell_320",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_03834_",
    "A2": "b0_eco_net_313",
    "B1": "_00874_",
    "B2": "_09135_",
    "C": "b0_eco_net_317",
    "Y": "b0_eco_net_319"
   }
  ],
  [
   "b0_eco_cell_322",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00872_",
    "Y": "b0_eco_net_321"
   }
  ],
  [
   "b0_eco_cell_324",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00871_",
    "Y": "b0_eco_net_323"
   }
  ],
  [
   "b0_eco_cell_326",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net683",
    "A2": "_00871_",
    "B1": "b0_eco_net_323",
    "B2": "_03831_",
    "Y": "b0_eco_net_325"
   }
  ],
  [
   "b0_eco_cell_328",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_03832_",
    "A2": "b0_eco_net_321",
    "B1": "_00872_",
    "B2": "net20269",
    "C": "b0_eco_net_325",
    "Y": "b0_eco_net_327"
   }
  ],
  [
   "b0_eco_cell_330",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00869_",
    "Y": "b0_eco_net_329"
   }
  ],
  [
   "b0_eco_cell_332",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00870_",
    "Y": "b0_eco_net_331"
   }
  ],
  [
   "b0_eco_cell_334",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net674",
    "A2": "_00870_",
    "B1": "b0_eco_net_331",
    "B2": "_03830_",
    "Y": "b0_eco_net_333"
   }
  ],
  [
   "b0_eco_cell_336",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_03829_",
    "A2": "b0_eco_net_329",
    "B1": "_00869_",
    "B2": "net20685",
    "C": "b0_eco_net_333",
    "Y": "b0_eco_net_335"
   }
  ],
  [
   "b0_eco_cell_338",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00867_",
    "Y": "b0_eco_net_337"
   }
  ],
  [
   "b0_eco_cell_340",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00868_",
    "Y": "b0_eco_net_339"
   }
  ],
  [
   "b0_eco_cell_342",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net18790",
    "A2": "_00868_",
    "B1": "b0_eco_net_339",
    "B2": "_03828_",
    "Y": "b0_eco_net_341"
   }
  ],
  [
   "b0_eco_cell_344",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_03827_",
    "A2": "b0_eco_net_337",
    "B1": "_00867_",
    "B2": "net654",
    "C": "b0_eco_net_341",
    "Y": "b0_eco_net_343"
   }
  ],
  [
   "b0_eco_cell_346",
   "NAND4xp25_ASAP7_75t_L",
   {
    "A": "b0_eco_net_319",
    "B": "b0_eco_net_327",
    "C": "b0_eco_net_335",
    "D": "b0_eco_net_343",
    "Y": "b0_eco_net_345"
   }
  ],
  [
   "b0_eco_cell_348",
   "NOR2xp33_ASAP7_75t_L",
   {
    "A": "b0_eco_net_311",
    "B": "b0_eco_net_345",
    "Y": "b0_eco_net_347"
   }
  ],
  [
   "b0_eco_cell_350",
   "NAND2xp5_ASAP7_75t_SL",
   {
    "A": "_03223_",
    "B": "_03222_",
    "Y": "b0_eco_net_349"
   }
  ],
  [
   "b0_eco_cell_352",
   "AOI21xp33_ASAP7_75t_L",
   {
    "A1": "_03224_",
    "A2": "b0_eco_net_349",
    "B": "_09320_",
    "Y": "b0_eco_net_351"
   }
  ],
  [
   "b0_eco_cell_354",
   "NOR2xp33_ASAP7_75t_L",
   {
    "A": "b0_eco_net_347",
    "B": "b0_eco_net_351",
    "Y": "b0_eco_net_353"
   }
  ],
  [
   "b0_eco_cell_356",
   "OAI33xp33_ASAP7_75t_L",
   {
    "A1": "net18043",
    "A2": "u_fill_buffer._0152_",
    "A3": "b0_eco_net_1",
    "B1": "net18043",
    "B2": "b0_eco_net_277",
    "B3": "b0_eco_net_353",
    "Y": "b0_eco_net_355"
   }
  ],
  [
   "b0_eco_cell_358",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00876_",
    "Y": "b0_eco_net_357"
   }
  ],
  [
   "b0_eco_cell_360",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00875_",
    "Y": "b0_eco_net_359"
   }
  ],
  [
   "b0_eco_cell_362",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_03819_",
    "A2": "_00875_",
    "B1": "net609",
    "B2": "b0_eco_net_359",
    "Y": "b0_eco_net_361"
   }
  ],
  [
   "b0_eco_cell_364",
   "OAI221xp5_ASAP7_75t_L",
   {
    "A1": "_00876_",
    "A2": "net19735",
    "B1": "_03820_",
    "B2": "b0_eco_net_357",
    "C": "b0_eco_net_361",
    "Y": "b0_eco_net_363"
   }
  ],
  [
   "b0_eco_cell_366",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00878_",
    "Y": "b0_eco_net_365"
   }
  ],
  [
   "b0_eco_cell_368",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00877_",
    "Y": "b0_eco_net_367"
   }
  ],
  [
   "b0_eco_cell_370",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_03821_",
    "A2": "_00877_",
    "B1": "net619",
    "B2": "b0_eco_net_367",
    "Y": "b0_eco_net_369"
   }
  ],
  [
   "b0_eco_cell_372",
   "OAI221xp5_ASAP7_75t_L",
   {
    "A1": "_00878_",
    "A2": "net10814",
    "B1": "_03822_",
    "B2": "b0_eco_net_365",
    "C": "b0_eco_net_369",
    "Y": "b0_eco_net_371"
   }
  ],
  [
   "b0_eco_cell_374",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00879_",
    "Y": "b0_eco_net_373"
   }
  ],
  [
   "b0_eco_cell_376",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00880_",
    "Y": "b0_eco_net_375"
   }
  ],
  [
   "b0_eco_cell_378",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_03824_",
    "A2": "_00880_",
    "B1": "net632",
    "B2": "b0_eco_net_375",
    "Y": "b0_eco_net_377"
   }
  ],
  [
   "b0_eco_cell_380",
   "OAI221xp5_ASAP7_75t_L",
   {
    "A1": "_00879_",
    "A2": "net630",
    "B1": "_03823_",
    "B2": "b0_eco_net_373",
    "C": "b0_eco_net_377",
    "Y": "b0_eco_net_379"
   }
  ],
  [
   "b0_eco_cell_382",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00881_",
    "Y": "b0_eco_net_381"
   }
  ],
  [
   "b0_eco_cell_384",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00882_",
    "Y": "b0_eco_net_383"
   }
  ],
  [
   "b0_eco_cell_386",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_09127_",
    "A2": "_00882_",
    "B1": "b0_eco_net_383",
    "B2": "_03826_",
    "Y": "b0_eco_net_385"
   }
  ],
  [
   "b0_eco_cell_388",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_03825_",
    "A2": "b0_eco_net_381",
    "B1": "_00881_",
    "B2": "net641",
    "C": "b0_eco_net_385",
    "Y": "b0_eco_net_387"
   }
  ],
  [
   "b0_eco_cell_390",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00890_",
    "Y": "b0_eco_net_389"
   }
  ],
  [
   "b0_eco_cell_392",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00889_",
    "Y": "b0_eco_net_391"
   }
  ],
  [
   "b0_eco_cell_394",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net13495",
    "A2": "_00889_",
    "B1": "b0_eco_net_391",
    "B2": "_03833_",
    "Y": "b0_eco_net_393"
   }
  ],
  [
   "b0_eco_cell_396",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_03834_",
    "A2": "b0_eco_net_389",
    "B1": "_00890_",
    "B2": "_09135_",
    "C": "b0_eco_net_393",
    "Y": "b0_eco_net_395"
   }
  ],
  [
   "b0_eco_cell_398",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00885_",
    "Y": "b0_eco_net_397"
   }
  ],
  [
   "b0_eco_cell_400",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00886_",
    "Y": "b0_eco_net_399"
   }
  ],
  [
   "b0_eco_cell_402",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net674",
    "A2": "_00886_",
    "B1": "b0_eco_net_399",
    "B2": "_03830_",
    "Y": "b0_eco_net_401"
   }
  ],
  [
   "b0_eco_cell_404",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_03829_",
    "A2": "b0_eco_net_397",
    "B1": "_00885_",
    "B2": "net20685",
    "C": "b0_eco_net_401",
    "Y": "b0_eco_net_403"
   }
  ],
  [
   "b0_eco_cell_406",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00888_",
    "Y": "b0_eco_net_405"
   }
  ],
  [
   "b0_eco_cell_408",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00887_",
    "Y": "b0_eco_net_407"
   }
  ],
  [
   "b0_eco_cell_410",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net683",
    "A2": "_00887_",
    "B1": "b0_eco_net_407",
    "B2": "_03831_",
    "Y": "b0_eco_net_409"
   }
  ],
  [
   "b0_eco_cell_412",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_03832_",
    "A2": "b0_eco_net_405",
    "B1": "_00888_",
    "B2": "net20269",
    "C": "b0_eco_net_409",
    "Y": "b0_eco_net_411"
   }
  ],
  [
   "b0_eco_cell_414",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00883_",
    "Y": "b0_eco_net_413"
   }
  ],
  [
   "b0_eco_cell_416",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00884_",
    "Y": "b0_eco_net_415"
   }
  ],
  [
   "b0_eco_cell_418",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net18790",
    "A2": "_00884_",
    "B1": "b0_eco_net_415",
    "B2": "_03828_",
    "Y": "b0_eco_net_417"
   }
  ],
  [
   "b0_eco_cell_420",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_03827_",
    "A2": "b0_eco_net_413",
    "B1": "_00883_",
    "B2": "net654",
    "C": "b0_eco_net_417",
    "Y": "b0_eco_net_419"
   }
  ],
  [
   "b0_eco_cell_422",
   "NAND5xp2_ASAP7_75t_L",
   {
    "A": "b0_eco_net_387",
    "B": "b0_eco_net_395",
    "C": "b0_eco_net_403",
    "D": "b0_eco_net_411",
    "E": "b0_eco_net_419",
    "Y": "b0_eco_net_421"
   }
  ],
  [
   "b0_eco_cell_424",
   "NOR4xp25_ASAP7_75t_L",
   {
    "A": "b0_eco_net_363",
    "B": "b0_eco_net_371",
    "C": "b0_eco_net_379",
    "D": "b0_eco_net_421",
    "Y": "b0_eco_net_423"
   }
  ],
  [
   "b0_eco_cell_426",
   "AND3x1_ASAP7_75t_L",
   {
    "A": "_10936_",
    "B": "net10101",
    "C": "u_fill_buffer._0026_",
    "Y": "b0_eco_net_425"
   }
  ],
  [
   "b0_eco_cell_428",
   "OAI21xp33_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_423",
    "A2": "b0_eco_net_351",
    "B": "b0_eco_net_425",
    "Y": "b0_eco_net_427"
   }
  ],
  [
   "b0_eco_cell_430",
   "OAI31xp33_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_2",
    "A2": "net18043",
    "A3": "u_fill_buffer._0148_",
    "B": "b0_eco_net_427",
    "Y": "b0_eco_net_429"
   }
  ],
  [
   "b0_eco_cell_432",
   "NAND4xp25_ASAP7_75t_L",
   {
    "A": "_08086_",
    "B": "_08085_",
    "C": "_08084_",
    "D": "_08080_",
    "Y": "b0_eco_net_431"
   }
  ],
  [
   "b0_eco_cell_434",
   "OAI21xp33_ASAP7_75t_L",
   {
    "A1": "_02292_",
    "A2": "b0_eco_net_431",
    "B": "_08089_",
    "Y": "b0_eco_net_433"
   }
  ]
 ],
 "nets": [
  "b0_eco_net_1",
  "b0_eco_net_2",
  "b0_eco_net_9",
  "b0_eco_net_23",
  "b0_eco_net_25",
  "b0_eco_net_27",
  "b0_eco_net_29",
  "b0_eco_net_31",
  "b0_eco_net_33",
  "b0_eco_net_35",
  "b0_eco_net_37",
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
  "b0_eco_net_89",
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
  "b0_eco_net_193",
  "b0_eco_net_195",
  "b0_eco_net_197",
  "b0_eco_net_199",
  "b0_eco_net_201",
  "b0_eco_net_203",
  "b0_eco_net_205",
  "b0_eco_net_207",
  "b0_eco_net_209",
  "b0_eco_net_211",
  "b0_eco_net_213",
  "b0_eco_net_215",
  "b0_eco_net_217",
  "b0_eco_net_219",
  "b0_eco_net_221",
  "b0_eco_net_223",
  "b0_eco_net_225",
  "b0_eco_net_227",
  "b0_eco_net_229",
  "b0_eco_net_231",
  "b0_eco_net_233",
  "b0_eco_net_235",
  "b0_eco_net_237",
  "b0_eco_net_239",
  "b0_eco_net_241",
  "b0_eco_net_243",
  "b0_eco_net_245",
  "b0_eco_net_247",
  "b0_eco_net_249",
  "b0_eco_net_251",
  "b0_eco_net_253",
  "b0_eco_net_255",
  "b0_eco_net_257",
  "b0_eco_net_259",
  "b0_eco_net_261",
  "b0_eco_net_263",
  "b0_eco_net_265",
  "b0_eco_net_267",
  "b0_eco_net_269",
  "b0_eco_net_271",
  "b0_eco_net_273",
  "b0_eco_net_275",
  "b0_eco_net_277",
  "b0_eco_net_279",
  "b0_eco_net_281",
  "b0_eco_net_283",
  "b0_eco_net_285",
  "b0_eco_net_287",
  "b0_eco_net_289",
  "b0_eco_net_291",
  "b0_eco_net_293",
  "b0_eco_net_295",
  "b0_eco_net_297",
  "b0_eco_net_299",
  "b0_eco_net_301",
  "b0_eco_net_303",
  "b0_eco_net_305",
  "b0_eco_net_307",
  "b0_eco_net_309",
  "b0_eco_net_311",
  "b0_eco_net_313",
  "b0_eco_net_315",
  "b0_eco_net_317",
  "b0_eco_net_319",
  "b0_eco_net_321",
  "b0_eco_net_323",
  "b0_eco_net_325",
  "b0_eco_net_327",
  "b0_eco_net_329",
  "b0_eco_net_331",
  "b0_eco_net_333",
  "b0_eco_net_335",
  "b0_eco_net_337",
  "b0_eco_net_339",
  "b0_eco_net_341",
  "b0_eco_net_343",
  "b0_eco_net_345",
  "b0_eco_net_347",
  "b0_eco_net_349",
  "b0_eco_net_351",
  "b0_eco_net_353",
  "b0_eco_net_355",
  "b0_eco_net_357",
  "b0_eco_net_359",
  "b0_eco_net_361",
  "b0_eco_net_363",
  "b0_eco_net_365",
  "b0_eco_net_367",
  "b0_eco_net_369",
  "b0_eco_net_371",
  "b0_eco_net_373",
  "b0_eco_net_375",
  "b0_eco_net_377",
  "b0_eco_net_379",
  "b0_eco_net_381",
  "b0_eco_net_383",
  "b0_eco_net_385",
  "b0_eco_net_387",
  "b0_eco_net_389",
  "b0_eco_net_391",
  "b0_eco_net_393",
  "b0_eco_net_395",
  "b0_eco_net_397",
  "b0_eco_net_399",
  "b0_eco_net_401",
  "b0_eco_net_403",
  "b0_eco_net_405",
  "b0_eco_net_407",
  "b0_eco_net_409",
  "b0_eco_net_411",
  "b0_eco_net_413",
  "b0_eco_net_415",
  "b0_eco_net_417",
  "b0_eco_net_419",
  "b0_eco_net_421",
  "b0_eco_net_423",
  "b0_eco_net_425",
  "b0_eco_net_427",
  "b0_eco_net_429",
  "b0_eco_net_431",
  "b0_eco_net_433"
 ],
 "moves": [
  [
   "_18423_",
   "C",
   "_10163_",
   "b0_eco_net_9"
  ],
  [
   "_18468_",
   "A2",
   "_10163_",
   "b0_eco_net_9"
  ],
  [
   "_18487_",
   "A",
   "_10163_",
   "b0_eco_net_9"
  ],
  [
   "_19030_",
   "A2",
   "_10163_",
   "b0_eco_net_9"
  ],
  [
   "g_check[0].u_check._07234_",
   "A1",
   "_10163_",
   "b0_eco_net_9"
  ],
  [
   "rebuffer5658",
   "A",
   "_10163_",
   "b0_eco_net_9"
  ],
  [
   "remap38756",
   "B",
   "_10163_",
   "b0_eco_net_9"
  ],
  [
   "_18310_",
   "A",
   "_11737_",
   "b0_eco_net_37"
  ],
  [
   "_19030_",
   "B3",
   "_11737_",
   "b0_eco_net_37"
  ],
  [
   "g_check[0].u_check._07234_",
   "B1",
   "_11737_",
   "b0_eco_net_37"
  ],
  [
   "rebuffer5700",
   "A",
   "_11737_",
   "b0_eco_net_37"
  ],
  [
   "remap18106",
   "C",
   "_11737_",
   "b0_eco_net_37"
  ],
  [
   "remap20880",
   "A1",
   "_11737_",
   "b0_eco_net_37"
  ],
  [
   "g_check[0].u_check._07542_",
   "A2",
   "_11913_",
   "b0_eco_net_67"
  ],
  [
   "u_registers._2588_",
   "B",
   "_11913_",
   "b0_eco_net_67"
  ],
  [
   "remap18307",
   "A",
   "net18029",
   "b0_eco_net_73"
  ],
  [
   "remap20349",
   "A1",
   "net18029",
   "b0_eco_net_73"
  ],
  [
   "g_check[0].u_check._07378_",
   "A",
   "_11917_",
   "b0_eco_net_81"
  ],
  [
   "rebuffer17729",
   "A",
   "_11917_",
   "b0_eco_net_81"
  ],
  [
   "u_registers._2350_",
   "B",
   "_11917_",
   "b0_eco_net_81"
  ],
  [
   "u_registers._2587_",
   "A",
   "_11917_",
   "b0_eco_net_81"
  ],
  [
   "u_registers._2654_",
   "A",
   "u_registers._1366_",
   "b0_eco_net_101"
  ],
  [
   "u_registers.g_counter[4].count[0]$_SDFF_PP0_",
   "D",
   "u_registers._1305_",
   "b0_eco_net_107"
  ],
  [
   "u_registers.g_counter[4].u_gate.u_cell",
   "ENA",
   "u_registers._1359_",
   "b0_eco_net_111"
  ],
  [
   "g_check[1].u_check.rsp_status[1]$_SDFFE_PP0P_",
   "D",
   "g_check[1].u_check._03823_",
   "b0_eco_net_123"
  ],
  [
   "u_registers._2668_",
   "A1",
   "u_registers._1379_",
   "b0_eco_net_129"
  ],
  [
   "u_registers._2669_",
   "A2",
   "u_registers._1379_",
   "b0_eco_net_129"
  ],
  [
   "u_registers._2670_",
   "A2",
   "u_registers._1379_",
   "b0_eco_net_129"
  ],
  [
   "u_registers.g_counter[4].count[2]$_SDFF_PP0_",
   "D",
   "u_registers._1380_",
   "b0_eco_net_131"
  ],
  [
   "u_registers.g_counter[4].count[1]$_SDFF_PP0_",
   "D",
   "u_registers._1377_",
   "b0_eco_net_135"
  ],
  [
   "u_registers._2672_",
   "B",
   "u_registers._1385_",
   "b0_eco_net_145"
  ],
  [
   "u_registers._2673_",
   "A1",
   "u_registers._1385_",
   "b0_eco_net_145"
  ],
  [
   "u_registers._2674_",
   "A2",
   "u_registers._1385_",
   "b0_eco_net_145"
  ],
  [
   "u_registers._2675_",
   "A",
   "u_registers._1385_",
   "b0_eco_net_145"
  ],
  [
   "u_registers._2677_",
   "A1",
   "u_registers._1385_",
   "b0_eco_net_145"
  ],
  [
   "u_registers.g_counter[4].count[17]$_SDFF_PP0_",
   "D",
   "u_registers._1413_",
   "b0_eco_net_161"
  ],
  [
   "u_registers.g_counter[4].count[18]$_SDFF_PP0_",
   "D",
   "u_registers._1415_",
   "b0_eco_net_165"
  ],
  [
   "u_registers.g_counter[4].count[3]$_SDFF_PP0_",
   "D",
   "u_registers._1381_",
   "b0_eco_net_169"
  ],
  [
   "u_registers.g_counter[4].count[23]$_SDFF_PP0_",
   "D",
   "u_registers._1425_",
   "b0_eco_net_179"
  ],
  [
   "u_registers.g_counter[4].count[20]$_SDFF_PP0_",
   "D",
   "u_registers._1419_",
   "b0_eco_net_187"
  ],
  [
   "u_registers.g_counter[4].count[22]$_SDFF_PP0_",
   "D",
   "u_registers._1423_",
   "b0_eco_net_191"
  ],
  [
   "u_registers.g_counter[4].count[25]$_SDFF_PP0_",
   "D",
   "u_registers._1428_",
   "b0_eco_net_201"
  ],
  [
   "u_registers.g_counter[4].count[19]$_SDFF_PP0_",
   "D",
   "u_registers._1417_",
   "b0_eco_net_205"
  ],
  [
   "u_registers.g_counter[4].count[26]$_SDFF_PP0_",
   "D",
   "u_registers._1429_",
   "b0_eco_net_209"
  ],
  [
   "u_registers.g_counter[4].count[11]$_SDFF_PP0_",
   "D",
   "u_registers._1400_",
   "b0_eco_net_215"
  ],
  [
   "u_registers.g_counter[4].count[24]$_SDFF_PP0_",
   "D",
   "u_registers._1426_",
   "b0_eco_net_217"
  ],
  [
   "u_registers.g_counter[4].count[15]$_SDFF_PP0_",
   "D",
   "u_registers._1409_",
   "b0_eco_net_225"
  ],
  [
   "u_registers.g_counter[4].count[13]$_SDFF_PP0_",
   "D",
   "u_registers._1404_",
   "b0_eco_net_233"
  ],
  [
   "u_registers.g_counter[4].count[28]$_SDFF_PP0_",
   "D",
   "u_registers._1432_",
   "b0_eco_net_239"
  ],
  [
   "u_registers.g_counter[4].count[21]$_SDFF_PP0_",
   "D",
   "u_registers._1421_",
   "b0_eco_net_243"
  ],
  [
   "u_registers.g_counter[4].count[16]$_SDFF_PP0_",
   "D",
   "u_registers._1411_",
   "b0_eco_net_245"
  ],
  [
   "u_registers.g_counter[4].count[14]$_SDFF_PP0_",
   "D",
   "u_registers._1407_",
   "b0_eco_net_247"
  ],
  [
   "u_registers.g_counter[4].count[12]$_SDFF_PP0_",
   "D",
   "u_registers._1402_",
   "b0_eco_net_251"
  ],
  [
   "u_registers.g_counter[4].count[10]$_SDFF_PP0_",
   "D",
   "u_registers._1398_",
   "b0_eco_net_253"
  ],
  [
   "u_registers.g_counter[4].count[27]$_SDFF_PP0_",
   "D",
   "u_registers._1440_",
   "b0_eco_net_259"
  ],
  [
   "u_registers.g_counter[4].count[29]$_SDFF_PP0_",
   "D",
   "u_registers._1434_",
   "b0_eco_net_265"
  ],
  [
   "u_registers.g_counter[4].count[30]$_SDFF_PP0_",
   "D",
   "u_registers._1436_",
   "b0_eco_net_269"
  ],
  [
   "u_registers.g_counter[4].count[31]$_SDFF_PP0_",
   "D",
   "u_registers._1438_",
   "b0_eco_net_275"
  ],
  [
   "output16933",
   "A",
   "net7027",
   "b0_eco_net_433"
  ]
 ],
 "removed": [
  "_16688_",
  "_16689_",
  "_16691_",
  "_16692_",
  "_16693_",
  "_17507_",
  "_18308_",
  "_18309_",
  "_18477_",
  "_18481_",
  "g_check[1].u_check._07514_",
  "g_check[1].u_check._07568_",
  "g_check[1].u_check._07569_",
  "rebuffer15248",
  "rebuffer15395",
  "rebuffer16125",
  "rebuffer16157",
  "rebuffer17806",
  "rebuffer19189",
  "rebuffer36859",
  "rebuffer36863",
  "rebuffer37553",
  "rebuffer85",
  "rebuffer8830",
  "rebuffer9009",
  "remap18306",
  "u_registers._1667_",
  "u_registers._1668_",
  "u_registers._1670_",
  "u_registers._1671_",
  "u_registers._1672_",
  "u_registers._1673_",
  "u_registers._1714_",
  "u_registers._1752_",
  "u_registers._1753_",
  "u_registers._2000_",
  "u_registers._2011_",
  "u_registers._2321_",
  "u_registers._2422_",
  "u_registers._2424_",
  "u_registers._2425_",
  "u_registers._2590_",
  "u_registers._2591_",
  "u_registers._2592_",
  "u_registers._2644_",
  "u_registers._2646_",
  "u_registers._2653_",
  "u_registers._2655_",
  "u_registers._2656_",
  "u_registers._2657_",
  "u_registers._2658_",
  "u_registers._2659_",
  "u_registers._2660_",
  "u_registers._2661_",
  "u_registers._2662_",
  "u_registers._2663_",
  "u_registers._2664_",
  "u_registers._2665_",
  "u_registers._2666_",
  "u_registers._2667_",
  "u_registers._2671_",
  "u_registers._2682_",
  "u_registers._2683_",
  "u_registers._2684_",
  "u_registers._2685_",
  "u_registers._2686_",
  "u_registers._2687_",
  "u_registers._2688_",
  "u_registers._2689_",
  "u_registers._2690_",
  "u_registers._2691_",
  "u_registers._2692_",
  "u_registers._2693_",
  "u_registers._2694_",
  "u_registers._2695_",
  "u_registers._2696_",
  "u_registers._2697_",
  "u_registers._2698_",
  "u_registers._2699_",
  "u_registers._2700_",
  "u_registers._2701_",
  "u_registers._2702_",
  "u_registers._2703_",
  "u_registers._2704_",
  "u_registers._2705_",
  "u_registers._2706_",
  "u_registers._2707_",
  "u_registers._2708_",
  "u_registers._2709_",
  "u_registers._2710_",
  "u_registers._2711_",
  "u_registers._2712_",
  "u_registers._2713_",
  "u_registers._2714_",
  "u_registers._2715_",
  "u_registers._2716_",
  "u_registers._2717_",
  "u_registers._2718_",
  "u_registers._2719_",
  "u_registers._2720_",
  "u_registers._2721_",
  "u_registers._2722_",
  "u_registers._2723_",
  "u_registers._2724_",
  "u_registers._2725_",
  "u_registers._2726_"
 ],
 "endpoints_changed": 178,
 "differences_left": []
}
