Release 2.0: EM, the worst items of each class
===============================================

Excerpts of the grid and signal EM reports of the release run of ``make
signoff`` from a clean checkout of e8b31f1 (``make em-grid-rev4``,
``em-signal-rev4``, ``em-grid-rev3`` and ``em-signal-rev3`` as steps of that
run, reports ``build/analysis/rev4`` and ``build/analysis/rev3``). Each
block is copied from the report, unchanged: the worst margin of each class
with the margins from 100 to 150 C, the ten worst wire segments and via
arrays of each supply net, the first ten supply pin ends, the ten SRAM ring
connections, and the ten worst clock and signal wire and via pieces. The
limits are the kit's average limits scaled to the mission, judged at Tj
125 C (plan, *Electromigration*). Both grid reports fail, on SRAM ring
connections (revision 4: three five-cut columns, -0.163, -0.132 and
-0.123; revision 3: one seven-cut column, -0.007).

Revision 4
----------

Grid, ``build/analysis/rev4/em_grid.rpt`` (left as ``em_grid.rpt.new``
since the check fails), and signal and clock nets,
``build/analysis/rev4/em_signal.rpt``::

   Worst margin per class
   class             net   worst element                             mA      Tj 100   Tj 110  Tj 125  Tj 135  Tj 150  zero at
   ----------------  ----  ----------------------------------------  ------  -------  ------  ------  ------  ------  -------
   met1 rail         VDD   x 2569.33 to 2596.47, y 1313.76           0.0574  +9.814   +6.577  +3.593  +2.357  +1.156  178.8 C
   met4 strap        VDD   (2732.17, 1580.32) to (2732.17, 1595.04)  1.0700  +3.693   +2.288  +0.993  +0.457  -0.064  147.7 C
   met5 strap        VDD   (2732.17, 1596.64) to (2743.68, 1596.64)  3.4110  +10.009  +6.713  +3.676  +2.417  +1.195  179.5 C
   other wire        none
   via arrays via    VDD   (2732.17, 1678.24)                        0.0616  +9.858   +6.607  +3.611  +2.370  +1.164  178.9 C
   via arrays via2   VDD   (2732.17, 1678.24)                        0.0616  +13.377  +9.073  +5.106  +3.463  +1.866  190.5 C
   via arrays via3   VDD   (2732.17, 1678.24)                        0.0616  +13.377  +9.073  +5.106  +3.463  +1.866  190.5 C
   via arrays via4   VDD   (1619.43, 2195.04)                        1.3765  +3.175   +1.925  +0.773  +0.296  -0.168  143.6 C
   strap ends        VDD   east end (2743.68, 1596.64)               3.4110  +10.009  +6.713  +3.676  +2.417  +1.195  179.5 C
   SRAM connections  VDD   u_cost.g_sram[2].u_sram.u_macro           2.9172  +0.970   +0.380  -0.163  -0.389  -0.607  119.5 C

   VDD: ten worst wire segments
   class       layer  location                                  width or cuts  mA      limit mA  margin
   ----------  -----  ----------------------------------------  -------------  ------  --------  ------
   met4 strap  met4   (2732.17, 1580.32) to (2732.17, 1595.04)  1.60 um        1.0700  2.1328    +0.993
   met4 strap  met4   (2732.17, 1574.88) to (2732.17, 1580.32)  1.60 um        1.0250  2.1328    +1.081
   met4 strap  met4   (1619.43, 2197.44) to (1619.43, 2200.48)  1.60 um        1.0080  2.1328    +1.116
   met4 strap  met4   (1619.43, 2200.48) to (1619.43, 2205.92)  1.60 um        1.0070  2.1328    +1.118
   met4 strap  met4   (1619.43, 2216.80) to (1619.43, 2220.64)  1.60 um        1.0070  2.1328    +1.118
   met4 strap  met4   (1619.43, 2205.92) to (1619.43, 2211.36)  1.60 um        1.0060  2.1328    +1.120
   met4 strap  met4   (1619.43, 2211.36) to (1619.43, 2216.80)  1.60 um        1.0060  2.1328    +1.120
   met4 strap  met4   (1673.71, 2200.48) to (1673.71, 2205.92)  1.60 um        1.0040  2.1328    +1.124
   met4 strap  met4   (1673.71, 2216.80) to (1673.71, 2220.64)  1.60 um        1.0040  2.1328    +1.124
   met4 strap  met4   (1673.71, 2205.92) to (1673.71, 2211.36)  1.60 um        1.0030  2.1328    +1.126

   VDD: ten worst via arrays
   class            layer  location            width or cuts  mA      limit mA  margin
   ---------------  -----  ------------------  -------------  ------  --------  ------
   via arrays via4  via4   (1619.43, 2195.04)  5 cuts         1.3765  2.4406    +0.773
   via arrays via4  via4   (1673.71, 2195.04)  5 cuts         1.3479  2.4406    +0.811
   via arrays via4  via4   (2732.17, 1596.64)  5 cuts         1.2966  2.4406    +0.882
   via arrays via4  via4   (1646.57, 2195.04)  5 cuts         1.1911  2.4406    +1.049
   via arrays via4  via4   (2596.47, 73.44)    5 cuts         1.1250  2.4406    +1.169
   via arrays via4  via4   (2677.89, 73.44)    5 cuts         1.1021  2.4406    +1.215
   via arrays via4  via4   (1673.71, 1270.24)  5 cuts         1.0175  2.4406    +1.399
   via arrays via4  via4   (1619.43, 1270.24)  5 cuts         1.0139  2.4406    +1.407
   via arrays via4  via4   (1619.43, 1651.04)  5 cuts         0.9389  2.4406    +1.600
   via arrays via4  via4   (1673.71, 1651.04)  5 cuts         0.9340  2.4406    +1.613

   VDD: strap ends (supply pin ends), worst first
   end                                strap fed at  width    mA      limit mA  margin
   ---------------------------------  ------------  -------  ------  --------  --------
   east end (2743.68, 1596.64)        both ends     8.00 um  3.4110  15.9491   +3.676
   east end (2743.68, 1623.84)        both ends     8.00 um  2.3500  15.9491   +5.787
   east end (2743.68, 1651.04)        both ends     8.00 um  1.9390  15.9491   +7.225
   east end (3427.00, 998.24)         both ends     8.00 um  1.7910  15.9491   +7.905
   east end (2743.68, 1678.24)        both ends     8.00 um  1.7550  15.9491   +8.088
   met4 south end (2623.61, 0.00)     both ends     1.60 um  0.2345  2.1328    +8.095
   met4 south end (2650.75, 0.00)     both ends     1.60 um  0.2342  2.1328    +8.107
   east end (3427.00, 617.44)         both ends     8.00 um  1.6830  15.9491   +8.477
   met4 south end (2596.47, 0.00)     both ends     1.60 um  0.2205  2.1328    +8.673
   met4 south end (2677.89, 0.00)     both ends     1.60 um  0.2199  2.1328    +8.699

   VDD: SRAM supply connections (via4 arrays on the ring), worst array (most current a cut) and the even share
   SRAM                             worst array         cuts  arrays  total mA  worst mA  limit mA  margin  even share mA  its margin
   -------------------------------  ------------------  ----  ------  --------  --------  --------  ------  -------------  ----------
   u_cost.g_sram[2].u_sram.u_macro  (1905.89, 76.02)    5     32      11.0076   2.9172    2.4406    -0.163  0.3440         +6.095
   u_cost.g_sram[3].u_sram.u_macro  (2689.27, 76.02)    5     32      11.0070   2.8105    2.4406    -0.132  0.3440         +6.095
   u_prior.u_sram_1.u_macro         (742.33, 76.02)     5     32      10.9963   2.7814    2.4406    -0.123  0.3436         +6.102
   u_history.u_sram_0.u_macro       (924.25, 2195.04)   5     30      11.0077   2.4376    2.4406    +0.001  0.3669         +5.652
   u_history.u_sram_3.u_macro       (2379.47, 1651.04)  5     30      11.0062   2.3407    2.4406    +0.043  0.3669         +5.652
   u_history.u_sram_1.u_macro       (2379.47, 2195.04)  5     30      11.0071   2.2975    2.4406    +0.062  0.3669         +5.652
   u_cost.g_sram[1].u_sram.u_macro  (3361.11, 998.24)   5     30      11.0115   2.2639    2.4406    +0.078  0.3670         +5.649
   u_history.u_sram_2.u_macro       (924.25, 1651.04)   5     30      11.0055   2.2410    2.4406    +0.089  0.3668         +5.653
   u_prior.u_sram_0.u_macro         (70.49, 998.24)     5     30      10.9973   2.2275    2.4406    +0.096  0.3666         +5.658
   u_cost.g_sram[0].u_sram.u_macro  (1905.89, 617.44)   5     30      11.0075   2.1222    2.4406    +0.150  0.3669         +5.652

   VSS: ten worst wire segments
   class       layer  location                                  width or cuts  mA      limit mA  margin
   ----------  -----  ----------------------------------------  -------------  ------  --------  ------
   met4 strap  met4   (2718.60, 1604.80) to (2718.60, 1608.64)  1.60 um        1.0250  2.1328    +1.081
   met4 strap  met4   (2718.60, 1599.36) to (2718.60, 1604.80)  1.60 um        0.9948  2.1328    +1.144
   met4 strap  met4   (2718.60, 1593.92) to (2718.60, 1599.36)  1.60 um        0.9676  2.1328    +1.204
   met4 strap  met4   (2718.60, 1588.48) to (2718.60, 1593.92)  1.60 um        0.9483  2.1328    +1.249
   met4 strap  met4   (2718.60, 1585.44) to (2718.60, 1588.48)  1.60 um        0.9357  2.1328    +1.279
   met4 strap  met4   (2610.04, 62.24) to (2610.04, 65.28)      1.60 um        0.9283  2.1328    +1.298
   met4 strap  met4   (2610.04, 81.60) to (2610.04, 85.44)      1.60 um        0.9280  2.1328    +1.298
   met4 strap  met4   (2610.04, 65.28) to (2610.04, 70.72)      1.60 um        0.9259  2.1328    +1.304
   met4 strap  met4   (2610.04, 76.16) to (2610.04, 81.60)      1.60 um        0.9259  2.1328    +1.304
   met4 strap  met4   (2610.04, 70.72) to (2610.04, 76.16)      1.60 um        0.9246  2.1328    +1.307

   VSS: ten worst via arrays
   class            layer  location            width or cuts  mA      limit mA  margin
   ---------------  -----  ------------------  -------------  ------  --------  ------
   via arrays via4  via4   (2610.04, 87.04)    5 cuts         1.3331  2.4406    +0.831
   via arrays via4  via4   (2664.32, 87.04)    5 cuts         1.2993  2.4406    +0.878
   via arrays via4  via4   (2718.60, 1610.24)  5 cuts         1.2536  2.4406    +0.947
   via arrays via4  via4   (1605.86, 2208.64)  5 cuts         1.2282  2.4406    +0.987
   via arrays via4  via4   (1687.28, 2208.64)  5 cuts         1.1836  2.4406    +1.062
   via arrays via4  via4   (2637.18, 87.04)    5 cuts         1.1477  2.4406    +1.126
   via arrays via4  via4   (2610.04, 631.04)   5 cuts         0.9967  2.4406    +1.449
   via arrays via4  via4   (1605.86, 1283.84)  5 cuts         0.9628  2.4406    +1.535
   via arrays via4  via4   (1687.28, 1283.84)  5 cuts         0.9482  2.4406    +1.574
   via arrays via4  via4   (2664.32, 631.04)   5 cuts         0.9371  2.4406    +1.604

   VSS: strap ends (supply pin ends), worst first
   end                                strap fed at  width    mA      limit mA  margin
   ---------------------------------  ------------  -------  ------  --------  --------
   east end (2743.68, 1610.24)        both ends     8.00 um  3.2040  15.9491   +3.978
   east end (2743.68, 1637.44)        both ends     8.00 um  2.3160  15.9491   +5.886
   east end (2743.68, 1664.64)        both ends     8.00 um  1.9720  15.9491   +7.088
   met4 north end (1660.14, 2287.52)  both ends     1.60 um  0.2466  2.1328    +7.649
   met4 north end (1633.00, 2287.52)  both ends     1.60 um  0.2463  2.1328    +7.659
   east end (2743.68, 1691.84)        both ends     8.00 um  1.7730  15.9491   +7.996
   met4 north end (1687.28, 2287.52)  both ends     1.60 um  0.2330  2.1328    +8.154
   met4 north end (1605.86, 2287.52)  both ends     1.60 um  0.2323  2.1328    +8.181
   east end (3427.00, 1011.84)        both ends     8.00 um  1.6900  15.9491   +8.437
   east end (2743.68, 1719.04)        both ends     8.00 um  1.6320  15.9491   +8.773

   VSS: SRAM supply connections (via4 arrays on the ring), worst array (most current a cut) and the even share
   SRAM                             worst array         cuts  arrays  total mA  worst mA  limit mA  margin  even share mA  its margin
   -------------------------------  ------------------  ----  ------  --------  --------  --------  ------  -------------  ----------
   u_history.u_sram_1.u_macro       (2382.87, 1804.52)  5     32      11.0069   2.4113    2.4406    +0.012  0.3440         +6.095
   u_history.u_sram_0.u_macro       (1599.49, 2208.64)  5     32      11.0068   2.3908    2.4406    +0.021  0.3440         +6.096
   u_cost.g_sram[2].u_sram.u_macro  (1902.49, 87.04)    5     30      11.0084   2.3794    2.4406    +0.026  0.3669         +5.651
   u_cost.g_sram[1].u_sram.u_macro  (3364.51, 631.04)   5     30      11.0116   2.3689    2.4406    +0.030  0.3671         +5.649
   u_history.u_sram_3.u_macro       (2382.87, 1664.64)  5     30      11.0057   2.3547    2.4406    +0.036  0.3669         +5.653
   u_cost.g_sram[3].u_sram.u_macro  (3364.51, 87.04)    5     30      11.0070   2.3207    2.4406    +0.052  0.3669         +5.652
   u_prior.u_sram_0.u_macro         (67.09, 631.04)     5     30      10.9965   2.3180    2.4406    +0.053  0.3665         +5.658
   u_prior.u_sram_1.u_macro         (745.73, 87.04)     5     30      10.9973   2.2774    2.4406    +0.072  0.3666         +5.658
   u_history.u_sram_2.u_macro       (920.85, 1283.84)   5     30      11.0062   2.2378    2.4406    +0.091  0.3669         +5.652
   u_cost.g_sram[0].u_sram.u_macro  (1902.49, 631.04)   5     30      11.0081   2.1710    2.4406    +0.124  0.3669         +5.651

   Ten worst clock wire pieces at Tj 125 C
   net                                          layer width/cuts location (um)                   C_down pF   avg mA   rms mA  peak mA  lim avg  lim rms  margin
   clknet_2_2__f__00647_                        met2     0.14 um (2607.51 1907.91)-(2607.51 1908.07)    0.2905  0.04532   0.5049    4.218   0.0768   0.8116    0.61
   clknet_2_1__f__00647_                        met2     0.14 um (2665.01 1711.27)-(2665.01 1711.39)    0.2902  0.04527   0.5023     4.18   0.0768   0.8116    0.62
   clknet_0__00647_                             met2     0.14 um (2736.31 1707.31)-(2736.31 1707.48)    0.2778  0.04334   0.4892    4.142   0.0768   0.8116    0.66
   clknet_0__00647_                             met2     0.14 um (2736.31 1707.48)-(2736.31 1708.19)    0.2778  0.04333   0.4892    4.142   0.0768   0.8116    0.66
   clknet_2_3__f__00647_                        met2     0.14 um (2613.95 2166.31)-(2613.95 2166.37)    0.2700  0.04212   0.4852    4.191   0.0768   0.8116    0.67
   clknet_2_0__f__00647_                        met2     0.14 um (3028.87 1535.95)-(3028.87 1535.99)    0.2692    0.042   0.4841    4.185   0.0768   0.8116    0.68
   clknet_2_2__f__00645_                        met2     0.14 um (2777.71 1195.27)-(2777.71 1195.29)    0.2709  0.04226   0.4829    4.138   0.0768   0.8116    0.68
   clknet_8_7__f_clk                            met2     0.14 um (1167.71 1757.46)-(1167.71 1757.63)    0.2553  0.03983    0.468    4.124   0.0768   0.8116    0.73
   clknet_8_7__f_clk                            met2     0.14 um (1167.71 1757.39)-(1167.71 1757.46)    0.2553  0.03982   0.4679    4.124   0.0768   0.8116    0.73
   clknet_2_4__f__00643_                        met2     0.14 um (1917.97 1125.17)-(1917.97 1125.23)    0.2360  0.03682   0.4519    4.159   0.0768   0.8116    0.80

   Ten worst clock via pieces at Tj 125 C
   net                                          layer width/cuts location (um)                   C_down pF   avg mA   rms mA  peak mA  lim avg  lim rms  margin
   clknet_2_2__f__00645_                        via        1 cut (2777.71 1195.27)                  0.2709  0.04226   0.4829    4.138   0.0568   0.6004    0.24
   clknet_2_1__f__00645_                        via        1 cut (2666.39 1191.87)                  0.2197  0.03427   0.4322    4.088   0.0568   0.6004    0.39
   clknet_10_6__f_clk                           via        1 cut (2575.31 1311.55)                  0.2156  0.03364   0.4291    4.105   0.0568   0.6004    0.40
   clknet_7_0_0_clk                             via        1 cut (1833.33 1251.71)                  0.2095  0.03268   0.4217    4.081   0.0568   0.6004    0.42
   clknet_2_3__f__00645_                        via        1 cut (2858.67 1214.99)                  0.2090   0.0326   0.4204    4.067   0.0568   0.6004    0.43
   clknet_2_4__f__00645_                        via        1 cut (2953.89 1221.79)                  0.2057  0.03209   0.4164    4.052   0.0568   0.6004    0.44
   clknet_0__00650_                             via        1 cut (2302.99 1787.55)                  0.2080  0.03245   0.4162    4.004   0.0568   0.6004    0.44
   clknet_2_0__f__00647_                        mcon       1 cut (3028.87 1535.95)                  0.2692    0.042   0.4841    4.185   0.0706   0.7453    0.54
   clknet_8_7__f_clk                            mcon       1 cut (1167.71 1757.63)                  0.2553  0.03983    0.468    4.124   0.0706   0.7453    0.59
   clknet_9_0__f_clk                            mcon       1 cut (1739.95 1254.43)                  0.2377  0.03709   0.4499    4.094   0.0706   0.7453    0.66

   Ten worst signal wire pieces at Tj 125 C
   net                                          layer width/cuts location (um)                   C_down pF   avg mA   rms mA  peak mA  lim avg  lim rms  margin
   net749                                       met1     0.14 um (2236.75 600.27)-(2300.69 600.27)    0.2175  0.01696   0.4678    9.675   0.0768   0.8116    0.74
   net848                                       met1     0.14 um (3187.11 589.05)-(3191.25 589.05)    0.1750  0.01365   0.4662    11.94   0.0768   0.8116    0.74
   net848                                       met1     0.14 um (3191.25 589.05)-(3191.25 589.73)    0.1743   0.0136   0.4643    11.89   0.0768   0.8116    0.75
   net848                                       met1     0.14 um (3191.25 589.73)-(3367.43 589.73)    0.1742  0.01359    0.464    11.88   0.0768   0.8116    0.75
   net9712                                      met1     0.14 um (2228.47 1026.63)-(2256.99 1026.63)    0.2864  0.02234   0.4589    7.072   0.0768   0.8116    0.77
   net9712                                      met2     0.14 um (2228.47 1026.63)-(2228.47 1028.62)    0.2804  0.02187   0.4494    6.925   0.0768   0.8116    0.81
   net9730                                      met1     0.14 um (2476.87 2250.63)-(2477.79 2250.63)    0.2811  0.02193   0.4446    6.761   0.0768   0.8116    0.83
   net9730                                      met2     0.14 um (2476.87 2249.39)-(2476.87 2250.63)    0.2809  0.02191   0.4443    6.757   0.0768   0.8116    0.83
   net749                                       met2     0.14 um (2300.69 600.27)-(2300.69 601.20)    0.2048  0.01598   0.4406    9.113   0.0768   0.8116    0.84
   net760                                       met1     0.14 um (2626.37 588.03)-(2628.21 588.03)    0.2074  0.01618   0.4396    8.956   0.0768   0.8116    0.85

   Ten worst signal via pieces at Tj 125 C
   net                                          layer width/cuts location (um)                   C_down pF   avg mA   rms mA  peak mA  lim avg  lim rms  margin
   net9712                                      via        1 cut (2228.47 1026.63)                  0.2804  0.02187   0.4494    6.925   0.0568   0.6004    0.34
   net9730                                      via        1 cut (2476.87 2250.63)                  0.2809  0.02191   0.4443    6.757   0.0568   0.6004    0.35
   net749                                       via        1 cut (2300.69 600.27)                   0.2048  0.01598   0.4406    9.113   0.0568   0.6004    0.36
   net760                                       via        1 cut (2628.21 588.03)                   0.2071  0.01615   0.4388     8.94   0.0568   0.6004    0.37
   net9712                                      via        1 cut (2086.79 1023.57)                  0.2487   0.0194   0.3986    6.142   0.0568   0.6004    0.51
   net9712                                      via        1 cut (2065.63 1023.91)                  0.2443  0.01905   0.3914    6.031   0.0568   0.6004    0.53
   net2342                                      via        1 cut (1042.59 1736.21)                  0.2264  0.01766   0.3909     6.49   0.0568   0.6004    0.54
   net2342                                      via        1 cut (1042.59 1732.13)                  0.2256  0.01759   0.3895    6.467   0.0568   0.6004    0.54
   net848                                       via        1 cut (3367.43 589.73)                   0.1445  0.01127   0.3849    9.858   0.0568   0.6004    0.56
   net749                                       via        1 cut (2429.95 601.97)                   0.1787  0.01394   0.3843     7.95   0.0568   0.6004    0.56


Revision 3
----------

Revision 3's layout as rebuilt in the release run (DEF ed994ec3...), with
the grid EM check of release 2.0, which judges a ring by its array with the
most current a cut and feeds a ring array at the cut nearest its strap's
centre. Grid, ``build/analysis/rev3/em_grid.rpt.new``, and signal and clock
nets, ``build/analysis/rev3/em_signal.rpt``::

   Worst margin per class
   class             net  worst element                             mA      Tj 100  Tj 110  Tj 125  Tj 135  Tj 150  zero at
   ----------------  ---  ----------------------------------------  ------  ------  ------  ------  ------  ------  -------
   met1 rail         VSS  x 2718.60 to 2745.74, y 1577.60           0.1368  +3.536  +2.178  +0.927  +0.408  -0.096  146.5 C
   met4 strap        VSS  (2718.60, 1585.44) to (2718.60, 1588.48)  2.0240  +1.481  +0.738  +0.054  -0.230  -0.505  126.6 C
   met5 strap        VSS  (3364.51, 1011.84) to (3369.96, 1011.84)  2.4650  +2.047  +1.135  +0.294  -0.054  -0.393  133.2 C
   other wire        VSS  (2718.60, 1583.84) to (2718.60, 1585.44)  0.7272  +9.328  +6.236  +3.386  +2.206  +1.059  176.9 C
   via arrays via    VDD  (2759.31, 1596.64)                        0.0853  +6.845  +4.497  +2.332  +1.435  +0.564  166.3 C
   via arrays via2   VDD  (2759.31, 1596.64)                        0.0853  +9.388  +6.278  +3.412  +2.225  +1.071  177.2 C
   via arrays via3   VDD  (2759.31, 1596.64)                        0.0853  +9.388  +6.278  +3.412  +2.225  +1.071  177.2 C
   via arrays via4   VSS  (1687.28, 1283.84)                        1.4981  +2.836  +1.688  +0.629  +0.191  -0.235  140.8 C
   strap ends        VSS  east end (3427.00, 1583.04)               1.8600  +3.038  +1.829  +0.715  +0.253  -0.195  142.5 C
   SRAM connections  VDD  u_cost.g_sram[3].u_sram.u_macro           3.4418  +1.337  +0.638  -0.007  -0.274  -0.534  124.8 C

   VDD: ten worst wire segments
   class       layer  location                                  width or cuts  mA      limit mA  margin
   ----------  -----  ----------------------------------------  -------------  ------  --------  ------
   met4 strap  met4   (2732.17, 1599.04) to (2732.17, 1602.08)  1.60 um        2.0060  2.1328    +0.063
   met4 strap  met4   (2732.17, 1602.08) to (2732.17, 1607.52)  1.60 um        1.9280  2.1328    +0.106
   met4 strap  met4   (2732.17, 1607.52) to (2732.17, 1612.96)  1.60 um        1.8770  2.1328    +0.136
   met4 strap  met4   (2732.17, 1612.96) to (2732.17, 1618.40)  1.60 um        1.8260  2.1328    +0.168
   met4 strap  met4   (2732.17, 1618.40) to (2732.17, 1621.44)  1.60 um        1.7920  2.1328    +0.190
   met5 strap  met5   (2732.17, 1596.64) to (2759.31, 1596.64)  1.60 um        2.3180  3.1898    +0.376
   met5 strap  met5   (913.79, 2195.04) to (924.25, 2195.04)    1.60 um        2.2730  3.1898    +0.403
   met5 strap  met5   (3361.11, 998.24) to (3383.53, 998.24)    1.60 um        2.2630  3.1898    +0.410
   met5 strap  met5   (913.79, 1814.24) to (924.25, 1814.24)    1.60 um        2.2400  3.1898    +0.424
   met5 strap  met5   (3361.11, 454.24) to (3383.53, 454.24)    1.60 um        2.1100  3.1898    +0.512

   VDD: ten worst via arrays
   class            layer  location            width or cuts  mA      limit mA  margin
   ---------------  -----  ------------------  -------------  ------  --------  ------
   via arrays via4  via4   (913.79, 1270.24)   5 cuts         1.4379  2.4406    +0.697
   via arrays via4  via4   (2732.17, 1596.64)  5 cuts         1.4330  2.4406    +0.703
   via arrays via4  via4   (913.79, 2195.04)   5 cuts         1.3792  2.4406    +0.770
   via arrays via4  via4   (1673.71, 1270.24)  5 cuts         1.3747  2.4406    +0.775
   via arrays via4  via4   (913.79, 1814.24)   5 cuts         1.3271  2.4406    +0.839
   via arrays via4  via4   (1619.43, 1270.24)  5 cuts         1.3191  2.4406    +0.850
   via arrays via4  via4   (3410.67, 590.24)   1 cut          0.2433  0.4881    +1.006
   via arrays via4  via4   (1619.43, 2222.24)  1 cut          0.2422  0.4881    +1.015
   via arrays via4  via4   (913.79, 1651.04)   5 cuts         1.2092  2.4406    +1.018
   via arrays via4  via4   (2406.49, 1651.04)  1 cut          0.2394  0.4881    +1.039

   VDD: strap ends (supply pin ends), worst first
   end                          strap fed at  width    mA      limit mA  margin
   ---------------------------  ------------  -------  ------  --------  ------
   east end (3427.00, 1515.04)  both ends     1.60 um  1.7630  3.1898    +0.809
   east end (3427.00, 1487.84)  both ends     1.60 um  1.7630  3.1898    +0.809
   east end (3427.00, 1460.64)  both ends     1.60 um  1.7540  3.1898    +0.819
   east end (3427.00, 1542.24)  both ends     1.60 um  1.7530  3.1898    +0.820
   east end (3427.00, 1433.44)  both ends     1.60 um  1.7410  3.1898    +0.832
   east end (3427.00, 1569.44)  both ends     1.60 um  1.7300  3.1898    +0.844
   east end (3427.00, 1406.24)  both ends     1.60 um  1.7200  3.1898    +0.855
   east end (3427.00, 1379.04)  both ends     1.60 um  1.6990  3.1898    +0.877
   east end (3427.00, 1596.64)  both ends     1.60 um  1.6770  3.1898    +0.902
   east end (3427.00, 1351.84)  both ends     1.60 um  1.6750  3.1898    +0.904

   VDD: SRAM supply connections (via4 arrays on the ring), worst array (most current a cut) and the even share
   SRAM                             worst array         cuts  arrays  total mA  worst mA  limit mA  margin  even share mA  its margin
   -------------------------------  ------------------  ----  ------  --------  --------  --------  ------  -------------  ----------
   u_cost.g_sram[3].u_sram.u_macro  (3361.11, 77.62)    7     30      11.0409   3.4418    3.4168    -0.007  0.3680         +8.284
   u_prior.u_sram_1.u_macro         (70.49, 77.62)      7     30      11.0378   3.3012    3.4168    +0.035  0.3679         +8.287
   u_cost.g_sram[2].u_sram.u_macro  (2577.73, 77.62)    7     30      11.0083   2.9729    3.4168    +0.149  0.3669         +8.312
   u_history.u_sram_2.u_macro       (924.25, 1271.32)   7     30      11.5310   2.9297    3.4168    +0.166  0.3844         +7.889
   u_history.u_sram_0.u_macro       (924.25, 1814.24)   7     30      11.0067   2.8476    3.4168    +0.200  0.3669         +8.313
   u_cost.g_sram[1].u_sram.u_macro  (3361.11, 998.24)   7     30      11.2218   2.6947    3.4168    +0.268  0.3741         +8.134
   u_history.u_sram_3.u_macro       (1707.63, 1271.32)  7     30      12.7183   2.6210    3.4168    +0.304  0.4239         +7.060
   u_prior.u_sram_0.u_macro         (70.49, 998.24)     7     30      10.9968   2.5381    3.4168    +0.346  0.3666         +8.321
   u_history.u_sram_1.u_macro       (2379.47, 1814.24)  7     30      11.0069   2.4981    3.4168    +0.368  0.3669         +8.313
   u_cost.g_sram[0].u_sram.u_macro  (2577.73, 617.44)   7     30      11.3280   2.3455    3.4168    +0.457  0.3776         +8.049

   VSS: ten worst wire segments
   class       layer  location                                  width or cuts  mA      limit mA  margin
   ----------  -----  ----------------------------------------  -------------  ------  --------  ------
   met4 strap  met4   (2718.60, 1585.44) to (2718.60, 1588.48)  1.60 um        2.0240  2.1328    +0.054
   met4 strap  met4   (2718.60, 1588.48) to (2718.60, 1593.92)  1.60 um        1.9660  2.1328    +0.085
   met4 strap  met4   (2718.60, 1593.92) to (2718.60, 1599.36)  1.60 um        1.9060  2.1328    +0.119
   met4 strap  met4   (2718.60, 1599.36) to (2718.60, 1604.80)  1.60 um        1.8450  2.1328    +0.156
   met4 strap  met4   (2718.60, 1604.80) to (2718.60, 1607.84)  1.60 um        1.8080  2.1328    +0.180
   met5 strap  met5   (3364.51, 1011.84) to (3369.96, 1011.84)  1.60 um        2.4650  3.1898    +0.294
   met5 strap  met5   (3364.51, 631.04) to (3369.96, 631.04)    1.60 um        2.3960  3.1898    +0.331
   met5 strap  met5   (3364.51, 467.84) to (3369.96, 467.84)    1.60 um        2.3080  3.1898    +0.382
   met5 strap  met5   (3364.51, 87.04) to (3369.96, 87.04)      1.60 um        2.2960  3.1898    +0.389
   met5 strap  met5   (2718.60, 1583.04) to (2745.74, 1583.04)  1.60 um        2.2960  3.1898    +0.389

   VSS: ten worst via arrays
   class            layer  location            width or cuts  mA      limit mA  margin
   ---------------  -----  ------------------  -------------  ------  --------  ------
   via arrays via4  via4   (1687.28, 1283.84)  5 cuts         1.4981  2.4406    +0.629
   via arrays via4  via4   (2718.60, 1583.04)  5 cuts         1.4858  2.4406    +0.643
   via arrays via4  via4   (3369.96, 631.04)   5 cuts         1.4671  2.4406    +0.664
   via arrays via4  via4   (1605.86, 1283.84)  5 cuts         1.4525  2.4406    +0.680
   via arrays via4  via4   (3369.96, 87.04)    5 cuts         1.4119  2.4406    +0.729
   via arrays via4  via4   (3369.96, 467.84)   5 cuts         1.3927  2.4406    +0.752
   via arrays via4  via4   (900.22, 1283.84)   5 cuts         1.3427  2.4406    +0.818
   via arrays via4  via4   (3369.96, 1011.84)  5 cuts         1.3363  2.4406    +0.826
   via arrays via4  via4   (2392.92, 1283.84)  5 cuts         1.3185  2.4406    +0.851
   via arrays via4  via4   (1687.28, 1827.84)  5 cuts         1.2830  2.4406    +0.902

   VSS: strap ends (supply pin ends), worst first
   end                          strap fed at  width    mA      limit mA  margin
   ---------------------------  ------------  -------  ------  --------  ------
   east end (3427.00, 1583.04)  both ends     1.60 um  1.8600  3.1898    +0.715
   east end (3427.00, 1555.84)  both ends     1.60 um  1.8170  3.1898    +0.756
   east end (3427.00, 1528.64)  both ends     1.60 um  1.8100  3.1898    +0.762
   east end (3427.00, 1501.44)  both ends     1.60 um  1.8070  3.1898    +0.765
   east end (3427.00, 1474.24)  both ends     1.60 um  1.7990  3.1898    +0.773
   east end (3427.00, 1447.04)  both ends     1.60 um  1.7880  3.1898    +0.784
   east end (3427.00, 1419.84)  both ends     1.60 um  1.7680  3.1898    +0.804
   east end (3427.00, 1392.64)  both ends     1.60 um  1.7450  3.1898    +0.828
   east end (3427.00, 1365.44)  both ends     1.60 um  1.7250  3.1898    +0.849
   east end (3427.00, 1338.24)  both ends     1.60 um  1.6970  3.1898    +0.880

   VSS: SRAM supply connections (via4 arrays on the ring), worst array (most current a cut) and the even share
   SRAM                             worst array         cuts  arrays  total mA  worst mA  limit mA  margin  even share mA  its margin
   -------------------------------  ------------------  ----  ------  --------  --------  --------  ------  -------------  ----------
   u_cost.g_sram[1].u_sram.u_macro  (3364.51, 631.04)   7     30      11.3984   3.0850    3.4168    +0.108  0.3799         +7.993
   u_history.u_sram_3.u_macro       (1704.23, 1283.84)  7     30      12.2538   3.0291    3.4168    +0.128  0.4085         +7.365
   u_cost.g_sram[3].u_sram.u_macro  (3364.51, 87.04)    7     30      11.0199   3.0020    3.4168    +0.138  0.3673         +8.302
   u_history.u_sram_2.u_macro       (1599.49, 1283.84)  7     30      11.5721   2.9883    3.4168    +0.143  0.3857         +7.858
   u_history.u_sram_1.u_macro       (2382.87, 1827.84)  7     30      11.0073   2.8964    3.4168    +0.180  0.3669         +8.312
   u_prior.u_sram_0.u_macro         (67.09, 631.04)     7     30      10.9973   2.8664    3.4168    +0.192  0.3666         +8.321
   u_prior.u_sram_1.u_macro         (67.09, 87.04)      7     30      10.9963   2.8017    3.4168    +0.220  0.3665         +8.322
   u_history.u_sram_0.u_macro       (920.85, 1827.84)   7     30      11.0078   2.7467    3.4168    +0.244  0.3669         +8.312
   u_cost.g_sram[0].u_sram.u_macro  (2581.13, 631.04)   7     30      11.5944   2.2913    3.4168    +0.491  0.3865         +7.841
   u_cost.g_sram[2].u_sram.u_macro  (2581.13, 87.04)    7     30      11.0243   2.1726    3.4168    +0.573  0.3675         +8.298

   Ten worst clock wire pieces at Tj 125 C
   net                                          layer width/cuts location (um)                   C_down pF   avg mA   rms mA  peak mA  lim avg  lim rms  margin
   clknet_leaf_5_clk                            met2     0.14 um (2466.29 1837.19)-(2466.29 1837.35)    0.3203  0.04996   0.5291    4.203   0.0768   0.8116    0.53
   clknet_5_19__f_clk                           met2     0.14 um (2675.59 1932.05)-(2675.59 1932.06)    0.2988  0.04662   0.5107    4.197   0.0768   0.8116    0.59
   clknet_leaf_4_clk                            met2     0.14 um (2693.07 1345.21)-(2693.07 1345.35)    0.2856  0.04455   0.4968    4.155   0.0768   0.8116    0.63
   clknet_5_20__f_clk                           met2     0.14 um (2440.07 2016.31)-(2440.07 2016.37)    0.2821    0.044   0.4954    4.183   0.0768   0.8116    0.64
   clknet_6_5__f_clk                            met2     0.14 um (2502.63 1557.52)-(2502.63 1557.71)    0.2676  0.04174   0.4842    4.212   0.0768   0.8116    0.68
   clknet_6_4__f_clk                            met2     0.14 um (2657.65 1494.79)-(2657.65 1494.81)    0.2686  0.04189   0.4837    4.189   0.0768   0.8116    0.68
   clknet_5_13__f_clk                           met2     0.14 um (2510.45 1266.62)-(2510.45 1266.67)    0.2679  0.04179    0.481    4.153   0.0768   0.8116    0.69
   clknet_5_16__f_clk                           met2     0.14 um (2404.65 1057.23)-(2404.65 1057.40)    0.2645  0.04126   0.4784    4.161   0.0768   0.8116    0.70
   clknet_5_16__f_clk                           met2     0.14 um (2404.65 1057.40)-(2404.65 1057.53)    0.2644  0.04125   0.4784     4.16   0.0768   0.8116    0.70
   clknet_0_clk                                 met2     0.14 um (2151.65 5.88)-(2151.65 5.95)      0.2582  0.04028   0.4781    4.256   0.0768   0.8116    0.70

   Ten worst clock via pieces at Tj 125 C
   net                                          layer width/cuts location (um)                   C_down pF   avg mA   rms mA  peak mA  lim avg  lim rms  margin
   clknet_leaf_5_clk                            via        1 cut (2466.29 1837.19)                  0.3203  0.04996   0.5291    4.203   0.0568   0.6004    0.13
   clknet_5_21__f_clk                           via        1 cut (2631.89 1652.23)                  0.3090  0.04821   0.5199    4.206   0.0568   0.6004    0.15
   clknet_5_19__f_clk                           via        1 cut (2675.59 1932.05)                  0.2988  0.04662   0.5107    4.197   0.0568   0.6004    0.18
   clknet_leaf_4_clk                            via        1 cut (2693.07 1345.21)                  0.2856  0.04455   0.4968    4.155   0.0568   0.6004    0.21
   clknet_5_20__f_clk                           via        1 cut (2440.07 2016.37)                  0.2821    0.044   0.4954    4.183   0.0568   0.6004    0.21
   clknet_6_5__f_clk                            via        1 cut (2502.63 1557.71)                  0.2676  0.04174   0.4842    4.212   0.0568   0.6004    0.24
   clknet_6_4__f_clk                            via        1 cut (2657.65 1494.81)                  0.2686  0.04189   0.4837    4.189   0.0568   0.6004    0.24
   clknet_5_13__f_clk                           via        1 cut (2510.45 1266.67)                  0.2679  0.04179    0.481    4.153   0.0568   0.6004    0.25
   clknet_5_16__f_clk                           via        1 cut (2404.65 1057.23)                  0.2645  0.04126   0.4784    4.161   0.0568   0.6004    0.25
   clknet_0_clk                                 via        1 cut (2151.65 5.95)                     0.2582  0.04028   0.4781    4.256   0.0568   0.6004    0.26

   Ten worst signal wire pieces at Tj 125 C
   net                                          layer width/cuts location (um)                   C_down pF   avg mA   rms mA  peak mA  lim avg  lim rms  margin
   net9984                                      met1     0.14 um (2458.47 1576.07)-(2459.85 1576.07)    0.2546  0.01986   0.5316    10.67   0.0768   0.8116    0.53
   net9984                                      met2     0.14 um (2458.47 1576.07)-(2458.47 1576.59)    0.2544  0.01984   0.5311    10.66   0.0768   0.8116    0.53
   net3990                                      met1     0.14 um (3192.63 1036.83)-(3193.55 1036.83)    0.2634  0.02054    0.511    9.534   0.0768   0.8116    0.59
   net3990                                      met2     0.14 um (3192.63 1036.83)-(3192.63 1038.53)    0.2632  0.02053   0.5106    9.527   0.0768   0.8116    0.59
   net3990                                      met1     0.14 um (3176.07 1038.53)-(3192.63 1038.53)    0.2628   0.0205     0.51    9.515   0.0768   0.8116    0.59
   net3990                                      met2     0.14 um (3176.07 1038.46)-(3176.07 1038.53)    0.2592  0.02022   0.5029    9.384   0.0768   0.8116    0.61
   net3990                                      met2     0.14 um (3002.65 1037.85)-(3002.65 1038.53)    0.2199  0.01715   0.4266    7.959   0.0768   0.8116    0.90
   net3990                                      met1     0.14 um (2959.87 1038.53)-(3002.65 1038.53)    0.2197  0.01714   0.4263    7.954   0.0768   0.8116    0.90
   net9984                                      met2     0.14 um (2387.63 1261.23)-(2387.63 1262.32)    0.2024  0.01579   0.4226    8.485   0.0768   0.8116    0.92
   net9984                                      met1     0.14 um (1992.95 1261.23)-(2387.63 1261.23)    0.2022  0.01577   0.4223    8.479   0.0768   0.8116    0.92

   Ten worst signal via pieces at Tj 125 C
   net                                          layer width/cuts location (um)                   C_down pF   avg mA   rms mA  peak mA  lim avg  lim rms  margin
   net9984                                      via        1 cut (2458.47 1576.07)                  0.2544  0.01984   0.5311    10.66   0.0568   0.6004    0.13
   net3990                                      via        1 cut (3192.63 1036.83)                  0.2632  0.02053   0.5106    9.527   0.0568   0.6004    0.18
   net3990                                      via        1 cut (3192.63 1038.53)                  0.2628   0.0205     0.51    9.515   0.0568   0.6004    0.18
   net3990                                      via        1 cut (3176.07 1038.53)                  0.2592  0.02022   0.5029    9.384   0.0568   0.6004    0.19
   net9984                                      mcon       1 cut (2459.85 1576.07)                  0.2546  0.01986   0.5316    10.67   0.0706   0.7453    0.40
   net3990                                      via        1 cut (3002.65 1038.53)                  0.2197  0.01714   0.4263    7.954   0.0568   0.6004    0.41
   net9984                                      via        1 cut (2387.63 1261.23)                  0.2022  0.01577   0.4223    8.479   0.0568   0.6004    0.42
   net889                                       via        1 cut (2442.37 1025.95)                  0.2822  0.02201   0.4147    5.858   0.0568   0.6004    0.45
   net3990                                      mcon       1 cut (3193.55 1036.83)                  0.2634  0.02054    0.511    9.534   0.0706   0.7453    0.46
   net471                                       via        1 cut (2729.41 2099.33)                  0.2352  0.01835   0.4029    6.635   0.0568   0.6004    0.49

