run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
place-01,place,-412.9,-75177.5,17.4,0.099,-,-
place-02,place,13.1,0.0,14.9,0.100,-,11527
place-03,place,-49.4,-1143.5,5.7,0.099,-,11784
place-04,place,16.9,0.0,17.5,0.099,-,11683
place-05,place,-2.6,-2.6,20.0,0.099,-,11709
place-06,place,-55.0,-1198.5,15.8,0.100,-,11890
place-07,place,33.6,0.0,15.9,0.100,-,11675
place-08,place,34.7,0.0,12.6,0.100,-,12100
place-09,place,46.0,0.0,12.2,0.100,-,11914
place-10,place,24.4,0.0,19.1,0.088,-,15012
place-11,place,21.8,0.0,20.2,-,-,15146
place-12,place,16.0,0.0,8.3,-,-,16665
route-01,cts,10.1,0.0,7.0,-,-,16220
route-01,grt,-121.8,-10243.0,-0.8,44942,-,16922
route-02,grt,-,-,-,84561,-,-
route-03,grt,-8.1,-21.6,7.7,2,-,16780
route-03,route,-,-,-,-,1317,-
route-04,route,-,-,-,-,1317,-
route-05,cts,10.0,0.0,5.9,-,-,15984
route-05,grt,-47.1,-69.0,7.0,1,-,16472
route-05,route,-,-,-,-,1559,-
route-06,grt,-17.0,-19.5,8.8,1,-,16746
route-06,route,-,-,-,-,1677,-
route-07a,place,24.4,0.0,7.4,-,-,16564
route-07a,cts,21.8,0.0,5.0,-,-,-
route-07a,grt,-,-,-,5544,-,-
route-07b,place,35.8,0.0,2.5,-,-,-
route-07b,cts,2.4,0.0,6.4,-,-,-
route-07b,grt,-,-,-,1162,-,-
route-07c,place,23.8,0.0,6.5,-,-,16553
route-07c,cts,25.6,0.0,6.2,-,-,16678
route-07c,grt,-,-,-,9,-,-
route-08,place,11.9,0.0,7.1,-,-,16529
route-08,cts,8.0,0.0,5.7,-,-,-
route-08,grt,-131.9,-3604.7,-1.9,3,-,17445
route-08,route,-,-,-,-,401,17452
route-09,place,2.0,0.0,13.8,-,-,16448
route-09,cts,-5.3,-8.7,6.1,-,-,-
route-09,grt,-121.9,-1167.4,6.4,21,-,17515
route-09,route,-,-,-,-,1345,-
route-10,place,9.5,0.0,12.7,-,-,16523
route-10,cts,9.7,0.0,6.5,-,-,-
route-10,grt,2.8,0.0,6.5,1,-,17309
route-10,route,-,-,-,-,1387,-
route-11,place,-5.1,-5.1,8.7,-,-,16471
route-11,cts,-10.5,-54.5,6.3,-,-,16571
route-11,grt,-24.8,-188.5,5.2,2,-,17219
route-11,route,-,-,-,-,1709,-
route-08,signoff,-22.7,-45.1,-111.0,-,401,17452
clock-01,cts,5.5,0.0,6.9,-,-,16676
clock-01,grt,-7.5,-18.4,8.2,0,-,17224
clock-02,cts,-154.6,-,-231.7,-,-,-
clock-02,grt,-336.9,-,-281.1,-,-,-
route-12a,place,-42.4,-559.8,7.6,-,-,17402
route-12a,grt,-108.6,-13259.6,4.8,1,-,17602
route-12a,route,-,-,-,-,1287,-
route-12b,place,-70.3,-2622.3,1.1,-,-,-
route-12b,grt,-77.3,-5334.3,2.4,0,-,17766
route-12b,route,-,-,-,-,1539,-
route-13a,place,-70.3,-2622.3,1.1,-,-,-
route-13a,grt,-90.3,-6075.8,6.7,0,-,-
route-13b,place,-97.9,-7245.0,8.0,-,-,-
route-13b,grt,-134.5,-15440.4,4.8,0,-,-
route-13b,route,-,-,-,-,950,-
route-13c,place,-53.9,-1934.3,-,-,-,-
route-13c,grt,-53.2,-2035.7,-,0,-,-
route-13d,place,-74.2,-4872.1,-,-,-,-
route-13d,grt,-125.9,-,-,0,-,-
route-14a,place,-,-,-,-,-,-
route-14c,place,-74.6,-2980.3,1.3,-,-,16781
route-14c,cts,-37.2,-586.9,3.6,-,-,16977
route-14c,grt,-87.8,-2662.8,5.4,0,-,18041
route-14c,route,-,-,-,-,1170,-
route-15a,place,-67.7,-3292.5,7.2,-,-,16647
route-15a,cts,-37.8,-820.2,5.1,-,-,16861
route-15a,grt,-72.2,-3144.9,6.6,0,-,18068
route-16a,place,-83.9,-7423.5,8.0,-,-,17006
route-16a,cts,-84.8,-5851.9,2.6,-,-,17223
route-16a,grt,-104.2,-16810.3,4.9,0,-,17726
route-16a,route,-,-,-,-,1083,-
route-17a,place,-127.4,-13100.4,-,-,-,-
route-17a,cts,-119.4,-9130.1,-,-,-,-
route-17a,grt,-262.1,-196635.4,-,0,-,-
route-17b,place,-212.9,-49012.3,-,-,-,-
route-17b,cts,-134.8,-23741.6,-,-,-,-
clock-03,cts,-61.3,-1497.3,1.4,-,-,16915
clock-03,grt,-61.5,-2472.1,3.3,0,-,17765
route-18-f1,place,-122.7,-8302.1,10.1,-,-,16651
route-18-f1,cts,-117.9,-23736.7,1.6,-,-,16988
route-18-f1,grt,-152.9,-50943.0,3.3,0,-,17765
route-18-f2,place,-98.2,-4418.4,7.6,-,-,17041
route-18-f2,cts,-80.2,-4746.3,1.5,-,-,17323
route-18-f2,grt,-99.2,-8643.7,6.5,0,-,18083
route-18-f2,route,-,-,-,-,949,-
route-18-f3,place,-184.8,-33484.5,0.8,-,-,17182
route-18-f3,cts,-178.2,-42683.5,1.2,-,-,17474
route-19,place,-98.2,-4418.4,7.6,-,-,17041
route-19,cts,-80.2,-4746.3,1.5,-,-,17323
route-19,grt,-99.2,-8643.7,6.5,0,-,18083
route-19,route,-,-,-,-,421,18090
route-19,signoff,-93.5,-8394.0,0.9,-,483,18090
route-20-g1,place,-96.8,-8677.7,7.6,-,-,16947
route-20-g1,cts,-116.4,-9706.1,0.8,-,-,17265
route-20-g1,grt,-94.5,-12691.0,3.7,0,-,17976
route-20-g1,route,-,-,-,-,415,-
route-20-g2,place,-105.7,-7259.2,7.5,-,-,16746
route-20-g2,cts,-87.9,-4397.5,1.1,-,-,16996
route-20-g2,grt,-136.5,-26516.0,5.9,0,-,17785
route-20-g3,place,-116.6,-10217.9,7.6,-,-,17357
route-20-g3,cts,-96.0,-7304.2,1.7,-,-,17603
route-20-g3,grt,-117.1,-34293.5,2.3,0,-,18423
route-21-h1,place,-68.3,-2313.2,2.0,-,-,17100
route-21-h1,cts,-74.6,-4023.2,2.2,-,-,17384
route-21-h1,grt,-58.6,-4178.8,5.1,0,-,17813
route-21-h1,route,-,-,-,-,0,-
route-22-h2,place,-91.9,-4473.4,1.5,-,-,-
route-22-h2,cts,-69.1,-2265.0,-,-,-,-
route-22-h2,grt,-388.8,-487324.0,2.0,8302,-,-
route-24-h4,place,-68.3,-2313.2,2.0,-,-,17100
route-24-h4,cts,-74.6,-4036.9,2.2,-,-,17732
route-24-h4,grt,-59.0,-2561.7,12.5,0,-,18260
route-24-h4,route,-,-,-,-,916,-
route-24-h5,route,-44.8,-,5.4,-,0,-
route-24-h5,final,-45.0,-1779.3,5.4,-,0,17938
route-21-release,route,-,-,-,-,0,17820
route-21-release,signoff,-51.8,-,-14.4,-,0,17820
route-25-h6,cts,-77.5,-,-,-,-,-
route-25-h6,grt,-78.4,-,3.1,0,-,-
route-25-h6,final,-60.5,-,7.7,-,0,-
route-25-h7,cts,-87.5,-,-,-,-,-
route-24-h5,signoff-partial,-42.6,-,2.2,-,-,-
route-24-h8,final,-53.1,-,5.4,-,0,-
route-24-h9,final,-44.9,-,5.4,-,0,-
route-24-h9,signoff-partial,-42.5,-,2.2,-,-,-
signoff-04,signoff,-42.5,-896.0,2.2,-,0,17946
route-26-i1,final,-40.2,-629.9,2.4,-,0,-
route-26-i3,grt,-286.7,-75978.8,-,-,41987,-
route-26-i7,grt,-299.1,-28333.7,-,-,-,-
route-26-i8,grt,-148.7,-31310.8,-,-,-,-
route-26-i4,final,-48.6,-3040.0,0.3,-,0,-
route-26-i10,final,-30.5,-1010.3,4.8,-,0,-
route-26-i10,signoff-partial,-27.4,-515.6,2.2,-,-,-
route-26-i11,final,-25.4,-311.2,5.0,-,-,-
signoff-05,signoff,-27.4,-515.6,2.2,-,0,17973
clock-04,cts,-87.9,-6479.5,1.0,-,-,17689
clock-04,grt,-61.7,-3451.1,5.2,-,-,18314
route-27-a,final,-25.6,-1109.6,5.1,-,0,17912
route-27-b,final,-43.9,-3627.7,5.1,-,0,18014
route-27-c,final,-40.1,-1311.9,4.4,-,0,17958
route-27-d,final,-24.2,-1069.8,5.2,-,0,17914
clock-04-k1,final,-55.3,-6644.4,-1.1,-,0,18256
clock-04-k2,final,-64.0,-16939.7,5.6,-,0,18299
clock-05-a,cts,-89.8,-2545.2,3.7,-,-,17698
clock-05-a,grt,-93.9,-5962.9,2.7,-,-,18344
clock-05-a,final,-58.1,-3652.8,-1.2,-,0,18477
clock-05-b,grt,-89.2,-6013.9,1.0,-,-,18261
clock-05-c,cts,-94.2,-6941.9,1.9,-,-,17621
clock-05-c,grt,-105.5,-18513.8,3.1,-,-,18189
clock-05-c,final,-71.5,-9380.3,4.1,-,0,18318
clock-05-d,cts,-63.2,-1835.8,5.0,-,-,17222
clock-05-d,grt,-72.8,-3236.6,5.1,-,-,17956
clock-05-d,final,-32.8,-903.7,7.0,-,0,17996
route-28-k4,final,-9.8,-38.2,5.5,-,0,18066
route-28-k5,final,-1.8,-5.0,4.2,-,0,18078
route-28-k5,signoff-partial,-0.9,-0.9,4.0,-,-,-
route-28-k6,final,-8.3,-26.7,5.6,-,0,18063
route-28-k6,signoff-partial,-2.8,-3.0,4.0,-,-,-
signoff-06,signoff,-21.8,-560.7,3.9,-,0,17921
signoff-07,signoff-stopped,-2.8,-3.0,4.0,-,-,-
route-29-m1,final,-7.9,-38.8,5.6,-,-,18066
route-29-m2,final,-5.8,-7.7,5.6,-,-,18070
route-29-m2,signoff-partial,-2.7,-2.7,3.9,-,-,-
route-29-m3,final,-14.4,-152.2,6.4,-,-,18069
placement-length-01-p1,place,-32.2,-555.3,2.6,-,-,16975
placement-length-01-p2,place,-74.8,-773.1,7.6,-,-,17196
signoff-08,final,-2.1,-3.3,5.6,-,-,18223
signoff-08,signoff-stopped,-1.1,-1.1,5.6,-,-,-
signoff-09,final,-2.1,-3.3,5.6,-,-,18242
signoff-09,signoff,-2.1,-2.1,5.8,-,-,-
route-30-s5,final,4.0,0.0,5.9,-,-,18243
route-30-s5,signoff-partial,4.4,0.0,5.4,-,-,-
signoff-10,final,4.0,0.0,5.9,-,-,18243
signoff-10,signoff,4.4,0.0,5.4,-,-,-
signoff-11,final,4.0,0.0,5.9,-,-,18243
signoff-11,signoff,4.4,0.0,5.4,-,-,-
route-31-a,final,-18.2,-18.6,4.7,-,-,18121
route-31-b,final,-0.2,-0.2,5.9,-,-,18152
route-31-b,signoff-partial,6.9,0.0,6.2,-,-,-
route-31-c,final,1.4,0.0,6.9,-,-,-
route-31-d,final,2.7,0.0,7.1,-,-,18123
signoff-12,final,2.7,0.0,7.1,-,-,18123
signoff-12,signoff-stopped,-,-,-,-,-,-
signoff-13,final,-0.0,-0.0,5.1,-,-,18508
signoff-13,signoff-stopped,-,-,-,-,-,-
route-32-a,final,-0.1,-0.1,4.7,-,0,18522
route-32-b,final,3.1,0.0,5.0,-,0,18524
route-32-c,final,3.0,0.0,5.1,-,0,18540
signoff-14,final,3.0,0.0,5.1,-,0,18540
signoff-14,signoff,8.5,0.0,2.8,-,0,18547
route-33-b,grt,1.5,0.0,5.1,-,-,18448
route-33-c,grt,12.5,0.0,5.5,-,-,18294
route-33-d,grt,11.2,0.0,5.3,-,-,18247
route-33-d,final,1.7,0.0,6.1,-,0,18280
route-33-e,grt,10.5,0.0,6.7,-,-,17933
route-33-e,final,0.6,0.0,5.5,-,0,18028
route-33-f,final,0.8,0.0,5.5,-,0,18028
signoff-15,final,0.8,0.0,5.5,-,0,18028
signoff-15,signoff,3.8,0.0,3.7,-,0,18035
