run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
partition_p1,2026-12-20,5dcd53f,lds_partition,place,-111.9,-54571.6,-9.2,,,5256.5,45412,partition_placement.rst
partition_p2,2026-12-20,5dcd53f,lds_partition,place,-6.3,-142.5,34.9,,,5386.9,46837,partition_placement.rst
partition_p3,2026-12-20,uncommitted,lds_partition,place,-6.7,-174.3,16.9,,,5711.5,49678,partition_placement.rst
partition_r1,2026-12-20,uncommitted,lds_partition,place,-85.1,-32678,25.7,,,,45197,partition_pick.rst
partition_r2,2026-12-20,uncommitted,lds_partition,place,-2.5,-4.8,16.6,,,,36491,partition_pick.rst
partition_p4,2026-12-20,uncommitted,lds_partition,place,-1.3,-1.3,17.6,,,4865.8,40893,partition_scan_enable.rst
partition_p6,2026-12-20,6adb931,lds_partition,place,8.1,0,16.2,,,4375.4,35341,partition_scan_enable.rst
top1,2026-12-20,uncommitted,lds_top,place,-134.6,-272.5,40.1,,,7118.9,42953,top_first_placement.rst
top2,2026-12-20,uncommitted,lds_top,place (failed in detailed placement),,,,,,,,top_first_placement.rst
top3,2026-12-20,uncommitted,lds_top,place,67.2,0,18.8,,,7225.3,42702,top_first_placement.rst
top4,2026-12-20,uncommitted,lds_top,place,114.6,0,18.9,,,7107.4,40935,top_placement.rst
top_canonical2,2026-12-20,1c26507,lds_top,place,86.2,0,18.9,,,6825.4,38540,top_placement.rst
partition_cts3,2026-12-20,uncommitted,lds_partition,cts,2.9,0,9.4,,,4678.3,38475,partition_clock_route.rst
partition_route2,2026-12-20,uncommitted,lds_partition,global route,-3.5,-32.9,9.7,0,,4702.5,38723,partition_clock_route.rst
partition_droute2,2026-12-20,dcc43bf,lds_partition,detailed route (stopped),,,,,15111,,,partition_clock_route.rst
partition_droute3,2026-12-21,fadff80,lds_partition,detailed route (stopped in pass 4),,,,0,3741,,,partition_detail_route.rst
top_grt_flat,2026-12-20,1c26507,lds_top,global route probe (3 passes),,,,493056,,,,top_return_merge.rst
top_grt_column,2026-12-21,f9f5299,lds_top,global route probe (3 passes),93.9,0,,4004,,6773.6,38547,top_return_merge.rst
top_cts5,2026-12-21,uncommitted,lds_top,cts,1.8,0,-126.5,,,8007.1,51522,top_clock_tree.rst
top_cts6,2026-12-21,uncommitted,lds_top,cts,-1.7,-1.7,-46.0,,,8099.1,52529,top_clock_tree.rst
top_cts9,2026-12-21,uncommitted,lds_top,cts,8.1,0,6.2,,,8270.2,55007,top_clock_tree.rst
top_canonical_cts1,2026-12-21,10e1981,lds_top,cts,11.1,0,-70.2,,,,53768,top_clock_tree.rst
top_canonical_cts2,2026-12-21,a780bc1,lds_top,cts,11.1,0,-12.2,,,8531.0,58574,top_clock_tree.rst
partition_p7,2026-12-21,766df22,lds_partition,place,-4.5,-16.6,18.5,,,4434.3,35770,partition_detail_route.rst
partition_cts4,2026-12-21,766df22,lds_partition,cts,-3.1,-3.1,7.5,,,4739.7,38929,partition_detail_route.rst
partition_grt4,2026-12-21,766df22,lds_partition,global route,-3.0,-8.7,9.1,0,,4760.9,39146,partition_detail_route.rst
partition_droute4,2026-12-21,766df22,lds_partition,detailed route,,,,0,0,,,partition_detail_route.rst
partition_final,2026-12-21,a9cd85f,lds_partition,final (signoff run),-19.3,-122.3,6.1,0,0,4760.9,39146,partition_detail_route.rst
partition_eco1,2026-12-21,6ba4e7c,lds_partition,final,13.3,0,-13.3,0,,4760.9,39146,partition_eco.rst
partition_eco2,2026-12-21,7c4dcf1,lds_partition,final,7.0,0,6.1,0,,4760.9,39146,partition_eco.rst
top_probe_a,2026-12-21,c31a582,lds_top,global route probe (WNS of its placement),108.0,0,,140,,,,top_global_route.rst
top_probe_b,2026-12-21,c31a582,lds_top,global route probe (WNS of its placement),52.7,0,,129,,,,top_global_route.rst
top_probe_c,2026-12-21,c31a582,lds_top,global route probe (WNS of its placement),108.0,0,,179,,,,top_global_route.rst
top_place5,2026-12-21,9b7b900,lds_top,place,106.1,0,18.8,,,,38510,top_global_route.rst
top_cts5,2026-12-21,9b7b900,lds_top,cts,24.3,0,5.8,,,8301.7,56153,top_global_route.rst
top_grt5,2026-12-21,9b7b900,lds_top,global route (before repair),-423.0,,-179.5,160,,8301.7,56153,top_global_route.rst
flat_ir_cts,2026-12-21,513877c,lds_top,flat IR (top clock tree with final partition),,,,,,,,flat_ir.rst
top_place6,2026-12-21,94a57db,lds_top,place (52 um spine),65.1,0,19.1,,,,,top_global_route.rst
top_cts6,2026-12-21,94a57db,lds_top,cts (52 um spine),2.3,0,-78.8,,,,59152,top_global_route.rst
top_grt6,2026-12-21,94a57db,lds_top,global route (52 um spine; before repair),-227.2,-28838.8,-122.7,0,,,59152,top_global_route.rst
partition_final5,2026-12-21,a069bab,lds_partition,final (rebuilt from an empty build folder),7.0,0,6.1,,0,4760.9,39146,partition_eco.rst
top_cts7,2026-12-21,efffb48,lds_top,cts (52 um spine; partition clock tree views),5.0,0,0.0,,,8516.1,58722,top_clock_tree.rst
top_grt7,2026-12-21,efffb48,lds_top,global route (52 um spine; partition clock tree views; before repair),-98.8,-3566.6,-58.0,0,,8516.1,58722,top_clock_tree.rst
top_cts8,2026-12-21,360d15a,lds_top,cts (52 um spine; partition final views),4.2,0,-10.2,,,8532.9,58998,top_clock_tree.rst
top_grt8,2026-12-21,360d15a,lds_top,global route (52 um spine; partition final views),-4.3,,9.2,0,,8636.9,60230,top_global_route.rst
top_grt9,2026-12-21,d3117e1,lds_top,global route (52 um spine; partition final views; tree nets named apart),-9.8,-12.3,7.6,0,,8636.0,60245,top_global_route.rst
top_droute2,2026-12-21,f2c4a56,lds_top,detailed route (d3117e1's global route; 12 threads; not finished; violations after the fourth pass),,,,,607,,,top_detail_route.rst
top_cts_reorder,2026-12-22,95673fe,lds_top,cts (scan chains ordered by clock leaf; branch scan-reorder),3.3,,-0.7,,,7741.9,48160,top_clock_tree.rst
top_grt_reorder,2026-12-22,95673fe,lds_top,global route (scan chains ordered by clock leaf; branch scan-reorder),-65.2,-194.8,8.9,0,,7805.5,48839,top_clock_tree.rst
top_droute_reorder,2026-12-22,95673fe,lds_top,detailed route (scan-reorder global route; 14 threads; stopped in the second pass; violations after the first),,,,,33737,,,top_detail_route.rst
top_droute3,2026-12-22,e3c55bc,lds_top,detailed route (d3117e1's global route; 14 threads; out of memory in the ninth pass; violations after the eighth),,,,,60,,,top_detail_route.rst
top_droute4,2026-12-22,7ed9232,lds_top,detailed route (d3117e1's global route; 14 threads; -droute_end_iter 8 ran a ninth pass and ran out of memory; violations after the eighth),,,,,60,,,top_detail_route.rst
partition_final6,2026-12-22,7a07551,lds_partition,final (rebuilt from an empty build folder at 14 threads; detailed route 23 min),7.0,0,6.1,0,0,4760.9,39146,partition_eco.rst
top_cts10,2026-12-22,7a07551,lds_top,cts (one cut a level in the grid's stacks),4.2,0,-10.2,,,8532.9,58998,top_global_route.rst
top_grt10,2026-12-22,7a07551,lds_top,global route (one cut a level in the grid's stacks; after repair),-41.5,-137.5,9.6,0,,8614.0,59924,top_global_route.rst
flat_ir_cts2,2026-12-22,7a07551,lds_top,flat IR (52 um spine; one cut a level; top clock tree with final partition),,,,,,,,flat_ir.rst
top_droute5,2026-12-22,7a07551,lds_top,detailed route (one cut a level; 85 min at 14 threads),,,,0,31,,,top_detail_route.rst
top_eco1,2026-12-22,c219155,lds_top,ECO (full repair; stopped in its route on DRT-1231),0.1,,,,7150,,,top_detail_route.rst
top_final1,2026-12-22,ad88e36,lds_top,final (ECO swaps only; route's markers kept),-3.0,-3.0,-8.0,0,31,8614.0,59924,top_detail_route.rst
top_signoff1,2026-12-22,ad88e36,lds_top,signoff run (first on a routed top),-3.0,,-22.2,,31,8614.0,59924,top_signoff.rst
flat_timing1,2026-12-22,ad88e36,lds_top,flat timing (both routed levels),-98.9,-4953.6,-30.7,,,,,top_signoff.rst
flat_ir_final1,2026-12-22,ad88e36,lds_top,flat IR (both final databases),,,,,,,,flat_ir.rst
top_grt11,2026-12-23,3d901d5,lds_top,global route (partition views with 80 ps input slew and derated checks; M7 straps over the partitions; after repair),-42.4,-203.9,9.7,0,,9138.9,63309,top_global_route.rst
flat_ir_traced1,2026-12-23,d0cdc2a,lds_top,flat IR (both levels traced on their final netlists; SPEF for power; copies of the ad88e36 databases),,,,,,,,flat_ir.rst
scan_capture1,2026-12-23,cfb8129,lds_top,scan shift with SRAM checks (final netlists of ad88e36 and 7a07551),,,,,,,,scan_capture.rst
top_droute6,2026-12-23,3d901d5,lds_top,detailed route (M7 straps over the partitions; 120 min at 10 threads),,,,0,0,,,top_detail_route.rst
top_final2,2026-12-23,ce9885c,lds_top,final (ECO swaps only: 649 cells to SLVT),-21.6,-215.7,-26.8,0,0,9138.9,63309,top_detail_route.rst
flat_timing2,2026-12-23,e4e6c4a,lds_top,flat timing with the view comparison (route of 3d901d5),-45.4,-494.0,-26.8,,,,,flat_vs_top_view.rst
flat_ir_final2,2026-12-23,e4e6c4a,lds_top,flat IR (final databases; M7 straps over the partitions),,,,,,,,flat_ir.rst
top_signoff2,2026-12-23,4be7d40,lds_top,signoff run (build of 3d901d5),-21.6,-209.7,-26.8,,0,9138.9,63309,top_signoff.rst
flat_ir_final3,2026-12-23,4696fd6,lds_top,flat IR (both levels traced on final netlists; build of 3d901d5),,,,,,,,flat_ir.rst
partition_eco_before,2026-12-23,a974a3e,lds_partition,ECO route (hold repair of 76 buffers; scratch copy of the stage's steps; stopped on DRT-1231 in the third pass; markers after the second),,,,,438,,,eco_route.rst
partition_eco_repair,2026-12-23,ec2ad5a,lds_partition,final (ECO vt_swap design setup hold; 112 hold buffers routed to 0 markers; not kept),7.1,0,6.4,,0,4769.1,39259,eco_route.rst
top_cts_stock_views,2026-12-23,b677d24,lds_top,cts (stock tree on 7a07551's placement and b677d24's partition views; 3 threads),3.7,0,-9.4,,,9304.3,65523,top_clock_structure.rst
top_grt_stock_views,2026-12-23,b677d24,lds_top,global route (stock tree; after repair),-12.4,-59.8,7.5,0,,9429.6,67003,top_clock_structure.rst
top_cts_structure_only,2026-12-23,d5ce5e4,lds_top,cts (own clock structure; scan order switched off),11.5,0,7.9,,,8840.1,59632,top_clock_structure.rst
top_grt_structure_offset0,2026-12-23,0fbc5a3,lds_top,global route (own structure and scan order; partitions at the mean),-56.2,-368.6,9.6,0,,8239.9,50976,top_clock_structure.rst
top_grt_structure_offset35,2026-12-23,d5ce5e4,lds_top,global route (own structure and scan order; partitions aimed 35 ps late),-3.6,-4.7,10.0,0,,8222.5,50943,top_clock_structure.rst
top_cts_structure,2026-12-23,d265de0,lds_top,cts (own clock structure and scan order; 3727 hold buffers),7.9,0,8.0,,,8185.1,50630,top_clock_structure.rst
top_grt_structure,2026-12-23,d265de0,lds_top,global route (own clock structure and scan order; after repair),-6.2,-18.4,10.0,0,,8214.5,50837,top_clock_structure.rst
top_cts7,2026-12-23,e17929a,lds_top,cts (own clock structure and scan order; repair in its own session; 3d901d5's placement),1.1,0,9.2,,,7999.0,48659,top_global_route.rst
top_grt12,2026-12-23,e17929a,lds_top,global route (own clock structure; slew repair kept through setup repair; after repair),-8.9,-51.4,7.7,0,,8094.2,49373,top_global_route.rst
top_droute7,2026-12-23,e17929a,lds_top,detailed route (own clock structure; 95 min at 12 threads),,,,0,2,,,top_detail_route.rst
top_eco_repair1,2026-12-23,0d392a1,lds_top,ECO with repair (567 swaps; 76 slew and 28 hold buffers; route stopped at 943 markers; not kept),-7.7,,10.0,,943,,,top_detail_route.rst
top_final3,2026-12-23,8a7845b,lds_top,final (ECO swaps only: 567 cells to SLVT; route of e17929a),-7.7,-26.2,5.8,0,2,8094.2,49373,top_signoff.rst
top_signoff3,2026-12-23,8a7845b,lds_top,signoff run --only (slack clocks electrical parasitics corners routing placement ir power goals),-7.7,-26.2,-12.7,,2,8094.2,49373,top_signoff.rst
top_grt13,2026-12-23,62af262,lds_top,global route (constraints after the parasitics; 20% slew and capacitance margin; 40 um clock wire limit; after repair),-15.2,-43.1,9.7,0,,8247.9,51068,top_global_route.rst
top_place_offer_regions,2026-12-23,b703754,lds_top,place (trial: offer loops in regions at the spine's centre; ideal clocks),82.1,0.0,18.9,,,,43310,top_placement.rst
top_final4,2026-12-23,b42508d,lds_top,final (ECO: 782 swaps to SLVT with registers; 83 hold buffers routed to no marker; route of 4d472a2's flow),-5.1,-5.1,7.5,0,0,,51151,top_signoff.rst
top_signoff4,2026-12-23,b42508d,lds_top,signoff run (build of b42508d; SIGNOFF FAIL with 26 checks passed),-5.1,-5.1,7.5,,0,,51151,top_signoff.rst
flat_timing4,2026-12-23,b42508d,lds_top,flat timing (build of b42508d; bist SS setup -67.7 on test_mode; port registers 33.4 ps off),-67.7,-1696.4,6.4,,,,,top_signoff.rst
top_eco_slew_drivers,2026-12-24,fe40a48,lds_top,ECO (swaps; slew by drivers: 8 SLVT swaps and 11 upsizes left all 9 pins over; setup sizing of 7 cells; stopped in its route),4.8,,10.0,,,,,top_detail_route.rst
top_eco_slew_wide,2026-12-24,8fd5b34,lds_top,ECO (swaps; 9 scan nets at twice the width and spacing; route ended with 31 markers: 30 RectOnly on M5; stage failed),4.8,,10.0,,31,,,top_detail_route.rst
top_final5,2026-12-24,db649af,lds_top,final (ECO: 782 swaps with registers; 7 cells sized up for setup; 83 hold buffers; 173 nets routed to no marker),4.4,0.0,7.5,0,0,,51151,top_signoff.rst
flat_timing5,2026-12-24,db649af,lds_top,flat timing (func SS +16.4; bist SS -67.8 on test_mode; port registers 33.4 ps off at SS and 35.4 at FF),-67.8,-1697.3,6.4,,,,,top_signoff.rst
flat_timing_test_mode_bound,2026-12-24,db649af,lds_top,flat timing bist SS with test_mode bounded to two periods through the partitions' pins (constraints not yet built),16.4,0.0,14.0,,,,,top_signoff.rst
flat_ir_final5,2026-12-24,db649af,lds_top,flat IR (worst VDD 0.796% and VSS 0.921% in the top at 273.3 mW),,,,,,,,flat_ir.rst
top_signoff5,2026-12-24,803ec09,lds_top,signoff run --record (build of db649af; SIGNOFF OPEN with 29 checks passed; open: electrical),4.4,0.0,6.5,,0,8254.5,51151,top_signoff.rst
partition_final6,2026-12-24,eef248a,lds_partition,final (shift constraints with the gates' SE at 0; ECO 283 swaps),7.0,0.0,6.1,0,0,4760.9,39146,partition_eco.rst
top_droute8,2026-12-24,eef248a,lds_top,detailed route (barrier mend and shift constraints; 136 min at 12 threads),,,,0,0,,,top_detail_route.rst
top_final6,2026-12-24,eef248a,lds_top,final (ECO: 587 swaps; 112 hold buffers; 223 nets routed to no marker),5.2,0.0,9.4,0,0,8480.2,51641,top_detail_route.rst
partition_signoff6,2026-12-24,728707c,lds_partition,signoff run --record (build of eef248a; SIGNOFF PASS with 28 checks; shift timed on every register),9.7,0.0,6.4,,0,4760.9,39146,top_signoff.rst
top_signoff6,2026-12-24,500efed,lds_top,signoff run --record (build of eef248a; SIGNOFF OPEN with 29 checks passed; open: electrical),5.2,0.0,10.0,,0,8480.2,51641,top_signoff.rst
flat_timing6,2026-12-24,eef248a,lds_top,flat timing (SS setup -0.3 on far_req_valid and port registers 35.7 ps off; FF passes; shift timed on every register),-0.3,-0.3,6.4,,,,,top_signoff.rst
flat_ir_final6,2026-12-24,eef248a,lds_top,flat IR (worst VDD 1.016% and VSS 0.836% in the top at 274.1 mW),,,,,,,,flat_ir.rst
top_final7,2026-12-25,ddfabaa,lds_top,final (ECO on the route of eef248a: 6 SLVT chain buffers; 46 port leaves delayed; 13 nets through the channel; 715 swaps; 465 nets routed to no marker),1.1,0.0,1.5,0,0,8498.0,51815,top_detail_route.rst
flat_timing7,2026-12-25,ddfabaa,lds_top,flat timing (no negative slack; port registers 28.8 ps at SS and 26.2 at FF; shift SS view 5.3 ps kinder),1.6,0.0,5.0,,,,,top_signoff.rst
flat_ir_final7,2026-12-25,ddfabaa,lds_top,flat IR (worst VDD 1.016% and VSS 0.835% in the top at 274.2 mW),,,,,,,,flat_ir.rst
partition_signoff7,2026-12-25,92cf518,lds_partition,signoff run --record (build of eef248a; SIGNOFF PASS with 28 checks),9.7,0.0,6.4,,0,4760.9,39146,top_signoff.rst
top_signoff7,2026-12-25,92cf518,lds_top,signoff run --record (build of ddfabaa; SIGNOFF PASS with 30 checks; no pin over its slew limit),0.9,0.0,1.7,,0,8498.0,51815,top_signoff.rst
partition_views8,2026-12-25,094c639,lds_partition,abstract (views of the build of eef248a written again for 20/14/12 ps of clock slew at SS/TT/FF; insertion 211.0 ps at SS),,,,,,,,flat_vs_top_view.rst
top_signoff8,2026-12-25,094c639,lds_top,signoff run --record (build of ddfabaa on the views of 094c639; SIGNOFF PASS with 30 checks),0.9,0.0,1.7,,0,8498.0,51815,top_signoff.rst
flat_timing8,2026-12-25,fdadab5,lds_top,flat timing (build of ddfabaa on the views of 094c639; FLAT TIMING PASS; the view at most 2.6 ps kinder),1.6,0.0,5.0,,,,,top_signoff.rst
top_place8,2026-12-25,094c639,lds_top,place (rebuild on the views of 094c639 at 8 threads; ideal clocks),26.2,0.0,19.1,,,7627.9,44313,top_detail_route.rst
top_cts8,2026-12-25,094c639,lds_top,cts (rebuild on the views of 094c639; after repair),0.5,0.0,9.3,,,8243.3,49643,top_detail_route.rst
top_grt8,2026-12-25,094c639,lds_top,global route (rebuild on the views of 094c639; after repair),-17.4,-96.6,8.7,0,,8442.5,51157,top_detail_route.rst
top_droute8,2026-12-25,094c639,lds_top,detailed route (rebuild on the views of 094c639; 151 min at 8 threads; 7 markers after 8 passes),,,,0,7,,,top_detail_route.rst
top_eco8,2026-12-25,fdadab5,lds_top,eco (rebuild on the views of 094c639; 1154 swaps; 338 hold buffers; route stopped with 66 markers; stage failed),3.2,,10.0,,66,,,top_detail_route.rst
handoff8,2026-12-25,6790571,lds_top,make handoff THREADS=3 (build of ddfabaa on the views of 094c639; stopped: the partition's SS and FF views are not those that the top's final stage read),,,,,,,,top_signoff.rst
flat_timing9,2026-12-25,64cb0b0,lds_top,make flat-timing (build of ddfabaa on the views of 094c639; FLAT TIMING PASS; same figures as flat_timing8),1.6,0.0,5.0,,,,,top_signoff.rst
top_eco9,2026-12-25,1e7de6c,lds_top,eco (rebuilt top; same repair as top_eco8; the third route with the wires off the 75 nets that the 66 markers name gave the same 66 markers; stopped by hand in its fourth route),3.2,,10.0,,66,,,top_detail_route.rst
top_eco10,2026-12-25,a17ba9e,lds_top,eco (rebuilt top; the marker round asked 31 new cells to move one row up and took the wires off 104 nets; the same 66 markers; stopped by hand in its fourth route),3.2,,10.0,,66,,,top_detail_route.rst
router_check1,2026-12-25,742c1fb,lds_partition,two detailed_route calls in one session on the partition's ECO database (outside the flow; 20 ripped nets each; both routed; the second report repeats the first's 377 markers: 755 entries),,,,,377,,,top_detail_route.rst
