stage,run,WNS,TNS,hold,overflow,DRC count,area
cts,ste_partition tracks doubled,0.688,0.000,0.036,,,497781
grt,ste_partition tracks doubled,0.872,0.000,0.046,20,,500486
route,ste_partition tracks doubled,,,,,stopped (DRT-0073),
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
