stage,run,WNS,TNS,hold,overflow,DRC count,area
cts,ste_partition tracks doubled,0.688,0.000,0.036,,,497781
grt,ste_partition tracks doubled,0.872,0.000,0.046,20,,500486
route,ste_partition tracks doubled,,,,,stopped on shorted pin pairs,
cts,ste_partition tracks realigned,0.767,0.000,0.036,,,497314
grt,ste_partition tracks realigned,1.159,0.000,0.051,0,,499885
route,ste_partition tracks realigned,0.713,0.000,0.027,,0,499902
signoff,ste_partition tracks realigned,0.707,0.000,0.027,,,
cts,ste_partition port buffers,0.810,0.000,0.039,,,498985
grt,ste_partition port buffers,0.930,0.000,0.082,0,,500461
route,ste_partition port buffers,0.769,0.000,0.083,,0,500461
signoff,ste_partition port buffers,0.823,0.000,0.079,,,
cts,ste_partition skew 0.10 ns,0.988,0.000,0.060,,,500515
grt,ste_partition skew 0.10 ns,0.985,0.000,0.075,0,,501399
route,ste_partition skew 0.10 ns,0.757,0.000,0.069,,0,501399
finish,ste_partition skew 0.10 ns,0.757,0.000,0.069,,0,501399
signoff,ste_partition skew 0.10 ns,0.771,0.000,0.065,,,
eco,ste_partition 7.6 ns trial,-0.105,-0.371,0.083,,,500461
eco,ste_partition 7.6 ns trial after,0.049,0.000,0.092,,0,500722
cts,ste_top trial,0.328,0.000,0.119,,,312157
grt,ste_top trial,0.400,0.000,0.117,1,,315795
route,ste_top trial,0.234,0.000,0.114,,0,315941
cts,ste_partition one track pattern,0.597,0.000,0.050,,,494400
grt,ste_partition one track pattern,0.710,0.000,0.095,0,,496436
route,ste_partition one track pattern,0.584,0.000,0.064,,0,496436
finish,ste_partition one track pattern,0.584,0.000,0.064,,0,496436
grt,ste_top mouth 120 um,,,,1,,
cts,ste_top back end hold margin 0.03,0.265,0.000,0.030,,,315753
grt,ste_top back end hold margin 0.03,0.190,0.000,0.030,0,,320396
route,ste_top back end hold margin 0.03,0.272,0.000,0.035,,0,320412
signoff,ste_top back end hold margin 0.03,0.279,0.000,0.025,,,
cts,ste_top back end,0.265,0.000,0.050,,,316203
grt,ste_top back end,0.187,0.000,0.050,0,,321093
route,ste_top back end,0.274,0.000,0.045,,0,321120
finish,ste_top back end,0.274,0.000,0.045,,0,321120
signoff,ste_top back end,0.282,0.000,0.033,,,
cts,ste_partition outline at 52%,0.777,0.000,0.045,,,496694
grt,ste_partition outline at 52%,0.925,0.000,0.082,0,,498820
route,ste_partition outline at 52%,0.803,0.000,0.069,,0,498842
cts,ste_top outline at 52%,0.397,0.000,0.050,,,313904
grt,ste_top outline at 52%,0.538,0.000,0.050,0,,317197
route,ste_top outline at 52%,0.425,0.000,0.050,,0,317219
grt,ste_top grid fed from the partitions' straps,0.467,0.000,0.060,0,,322083
route,ste_top grid fed from the partitions' straps,0.450,0.000,0.088,,0,322089
route,ste_partition straps to the outline,0.803,0.000,0.069,,0,498842
cts,ste_top port buffers held,0.260,0.000,0.050,,,320477
grt,ste_top port buffers held,0.370,0.000,0.066,0,,323460
route,ste_top port buffers held,0.085,0.000,0.084,,0,
signoff,ste_partition final,0.908,0.000,0.069,,0,498842
signoff,ste_top first final (port_buffers failed),0.465,0.000,0.085,,0,322090
signoff,ste_partition release 1.0 (own bench first),0.885,0.000,0.077,,0,498407
signoff,ste_top release 1.0,0.463,0.000,0.035,,0,320864
eco,ste_top gated count round 1 (three sinks a leaf),0.284,0.000,0.035,,0,334104
eco,ste_top gated count (two sinks a leaf),0.444,0.000,0.038,,0,334218
signoff,ste_top-gated_count release 1.1,0.464,0.000,0.036,,0,334218
signoff,ste_partition release 1.2 (layout of 1.1; new benches),0.885,0.000,0.077,,0,498407
signoff,ste_top release 1.2 (layout of 1.0; new benches),0.463,0.000,0.035,,0,320864
signoff,ste_top-gated_count release 1.2 (layout of 1.1; new benches),0.464,0.000,0.036,,0,334218
grt,ste_top 8.0 ns first build (read registers adrift),0.064,0.000,0.050,3,,334592
grt,ste_top 8.0 ns read registers under their pins,0.253,0.000,0.061,0,,336471
grt,ste_top 8.0 ns release 1.x pins before the scan_en exception,0.136,0.000,0.055,3,,
route,ste_partition release 2.0 (8.0 ns),0.614,0.000,0.078,0,0,502658
route,ste_top release 2.0 (8.0 ns),0.326,0.000,0.117,0,0,343597
signoff,ste_partition_125 release 2.0,0.706,0.000,0.053,,0,502658
signoff,ste_top_125 release 2.0,0.334,0.000,0.127,,0,343597
eco,ste_top change first trial (count's end in the parser's east cluster; changed nets on Metal2 to Metal5 only: 112 nets rerouted),-0.395,,,,0,343597
eco,ste_top change release 2.1 (count bits +0.356 ns; 36 nets rerouted),0.326,0.000,0.118,0,0,343597
grt,ste_top gated at 0.60 density (one edge after repair),,,,1,,
grt,ste_top gates open in reset at 0.50 density (mouths 300 um),,,,14,,
grt,ste_top gates open in reset at 0.50 density (mouths 400 um),,,,9,,
grt,ste_top release 3.0 (0.55 density; horizontal layers 0.10),0.433,0.000,0.103,0,,303346
grt,ste_partition release 3.0,0.697,0.000,0.059,0,,482783
route,ste_partition release 3.0 (8.0 ns),0.583,0.000,0.058,0,0,482794
route,ste_top release 3.0 (8.0 ns),0.416,0.000,0.085,0,0,303362
signoff,ste_partition_125 release 3.0,0.649,0.000,0.049,,0,482794
signoff,ste_top_125 release 3.0,0.412,0.000,0.090,,0,303362
route,ste_partition release 4.0 first layout (platform wire RC),0.615,0.000,0.048,0,0,497824
route,ste_top release 4.0 first layout (platform wire RC),0.561,0.000,0.090,0,0,319815
route,ste_top release 4.0 wire RC fitted to the extraction,0.502,0.000,0.097,0,0,318317
grt,ste_partition release 4.0 BIST clocks gated (density 0.60),0.525,0.000,0.056,1,,
grt,ste_partition release 4.0 Metal4 share 0.12,0.525,0.000,0.056,2,,
grt,ste_partition release 4.0 Metal2 share 0.60,,,,1,,
route,ste_partition release 4.0 density 0.58,0.769,0.000,0.057,0,0,500965
route,ste_partition release 4.0 tree clusters 130 um,0.795,0.000,0.069,0,0,
route,ste_partition release 4.0 gates shut in the hold,0.765,0.000,0.068,0,0,495384
route,ste_top release 4.0 gates shut in the hold,0.518,0.000,0.086,0,0,319646
route,ste_partition release 4.0 (record),0.765,0.000,0.068,0,0,495384
route,ste_top release 4.0 (record),0.503,0.000,0.090,0,0,322459
signoff,ste_partition_125 release 4.0,0.773,0.000,0.056,,0,495384
signoff,ste_top_125 release 4.0,0.490,0.000,0.084,,0,322459
grt,ste_partition observe points (density 0.58),0.371,0.000,0.054,1,,503748
grt,ste_partition observe points fenced at the macros (density 0.58),,,,1,,
route,ste_partition observe points density 0.57,0.694,0.000,0.072,0,0,502005
route,ste_top observe points,0.528,0.000,0.075,0,0,325725
grt,ste_top observe points hold margin 0.11,,,,1,,
signoff,ste_partition_125 observe points (slack and electrical only),0.946,0.000,0.075,,,502005
signoff,ste_top_125 observe points (slack and electrical only),0.522,0.000,0.087,,,325725
grt,ste_partition observe trees regrouped (density 0.57),0.525,0.000,0.070,1,,505844
route,ste_partition observe trees regrouped density 0.56,0.810,0.000,0.049,0,0,503242
grt,ste_top observe trees regrouped,,,,1,,
grt,ste_top observe cells under the store pins,,,,1,,
grt,ste_partition observe points density 0.58 routability-driven (power trial),0.456,0.000,0.052,1,,505967
route,ste_partition observe points density 0.58 routability-driven Metal2 held back 0.60 (power trial: workload 141.17 mW),0.646,0.000,0.051,0,0,503387
route,ste_partition observe flops on the BIST clocks (power trial: workload 141.67 mW),,,,0,0,
route,ste_top observe points density 0.54 (dev build: workload 141.12 mW),0.454,0.000,0.092,0,0,327298
signoff,ste_partition_125 release 5.0,0.966,0.000,0.044,,0,503242
signoff,ste_top_125 release 5.0,0.453,0.000,0.085,,0,327298
