# expect: has no LAYERS and not one cut layer among its RECTs
# The small block with a via drawn as rectangles that holds cuts on via2 and via3
/^VIAS 4 ;/ {
    print "VIAS 5 ;"
    print "    - M2M4_PR_stack + RECT via2 ( -100 -100 ) ( 100 100 ) + RECT via3 ( -100 -100 ) ( 100 100 )" \
          " + RECT met2 ( -140 -185 ) ( 140 185 ) + RECT met3 ( -165 -165 ) ( 165 165 )" \
          " + RECT met4 ( -165 -165 ) ( 165 165 ) ;"
    next
}
{ print }
