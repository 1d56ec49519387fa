# expect: reaches neither the north nor the south edge
# The block with met4 pins, the long box of its first met4 pin cut back to the middle rows
/\+ LAYER met4/ && ++boxes == 2 { $6 += 13600; $10 -= 27200 }
{ print }
