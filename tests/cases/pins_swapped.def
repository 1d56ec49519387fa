# Input for scripts/pin_table.py that must fail: the floorplan's pins with grid_data[3] and grid_data[4] swapped.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ofe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3431600 2287520 ) ;
TRACKS X 230 DO 7460 STEP 460 LAYER li1 ;
TRACKS Y 170 DO 6728 STEP 340 LAYER li1 ;
TRACKS X 170 DO 10093 STEP 340 LAYER met1 ;
TRACKS Y 170 DO 6728 STEP 340 LAYER met1 ;
TRACKS X 230 DO 7460 STEP 460 LAYER met2 ;
TRACKS Y 230 DO 4973 STEP 460 LAYER met2 ;
TRACKS X 340 DO 5046 STEP 680 LAYER met3 ;
TRACKS Y 340 DO 3364 STEP 680 LAYER met3 ;
TRACKS X 460 DO 3730 STEP 920 LAYER met4 ;
TRACKS Y 460 DO 2486 STEP 920 LAYER met4 ;
TRACKS X 1700 DO 1009 STEP 3400 LAYER met5 ;
TRACKS Y 1700 DO 673 STEP 3400 LAYER met5 ;
PINS 156 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 2149810 500 ) N ;
    - flow_data[0] + NET flow_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 3431100 1305260 ) N ;
    - flow_data[10] + NET flow_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 3431100 1373260 ) N ;
    - flow_data[11] + NET flow_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 3431100 1380060 ) N ;
    - flow_data[12] + NET flow_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 3431100 1386860 ) N ;
    - flow_data[13] + NET flow_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 3431100 1393660 ) N ;
    - flow_data[14] + NET flow_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 3431100 1400460 ) N ;
    - flow_data[15] + NET flow_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 3431100 1407260 ) N ;
    - flow_data[1] + NET flow_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 3431100 1312060 ) N ;
    - flow_data[2] + NET flow_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 3431100 1318860 ) N ;
    - flow_data[3] + NET flow_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 3431100 1325660 ) N ;
    - flow_data[4] + NET flow_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 3431100 1332460 ) N ;
    - flow_data[5] + NET flow_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 3431100 1339260 ) N ;
    - flow_data[6] + NET flow_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 3431100 1346060 ) N ;
    - flow_data[7] + NET flow_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 3431100 1352860 ) N ;
    - flow_data[8] + NET flow_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 3431100 1359660 ) N ;
    - flow_data[9] + NET flow_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 3431100 1366460 ) N ;
    - flow_ready + NET flow_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 3431100 1414060 ) N ;
    - flow_valid + NET flow_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 3431100 1298460 ) N ;
    - grid_data[0] + NET grid_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1639820 ) N ;
    - grid_data[10] + NET grid_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1707820 ) N ;
    - grid_data[11] + NET grid_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1714620 ) N ;
    - grid_data[12] + NET grid_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1721420 ) N ;
    - grid_data[13] + NET grid_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1728220 ) N ;
    - grid_data[14] + NET grid_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1735020 ) N ;
    - grid_data[15] + NET grid_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1741820 ) N ;
    - grid_data[16] + NET grid_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1748620 ) N ;
    - grid_data[17] + NET grid_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1755420 ) N ;
    - grid_data[18] + NET grid_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1762220 ) N ;
    - grid_data[19] + NET grid_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1769020 ) N ;
    - grid_data[1] + NET grid_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1646620 ) N ;
    - grid_data[20] + NET grid_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1775820 ) N ;
    - grid_data[21] + NET grid_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1782620 ) N ;
    - grid_data[22] + NET grid_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1789420 ) N ;
    - grid_data[23] + NET grid_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1796220 ) N ;
    - grid_data[24] + NET grid_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1803020 ) N ;
    - grid_data[25] + NET grid_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1809820 ) N ;
    - grid_data[26] + NET grid_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1816620 ) N ;
    - grid_data[27] + NET grid_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1823420 ) N ;
    - grid_data[28] + NET grid_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1830220 ) N ;
    - grid_data[29] + NET grid_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1837020 ) N ;
    - grid_data[2] + NET grid_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1653420 ) N ;
    - grid_data[30] + NET grid_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1843820 ) N ;
    - grid_data[31] + NET grid_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1850620 ) N ;
    - grid_data[3] + NET grid_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1667020 ) N ;
    - grid_data[4] + NET grid_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1660220 ) N ;
    - grid_data[5] + NET grid_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1673820 ) N ;
    - grid_data[6] + NET grid_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1680620 ) N ;
    - grid_data[7] + NET grid_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1687420 ) N ;
    - grid_data[8] + NET grid_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1694220 ) N ;
    - grid_data[9] + NET grid_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1701020 ) N ;
    - grid_ready + NET grid_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1857420 ) N ;
    - grid_valid + NET grid_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 1633020 ) N ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1550430 500 ) N ;
    - paddr[0] + NET paddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1182430 500 ) N ;
    - paddr[10] + NET paddr[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1228430 500 ) N ;
    - paddr[11] + NET paddr[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1233030 500 ) N ;
    - paddr[1] + NET paddr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1187030 500 ) N ;
    - paddr[2] + NET paddr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1191630 500 ) N ;
    - paddr[3] + NET paddr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1196230 500 ) N ;
    - paddr[4] + NET paddr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1200830 500 ) N ;
    - paddr[5] + NET paddr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1205430 500 ) N ;
    - paddr[6] + NET paddr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1210030 500 ) N ;
    - paddr[7] + NET paddr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1214630 500 ) N ;
    - paddr[8] + NET paddr[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1219230 500 ) N ;
    - paddr[9] + NET paddr[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1223830 500 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1150230 500 ) N ;
    - penable + NET penable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1173230 500 ) N ;
    - prdata[0] + NET prdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1384830 500 ) N ;
    - prdata[10] + NET prdata[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1430830 500 ) N ;
    - prdata[11] + NET prdata[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1435430 500 ) N ;
    - prdata[12] + NET prdata[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1440030 500 ) N ;
    - prdata[13] + NET prdata[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1444630 500 ) N ;
    - prdata[14] + NET prdata[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1449230 500 ) N ;
    - prdata[15] + NET prdata[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1453830 500 ) N ;
    - prdata[16] + NET prdata[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1458430 500 ) N ;
    - prdata[17] + NET prdata[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1463030 500 ) N ;
    - prdata[18] + NET prdata[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1467630 500 ) N ;
    - prdata[19] + NET prdata[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1472230 500 ) N ;
    - prdata[1] + NET prdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1389430 500 ) N ;
    - prdata[20] + NET prdata[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1476830 500 ) N ;
    - prdata[21] + NET prdata[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1481430 500 ) N ;
    - prdata[22] + NET prdata[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1486030 500 ) N ;
    - prdata[23] + NET prdata[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1490630 500 ) N ;
    - prdata[24] + NET prdata[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1495230 500 ) N ;
    - prdata[25] + NET prdata[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1499830 500 ) N ;
    - prdata[26] + NET prdata[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1504430 500 ) N ;
    - prdata[27] + NET prdata[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1509030 500 ) N ;
    - prdata[28] + NET prdata[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1513630 500 ) N ;
    - prdata[29] + NET prdata[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1518230 500 ) N ;
    - prdata[2] + NET prdata[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1394030 500 ) N ;
    - prdata[30] + NET prdata[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1522830 500 ) N ;
    - prdata[31] + NET prdata[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1527430 500 ) N ;
    - prdata[3] + NET prdata[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1398630 500 ) N ;
    - prdata[4] + NET prdata[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1403230 500 ) N ;
    - prdata[5] + NET prdata[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1407830 500 ) N ;
    - prdata[6] + NET prdata[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1412430 500 ) N ;
    - prdata[7] + NET prdata[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1417030 500 ) N ;
    - prdata[8] + NET prdata[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1421630 500 ) N ;
    - prdata[9] + NET prdata[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1426230 500 ) N ;
    - pready + NET pready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1532030 500 ) N ;
    - presetn + NET presetn + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1154830 500 ) N ;
    - psel + NET psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1168630 500 ) N ;
    - pslverr + NET pslverr + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1536630 500 ) N ;
    - pwdata[0] + NET pwdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1237630 500 ) N ;
    - pwdata[10] + NET pwdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1283630 500 ) N ;
    - pwdata[11] + NET pwdata[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1288230 500 ) N ;
    - pwdata[12] + NET pwdata[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1292830 500 ) N ;
    - pwdata[13] + NET pwdata[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1297430 500 ) N ;
    - pwdata[14] + NET pwdata[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1302030 500 ) N ;
    - pwdata[15] + NET pwdata[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1306630 500 ) N ;
    - pwdata[16] + NET pwdata[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1311230 500 ) N ;
    - pwdata[17] + NET pwdata[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1315830 500 ) N ;
    - pwdata[18] + NET pwdata[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1320430 500 ) N ;
    - pwdata[19] + NET pwdata[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1325030 500 ) N ;
    - pwdata[1] + NET pwdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1242230 500 ) N ;
    - pwdata[20] + NET pwdata[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1329630 500 ) N ;
    - pwdata[21] + NET pwdata[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1334230 500 ) N ;
    - pwdata[22] + NET pwdata[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1338830 500 ) N ;
    - pwdata[23] + NET pwdata[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1343430 500 ) N ;
    - pwdata[24] + NET pwdata[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1348030 500 ) N ;
    - pwdata[25] + NET pwdata[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1352630 500 ) N ;
    - pwdata[26] + NET pwdata[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1357230 500 ) N ;
    - pwdata[27] + NET pwdata[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1361830 500 ) N ;
    - pwdata[28] + NET pwdata[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1366430 500 ) N ;
    - pwdata[29] + NET pwdata[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1371030 500 ) N ;
    - pwdata[2] + NET pwdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1246830 500 ) N ;
    - pwdata[30] + NET pwdata[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1375630 500 ) N ;
    - pwdata[31] + NET pwdata[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1380230 500 ) N ;
    - pwdata[3] + NET pwdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1251430 500 ) N ;
    - pwdata[4] + NET pwdata[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1256030 500 ) N ;
    - pwdata[5] + NET pwdata[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1260630 500 ) N ;
    - pwdata[6] + NET pwdata[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1265230 500 ) N ;
    - pwdata[7] + NET pwdata[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1269830 500 ) N ;
    - pwdata[8] + NET pwdata[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1274430 500 ) N ;
    - pwdata[9] + NET pwdata[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1279030 500 ) N ;
    - pwrite + NET pwrite + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1177830 500 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 2154410 500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1750070 500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 244950 500 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 735310 500 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1020050 500 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1849890 500 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 2300230 500 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 2696290 500 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 3186650 500 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1131830 500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 249550 500 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 739910 500 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1024650 500 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1854490 500 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 2304830 500 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 2700890 500 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 3191250 500 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1136430 500 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + FIXED ( 1754670 500 ) N ;
END PINS
END DESIGN
