# Written by tests/cases/make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 6480 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 3780 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4050 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4320 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 4590 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 540 4860 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 540 5130 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 540 5400 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 540 5670 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 161 ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 1620 540 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 2700 540 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - gate_0 AND2x2_ASAP7_75t_SL + PLACED ( 3780 540 ) N ;
    - gate_1 AND2x2_ASAP7_75t_SL + PLACED ( 4320 540 ) N ;
    - gate_2 AND2x2_ASAP7_75t_SL + PLACED ( 4860 540 ) N ;
    - gate_3 AND2x2_ASAP7_75t_SL + PLACED ( 5400 540 ) N ;
    - gate_4 AND2x2_ASAP7_75t_SL + PLACED ( 540 810 ) N ;
    - gate_5 AND2x2_ASAP7_75t_SL + PLACED ( 1080 810 ) N ;
    - gate_6 AND2x2_ASAP7_75t_SL + PLACED ( 1620 810 ) N ;
    - gate_7 AND2x2_ASAP7_75t_SL + PLACED ( 2160 810 ) N ;
    - gate_8 AND2x2_ASAP7_75t_SL + PLACED ( 2700 810 ) N ;
    - gate_9 AND2x2_ASAP7_75t_SL + PLACED ( 3240 810 ) N ;
    - gate_10 AND2x2_ASAP7_75t_SL + PLACED ( 3780 810 ) N ;
    - gate_11 AND2x2_ASAP7_75t_SL + PLACED ( 4320 810 ) N ;
    - gate_12 AND2x2_ASAP7_75t_SL + PLACED ( 4860 810 ) N ;
    - gate_13 AND2x2_ASAP7_75t_SL + PLACED ( 5400 810 ) N ;
    - gate_14 AND2x2_ASAP7_75t_SL + PLACED ( 540 1080 ) N ;
    - gate_15 AND2x2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - gate_16 AND2x2_ASAP7_75t_SL + PLACED ( 1620 1080 ) N ;
    - gate_17 AND2x2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - gate_18 AND2x2_ASAP7_75t_SL + PLACED ( 2700 1080 ) N ;
    - gate_19 AND2x2_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - gate_20 AND2x2_ASAP7_75t_SL + PLACED ( 3780 1080 ) N ;
    - gate_21 AND2x2_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - gate_22 AND2x2_ASAP7_75t_SL + PLACED ( 4860 1080 ) N ;
    - gate_23 AND2x2_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
    - gate_24 AND2x2_ASAP7_75t_SL + PLACED ( 540 1350 ) N ;
    - gate_25 AND2x2_ASAP7_75t_SL + PLACED ( 1080 1350 ) N ;
    - gate_26 AND2x2_ASAP7_75t_SL + PLACED ( 1620 1350 ) N ;
    - gate_27 AND2x2_ASAP7_75t_SL + PLACED ( 2160 1350 ) N ;
    - gate_28 AND2x2_ASAP7_75t_SL + PLACED ( 2700 1350 ) N ;
    - gate_29 AND2x2_ASAP7_75t_SL + PLACED ( 3240 1350 ) N ;
    - gate_30 AND2x2_ASAP7_75t_SL + PLACED ( 3780 1350 ) N ;
    - gate_31 AND2x2_ASAP7_75t_SL + PLACED ( 4320 1350 ) N ;
    - gate_32 AND2x2_ASAP7_75t_SL + PLACED ( 4860 1350 ) N ;
    - gate_33 AND2x2_ASAP7_75t_SL + PLACED ( 5400 1350 ) N ;
    - gate_34 AND2x2_ASAP7_75t_SL + PLACED ( 540 1620 ) N ;
    - gate_35 AND2x2_ASAP7_75t_SL + PLACED ( 1080 1620 ) N ;
    - gate_36 AND2x2_ASAP7_75t_SL + PLACED ( 1620 1620 ) N ;
    - gate_37 AND2x2_ASAP7_75t_SL + PLACED ( 2160 1620 ) N ;
    - gate_38 AND2x2_ASAP7_75t_SL + PLACED ( 2700 1620 ) N ;
    - gate_39 AND2x2_ASAP7_75t_R + PLACED ( 3240 1620 ) N ;
    - gate_40 AND2x2_ASAP7_75t_R + PLACED ( 3780 1620 ) N ;
    - gate_41 AND2x2_ASAP7_75t_R + PLACED ( 4320 1620 ) N ;
    - gate_42 AND2x2_ASAP7_75t_R + PLACED ( 4860 1620 ) N ;
    - gate_43 AND2x2_ASAP7_75t_R + PLACED ( 5400 1620 ) N ;
    - gate_44 AND2x2_ASAP7_75t_R + PLACED ( 540 1890 ) N ;
    - gate_45 AND2x2_ASAP7_75t_R + PLACED ( 1080 1890 ) N ;
    - gate_46 AND2x2_ASAP7_75t_R + PLACED ( 1620 1890 ) N ;
    - gate_47 AND2x2_ASAP7_75t_R + PLACED ( 2160 1890 ) N ;
    - gate_48 AND2x2_ASAP7_75t_R + PLACED ( 2700 1890 ) N ;
    - gate_49 AND2x2_ASAP7_75t_R + PLACED ( 3240 1890 ) N ;
    - gate_50 AND2x2_ASAP7_75t_R + PLACED ( 3780 1890 ) N ;
    - gate_51 AND2x2_ASAP7_75t_R + PLACED ( 4320 1890 ) N ;
    - gate_52 AND2x2_ASAP7_75t_R + PLACED ( 4860 1890 ) N ;
    - gate_53 AND2x2_ASAP7_75t_R + PLACED ( 5400 1890 ) N ;
    - gate_54 AND2x2_ASAP7_75t_R + PLACED ( 540 2160 ) N ;
    - gate_55 AND2x2_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - gate_56 AND2x2_ASAP7_75t_R + PLACED ( 1620 2160 ) N ;
    - gate_57 AND2x2_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - gate_58 AND2x2_ASAP7_75t_R + PLACED ( 2700 2160 ) N ;
    - gate_59 AND2x2_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - gate_60 AND2x2_ASAP7_75t_R + PLACED ( 3780 2160 ) N ;
    - gate_61 AND2x2_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - gate_62 AND2x2_ASAP7_75t_R + PLACED ( 4860 2160 ) N ;
    - gate_63 AND2x2_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - gate_64 AND2x2_ASAP7_75t_R + PLACED ( 540 2430 ) N ;
    - gate_65 AND2x2_ASAP7_75t_R + PLACED ( 1080 2430 ) N ;
    - gate_66 AND2x2_ASAP7_75t_R + PLACED ( 1620 2430 ) N ;
    - gate_67 AND2x2_ASAP7_75t_R + PLACED ( 2160 2430 ) N ;
    - gate_68 AND2x2_ASAP7_75t_R + PLACED ( 2700 2430 ) N ;
    - gate_69 AND2x2_ASAP7_75t_R + PLACED ( 3240 2430 ) N ;
    - gate_70 AND2x2_ASAP7_75t_R + PLACED ( 3780 2430 ) N ;
    - gate_71 AND2x2_ASAP7_75t_R + PLACED ( 4320 2430 ) N ;
    - gate_72 AND2x2_ASAP7_75t_R + PLACED ( 4860 2430 ) N ;
    - gate_73 AND2x2_ASAP7_75t_R + PLACED ( 5400 2430 ) N ;
    - gate_74 AND2x2_ASAP7_75t_R + PLACED ( 540 2700 ) N ;
    - gate_75 AND2x2_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
    - gate_76 AND2x2_ASAP7_75t_R + PLACED ( 1620 2700 ) N ;
    - gate_77 AND2x2_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
    - gate_78 AND2x2_ASAP7_75t_R + PLACED ( 2700 2700 ) N ;
    - gate_79 AND2x2_ASAP7_75t_R + PLACED ( 3240 2700 ) N ;
    - gate_80 AND2x2_ASAP7_75t_R + PLACED ( 3780 2700 ) N ;
    - gate_81 AND2x2_ASAP7_75t_R + PLACED ( 4320 2700 ) N ;
    - gate_82 AND2x2_ASAP7_75t_R + PLACED ( 4860 2700 ) N ;
    - gate_83 AND2x2_ASAP7_75t_R + PLACED ( 5400 2700 ) N ;
    - gate_84 AND2x2_ASAP7_75t_R + PLACED ( 540 2970 ) N ;
    - gate_85 AND2x2_ASAP7_75t_R + PLACED ( 1080 2970 ) N ;
    - gate_86 AND2x2_ASAP7_75t_R + PLACED ( 1620 2970 ) N ;
    - gate_87 AND2x2_ASAP7_75t_R + PLACED ( 2160 2970 ) N ;
    - gate_88 AND2x2_ASAP7_75t_R + PLACED ( 2700 2970 ) N ;
    - gate_89 AND2x2_ASAP7_75t_R + PLACED ( 3240 2970 ) N ;
    - gate_90 AND2x2_ASAP7_75t_R + PLACED ( 3780 2970 ) N ;
    - gate_91 AND2x2_ASAP7_75t_R + PLACED ( 4320 2970 ) N ;
    - gate_92 AND2x2_ASAP7_75t_R + PLACED ( 4860 2970 ) N ;
    - gate_93 AND2x2_ASAP7_75t_R + PLACED ( 5400 2970 ) N ;
    - gate_94 AND2x2_ASAP7_75t_R + PLACED ( 540 3240 ) N ;
    - gate_95 AND2x2_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
    - gate_96 AND2x2_ASAP7_75t_R + PLACED ( 1620 3240 ) N ;
    - gate_97 AND2x2_ASAP7_75t_R + PLACED ( 2160 3240 ) N ;
    - gate_98 AND2x2_ASAP7_75t_R + PLACED ( 2700 3240 ) N ;
    - gate_99 AND2x2_ASAP7_75t_R + PLACED ( 3240 3240 ) N ;
    - gate_100 AND2x2_ASAP7_75t_R + PLACED ( 3780 3240 ) N ;
    - gate_101 AND2x2_ASAP7_75t_R + PLACED ( 4320 3240 ) N ;
    - gate_102 AND2x2_ASAP7_75t_R + PLACED ( 4860 3240 ) N ;
    - gate_103 AND2x2_ASAP7_75t_R + PLACED ( 5400 3240 ) N ;
    - gate_104 AND2x2_ASAP7_75t_R + PLACED ( 540 3510 ) N ;
    - gate_105 AND2x2_ASAP7_75t_R + PLACED ( 1080 3510 ) N ;
    - gate_106 AND2x2_ASAP7_75t_R + PLACED ( 1620 3510 ) N ;
    - gate_107 AND2x2_ASAP7_75t_R + PLACED ( 2160 3510 ) N ;
    - gate_108 AND2x2_ASAP7_75t_R + PLACED ( 2700 3510 ) N ;
    - gate_109 AND2x2_ASAP7_75t_R + PLACED ( 3240 3510 ) N ;
    - gate_110 AND2x2_ASAP7_75t_R + PLACED ( 3780 3510 ) N ;
    - gate_111 AND2x2_ASAP7_75t_R + PLACED ( 4320 3510 ) N ;
    - gate_112 AND2x2_ASAP7_75t_R + PLACED ( 4860 3510 ) N ;
    - gate_113 AND2x2_ASAP7_75t_R + PLACED ( 5400 3510 ) N ;
    - gate_114 AND2x2_ASAP7_75t_R + PLACED ( 540 3780 ) N ;
    - gate_115 AND2x2_ASAP7_75t_R + PLACED ( 1080 3780 ) N ;
    - gate_116 AND2x2_ASAP7_75t_R + PLACED ( 1620 3780 ) N ;
    - gate_117 AND2x2_ASAP7_75t_R + PLACED ( 2160 3780 ) N ;
    - gate_118 AND2x2_ASAP7_75t_R + PLACED ( 2700 3780 ) N ;
    - gate_119 AND2x2_ASAP7_75t_R + PLACED ( 3240 3780 ) N ;
    - gate_120 AND2x2_ASAP7_75t_R + PLACED ( 3780 3780 ) N ;
    - gate_121 AND2x2_ASAP7_75t_R + PLACED ( 4320 3780 ) N ;
    - gate_122 AND2x2_ASAP7_75t_R + PLACED ( 4860 3780 ) N ;
    - gate_123 AND2x2_ASAP7_75t_R + PLACED ( 5400 3780 ) N ;
    - gate_124 AND2x2_ASAP7_75t_R + PLACED ( 540 4050 ) N ;
    - gate_125 AND2x2_ASAP7_75t_R + PLACED ( 1080 4050 ) N ;
    - gate_126 AND2x2_ASAP7_75t_R + PLACED ( 1620 4050 ) N ;
    - gate_127 AND2x2_ASAP7_75t_R + PLACED ( 2160 4050 ) N ;
    - gate_128 AND2x2_ASAP7_75t_R + PLACED ( 2700 4050 ) N ;
    - gate_129 AND2x2_ASAP7_75t_R + PLACED ( 3240 4050 ) N ;
    - gate_130 AND2x2_ASAP7_75t_R + PLACED ( 3780 4050 ) N ;
    - gate_131 AND2x2_ASAP7_75t_R + PLACED ( 4320 4050 ) N ;
    - gate_132 AND2x2_ASAP7_75t_R + PLACED ( 4860 4050 ) N ;
    - gate_133 AND2x2_ASAP7_75t_R + PLACED ( 5400 4050 ) N ;
    - gate_134 AND2x2_ASAP7_75t_R + PLACED ( 540 4320 ) N ;
    - gate_135 AND2x2_ASAP7_75t_R + PLACED ( 1080 4320 ) N ;
    - gate_136 AND2x2_ASAP7_75t_R + PLACED ( 1620 4320 ) N ;
    - gate_137 AND2x2_ASAP7_75t_R + PLACED ( 2160 4320 ) N ;
    - gate_138 AND2x2_ASAP7_75t_R + PLACED ( 2700 4320 ) N ;
    - gate_139 AND2x2_ASAP7_75t_R + PLACED ( 3240 4320 ) N ;
    - gate_140 AND2x2_ASAP7_75t_R + PLACED ( 3780 4320 ) N ;
    - gate_141 AND2x2_ASAP7_75t_R + PLACED ( 4320 4320 ) N ;
    - gate_142 AND2x2_ASAP7_75t_R + PLACED ( 4860 4320 ) N ;
    - gate_143 AND2x2_ASAP7_75t_R + PLACED ( 5400 4320 ) N ;
    - gate_144 AND2x2_ASAP7_75t_R + PLACED ( 540 4590 ) N ;
    - gate_145 AND2x2_ASAP7_75t_R + PLACED ( 1080 4590 ) N ;
    - gate_146 AND2x2_ASAP7_75t_R + PLACED ( 1620 4590 ) N ;
    - gate_147 AND2x2_ASAP7_75t_R + PLACED ( 2160 4590 ) N ;
    - gate_148 AND2x2_ASAP7_75t_R + PLACED ( 2700 4590 ) N ;
    - gate_149 AND2x2_ASAP7_75t_R + PLACED ( 3240 4590 ) N ;
    - gate_150 AND2x2_ASAP7_75t_R + PLACED ( 3780 4590 ) N ;
    - gate_151 AND2x2_ASAP7_75t_R + PLACED ( 4320 4590 ) N ;
    - gate_152 AND2x2_ASAP7_75t_R + PLACED ( 4860 4590 ) N ;
    - gate_153 AND2x2_ASAP7_75t_R + PLACED ( 5400 4590 ) N ;
    - gate_154 AND2x2_ASAP7_75t_R + PLACED ( 540 4860 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3000 6438 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3200 6438 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3400 6438 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3600 6438 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3800 6438 ) N ;
    - wr_valid[0] + NET wr_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 1000 6438 ) N ;
    - issue_valid + NET issue_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 1000 42 ) N ;
    - bus_valid + NET bus_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -42 ) ( 12 42 ) + PLACED ( 42 1000 ) N ;
END PINS
NETS 8 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - chain_0_0 ( flop_0 QN ) ( flop_1 SI ) + USE SIGNAL ;
    - chain_0_1 ( flop_1 QN ) ( flop_2 SI ) + USE SIGNAL ;
    - chain_0_2 ( flop_2 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_3 SI ) + USE SIGNAL ;
    - chain_1_0 ( flop_3 QN ) ( flop_4 SI ) + USE SIGNAL ;
    - chain_1_1 ( flop_4 QN ) ( flop_5 SI ) + USE SIGNAL ;
    - chain_1_2 ( flop_5 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
