ECO 2 lane,+25.0 ps,0,+12.2 ps,52.17 mW,"SIGNOFF PASS (29 checks)"
ECO 1 top,+39.1 ps,0,+9.5 ps,330.26 mW,"SIGNOFF PASS (31 checks)"
ECO 2 top (on ECO 1),+35.9 ps,0,+9.5 ps,329.57 mW,"SIGNOFF PASS (31 checks)"
ECO 2 top and lanes (flat timing),+24.5 ps,0,+9.5 ps,,"own script passes, func and shift, SS and FF"
