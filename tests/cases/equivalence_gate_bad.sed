# One gate changed in a block's netlist

# Turn the first two-input AND of the netlist into an OR with the same pins
0,/^ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /
