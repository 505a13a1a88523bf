run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-lanes2,2026-12-22,4b9b952,synthesis,1,,,,,21815.7,126128,estimate of the layout; 27762 flops; SLVT 20.1%
synth-lanes1,2026-12-22,4b9b952,synthesis,0,,,,,16104.7,83638,estimate of the layout; 23105 flops; SLVT 14.0%; not signed off
place-1-before-repair,2026-12-22,4b9b952,detailed placement,-27.8,-157.4,,0.0998,,,,ideal clocks; 28 failing endpoints
place-1,2026-12-22,4b9b952,detailed placement,17.7,0.0,-4.9,0.0998,,24439,130443,ideal clocks; setup repaired by sizing; SLVT 14.5%; floorplan check 10 passed
synth-lanes1-b,2026-12-22,b719e1b,synthesis,0,,,,,16140,84768,estimate of the layout; 23157 flops; SLVT 18.4%; signed-off configuration from here on
place-2,2026-12-22,b719e1b,detailed placement,16.4,0.0,-5.5,,,18382,88151,LANES = 1; L die 245.43 x 153.36 um; ideal clocks; before repair -53.5 ps; SLVT 11.0%; floorplan check 10 passed
signoff-1,2026-12-22,5d9fe9f,whole sign-off,16.3,0.0,9.6,,0,15541,94243,26 passed; ir 4.37% VDD and 4.25% VSS failed; goals open (128 cycles); power 152.4 mW estimate
route-1,2026-12-22,f6297b2,detailed route,9.2,0.0,9.7,0,76,19022,93554,76 router markers between field pins and the notch edge (none in sign-off's routing check); sign-off electrical failed port_buffers on 4 ports; sign-off setup +12.7 ps hold +9.0 ps
route-2,2026-12-22,22cf447,detailed route,10.0,0.0,9.1,0,76,19076,94300,shift hold +24.1/+9.1 ps; clk_dsp skew 30.0 ps SS 19.1 ps FF; sign-off slack electrical clocks routing placement pass (setup +16.0 ps hold +9.1 ps); SLVT 9.5%
route-3,2026-12-23,d10582c,detailed route,9.2,0.0,9.0,0,76,19063,94692,power grid for the bump feed; sign-off ir at the 16 um bump pads 1.69% VDD (11.9 mV) and 1.87% VSS (13.1 mV); power 152.2 mW estimate (98.7 mW macro clock pins and 38 mW SRAM estimates); SLVT 9.5% RVT 68.9% without fill and tap
route-4,2026-12-23,401567f,detailed route,9.6,0.0,9.4,0,76,20050,100381,RTL with review fixes R16 to R21: 89483 synthesized cells (SLVT 13.9%); start utilization 64.8% of the frozen L core (pending); 76 router markers at the notch pins (pending)
signoff-4,2026-12-23,e38ca2b,whole sign-off,14.7,0.0,8.6,0,0,16458,99309,SIGNOFF OPEN: 27 passed; goals open (128 cycles); ir 1.70% VDD 2.03% VSS at the bump pads; power 153.1 mW estimate; coverage 99.4/98.0; mutants 29/30 and 16/20; skew 34.4 ps SS 25.5 ps FF (own report); SLVT 13.0% RVT 66.1%
lanes2-route-1,2026-12-23,7cd008b,detailed route,7.9,0.0,7.8,0,76,27034,150928,LANES = 2 on its own L outline 291.06 x 181.98 um sized for 62% of its core (start 62.1%); 137285 synthesized cells (29726 flops); flow setup +7.9 ps SS and hold +7.8 ps FF; 76 router markers at the notch pins as at one lane; 4.6 minutes from netlist to GDS at 8 threads
lanes2-route-2,2026-12-23,23bd215,detailed route,9.3,0.0,9.1,0,0,26923,150349,LANES = 2 as lanes2-route-1 with the notch fix and clean net names: 0 router markers; flow setup +9.3 ps SS and hold +9.1 ps FF; the layout of the two-lane sign-off attempt
lanes2-synth-1,2026-12-23,23bd215,synthesis,,,,,,23249.8,137285,LANES = 2 before the cell work: 29726 flops and 32413 INVx1; complex multipliers 47.6% of the cells (hierarchical count in the capacity record)
lanes2-synth-2,2026-12-23,a2cdf39,synthesis,,,,,,,118126,LANES = 2 with alternate delay places held in complement and the error line on its own clock gate; 29726 flops and 19870 INVx1; one lane 74418
lanes2-synth-3,2026-12-23,17e7023,synthesis,,,,,,20658.8,108843,LANES = 2 with complex products from three real products as well; 29036 flops; one lane 70434 cells and 24146 flops
lanes2-route-3,2026-12-23,867b14d,detailed route,10.2,0.0,6.4,0,0,24067,117851,LANES = 2 after the cell work on its outline of 276.48 x 172.80 um sized for 62% (start 61.8%); 108843 synthesized cells; the layout of attempt c from a clean checkout
signoff-lanes2-a,2026-12-23,23bd215,whole sign-off,15.0,0.0,9.2,0,,26923,150349,two-lane capacity attempt a at -j 2: 25 checks passed; ir failed VSS 4.81%; drc and mutants not ended when the kernel's out-of-memory killer ended the run at 1 h 59 min; peak of the run's tree 28.6 GB (own process 15.3 GB and routing 12.9 GB)
signoff-lanes2-c,2026-12-23,867b14d,whole sign-off,14.4,0.0,5.4,0,,24067,117851,two-lane attempt c at -j 2 from a clean checkout: 20 checks passed; ir failed VSS 3.42%; bench failed on a clock gating assertion armed by a random start (mended in eb5cd1a); ended by hand at 69 min; peak 26.5 GB
notch-after,2026-12-23,5077a04,detailed route,8.3,0.0,9.6,0,0,,,one lane at 4 threads with the reserved M4 obstruction of the notch removed: 0 router markers (76 before); sign-off routing placement and slack passed
hold-5,2026-12-23,d2e713c,detailed route,4.0,0.0,9.3,0,0,19612,95355,one lane at 4 threads: scan chains by leaf net and macro clock lead; 837 hold buffers (5027 in hold-0) and 62 macro inputs behind one; 33766 decap cells 80.3 pF; sign-off drc lvs routing placement slack electrical passed (setup +11.5 ps hold +8.4 ps)
leakage-1,2026-12-23,3a6ad72,leakage recovery ECO,13.2,0.0,8.6,0,0,,,13513 cells to RVT on the routed one-lane slice of aca253c: RVT 66.1% to 79.7% and SLVT 13.0% to 8.0%; TT leakage of the logic cells 221.1 to 158.8 uW (Liberty sum); sign-off lock frozen placement routing slack electrical power passed
signoff-5,2026-12-23,94360e9,whole sign-off,12.7,0.0,8.4,0,0,14495,76202,make signoff on a clean checkout at -j 4 (46 min): SIGNOFF FAIL with 25 passed; rtl failed on 64 registers of the error transform's first butterfly (listed as retimed in c025e90); routing failed on a V6 cut spacing and an M4 spacing (listed as pending); goals open (128 cycles); ir 1.69% VDD 1.70% VSS; power 151.5 mW estimate; 539 hold buffers; own checks passed with start utilization 59.3% pending
signoff-5b,2026-12-23,c025e90,sign-off --only lock rtl routing,,,,,,,,on the layout of signoff-5: routing open with both violations listed; rtl stopped on a retimed pattern that matched no register
leakage-2,2026-12-23,94360e9,leakage recovery ECO,8.9,0.0,9.4,0,1,,76202,11127 cells to RVT (RVT 57.2% to 71.8% and SLVT 18.5% to 12.2%; TT leakage of the logic cells 222.7 to 165.9 uW); its sign-off ended by the out-of-memory killer after 18 checks passed (frozen slack electrical clocks among them)
leakage-3,2026-12-23,cb1748f,leakage recovery sign-off,,,,,,,,sign-off of the ECO again at -j 6: ended by the out-of-memory killer after 6 checks passed
signoff-5c,2026-12-23,cb1748f,sign-off --only lock rtl,,,,,,,,on the layout of signoff-5 with the error transform listed as retimed: rtl stopped as nothing behind the list changed in its random cycles; the list was taken out again (2f7cb8e)
rtl-names-1,2026-12-23,223e380,sign-off --only lock rtl equiv,,,,,,,,new layout of the input register fix: rtl passes every item (22054 of 24146 next states proved; 0 differences in 64 random runs) and equiv passes; the open rtl row was removed
rtl-names-2,2026-12-23,223e380,leakage sign-off --only lock rtl,,,,,,,,leakage recovery ECO on the layout of rtl-names-1: rtl passes every item; the open rtl row was removed
route-1,2026-12-23,5eb6925,sign-off --only lock routing slack electrical,12.0,0.0,5.3,0,0,,76279,notch blockage flush between the field pins: router 0 violations at its first pass; routing passes and names both routing rows as failing nothing (rows removed)
leakage-4,2026-12-23,e115a02,leakage recovery ECO,5.2,0.0,9.0,0,0,,76324,ECO in build/eco in 65 s: 12682 swaps (SLVT to RVT 3578 SLVT to LVT 1578 LVT to RVT 7526); TT leakage 215.0 to 156.7 uW; no clock level kept; flow timing
eco-signoff-1,2026-12-23,8bffb6d,leakage sign-off --only lock frozen goals slack electrical power clocks,11.6,0.0,5.3,,,,76324,frozen slack electrical power clocks pass; leakage 1.928 mW; goals stopped on figures that only a whole run measures
eco-signoff-2,2026-12-23,8bffb6d,leakage whole sign-off,11.6,0.0,5.3,0,0,,76324,on the layout before the register name fix: 27 passed; rtl open on 32 registers (fixed since); record had no row; first whole run of the ECO configuration to end
signoff-6,2026-12-23,fe696ec,whole sign-off (release attempt),12.4,0.0,6.6,0,0,14523,76691,make signoff on a clean checkout: 26 passed; electrical failed on 333 ps slew at one scan input (limit 320); rtl passes; make stopped before the ECO
slew-1,2026-12-23,9cc8cdb,sign-off --only lock electrical slack,12.4,0.0,6.6,,,,76646,scan link slews repaired on the global routes: electrical and slack pass
signoff-7,2026-12-23,9cc8cdb,whole sign-off (release 1.0),12.4,0.0,6.6,0,0,14523,76691,make signoff on a clean checkout at -j 4 (93 min with the ECO): SIGNOFF OPEN with 27 passed and the throughput goal open; ir 1.74% VDD 1.70% VSS; power 152.4 mW estimate; own checks pass with utilization pending
leakage-7,2026-12-23,9cc8cdb,leakage recovery ECO and its whole sign-off (release 1.0),12.4,0.0,5.8,0,0,14523,76691,13159 swaps (28 clock buffers); RVT 57.6 to 72.0% SLVT 17.9 to 8.6%; TT leakage 213.3 to 133.5 uW; sign-off leakage 1.971 to 1.910 mW; SIGNOFF FAIL with 27 passed: frozen clock tree counted the 28 clock buffer swaps
leakage-7b,2026-12-23,1e89848,leakage sign-off --only lock frozen,,,,,,,76691,on the database of leakage-7 with clock buffer Vt swaps allowed: frozen passes 24 of 24
lanes2-ir-0,2026-12-23,fe2ccd0,sign-off --only ir (old two-lane floorplan),,,,0,0,,118004,floorplan of release 1.0 at LANES = 2 with bump offset (10 10): ir failed VSS 3.42% (23.9 mV) at u_spectra_memory_lower_1 (271.2 18.7); VDD 0.96% at u_spectra_memory_upper_1 (232.7 19.1); flow setup +6.2 ps hold +8.4 ps FF; 16 min at -j 4
floorplan-check-lanes2,2026-12-23,539093b,own floorplan check on the old placement,,,,,,,118004,macro pads check fails on the old placement: u_spectra_memory_lower_1 39.6 um from VSS at the old offset; 37.6 um from VDD (u_input_memory_lower) at the new offset
route-lanes2-1,2026-12-23,539093b,detailed route (bump grid floorplan),4.4,0.0,2.9,0,0,24125,118219,macro columns on the bump grid with offset (11 35.5); floorplan check 11 of 11 (worst macro 21.8 um from a pad); shift hold +1.6 ps SS in the flow
lanes2-ir-1,2026-12-23,539093b,sign-off --only ir,,,,0,0,,118219,ir passes: VDD 1.12% (7.84 mV) at cell _198987_ (53.9 112.1); VSS 1.18% (8.24 mV) at u_spectra_memory_lower_0_u_macro_clock (231.4 33.5); logic leakage 0.329 mW and macros 1.805 mW at TT; 14 min at -j 4
slack-lanes2-1,2026-12-23,539093b,sign-off --only slack electrical,11.2,0.0,1.4,,,,118219,passes; hold +1.4 ps is thin; the leakage ECO stopped on a shift hold floor (hold 1.6 ps SS in the flow)
route-hold-1,2026-12-23,d6a137d,hold repair on the extracted route,4.4,0.0,10.1,0,0,24126,118232,12 hold buffers in the functional mode and 1 in shift; hold +10.1 ps FF and +24.7 ps SS in shift; no router violation
route-swap-1,2026-12-23,d6a137d,copy B over the spectra its engine reads (tried),-8.7,-21.3,6.9,0,0,,117837,first detailed route left 286 violations over the copy A macros; 3579 nets rerouted; setup at SS -8.7 ps on mirror memory to combiner paths; not kept
route-lanes2-2,2026-12-23,7a3bad5,layout to GDS,4.4,0.0,10.1,0,0,24126,118309,flow in about 5 min at THREADS=8; floorplan check 11 of 11; equivalence scan shift and reset checks pass; clk_dsp register skew 24.3 ps SS insertion 304 ps SS mean; SLVT 22.2% RVT 48.5%
leakage-lanes2-1,2026-12-23,7a3bad5,leakage recovery ECO,5.5,0.0,10.1,0,0,,118309,26300 swaps (18 clock buffers); RVT 48.5 to 68.2% SLVT 22.2 to 10.8%; TT leakage of logic cells 422.5 to 264.9 uW (Liberty sum); shift hold +14.8 ps SS after; flow timing
handoff-lanes2-1,2026-12-23,7a3bad5,make handoff (views of the recovered two-lane database),5.5,0.0,10.1,,,,118309,views in 68 s; SDC check of the four mode and corner files within 1 ps; abstract check passes; dm_upper_valid 6.7 ps setup at SS against the clock port
signoff-8,2026-12-24,7a3bad5,whole sign-off (two lanes alone at -j 3),11.2,0.0,6.7,0,0,20576,118309,SIGNOFF FAIL with 28 passed: only record failed (no row for tssb_slice-lanes2 without --record); 64 cycles a block pair; ir 1.12% VDD 1.18% VSS; power 150.4 mW estimate; 80 min; peak 26.9 GB of the process tree (own process 14.0 GB and routing 11.2 GB)
leakage-lanes2-2,2026-12-24,7a3bad5,leakage whole sign-off (two lanes at -j 3),10.7,0.0,6.7,0,0,20576,118309,SIGNOFF FAIL with 29 passed: only record failed (no row for tssb_slice_leakage-lanes2 without --record); frozen 24 of 24; leakage 2.013 mW (goal 2.068); ir 1.12% VDD 1.18% VSS; 86 min beside two CI runs for 42 min
ci-lanes2,2026-12-24,4c5d315,.ci/run on a clean clone (empty HOME),,,,,,,,9 of 9 passed in 1250 s beside the leakage sign-off run; 1232 s alone on 7a3bad5
signoff-9,2026-12-24,e9babe9,release whole sign-off of the routed slice (make signoff on a clean clone at -j 3 with --record),11.2,0.0,6.7,0,0,20576,118309,SIGNOFF PASS with 28 passed; 64 cycles a block pair; ir 1.12% VDD 1.18% VSS; power 150.4 mW estimate; mutants 30 of 30 and 17 of 20; 75.6 min alone; rows written to runs/signoff.csv
leakage-9,2026-12-24,e9babe9,release whole sign-off of the recovered database (same make signoff at -j 3 with --record),10.7,0.0,6.7,0,0,20576,118309,SIGNOFF PASS with 29 passed; frozen 24 of 24; leakage 2.013 mW (goal 2.068); mutants 29 of 30 (mutant 1 proof at the 20 s limit) and 17 of 20; 86.6 min alone; whole make signoff 176 min with make handoff
handoff-9,2026-12-24,e9babe9,make handoff on the release clone (views of the recovered two-lane database),5.5,0.0,10.1,,,,118309,views in 74 s; SDC check of the four mode and corner files within 1 ps; abstract check passes
bench-lanes1-1,2026-12-24,ecf5d74,testbench in Verilator at one lane (python3 tests/run_bench.py --lanes 1 --jobs 4),,,,,,,,12 of 12 runs pass at 128 cycles a block pair; built in 540 s; first Verilator run at one lane after the gating windows were registered
ci-release-2.0,2026-12-24,ecf5d74,.ci/run on a clean clone (empty HOME),,,,,,,,9 of 9 passed in 1265 s alone: bench 227 s; mutants 349 s; layout 291 s; route 318 s; equivalence 56 s
signoff-9-release,2026-12-24,ecf5d74,whole sign-off of the routed slice with --release and without --record (layout of e9babe9 on the release clone),11.2,0.0,6.7,0,0,20576,118309,SIGNOFF PASS with 29 passed: record 18 of 18 against the committed rows; release bars met; 82 min alone at -j 3; the recovered database was not run with --release
ci-d9d60b9,2026-12-24,d9d60b9,.ci/run on a clean clone (empty HOME),,,,,,,,9 of 9 passed in 1158 s alone: bench 208 s; mutants 333 s; layout 249 s; route 287 s; equivalence 56 s
monitor-synth-1,2026-12-24,aa82fac,trial synthesis of the patched RTL (eco/monitor.patch),,,,,,,112419,29361 flops; 3562 cells and 325 flops added; cone finder stopped on three register names of unchanged logic and found no changed register (see the monitor trial synthesis record)
ci-91b589c,2026-12-24,91b589c,.ci/run on a clean clone (empty HOME),,,,,,,,9 of 9 passed in 1543 s beside other jobs: bench 289 s; mutants 396 s; layout 383 s; route 386 s; equivalence 67 s
mutants-10,2026-12-24,230407a,signoff run --only mutants at -j 3,,,,,,,,PASS in 660 s: all 29 of 30 (mutant 1 survived: its two-step spread proof cut off at the 29 s processor limit) and control 17 of 20 (survivors 92 99 103)
mutants-11,2026-12-24,230407a,signoff run --only mutants at -j 3 with the proof models of mutant 1 copied,,,,,,,,PASS in 613 s: all 30 of 30 (mutant 1 proved equivalent at 20.37 s) and control 17 of 20 (survivors 92 99 103); the two-step proof then took 26.6 to 30.2 s of processor time in six runs of its model
mutants-12,2026-12-24,a10ed26,signoff run --only mutants at -j 3 after the freeze check in a busy slot,,,,,,,,PASS in 669 s: all 29 of 30 (mutant 1 cut off again) and control 18 of 20 (92 caught by test=freeze; survivors 99 103)
bench-lanes2-1,2026-12-24,a10ed26,testbench in Verilator at two lanes (python3 tests/run_bench.py --jobs 3),,,,,,,,12 of 12 runs pass in 4.6 s of processor time; built in 593 s; the freeze check in a busy slot read STATUS with 8 output beats to spare at clk_dsp 4 ns
monitor-bench-lanes2-1,2026-12-24,59fd8f0,patched copy's testbench in Verilator at two lanes (python3 tests/run_bench.py --jobs 4 in build/monitor/src),,,,,,,,12 of 12 runs pass at 64 cycles a block pair in 10.0 s of processor time; built in 364 s; sweep reads change between setup edges 21 and 20 cycles before the window's last beat
monitor-bench-lanes1-1,2026-12-24,59fd8f0,patched copy's testbench in Verilator at one lane (python3 tests/run_bench.py --lanes 1 --jobs 4 in build/monitor/src),,,,,,,,12 of 12 runs pass at 128 cycles a block pair in 9.8 s of processor time; built in 223 s; pause reads see the window loaded
monitor-faults-1,2026-12-24,79461f6,broken copies of the patched RTL (16 faults switched by plusarg; 15 at both lane counts),,,,,,,,14 faults fail at least one bench run; 2 pass every run (partial window kept over a clk_dsp reset; strobe counted while the slot clock is off) and fail the monitor's unit testbench
mutants-monitor-1,2026-12-24,79461f6,signoff run --only mutants and coverage at -j 3 in the patched copy,,,,,,,,PASS in 987 s with a peak of 3.7 GB: mutants all 30 of 30 and control 18 of 20 (survivors 100 105 as released); coverage lines 99.4% branches 97.9%
ci-monitor-1,2026-12-24,16a651f,python3 checks/ci_steps.py monitor on a clone with the lock beside it,,,,,,,,PASS in 309 s beside other jobs: sign-off of the copy 224 s (bench 222 s); lock of the checkout PASS; lock of the copy not applicable
bench-lanes1-2,2026-12-24,59fd8f0,released testbench without the monitor patch at one lane (python3 tests/run_bench.py --lanes 1 --jobs 4),,,,,,,,12 of 12 runs pass at 128 cycles a block pair in 4.4 s of processor time; built in 552 s; tables still expects PSLVERR at 0x014 and 0x018
monitor-checks-1,2026-12-24,6097bbe,make monitor-checks on a first routed monitor ECO stage 8_6_route (before repair and refill),,,,,,,120660,4 of 7 pass in 392 s: equivalence in two steps after the direct proof gave no answer; reset; clock skew 66.7 ps at SS; Vt mix and leakage (SLVT 11.3%; new cells 12.0 uW); scan fails on the chain report (19089 of 29400 flops); clock arrival fails (13.0 ps at dm_upper_valid against 3.3); floorplan fails (29400 of 29401 flops)
monitor-checks-2,2026-12-24,6097bbe,make monitor-checks on the next run's routed stage 8_6_route (before repair and refill),,,,,,,120748,4 of 7 pass in 399 s: equivalence in two steps after the direct proof gave no answer; reset; clock skew 58.6 ps at SS; Vt mix and leakage (SLVT 11.4%; new cells 12.8 uW); scan fails on the chain report (19089 of 29400 flops); clock arrival fails (9.1 ps at u_regs and 4.8 ps at the port registers against 3.3); floorplan fails (29400 of 29401 flops)
monitor-checks-faults-1,2026-12-24,6097bbe,the monitor ECO checks on inputs with a fault put in,,,,,,,,each of the 7 checks failed once (monitor checks record section 3)
monitor-synth-2,2026-12-24,928f352,synthesis of the patched copy with the squares in pieces and the monitor's own paths at 400 ps (make monitor-synth),,,,,,21093,112407,29401 registers; 3550 cells and 365 registers more than the released netlist; the proof of the two netlists finds 32 changed registers in 6 s
monitor-eco-1,2026-12-24,928f352,make monitor-layout (stages 8_1 to 8_9 on the recovered database) at 8 threads,-23.9,-309.5,8.7,,0,24467,120782,2616 cells added (364 flip-flops) and 58 swept; no old cell moved; setup missed on old paths beside the monitor (u_regs.table_entry[0] to the coefficient memories; combiner products); 1262 old nets routed again; stages 293 s in all (monitor ECO record)
monitor-checks-3,2026-12-24,c509826,make monitor-checks on the final stage 8_9_final of run monitor-eco-1,,,,,,,120782,5 of 7 pass in 451 s: equivalence (two steps; 343 s); scan shift; reset; clock skew; Vt mix and leakage (SLVT 11.5%; RVT 68.0%; new cells 16.1 uW); clock arrival fails (11.4 ps at u_regs.register_read and 5.7 ps at the port registers against 3.3); floorplan fails (29400 scan flops against 29401 in the patched synthesis: the unread dispersion bits that the ECO does not build)
monitor-frozen-1,2026-12-24,ca0f7da,make monitor-signoff MONITOR_ONLY=frozen on the final stage of run monitor-eco-1 (from the patched copy; -j 3),,,,,,,120782,PASS in 190 s: 6 of 6 items; the except list allows the 58 swept gates and 382 clock tree changes (new flip-flops; branch and leaf buffers)
monitor-slack-1,2026-12-24,ca0f7da,make monitor-signoff MONITOR_ONLY=slack;electrical on the final stage of run monitor-eco-1 (-j 3),-15.4,-128.8,8.5,,,,120782,FAIL in 645 s: setup 19 of 60338 endpoints miss (worst u_dispersion.sum_re[26] of the lower combiner); hold met; 272 pins over the slew limit at SS (worst rebuffer478/Y 0.785 ns) on old nets that the ECO loads
monitor-eco-2,2026-12-24,bdc339d,make monitor-layout with limit repair in every repair stage (8 threads),-25.9,-392.9,8.8,,0,24472,120836,2670 cells added (364 flip-flops); no old cell moved; 1320 old nets routed again; stages 307 s in all (monitor ECO record)
monitor-checks-4,2026-12-24,bdc339d,make monitor-checks on the final stage of run monitor-eco-2,,,,,,,120836,5 of 7 pass: equivalence (two steps; 257 s); scan shift; reset; clock skew; Vt mix and leakage (SLVT 11.4%; RVT 68.0%; 2670 new cells 16.1 uW); clock arrival fails (10.8 ps at u_regs.staging[7] and 5.7 ps at the port registers against 3.3); floorplan fails (29400 against 29401 scan flops)
monitor-slack-2,2026-12-24,bdc339d,make monitor-signoff MONITOR_ONLY=slack;electrical on the final stage of run monitor-eco-2 (-j 3),-14.8,-178.9,8.7,,,,120836,slack FAIL (29 of 60338 endpoints; worst u_dispersion.sum_re[26] of the lower combiner) and electrical PASS (13 of 13) in 594 s
ci-2c58d35,2026-12-24,2c58d35,.ci/run on a clean clone (empty HOME),,,,,,,,10 of 10 passed in 1563 s alone: bench 221 s; mutants 342 s; monitor (patched copy bench and unit tests) 308 s; layout 267 s; route 334 s; equivalence 64 s; reset 5 s; scan 8 s
monitor-bench-lanes2-2,2026-12-25,60002f0,patched copy's testbench in Verilator at two lanes (python3 tests/run_bench.py --jobs 4 in build/monitor/src),,,,,,,,12 of 12 runs pass at 64 cycles a block pair in 6.9 s of processor time; built in 335 s; run set inside a slot in test=freeze cut the leaving block after 21 symbols and both registers matched the model
monitor-bench-lanes1-2,2026-12-25,60002f0,patched copy's testbench in Verilator at one lane (python3 tests/run_bench.py --lanes 1 --jobs 4 in build/monitor/src),,,,,,,,12 of 12 runs pass at 128 cycles a block pair in 7.7 s of processor time; built in 197 s; run set inside a slot cut the leaving block after 11 symbols; test=freeze ends at 314 us of the 400 us watchdog
monitor-reset-rtl-1,2026-12-25,60002f0,make reset-check-rtl in build/monitor/src (one lane; again with TSSB_LANES=2),,,,,,,,PASS at both lane counts in under 1 s: ERROR_POWER_UPPER and ERROR_POWER_LOWER read 0 with PSLVERR 0 after both resets
monitor-signoff-bench-1,2026-12-25,60002f0,signoff run --only lock and design and bench at -j 3 in build/monitor/src,,,,,,,,PASS in 173 s: design 14 of 14; bench 16 of 16 (172 s); lock not applicable in the copy; model tests and vector check and unit tests pass; the checkout's lock step of make monitor-bench not run
monitor-faults-2,2026-12-25,60002f0,broken copies of the patched RTL for the run rise inside a slot and the reset reads (both lane counts),,,,,,,,run rise lost while a slot runs fails only monitor_restart (upper read 0x289f0000 against 0x04000000); no clear on a run rise fails monitor_restart and monitor_gating; result register without reset fails the four-state reset check (reads unknown) which passed on it before
monitor-eco-3,2026-12-25,85aa6e5,make monitor-layout (stages 8_1 to 8_9 on the recovered database) at 8 threads,-20.3,-335.7,8.8,,0,24456,120763,2512 cells added (364 flip-flops) and 58 swept; no old cell moved; 584 old nets routed again (wired nets routed first); stage 8_7 took its setup repair back (-20.3 to -28.3 ps); stages 220 s in all (monitor ECO record section 5)
monitor-slack-3,2026-12-25,85aa6e5,make monitor-signoff MONITOR_ONLY=slack;electrical on the final stage of run monitor-eco-3 (-j 3),-8.7,-40.0,4.2,,,,120763,slack FAIL in 591 s (12 of 60338 endpoints; worst u_dispersion_memory_upper.read_data[35] to the upper combiner's dispersion_plus_q[10]); electrical PASS 13 of 13 in 588 s
monitor-checks-5,2026-12-25,85aa6e5,make monitor-checks on the final stage of run monitor-eco-3,,,,,,,120763,6 of 7 pass in 365 s: equivalence (two steps; 284 s); scan shift (8 chains of 3612 to 3753); reset (RTL and netlist with both error power registers read); clock skew (registers 63.3 ps SS); floorplan 11 of 11; Vt mix and leakage (SLVT 11.4%; RVT 68.0%; 2512 new cells 13.1 uW); clock arrival FAIL (970 sinks beyond 3.3 ps; 10.1 ps at most; 3.8 ps at the port registers)
monitor-views-1,2026-12-25,031f6c7,make monitor-views on the final stage of run monitor-eco-3 (after make handoff of release 2.0),,,,,,,120763,views in 54 s; port slacks of the delivered SDC match in 4 of 4 modes and corners; comparison with release 2.0 PASS: outline and 191 pins unchanged; 270 arcs each corner; largest clock-to-output move +14.6 ps (dm_upper_valid at SS); clk_dsp minimum period +25.9 ps at SS
compare-views-faults-1,2026-12-25,031f6c7,checks/compare_views.py on release 2.0 views with a fault put in,,,,,,,,FAIL (exit 1) on a LEF without pin apb_paddr[0] and a Liberty model without one setup arc (2 interface changes); ERROR (exit 2) on a Liberty file with its first brace removed; PASS (exit 0) on release 2.0 against itself
monitor-signoff-1,2026-12-25,1424991,whole sign-off of the monitor ECO (final stage of run monitor-eco-3) alone at -j 3 with --release (make monitor-signoff),-8.7,-40.0,4.2,,,,120763,SIGNOFF FAIL with 23 passed in 5453 s alone; peak 28.70 GB at 2554 s (DRC tiles 11.0 GB); failed slack (12 endpoints) and parasitics (737 nets: the new registers' unescaped names); power and ir stopped on those names so goals had no leakage figure; record had no row (monitor sign-off record)
monitor-eco-4,2026-12-25,afa6b60,make monitor-layout with new names escaped and the branch buffers one stage higher (working tree; not kept),-19.9,-374.1,8.2,,0,,120751,2500 cells added (364 flip-flops); 570 old nets routed again; stage 8_7 took its repair back; register skew 28.4 ps SS; port registers' clock 7.3 ps later
monitor-slack-4,2026-12-25,afa6b60,make monitor-signoff MONITOR_ONLY=slack;electrical;parasitics on the final stage of run monitor-eco-4 (-j 3),-9.2,-44.2,7.5,,,,120751,slack FAIL in 509 s (12 endpoints; worst u_dispersion_memory_upper.read_data[0] to the upper combiner's dispersion_minus_q[10]); electrical PASS; parasitics PASS 3 of 3
monitor-checks-6,2026-12-25,afa6b60,make monitor-checks on the final stage of run monitor-eco-4,,,,,,,120751,6 of 7 pass: equivalence (242 s); scan; reset; clock skew (registers 28.4 ps SS); floorplan; Vt mix and leakage (SLVT 11.4%; RVT 68.0%; 2500 new cells 12.4 uW); clock arrival FAIL (1124 sinks beyond 3.3 ps; 10.1 ps at most; 7.3 ps at the port registers)
monitor-eco-5,2026-12-25,afcf018,make monitor-layout with new names escaped and one branch buffer shared by both sidebands on the port registers' node (8 threads),-21.3,-307.5,9.2,,0,,120763,2512 cells added (364 flip-flops) and 58 swept; no old cell moved; 534 old nets routed again; stage 8_7 took its repair back; stages 189 s in all
monitor-slack-5,2026-12-25,afcf018,make monitor-signoff MONITOR_ONLY=slack;electrical;parasitics on the final stage of run monitor-eco-5 (-j 3),-6.2,-25.9,8.6,,,,120763,slack FAIL in 553 s (9 of 60338 endpoints; worst u_dispersion_memory_upper.read_data[35] to the upper combiner's dispersion_plus_q[10]); electrical PASS 13 of 13; parasitics PASS 3 of 3
monitor-checks-7,2026-12-25,afcf018,make monitor-checks on the final stage of run monitor-eco-5,,,,,,,120763,6 of 7 pass in 348 s: equivalence (two steps; 273 s); scan shift; reset; clock skew (registers 80.0 ps SS; new flip-flops 366.9 to 378.4 ps); floorplan 11 of 11; Vt mix and leakage (SLVT 11.4%; RVT 68.0%; 2512 new cells 12.7 uW); clock arrival FAIL (1319 sinks beyond 3.3 ps; 9.8 ps at most; 3.6 ps at the port registers)
ci-efc492a,2026-12-25,efc492a,.ci/run on a clean clone (empty HOME),,,,,,,,10 of 10 passed in 1429 s beside the whole sign-off run monitor-signoff-2: bench 203 s; mutants 318 s; monitor (patched copy bench and unit tests) 314 s; layout 255 s; route 262 s; equivalence 54 s; reset 5 s; scan 7 s
monitor-signoff-2,2026-12-25,ef7ae1d,whole sign-off of the monitor ECO (final stage of run monitor-eco-5) at -j 3 with --record (make monitor-signoff),-6.2,-25.9,8.6,0,0,,120763,SIGNOFF FAIL with 27 passed and only slack failed (9 of 60338 endpoints); 5059 s with CI beside it for 24 min; peak 30.69 GB at 2003 s; leakage 2.0005 mW (goal 2.027); ir 1.22% VDD 1.27% VSS; cells added 2512; removed 58; moved 0; first rows of tssb_slice_monitor-lanes2 in runs/signoff.csv
monitor-views-2,2026-12-25,efc492a,make monitor-views on the final stage of run monitor-eco-5 (release 2.0 views of make handoff beside it),,,,,,,120763,views in 45 s; port slacks of the delivered SDC match in 4 of 4 modes and corners; comparison with release 2.0 PASS (outline; 191 pins; 270 arcs each corner); dm_upper_valid -7.0 ps against the clock port at SS (+6.7 in release 2.0); clock-to-output +14.9 ps at SS; clk_dsp model minimum period 661.2 to 688.1 ps at SS
ci-ca56df2,2026-12-25,ca56df2,.ci/run on a clean clone (empty HOME),,,,,,,,10 of 10 passed in 1262 s alone: bench 189 s; mutants 303 s; monitor (patched copy bench and unit tests) 272 s; layout 206 s; route 233 s; equivalence 43 s; reset 4 s; scan 5 s
ci-2f14653,2026-12-25,2f14653,.ci/run on a clean clone (empty HOME),,,,,,,,10 of 10 passed in about 1944 s alone: bench 281 s; mutants 377 s; monitor (patched copy bench and unit tests) 455 s; layout 347 s; route 392 s; equivalence 73 s; reset 6 s; scan 9 s
ci-1a69002,2026-12-25,1a69002,.ci/run on a clean clone (empty HOME),,,,,,,,10 of 10 passed in 2061 s alone: bench 263 s; mutants 366 s; monitor (patched copy bench and unit tests) 502 s; layout 403 s; route 422 s; equivalence 73 s; reset 6 s; scan 8 s
