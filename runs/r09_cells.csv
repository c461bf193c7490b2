ECO 1,top,"371 (348 added, 23 moved)",18,"64 spare gates, 185 freed base cells",pass
ECO 2,lane,"45 a lane (42 added, 3 moved); 270 for six",8,"9 spare gates",pass
ECO 2,top,"95 (81 added, 14 moved)",1,"16 spare gates, 5 freed base cells",pass
ECO 2,both levels,"365 (6 x 45 + 95)",,,
