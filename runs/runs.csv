run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
synth-tile-pes4-speed,npu_tile,synth,,,,,,10645,71957,7f2a160
synth-tile-pes4-area,npu_tile,synth,,,,,,9808,62885,7f2a160
synth-tile-pes3-speed,npu_tile,synth,,,,,,9027,58420,ceb82a1
place-tile-pes4-159,npu_tile,place,1.1,0.0,,0.10,,11217,,1db1c3a
place-tile-pes3-159,npu_tile,place,-1.1,-1.1,-11.8,0.10,,9549,55910,1db1c3a
place-tile-pes3-141,npu_tile,place,-1.0,-1.9,-12.3,0.10,,9517,55729,cc41842
cts-tile-pes3-141,npu_tile,cts,-11.2,-24.9,9.9,,,9995,59663,1547592
pdn-top-keepout,npu_top,floorplan,,,,,,,,7d45a9f
synth-top-first,npu_top,synth,,,,,,1495,11501,7d45a9f
place-top-guard,npu_top,place,-407,-14645,,,,,,7d45a9f
place-top-tile,npu_top,place,0,0,12.4,,,163715,14691,b075254
ir-top-estimate,npu_top,place,,,,,,,,b075254
place-top-scan,npu_top,place,0,0,15.4,,,163900,14934,5313604
route-tile-pes3-141,npu_tile,route,-12.1,-62.9,4.6,0,0,10038,60195,b29d009
route-tile-pes3-141-b,npu_tile,signoff,0.4,0.0,3.5,0,0,7752,,642a7e5
route-top-trial,npu_top,route,-18.1,-853,-161.8,0,0,2028,15114,de959d2
route-top-first,npu_top,signoff,-19.9,-747,-147.1,0,238,2052,15443,f42c0a0
route-top-second,npu_top,cts,-213.5,,-43.3,,,,,cea8bee
route-top-third,npu_top,route,-54.6,,-24.1,0,0,,,af8de57
route-top-fourth,npu_top,signoff,-29.2,-317,1.2,0,0,2164,16524,c923177
route-tile-pes3-140,npu_tile,signoff,5.2,0.0,3.1,0,0,7736,59764,0c85a25
route-top-fifth,npu_top,signoff,-7.2,-17,-45.5,0,0,2383,18403,eeb3f2f
route-top-sixth,npu_top,signoff,-57.6,-4322,-34.4,0,0,2381,18593,3335c80
route-top-seventh,npu_top,signoff,-20.6,,-7.3,0,0,2313,,5bc2fa0
route-top-eighth,npu_top,signoff,-22.1,-686.5,-11.5,0,0,2388,18825,8d494f8
route-top-ninth,npu_top,signoff,14.7,0,-15.9,0,0,2337,18128,3fa2230
route-top-tenth,npu_tile,signoff,5.2,0.0,3.1,0,0,7736,59764,2cafae3
route-top-tenth,npu_top,signoff,8.5,0,6.0,0,0,2382,18740,cb41e9c
synth-tile-census,npu_tile,synth,,,,,,9200,59832,7daccf3
cts-tile-gated-first,npu_tile,cts,4.3,,9.8,,,6874,49483,3d3ef9d
route-tile-gated,npu_tile,signoff,-3.2,-3.2,-3.3,0,0,6563,48390,b09a95c
route-top-gated-first,npu_top,place,6.8,0,,,,,12983,b09a95c
route-tile-clones-first,npu_tile,grt,-8.82,-26.0,8.71,0,,,46471,uncommitted
route-tile-clones-second,npu_tile,signoff,-4.8,-4.8,0.1,0,,,,uncommitted
route-tile-clones,npu_tile,signoff,0.1,0,5.1,0,0,6576,46656,9f85918
route-top-clones,npu_top,signoff,18.7,,2.5,0,,,18646,4314e1c
route-top-repair-first,npu_top,cts,-133.5,-133.5,,,,,,12526fc
route-top-repair,npu_top,signoff,14.0,,-2.1,0,0,2375,18903,37d3809
route-top-port-hold,npu_top,signoff,13.1,,6.2,0,0,2380,18964,3857840
