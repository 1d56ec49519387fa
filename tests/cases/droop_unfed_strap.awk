# expect: has no source at its west end
# The small block with the second met5 box of the VDD pin removed, so one strap has no source
/^    - VDD \+ NET VDD/ { in_pin = 1 }
in_pin && /\+ LAYER met5/ && ++boxes == 2 { in_pin = 0; next }
{ print }
