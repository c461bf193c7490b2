ECO 2 lane,+23.9 ps,0,+10.2 ps,"SIGNOFF PASS (29 checks)"
ECO 1 top,-76.3 ps,"44 of 16,647 (1.36 ns in all)",+9.5 ps,"SIGNOFF FAIL: slack, and goals (411 cells against 400); 29 checks pass"
ECO 2 top (on ECO 1),-86.3 ps,"113 of 16,648 (2.64 ns in all)",+9.5 ps,"SIGNOFF FAIL: slack; 30 checks pass"
ECO 2 top and lanes (flat timing),-109.7 ps,66 ends of the flat run,+9.5 ps,"own script fails, func at SS; FF and shift pass"
