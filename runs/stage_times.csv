level,stage,seconds,threads,commit
sau_bank,synth,16,1,febc8f1
sau_pack,synth,38,1,febc8f1
sau_bank,floorplan,5,7,febc8f1
sau_pack,floorplan,6,7,febc8f1
sau_bank,tap,0,7,febc8f1
sau_pack,tap,1,7,febc8f1
sau_bank,pdn,15,7,febc8f1
sau_pack,pdn,11,7,febc8f1
sau_bank,global_place,61,7,febc8f1
sau,synth,195,1,febc8f1
sau_pack,global_place,53,7,febc8f1
sau_bank,place,34,7,febc8f1
sau_pack,place,30,7,febc8f1
sau_pack,cts,47,7,febc8f1
sau_bank,cts,68,7,febc8f1
sau_pack,grt,158,7,febc8f1
sau_bank,grt,240,7,febc8f1
sau_pack,route,2169,7,febc8f1
sau_pack,eco,57,7,febc8f1
sau_pack,final,71,7,febc8f1
sau_pack,views,60,7,febc8f1
sau_pack,gds,8,1,febc8f1
sau_bank,route,2367,7,febc8f1
sau_bank,eco,64,7,febc8f1
sau_bank,final,63,7,febc8f1
sau_bank,views,60,7,febc8f1
sau,floorplan,8,14,febc8f1
sau,tap,1,14,febc8f1
sau_bank,gds,6,1,febc8f1
sau_pack,signoff,359,8,febc8f1
sau,pdn,91,14,febc8f1
sau,global_place,310,14,febc8f1
sau,place,144,14,febc8f1
sau_bank,signoff,524,8,febc8f1
sau,cts,1157,14,febc8f1
sau,grt,427,14,febc8f1
sau,route,4953,14,febc8f1
sau,eco,4575,14,47bf6b2
sau,eco_second,4902,14,47bf6b2
sau,final,152,14,47bf6b2
sau,gds,23,1,47bf6b2
sau,signoff,3584,8,47bf6b2
sau,clock_eco,1357,14,ff3c344
sau,final,133,14,ff3c344
sau,gds,21,1,ff3c344
sau,signoff,3452,8,ff3c344
