run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
01-qrd_engine-synth,2026-12-22,synthesis,-0.228,-57.794,,,,6605.1,26051
02-qrd-synth,2026-12-22,synthesis,-0.033,-0.314,,,,3565.2,23193
03-qrd_engine-place,2026-12-22,placement,0.063,0.000,0.026,,,4442.1,28035
04-qrd-floorplan,2026-12-22,floorplan,,,,,,,
05-qrd-place,2026-12-22,placement,-0.006,-0.006,0.029,,,6734.3,44737
06-qrd-place-72-ports,2026-12-22,placement,-0.0075,-0.0075,0.029,,,6929.2,
