# expect: RECTs do not cover met3 and met4
# The small block with a via drawn as rectangles whose cuts on via3 have no met4 above them
/^VIAS 4 ;/ {
    print "VIAS 5 ;"
    print "    - M3M4_PR_pair_e400_n0 + RECT via3 ( -100 -100 ) ( 100 100 ) + RECT via3 ( 300 -100 ) ( 500 100 )" \
          " + RECT met3 ( -190 -160 ) ( 590 160 ) ;"
    next
}
{ print }
