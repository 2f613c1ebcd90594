run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,instances
001-first-synthesis,1272417,synth,,,,,,8516,51333
001-first-synthesis,ff0badd,synth,,,,,,4100,27030
001-first-synthesis,ff0badd,synth,,,,,,9759,59085
002-notch-pins,ff0badd,grt,,,,7670,,,
002-notch-pins,ff0badd,grt,2.0,0.0,9.9,37,,,80118
002-notch-pins,ff0badd,route,,,,,160,,80118
002-notch-pins,ff0badd,grt,-15.8,-343.9,10.5,,,,
002-notch-pins,ff0badd,route,,,,,2,,
002-notch-pins,ff0badd,route,,,,,79,,
003-macro-clocks,1272417,cts,2.7,0.0,-102.3,,,,59177
003-macro-clocks,1272417,cts,-146.6,-18666.3,-264.7,,,,63893
003-macro-clocks,1272417,cts,-153.7,-8900.3,9.5,,,,72230
003-macro-clocks,1272417,cts,5.4,0.0,9.8,,,,67258
004-first-placement,2469cce,place,-81.8,-1785.0,-6.5,,,11763,65876
004-first-placement,2469cce,cts,10.0,0.0,9.7,,,13019,78775
004-first-placement,2469cce,grt,5.7,0.0,9.6,84,,13350,82538
004-first-placement,2469cce,route,,,,,0,13350,82538
005-synthesis-effort,2469cce,place,-47.6,-1683.1,-3.3,,,11527,63739
005-synthesis-effort,2469cce,place,-54.2,-441.5,-5.9,,,11586,64291
005-synthesis-effort,2469cce,cts,4.7,0.0,9.1,,,12776,76280
005-synthesis-effort,2469cce,grt,-11.7,-11.7,10.0,42,,13047,79316
005-synthesis-effort,2469cce,route,,,,,0,13047,79316
006-supply-grid,2469cce,place,-46.9,-1620.7,-3.5,,,11527,63739
006-supply-grid,2469cce,cts,8.3,0.0,10.0,,,12755,76670
006-supply-grid,2469cce,grt,-0.5,-0.5,9.0,48,,13041,80084
006-supply-grid,2469cce,route,,,,,0,13041,80084
007-placement-repair-and-outline,2469cce,place,-127.8,-3685.1,-7.9,,,11526,63767
007-placement-repair-and-outline,2469cce,cts,13.0,0.0,10.0,,,12787,76697
007-placement-repair-and-outline,2469cce,grt,8.3,0.0,9.1,22,,13065,79819
007-placement-repair-and-outline,2469cce,route,,,,,0,13065,79819
007-placement-repair-and-outline,2469cce,place,13.7,0.0,-3.2,,,11319,63772
007-placement-repair-and-outline,2469cce,cts,14.6,0.0,9.3,,,12427,75577
007-placement-repair-and-outline,2469cce,grt,8.4,0.0,10.0,43,,12702,78340
007-placement-repair-and-outline,2469cce,route,,,,,0,12702,78340
007-placement-repair-and-outline,2469cce,place,17.5,0.0,-8.6,,,11253,63634
007-placement-repair-and-outline,2469cce,cts,12.2,0.0,10.0,,,12452,75827
007-placement-repair-and-outline,2469cce,grt,9.5,0.0,9.5,40,,12685,78268
007-placement-repair-and-outline,2469cce,route,,,,,342,12685,78268
007-placement-repair-and-outline,2469cce,route,,,,,4,,
007-placement-repair-and-outline,2469cce,place,14.2,0.0,-3.6,,,11267,63992
007-placement-repair-and-outline,2469cce,cts,13.4,0.0,10.0,,,12478,76282
007-placement-repair-and-outline,2469cce,grt,6.7,0.0,8.8,76,,12655,78124
007-placement-repair-and-outline,2469cce,route,,,,,0,12655,78124
008-scan-flop-sizing,2469cce,place,16.7,0.0,0.4,,,11284,64135
008-scan-flop-sizing,2469cce,cts,13.0,0.0,10.0,,,12529,76792
008-scan-flop-sizing,2469cce,grt,1.1,0.0,9.5,22,,12659,78042
008-scan-flop-sizing,2469cce,route,,,,,0,12659,78042
008-scan-flop-sizing,2469cce,place,17.8,0.0,-0.9,,,11625,64622
008-scan-flop-sizing,2469cce,cts,4.6,0.0,9.1,,,12757,76339
008-scan-flop-sizing,2469cce,grt,-6.3,-6.3,9.3,33,,12986,78709
008-scan-flop-sizing,2469cce,route,,,,,0,12986,78709
008-scan-flop-sizing,2469cce,place,19.3,0.0,-1.6,,,11552,63488
008-scan-flop-sizing,2469cce,cts,13.0,0.0,9.8,,,12574,74068
008-scan-flop-sizing,2469cce,grt,10.7,0.0,10.1,27,,12818,76506
008-scan-flop-sizing,2469cce,route,,,,,0,12818,76506
009-kit-cells-allowed,daf1ece,place,1.4,0.0,-3.8,,,,65153
009-kit-cells-allowed,daf1ece,cts,13.5,0.0,10.0,,,,76204
009-kit-cells-allowed,daf1ece,grt,8.3,0.0,10.7,48,,13112,79129
009-kit-cells-allowed,daf1ece,route,,,,,0,13112,79129
011-ir-drop,634fa3c,place,-0.2,-0.2,-4.0,,,11886,65284
011-ir-drop,634fa3c,cts,12.7,0.0,10.0,,,12292,76538
011-ir-drop,634fa3c,grt,9.9,0.0,9.3,84,,13303,79796
011-ir-drop,634fa3c,route,,,,,0,13303,79796
015-kit-update-eco,8f8c410,eco-start,7.4,0.0,3.0,,0,13155,79796
015-kit-update-eco,8f8c410,eco,2.1,0.0,3.0,,0,13144,79807
016-closure-at-locked-outline,dc22b0f,grt,4.4,0.0,10.0,36,,13166,79018
016-closure-at-locked-outline,dc22b0f,route,7.4,0.0,11.2,,0,13166,81345
018-eco-of-record,dc22b0f,eco-start,2.3,0.0,11.3,,0,13166,81345
018-eco-of-record,dc22b0f,eco,4.2,0.0,3.3,,0,13159,81367
023-nvme-metal-eco,b7bba2d,nvme,4.2,0.0,3.3,,0,13159,81367
024-release-1.1,758f33d,signoff,10.1,0.0,4.2,,0,13159,81367
025-power-breakdown,e248ded,power,,,,,,,81345
026-respin-layout,35979b8,respin,10.8,0.0,14.4,2,0,13436,83622
027-respin-signoff-record,af68166,signoff,9.5,0.0,14.9,2,0,13436,83622
028-release-2.0,179ae5e,signoff,9.5,0.0,14.9,2,0,13436,83622
029-overflow-tries,179ae5e,grt,9.9,0.0,,1,,,82276
030-path-record-640,1364851,timing,-59.7,-21463.9,14.4,,,13436,83622
031-fast-layout,a891968,fast,9.2,0.0,11.0,6,0,13242,81473
032-fast-signoff-record,2e7c352,signoff,14.4,0.0,10.5,6,0,13242,81473
033-standard-grade,2e7c352,timing,42.4,0.0,11.0,,,13242,81473
034-release-3.0,52cd41a,signoff,14.4,0.0,10.5,6,0,13242,81473
035-fast-overflow-traced,52cd41a,grt,,,,6,,,78645
036-rect-height,94b6658,place,-6.2,-16.6,1.5,,,11923,
037-rect-layout,c1439bb,route,8.9,0.0,9.8,7,0,,
038-rect-signoff-record,c651e4c,signoff,9.2,0.0,10.0,7,0,13405,84219
039-rect-placed-power,55e3c9e,place,,,,,,11923,66322
040-release-4.0,55e3c9e,signoff,9.2,0.0,10.0,7,0,13405,84219
041-rect-trial-a,36e234e,eco,14.1,0.0,9.0,13,0,13696,85868
041-rect-trial-b,36e234e,eco,8.3,0.0,10.1,37,0,13609,85132
041-release-4.1,f933e22,signoff,8.5,0.0,10.1,14,0,13315,81907
043-rect-mutant-27,eea59de,signoff,,,,,,,
042-release-4.1,f933e22,signoff,8.5,0.0,10.1,14,0,13315,81907
044-rect-trial-b,dde5a8d,eco,13.0,0.0,10.5,109,0,13830,87523
044-rect-trial-c,dde5a8d,eco,5.0,0.0,10.7,118,0,13759,87071
044-rect-trial-d,dde5a8d,eco,2.7,0.0,9.6,20,0,13803,87022
044-rect-trial-e,dde5a8d,eco,11.0,0.0,10.6,21,0,13791,86619
044-rect-trial-f,26f6d70,eco,3.3,0.0,10.3,17,0,13885,87793
044-rect-trial-s,26f6d70,eco,10.2,0.0,10.9,369,0,13849,87290
044-release-4.2,01ca1fa,signoff,13.2,0.0,11.3,298,0,13649,85286
046-release-4.3,0e7c8dd,signoff,16.3,0.0,10.1,16,0,13275,78163
047-release-4.3,3a0c549,signoff,16.3,0.0,10.1,16,0,13275,78163
