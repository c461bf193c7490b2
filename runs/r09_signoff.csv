ECO 2 lane,+23.9 ps,0,+10.2 ps,"SIGNOFF PASS (29 checks)"
ECO 1 top,-83.7 ps,"50 of 16,647 (1.31 ns in all)",+9.5 ps,"SIGNOFF FAIL: slack; 30 checks pass, the 400-cell goal among them"
ECO 2 top (on ECO 1),-87.4 ps,"119 of 16,648 (2.59 ns in all)",+9.5 ps,"SIGNOFF FAIL: slack; 30 checks pass"
ECO 2 top and lanes (flat timing),-110.9 ps,66 ends of the flat run,+9.5 ps,"own script fails, func at SS; FF and shift pass"
