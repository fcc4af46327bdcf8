run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization
p01,2026-12-20,partition,floorplan failed in macro placement,,,,,n/a,,33805 (synthesis),
p02,2026-12-20,partition,global placement stopped after 10 min,,,,,n/a,,33805 (synthesis),
p03,2026-12-20,partition,detailed placement,54.8,0.0,,,n/a,4375.9,29448,0.495
p04,2026-12-20,partition,detailed placement,89.6,0.0,-3.5,0.100,n/a,4298.7,28904,0.507
p05,2026-12-20,partition,detailed placement,80.1,0.0,-3.5,0.100,n/a,4353.6,29074,0.511
p06,2026-12-20,partition,detailed placement,16.3,0.0,-4.1,0.099,n/a,4015.4,27329,0.513
t01,2026-12-20,top,detailed placement,-27.0,-27.0,2.7,0.100,n/a,5257.6,36339,0.801
t02,2026-12-20,top,detailed placement failed (3 repeaters not legalized),,,,,n/a,,,
t03,2026-12-20,top,detailed placement,-22.4,-90.4,-10.5,0.100,n/a,5322.7,36574,0.801
p07,2026-12-20,partition,detailed placement,16.3,0.0,-4.1,0.099,n/a,4015.4,27329,0.513
t04,2026-12-20,top,detailed placement,-22.4,-90.4,-10.5,0.100,n/a,5322.7,36574,0.801
t05,2026-12-20,top,detailed placement,-22.4,-90.4,-10.5,0.100,n/a,5322.7,36574,0.801
p08,2026-12-20,partition,detailed placement,12.7,0.0,-3.5,0.099,n/a,4015.8,27333,0.513
p09,2026-12-20,partition,global route (detailed route stopped),1.2,0.0,6.0,0.000,n/a,,,
p10,2026-12-20,partition,GDS and sign-off (fails slack and electrical),-4.6,-13.7,-16.9,0.000,0,4216.9,28879,0.527
t06,2026-12-20,top,clock tree (global route did not converge),-33.2,-104.6,5.9,1689,n/a,5589.3,38808,0.805
t07,2026-12-20,top,global route failed (122 overflow at the inner corner),-40.0,-174.3,2.3,122,n/a,5611.3,39172,0.805
p11,2026-12-20,partition,GDS and sign-off (SIGNOFF PASS),8.0,0.0,7.0,0.000,0,4407.5,30882,0.536
t08,2026-12-20,top,detailed route failed (DRT-0255 on two north pins; old partition views),13.9,0.0,11.9,0,n/a,5871.4,,
t09,2026-12-20,top,detailed route failed (DRT-0255 on two north pins),9.9,0.0,12.0,0,n/a,5896.3,,
t10,2026-12-20,top,detailed route failed (DRT-0255 on an off-track pin),-45.4,,7.4,0,n/a,5929.7,,
t11,2026-12-20,top,stopped after the tree (port groups on stale taps),-277.1,,,,n/a,,,
t12,2026-12-21,top,GDS and sign-off (open: slack -16.7/-42.0 ps; clock slew; IR),-16.7,-26.9,-42.0,0,pending,5903.1,42597,0.809
p12,2026-12-21,partition,GDS and sign-off (SIGNOFF PASS; stack sources; restart bench),8.0,0.0,7.0,0.000,0,4407.5,30882,0.536
t13,2026-12-21,top,GDS and part of sign-off (IR 1.14/1.27%; hold -39.0 ps at SS),1.6,0.0,-39.0,0,n/a,5793.8,41203,0.808
t14,2026-12-21,top,stopped after global route (pins aimed at the fast corner alone; replaced by t15),,,,0,n/a,,,
t15,2026-12-21,top,GDS after closure ECO and sign-off (SIGNOFF PASS),1.9,0.0,3.0,0,0,5833.8,41717,0.808
p13,2026-12-21,partition,B0 ECO on p12 and B0 sign-off (SIGNOFF PASS with --release; setup goals added after it miss TT/FF by 0.1-1.3 ps),9.1,0.0,3.6,0,0,4430.5,31108,0.538
t16,2026-12-21,both,make signoff from a clean checkout (A0 databases rebuilt byte for byte; both A0 release runs SIGNOFF PASS),1.9,0.0,3.0,0,0,5833.8,41717,0.808
t17,2026-12-21,top,B0 ECO on t16 (one round; sign-off stopped with its machine after setup -10.4 ps and 11 pins over 110 ps),-10.4,,2.6,,,,,
p14,2026-12-21,partition,B0 ECO in two rounds with setup floors and B0 sign-off (SIGNOFF PASS with --release),19.7,0.0,3.6,0,0,4430.5,31108,0.538
t18,2026-12-21,both,make signoff from a clean checkout on a new machine (partition A0 and B0 release runs SIGNOFF PASS; top rebuilt byte for byte to GDS; closure ECO and later not finished),,,,,,,,
t19,2026-12-21,top,B0 ECO in three rounds on t18's A0 database (second attempt's two rounds: setup -3.2 ps at SS; third round of threshold swaps) and B0 sign-off (SIGNOFF PASS); A0 release run on t18 (SIGNOFF PASS),4.5,0.0,2.1,,0,5886.2,42294,
t20,2026-12-22,both,make signoff on a hand-started build at c1699dd (A0 databases byte for byte; dateless GDS; partition A0 and B0 and top A0 release runs SIGNOFF PASS; top B0 not finished),1.9,0.0,3.0,0,0,5833.8,,
t21,2026-12-22,both,clean make signoff at fb1c650 (40 steps pass; every A0 database and both B0 databases byte for byte; all four release runs SIGNOFF PASS; stand-alone SDCs within 0.000 ps),1.9,0.0,3.0,0,0,5833.8,,
t22,2026-12-23,both,make signoff at 4ffa502 with the mended top RTL (partition A0 and B0 byte for byte and SIGNOFF PASS; new top A0 SIGNOFF PASS after the record was renewed; top B0 built, its release run unfinished at the stop),4.7,0.0,3.0,0,0,5795.4,,
t24,2026-12-23,both,make signoff at c8b36b7 from an empty build folder (every A0 database t22's and the top B0 t23's byte for byte; partition B0 with its scan outputs one threshold faster; partition A0 and B0 and top A0 release runs SIGNOFF PASS; the top B0 meets every setup goal; flat timing fails on the new top: A0 hold -0.0 ps at FF and u_part0 insertion +30.0 ps at SS),4.7,0.0,3.0,0,0,5795.4,,
t25,2026-12-24,top,closure ECO with u_part0's clock cells one threshold faster then A0 and B0 again (top A0 and B0 release runs SIGNOFF PASS; flat timing passes in all 8 runs: A0 hold +3.3 ps at FF and u_part0 insertion +13.9 ps at SS),5.2,0.0,3.3,0,0,5795.4,,
