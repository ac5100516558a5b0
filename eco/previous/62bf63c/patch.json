{
 "registers": [
  "u_fill_buffer.inv_flag[0]$_SDFFE_PP0P_",
  "u_fill_buffer.inv_flag[1]$_SDFFE_PP0P_"
 ],
 "clocks": {
  "u_fill_buffer.inv_flag[0]$_SDFFE_PP0P_": [
   "clknet_leaf_157_clk",
   "clknet_leaf_100_clk"
  ],
  "u_fill_buffer.inv_flag[1]$_SDFFE_PP0P_": [
   "clknet_leaf_157_clk",
   "clknet_leaf_100_clk"
  ]
 },
 "cells": [
  [
   "u_fill_buffer.inv_flag[0]$_SDFFE_PP0P_",
   "DFFHQNx1_ASAP7_75t_L",
   {
    "QN": "b0_eco_net_1",
    "CLK": "clknet_leaf_157_clk",
    "D": "b0_eco_net_143"
   }
  ],
  [
   "u_fill_buffer.inv_flag[1]$_SDFFE_PP0P_",
   "DFFHQNx1_ASAP7_75t_L",
   {
    "QN": "b0_eco_net_2",
    "CLK": "clknet_leaf_157_clk",
    "D": "b0_eco_net_219"
   }
  ],
  [
   "b0_eco_cell_6",
   "AND2x2_ASAP7_75t_L",
   {
    "A": "_11967_",
    "B": "b0_eco_net_1",
    "Y": "b0_eco_net_5"
   }
  ],
  [
   "b0_eco_cell_10",
   "AND2x2_ASAP7_75t_L",
   {
    "A": "_08098_",
    "B": "b0_eco_net_2",
    "Y": "b0_eco_net_9"
   }
  ],
  [
   "b0_eco_cell_12",
   "INVx1_ASAP7_75t_L",
   {
    "A": "b0_eco_net_1",
    "Y": "b0_eco_net_11"
   }
  ],
  [
   "b0_eco_cell_16",
   "INVx1_ASAP7_75t_L",
   {
    "A": "b0_eco_net_1",
    "Y": "b0_eco_net_15"
   }
  ],
  [
   "b0_eco_cell_20",
   "INVx1_ASAP7_75t_L",
   {
    "A": "b0_eco_net_2",
    "Y": "b0_eco_net_19"
   }
  ],
  [
   "b0_eco_cell_24",
   "NOR2xp33_ASAP7_75t_SL",
   {
    "A": "_12388_",
    "B": "_02210_",
    "Y": "b0_eco_net_23"
   }
  ],
  [
   "b0_eco_cell_26",
   "NOR2xp33_ASAP7_75t_SL",
   {
    "A": "_02208_",
    "B": "_12387_",
    "Y": "b0_eco_net_25"
   }
  ],
  [
   "b0_eco_cell_28",
   "AOI22xp33_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_23",
    "A2": "b0_eco_net_19",
    "B1": "b0_eco_net_11",
    "B2": "b0_eco_net_25",
    "Y": "b0_eco_net_27"
   }
  ],
  [
   "b0_eco_cell_30",
   "OAI21xp33_ASAP7_75t_L",
   {
    "A1": "_12389_",
    "A2": "b0_eco_net_27",
    "B": "_12419_",
    "Y": "b0_eco_net_29"
   }
  ],
  [
   "b0_eco_cell_32",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_12392_",
    "A2": "b0_eco_net_19",
    "B1": "b0_eco_net_15",
    "B2": "net12837",
    "Y": "b0_eco_net_31"
   }
  ],
  [
   "b0_eco_cell_34",
   "OAI21xp5_ASAP7_75t_SL",
   {
    "A1": "_12394_",
    "A2": "_12423_",
    "B": "b0_eco_net_31",
    "Y": "b0_eco_net_33"
   }
  ],
  [
   "b0_eco_cell_36",
   "INVx1_ASAP7_75t_L",
   {
    "A": "_12393_",
    "Y": "b0_eco_net_35"
   }
  ],
  [
   "b0_eco_cell_38",
   "OR2x2_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_33",
    "B": "b0_eco_net_35",
    "Y": "b0_eco_net_37"
   }
  ],
  [
   "b0_eco_cell_40",
   "AND2x2_ASAP7_75t_L",
   {
    "A": "u_registers._1611_",
    "B": "b0_eco_net_1",
    "Y": "b0_eco_net_39"
   }
  ],
  [
   "b0_eco_cell_42",
   "OAI33xp33_ASAP7_75t_L",
   {
    "A1": "net19838",
    "A2": "net13302",
    "A3": "_02212_",
    "B1": "net19838",
    "B2": "b0_eco_net_29",
    "B3": "_12316_",
    "Y": "b0_eco_net_41"
   }
  ],
  [
   "b0_eco_cell_44",
   "INVx1_ASAP7_75t_L",
   {
    "A": "b0_eco_net_1",
    "Y": "b0_eco_net_43"
   }
  ],
  [
   "b0_eco_cell_48",
   "INVx2_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_33",
    "Y": "b0_eco_net_47"
   }
  ],
  [
   "b0_eco_cell_50",
   "OAI21xp5_ASAP7_75t_SL",
   {
    "A1": "b0_eco_net_47",
    "A2": "b0_eco_net_35",
    "B": "_12394_",
    "Y": "b0_eco_net_49"
   }
  ],
  [
   "b0_eco_cell_52",
   "AND2x2_ASAP7_75t_L",
   {
    "A": "u_registers._1613_",
    "B": "b0_eco_net_2",
    "Y": "b0_eco_net_51"
   }
  ],
  [
   "b0_eco_cell_54",
   "NAND3xp33_ASAP7_75t_L",
   {
    "A": "net1627",
    "B": "u_registers._1004_",
    "C": "u_registers._1611_",
    "Y": "b0_eco_net_53"
   }
  ],
  [
   "b0_eco_cell_56",
   "NOR3xp33_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_37",
    "B": "b0_eco_net_49",
    "C": "_12435_",
    "Y": "b0_eco_net_55"
   }
  ],
  [
   "b0_eco_cell_58",
   "INVxp67_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_55",
    "Y": "b0_eco_net_57"
   }
  ],
  [
   "b0_eco_cell_60",
   "OR4x1_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_57",
    "B": "u_registers._1611_",
    "C": "u_registers._1005_",
    "D": "u_registers._0325_",
    "Y": "b0_eco_net_59"
   }
  ],
  [
   "b0_eco_cell_62",
   "OAI21xp5_ASAP7_75t_SL",
   {
    "A1": "b0_eco_net_53",
    "A2": "b0_eco_net_55",
    "B": "b0_eco_net_59",
    "Y": "b0_eco_net_61"
   }
  ],
  [
   "b0_eco_cell_64",
   "NOR3xp33_ASAP7_75t_L",
   {
    "A": "_12435_",
    "B": "b0_eco_net_49",
    "C": "net7784",
    "Y": "b0_eco_net_63"
   }
  ],
  [
   "b0_eco_cell_66",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "b0_eco_net_63",
    "Y": "b0_eco_net_65"
   }
  ],
  [
   "b0_eco_cell_68",
   "O2A1O1Ixp33_ASAP7_75t_L",
   {
    "A1": "_02206_",
    "A2": "net8721",
    "B": "b0_eco_net_65",
    "C": "net21767",
    "Y": "b0_eco_net_67"
   }
  ],
  [
   "b0_eco_cell_70",
   "NAND2xp5_ASAP7_75t_SL",
   {
    "A": "_03222_",
    "B": "_03223_",
    "Y": "b0_eco_net_69"
   }
  ],
  [
   "b0_eco_cell_72",
   "AOI21xp33_ASAP7_75t_L",
   {
    "A1": "_03224_",
    "A2": "b0_eco_net_69",
    "B": "net4475",
    "Y": "b0_eco_net_71"
   }
  ],
  [
   "b0_eco_cell_74",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00868_",
    "Y": "b0_eco_net_73"
   }
  ],
  [
   "b0_eco_cell_76",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00867_",
    "Y": "b0_eco_net_75"
   }
  ],
  [
   "b0_eco_cell_78",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_03827_",
    "A2": "_00867_",
    "B1": "net22980",
    "B2": "b0_eco_net_75",
    "Y": "b0_eco_net_77"
   }
  ],
  [
   "b0_eco_cell_80",
   "OAI221xp5_ASAP7_75t_L",
   {
    "A1": "_00868_",
    "A2": "net536",
    "B1": "_03828_",
    "B2": "b0_eco_net_73",
    "C": "b0_eco_net_77",
    "Y": "b0_eco_net_79"
   }
  ],
  [
   "b0_eco_cell_82",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00873_",
    "Y": "b0_eco_net_81"
   }
  ],
  [
   "b0_eco_cell_84",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00874_",
    "Y": "b0_eco_net_83"
   }
  ],
  [
   "b0_eco_cell_86",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_03834_",
    "A2": "_00874_",
    "B1": "net574",
    "B2": "b0_eco_net_83",
    "Y": "b0_eco_net_85"
   }
  ],
  [
   "b0_eco_cell_88",
   "OAI221xp5_ASAP7_75t_L",
   {
    "A1": "_00873_",
    "A2": "_06752_",
    "B1": "_03833_",
    "B2": "b0_eco_net_81",
    "C": "b0_eco_net_85",
    "Y": "b0_eco_net_87"
   }
  ],
  [
   "b0_eco_cell_90",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00872_",
    "Y": "b0_eco_net_89"
   }
  ],
  [
   "b0_eco_cell_92",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00871_",
    "Y": "b0_eco_net_91"
   }
  ],
  [
   "b0_eco_cell_94",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_00871_",
    "A2": "_03831_",
    "B1": "b0_eco_net_91",
    "B2": "net18785",
    "Y": "b0_eco_net_93"
   }
  ],
  [
   "b0_eco_cell_96",
   "OAI221xp5_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_89",
    "A2": "_03832_",
    "B1": "_00872_",
    "B2": "_07076_",
    "C": "b0_eco_net_93",
    "Y": "b0_eco_net_95"
   }
  ],
  [
   "b0_eco_cell_98",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00869_",
    "Y": "b0_eco_net_97"
   }
  ],
  [
   "b0_eco_cell_100",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00870_",
    "Y": "b0_eco_net_99"
   }
  ],
  [
   "b0_eco_cell_102",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_03830_",
    "A2": "_00870_",
    "B1": "_07072_",
    "B2": "b0_eco_net_99",
    "Y": "b0_eco_net_101"
   }
  ],
  [
   "b0_eco_cell_104",
   "OAI221xp5_ASAP7_75t_L",
   {
    "A1": "_00869_",
    "A2": "net19927",
    "B1": "_03829_",
    "B2": "b0_eco_net_97",
    "C": "b0_eco_net_101",
    "Y": "b0_eco_net_103"
   }
  ],
  [
   "b0_eco_cell_106",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00863_",
    "Y": "b0_eco_net_105"
   }
  ],
  [
   "b0_eco_cell_108",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00864_",
    "Y": "b0_eco_net_107"
   }
  ],
  [
   "b0_eco_cell_110",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net514",
    "A2": "_00864_",
    "B1": "b0_eco_net_107",
    "B2": "_03824_",
    "Y": "b0_eco_net_109"
   }
  ],
  [
   "b0_eco_cell_112",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_03823_",
    "A2": "b0_eco_net_105",
    "B1": "_00863_",
    "B2": "net507",
    "C": "b0_eco_net_109",
    "Y": "b0_eco_net_111"
   }
  ],
  [
   "b0_eco_cell_114",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00865_",
    "Y": "b0_eco_net_113"
   }
  ],
  [
   "b0_eco_cell_116",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00866_",
    "Y": "b0_eco_net_115"
   }
  ],
  [
   "b0_eco_cell_118",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net10783",
    "A2": "_00866_",
    "B1": "b0_eco_net_115",
    "B2": "_03826_",
    "Y": "b0_eco_net_117"
   }
  ],
  [
   "b0_eco_cell_120",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_03825_",
    "A2": "b0_eco_net_113",
    "B1": "_00865_",
    "B2": "net10781",
    "C": "b0_eco_net_117",
    "Y": "b0_eco_net_119"
   }
  ],
  [
   "b0_eco_cell_122",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00859_",
    "Y": "b0_eco_net_121"
   }
  ],
  [
   "b0_eco_cell_124",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00860_",
    "Y": "b0_eco_net_123"
   }
  ],
  [
   "b0_eco_cell_126",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net496",
    "A2": "_00860_",
    "B1": "b0_eco_net_123",
    "B2": "_03820_",
    "Y": "b0_eco_net_125"
   }
  ],
  [
   "b0_eco_cell_128",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_03819_",
    "A2": "b0_eco_net_121",
    "B1": "_00859_",
    "B2": "_07051_",
    "C": "b0_eco_net_125",
    "Y": "b0_eco_net_127"
   }
  ],
  [
   "b0_eco_cell_130",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00862_",
    "Y": "b0_eco_net_129"
   }
  ],
  [
   "b0_eco_cell_132",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00861_",
    "Y": "b0_eco_net_131"
   }
  ],
  [
   "b0_eco_cell_134",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net22251",
    "A2": "_00861_",
    "B1": "b0_eco_net_131",
    "B2": "_03821_",
    "Y": "b0_eco_net_133"
   }
  ],
  [
   "b0_eco_cell_136",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_03822_",
    "A2": "b0_eco_net_129",
    "B1": "_00862_",
    "B2": "net10771",
    "C": "b0_eco_net_133",
    "Y": "b0_eco_net_135"
   }
  ],
  [
   "b0_eco_cell_138",
   "NAND4xp25_ASAP7_75t_L",
   {
    "A": "b0_eco_net_111",
    "B": "b0_eco_net_119",
    "C": "b0_eco_net_127",
    "D": "b0_eco_net_135",
    "Y": "b0_eco_net_137"
   }
  ],
  [
   "b0_eco_cell_140",
   "NOR5xp2_ASAP7_75t_L",
   {
    "A": "b0_eco_net_79",
    "B": "b0_eco_net_87",
    "C": "b0_eco_net_95",
    "D": "b0_eco_net_103",
    "E": "b0_eco_net_137",
    "Y": "b0_eco_net_139"
   }
  ],
  [
   "b0_eco_cell_142",
   "OAI322xp33_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_43",
    "A2": "b0_eco_net_71",
    "A3": "b0_eco_net_139",
    "B1": "b0_eco_net_43",
    "B2": "_06792_",
    "C1": "b0_eco_net_43",
    "C2": "net4915",
    "Y": "b0_eco_net_141"
   }
  ],
  [
   "b0_eco_cell_144",
   "NOR3xp33_ASAP7_75t_L",
   {
    "A": "b0_eco_net_141",
    "B": "net21995",
    "C": "u_fill_buffer._0137_",
    "Y": "b0_eco_net_143"
   }
  ],
  [
   "b0_eco_cell_146",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00882_",
    "Y": "b0_eco_net_145"
   }
  ],
  [
   "b0_eco_cell_148",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00881_",
    "Y": "b0_eco_net_147"
   }
  ],
  [
   "b0_eco_cell_150",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_03825_",
    "A2": "_00881_",
    "B1": "net10781",
    "B2": "b0_eco_net_147",
    "Y": "b0_eco_net_149"
   }
  ],
  [
   "b0_eco_cell_152",
   "OAI221xp5_ASAP7_75t_L",
   {
    "A1": "_00882_",
    "A2": "net10783",
    "B1": "_03826_",
    "B2": "b0_eco_net_145",
    "C": "b0_eco_net_149",
    "Y": "b0_eco_net_151"
   }
  ],
  [
   "b0_eco_cell_154",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00878_",
    "Y": "b0_eco_net_153"
   }
  ],
  [
   "b0_eco_cell_156",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00877_",
    "Y": "b0_eco_net_155"
   }
  ],
  [
   "b0_eco_cell_158",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net22251",
    "A2": "_00877_",
    "B1": "b0_eco_net_155",
    "B2": "_03821_",
    "Y": "b0_eco_net_157"
   }
  ],
  [
   "b0_eco_cell_160",
   "AO221x1_ASAP7_75t_L",
   {
    "A1": "_03822_",
    "A2": "b0_eco_net_153",
    "B1": "_00878_",
    "B2": "net10771",
    "C": "b0_eco_net_157",
    "Y": "b0_eco_net_159"
   }
  ],
  [
   "b0_eco_cell_162",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00880_",
    "Y": "b0_eco_net_161"
   }
  ],
  [
   "b0_eco_cell_164",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00879_",
    "Y": "b0_eco_net_163"
   }
  ],
  [
   "b0_eco_cell_166",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_03823_",
    "A2": "_00879_",
    "B1": "net507",
    "B2": "b0_eco_net_163",
    "Y": "b0_eco_net_165"
   }
  ],
  [
   "b0_eco_cell_168",
   "OAI221xp5_ASAP7_75t_L",
   {
    "A1": "_00880_",
    "A2": "net514",
    "B1": "_03824_",
    "B2": "b0_eco_net_161",
    "C": "b0_eco_net_165",
    "Y": "b0_eco_net_167"
   }
  ],
  [
   "b0_eco_cell_170",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00887_",
    "Y": "b0_eco_net_169"
   }
  ],
  [
   "b0_eco_cell_172",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00888_",
    "Y": "b0_eco_net_171"
   }
  ],
  [
   "b0_eco_cell_174",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_07076_",
    "A2": "_00888_",
    "B1": "b0_eco_net_171",
    "B2": "_03832_",
    "Y": "b0_eco_net_173"
   }
  ],
  [
   "b0_eco_cell_176",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_03831_",
    "A2": "b0_eco_net_169",
    "B1": "_00887_",
    "B2": "net18785",
    "C": "b0_eco_net_173",
    "Y": "b0_eco_net_175"
   }
  ],
  [
   "b0_eco_cell_178",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00885_",
    "Y": "b0_eco_net_177"
   }
  ],
  [
   "b0_eco_cell_180",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00886_",
    "Y": "b0_eco_net_179"
   }
  ],
  [
   "b0_eco_cell_182",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_03830_",
    "A2": "_00886_",
    "B1": "_07072_",
    "B2": "b0_eco_net_179",
    "Y": "b0_eco_net_181"
   }
  ],
  [
   "b0_eco_cell_184",
   "OAI221xp5_ASAP7_75t_L",
   {
    "A1": "_00885_",
    "A2": "net19927",
    "B1": "_03829_",
    "B2": "b0_eco_net_177",
    "C": "b0_eco_net_181",
    "Y": "b0_eco_net_183"
   }
  ],
  [
   "b0_eco_cell_186",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00889_",
    "Y": "b0_eco_net_185"
   }
  ],
  [
   "b0_eco_cell_188",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00890_",
    "Y": "b0_eco_net_187"
   }
  ],
  [
   "b0_eco_cell_190",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_03834_",
    "A2": "_00890_",
    "B1": "net574",
    "B2": "b0_eco_net_187",
    "Y": "b0_eco_net_189"
   }
  ],
  [
   "b0_eco_cell_192",
   "OAI221xp5_ASAP7_75t_L",
   {
    "A1": "_00889_",
    "A2": "_06752_",
    "B1": "_03833_",
    "B2": "b0_eco_net_185",
    "C": "b0_eco_net_189",
    "Y": "b0_eco_net_191"
   }
  ],
  [
   "b0_eco_cell_194",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00884_",
    "Y": "b0_eco_net_193"
   }
  ],
  [
   "b0_eco_cell_196",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00883_",
    "Y": "b0_eco_net_195"
   }
  ],
  [
   "b0_eco_cell_198",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_03827_",
    "A2": "_00883_",
    "B1": "net22980",
    "B2": "b0_eco_net_195",
    "Y": "b0_eco_net_197"
   }
  ],
  [
   "b0_eco_cell_200",
   "OAI221xp5_ASAP7_75t_L",
   {
    "A1": "_00884_",
    "A2": "net536",
    "B1": "_03828_",
    "B2": "b0_eco_net_193",
    "C": "b0_eco_net_197",
    "Y": "b0_eco_net_199"
   }
  ],
  [
   "b0_eco_cell_202",
   "NOR3xp33_ASAP7_75t_L",
   {
    "A": "b0_eco_net_183",
    "B": "b0_eco_net_191",
    "C": "b0_eco_net_199",
    "Y": "b0_eco_net_201"
   }
  ],
  [
   "b0_eco_cell_204",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00875_",
    "Y": "b0_eco_net_203"
   }
  ],
  [
   "b0_eco_cell_206",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_00876_",
    "Y": "b0_eco_net_205"
   }
  ],
  [
   "b0_eco_cell_208",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net496",
    "A2": "_00876_",
    "B1": "b0_eco_net_205",
    "B2": "_03820_",
    "Y": "b0_eco_net_207"
   }
  ],
  [
   "b0_eco_cell_210",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_03819_",
    "A2": "b0_eco_net_203",
    "B1": "_00875_",
    "B2": "_07051_",
    "C": "b0_eco_net_207",
    "Y": "b0_eco_net_209"
   }
  ],
  [
   "b0_eco_cell_212",
   "NAND3xp33_ASAP7_75t_L",
   {
    "A": "b0_eco_net_175",
    "B": "b0_eco_net_201",
    "C": "b0_eco_net_209",
    "Y": "b0_eco_net_211"
   }
  ],
  [
   "b0_eco_cell_214",
   "NOR4xp25_ASAP7_75t_L",
   {
    "A": "b0_eco_net_151",
    "B": "b0_eco_net_159",
    "C": "b0_eco_net_167",
    "D": "b0_eco_net_211",
    "Y": "b0_eco_net_213"
   }
  ],
  [
   "b0_eco_cell_216",
   "INVx1_ASAP7_75t_SL",
   {
    "A": "_05158_",
    "Y": "b0_eco_net_215"
   }
  ],
  [
   "b0_eco_cell_218",
   "OAI211xp5_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_213",
    "A2": "b0_eco_net_71",
    "B": "b0_eco_net_215",
    "C": "net4915",
    "Y": "b0_eco_net_217"
   }
  ],
  [
   "b0_eco_cell_220",
   "AOI211xp5_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_217",
    "A2": "b0_eco_net_2",
    "B": "net21995",
    "C": "u_fill_buffer._0143_",
    "Y": "b0_eco_net_219"
   }
  ],
  [
   "b0_eco_cell_222",
   "NAND4xp25_ASAP7_75t_L",
   {
    "A": "_08025_",
    "B": "_07902_",
    "C": "_08041_",
    "D": "_08037_",
    "Y": "b0_eco_net_221"
   }
  ],
  [
   "b0_eco_cell_224",
   "OAI21xp33_ASAP7_75t_L",
   {
    "A1": "_02292_",
    "A2": "b0_eco_net_221",
    "B": "_08045_",
    "Y": "b0_eco_net_223"
   }
  ]
 ],
 "nets": [
  "b0_eco_net_1",
  "b0_eco_net_2",
  "b0_eco_net_5",
  "b0_eco_net_9",
  "b0_eco_net_11",
  "b0_eco_net_15",
  "b0_eco_net_19",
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
  "b0_eco_net_223"
 ],
 "moves": [
  [
   "_19169_",
   "B",
   "_11967_",
   "b0_eco_net_5"
  ],
  [
   "_19171_",
   "A1",
   "_11967_",
   "b0_eco_net_5"
  ],
  [
   "rebuffer24402",
   "A",
   "_11967_",
   "b0_eco_net_5"
  ],
  [
   "remap20550",
   "B",
   "_11967_",
   "b0_eco_net_5"
  ],
  [
   "remap22488",
   "B",
   "_11967_",
   "b0_eco_net_5"
  ],
  [
   "_14797_",
   "C",
   "_08098_",
   "b0_eco_net_9"
  ],
  [
   "_19190_",
   "A2",
   "_12420_",
   "b0_eco_net_29"
  ],
  [
   "u_registers._2881_",
   "A2",
   "_12420_",
   "b0_eco_net_29"
  ],
  [
   "g_check[1].u_check._07430_",
   "A1",
   "_12424_",
   "b0_eco_net_37"
  ],
  [
   "u_registers._2882_",
   "A3",
   "_12424_",
   "b0_eco_net_37"
  ],
  [
   "rebuffer8518",
   "A",
   "u_registers._1611_",
   "b0_eco_net_39"
  ],
  [
   "g_check[0].u_check.rsp_status[0]$_SDFFE_PP0P_",
   "D",
   "g_check[0].u_check._03752_",
   "b0_eco_net_41"
  ],
  [
   "u_registers._2882_",
   "A1",
   "net16498",
   "b0_eco_net_49"
  ],
  [
   "rebuffer8752",
   "A",
   "u_registers._1613_",
   "b0_eco_net_51"
  ],
  [
   "u_registers.counter_step[8]$_SDFF_PP0_",
   "D",
   "u_registers._1616_",
   "b0_eco_net_61"
  ],
  [
   "g_check[1].u_check.rsp_status[0]$_SDFFE_PP0P_",
   "D",
   "g_check[1].u_check._03695_",
   "b0_eco_net_67"
  ],
  [
   "output18440",
   "A",
   "net7112",
   "b0_eco_net_223"
  ]
 ],
 "removed": [
  "_14716_",
  "_15007_",
  "_19162_",
  "_19166_",
  "g_check[0].u_check._07549_",
  "g_check[0].u_check._07550_",
  "g_check[1].u_check._07425_",
  "g_check[1].u_check._07426_",
  "rebuffer16498",
  "u_registers._2875_",
  "u_registers._2876_"
 ],
 "endpoints_changed": 124,
 "differences_left": []
}
