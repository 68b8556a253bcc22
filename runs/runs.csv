run,id,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
1,tile-entries-trial,synthesis,,,,,,3494.9,19977
2,tile-place-band-leak,placement,68.6,0.0,18.6,0.0999,,4310.2,22813
3,tile-place-first,placement,80.2,0.0,21.3,0.0992,,4301.8,22837
4,tile-early-signoff,placement,,,,,,4188.2,21093
5,tile-place-reset-path,placement,10.3,0.0,19.3,0.0987,,4393.2,23708
6,tile-place-scan-trees,placement,40.0,0.0,18.4,0.0987,,4188.2,21093
