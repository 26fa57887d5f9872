run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
01-qrd_engine-synth,2026-12-22,synthesis,-0.228,-57.794,,,,6605.1,26051
02-qrd-synth,2026-12-22,synthesis,-0.033,-0.314,,,,3565.2,23193
03-qrd_engine-place,2026-12-22,placement,0.063,0.000,0.026,,,4442.1,28035
04-qrd-floorplan,2026-12-22,floorplan,,,,,,,
05-qrd-place,2026-12-22,placement,-0.006,-0.006,0.029,,,6734.3,44737
06-qrd-place-72-ports,2026-12-22,placement,-0.0075,-0.0075,0.029,,,6929.2,
07-qrd_engine-route,2026-12-22,final,0.0269,0.000,0.0077,0,0,4579.7,29318
08-qrd-clock-tree,2026-12-22,clock tree,-0.0078,-0.0266,0.0057,,,,
09-qrd-route,2026-12-22,final,-0.0854,-0.195,0.0016,1,0,7802.3,51972
10-qrd-final-gather,2026-12-22,final,0.0178,0.000,0.0026,1,0,,52023
11-signoff-qrd_engine,2026-12-22,sign-off,0.0350,0.000,0.0093,0,0,4579.7,29318
11-signoff-qrd,2026-12-22,sign-off,-0.0117,-0.0228,0.0026,,615,,52023
15-signoff-qrd_engine,2026-12-22,sign-off,0.0395,0.000,0.0082,0,0,4582.3,29318
15-top-closure,2026-12-23,sign-off,0.0321,0.000,0.0025,,,7393.6,50561
16-clean-signoff-qrd_engine,2026-12-23,sign-off,0.0395,0.000,0.0082,0,0,4582.3,29318
16-clean-signoff-qrd,2026-12-23,sign-off,0.0106,0.000,0.0061,,0,7754.5,
19d-release-qrd_engine,2026-12-23,sign-off,0.0395,0.000,0.0090,,0,4629.7,29788
19d-release-qrd,2026-12-23,sign-off,0.0458,0.000,0.0053,,0,6078.6,45532
19e-release-qrd,2026-12-24,sign-off,0.0592,0.000,0.0051,,0,5937.3,44065
19f-release-qrd_engine,2026-12-24,sign-off,0.0486,0.000,0.0088,,0,4655.5,29900
19f-release-qrd,2026-12-24,sign-off,0.0400,0.000,0.0051,,0,5965.1,
19g-release-qrd_engine,2026-12-24,sign-off,0.0486,0.000,0.0088,,0,4655.5,29900
19g-release-qrd,2026-12-24,sign-off,0.0400,0.000,0.0052,,0,5966.0,44117
20d-release-qrd_eco,2026-12-24,sign-off,0.0400,0.000,0.0052,,0,,44117
21-release-qrd_engine,2026-12-25,sign-off,0.0674,0.000,0.0101,,0,4675.5,29789
21-release-qrd,2026-12-25,sign-off,0.0151,0.000,0.0051,,0,5841.3,37155
22-release-qrd_engine,2026-12-25,sign-off,0.0674,0.000,0.0101,,0,4675.5,29789
22-release-qrd,2026-12-25,sign-off,0.0234,0.000,0.0051,,0,5936.3,37858
23-release-qrd_engine,2026-12-25,sign-off,0.0674,0.000,0.0101,,0,4675.5,29789
23-release-qrd,2026-12-25,sign-off,0.0352,0.000,0.0050,,0,5932.1,38061
24a-release-qrd_engine,2026-12-26,sign-off,0.0674,0.000,0.0101,,0,4675.5,29789
24a-release-qrd,2026-12-26,sign-off,0.0352,0.000,0.0050,,0,5932.1,38061
24b-release-qrd_engine,2026-12-26,sign-off,0.0674,0.000,0.0101,,0,4675.5,29789
24b-release-qrd,2026-12-26,sign-off,0.0352,0.000,0.0050,,0,5932.1,38061
