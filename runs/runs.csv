run,commit,stage,mode,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
synth-32,a0df563,synth,,,,,,,8698.1,56812,synth-corr-taps.rst
synth-24,98cf99a,synth,,,,,,,7912.9,51505,synth-corr-taps.rst
place-1,14e7d1a,place,func_25g,5.5,0.0,23.9,,,9158.2,54187,place-1.rst
place-1,14e7d1a,place,func_12g5,121.6,0.0,23.9,,,9158.2,54187,place-1.rst
place-1,14e7d1a,place,scan_shift,-100828.4,-847699415.1,23.9,,,9158.2,54187,place-1.rst
place-2,b20ee9f,place,func_25g,-18.3,-369.7,12.4,,,9455.5,54753,place-2.rst
place-2,b20ee9f,place,func_12g5,120.1,0.0,12.4,,,9455.5,54753,place-2.rst
place-2,b20ee9f,place,scan_shift,-2581.7,-24731.7,12.4,,,9455.5,54753,place-2.rst
cts-1,14e7d1a,cts,func_25g,-103.2,-835.9,-156.4,,,9895.9,61650,cts-1.rst
cts-2,aadf517,cts,func_25g,-27.6,-27.6,10.0,,,9893.4,57955,cts-2.rst
place-3,69b074c,place,func_25g,21.4,0.0,12.4,,,9383.7,53935,cts-2.rst
place-3,69b074c,place,func_12g5,176.6,0.0,12.4,,,9383.7,53935,cts-2.rst
place-3,69b074c,place,scan_shift,-70.2,-129.6,33.3,,,9383.7,53935,cts-2.rst
cts-3,6c4610b,cts,func_25g,-1.8,-7.9,8.6,,,9877.3,57873,route-1.rst
grt-3,6c4610b,grt,func_25g,10.8,0.0,-14.9,0,,9897.7,57962,route-1.rst
route-3,6c4610b,route,func_25g,108.6,0.0,-53.7,,2,9897.7,57962,route-1.rst
place-4,0185ed4,place,func_25g,12.8,0.0,12.5,,,9431.5,54082,route-4.rst
place-4,0185ed4,place,func_12g5,194.0,0.0,12.5,,,9431.5,54082,route-4.rst
place-4,0185ed4,place,scan_shift,-69.2,-127.8,33.3,,,9431.5,54082,route-4.rst
cts-4,0185ed4,cts,func_25g,6.8,0.0,10.0,,,10152.5,60981,route-4.rst
grt-4,0185ed4,grt,func_25g,10.1,0.0,8.9,0,,10249.4,62148,route-4.rst
route-4,0185ed4,route,func_25g,84.5,0.0,-35.6,,0,10249.4,62148,route-4.rst
eco-4,c0cbc07,eco,func_25g,0.7,0.0,-5.3,,0,10298.4,62820,route-4.rst
cts-5,92ae1be,cts,func_25g,12.7,0.0,10.0,,,10157.2,61054,route-5.rst
grt-5,92ae1be,grt,func_25g,9.8,0.0,4.4,0,,10265.4,61984,route-5.rst
route-5,92ae1be,route,func_25g,85.3,0.0,-17.0,,0,10265.4,61984,route-5.rst
eco-5,92ae1be,eco,func_25g,-1.4,-1.4,-8.0,,0,10306.8,62552,route-5.rst
place-6,4a07dec,place,func_25g,-12.0,-270.5,18.0,,,9411.0,54192,route-6.rst
cts-6,b168447,cts,func_25g,-1.0,-4.3,10.0,,,9952.6,58779,route-6.rst
grt-6,b168447,grt,func_25g,-3.5,-3.5,0.9,0,,10073.8,59487,route-6.rst
route-6,b168447,route,func_25g,0.1,0.0,-6.9,,0,10073.8,59487,route-6.rst
eco-6,b168447,eco,func_25g,-4.35,-18.5,6.8,,0,10086.5,59658,route-6.rst
cts-7,38bad39,cts,func_25g,-1.2,-6.1,10.0,,,9952.7,58781,route-7.rst
grt-7,38bad39,grt,func_25g,-3.5,-3.5,0.9,0,,10073.8,59487,route-7.rst
route-7,38bad39,route,func_25g,0.1,0.0,-6.9,,0,10073.8,59487,route-7.rst
eco-7,3a62656,eco,func_25g,9.8,0.0,6.8,,0,10087.8,59661,route-7.rst
signoff-release-1.0,eff7237,signoff,func_25g,9.779,0.0,1.272,,0,10088,59661,release-1.0.rst
cts-8,0dda4a6,cts,func_25g,16.7,0.0,10.0,,,9992.5,58997,route-8.rst
grt-8,0dda4a6,grt,func_25g,10.6,0.0,-15.8,0,,10120.2,59646,route-8.rst
route-8,0dda4a6,route,func_25g,21.1,0.0,-5.0,,0,10120.2,59646,route-8.rst
eco-8,0dda4a6,eco,func_25g,6.6,0.0,7.1,,0,10121.4,59651,route-8.rst
signoff-route-8,0dda4a6,signoff,func_25g,6.55,,-8.47,,,10135.1,59838,route-8.rst
signoff-719f68d,719f68d,signoff,func_25g,9.779,0.0,1.272,,0,10088,59661,release-1.0.rst
signoff-e2e-1c0b4f3,1c0b4f3,signoff,func_25g,9.779,0.0,1.272,0,0,10088,59661,release-1.0.rst
eco-timing,027440d,eco,func_25g,0.1,0.0,3.5,,0,10075.4,59493,eco-timing.rst
signoff-timing-eco,027440d,signoff,func_25g,0.089,,1.272,,,10075.4,59493,eco-timing.rst
cts-11,1be70fa,cts,func_25g,10.5,0.0,10.0,,,10032.3,59761,release-1.1.rst
grt-11,1be70fa,grt,func_25g,-0.2,-0.2,-1.6,0,,10143.7,60375,release-1.1.rst
route-11,1be70fa,route,func_25g,,,,,0,10143.7,60375,release-1.1.rst
eco-11,2b37ab5,eco,func_25g,12.3,0.0,2.0,,0,10153.6,60493,release-1.1.rst
signoff-11,2b37ab5,signoff,func_25g,12.285,0.0,1.989,,0,10154,60493,release-1.1.rst
route-12,22c6fee,route,func_25g,,,,,0,10143.8,60376,release-1.1.rst
eco-12,22c6fee,eco,func_25g,15.2,0.0,2.2,,0,10154.5,60505,release-1.1.rst
signoff-12,22c6fee,signoff,func_25g,15.153,0.0,2.186,,0,10154.5,60505,release-1.1.rst
grt-13,72db79b,grt,func_25g,2.6,0.0,,0,,,,release-1.2.rst
route-13,72db79b,route,func_25g,2.1,0.0,,,0,10232.7,60607,release-1.2.rst
eco-13,72db79b,eco,func_25g,12.4,0.0,8.7,,0,10250.1,60823,release-1.2.rst
signoff-13,72db79b,signoff,func_25g,12.36,0.0,8.732,,0,10250,60823,release-1.2.rst
eco-14,36f1c3b,eco,func_25g,12.4,0.0,5.0,,0,10245.9,60765,release-1.2.rst
signoff-14,36f1c3b,signoff,func_25g,12.366,0.0,5.021,,0,10246,60765,release-1.2.rst
