level,stage,seconds,threads,commit
sau_bank,synth,12,1,e6a4272
sau_bank,floorplan,5,7,e6a4272
sau_bank,tap,0,7,e6a4272
sau_pack,synth,27,1,e6a4272
sau_bank,pdn,12,7,e6a4272
sau_pack,floorplan,5,7,e6a4272
sau_pack,tap,0,7,e6a4272
sau_pack,pdn,8,7,e6a4272
sau_bank,global_place,52,7,e6a4272
sau_pack,global_place,44,7,e6a4272
sau_pack,place,27,7,e6a4272
sau_bank,place,30,7,e6a4272
sau_pack,cts,40,7,e6a4272
sau,synth,169,1,e6a4272
sau_bank,cts,65,7,e6a4272
sau_pack,grt,117,7,e6a4272
sau_bank,grt,170,7,e6a4272
sau_pack,route,2101,7,e6a4272
sau_pack,eco,42,7,e6a4272
sau_pack,final,41,7,e6a4272
sau_pack,views,45,7,e6a4272
sau_pack,gds,6,1,e6a4272
sau_bank,route,2308,7,e6a4272
sau_bank,eco,43,7,e6a4272
sau_bank,final,42,7,e6a4272
sau_bank,gds,5,1,e6a4272
sau_bank,views,47,7,e6a4272
sau,floorplan,7,14,e6a4272
sau,tap,1,14,e6a4272
sau,pdn,75,14,e6a4272
sau,global_place,297,14,e6a4272
sau,place,120,14,e6a4272
sau_pack,signoff,738,3,e6a4272
sau_bank,signoff,1004,3,e6a4272
sau,cts,890,14,e6a4272
sau,grt,302,14,e6a4272
sau,route,4419,14,e6a4272
sau,eco,4215,14,e6a4272
sau,final,126,14,e6a4272
sau,gds,22,1,e6a4272
sau,signoff,2951,14,e6a4272
sau,eco,4465,14,02c2d47
sau,final,123,14,02c2d47
sau,gds,23,1,02c2d47
sau,signoff,4066,10,02c2d47
sau,eco_second,4744,14,22895c7
sau,final,140,14,22895c7
sau,gds,23,1,22895c7
sau,signoff,3677,8,22895c7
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
