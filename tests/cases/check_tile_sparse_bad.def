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
COMPONENTS 66 ;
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
    - gate_15 AND2x2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - gate_16 AND2x2_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - gate_17 AND2x2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - gate_18 AND2x2_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - gate_19 AND2x2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - gate_20 AND2x2_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - gate_21 AND2x2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - gate_22 AND2x2_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
    - gate_23 AND2x2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - gate_24 AND2x2_ASAP7_75t_R + PLACED ( 540 1350 ) N ;
    - gate_25 AND2x2_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - gate_26 AND2x2_ASAP7_75t_R + PLACED ( 1620 1350 ) N ;
    - gate_27 AND2x2_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
    - gate_28 AND2x2_ASAP7_75t_R + PLACED ( 2700 1350 ) N ;
    - gate_29 AND2x2_ASAP7_75t_R + PLACED ( 3240 1350 ) N ;
    - gate_30 AND2x2_ASAP7_75t_R + PLACED ( 3780 1350 ) N ;
    - gate_31 AND2x2_ASAP7_75t_R + PLACED ( 4320 1350 ) N ;
    - gate_32 AND2x2_ASAP7_75t_R + PLACED ( 4860 1350 ) N ;
    - gate_33 AND2x2_ASAP7_75t_R + PLACED ( 5400 1350 ) N ;
    - gate_34 AND2x2_ASAP7_75t_R + PLACED ( 540 1620 ) N ;
    - gate_35 AND2x2_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - gate_36 AND2x2_ASAP7_75t_R + PLACED ( 1620 1620 ) N ;
    - gate_37 AND2x2_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
    - gate_38 AND2x2_ASAP7_75t_R + PLACED ( 2700 1620 ) N ;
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
      + PORT + LAYER M4 ( -12 -42 ) ( 12 42 ) + PLACED ( 6438 1000 ) N ;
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
