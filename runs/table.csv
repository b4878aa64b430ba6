run,date,commit,stage reached,WNS,TNS,hold,overflow,DRC count,area
place-01,2026-12-22,18b7f18,detailed placement,-0.155,-2.182,-0.010,,,19073
place-02,2026-12-22,33343de,detailed placement,-0.155,-2.182,-0.010,,,19073
place-03,2026-12-22,cffb025,detailed placement,-0.153,-0.746,-0.010,,,19179
place-04,2026-12-22,49b6f5f,detailed placement,+0.041,0.000,-0.010,,,16605
mutants-01,2026-12-22,dddb14f,function checks,,,,,,
freeze,2026-12-22,ce10e80,detailed placement,,,,,,16018
route-01,2026-12-22,bd7ea47,GDS,0.010,0.000,0.002,0,599,
route-02,2026-12-22,bd7ea47 with a scratch floorplan change,GDS,0.016,0.000,-0.003,0,0,17111
route-02 hold,2026-12-22,bd7ea47 with a scratch floorplan change,detailed route with hold repair,0.016,0.000,0.008,0,0,
route-03 old floorplan,2026-12-22,723add8,GDS,0.018,0.000,0.004,0,603,
route-03,2026-12-22,ed947c4,GDS,0.015,0.000,0.006,0,0,17042
signoff-01 run 1,2026-12-22,6705981,whole sign-off,0.015,0.000,0.006,0,46,17042
signoff-01 run 2,2026-12-22,28e1c5e,whole sign-off,0.015,0.000,0.006,0,46,17052
signoff-01 run 3,2026-12-22,667b7ba,whole sign-off,0.018,0.000,0.006,0,,
signoff-02,2026-12-22,c7ea890,whole sign-off,0.027,0.000,0.006,0,0,17052
eco-01 trial 1,2026-12-22,0beb228,ECO detailed route,-0.064,,0.003,,0,
eco-01 trial 2,2026-12-22,1aecfb8,ECO detailed route,0.015,0.000,0.003,,0,
eco-01 trial 3,2026-12-22,51fccfb,ECO detailed route,0.018,0.000,0.006,,0,
signoff-03 frozen,2026-12-22,be5a0d0,whole sign-off (clean clone),0.027,0.000,0.006,0,0,17052
signoff-03 ECO,2026-12-22,039d2f2,whole sign-off (clean clone),0.027,0.000,0.006,0,0,17284
signoff-04 frozen,2026-12-23,ad083ad,whole sign-off with release bars (clean clone),0.027,0.000,0.006,0,0,17052
signoff-04 ECO,2026-12-23,ad083ad,whole sign-off with release bars (clean clone),0.027,0.000,0.006,0,0,17284
gating-01 placed,2026-12-23,38d9144,placement with inferred clock gates (ideal clocks),0.034,0.000,0.000,,,15475
gating-01 tree,2026-12-23,38d9144,clock tree and repair,0.016,0.000,0.005,,,
gating-01 routed,2026-12-23,38d9144,global and detailed route and GDS (flow estimate),0.020,0.000,0.005,1,0,16493
signoff-05 frozen,2026-12-23,38d9144,whole sign-off with --record,0.033,0.000,0.005,1,0,16493
signoff-05 ECO,2026-12-23,38d9144,whole sign-off with --record,0.021,0.000,0.005,,0,16735
signoff-05 release frozen,2026-12-23,6f4992c,whole sign-off with release bars (clean clone),0.033,0.000,0.005,1,0,16493
signoff-05 release ECO,2026-12-23,6f4992c,whole sign-off with release bars (clean clone),0.021,0.000,0.005,,0,16735
lanes4-01 placed,2026-12-23,c5e7780,detailed placement (ideal clocks),0.048,0.000,0.009,,,
lanes4-01 routed,2026-12-23,c5e7780,global and detailed route and GDS (flow estimate),0.023,0.000,0.002,0,0,19521
lanes4-01 sign-off,2026-12-23,dad2dcf,whole sign-off with --record,0.030,0.000,0.002,0,0,19521
signoff-06 release derivative,2026-12-23,5364d69,whole sign-off with release bars (clean clone),0.030,0.000,0.002,0,0,19521
signoff-06 release frozen,2026-12-23,5364d69,whole sign-off with release bars (clean clone),0.033,0.000,0.005,1,0,16493
signoff-06 release ECO,2026-12-23,5364d69,whole sign-off with release bars (clean clone),0.021,0.000,0.005,,0,16735
speed-01 run 1 (SLVT price 0.04),2026-12-23,2ef6ec7,detailed placement,0.025,0.000,0.009,,,17481
speed-01 run 2 (SLVT price 0.1),2026-12-23,2ef6ec7,detailed placement,0.032,0.000,0.009,,,17627
speed-01 run 3 (SLVT price 0.2),2026-12-23,2ef6ec7,detailed placement,0.035,0.000,0.009,,,17719
speed-01 run 4 (SLVT price 0.4),2026-12-23,2ef6ec7,detailed placement,0.034,0.000,0.009,,,17816
grade-01 sign-off,2026-12-23,ce8deac,whole sign-off with --record,0.012,0.000,0.004,0,0,17238
signoff-07 release grade,2026-12-23,4c1c31f,whole sign-off with release bars (clean clone),0.012,0.000,0.004,0,0,17238
signoff-07 release frozen,2026-12-23,4c1c31f,whole sign-off with release bars (clean clone),0.033,0.000,0.005,1,0,16493
signoff-07 release ECO,2026-12-24,4c1c31f,whole sign-off with release bars (clean clone),0.021,0.000,0.005,,0,16735
signoff-07 release derivative,2026-12-24,4c1c31f,whole sign-off with release bars (clean clone),0.030,0.000,0.002,0,0,19521
tall-01 placement,2026-12-24,eefd634,detailed placement,0.045,0.000,0.009,,,16809
tall-01 global route,2026-12-24,eefd634,global route (repaired),0.011,0.000,0.010,10,,16809
tall-01 first layout sign-off,2026-12-24,eefd634,whole sign-off with --record,0.017,0.000,0.006,10,0,16809
tall-02 second layout,2026-12-24,d984d41,sign-off ir and slack,0.025,0.000,0.001,8,,16809
tall-02 sign-off,2026-12-24,d984d41,whole sign-off with --record (rebuilt failed),0.026,0.000,0.009,8,0,16938
signoff-08 release tall,2026-12-24,9159b33,whole sign-off with release bars (clean clone),0.026,0.000,0.009,8,0,16938
signoff-08 release frozen,2026-12-24,9159b33,whole sign-off with release bars (clean clone),0.033,0.000,0.005,1,0,16493
signoff-08 release ECO,2026-12-24,9159b33,whole sign-off with release bars (clean clone),0.021,0.000,0.005,,0,16735
signoff-08 release derivative,2026-12-24,9159b33,whole sign-off with release bars (clean clone),0.030,0.000,0.002,0,0,19521
signoff-08 release grade,2026-12-24,9159b33,whole sign-off with release bars (clean clone),0.012,0.000,0.004,0,0,17238
models-03,2026-12-24,fb1ccda,scan shift models compared with the five routed blocks (18 of 18 comparisons each),,,,,,
signoff-09 release frozen,2026-12-24,75fcee8,whole sign-off with release bars (clean clone),0.033,0.000,0.005,1,0,16493
signoff-09 release ECO,2026-12-24,75fcee8,whole sign-off with release bars (clean clone),0.021,0.000,0.005,,0,16735
signoff-09 release derivative,2026-12-24,75fcee8,whole sign-off with release bars (clean clone),0.030,0.000,0.002,0,0,19521
signoff-09 release grade,2026-12-24,75fcee8,whole sign-off with release bars (clean clone),0.012,0.000,0.004,0,0,17238
drc-06,2026-12-24,75fcee8,DRC draws: frozen 346 and ECO 345 of 384 windows checked; tall 293; grade 287; derivative 353 of 442,,,,,0,
signoff-09 release tall,2026-12-24,75fcee8,whole sign-off with release bars (clean clone),0.026,0.000,0.009,8,0,16938
spares-01 frozen,2026-12-24,99d6018,whole sign-off with --record (rebuilt failed before the new models),0.039,0.000,0.004,,0,16638
spares-01 ECO,2026-12-24,99d6018,whole sign-off with --record (rebuilt failed before the new models),0.023,0.000,0.004,,0,16890
metal-01,2026-12-24,c9c9bf1,metal-only ECO layout: 12 spare gates and 29 nets on M1 to M4; nothing from V4 up changed,0.001,0.000,0.003,,0,16890
signoff-10 release frozen,2026-12-24,4706c01,whole sign-off with release bars (clean clone),0.039,0.000,0.004,,0,16638
signoff-10 release ECO,2026-12-24,4706c01,whole sign-off with release bars (clean clone),0.023,0.000,0.004,,0,16890
signoff-10 metal,2026-12-24,388c1d2,whole sign-off with --record,0.023,0.000,0.004,,0,16890
port-01 frozen,2026-12-25,cc7acc2,global and detailed route and GDS (flow estimate),0.023,0.000,0.005,,0,16638
port-01 ECO,2026-12-25,cc7acc2,ECO route and GDS (flow estimate),0.001,0.000,0.005,,0,16884
port-01 ECO slack,2026-12-25,cc7acc2,sign-off slack and corners on the extracted ECO database,0.020,0.000,0.005,,,16884
port-01 metal,2026-12-25,ef6f105,metal-only route and GDS (flow estimate): 12 spare gates and 210 nets on M1 to M4,0.001,0.000,0.005,,0,16884
port-01 four-lane,2026-12-25,cc7acc2,global and detailed route and GDS (flow estimate),0.024,0.000,0.003,,0,19466
port-01 grade,2026-12-25,cc7acc2,global and detailed route and GDS (flow estimate),0.020,0.000,0.005,,0,17100
port-01 tall,2026-12-25,cc7acc2,global and detailed route and GDS (flow estimate),0.020,0.000,0.006,,0,16628
signoff-11 release frozen,2026-12-25,31e86c6,whole sign-off with release bars (clean clone),0.032,0.000,0.005,,0,16638
signoff-11 release ECO,2026-12-25,31e86c6,whole sign-off with release bars (clean clone),0.020,0.000,0.005,,0,16884
signoff-11 release metal,2026-12-25,31e86c6,whole sign-off with release bars (clean clone),0.020,0.000,0.005,,0,16884
signoff-11 release four-lane,2026-12-25,31e86c6,whole sign-off with release bars (clean clone): SIGNOFF PASS; floorplan check failed on its buffer depth,0.032,0.000,0.003,,0,19466
signoff-11 release grade,2026-12-25,31e86c6,whole sign-off with release bars (clean clone),0.025,0.000,0.003,,0,17100
signoff-11 release tall,2026-12-25,31e86c6,whole sign-off with release bars (clean clone): record failed on cell power; floorplan check failed on its buffer depth,0.026,0.000,0.005,,0,16628
signoff-11 release four-lane again,2026-12-25,a48e0b1,whole sign-off with release bars (clean clone),0.032,0.000,0.003,,0,19466
signoff-11 release tall again,2026-12-25,7b7054d,whole sign-off with release bars (clean clone),0.026,0.000,0.005,,0,16628
models-04 grade,2026-12-25,30f2cbb,global and detailed route and GDS (flow estimate): in-flight count built from gates,0.022,0.000,0.007,,0,17141
models-04 release grade,2026-12-25,30f2cbb,whole sign-off with release bars (clean clone): record failed on setup slack,0.029,0.000,0.006,,0,17141
models-04 release grade again,2026-12-25,456680d,whole sign-off with release bars (clean clone),0.029,0.000,0.006,,0,17141
