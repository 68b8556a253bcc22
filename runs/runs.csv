run,id,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
1,tile-entries-trial,synthesis,,,,,,3494.9,19977
2,tile-place-band-leak,placement,68.6,0.0,18.6,0.0999,,4310.2,22813
3,tile-place-first,placement,80.2,0.0,21.3,0.0992,,4301.8,22837
4,tile-early-signoff,placement,,,,,,4188.2,21093
5,tile-place-reset-path,placement,10.3,0.0,19.3,0.0987,,4393.2,23708
6,tile-place-scan-trees,placement,40.0,0.0,18.4,0.0987,,4188.2,21093
7,top-synth-first,synthesis,,,,,,6535.7,23986
8,top-place-first,placement,-399.3,-68625.2,34.7,0.0970,,,
9,top-place-drain-free,placement,-395.3,-6757.4,35.7,0.0970,,,
10,top-place-final,placement,15.9,0.0,24.2,0.0953,,5930.1,38726
11,top-early-signoff,synthesis,,,,,,6535.7,23986
12,tile-views-placed,placement,2.0,0.0,20.6,0.0960,,4186.3,21101
13,tile-cts-first,clock tree,32.0,0.0,6.9,,,4391.4,22010
14,tile-route-first,detailed route,40.7,0.0,6.3,0,0,4418.0,22353
15,tile-signoff-first,sign-off,48.6,0.0,5.6,0,0,4418.0,22353
16,tile-hold-margin,detailed route,41.3,0.0,8.9,0,0,4453.0,22807
17,tile-signoff-second,sign-off,50.9,0.0,8.7,0,0,4453.0,22807
18,top-cts-first,clock tree,16.3,0.0,10.0,,,5815.4,38435
19,top-route-first,detailed route,39.3,0.0,4.3,3,0,6154.3,42610
20,top-signoff-first,sign-off,46.8,0.0,1.9,3,16,6154.3,42610
21,top-signoff-second,sign-off,36.7,0.0,2.9,2,12,6123.5,42183
22,top-abstract-keepout,detailed route,23.5,0.0,4.8,2,0,6015.9,41203
23,tile-signoff-third,sign-off,50.9,0.0,8.7,0,0,4453.0,22807
24,top-signoff-third,sign-off,30.7,0.0,1.7,2,0,6015.9,41203
25,tile-signoff-fourth,sign-off,50.9,0.0,8.7,0,0,4453.0,22807
26,top-signoff-fourth,sign-off,30.7,0.0,1.7,2,0,6015.9,41203
27,tile-signoff-bench12,sign-off,50.9,0.0,8.7,0,0,4453.0,22807
28,top-spine-fields,synthesis,,,,,,5914.0,20313
29,tile-ir-clock-straps,detailed route,48.6,0.0,9.0,0,0,4449.5,22891
30,top-spine-layout,sign-off,47.7,0.0,4.3,0,0,4955.9,30221
31,mutants-sharper,mutants,,,,,,,
32,tile-signoff-fifth,sign-off,51.0,0.0,8.7,0,0,4449.5,22891
33,top-ir-sram-grid,detailed route,5.3,0.0,4.1,1,0,,
34,top-ir-cluster,detailed route,5.3,0.0,4.1,1,0,,
35,top-ir-outer-sides,detailed route,18.3,0.0,4.1,,0,,
36,clean-signoff,sign-off,25.9,0.0,3.8,0,0,4982.8,34173
37,release-1.0,sign-off,25.9,0.0,3.8,0,0,4982.8,34173
38,eco-tile-first,ECO sign-off checks,35.5,0.0,9.5,,0,4451.0,22908
39,eco-top-first,ECO detailed route,18.3,0.0,4.1,,0,4988.4,34225
40,eco-top-first,ECO sign-off checks,25.9,0.0,3.8,,0,4988.7,34229
41,clean-signoff-1.1,sign-off jlte_tile,51.0,0.0,8.7,0,0,4449.5,22891
42,clean-signoff-1.1,sign-off jlte_top,25.9,0.0,3.8,0,0,4982.8,34173
43,clean-signoff-1.1,sign-off jlte_tile_stop,35.5,0.0,9.5,0,0,4451.0,22908
44,clean-signoff-1.1,sign-off jlte_top_stop,25.9,0.0,3.8,0,0,4988.7,34229
45,release-1.1,release sign-off jlte_tile_stop,35.5,0.0,9.5,0,0,4451.0,22908
46,release-1.1,release sign-off jlte_top_stop,25.9,0.0,3.8,0,0,4988.7,34229
47,clean-signoff-1.1b,sign-off jlte_tile,51.0,0.0,8.7,0,0,4449.5,22891
48,clean-signoff-1.1b,sign-off jlte_top,25.9,0.0,3.8,0,0,4982.8,34173
49,clean-signoff-1.1b,sign-off jlte_tile_stop,35.5,0.0,9.5,0,0,4451.0,22908
50,clean-signoff-1.1b,sign-off jlte_top_stop,25.9,0.0,3.8,0,0,4988.7,34229
51,release-1.1b,release sign-off jlte_tile,51.0,0.0,8.7,0,0,4449.5,22891
52,release-1.1b,release sign-off jlte_top,25.9,0.0,3.8,0,0,4982.8,34173
53,release-1.1b,release sign-off jlte_tile_stop,35.5,0.0,9.5,0,0,4451.0,22908
54,release-1.1b,release sign-off jlte_top_stop,25.9,0.0,3.8,0,0,4988.7,34229
55,top-cell-origins,cell origins jlte_top_stop,,,,,,,34229
56,top-compact-floorplan,global route trial A (150 rows),1.4,0.0,4.3,18,,,36557
57,top-compact-floorplan,global route trial C (169 rows turned SRAMs),18.9,0.0,4.3,4,,,26538
58,top-compact-floorplan,detailed route trial C (169 rows turned SRAMs),,,,,1230,,
59,top-compact-floorplan,global route trial U1 (upright SRAMs in the middle),,,,5442,,,
60,top-compact-floorplan,detailed route trial E1 (SRAM pairs at the ends),27.4,0.0,4.1,0,0,,26302
61,top-compact-signoff,sign-off jlte_top_compact (commit 3a8142b),36.0,0.0,1.5,0,0,4255.5,26302
62,top-compact-signoff,sign-off jlte_top_compact (commit 0b764b8),27.6,0.0,12.9,0,0,4357.1,27453
63,top-compact-signoff,slack and power of jlte_top_compact (commit fd339a7),61.6,0.0,12.3,0,,,27688
64,clean-signoff-2.0,sign-off jlte_tile,51.0,0.0,8.7,0,0,4449.5,22891
65,clean-signoff-2.0,sign-off jlte_top,25.9,0.0,3.8,0,0,4982.8,34173
66,clean-signoff-2.0,sign-off jlte_tile_stop,35.5,0.0,9.5,0,0,4451.0,22908
67,clean-signoff-2.0,sign-off jlte_top_stop,25.9,0.0,3.8,0,0,4988.7,34229
68,clean-signoff-2.0,sign-off jlte_top_compact,61.6,0.0,12.3,0,0,4372.9,27688
69,release-2.0,release sign-off jlte_top_compact,61.6,0.0,12.3,0,0,4372.9,27688
70,clean-signoff-3.0,sign-off jlte_tile,51.0,0.0,8.7,0,0,4449.5,22891
71,clean-signoff-3.0,sign-off jlte_top,25.9,0.0,3.8,0,0,4982.8,34173
72,clean-signoff-3.0,sign-off jlte_tile_stop,35.5,0.0,9.5,0,0,4451.0,22908
73,clean-signoff-3.0,sign-off jlte_top_stop,25.9,0.0,3.8,0,0,4988.7,34229
74,clean-signoff-3.0,sign-off jlte_top_compact,61.6,0.0,12.3,0,0,4372.9,27688
75,clean-signoff-3.0,release sign-off jlte_tile_1200,34.3,0.0,5.7,0,0,4466.6,22748
76,clean-signoff-3.0,release sign-off jlte_top_1200,38.5,0.0,3.7,0,23,4267.2,26720
77,clean-signoff-3.0b,sign-off jlte_tile,51.0,0.0,8.7,0,0,4449.5,22891
78,clean-signoff-3.0b,sign-off jlte_top,25.9,0.0,3.8,0,0,4982.8,34173
79,clean-signoff-3.0b,sign-off jlte_tile_stop,35.5,0.0,9.5,0,0,4451.0,22908
80,clean-signoff-3.0b,sign-off jlte_top_stop,25.9,0.0,3.8,0,0,4988.7,34229
81,clean-signoff-3.0b,sign-off jlte_top_compact,61.6,0.0,12.3,0,0,4372.9,27688
82,clean-signoff-3.0b,release sign-off jlte_tile_1200,34.3,0.0,5.7,0,0,4466.6,22748
83,clean-signoff-3.0b,release sign-off jlte_top_1200,30.8,0.0,6.9,0,0,4334.9,27501
84,lp-trials,layout lp5 route,44.7,0.0,8.2,,0,,26797
85,lp-first-signoff,sign-off jlte_top_lp layout lp3,44.1,0.0,1.8,0,0,4210.6,26788
86,release-2.1-first,sign-off jlte_top_lp,49.5,0.0,5.0,0,0,4213.3,26797
87,clean-signoff-2.1,sign-off jlte_tile,51.0,0.0,8.7,0,0,4449.5,22891
88,clean-signoff-2.1,sign-off jlte_tile_stop,35.5,0.0,9.5,0,0,4451.0,22908
89,clean-signoff-2.1,release sign-off jlte_tile_1200,34.3,0.0,5.7,0,0,4466.6,22748
90,clean-signoff-2.1,sign-off jlte_top,25.9,0.0,3.8,0,0,4982.8,34173
91,clean-signoff-2.1,sign-off jlte_top_stop,25.9,0.0,3.8,0,0,4988.7,34229
92,clean-signoff-2.1,sign-off jlte_top_compact,61.6,0.0,12.3,0,0,4372.9,27688
93,clean-signoff-2.1,release sign-off jlte_top_1200,30.8,0.0,6.9,0,0,4334.9,27501
94,clean-signoff-2.1,release sign-off jlte_top_lp,49.5,0.0,5.0,0,0,4213.3,26797
95,rtl-reset-mends,RTL simulation,,,,,,,
96,virus-window,RTL simulation,,,,,,,
97,signoff-window,route jlte_top_lp (budgets read on extracted wires),-332.0,-202619.4,,0,0,,
98,signoff-window,route jlte_top_lp (budgets read at stage start),71.6,0.0,4.3,0,0,4382.7,27926
99,signoff-window,sign-off jlte_tile,51.0,0.0,8.7,0,0,4449.5,22891
100,signoff-window,sign-off jlte_tile_stop,35.5,0.0,9.5,0,0,4451.0,22908
101,signoff-window,sign-off jlte_tile_1200,34.3,0.0,5.7,0,0,4466.6,22748
102,signoff-window,sign-off jlte_top,14.8,0.0,4.7,0,0,5064.1,34603
103,signoff-window,sign-off jlte_top_stop,14.8,0.0,4.7,0,0,5069.9,34657
104,signoff-window,sign-off jlte_top_compact,81.2,0.0,7.6,0,0,4371.7,27631
105,signoff-window,sign-off jlte_top_1200,42.1,0.0,3.4,0,0,4253.5,26555
106,signoff-window,sign-off jlte_top_lp,77.8,0.0,7.6,0,0,4382.7,27926
107,signoff-sram-m7,route jlte_top (SRAM grid M7 straps every 2.70 um),68.4,0.0,4.4,,0,,
108,signoff-sram-m7,route jlte_top (and rail stubs kept free),14.5,0.0,4.4,,0,,
109,signoff-sram-m7,route jlte_top (and routed hold repeat at 12 ps),14.4,0.0,12.1,1,0,,
110,signoff-sram-m7,sign-off jlte_top,21.5,0.0,3.9,0,0,5169.7,35945
111,signoff-sram-m7,sign-off jlte_top_stop,21.5,0.0,3.9,0,0,5175.4,35998
112,clean-signoff-m7,sign-off jlte_tile,51.0,0.0,8.7,0,0,4449.5,22891
113,clean-signoff-m7,sign-off jlte_tile_stop,35.5,0.0,9.5,0,0,4451.0,22908
114,clean-signoff-m7,sign-off jlte_tile_1200,34.3,0.0,5.7,0,0,4466.6,22748
115,clean-signoff-m7,sign-off jlte_top,21.5,0.0,3.9,0,0,5169.7,35945
116,clean-signoff-m7,sign-off jlte_top_stop,21.5,0.0,3.9,0,0,5175.4,35998
117,clean-signoff-m7,sign-off jlte_top_compact,81.2,0.0,7.6,0,0,4371.7,27631
118,clean-signoff-m7,sign-off jlte_top_1200,42.1,0.0,3.4,0,0,4253.5,26555
119,clean-signoff-m7,sign-off jlte_top_lp,77.8,0.0,7.6,0,0,4382.7,27926
120,release-2.1-cells,global route jlte_top_lp (setup repaired on the paths under the margin alone),31.0,0.0,4.2,0,,4254.3,26776
121,release-2.1-cells,route jlte_top_lp,42.2,0.0,8.1,0,0,4215.2,26795
122,release-2.1-cells,sign-off jlte_top_lp,46.8,0.0,7.3,0,0,4215.2,26795
123,release-2.1-cells,release sign-off jlte_top_compact,81.2,0.0,7.6,0,0,4371.7,27631
124,clean-signoff-2.1b,sign-off jlte_tile,51.0,0.0,8.7,0,0,4449.5,22891
125,clean-signoff-2.1b,sign-off jlte_tile_stop,35.5,0.0,9.5,0,0,4451.0,22908
126,clean-signoff-2.1b,release sign-off jlte_tile_1200,34.3,0.0,5.7,0,0,4466.6,22748
127,clean-signoff-2.1b,sign-off jlte_top,21.5,0.0,3.9,0,0,5169.7,35945
128,clean-signoff-2.1b,sign-off jlte_top_stop,21.5,0.0,3.9,0,0,5175.4,35998
129,clean-signoff-2.1b,release sign-off jlte_top_compact,81.2,0.0,7.6,0,0,4371.7,27631
130,clean-signoff-2.1b,release sign-off jlte_top_1200,42.1,0.0,3.4,0,0,4253.5,26555
131,clean-signoff-2.1b,release sign-off jlte_top_lp,46.8,0.0,7.3,0,0,4215.2,26795
