# Written by tests/cases/make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 5 ;
    - u_block_0 case_block + FIXED ( 10000 10000 ) N ;
    - u_block_1 case_block + FIXED ( 45000 10000 ) FN ;
    - u_block_2 case_block + FIXED ( 80000 10000 ) N ;
    - u_block_3 case_block + FIXED ( 115000 10000 ) FN ;
    - u_gate AND2x2_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
END COMPONENTS
END DESIGN
