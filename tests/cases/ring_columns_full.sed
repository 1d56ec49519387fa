# Ring-column case on the grid EM hand case: one VDD ring array becomes a whole strap's five cuts, so
# that the other seven single-cut ring arrays are short of it
s/^VIAS 5 ;/VIAS 6 ;/
/^END VIAS/i\    - via5_6_1740_8000_5_1_1600_1600 + VIARULE M4M5_PR + CUTSIZE 800 800  + LAYERS met4 via4 met5  + CUTSPACING 800 800  + ENCLOSURE 470 400 310 400  + ROWCOL 5 1  ;
s/( 25870 187470 ) via5_6_1740_1600_1_1_1600_1600/( 25870 187470 ) via5_6_1740_8000_5_1_1600_1600/
