run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
tile_place_1,voc_tile,3_4_place_resized,-191,-122700,-9.9,,,20758
tile_place_1,voc_tile,3_place,-109,-16680,-4.2,0,,20772
top_place_1,inanga_voc,3_place,-305.5,-34240,,0.099,,2851
tile_cts_1,voc_tile,4_cts,-141.5,-227012,-112.0,,,21983
tile_place_2,voc_tile,3_4_place_resized,-7.3,-370,,,,
tile_place_2,voc_tile,3_place,-4.3,-153,3.9,0,,20652
tile_cts_2,voc_tile,4_cts,-139.3,,-121.0,,,
tile_place_3,voc_tile,3_place,-40.3,-53,4.0,,,20275
top_place_2,inanga_voc,3_place,-89.9,-513,,,,2872
top_place_2,inanga_voc,3_6_place_repair_timing,-2.5,-2.6,3.8,,,2874
top_place_3,inanga_voc,3_6_place_repair_timing,-2.5,-2.5,,,,3235
top_cts_1,inanga_voc,4_cts,0.8,0,2.2,,,3525
tile_cts_3,voc_tile,4_cts,-29.6,-693,-35.0,,,
tile_route_1,voc_tile,6_final (sign-off),-16.1,-226,-53.6,0,7,7933
top_route_1,inanga_voc,5_1_grt,,,,62962,,
top_route_1,inanga_voc,5_2_route (first pass),,,,,420696,
tile_cts_4,voc_tile,4_cts,-8.4,,-25.9,,,
tile_cts_4,voc_tile,5_1_grt,,,,0,,
tile_cts_4,voc_tile,5_2_route,,,,,7,
top_place_4 (run 6),inanga_voc,3_place probe grt,,,,88220,,
top_place_4 (run 7),inanga_voc,3_place probe grt,,,,51762,,
top_place_4 (run 8),inanga_voc,3_place probe grt,,,,41800,,
top_place_4 (run 9),inanga_voc,3_place probe grt,,,,36693,,
tile_route_2 (run 9),voc_tile,5_1_grt,,,,0,,
tile_route_2 (run 9),voc_tile,5_2_route,,,,,7,
tile_route_2 (run 9),voc_tile,6_final (sign-off),-19.0,-166,,,7,
tile_route_2 (run 10),voc_tile,4_cts,-0.8,-1.5,-9.2,,,
tile_route_2 (run 10),voc_tile,5_1_grt,,,,0,,
tile_route_2 (run 10),voc_tile,5_2_route,,,,,0,
top_place_5 (run 10),inanga_voc,3_place probe grt,,,,9808,,
top_place_5 (run 10),inanga_voc,4_cts,-36.7,-984,9.8,,,
top_place_5 (run 10),inanga_voc,5_1_grt,,,,18574,,
tile_route_3 (run 11),voc_tile,4_cts,6.6,0,5.7,,,
tile_route_3 (run 11),voc_tile,5_1_grt,,,-19.0,0,,
tile_route_3 (run 11),voc_tile,5_2_route,,,,,0,
tile_route_3 (run 11),voc_tile,6_final (flow extraction),-31.7,-360,-7.6,,,
tile_route_3 (run 11),voc_tile,6_final (sign-off),-13.0,-20,-16.5,,0,
top_route_2 (run 11),inanga_voc,4_cts,-37.9,-708,-1.5,,,
top_route_2 (run 11),inanga_voc,5_1_grt (signals to M8),-94.1,,,0,,
top_route_2 (run 11),inanga_voc,5_2_route (signals to M8),,,,,0,
top_route_2 (run 11),inanga_voc,6_final (sign-off; 102 nets on M8),-100.5,-933,-57.3,,,
top_route_2 (run 11),inanga_voc,4_cts probe grt to M7,,,,22341,,
tile_route_3 (run 12),voc_tile,5_1_grt (fresh route),-179.6,,-30.1,0,,
tile_route_3 (run 12),voc_tile,5_2_route,,,,,0,
tile_route_3 (run 12),voc_tile,6_final (flow extraction),-175.8,-898,-27.3,,,
tile_route_3 (run 11 route ECO),voc_tile,5_2_route_eco (flow extraction),-2.3,-2,-10.2,,0,
tile_route_3 (run 11 route ECO),voc_tile,6_final (flow extraction),-41.2,-69,-10.1,,0,
tile_route_3 (run 11 route ECO 2),voc_tile,5_2_route_eco (flow extraction),-1.7,-2,-10.6,,0,
tile_route_3 (run 11 route ECO 2),voc_tile,6_final (flow extraction),-42.5,-185,-10.6,,0,
top_route_3 (run 12),inanga_voc,3_place,-10.1,-10,,,,
top_route_3 (run 12),inanga_voc,4_cts,-50.7,-80,5.0,,,
top_route_3 (run 12),inanga_voc,5_1_grt (20 rounds),,,,7319,,
top_route_3 (run 13),inanga_voc,3_place,-3.8,-18,,,,
top_route_3 (run 13),inanga_voc,4_cts,-11.5,-35,-2.1,,,
top_route_3 (run 13),inanga_voc,5_1_grt (repaired),-80.2,-1711,,0,,
top_route_3 (run 14),inanga_voc,3_place,-38.0,-166,,,,
top_route_3 (run 14),inanga_voc,4_cts,-82.2,-663,0.0,,,
top_route_3 (run 13),inanga_voc,5_2_route,,,,,0,
top_route_3 (run 13),inanga_voc,6_final (sign-off),-114.5,-6281,-27.1,,0,
tile_route_3 (run 11 route ECO 2),voc_tile,6_final (sign-off),-4.1,-4,-10.6,,0,
top_route_4 (run 15),inanga_voc,3_place,-2.2,-3,,,,
top_route_4 (run 15),inanga_voc,4_cts,-13.5,-63,-1.9,,,
top_route_4 (run 15),inanga_voc,5_1_grt,,,,0,,
top_route_4 (run 15),inanga_voc,5_2_route,,,,,0,
top_route_4 (run 15 repair round),inanga_voc,6_final (sign-off),-341.6,-12080,,,,
top_route_4 (run 15),inanga_voc,6_final (sign-off),-133.6,-8415,-11.5,,0,
tile_route_4 (run 11 repair round 1),voc_tile,6_final (sign-off),7.5,0,6.5,,0,
tile_route_4 (run 11 repair round 2),voc_tile,6_final (sign-off),7.3,0,5.4,,0,
top_route_5 (run 16),inanga_voc,4_cts,-13.5,-63,-1.9,,,
top_route_5 (run 16),inanga_voc,5_1_grt,,,,0,,
top_route_5 (run 16),inanga_voc,5_2_route,,,,,0,
top_route_5 (run 16),inanga_voc,6_final (sign-off),-49.1,-1084,3.8,,0,
top_route_6 (run 17),inanga_voc,4_cts,-31.9,-653.9,-0.3,,,
top_route_6 (run 17),inanga_voc,5_1_grt,0.2,,,0,,
top_route_6 (run 17),inanga_voc,5_2_route,,,,,0,
top_route_6 (run 17),inanga_voc,6_final (sign-off),-31.5,-121.7,-9.0,,,
tile_route_5 (run 11 repair round 3),voc_tile,6_final (sign-off),16.5,0,5.3,,0,
top_route_7 (run 17 repair round),inanga_voc,6_final (sign-off --only),-15.6,-16.0,,,0,
top_route_7 (run 17 ECO),inanga_voc_eco,6_final (sign-off),-31.4,-121.3,-9.4,,0,
top_route_8 (run 17 repair round and rule-check sessions),inanga_voc,6_final (sign-off --record),-12.3,-13.3,,,,
top_route_9 (ECO on the top of record),inanga_voc_eco,6_final (sign-off --record),-9.9,-9.9,2.8,,0,
top_route_9 (second repair round on the top of record),inanga_voc,6_final (sign-off --only),-0.8,-0.8,,,0,
top_route_9 (third repair round),inanga_voc,6_final (sign-off --only),-25.7,-32.4,,,,
top_route_10 (third repair round first attempt),inanga_voc,6_final (sign-off --only),-53.5,-53.5,-0.2,,,
top_route_10 (third repair round second attempt),inanga_voc,6_final (sign-off --only),14.7,0,6.5,,,
top_route_10 (third repair round third attempt; top of record),inanga_voc,6_final (sign-off --only),14.7,0,6.5,,,
top_route_11 (third round: three times the width on M3-M8; top_j),inanga_voc,5_2_route held routing,,,,,84,
top_route_11 (third round: M3-M6 twice and M7 three times the width; top_k),inanga_voc,5_2_route held routing (3 passes),,,,,546,
top_route_11 (third round: widening on M7 and M8 only; top of record),inanga_voc,6_final (sign-off --record),14.7,0,6.5,,0,
top_route_11 (ECO on the top of record),inanga_voc_eco,5_2_eco rule-check session 9,,,,,36,
release_2 (make tile; tile run 11 repeated),voc_tile,6_final (sign-off --only),-4.1,,-10.6,,,
release_2 (tile repair round 1),voc_tile,6_final (sign-off --only),7.5,0,6.5,,,
release_2 (tile repair round 2),voc_tile,6_final (sign-off --only),7.3,0,5.4,,,
release_2 (tile repair round 3; tile of record repeated),voc_tile,6_final (sign-off --only),16.5,0,5.3,,,
top preview (AHB slave mend; tile before its rounds),inanga_voc,4_cts,-26.5,-414.5,-3.9,,,
top preview (AHB slave mend; tile before its rounds),inanga_voc,5_1_grt,3.3,,,0,,
top preview (AHB slave mend; tile before its rounds),inanga_voc,5_2_route,,,,,1,
top preview (AHB slave mend; tile before its rounds),inanga_voc,6_final (sign-off --only),0.5,0,1.8,,1,
release_2 (top route; tile of record; AHB slave mend),inanga_voc,4_cts,-26.6,-295.5,0.3,,,
release_2 (top route; tile of record; AHB slave mend),inanga_voc,5_1_grt,,,,0,,
release_2 (top route; tile of record; AHB slave mend),inanga_voc,5_2_route,,,,,0,
release_2 (top, before round 1),inanga_voc,6_final (sign-off --only),-30.8,-52.0,4.5,,,
release_2 (tile, whole sign-off --record),voc_tile,6_final (sign-off),16.5,0,5.3,,0,
release_2 (top, after round 1),inanga_voc,6_final (sign-off --only),-8.4,-45.5,4.2,,,
release_2 (top, after round 2),inanga_voc,6_final (sign-off --only),-13.2,-21.2,4.2,,,
release_2 (top, after round 3),inanga_voc,6_final (sign-off --only),17.5,0,7.1,,,
release_2 (top, after round 4, whole sign-off --record),inanga_voc,6_final (sign-off),17.6,0,7.1,,0,
release_2 (tile and top after round 4, flat SS),inanga_voc,flat (make flat-timing),-55.0,-59.0,24.3,,,
release_2 (top, after round 5 of commit 0bd6918),inanga_voc,6_final (sign-off --only),17.3,0,-21.0,,,
release_2 (top, after round 6, whole sign-off --record),inanga_voc,6_final (sign-off),17.3,0,7.1,,0,3859.72
release_2 (tile and top after round 6, flat SS),inanga_voc,flat (make flat-timing),17.3,0,12.6,,,
