# The same with a piece of VSS met5 over a short VDD ring array, which the columns must refuse
/^      NEW met5 1600 + SHAPE STRIPE ( 0 442000 ) ( 723580 442000 )$/a\      NEW met5 1600 + SHAPE STRIPE ( 695000 269070 ) ( 700000 269070 )
