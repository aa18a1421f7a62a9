run,level,stage,change,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,instances
tile-1,t1_tile,placement,first placement; outline 98.82 x 129.60 um from the memory band,45.2,0,-8.7,not run,not run,7064,31726
tile-2,t1_tile,placement,outline 129.33 x 95.85 um for a 2:1 die; port buffers,79.0,0,12.2,none,not run,6868,30321
tile-3,t1_tile,placement,chains start near their scan input,98.9,0,12.6,none,not run,6867,30307
top-1,fergana_t1,placement,first placement at six tiles; south fence over the whole margin,-374.7,-47220.5,26.3,not run,not run,81992,62063
top-2,fergana_t1,placement,south fence 160 um wide in the middle of the margin,52.9,0,27.5,not run,not run,80302,46178
top-3,fergana_t1,placement,no rows in the channels between tiles,11.8,0,35.0,26% of the die,not run,80253,43751
top-4,fergana_t1,placement,rebuilt logic joins its unit's fence again,65.1,0,27.8,10% of the die,not run,80233,43217
top-5,fergana_t1,placement,strips 14.36 um west and 33.43 um east,-32.5,-117.9,5.6,11% of the die,not run,80210,43333
top-6,fergana_t1,placement,buffers inside one unit join its fence,-199.3,-4803.2,7.0,none,not run,80206,43243
top-7,fergana_t1,placement,status counters fenced in the south margin,-110.8,-515.7,9.9,not run,not run,80403,44859
top-8,fergana_t1,placement,chains start near their scan input,-203.9,-1597.9,9.1,none,not run,80412,45136
tile-4,t1_tile,placement,reads at the block table's pointers and of the coder's three segments kept inside their arrays (zeros past the end),65.2,0,12.4,not run,not run,6922,31267
tile-5,t1_tile,placement,pointers of 6 or 7 read entries 4 and 5 instead of zeros,72.9,0,11.7,none,not run,6857,30441
top-9,fergana_t1,placement,allocator ready kept out of the commit; tile search by pairwise compares; reset logic stage repeated beside each strip unit; tile-5 views,8.6,0,9.7,none,not run,80366,45332
tile-6,t1_tile,final,"clock tree, routing, repair on extracted wires, fillers, GDS; M5 straps 5.4 um",99.8,0,8.6,none,0,7070,196539
tile-7,t1_tile,final,M5 straps 2.7 um,111.4,0,9.4,none,0,7039,197278
tile-8,t1_tile,final,channel pins clear of the M5 straps; M6 band along the channel edge,77.5,0,9.0,none,0,7060,196649
top-10,fergana_t1,clock tree,first clock tree with the unit fences kept,-140.1,-471.4,10.0,not run,not run,80231,46268
top-11,fergana_t1,detailed route,fences end before the clock tree,106.4,0,8.3,none,136,80381,48676
top-12,fergana_t1,detailed route,tile abstract with its shapes within 2 um of the edges,84.4,0,8.9,none,3,80331,48173
top-13,fergana_t1,detailed route,tile channel pins clear of the M5 straps (tile-8),not read,not read,not read,none,8,not read,not read
top-14,fergana_t1,final,"closed tile abstract clipped to the outline, M6 band opened",123.9,0,10.1,none,0,80356,654310
tile-9,t1_tile,final,records freed after the body read (RTL freeze); outline 129.44 x 96.12 um,78.6,0,9.3,none,0,7062,198557
top-15,fergana_t1,final,tile-9,89.4,0,10.2,none,0,80705,658167
top-16,fergana_t1,final,central channel asked at 11.9 um (11.928 um placed),48.7,0,10.3,none,0,80691,650597
top-17,fergana_t1,final,M8 and M9 straps every 6.4 um and M7 every 10.8 um,76.9,0,10.0,none,0,80694,650687
tile-x8-1,t1_tile,final,eight-tile derivative: outline 111.40 x 111.51 um (aspect 1.0) with the memory band and channels of tile-9,92.9,0,7.9,none,0,7047,198279
top-x8-1,fergana_t1,final,eight-tile derivative on tile-x8-1: die 517.89 x 258.93 um; configuration in the south margin as in top-17,114.7,0,10.3,none,0,105535,723095
top-x8-2,fergana_t1,route,configuration cells by consumer into both strips; the scan swap left the shadow sets without a fence,not run,not run,not run,19% of the die over capacity,not run,not run,not run
top-x8-3,fergana_t1,final,configuration cells by consumer into both strips after the scan swap,55.9,0,10.4,none,0,105554,722843
top-x8-4,fergana_t1,final,configuration cells by consumer into the east strip only,99.4,0,10.3,none,0,105513,723469
top-x8-5,fergana_t1,final,tile abstract with supply pins on M6 only,99.4,0,10.3,none,0,105513,723470
top-x8-6,fergana_t1,final,placement bounds the scan enable tree: four buffers split two nets of 67 and 65 enables (top-x8-5 left them),77.2,0,10.2,none,0,105536,722829
tile-1g-1,t1_tile,final,"1.0 GHz grade: release 1.1's tile at a core period of 1.000 ns, with the scan enable tree bounded again after the tree and routing repairs",58.0,0,8.6,none,0,7028,196410
top-1g-1,fergana_t1,placement,"1.0 GHz grade on tile-1g-1 with release 1.1's top settings; scan hops between the strips and unit fences that pull buffers off the wires between strips",-331.4,-3812.0,10.1,not run,not run,104883,44427
top-1g-2,fergana_t1,placement,"edge fences 29 um deep for the coefficient inputs with coef_ready and for the logic that pkt_ready reaches; the unit fences drew the header builder's swapped flops into it, over its room (GPL-0301)",not run,not run,not run,not run,not run,not run,not run
top-1g-3,fergana_t1,placement,"edge fence on the east for the whole packet stage, top chains by strip groups, setup repair at placement before the fences are restored: repair buffers on wires between strips drawn back into the strips",-3139.3,-40315.9,10.0,not run,not run,104708,43160
top-1g-4,fergana_t1,route,"buffer trees join a fence only as a whole, setup repair after the fences are restored: placed +78.1 ps; the unit fences drew the swapped flops of both edge units into the edge fences, which cut the east strip in two",not run,not run,not run,11% of the die over capacity,not run,105166,44891
top-1g-5,fergana_t1,placement,"edge fences 6 um deep; the unit fences still drew the swapped flops into them (GPL-0301)",not run,not run,not run,not run,not run,not run,not run
top-1g-6,fergana_t1,final,"edge fences hold only the port cones (placed +43.0 ps); hold padding of the shift-mode repair put eight buffers on coefficient inputs that need four",-11.0,-11.7,10.3,none,0,105191,713048
top-1g-7,fergana_t1,final,"the shift-mode hold repair mends only ends that miss",20.6,0,6.6,none,0,105156,713791
tile-1g-2,t1_tile,final,"release 1.1's outline kept (111.402 x 111.510 um at 53.7%); tile-1g-1 took 111.186 x 111.240 um from its own netlist's area, and the tops on it a die of 516.81 x 258.39 um",62.3,0,9.1,none,0,7035,198203
top-1g-8,fergana_t1,final,"top-1g-7's settings on tile-1g-2: die 517.89 x 258.93 um as release 1.1 (placed +25.1 ps)",11.7,0,8.4,none,0,105602,720973
top-1g-9,fergana_t1,placement,"release 1.1's top placement settings on tile-1g-2 at 1.000 ns, placed at four threads for the comparison of path classes (no edge fences, two-lane chains, no setup repair at placement)",-299.1,-5382.9,10.3,not run,not run,105307,44140
tile-lp-1,t1_tile,final,"memory clock gates (ICGx8DC) on tile-1g-2's settings, the shift-mode hold repair mending only ends that miss; 23.377 mW on the workload",71.9,0,6.4,none,0,7106,196686
tile-lp-2,t1_tile,final,"RVT free in every stage, the clock tree included (insertion 48 ps longer at CTS); 22.724 mW",38.3,0,6.4,none,0,7129,197082
tile-lp-3,t1_tile,final,"the tree kept on LVT; relax_thresholds gives RVT to cells with 80 ps of setup slack and takes it back under 60 ps; 22.805 mW",37.5,0,10.5,none,0,7096,198083
top-lp-1,fergana_t1,final,"tile-lp-3's views; RVT free at the top, whose west-input hold buffers came out RVT (placed +15.6 ps)",-6.2,-64.6,10.4,none,0,105625,722188
top-lp-2,fergana_t1,final,"the top keeps the grade's cell lists and takes RVT only by relax_thresholds (80 ps, back under 40 ps); placed +50.1 ps",41.1,0,6.8,none,0,105711,718887
tile-seg-1,t1_tile,eco,"segmentation symbols patched at registers onto tile-lp-3: 551 cells added, 86 removed, none moved, 1,020 nets routed again; repair resized 18 new cells",5.6,0,10.4,none,0,7144,196920
top-seg-1,fergana_t1,eco,"the style register patched at registers onto top-lp-2 with tile-seg-1's views, new cells fed from behind the input port buffers: 337 patch cells and 63 repair buffers added, 65 removed, none moved, 828 nets routed again",41.8,0,6.8,none,0,105741,718224
top-area-0,fergana_t1,final,"release 1.4's RTL synthesized and laid out again with release 1.3's settings: 45,592 placed cells, 6,194.4 um2; 8,150 buffers from the cures of nets over the tiles at global routing",5.8,0,9.2,none,0,105730,718337
top-area-1,fergana_t1,route,"no cures of nets over the tiles; nets of 100 um and more on M6-M7 and of 50 um and more on M4-M7 (5,548 nets): global routing passed, detailed routing left 81,107 markers (45,325 on M6)",-57.3,,8.0,none,81107,104985,42609
top-area-2,fergana_t1,final,"no cures of nets over the tiles from placement on: 37,658 placed cells, 5,479.3 um2, but 451 tree cells (leaves of 19 to 20 registers)",39.9,0,7.6,none,0,105015,734087
top-area-3,fergana_t1,final,"as top-area-2 with the 405 nets of 200 um and more on M6-M7: 37,794 cells, 641 tree cells, west inputs +19.4 ps",19.4,0,7.1,none,0,105005,734670
top-area-4,fergana_t1,final,"as top-area-2 with the placer kept from buffering: 33,303 cells placed, then +1.4 ps at the end",1.4,0,10.3,none,0,104929,734443
top-area-5,fergana_t1,final,"cures kept until the tree and taken off from global routing on, leaves of up to 26 registers: 37,209 cells, 5,546.1 um2, 367 tree cells; west inputs +2.7 ps",2.7,0,7.0,none,0,105082,731701
top-area-6,fergana_t1,final,"top-area-5 with the tree delayed to release 1.4's latency and every port held to its timing on top-seg-1 in both directions: 1,699 hold buffers, ports 92.5 ps short of their targets, recovery undone",-92.5,,2.3,none,0,105245,727112
top-area-7,fergana_t1,final,"top-area-6 with the ports held on setup alone: 923 hold buffers, west inputs +4.1 ps, recovery undone",4.1,0,5.2,none,0,105192,728127
top-area-8,fergana_t1,final,"top-area-5 with the tree delayed to release 1.4's latency (one BUFx8 at core_clk) and a final setup margin of 11 ps: 37,376 cells, 5,551.5 um2; every recovery try undone on setup",8.5,0,7.7,none,0,105087,731605
top-area-9,fergana_t1,final,"recovery repairs setup before a try is judged: 33,964 cells, 5,262.3 um2; recovery took 4,515 buffers and put 1,103 back, and the sign-off failed electrical with 37 pins over 320 ps",11.9,0,6.2,none,0,,
top-area-10,fergana_t1,final,"top-area-9 with design repair keeping 20% of the slew limit in hand from global routing on: 35,028 cells, 5,353.3 um2; recovery took 3,561 buffers and put 1,405 back, the layout of release 1.5",11.3,0,7.7,none,0,104889,735632
tile-repair-1,t1_tile,eco,"release 1.6's repairs patched at registers onto tile-seg-1 (the bank count held until done): 26 cells added, 6 removed, none moved, 49 nets routed again",5.6,0,10.4,none,0,7146,196887
top-repair-1,fergana_t1,eco,"release 1.6's repairs patched at registers onto top-area-10 with tile-repair-1's views (resets, handshakes, status word, work estimate): 933 patch cells and 18 repair cells added, 885 removed, none moved, 2999 nets routed again",12.5,0,7.6,none,0,104903,735193
tile-repair-2,t1_tile,eco,"release 1.7: release 1.6's repairs and the readback's read-ahead, idle lookup and released-entry answer patched at registers onto tile-seg-1, whole cones, setup repaired on the placement with 60 ps in hand, at most eight new registers a clock leaf: 1487 cells added (1326 patch cells, 61 new registers), 247 removed, none moved, 2578 nets routed again",34.5,0,10.4,none,0,7274,193694
top-repair-2,fergana_t1,eco,"release 1.7: release 1.6's repairs and the header builder's body requests sent ahead with a 15-word packet queue patched at registers onto top-area-10 with tile-repair-2's views, setup repaired on the placement with 11 ps in hand: 3094 cells added (2695 patch cells, 347 new registers), 1557 removed, none moved, 6824 nets routed again",8.4,0,5.0,none,0,105112,729557
tile-repair-3,t1_tile,eco,"release 1.7: tile-repair-2's patch with every endpoint that the patterns find equal proved by an AIG prover and the 72 readback endpoints it does not show equal copied whole: 1816 cells added (1669 patch cells with 61 new registers, 147 repair cells), 565 removed, none moved, 3097 nets routed again",25.9,0,9.1,none,0,7277,193568
top-repair-3,fergana_t1,eco,"release 1.7: top-repair-2's patch (unchanged by the prover) with tile-repair-3's views: 3134 cells added (2710 patch cells with 347 new registers, 424 repair cells), 1559 removed, none moved, 6714 nets routed again",8.5,0,5.0,none,0,105115,729554
