{
 "registers": [
  "u_fill_buffer.inv_flag[0]$_SDFFE_PP0P_",
  "u_fill_buffer.inv_flag[1]$_SDFFE_PP0P_"
 ],
 "clocks": {
  "u_fill_buffer.inv_flag[0]$_SDFFE_PP0P_": [
   "clknet_leaf_244_clk"
  ],
  "u_fill_buffer.inv_flag[1]$_SDFFE_PP0P_": [
   "clknet_leaf_244_clk"
  ]
 },
 "cells": [
  [
   "u_fill_buffer.inv_flag[0]$_SDFFE_PP0P_",
   "DFFHQNx1_ASAP7_75t_L",
   {
    "QN": "b0_eco_net_1",
    "CLK": "clknet_leaf_244_clk",
    "D": "b0_eco_net_281"
   }
  ],
  [
   "u_fill_buffer.inv_flag[1]$_SDFFE_PP0P_",
   "DFFHQNx1_ASAP7_75t_L",
   {
    "QN": "b0_eco_net_2",
    "CLK": "clknet_leaf_244_clk",
    "D": "b0_eco_net_353"
   }
  ],
  [
   "b0_eco_cell_34",
   "INVx1_ASAP7_75t_L",
   {
    "A": "b0_eco_net_1",
    "Y": "b0_eco_net_33"
   }
  ],
  [
   "b0_eco_cell_36",
   "OR2x2_ASAP7_75t_L",
   {
    "A": "_10444_",
    "B": "b0_eco_net_33",
    "Y": "b0_eco_net_35"
   }
  ],
  [
   "b0_eco_cell_38",
   "OAI22xp33_ASAP7_75t_SL",
   {
    "A1": "net12309",
    "A2": "b0_eco_net_1",
    "B1": "_11991_",
    "B2": "b0_eco_net_2",
    "Y": "b0_eco_net_37"
   }
  ],
  [
   "b0_eco_cell_40",
   "OAI22xp33_ASAP7_75t_SL",
   {
    "A1": "_11991_",
    "A2": "_02443_",
    "B1": "net12309",
    "B2": "_02441_",
    "Y": "b0_eco_net_39"
   }
  ],
  [
   "b0_eco_cell_42",
   "NOR2xp33_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_37",
    "B": "b0_eco_net_39",
    "Y": "b0_eco_net_41"
   }
  ],
  [
   "b0_eco_cell_44",
   "OAI22xp33_ASAP7_75t_SL",
   {
    "A1": "net7993",
    "A2": "_02441_",
    "B1": "_02443_",
    "B2": "net12310",
    "Y": "b0_eco_net_43"
   }
  ],
  [
   "b0_eco_cell_46",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net7993",
    "A2": "b0_eco_net_1",
    "B1": "b0_eco_net_2",
    "B2": "net12310",
    "Y": "b0_eco_net_45"
   }
  ],
  [
   "b0_eco_cell_48",
   "NOR2xp33_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_43",
    "B": "b0_eco_net_45",
    "Y": "b0_eco_net_47"
   }
  ],
  [
   "b0_eco_cell_62",
   "OAI22xp33_ASAP7_75t_SL",
   {
    "A1": "_02270_",
    "A2": "_01086_",
    "B1": "_06781_",
    "B2": "_06741_",
    "Y": "b0_eco_net_61"
   }
  ],
  [
   "b0_eco_cell_64",
   "INVx1_ASAP7_75t_L",
   {
    "A": "_07122_",
    "Y": "b0_eco_net_63"
   }
  ],
  [
   "b0_eco_cell_66",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_01081_",
    "A2": "net11200",
    "B1": "_06737_",
    "B2": "_02265_",
    "C": "b0_eco_net_63",
    "Y": "b0_eco_net_65"
   }
  ],
  [
   "b0_eco_cell_68",
   "INVx1_ASAP7_75t_L",
   {
    "A": "_06919_",
    "Y": "b0_eco_net_67"
   }
  ],
  [
   "b0_eco_cell_70",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_01084_",
    "A2": "net17421",
    "B1": "_06740_",
    "B2": "_02268_",
    "C": "b0_eco_net_67",
    "Y": "b0_eco_net_69"
   }
  ],
  [
   "b0_eco_cell_72",
   "INVx1_ASAP7_75t_L",
   {
    "A": "_06921_",
    "Y": "b0_eco_net_71"
   }
  ],
  [
   "b0_eco_cell_74",
   "AOI221xp5_ASAP7_75t_SL",
   {
    "A1": "_06739_",
    "A2": "_02267_",
    "B1": "_01083_",
    "B2": "net11205",
    "C": "b0_eco_net_71",
    "Y": "b0_eco_net_73"
   }
  ],
  [
   "b0_eco_cell_76",
   "OAI21xp33_ASAP7_75t_L",
   {
    "A1": "_06735_",
    "A2": "_02263_",
    "B": "b0_eco_net_2",
    "Y": "b0_eco_net_75"
   }
  ],
  [
   "b0_eco_cell_78",
   "AOI21xp33_ASAP7_75t_L",
   {
    "A1": "_06735_",
    "A2": "_02263_",
    "B": "b0_eco_net_75",
    "Y": "b0_eco_net_77"
   }
  ],
  [
   "b0_eco_cell_80",
   "AND5x1_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_61",
    "B": "b0_eco_net_65",
    "C": "b0_eco_net_69",
    "D": "b0_eco_net_73",
    "E": "b0_eco_net_77",
    "Y": "b0_eco_net_79"
   }
  ],
  [
   "b0_eco_cell_82",
   "INVxp67_ASAP7_75t_L",
   {
    "A": "b0_eco_net_45",
    "Y": "b0_eco_net_81"
   }
  ],
  [
   "b0_eco_cell_84",
   "OAI21xp33_ASAP7_75t_SL",
   {
    "A1": "b0_eco_net_81",
    "A2": "b0_eco_net_43",
    "B": "_12017_",
    "Y": "b0_eco_net_83"
   }
  ],
  [
   "b0_eco_cell_86",
   "INVx1_ASAP7_75t_L",
   {
    "A": "_11992_",
    "Y": "b0_eco_net_85"
   }
  ],
  [
   "b0_eco_cell_88",
   "AO21x1_ASAP7_75t_L",
   {
    "A1": "_12011_",
    "A2": "b0_eco_net_37",
    "B": "b0_eco_net_85",
    "Y": "b0_eco_net_87"
   }
  ],
  [
   "b0_eco_cell_90",
   "OAI33xp33_ASAP7_75t_L",
   {
    "A1": "net10217",
    "A2": "b0_eco_net_87",
    "A3": "net16354",
    "B1": "net10217",
    "B2": "g_check[0].u_check._03626_",
    "B3": "_02444_",
    "Y": "b0_eco_net_89"
   }
  ],
  [
   "b0_eco_cell_92",
   "AND3x1_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_47",
    "B": "_12017_",
    "C": "g_check[1].u_check._02894_",
    "Y": "b0_eco_net_91"
   }
  ],
  [
   "b0_eco_cell_94",
   "AND3x1_ASAP7_75t_SL",
   {
    "A": "_11992_",
    "B": "b0_eco_net_41",
    "C": "net8266",
    "Y": "b0_eco_net_93"
   }
  ],
  [
   "b0_eco_cell_96",
   "NOR2xp33_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_91",
    "B": "b0_eco_net_93",
    "Y": "b0_eco_net_95"
   }
  ],
  [
   "b0_eco_cell_100",
   "INVx1_ASAP7_75t_L",
   {
    "A": "_07262_",
    "Y": "b0_eco_net_99"
   }
  ],
  [
   "b0_eco_cell_102",
   "NAND3xp33_ASAP7_75t_SL",
   {
    "A": "_06873_",
    "B": "b0_eco_net_99",
    "C": "_11939_",
    "Y": "b0_eco_net_101"
   }
  ],
  [
   "b0_eco_cell_104",
   "INVxp33_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_101",
    "Y": "b0_eco_net_103"
   }
  ],
  [
   "b0_eco_cell_106",
   "AND2x2_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_103",
    "B": "_11941_",
    "Y": "b0_eco_net_105"
   }
  ],
  [
   "b0_eco_cell_108",
   "INVx2_ASAP7_75t_L",
   {
    "A": "b0_eco_net_105",
    "Y": "b0_eco_net_107"
   }
  ],
  [
   "b0_eco_cell_110",
   "O2A1O1Ixp33_ASAP7_75t_L",
   {
    "A1": "_12010_",
    "A2": "_11992_",
    "B": "b0_eco_net_41",
    "C": "net16354",
    "Y": "b0_eco_net_109"
   }
  ],
  [
   "b0_eco_cell_112",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "lookup0_rsp_status[1]",
    "A2": "net15808",
    "B1": "_12478_",
    "B2": "b0_eco_net_107",
    "C": "b0_eco_net_109",
    "Y": "b0_eco_net_111"
   }
  ],
  [
   "b0_eco_cell_150",
   "NAND2xp5_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_93",
    "B": "b0_eco_net_91",
    "Y": "b0_eco_net_149"
   }
  ],
  [
   "b0_eco_cell_152",
   "AO221x1_ASAP7_75t_SL",
   {
    "A1": "u_registers._0130_",
    "A2": "u_registers._0130_",
    "B1": "u_registers._0129_",
    "B2": "b0_eco_net_149",
    "C": "b0_eco_net_95",
    "Y": "b0_eco_net_151"
   }
  ],
  [
   "b0_eco_cell_158",
   "NOR2xp33_ASAP7_75t_L",
   {
    "A": "_12020_",
    "B": "net12367",
    "Y": "b0_eco_net_157"
   }
  ],
  [
   "b0_eco_cell_160",
   "OR2x2_ASAP7_75t_L",
   {
    "A": "_12074_",
    "B": "_12071_",
    "Y": "b0_eco_net_159"
   }
  ],
  [
   "b0_eco_cell_162",
   "AND2x2_ASAP7_75t_SL",
   {
    "A": "g_check[1].u_check._03711_",
    "B": "b0_eco_net_159",
    "Y": "b0_eco_net_161"
   }
  ],
  [
   "b0_eco_cell_164",
   "AOI21xp5_ASAP7_75t_SL",
   {
    "A1": "b0_eco_net_157",
    "A2": "b0_eco_net_83",
    "B": "b0_eco_net_161",
    "Y": "b0_eco_net_163"
   }
  ],
  [
   "b0_eco_cell_166",
   "AOI21xp33_ASAP7_75t_SL",
   {
    "A1": "_12011_",
    "A2": "_12010_",
    "B": "_12013_",
    "Y": "b0_eco_net_165"
   }
  ],
  [
   "b0_eco_cell_168",
   "AOI21xp5_ASAP7_75t_SL",
   {
    "A1": "b0_eco_net_87",
    "A2": "b0_eco_net_165",
    "B": "_12485_",
    "Y": "b0_eco_net_167"
   }
  ],
  [
   "b0_eco_cell_170",
   "OR2x2_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_163",
    "B": "b0_eco_net_167",
    "Y": "b0_eco_net_169"
   }
  ],
  [
   "b0_eco_cell_172",
   "INVx1_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_163",
    "Y": "b0_eco_net_171"
   }
  ],
  [
   "b0_eco_cell_174",
   "INVx1_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_167",
    "Y": "b0_eco_net_173"
   }
  ],
  [
   "b0_eco_cell_176",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "u_registers._0098_",
    "Y": "b0_eco_net_175"
   }
  ],
  [
   "b0_eco_cell_178",
   "OAI21xp33_ASAP7_75t_SL",
   {
    "A1": "b0_eco_net_171",
    "A2": "b0_eco_net_173",
    "B": "b0_eco_net_175",
    "Y": "b0_eco_net_177"
   }
  ],
  [
   "b0_eco_cell_180",
   "AOI21xp5_ASAP7_75t_SL",
   {
    "A1": "u_registers._0097_",
    "A2": "b0_eco_net_169",
    "B": "b0_eco_net_177",
    "Y": "b0_eco_net_179"
   }
  ],
  [
   "b0_eco_cell_182",
   "OAI21xp5_ASAP7_75t_SL",
   {
    "A1": "b0_eco_net_173",
    "A2": "b0_eco_net_171",
    "B": "b0_eco_net_169",
    "Y": "b0_eco_net_181"
   }
  ],
  [
   "b0_eco_cell_184",
   "OAI21xp33_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_91",
    "A2": "b0_eco_net_93",
    "B": "b0_eco_net_149",
    "Y": "b0_eco_net_183"
   }
  ],
  [
   "b0_eco_cell_186",
   "NOR2xp33_ASAP7_75t_L",
   {
    "A": "b0_eco_net_183",
    "B": "u_registers._0129_",
    "Y": "b0_eco_net_185"
   }
  ],
  [
   "b0_eco_cell_188",
   "AOI211xp5_ASAP7_75t_L",
   {
    "A1": "u_registers._0129_",
    "A2": "b0_eco_net_183",
    "B": "u_registers._0955_",
    "C": "b0_eco_net_185",
    "Y": "b0_eco_net_187"
   }
  ],
  [
   "b0_eco_cell_190",
   "A2O1A1Ixp33_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_169",
    "A2": "b0_eco_net_181",
    "B": "u_registers._0325_",
    "C": "u_registers._0607_",
    "Y": "b0_eco_net_189"
   }
  ],
  [
   "b0_eco_cell_192",
   "INVx1_ASAP7_75t_SL",
   {
    "A": "b0_eco_net_179",
    "Y": "b0_eco_net_191"
   }
  ],
  [
   "b0_eco_cell_194",
   "XOR2xp5_ASAP7_75t_L",
   {
    "A": "b0_eco_net_149",
    "B": "u_registers._0130_",
    "Y": "b0_eco_net_193"
   }
  ],
  [
   "b0_eco_cell_196",
   "OA211x2_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_185",
    "A2": "b0_eco_net_193",
    "B": "u_registers._0954_",
    "C": "b0_eco_net_151",
    "Y": "b0_eco_net_195"
   }
  ],
  [
   "b0_eco_cell_198",
   "NAND2xp33_ASAP7_75t_L",
   {
    "A": "b0_eco_net_169",
    "B": "u_registers._0098_",
    "Y": "b0_eco_net_197"
   }
  ],
  [
   "b0_eco_cell_200",
   "OA211x2_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_197",
    "A2": "u_registers._1545_",
    "B": "u_registers._0607_",
    "C": "b0_eco_net_191",
    "Y": "b0_eco_net_199"
   }
  ],
  [
   "b0_eco_cell_202",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01043_",
    "Y": "b0_eco_net_201"
   }
  ],
  [
   "b0_eco_cell_204",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01044_",
    "Y": "b0_eco_net_203"
   }
  ],
  [
   "b0_eco_cell_206",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net1049",
    "A2": "_01044_",
    "B1": "b0_eco_net_203",
    "B2": "_04056_",
    "Y": "b0_eco_net_205"
   }
  ],
  [
   "b0_eco_cell_208",
   "AOI21xp33_ASAP7_75t_L",
   {
    "A1": "_04055_",
    "A2": "b0_eco_net_201",
    "B": "b0_eco_net_205",
    "Y": "b0_eco_net_207"
   }
  ],
  [
   "b0_eco_cell_210",
   "OAI21xp33_ASAP7_75t_L",
   {
    "A1": "_04055_",
    "A2": "b0_eco_net_201",
    "B": "b0_eco_net_207",
    "Y": "b0_eco_net_209"
   }
  ],
  [
   "b0_eco_cell_212",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01051_",
    "Y": "b0_eco_net_211"
   }
  ],
  [
   "b0_eco_cell_214",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01052_",
    "Y": "b0_eco_net_213"
   }
  ],
  [
   "b0_eco_cell_216",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_04064_",
    "A2": "_01052_",
    "B1": "net1087",
    "B2": "b0_eco_net_213",
    "Y": "b0_eco_net_215"
   }
  ],
  [
   "b0_eco_cell_218",
   "OAI221xp5_ASAP7_75t_L",
   {
    "A1": "_01051_",
    "A2": "net1082",
    "B1": "_04063_",
    "B2": "b0_eco_net_211",
    "C": "b0_eco_net_215",
    "Y": "b0_eco_net_217"
   }
  ],
  [
   "b0_eco_cell_220",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01049_",
    "Y": "b0_eco_net_219"
   }
  ],
  [
   "b0_eco_cell_222",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01050_",
    "Y": "b0_eco_net_221"
   }
  ],
  [
   "b0_eco_cell_224",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_04062_",
    "A2": "_01050_",
    "B1": "net1079",
    "B2": "b0_eco_net_221",
    "Y": "b0_eco_net_223"
   }
  ],
  [
   "b0_eco_cell_226",
   "OAI221xp5_ASAP7_75t_L",
   {
    "A1": "_01049_",
    "A2": "net1070",
    "B1": "_04061_",
    "B2": "b0_eco_net_219",
    "C": "b0_eco_net_223",
    "Y": "b0_eco_net_225"
   }
  ],
  [
   "b0_eco_cell_228",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01053_",
    "Y": "b0_eco_net_227"
   }
  ],
  [
   "b0_eco_cell_230",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01054_",
    "Y": "b0_eco_net_229"
   }
  ],
  [
   "b0_eco_cell_232",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_04066_",
    "A2": "_01054_",
    "B1": "_07847_",
    "B2": "b0_eco_net_229",
    "Y": "b0_eco_net_231"
   }
  ],
  [
   "b0_eco_cell_234",
   "OAI221xp5_ASAP7_75t_L",
   {
    "A1": "_01053_",
    "A2": "net1096",
    "B1": "_04065_",
    "B2": "b0_eco_net_227",
    "C": "b0_eco_net_231",
    "Y": "b0_eco_net_233"
   }
  ],
  [
   "b0_eco_cell_236",
   "NOR3xp33_ASAP7_75t_L",
   {
    "A": "b0_eco_net_217",
    "B": "b0_eco_net_225",
    "C": "b0_eco_net_233",
    "Y": "b0_eco_net_235"
   }
  ],
  [
   "b0_eco_cell_238",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01047_",
    "Y": "b0_eco_net_237"
   }
  ],
  [
   "b0_eco_cell_240",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01048_",
    "Y": "b0_eco_net_239"
   }
  ],
  [
   "b0_eco_cell_242",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net1068",
    "A2": "_01048_",
    "B1": "b0_eco_net_239",
    "B2": "_04060_",
    "Y": "b0_eco_net_241"
   }
  ],
  [
   "b0_eco_cell_244",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_04059_",
    "A2": "b0_eco_net_237",
    "B1": "_01047_",
    "B2": "net1061",
    "C": "b0_eco_net_241",
    "Y": "b0_eco_net_243"
   }
  ],
  [
   "b0_eco_cell_246",
   "NAND2xp33_ASAP7_75t_L",
   {
    "A": "b0_eco_net_235",
    "B": "b0_eco_net_243",
    "Y": "b0_eco_net_245"
   }
  ],
  [
   "b0_eco_cell_248",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01040_",
    "Y": "b0_eco_net_247"
   }
  ],
  [
   "b0_eco_cell_250",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01039_",
    "Y": "b0_eco_net_249"
   }
  ],
  [
   "b0_eco_cell_252",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net1023",
    "A2": "_01039_",
    "B1": "b0_eco_net_249",
    "B2": "_04051_",
    "Y": "b0_eco_net_251"
   }
  ],
  [
   "b0_eco_cell_254",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_04052_",
    "A2": "b0_eco_net_247",
    "B1": "_01040_",
    "B2": "net1029",
    "C": "b0_eco_net_251",
    "Y": "b0_eco_net_253"
   }
  ],
  [
   "b0_eco_cell_256",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01045_",
    "Y": "b0_eco_net_255"
   }
  ],
  [
   "b0_eco_cell_258",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01046_",
    "Y": "b0_eco_net_257"
   }
  ],
  [
   "b0_eco_cell_260",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net1059",
    "A2": "_01046_",
    "B1": "b0_eco_net_257",
    "B2": "_04058_",
    "Y": "b0_eco_net_259"
   }
  ],
  [
   "b0_eco_cell_262",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_04057_",
    "A2": "b0_eco_net_255",
    "B1": "_01045_",
    "B2": "net17431",
    "C": "b0_eco_net_259",
    "Y": "b0_eco_net_261"
   }
  ],
  [
   "b0_eco_cell_264",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01041_",
    "Y": "b0_eco_net_263"
   }
  ],
  [
   "b0_eco_cell_266",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01042_",
    "Y": "b0_eco_net_265"
   }
  ],
  [
   "b0_eco_cell_268",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net1038",
    "A2": "_01042_",
    "B1": "b0_eco_net_265",
    "B2": "_04054_",
    "Y": "b0_eco_net_267"
   }
  ],
  [
   "b0_eco_cell_270",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_04053_",
    "A2": "b0_eco_net_263",
    "B1": "_01041_",
    "B2": "net1034",
    "C": "b0_eco_net_267",
    "Y": "b0_eco_net_269"
   }
  ],
  [
   "b0_eco_cell_272",
   "NAND3xp33_ASAP7_75t_L",
   {
    "A": "b0_eco_net_253",
    "B": "b0_eco_net_261",
    "C": "b0_eco_net_269",
    "Y": "b0_eco_net_271"
   }
  ],
  [
   "b0_eco_cell_274",
   "NOR3xp33_ASAP7_75t_L",
   {
    "A": "b0_eco_net_209",
    "B": "b0_eco_net_245",
    "C": "b0_eco_net_271",
    "Y": "b0_eco_net_273"
   }
  ],
  [
   "b0_eco_cell_276",
   "NAND2xp33_ASAP7_75t_SL",
   {
    "A": "_03454_",
    "B": "_03455_",
    "Y": "b0_eco_net_275"
   }
  ],
  [
   "b0_eco_cell_278",
   "AOI21xp33_ASAP7_75t_L",
   {
    "A1": "_03456_",
    "A2": "b0_eco_net_275",
    "B": "net4611",
    "Y": "b0_eco_net_277"
   }
  ],
  [
   "b0_eco_cell_280",
   "OAI211xp5_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_273",
    "A2": "b0_eco_net_277",
    "B": "net18061",
    "C": "net12039",
    "Y": "b0_eco_net_279"
   }
  ],
  [
   "b0_eco_cell_282",
   "AOI211xp5_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_279",
    "A2": "b0_eco_net_1",
    "B": "net10294",
    "C": "u_fill_buffer._0149_",
    "Y": "b0_eco_net_281"
   }
  ],
  [
   "b0_eco_cell_284",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01066_",
    "Y": "b0_eco_net_283"
   }
  ],
  [
   "b0_eco_cell_286",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01065_",
    "Y": "b0_eco_net_285"
   }
  ],
  [
   "b0_eco_cell_288",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_04061_",
    "A2": "_01065_",
    "B1": "net1070",
    "B2": "b0_eco_net_285",
    "Y": "b0_eco_net_287"
   }
  ],
  [
   "b0_eco_cell_290",
   "OAI221xp5_ASAP7_75t_L",
   {
    "A1": "_01066_",
    "A2": "net1079",
    "B1": "_04062_",
    "B2": "b0_eco_net_283",
    "C": "b0_eco_net_287",
    "Y": "b0_eco_net_289"
   }
  ],
  [
   "b0_eco_cell_292",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01067_",
    "Y": "b0_eco_net_291"
   }
  ],
  [
   "b0_eco_cell_294",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01068_",
    "Y": "b0_eco_net_293"
   }
  ],
  [
   "b0_eco_cell_296",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_04064_",
    "A2": "_01068_",
    "B1": "net1087",
    "B2": "b0_eco_net_293",
    "Y": "b0_eco_net_295"
   }
  ],
  [
   "b0_eco_cell_298",
   "OAI221xp5_ASAP7_75t_L",
   {
    "A1": "_01067_",
    "A2": "net1082",
    "B1": "_04063_",
    "B2": "b0_eco_net_291",
    "C": "b0_eco_net_295",
    "Y": "b0_eco_net_297"
   }
  ],
  [
   "b0_eco_cell_300",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01070_",
    "Y": "b0_eco_net_299"
   }
  ],
  [
   "b0_eco_cell_302",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01069_",
    "Y": "b0_eco_net_301"
   }
  ],
  [
   "b0_eco_cell_304",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_04065_",
    "A2": "_01069_",
    "B1": "net1096",
    "B2": "b0_eco_net_301",
    "Y": "b0_eco_net_303"
   }
  ],
  [
   "b0_eco_cell_306",
   "OAI221xp5_ASAP7_75t_L",
   {
    "A1": "_01070_",
    "A2": "_07847_",
    "B1": "_04066_",
    "B2": "b0_eco_net_299",
    "C": "b0_eco_net_303",
    "Y": "b0_eco_net_305"
   }
  ],
  [
   "b0_eco_cell_308",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01064_",
    "Y": "b0_eco_net_307"
   }
  ],
  [
   "b0_eco_cell_310",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01063_",
    "Y": "b0_eco_net_309"
   }
  ],
  [
   "b0_eco_cell_312",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_04059_",
    "A2": "_01063_",
    "B1": "net1061",
    "B2": "b0_eco_net_309",
    "Y": "b0_eco_net_311"
   }
  ],
  [
   "b0_eco_cell_314",
   "OAI221xp5_ASAP7_75t_L",
   {
    "A1": "_01064_",
    "A2": "net1068",
    "B1": "_04060_",
    "B2": "b0_eco_net_307",
    "C": "b0_eco_net_311",
    "Y": "b0_eco_net_313"
   }
  ],
  [
   "b0_eco_cell_316",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01056_",
    "Y": "b0_eco_net_315"
   }
  ],
  [
   "b0_eco_cell_318",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01060_",
    "Y": "b0_eco_net_317"
   }
  ],
  [
   "b0_eco_cell_320",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01059_",
    "Y": "b0_eco_net_319"
   }
  ],
  [
   "b0_eco_cell_322",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "net1042",
    "A2": "_01059_",
    "B1": "b0_eco_net_319",
    "B2": "_04055_",
    "Y": "b0_eco_net_321"
   }
  ],
  [
   "b0_eco_cell_324",
   "AOI221xp5_ASAP7_75t_L",
   {
    "A1": "_04056_",
    "A2": "b0_eco_net_317",
    "B1": "_01060_",
    "B2": "net1049",
    "C": "b0_eco_net_321",
    "Y": "b0_eco_net_323"
   }
  ],
  [
   "b0_eco_cell_326",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01062_",
    "Y": "b0_eco_net_325"
   }
  ],
  [
   "b0_eco_cell_328",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01061_",
    "Y": "b0_eco_net_327"
   }
  ],
  [
   "b0_eco_cell_330",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_04057_",
    "A2": "_01061_",
    "B1": "net17431",
    "B2": "b0_eco_net_327",
    "Y": "b0_eco_net_329"
   }
  ],
  [
   "b0_eco_cell_332",
   "OAI221xp5_ASAP7_75t_L",
   {
    "A1": "_01062_",
    "A2": "net1059",
    "B1": "_04058_",
    "B2": "b0_eco_net_325",
    "C": "b0_eco_net_329",
    "Y": "b0_eco_net_331"
   }
  ],
  [
   "b0_eco_cell_334",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01058_",
    "Y": "b0_eco_net_333"
   }
  ],
  [
   "b0_eco_cell_336",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01057_",
    "Y": "b0_eco_net_335"
   }
  ],
  [
   "b0_eco_cell_338",
   "OAI22xp33_ASAP7_75t_L",
   {
    "A1": "_04053_",
    "A2": "_01057_",
    "B1": "net1034",
    "B2": "b0_eco_net_335",
    "Y": "b0_eco_net_337"
   }
  ],
  [
   "b0_eco_cell_340",
   "OAI221xp5_ASAP7_75t_L",
   {
    "A1": "_01058_",
    "A2": "net1038",
    "B1": "_04054_",
    "B2": "b0_eco_net_333",
    "C": "b0_eco_net_337",
    "Y": "b0_eco_net_339"
   }
  ],
  [
   "b0_eco_cell_342",
   "INVxp33_ASAP7_75t_L",
   {
    "A": "_01055_",
    "Y": "b0_eco_net_341"
   }
  ],
  [
   "b0_eco_cell_344",
   "OAI322xp33_ASAP7_75t_L",
   {
    "A1": "net1023",
    "A2": "_01055_",
    "A3": "_01055_",
    "B1": "_04051_",
    "B2": "b0_eco_net_341",
    "C1": "_01056_",
    "C2": "net1029",
    "Y": "b0_eco_net_343"
   }
  ],
  [
   "b0_eco_cell_346",
   "NOR3xp33_ASAP7_75t_L",
   {
    "A": "b0_eco_net_331",
    "B": "b0_eco_net_339",
    "C": "b0_eco_net_343",
    "Y": "b0_eco_net_345"
   }
  ],
  [
   "b0_eco_cell_348",
   "OAI211xp5_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_315",
    "A2": "_04052_",
    "B": "b0_eco_net_323",
    "C": "b0_eco_net_345",
    "Y": "b0_eco_net_347"
   }
  ],
  [
   "b0_eco_cell_350",
   "NOR5xp2_ASAP7_75t_L",
   {
    "A": "b0_eco_net_289",
    "B": "b0_eco_net_297",
    "C": "b0_eco_net_305",
    "D": "b0_eco_net_313",
    "E": "b0_eco_net_347",
    "Y": "b0_eco_net_349"
   }
  ],
  [
   "b0_eco_cell_352",
   "OAI211xp5_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_349",
    "A2": "b0_eco_net_277",
    "B": "_08469_",
    "C": "net12039",
    "Y": "b0_eco_net_351"
   }
  ],
  [
   "b0_eco_cell_354",
   "AOI211xp5_ASAP7_75t_L",
   {
    "A1": "b0_eco_net_351",
    "A2": "b0_eco_net_2",
    "B": "net10294",
    "C": "u_fill_buffer._0156_",
    "Y": "b0_eco_net_353"
   }
  ],
  [
   "b0_eco_cell_356",
   "NAND4xp25_ASAP7_75t_L",
   {
    "A": "_10650_",
    "B": "_09191_",
    "C": "_10649_",
    "D": "_09189_",
    "Y": "b0_eco_net_355"
   }
  ],
  [
   "b0_eco_cell_358",
   "OAI21xp33_ASAP7_75t_L",
   {
    "A1": "_02524_",
    "A2": "b0_eco_net_355",
    "B": "_10652_",
    "Y": "b0_eco_net_357"
   }
  ]
 ],
 "nets": [
  "b0_eco_net_1",
  "b0_eco_net_2",
  "b0_eco_net_33",
  "b0_eco_net_35",
  "b0_eco_net_37",
  "b0_eco_net_39",
  "b0_eco_net_41",
  "b0_eco_net_43",
  "b0_eco_net_45",
  "b0_eco_net_47",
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
  "b0_eco_net_99",
  "b0_eco_net_101",
  "b0_eco_net_103",
  "b0_eco_net_105",
  "b0_eco_net_107",
  "b0_eco_net_109",
  "b0_eco_net_111",
  "b0_eco_net_149",
  "b0_eco_net_151",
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
  "b0_eco_net_357"
 ],
 "moves": [
  [
   "_17726_",
   "B2",
   "_10444_",
   "b0_eco_net_35"
  ],
  [
   "_18296_",
   "B2",
   "_10444_",
   "b0_eco_net_35"
  ],
  [
   "_18304_",
   "A",
   "_10444_",
   "b0_eco_net_35"
  ],
  [
   "rebuffer16280",
   "A",
   "_10444_",
   "b0_eco_net_35"
  ],
  [
   "remap18041",
   "B",
   "_10444_",
   "b0_eco_net_35"
  ],
  [
   "remap19945",
   "A1",
   "_10444_",
   "b0_eco_net_35"
  ],
  [
   "_18298_",
   "A",
   "_12011_",
   "b0_eco_net_41"
  ],
  [
   "g_check[1].u_check._07387_",
   "B",
   "g_check[1].u_check._02898_",
   "b0_eco_net_47"
  ],
  [
   "rebuffer6008",
   "A",
   "_10194_",
   "b0_eco_net_79"
  ],
  [
   "g_check[1].u_check._06573_",
   "B",
   "g_check[1].u_check._02896_",
   "b0_eco_net_83"
  ],
  [
   "rebuffer8463",
   "A",
   "g_check[1].u_check._02896_",
   "b0_eco_net_83"
  ],
  [
   "g_check[0].u_check.rsp_status[0]$_SDFFE_PP0P_",
   "D",
   "g_check[0].u_check._03697_",
   "b0_eco_net_89"
  ],
  [
   "u_registers._2603_",
   "A1",
   "u_registers._1277_",
   "b0_eco_net_95"
  ],
  [
   "g_check[0].u_check._07343_",
   "A",
   "g_check[0].u_check._03699_",
   "b0_eco_net_111"
  ],
  [
   "u_registers._2608_",
   "A",
   "u_registers._1282_",
   "b0_eco_net_151"
  ],
  [
   "u_registers._2610_",
   "A1",
   "u_registers._1282_",
   "b0_eco_net_151"
  ],
  [
   "u_registers._2613_",
   "D",
   "u_registers._1282_",
   "b0_eco_net_151"
  ],
  [
   "u_registers._2878_",
   "A",
   "u_registers._1552_",
   "b0_eco_net_179"
  ],
  [
   "u_registers._2884_",
   "B",
   "u_registers._1552_",
   "b0_eco_net_179"
  ],
  [
   "u_registers._2934_",
   "B",
   "u_registers._1552_",
   "b0_eco_net_179"
  ],
  [
   "u_registers._2937_",
   "C",
   "u_registers._1552_",
   "b0_eco_net_179"
  ],
  [
   "rebuffer9064",
   "A",
   "u_registers._1434_",
   "b0_eco_net_181"
  ],
  [
   "u_registers.g_counter[4].count[0]$_SDFF_PP0_",
   "D",
   "u_registers._1318_",
   "b0_eco_net_187"
  ],
  [
   "u_registers.g_counter[3].u_gate.u_cell",
   "ENA",
   "u_registers._1544_",
   "b0_eco_net_189"
  ],
  [
   "u_registers._2880_",
   "A1",
   "u_registers._1551_",
   "b0_eco_net_191"
  ],
  [
   "u_registers._2895_",
   "A",
   "u_registers._1551_",
   "b0_eco_net_191"
  ],
  [
   "u_registers._2913_",
   "B",
   "u_registers._1551_",
   "b0_eco_net_191"
  ],
  [
   "u_registers.g_counter[4].count[1]$_SDFF_PP0_",
   "D",
   "u_registers._1319_",
   "b0_eco_net_195"
  ],
  [
   "u_registers.g_counter[3].count[1]$_SDFF_PP0_",
   "D",
   "u_registers._1549_",
   "b0_eco_net_199"
  ],
  [
   "output17158",
   "A",
   "net7659",
   "b0_eco_net_357"
  ]
 ],
 "removed": [
  "_13007_",
  "_13008_",
  "_13010_",
  "_13012_",
  "_13296_",
  "_16487_",
  "_16929_",
  "_18279_",
  "_18280_",
  "g_check[0].u_check._06549_",
  "g_check[0].u_check._06550_",
  "g_check[0].u_check._07339_",
  "g_check[0].u_check._07340_",
  "g_check[0].u_check._07342_",
  "g_check[1].u_check._06569_",
  "g_check[1].u_check._06571_",
  "rebuffer13721",
  "rebuffer15814",
  "rebuffer17599",
  "rebuffer30598",
  "rebuffer8487",
  "rebuffer8625",
  "rebuffer9065",
  "u_registers._1869_",
  "u_registers._2529_",
  "u_registers._2530_",
  "u_registers._2531_",
  "u_registers._2532_",
  "u_registers._2533_",
  "u_registers._2534_",
  "u_registers._2597_",
  "u_registers._2598_",
  "u_registers._2599_",
  "u_registers._2601_",
  "u_registers._2602_",
  "u_registers._2604_",
  "u_registers._2605_",
  "u_registers._2606_",
  "u_registers._2607_",
  "u_registers._2642_",
  "u_registers._2643_",
  "u_registers._2644_",
  "u_registers._2758_",
  "u_registers._2759_",
  "u_registers._2760_",
  "u_registers._2869_",
  "u_registers._2872_",
  "u_registers._2873_",
  "u_registers._2874_",
  "u_registers._2875_",
  "u_registers._2876_",
  "u_registers._2877_"
 ],
 "endpoints_changed": 166,
 "differences_left": []
}
