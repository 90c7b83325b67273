run,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc_count,area_um2
r13-trial-r90,detailed route (pin access),,,,,DRT-0073,
r13-trial-upright,detailed route,,,,0,0,
synth-first,synthesis,,,,,,9912
place-1,placement,4.6,0,17.6,0,,11115
place-2,placement (DPL-0036),,,,,,
place-3,placement,17.1,0,17.6,0,,11174
ci-clean-clone,placement,11.8,0,,,,
