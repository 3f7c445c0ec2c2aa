run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
01,uncommitted RTL of 23:07,hfc_lane,detailed placement,0,0,,,,,38564,first placement; synthesis without the derate figure was 87 ps short
01,uncommitted RTL of 23:07,hfc_top,global placement,-488.6,-19114,,,,,21204,unbuffered time base fan-out to the banks
01,uncommitted RTL of 23:07,hfc_top,detailed placement,0,0,,,,,21204,
03,0b7de66,hfc_lane,global placement,-0.9,-0.9,,,,20812,44970,
03,0b7de66,hfc_lane,detailed placement,0,0,,,,20812,44970,worst slack +57.4 ps
03,0b7de66,hfc_top,global placement,-410.5,-132121.9,,,,98738,26995,before buffering; URI bank cache added
03,0b7de66,hfc_top,detailed placement,0,0,,,,98738,26995,worst slack +34.3 ps
