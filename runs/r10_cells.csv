ECO 1,top,"369 (348 added, 21 moved)",18,"64 spare gates, 185 freed base cells",209 (6 flops),pass
ECO 2,lane,"44 a lane (40 added, 4 moved); 264 for six",9,"9 spare gates",0,pass
ECO 2,top,"90 (85 added, 5 moved)",1,"18 spare gates, 6 freed base cells",65 more (274 in the ECO 2 top),pass
ECO 2,both levels,"354 (6 x 44 + 90)",,,,
