run,level,rev,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,std_cell_area_um2,note
001,ccsc_top,base,trial,synthesis,-0.201,,,,,9775,first trial; synthesis estimate of the layout
001,ccsc_top,base,76d976b,synthesis,+0.005,,,,,3053,dispatch queues in the banks; synthesis estimate
002,ccsc_bank,base,1bd74a2,placement,+0.023,0.000,-0.008,,,3815,placement parasitics; ideal clocks
002,ccsc_bank,final,1bd74a2,placement,+0.034,0.000,-0.007,,,4076,placement parasitics; ideal clocks
002,ccsc_sched,both,1bd74a2,placement,+0.047,0.000,-0.008,,,2460,placement parasitics; ideal clocks
002,ccsc_top,base,1bd74a2,placement,+0.096,0.000,-0.006,0,,5195,top's own cells; global route overflow
002,ccsc_top,final,1bd74a2,placement,-0.012,-0.033,-0.006,0,,4915,top's own cells; global route overflow
003,ccsc_bank,base,9b7acca,sign-off (layout 1),,,,,,,failed mutants gatesim electrical record
003,ccsc_bank,base,9b7acca,sign-off (layout 3),+0.014,0.000,+0.002,0,0,4088,failed mutants and record only
003,ccsc_sched,both,9b7acca,sign-off (layout 3),+0.028,0.000,+0.004,0,0,2529,failed structure only (60 unused event bits; now listed)
003,ccsc_bank,final,9b7acca,ECO stage,+0.013,0.000,+0.004,0,0,4365,no whole sign-off run yet
004,ccsc_top,base,9b7acca,sign-off groups,+0.098,0.000,+0.003,0,36,5186,routing open: end-of-line markers at partition pins
005,ccsc_bank,final,309cf11,sign-off,+0.017,0.000,+0.004,0,0,4365,failed a stale pending row (mutants pass) and record only
005,ccsc_top,base,309cf11,sign-off groups,+0.107,0.000,+0.009,279 tracks at grt,15,5270,routing open: 9 end-of-line markers at scheduler pins and 6 M6 markers at bank edges
006,ccsc_bank,base,f0485fd,sign-off,+0.014,0.000,+0.002,0,0,4088,SIGNOFF PASS (whole run; recorded)
006,ccsc_bank,final,5165715,sign-off,+0.017,0.000,+0.004,0,0,4365,SIGNOFF PASS (whole run; recorded)
006,ccsc_sched,both,ce02b09,sign-off,+0.028,0.000,+0.004,0,0,2529,SIGNOFF PASS (whole run; recorded)
006,ccsc_top,base,9993e69,ECO stage,+0.052,0.000,+0.009,246 tracks at grt,8,5332,router's check; sign-off finds 2 (Short/M6 at mirrored bank pins)
006,ccsc_top,final,9993e69,ECO stage,+0.114,0.000,+0.008,691 tracks at grt,8,5171,router's check; sign-off finds 2 (Short/M6 at mirrored bank pins)
007,ccsc_top,base,e28ed85,ECO stage,+0.052,0.000,+0.009,246 tracks at grt,6,5332,router's check; pin-entry stacks moved out; sign-off finds none
007,ccsc_top,final,1ebaed5,ECO stage,+0.114,0.000,+0.008,691 tracks at grt,6,5171,router's check; pin-entry stacks moved out; sign-off finds none (--only routing)
007,ccsc_top,base,e28ed85,sign-off,+0.072,0.000,+0.009,0,0,5332,SIGNOFF PASS (whole run; recorded)
007,ccsc_top,final,1ebaed5,sign-off,+0.140,0.000,+0.008,0,0,5171,SIGNOFF PASS (whole run; recorded)
008,ccsc_top,base,d7837ae,global route,,,,221 edges,,,before: run 007's layout to global route again on this machine (first route 242 edges)
008,ccsc_top,final,d7837ae,global route,,,,683 edges,,,before (first route 665 edges)
008,ccsc_top,base,trial,global route,,,,102 edges,,,attempt 1: ingress bits 75:32 unregistered and three clk chains (first route 41)
008,ccsc_top,final,trial,global route,,,,71 edges,,,attempt 1 (first route 46)
008,ccsc_top,base,trial,global route,,,,96 edges,,,attempt 2: edge blockages (first route 76)
008,ccsc_top,final,trial,global route,,,,69 edges,,,attempt 2 (first route 42)
008,ccsc_top,base,7878db2,global route,+0.015,0.000,+0.007,3 edges,,5038,attempt 3: per-layer reserve and guiding blockages (first route 5)
008,ccsc_top,final,7878db2,global route,+0.077,0.000,+0.004,55 edges,,5330,attempt 3 (first route 15)
008,ccsc_top,base,7878db2,ECO stage,+0.040,0.000,+0.003,,0,5050,router's check: no marker
008,ccsc_top,final,7878db2,ECO stage,+0.072,0.000,+0.010,,0,5335,router's check: no marker
009,ccsc_bank,base,7878db2,sign-off,+0.014,0.000,+0.002,,0,4088,make signoff: SIGNOFF PASS (27 checks)
009,ccsc_bank,final,7878db2,sign-off,+0.017,0.000,+0.004,,0,4365,make signoff: SIGNOFF PASS (27 checks)
009,ccsc_sched,both,7878db2,sign-off,+0.043,0.000,+0.006,,0,2517,make signoff: SIGNOFF FAIL (electrical: port_buffers rel_valid)
009,ccsc_top,base,7878db2,sign-off,+0.080,0.000,+0.003,3 edges,0,5050,make signoff: SIGNOFF FAIL (routing: 20 M6 end-of-line markers at the scheduler; levels)
009,ccsc_top,final,7878db2,sign-off,,,,55 edges,,5335,make signoff: routing FAIL (same 20 markers); stopped during DRC; 24 checks passed
009,ccsc_top,base,e89a431,ECO stage,+0.032,0.000,+0.011,5 edges,0,,development layout of the fixed flow: sign-off routing PASS (--only)
009,ccsc_top,final,e89a431,ECO stage,+0.104,0.000,+0.010,47 edges,0,,development layout of the fixed flow: sign-off routing PASS (--only)
009,ccsc_sched,both,e89a431,ECO stage,+0.033,0.000,+0.010,,0,,development layout of the fixed flow: sign-off electrical and routing PASS (--only)
010,ccsc_bank,base,67a01f9,sign-off,+0.014,0.000,+0.002,,0,4088,make signoff: SIGNOFF PASS (27 checks)
010,ccsc_bank,final,67a01f9,sign-off,+0.017,0.000,+0.004,,0,4365,make signoff: SIGNOFF PASS (27 checks)
010,ccsc_sched,both,67a01f9,sign-off,+0.039,0.000,+0.007,,0,2522,make signoff: SIGNOFF PASS (27 checks)
010,ccsc_top,base,67a01f9,sign-off,+0.031,0.000,+0.009,5 edges,0,5229,make signoff: SIGNOFF PASS (28 checks); flat timing hold -0.3 ps at the fast corner (own check FAIL)
010,ccsc_top,final,67a01f9,sign-off,+0.122,0.000,+0.009,47 edges,0,5057,make signoff: SIGNOFF PASS (28 checks); flat timing +110.6/+3.4 ps PASS
010,ccsc_top,base,f5811fc,ECO stage,+0.080,0.000,+0.008,1 edge,0,,development layout with the input hold margin and supply pins cut to the die: flat timing at the fast corner hold +7.7 ps PASS
010,ccsc_top,final,f5811fc,ECO stage,+0.079,0.000,+0.006,34 edges,0,,development layout with the input hold margin and supply pins cut to the die: flat timing at the fast corner hold +5.6 ps PASS
011,ccsc_bank,base,1646457,sign-off,+0.014,0.000,+0.002,,0,4088,make signoff --release: SIGNOFF PASS (28 checks; record within 2%)
011,ccsc_bank,final,1646457,sign-off,+0.017,0.000,+0.004,,0,4365,make signoff --release: SIGNOFF PASS (28 checks; record within 2%)
011,ccsc_sched,both,1646457,sign-off,+0.039,0.000,+0.007,,0,2522,make signoff --release: SIGNOFF PASS (28 checks; record within 2%)
011,ccsc_top,base,1646457,sign-off,+0.044,0.000,+0.009,1 edge,0,5190,make signoff --release: SIGNOFF PASS (29 checks; record within 2%); flat timing +43.6/+8.7 ps PASS
011,ccsc_top,final,1646457,sign-off,+0.109,0.000,+0.008,16 edges,0,5070,make signoff --release: SIGNOFF PASS (29 checks; record within 2%); flat timing +109.2/+8.3 ps PASS
012,ccsc_sched,both,d365f61,sign-off,+0.039,0.000,+0.007,,0,2522,release 1.0 rebuilt on a new machine: SIGNOFF PASS (29 checks), the figures of run 011
012,ccsc_bank,change1,d365f61,sign-off,+0.017,0.000,+0.004,,0,4380,change 1 on release 1.0's final bank: SIGNOFF PASS (29 checks, frozen: 658 added 494 removed 0 moved); recorded
012,ccsc_top,change1,d749b40,sign-off,+0.109,0.000,+0.008,,0,5070,release 1.0's final top with change 1's banks: SIGNOFF PASS (29 checks); recorded
013,ccsc_bank,base,00589df,sign-off,+0.014,0.000,+0.002,,0,4088,release 1.1 make signoff --release: SIGNOFF PASS (28 checks; record within 2%)
013,ccsc_bank,change1,00589df,sign-off,+0.017,0.000,+0.004,,0,4380,release 1.1 make signoff --release: SIGNOFF PASS (29 checks; frozen: 658 added 494 removed 0 moved; record within 2%)
013,ccsc_sched,both,00589df,sign-off,+0.039,0.000,+0.007,,0,2522,release 1.1 make signoff --release: SIGNOFF PASS (28 checks; record within 2%)
013,ccsc_top,base,00589df,sign-off,+0.044,0.000,+0.009,1 edge,0,5190,release 1.1 make signoff --release: SIGNOFF PASS (29 checks; record within 2%); flat timing +43.6/+8.7 ps PASS
013,ccsc_top,change1,00589df,sign-off,+0.109,0.000,+0.008,16 edges,0,5070,release 1.1 make signoff --release: SIGNOFF PASS (30 checks; frozen ports netlist clock tree; record within 2%); flat timing +37.2/+8.3 ps PASS
014,ccsc_bank,base,5f32f8f,sign-off,+0.014,0.000,+0.002,,0,4088,reset checks at the minimum low time; make signoff --release: SIGNOFF PASS (28 checks; record within 2%)
014,ccsc_bank,change1,5f32f8f,sign-off,+0.017,0.000,+0.004,,0,4380,reset checks at the minimum low time; make signoff --release: SIGNOFF PASS (29 checks; frozen: 658 added 494 removed 0 moved; record within 2%)
014,ccsc_sched,both,5f32f8f,sign-off,+0.039,0.000,+0.007,,0,2522,reset checks at the minimum low time; make signoff --release: SIGNOFF PASS (28 checks; record within 2%; mutants 29/30 and 18/20)
014,ccsc_top,base,5f32f8f,sign-off,+0.044,0.000,+0.009,1 edge,0,5190,reset checks at the minimum low time; make signoff --release: SIGNOFF PASS (29 checks; record within 2%); flat timing +43.6/+8.7 ps PASS
014,ccsc_top,change1,5f32f8f,sign-off,+0.109,0.000,+0.008,16 edges,0,5070,reset checks at the minimum low time; make signoff --release: SIGNOFF PASS (30 checks; frozen ports netlist clock tree; record within 2%); flat timing +37.2/+8.3 ps PASS
015,ccsc_bank,base,bbdae72,sign-off,+0.014,0.000,+0.002,,0,4088,bench parts for the scheduler's survivors; make signoff --release: SIGNOFF PASS (28 checks; record within 2%)
015,ccsc_bank,change1,bbdae72,sign-off,+0.017,0.000,+0.004,,0,4380,make signoff --release: SIGNOFF PASS (29 checks; frozen as run 014; record within 2%)
015,ccsc_sched,both,bbdae72,sign-off,+0.039,0.000,+0.007,,0,2522,make signoff --release: SIGNOFF PASS (28 checks; record within 2%; mutants 30/30 and 20/20)
015,ccsc_top,base,bbdae72,sign-off,+0.044,0.000,+0.009,1 edge,0,5190,make signoff --release: SIGNOFF PASS (29 checks; record within 2%)
015,ccsc_top,change1,bbdae72,sign-off,+0.109,0.000,+0.008,16 edges,0,5070,make signoff --release: SIGNOFF PASS (30 checks; record within 2%)
016,ccsc_bank,base,2517e69,sign-off,+0.014,0.000,+0.002,,0,4088,rate output part of the top bench; make signoff --release: SIGNOFF PASS (28 checks; record within 2%)
016,ccsc_bank,change1,2517e69,sign-off,+0.017,0.000,+0.004,,0,4380,make signoff --release: SIGNOFF PASS (29 checks; frozen as run 015; record within 2%)
016,ccsc_sched,both,2517e69,sign-off,+0.039,0.000,+0.007,,0,2522,make signoff --release: SIGNOFF PASS (28 checks; record within 2%; mutants 30/30 and 20/20)
016,ccsc_top,base,2517e69,sign-off,+0.044,0.000,+0.009,1 edge,0,5190,make signoff --release: SIGNOFF PASS (29 checks; record within 2%)
016,ccsc_top,change1,2517e69,sign-off,+0.109,0.000,+0.008,16 edges,0,5070,make signoff --release: SIGNOFF PASS (30 checks; record within 2%)
