name,figure,value
llc_bank,synth_cells,29428
