date,design,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
2026-12-22,mvm_partition,func constraints equal columns,place,-13.0,-43.1,-11.4,,,,,bist mode -658.5 ps
2026-12-22,mvm_partition,flow constraints equal columns,place,17.5,0.0,-11.3,,,4130,65.8,-68.7 ps before setup repair
2026-12-22,mvm_partition,flow constraints columns by lanes,place,14.2,0.0,-11.1,,,4127,65.8,-12.5 ps before setup repair; IR 0.41% pre-CTS
