run,date,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct,record
001a,2026-12-25,06e3bae,place,0.64,0.000,-0.278,,,993996,53.68,
001b,2026-12-25,06e3bae,cts,0.03,0.000,0.100,,,1086352,56.72,001-cts-gated-trees.rst
001c,2026-12-25,06e3bae,cts,0.67,0.000,0.100,,,1074154,56.32,001-cts-gated-trees.rst
002a,2026-12-25,06e3bae,groute,-0.38,-0.810,-0.055,5352,,1074154,56.32,002-groute-congestion.rst
002b,2026-12-25,06e3bae,groute,-0.73,-2.170,-0.060,2095,,1069464,56.14,002-groute-congestion.rst
002c,2026-12-25,06e3bae,groute,0.10,0.000,-0.042,675,,1069464,56.17,002-groute-congestion.rst
002d,2026-12-25,06e3bae,groute,-0.38,-0.380,-0.158,570,,1094551,56.99,002-groute-congestion.rst
002e,2026-12-25,06e3bae,groute,0.13,0.000,-0.041,36,,,,002-groute-congestion.rst
002f,2026-12-25,f06d685,groute,0.48,0.000,-0.034,31,,1068985,56.15,002-groute-congestion.rst
003a,2026-12-25,21804f8,droute,1.07,0.000,-0.250,31,0,1069006,56.15,003-route-eco.rst
003b,2026-12-25,21804f8,routed,0.63,0.000,0.063,31,0,1066880,56.08,003-route-eco.rst
004,2026-12-25,21804f8,signoff,0.322,,-0.036,31,0,1066880,56.08,004-signoff-full.rst
005a,2026-12-25,581f0cf,signoff-timing,0.160,,0.025,31,0,1066769,56.07,005-routed-sram-nets.rst
005b,2026-12-25,581f0cf,signoff-timing,-0.615,,0.037,36,0,1077075,56.40,005-routed-sram-nets.rst
005c,2026-12-25,e4efa7d,signoff-timing,0.292,,0.042,36,0,1076123,56.37,005-routed-sram-nets.rst
005d,2026-12-25,e4efa7d,signoff-timing,-0.314,,0.060,81,0,1096043,57.03,005-routed-sram-nets.rst
005e,2026-12-25,e4efa7d,signoff-timing,0.015,,0.044,36,0,1073775,56.30,005-routed-sram-nets.rst
005f,2026-12-25,e4efa7d,signoff-timing,-0.655,,0.033,36,0,1078008,56.43,005-routed-sram-nets.rst
005g,2026-12-25,e4efa7d,signoff-timing,-0.326,,0.018,44,0,1072951,56.27,005-routed-sram-nets.rst
005h,2026-12-25,e4efa7d,signoff-timing,0.199,,-0.040,44,0,1077177,56.41,005-routed-sram-nets.rst
006a,2026-12-25,cc0364d,signoff,0.292,,0.042,36,520,1076123,56.37,006-signoff-make.rst
006b,2026-12-25,1457184,signoff,0.130,,0.026,31,0,1069576,56.16,006-signoff-make.rst
007,2026-12-25,4d065c8,eco-signoff-timing,0.104,,0.091,,0,952141,58.03,007-eco-dev.rst
008a,2026-12-25,21d2c51,groute,-0.38,,,36343,,,,008-three-lane-closure.rst
008b,2026-12-25,21d2c51,groute,,,,26013,,,,008-three-lane-closure.rst
008c,2026-12-25,21d2c51,groute,0.63,0.000,-0.097,402,,912306,56.57,008-three-lane-closure.rst
008d,2026-12-25,21d2c51,signoff-timing,0.157,,0.091,217,0,950377,57.96,008-three-lane-closure.rst
008e,2026-12-25,050c471,signoff-timing,0.198,,0.085,175,0,920066,56.86,008-three-lane-closure.rst
008f,2026-12-25,ac66da7,signoff,0.198,,0.085,175,0,920066,56.86,008-three-lane-closure.rst
009,2026-12-25,8c19873,eco-signoff-timing,0.198,,0.084,,0,921675,56.92,009-eco.rst
010,2026-12-25,810a19f,signoff,0.198,,0.085,175,0,920066,56.86,010-signoff-release.rst
011,2026-12-25,65301a6,signoff,0.198,,0.085,175,0,920066,56.86,011-release-1.1.rst
013,2026-12-25,690e584,signoff,0.355,,0.065,,0,1000210,59.78,013-power-change.rst
014,2026-12-25,81e19b6,signoff,0.007,,0.086,376,0,1006145,60.00,014-release-1.2.rst
015,2026-12-25,7f0dd3a,signoff-timing,0.508,,0.075,134,0,1005568,59.98,015-reset-path.rst
016,2026-12-25,87c9f22,signoff-partial,0.231,,0.073,,0,,,016-spares.rst
017,2026-12-25,e6be653,eco-route,-2.87,-45.030,0.256,,4,,,017-metal-eco.rst
018,2026-12-26,909a68f,signoff,0.344,,0.081,,0,1022376,60.59,018-spare-clock-trees.rst
019,2026-12-26,6b3b897,signoff,0.231,,0.073,215,0,1052907,61.71,019-release-1.3.rst
020,2026-12-26,ddc91d0,groute,0.61,0.000,-0.050,,,1005882,59.99,020-spare-flop-clocks.rst
021a,2026-12-26,aa7a29d,signoff-partial,0.292,,0.074,,,,,021-hold-margins.rst
021b,2026-12-26,aa7a29d,signoff-partial,0.298,,0.033,,,,,021-hold-margins.rst
022a,2026-12-26,ddc91d0,signoff-partial,,,,168,,,,022-sram-ties.rst
022b,2026-12-26,9755d42,signoff-partial,0.368,,0.056,213,,,,022-sram-ties.rst
023a,2026-12-26,9755d42,route,,,,815,0,,,023-net-buffering.rst
023b,2026-12-26,9755d42,signoff-partial,0.384,,0.077,181,0,,,023-net-buffering.rst
024a,2026-12-26,3f34730,signoff,0.158,,0.043,,0,991216,59.46,024-integration.rst
024b,2026-12-26,3f34730,signoff-partial,0.158,,0.043,,,991290,59.46,024-integration.rst
024c,2026-12-26,66d1a32,signoff-partial,0.417,,0.043,,,991992,59.48,024-integration.rst
025,2026-12-26,19f6749,signoff,0.417,,0.043,,0,991992,59.48,025-release-1.4.rst
026a,2026-12-26,87ca158,place,0.61,0.000,-0.668,,,1096028,54.81,026-derivative-sizing.rst
026b,2026-12-26,fc0db79,place,0.57,0.000,,,,,53.54,026-derivative-sizing.rst
026c,2026-12-26,fc0db79,place-failed,,,,,,,,026-derivative-sizing.rst
026d,2026-12-26,06ce764,place-failed,,,,,,,,026-derivative-sizing.rst
028a,2026-12-26,2be6851,signoff-partial,0.378,,0.001,,0,1195400,,028-derivative-closure.rst
028b,2026-12-26,2be6851,eco-failed,-4.29,,,,,,,028-derivative-closure.rst
028c,2026-12-26,2be6851,eco,0.23,,,,,,,028-derivative-closure.rst
028d,2026-12-26,c2d3742,signoff-partial,0.464,,0.052,,0,1197700,,028-derivative-closure.rst
029,2026-12-26,44e4ae8,signoff,0.464,,0.052,,0,1197729,56.62,029-release-1.5.rst
030,2026-12-26,e8f84b2,timing-only,-0.475,-107.67,0.043,,,,,030-grade-timing.rst
031a,2026-12-26,78b5284+,place-failed,,,,,,,,031-grade-layout.rst
031b,2026-12-26,78b5284+,place,-0.11,-0.160,,,,920492,56.87,031-grade-layout.rst
031c,2026-12-26,78b5284+,groute,-0.10,-0.140,-0.056,948,,1010276,60.15,031-grade-layout.rst
031d-1,2026-12-26,78b5284+,groute,-0.94,-1.120,-0.098,298,,,,031-grade-layout.rst
031d-2,2026-12-26,78b5284+,route,-0.69,-7.340,0.083,290,0,,,031-grade-layout.rst
031e,2026-12-26,78b5284+,eco,-2.98,-69.110,0.033,,,,,031-grade-layout.rst
031f,2026-12-26,78b5284+,route,-1.26,-6.320,0.055,301,,,,031-grade-layout.rst
031g,2026-12-26,77faa0a+,place,,,,,,,,031-grade-layout.rst
031h,2026-12-26,77faa0a+,place,,,,,,,,031-grade-layout.rst
031i,2026-12-26,77faa0a+,place-failed,,,,,,,,031-grade-layout.rst
031j,2026-12-26,77faa0a+,place,,,,,,,,031-grade-layout.rst
031k,2026-12-26,77faa0a+,place,0.17,0.000,,,,,,031-grade-layout.rst
031l,2026-12-26,7275753,route,-3.09,-55.090,-0.055,1267,0,,,031-grade-layout.rst
032a,2026-12-26,14fad5a+,route,-0.51,-7.910,-0.061,66,0,,,032-grade-closure.rst
032a-6,2026-12-26,14fad5a+,signoff-partial,-1.005,-19.38,0.029,66,0,,,032-grade-closure.rst
032b,2026-12-26,14fad5a+,route,-1.50,-38.440,-0.059,727,,,,032-grade-closure.rst
032c,2026-12-26,14fad5a+,route,-0.87,-12.330,-0.058,597,,,,032-grade-closure.rst
032d,2026-12-26,14fad5a+,place-failed,,,,,,,,032-grade-closure.rst
032e,2026-12-26,14fad5a+,route-failed,-1.30,-16.390,,3246,,,,032-grade-closure.rst
032f,2026-12-26,14fad5a+,eco-stopped,,,,,30,,,032-grade-closure.rst
032g,2026-12-26,14fad5a+,route,-1.11,-55.680,0.071,3626,,,,032-grade-closure.rst
032h,2026-12-26,14fad5a+,route-stopped,,,,66,,,,032-grade-closure.rst
032i,2026-12-26,14fad5a+,signoff-partial,-1.099,-27.36,-0.031,312,0,,,032-grade-closure.rst
032j,2026-12-26,14fad5a+,route,-4.34,-70.130,-0.203,4555,,,,032-grade-closure.rst
032k,2026-12-26,14fad5a+,route-failed,-0.60,-6.610,,640,50,,,032-grade-closure.rst
032l,2026-12-26,f068d61,route,-0.85,-22.820,-0.087,312,0,1022904,60.61,032-grade-closure.rst
032l-signoff,2026-12-26,f068d61,signoff,-0.910,-26.38,-0.207,312,0,,,032-grade-closure.rst
032m,2026-12-26,97e80ed,route,-0.70,-5.280,0.052,212,0,,,032-grade-closure.rst
032n,2026-12-26,97e80ed+,route,-0.82,-18.010,0.061,244,0,,,032-grade-closure.rst
032o,2026-12-26,b8cbeb7,eco,-1.69,-78.010,-0.086,,,,,032-grade-closure.rst
034a,2026-12-27,dfd649a,place-failed,,,,,,,,034-release-1.7.rst
034b,2026-12-27,f9270dd,route,0.40,0.000,0.071,,0,1005412,59.97,034-release-1.7.rst
034c,2026-12-27,bea0a49,route,0.39,0.000,0.100,,0,1208173,56.94,034-release-1.7.rst
034d,2026-12-27,f743b69,eco,0.44,0.000,0.069,,0,1015117,60.33,034-release-1.7.rst
034e,2026-12-27,f4d051a,eco,0.44,0.000,0.068,,0,,,034-release-1.7.rst
034f,2026-12-27,3b8582d,eco,0.40,0.000,0.070,,0,,,034-release-1.7.rst
034g,2026-12-27,3b8582d,eco,0.39,0.000,0.100,,0,,,034-release-1.7.rst
034h,2026-12-27,e90f112,signoff,0.37,0.000,0.056,,0,1208173,56.94,034-release-1.7.rst
034i,2026-12-27,e90f112+,route,-0.09,-0.100,0.100,,0,,,034-release-1.7.rst
034j,2026-12-27,e90f112+,route,,,,,,,,034-release-1.7.rst
034k,2026-12-27,e90f112+,route,0.39,0.000,,,0,,,034-release-1.7.rst
034l,2026-12-27,ef88e7e,signoff,0.39,0.000,0.043,,0,1005412,59.97,034-release-1.7.rst
035a,2026-12-27,59c8f6e,route,0.42,0.000,0.072,,0,1011174,60.18,035-release-1.8.rst
035b,2026-12-27,59c8f6e,route,0.41,0.000,0.100,,0,1206814,56.90,035-release-1.8.rst
035c,2026-12-27,418ec1e,eco,0.42,0.000,0.069,,0,,,035-release-1.8.rst
035d,2026-12-27,418ec1e,eco,0.41,0.000,0.100,,0,,,035-release-1.8.rst
035e,2026-12-27,99df65b+,eco,0.40,0.000,0.073,,0,,,035-release-1.8.rst
035f,2026-12-27,99df65b+,eco,0.33,0.000,0.073,,0,,,035-release-1.8.rst
035g,2026-12-27,0a4d7e0,eco,0.33,0.000,0.073,,0,,,035-release-1.8.rst
035h,2026-12-27,dd5ff10,signoff,,,,,,,,035-release-1.8.rst
035i,2026-12-27,6ec398d,route,0.41,0.000,0.073,,0,1007213,60.04,035-release-1.8.rst
035j,2026-12-27,6ec398d,eco,0.34,0.000,0.073,,0,,,035-release-1.8.rst
035k,2026-12-27,8c80501,signoff,0.38,0.000,0.041,,0,1007213,60.04,035-release-1.8.rst
035l,2026-12-27,8c80501,signoff,0.38,0.000,0.037,,0,,,035-release-1.8.rst
