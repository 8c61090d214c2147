run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
001,2026-12-25,b085a25,synth,0.000,,,,,17328
001,2026-12-25,b085a25,global-place,-0.210,-41.866,,0.099,,18671
001,2026-12-25,b085a25,place,0.019,0.000,0.029,,,18697
002,2026-12-25,07fbd46,synth,0.003,,,,,17352
002,2026-12-25,07fbd46,global-place,-0.083,-5.661,,0.099,,18693
002,2026-12-25,07fbd46,place,0.045,0.000,0.024,,,18752
003,2026-12-25,2326098,synth,0.002,,,,,17487
003,2026-12-25,2326098,global-place,-0.142,-29.390,,0.100,,18830
003,2026-12-25,2326098,place,0.017,0.000,0.028,,,18879
004,2026-12-25,740711b,synth,0.000,,,,,17236
004,2026-12-25,740711b,global-place,-0.164,-38.626,,0.100,,18586
004,2026-12-25,740711b,place,0.018,0.000,0.024,,,18607
005,2026-12-25,78c222a,cts,0.025,0.000,0.010,,,18828
005,2026-12-25,78c222a,global-route,0.021,0.000,0.010,0,,18920
005,2026-12-25,78c222a,route,0.026,0.000,0.010,0,0,18920
005,2026-12-25,78c222a,eco,0.027,0.000,0.012,0,0,18997
006,2026-12-25,802f35c,route,0.026,0.000,0.010,0,0,18920
007,2026-12-25,ef7ec30,route,0.027,0.000,0.009,0,0,18925
008,2026-12-25,920706e,signoff,0.023,0.000,0.008,0,0,18765
009,2026-12-25,4f3ec8c,route,0.027,0.000,0.010,0,0,18919
010,2026-12-25,1c3cf4a,signoff,0.023,0.000,0.008,0,0,18765
011,2026-12-25,f304d13,global-place,-0.114,-28.528,,0.099,,18596
011,2026-12-25,f304d13,place,0.013,0.000,0.024,,,18617
012,2026-12-25,f304d13,global-place,-0.124,-15.938,,0.099,,18608
012,2026-12-25,f304d13,place,-0.009,-0.055,0.028,,,18622
013,2026-12-25,a5e8f18,signoff,0.023,0.000,0.008,0,0,18765
014,2026-12-25,94e1486,signoff,0.023,0.000,0.008,0,0,18765
015,2026-12-25,100e758,eco,0.023,0.000,0.008,0,0,18767
016,2026-12-25,cdd56f9,signoff,0.023,0.000,0.008,0,0,18765
016,2026-12-25,cdd56f9,eco,0.023,0.000,0.008,0,0,18767
017,2026-12-25,253761f,eco,0.023,0.000,0.008,0,0,18767
018,2026-12-25,a1b87d9,synth,0.001,,,,,17427
018,2026-12-25,a1b87d9,place,0.016,0.000,0.017,,,18792
018,2026-12-25,a1b87d9,signoff,0.027,0.000,0.006,0,0,18898
019,2026-12-25,2ee181a,place,0.012,0.000,,,,
019,2026-12-25,2ee181a,signoff,0.026,0.000,0.008,0,0,18945
019,2026-12-25,5eea7d7,route,0.023,0.000,0.006,0,0,
020,2026-12-25,6724fa1,signoff,0.023,0.000,0.008,0,0,18765
020,2026-12-25,6724fa1,eco,0.023,0.000,0.008,0,0,18767
020,2026-12-25,6724fa1,signoff,0.026,0.000,0.008,0,0,18945
021,2026-12-25,160c359,route,0.019,0.000,0.008,0,0,
021,2026-12-25,fd1e4a1,signoff,0.025,0.000,0.007,0,0,18947
022,2026-12-25,1060388,signoff,0.023,0.000,0.008,0,0,18765
022,2026-12-25,1060388,eco,0.023,0.000,0.008,0,0,18767
022,2026-12-25,1060388,signoff,0.025,0.000,0.007,0,0,18947
023,2026-12-26,339a19e,global-place,0.012,0.000,0.024,,,18976
023,2026-12-26,339a19e,signoff,0.032,0.000,0.005,0,0,19107
024,2026-12-26,af728d4,signoff,0.045,0.000,0.005,1,0,19200
025,2026-12-26,403efda,signoff,0.023,0.000,0.008,0,0,18765
025,2026-12-26,403efda,eco,0.023,0.000,0.008,0,0,18767
025,2026-12-26,403efda,signoff,0.025,0.000,0.007,0,0,18947
025,2026-12-26,403efda,signoff,0.045,0.000,0.005,1,0,19200
027,2026-12-26,5022327,eco,0.032,0.000,0.006,,0,19200
028,2026-12-26,ef459b5,signoff,0.045,0.000,0.005,,0,19200
029,2026-12-26,4d737f6,signoff,0.045,0.000,0.005,,0,19200
030,2026-12-26,f1c801c,global-route,0.021,0.000,0.010,3,,18914
031,2026-12-26,a874715,route,0.023,0.000,0.007,,0,19180
032,2026-12-26,2a7ea22,signoff,0.025,0.000,0.005,4,0,19057
033,2026-12-26,cd80d54,signoff,0.025,0.000,0.005,,0,19057
034,2026-12-26,39a0c06,route,0.047,0.000,0.007,0,0,19239
034,2026-12-26,cd80d54,route,0.021,0.000,0.008,4,0,19196
036,2026-12-26,189833a,route,0.016,0.000,0.010,,0,19689
037,2026-12-26,15d1c97,signoff,0.012,0.000,0.010,,0,19604
038,2026-12-27,15d1c97,signoff,0.012,0.000,0.010,,0,19604
039,2026-12-27,af2beeb,signoff,0.028,0.000,0.010,,0,19636
040,2026-12-27,da2a34c,signoff,0.028,0.000,0.010,,0,19636
