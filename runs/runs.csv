run,date,commit,stage,tables,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,notes
synth_t1,2026-12-22,dfe8b58,synthesis,1,44540,16566.7,-147.8,-16318.9,,,,"ideal clocks and fan-out wires; layout estimate -15 ps on core_clk"
synth_t2,2026-12-22,dfe8b58,synthesis,2,42522,16339.6,-25.2,-3160.6,,,,"ideal clocks and fan-out wires; layout estimate -23 ps on core_clk; equivalent to the RTL"
synth_t3,2026-12-22,dfe8b58,synthesis,3,43035,16483.9,-79.7,-20581.9,,,,"ideal clocks and fan-out wires; layout estimate -2 ps on core_clk"
synth_ci,2026-12-22,14b2196,synthesis,2,42060,16290.2,,,,,,"CI clone; reset bypass as a kit AND gate; equivalent to the RTL"
place_ci,2026-12-22,14b2196,placement,2,,18065,25.6,0.0,-6.0,,,"CI clone; ideal clocks at SS with 5% OCV; hold at FF is rx_clk_10 (macro write data), left to repair after the clock tree; 52% of the core"
route_trial_ends,2026-12-22,fb9b756,trial route,2,,,,,,1243,0,"pairs at the ends; global overflow 1,243 (22% of resources), detailed route clean; all 4,362 macro-pin nets reach their M4 pins"
route_trial_centre,2026-12-22,fb9b756,trial route,2,,,,,,13791,1778,"pairs beside the centre; violations over u_context_hi on M6; arrangement rejected"
coverage_1,2026-12-22,477bef0,coverage,2,,,,,,,,"98.8% of lines (769 of 778) and 98.7% of branches (315 of 319) over the eleven bench runs"
route_first,2026-12-22,daf54fa,routed and filled,2,54954,18528.7,35.5,0.0,7.0,0,2,"whole sign-off FAIL on the layout: IR drop 5.31% at the lane buffers, 2 V0.M1.AUX.3 markers, 32 scan outputs with two drivers; core_clk skew 62.5 ps by our own script"
route_second,2026-12-22,4f4d6d6,routed and filled,2,53479,18423.1,21.7,0.0,5.8,0,0,"macro clock buffers before the tree, M2 lowest routing layer, macro M5 straps and M7 at 5.4 um; structure, timing, layout and decks all pass; IR drop 1.49%, core_clk skew 32.8 ps"
signoff_full,2026-12-22,fb98b5c,whole sign-off,2,42179,18423.1,21.7,0.0,5.8,0,0,"SIGNOFF OPEN: 27 passed, mutants open at 25 of 30; figures recorded in runs/signoff.csv"
ci_clone,2026-12-22,2370a4d,CI,2,,,21.7,0.0,5.8,0,0,".ci/run in a clean clone: 11 passed, 0 failed in 22 min 47 s; routed DEF identical to the build tree's"
mutants_1,2026-12-22,ab50843,mutants,2,,,,,,,,"18 of 30 in all modules (26 needed), control draw passed; survivors listed and sent back for better tests"
mutants_1b,2026-12-22,ad99360,mutants,2,,,,,,,,"25 of 30 after the model_cases run and new reset cases; control 17 of 20; survivor 23 still open"
checks_routed,2026-12-22,4f4d6d6,own checks,2,,,,,,,,"scan shift, reset, SLVT 6.3%, clock trees (core 198.2 ps, 32.8 ps skew), Gray buses 165.5 ps and 211.5 ps pass; start utilization 47.3% fails"
mutants_2,2026-12-22,0034d7b,mutants,2,,,,,,,,"26 of 30 in all modules (bar met), 17 of 20 in control logic; mutant 23 caught by the lane reset that ends before a marker"
signoff_pass,2026-12-22,0034d7b,whole sign-off,2,42179,18423.1,21.7,0.0,5.8,0,0,"SIGNOFF PASS: 29 passed, record within 2% of runs/signoff.csv; own utilization check still fails"
ci_clone_final,2026-12-22,b904c3e,CI,2,,,21.7,0.0,5.8,0,0,".ci/run in a clean clone: 11 passed, 0 failed in 23 min 28 s, mutants check passing"
place_62a,2026-12-22,3e8f8fc,placement and trial route,2,,,42.3,0.0,,395,0,"62% at the start, two lane tiers, centre 48.6 um; trial route of the whole design clean"
place_62b,2026-12-22,3e8f8fc,placement and trial route,2,,,27.9,0.0,,156,0,"as place_62a with a centre of 64.8 um; not taken"
route_62a,2026-12-22,3e8f8fc,routed and filled,2,55661,18566.9,31.3,0.0,9.7,0,0,"sign-off checks structure to clocks pass; IR 1.47%; 4,666 hold buffers; die 28,354 um2"
routed_62,2026-12-22,d96f29c,routed and filled,2,,18500,39.5,0.0,-0.2,0,0,"sign-off checks structure to clocks: hold misses by 0.2 ps at FF on lkp_tag[9] (port reference chosen with both corners loaded in the flow); IR 1.49%"
route_62,2026-12-22,b14b47b,routed and filled,2,58722,18503,21.2,0.0,10.0,0,0,"ECO once at FF alone (73 cells) and once at SS alone (19 cells); 3,664 hold cells; own checks pass: SLVT 11.1%, core_clk 208.8 ps insertion and 37.3 ps skew, Gray spread 155.8 ps, launch 247.5 ps"
synth_t1b,2026-12-22,d72f520,synthesis,1,44591,16572.2,-70.9,-2881.7,,,,"RTL with the response time-out; bench-tables: model-cases fails on P2"
synth_t2b,2026-12-22,d72f520,synthesis,2,42531,16347.8,-58.5,-3274.5,,,,"RTL with the response time-out"
synth_t3b,2026-12-22,d72f520,synthesis,3,42516,16447.7,-78.1,-21845.3,,,,"RTL with the response time-out; bench-tables: workload and passes end every lookup with res_error"
signoff_62,2026-12-22,d72f520,whole sign-off,2,42510,8279.3,39.5,0.0,3.5,0,0,"SIGNOFF FAIL: 28 passed, mutants 25 of 30 against 26 (control 17 of 20); coverage 99.4% lines and branches; die 28,445 um2 within 28,600; figures written to runs/signoff.csv with --record"
ci_clone_62,2026-12-22,3acf174,CI,2,,,39.5,0.0,3.5,0,0,".ci/run in a clean clone with an empty HOME: 14 passed, 0 failed in about 26 min; mutants left out while it stands at 25 of 30"
signoff_62_first,2026-12-22,b14b47b,whole sign-off,2,42510,8279.3,39.5,0.0,3.5,0,0,"SIGNOFF FAIL: 25 passed; bench, coverage, mutants and gatesim fail on priority_ties (drain sampled the port at the edge, a bench race); every layout check passes"
ci_clone_62_first,2026-12-22,b14b47b,CI,2,,,,,,,,".ci/run in a clean clone: function fails on the same priority_ties race; stopped there"
skew_gate_62,2026-12-22,b14b47b,skew runs,2,,,,,,,,"make bench-skew-plus bench-skew-minus on the RTL and make bench-gate on the routed netlist: no result lost or reordered, 497 results each, minimum margin 29 blocks"
signoff_62b,2026-12-22,511c645,whole sign-off,2,42510,8279.3,39.5,0.0,3.5,0,0,"SIGNOFF PASS: 29 passed; mutants 26 of 30 (control 17 of 20) after the stopped TX clock joined the reset_rx run; layout rebuilt from committed files on a new machine, same figures as signoff_62; 43 min at -j 11; the scoreboard probe edits to the bench, inert without their plusarg, were made while the run went on"
synth_t1c,2026-12-22,e904cb6,synthesis,1,44147,16584.5,-65.0,-758.6,,,,"RTL with room in the TX path; make synth TABLES=1 SYNTH_DIR=build/synth_t1"
synth_t2c,2026-12-22,e904cb6,synthesis,2,42074,16320.8,-58.7,-15032.3,,,,"RTL with room in the TX path; make synth"
synth_t3c,2026-12-22,e904cb6,synthesis,3,42426,16437.9,-158.1,-42255.8,,,,"RTL with room in the TX path; make synth TABLES=3 SYNTH_DIR=build/synth_t3"
bench_tables_63,2026-12-22,e904cb6,bench,1 and 3,,,,,,,,"make bench-tables: 8 of 8 runs pass; cycles per bucket 2.752 at TABLES 1, 2.754 at TABLES 3"
skew_gate_63,2026-12-22,e904cb6,skew runs,2,,,,,,,,"make bench (skew-plus, skew-minus) on the RTL and make bench-gate on the routed netlist of route_63: no result lost or reordered, 497 results each, minimum margin 29 blocks"
bench_probe_63,2026-12-22,e904cb6,bench,2,,,,,,,,"make bench-probe: the workload with the 20th result dropped and with the 20th and 21st swapped both fail on result tag fa83, expected 5c4c"
eco_probe_62,2026-12-22,12f3c41,ECO,2,,,,,,,,"make eco_probe on the ECO database of signoff_62b's layout: one delay cell (hold9923) taken out, hold -0.3 ps at FF alone; the rerun repaired it to +9.1 ps with 4 cells added, and its unchanged-design check failed as it must"
route_63,2026-12-22,e904cb6,route,2,52918,8263.5,31.2,0.0,9.8,0,0,"layout on the RTL with room in the TX path, built in the working tree and again in the release clone with the same figures; both ECO passes found nothing to repair (eco: no change); 3,693 hold cells; die 320.71 x 88.56 um"
signoff_63,2026-12-22,e904cb6,whole sign-off,2,42053,8263.5,31.2,0.0,9.8,0,0,"release run: make signoff from a clean clone with an empty build folder and HOME, 3701 s; SIGNOFF PASS, 28 passed (lock N/A outside the working tree); mutants 26 of 30, control 17 of 20; own checks pass (SLVT 9.3%, start utilization 62.0%, core_clk 207.2 ps insertion and 43.2 ps skew, Gray spread 130.7 ps and launch 198.0 ps); figures written to runs/signoff.csv with --record"
function_63,2026-12-22,5160a00,function checks,2,,,,,,,,"make function (lock, design, bench, coverage, mutants): all pass; mutants 26 of 30 on the RTL with room in the TX path"
slack_63,2026-12-22,5160a00,slack and electrical,2,,,31.2,0.0,9.8,,,"signoff run --only slack,electrical on the working tree's build of the same layout: both pass"
ci_clone_63,2026-12-22,81ce857,CI,2,,,,,,,,".ci/run in a clean clone with an empty HOME: 17 passed, 0 failed in 2230 s, with the mutants check, the scoreboard and ECO probes and the TABLES 1 and 3 runs; run beside the --release run"
release_63,2026-12-22,81ce857,release sign-off,2,42053,8263.5,31.2,0.0,9.8,0,0,"signoff run --release on the build of signoff_63 in the release clone: SIGNOFF PASS, 29 passed (record 17 of 17), nothing reported open; 2755 s beside the CI run"
model_63,2026-12-22,9d1ca5b,models,2,,,,,,,,"make model: link_protocol 587,856 states in 44 s, pass_pipeline 926,891 states in 142 s with the admission's descriptor read free to wait in any cycle (879,785 states in 66 s without), no error"
cause_probe_63,2026-12-22,9d1ca5b,bench,2,,,,,,,,"stopped TX clock now checks one link down and no lane error, tag error, time-out or overflow; in a scratch copy with the overflow cause taken out of the link-down term and a 1,700 ns stop, reset_tx fails on TIMEOUTS 1 against 0, and passes with the RTL as it is"
ci_clone_63b,2026-12-22,fa3c048,CI,2,,,,,,,,".ci/run in a clean clone with an empty HOME: 17 passed, 0 failed in 2180 s; mutants 26 of 30 with the stopped TX clock's cause checks"
bench_tables_62,2026-12-22,f3977f1,bench,1 and 3,,,,,,,,"make bench-tables on the new machine before the fixes: 5 of 8 pass; TABLES 1 model_cases P2 fails (far end released early, a bench fault) and TABLES 3 workload and passes end every lookup with res_error (link down by issue overflow)"
eco_probe_62_first,2026-12-22,12f3c41,ECO,2,,,,,,,,"first make eco_probe: failed, the worst hold path at FF (+11.3 ps, flop to inverter to register file address) holds no buffer; the edit now takes the worst path that holds a delay cell"
eco_probe_63,2026-12-22,858edef,ECO,2,,,,,,,,"make eco_probe on route_63: with one delay cell out, hold stayed +2.9 ps and the rerun failed only on the unwired net; the probe now removes the buffers of up to thirty delay-cell paths (31 buffers), the rerun read -4.3 ps, repaired to +9.6 ps (58,349 to 58,382 cells), and the unchanged-design check failed as it must"
ci_clone_63c,2026-12-22,bf90377,CI,2,,,,,,,,".ci/run in a clean clone with an empty HOME after the review mends (one-word probe fields, ECO probe that must repair): 17 passed, 0 failed in 2132 s"
route_64a,2026-12-23,639037b (before),global route,2,,,,,,,,"trial in the working tree: one branch buffer at each lane clock pin for the capture registers, write clock left on the tree; hold cells in tree and global-route stages 3,556 (RX 770, lane buffer write data 1,849)"
route_64b,2026-12-23,639037b (before),routed,2,58524,18512,4.2,0.0,9.0,,0,"trial: four group buffers driven from the pin, write clock in a group; hold cells 3,679 (RX 479); own clock check failed: lane skew 68.9 ps, 7 lanes over 60 ps"
route_64c,2026-12-23,639037b (before),routed,2,58718,18530,13.1,0.0,6.1,,0,"trial: buffer at the pin driving four group buffers; lane skew 45.8 ps; hold cells 3,853; the hold repair found 617 failing ends and inserted 1,971 buffers, padding ends that met the margin"
route_64d,2026-12-23,639037b (before),routed,2,56586,18399,20.4,0.0,5.1,,0,"trial: balanced lane trees as route_63 with hold repair that pads nothing; hold cells 1,840 (RX 457, lane buffer write data 826)"
route_64e,2026-12-23,639037b (before),routed,2,56991,18424,15.0,0.0,5.7,,0,"trial: branch with the write clock on a buffer of its own at the macro, no padding; hold cells 2,116 (RX 99, write data 1,047, deskew word registers 365)"
route_64_first,2026-12-23,639037b,routed,2,56511,18366,25.5,0.0,8.0,,0,"branch with the write clock on the pin buffer, no padding; hold cells 1,690 in the stages (RX 204, write data 629); sign-off slack,electrical: electrical failed on 2 pins, 326.8 ps of slew at SS against 320 on lkp_tag[10] (flow read 301 ps)"
route_64_slew,2026-12-23,6e79e72 (before),routed,2,56511,18366,25.5,0.0,8.5,,0,"ECO slews aimed at 304 ps then 280 ps: electrical 13 of 13 at 280; sign-off hold +0.15 ps at FF on lkp_tag[10] with the ECO's 2 ps hold target"
route_64,2026-12-23,4066df3,routed and filled,2,56511,18366,32.3,0.0,1.4,0,0,"RX capture registers and the lane buffers' write clocks on a short branch at each lane clock pin; hold repair without padding; ECO slews at 280 ps and hold at 5 ps; 1,716 hold cells (3,693 on route_63); built in the working tree and in the release clone with the same SHA-256 for every view; setup and hold are sign-off's (signoff_64)"
signoff_64,2026-12-23,4066df3,sign-off,2,56511,18366,32.3,0.0,1.4,0,0,"make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record in a clean clone with an empty HOME: SIGNOFF PASS, 28 passed (lock N/A in the clone), 1,845 s; IR 1.57% VDD, 1.51% VSS; own checks pass: SLVT 8.5%, core_clk 213.9 ps and 42.3 ps skew, lanes 51.9 to 107.9 ps with 45.0 ps skew at most, Gray 135.6 ps spread and 206.6 ps launch"
lock_64,2026-12-23,fd97a78,sign-off lock,2,,,,,,,,"signoff run --only lock in the working tree: 2 of 2 items passed"
skew_gate_64,2026-12-23,4066df3,skew runs,2,,,,,,,,"make bench-gate on the routed netlist of route_64: skew-plus and skew-minus pass, 497 results each with 0 errors, minimum margin 29 blocks"
mutant_proof_64,2026-12-23,fd97a78,formal,2,,,,,,,,"make mutant_proof: mutant 1 proved equivalent at every rx_lane port and macro pin by abc pdr (merged miter, about 2 s), and the six changed designs fail as they must; 5 min 11 s beside the sign-off run, most of it in the late-synchronizer case"
release_64,2026-12-23,57b8949,sign-off --release,2,,,32.3,0.0,1.4,,,"signoff run --release on the build of signoff_64 in the clean clone brought to 57b8949 (records only, final stage input hash 7a56bdb8): SIGNOFF PASS, 29 passed, record 17 of 17, nothing open, 2,090 s beside the CI run"
ci_clone_64,2026-12-23,57b8949,CI,2,,,,,,,,".ci/run in a clean clone with an empty HOME: 18 passed, 0 failed in 1,583 s, with make mutant_proof added"
route_64_hook,2026-12-23,ff9e765,routed and filled,2,56511,18366,,,,,0,"rebuild after moving the router-only options into the hook: ECO digest b8acf888 as before, all ten hand-off views byte-identical to those of signoff_64; eco_recheck prints no change and eco_probe passes"
function_64,2026-12-23,abdb1e9,sign-off function,2,,,,,,,,"make function in the working tree with the reset_rx steps for mutants 98 and 103: lock, design, bench, coverage and mutants pass; mutants 26 of 30 and control 19 of 20 (98 and 103 now caught); lines 99.4%, branches 99.4%"
mutant_proof_102,2026-12-23,abdb1e9,formal,2,,,,,,,,"tests/cases/mutant102/run.sh: the pair-clear tail invariant proved by abc pdr in 3 s and reached by a cover; the must-fail runs fail (running without the acknowledge at step 23, a never-cleared pointer group at the buffer pins at step 19); 6 min, most of it in the two-copy BMC"
ci_clone_64b,2026-12-23,6ae647f,CI,2,,,,,,,,".ci/run in a clean clone with an empty HOME after the router options moved into the hook: 18 passed, 0 failed in 1,379 s"
ci_clone_64c,2026-12-23,cc33d60,CI,2,,,,,,,,".ci/run in a clean clone with an empty HOME with the reset_rx steps for mutants 98 and 103 and the mutant 102 proof: 18 passed, 0 failed in 1,580 s"
gatesim_64,2026-12-23,cc33d60,sign-off gatesim,2,,,,,,,,"signoff run --only gatesim in the working tree with the bench of abdb1e9 on the routed netlist of route_64: 24 of 24 items passed, 1,405 s beside the CI run"
mutant_proof_64b,2026-12-23,77b49ea,formal,2,,,,,,,,"make mutant_proof after the mutant 102 proof took the mutant 1 miter (with ENABLED_PINS for its changed copy) and both scripts shared their assertion cut and result check: every task ends as listed; mutant 1 in 37 s and mutant 102 in 10 s, the observable copy failing at the buffer pins at step 19 as before; the shared steps fail on a task list swapped and on a lane whose cut section holds a statement other than an assertion"
ci_clone_64d,2026-12-23,23b7362,CI,2,,,,,,,,".ci/run in a clean clone with an empty HOME after the mutant proofs shared their miter and steps: 18 passed, 0 failed in 1,368 s; the two commits after it change a comment of the tree stage and the tools notes, and the working-tree rebuild gave the same SHA-256 for all ten views"
rebuild_65,2026-12-23,774fc9f,handoff,2,,,,,,,,"release 1.1 rebuilt in the working tree after the ECO files were added: all ten hand-off views have the SHA-256 of the release record"
signoff_65_11,2026-12-23,004ef6d,sign-off,2,,,32.3,,1.4,,0,"clean clone, make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record: release 1.1 SIGNOFF PASS, 28 passed; the release 1.2 part was stopped because its cone step was found wrong"
hash_spread_65,2026-12-23,789325d,hash spread,2,,,,,,,,"make hash_spread over 200 seed draws: release 1.2 80 of 81 targets, release 1.1 40 of 81; every address equal to the model"
eco1_65,2026-12-23,a1b30f7,ECO,2,57610,,13.8,,5.8,,0,"make eco1_final: 126 register inputs changed, 594 cells copied, 317 removed, 1,045 nets rerouted by the patch; flow setup and hold after the timing ECO"
eco1_quick_65,2026-12-23,a1b30f7,sign-off ECO,2,,,21.1,,6.4,,,"signoff run signoff/oloron_atcam_eco1.toml --only frozen,slack,electrical,rebuilt in the working tree: all pass; frozen figures 1,416 added, 317 removed, 675 resized, 433 moved, 4,644 nets rerouted"
eco1_function_65,2026-12-23,a1b30f7,sign-off ECO function,2,,,,,,,,"signoff run --only lock,design,bench,coverage,mutants on the patched sources in the working tree (same RTL and bench as a1b30f7): all pass, cycles per bucket 2.752, margin 29"
eco1_equiv_65,2026-12-23,a1b30f7,equivalence,2,,,,,,,,"the equivalence checker: patched synthesis equal to patched RTL; checks/netlist_equiv.sh: routed ECO netlist equal to patched synthesis (open tools, unsatisfiable miter); the same script failed on the first ECO layout"
eco1_probe_65,2026-12-23,b4e85cf,ECO probe,2,,,,,,,,"make eco1_probe: a patch renaming first_mixed stops the cone step with an error, as it must"
ci_clone_65,2026-12-23,1d8d670,CI,2,,,,,,,,".ci/run in a clean clone with an empty HOME with the ECO 1 steps: 21 passed, 0 failed in 1,488 s; the commit after it changes records and documents only"
eco1_equiv_64x,2026-12-23,b4e85cf,equivalence,2,,,,,,,,"failed: the equivalence checker on the routed ECO netlist against the patched RTL ended undecided (exit 2) after 1,264 s; four more job variants ended the same way or without a verdict"
eco1_64y,2026-12-23,004ef6d,ECO,2,57649,,12.1,,5.8,,0,"failed: the first cone step matched nets by random patterns; the layout closed timing and the bench passed, but checks/netlist_equiv.sh found the routed netlist different from the patched synthesis at table 1 first_mixed[27]"
skew_gate_eco1_66,2026-12-23,f22019d,skew runs,2,,,,,,,,"make eco1_bench_gate on the ECO routed netlist (SHA-256 af83707d, the same in the clean clone of f724028): skew-plus and skew-minus pass, 510 results each, no result lost or reordered, minimum margin 29 blocks"
signoff_66,2026-12-23,f724028,whole sign-off,2,43163,8270.3,21.1,0.0,6.4,0,0,"release run of release 1.2: make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record in a clean clone with an empty build folder and HOME, about 54 min; release 1.1 SIGNOFF PASS, 28 passed (setup +32.3 ps, hold +1.4 ps, as signoff_64); release 1.2 SIGNOFF PASS, 29 passed, frozen 7 of 7, IR drop 1.73%, die area 28,402 um2, mutants 26 of 30 and control 19 of 20; own checks on both pass (release 1.2: SLVT 10.8%, final utilization 69.4%, core_clk 220.7 ps insertion and 45.3 ps skew, lanes up to 45.4 ps skew, Gray spread 136.1 ps and launch 207.3 ps); figures written to runs/signoff.csv with --record"
lock_66,2026-12-23,f22019d,lock,2,,,,,,,,"signoff run --only lock in the working tree on both configurations: pass"
release_66,2026-12-23,796d7c9,release,2,43163,8270.3,21.1,0.0,6.4,0,0,"signoff run signoff/oloron_atcam_eco1.toml -j 10 --release in the clean clone of signoff_66 brought to 796d7c9: SIGNOFF PASS, 30 passed, record 17 of 17, nothing open, 1,924 s; make eco1_release_record wrote runs/release_views_eco1.rst there, the committed views equal to the built ones"
eco1_probe_66,2026-12-23,5944e2e,ECO probe,2,,,,,,,,"make eco1_probe after the cone step took a content hash: the renamed register stops the cone step with an error, as it must; make eco1_final then reran only the cone step once and left the final database as it was"
ci_clone_66,2026-12-23,6a72723,CI,2,,,,,,,,".ci/run in a clean clone with an empty HOME after release 1.2 was signed off and the cone step took a content hash: 21 passed, 0 failed in 1,493 s; the commits after it change the README and records only"
ci_clone_66_stopped,2026-12-23,84389de,CI,2,,,,,,,,"stopped: .ci/run in a clean clone was stopped in its first step, because the next commit changed the cone step that CI runs; ci_clone_66 ran on the later commit instead"
synth_s45,2026-12-23,da6a5a1,synthesis,2,42114,16348.7,-94.0,-32760.7,,,,"S45's patched sources: the two-macro store wrapper and ID 0x0A7C4502; ideal clocks and fan-out wires; cell area 6,487.8 um2 at the floorplan"
trial_s45_t0,2026-12-23,4a738a6,global route,2,,,12.4,0.0,,420,,"S45 as planned after review: stores and reorder buffer along the south edge of the middle; start 62.0%, aspect 4.477; placement setup +32.2 ps; 420 tracks over on 415 gcell edges, 1.6% of the die over 100%; wire 754,123 um; detailed route 0 violations"
trial_s45_t1,2026-12-23,4a738a6,global route,2,,,-100.2,,,1405,,"rejected: the first plan's reorder buffer at the north edge of the centre (scratch change); placement +36.7 ps; worst path deskew word to read register across the buffer; wire 797,235 um"
trial_s45_t2,2026-12-23,4a738a6,global route,2,,,-103.7,,,25172,,"rejected: store pairs at the strip's ends as in release 1.2 (scratch change); placement +40.5 ps; worst path context read into table 0's first mix; 11.0% of the die over 100%; wire 885,573 um"
route_s45,2026-12-23,4a738a6,routed and filled,2,57020,18446,21.3,0.0,4.9,0,0,"make s45_gds in the working tree: flow stages 117 s at 8 threads; flow figures; 96 hold cells at global route"
signoff_s45_wt,2026-12-23,f5ee33a,whole sign-off,2,42114,8203.7,27.4,0.0,3.9,0,0,"signoff run signoff/oloron_atcam_s45.toml -j 12 --record in the working tree before the views were committed: SIGNOFF PASS, 29 passed; IR 1.49% VDD, 1.47% VSS; die 28,541 um2; mutants 26 of 30, control 19 of 20; coverage 99.4%; power 233.7 mW; wire 628,309 um"
checks_s45_wt,2026-12-23,f5ee33a,own checks,2,,,,,,,,"make s45_checks: scan shift 32 chains, reset unknowns none, start utilization 62.0%, final 69.1%, SLVT 6.1%, Gray spread 110.4 ps and launch 175.2 ps, core_clk 203.1 ps insertion and 36.6 ps skew, lanes up to 42.7 ps skew; make s45_check_floorplan: pass"
skew_gate_s45_wt,2026-12-23,f5ee33a,skew runs,2,,,,,,,,"make s45_bench_gate on S45's routed netlist: skew-plus and skew-minus pass, 510 results each, none lost or reordered, minimum margin 29 blocks"
store_proof_s45,2026-12-23,a218d38,store proof,2,,,,,,,,"make s45_store_proof: the equivalence checker finds the two-macro store equal to the 256x128 store (about 30 s) and the copy with swapped read halves different; the first probe, halves swapped on both sides, changed no function and was replaced"
same_function_s45,2026-12-23,277f36b,source comparison,2,,,,,,,,"make s45_same_function: only the store wrapper and the two ID lines differ from release 1.2's sources; the copy with one hash rotation changed fails"
signoff_67,2026-12-23,f5ee33a,whole sign-off,2,42114,8203.7,27.4,0.0,3.9,0,0,"release run of S45 1.0: make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record in a clean clone with an empty build folder and HOME, 99 min; release 1.1 SIGNOFF PASS 28 passed (+32.3/+1.4 ps, final DEF db28ab9e as before); release 1.2 SIGNOFF PASS 29 passed (+21.1/+6.4 ps, final DEF 5fe93191); S45 SIGNOFF PASS 28 passed, lock N/A in the clone, IR 1.49%/1.47%, die 28,541 um2; own checks on all three pass; S45 floorplan check, store proof, source comparison and skew runs (510 results each, margin 29) pass; S45 netlist and DEF equal the working tree's; runs/signoff.csv unchanged"
release_67,2026-12-23,f5ee33a,release,2,42114,8203.7,27.4,0.0,3.9,0,0,"signoff run signoff/oloron_atcam_s45.toml -j 12 --release on the build of signoff_67: SIGNOFF PASS, 29 passed, record 17 of 17, rebuilt 6 of 6, nothing open, 1,631 s; make s45_release_record wrote runs/release_views_s45.rst there; S45 1.0 is the layout of f5ee33a"
ci_clone_67_busy,2026-12-23,df684e2,CI,2,,,,,,,,".ci/run in a clean clone with an empty HOME, run alongside make signoff of signoff_67: 26 passed, 0 failed in 2,218 s; the S45 steps took about 4 min"
ci_clone_67,2026-12-23,fa5c847,CI,2,,,,,,,,".ci/run in a clean clone with an empty HOME on a quiet machine after S45's release: 26 passed, 0 failed in 1,782 s; the commits after it change the README and records only"
early_s45_wt,2026-12-23,4a738a6,early sign-off,2,,,,,,,,"make s45_early in the working tree on S45's placed DEF: SIGNOFF PARTIAL with 5 passed (sdc 25 of 25, 54,762 timed endpoints, 18 exceptions) and nothing failed, 4 min 39 s; not part of signoff_67, added to make signoff afterwards"
slack_s45_rebuilt,2026-12-24,5d3509a,slack,2,42114,,27.4,0.0,3.9,,,"S45 1.0 rebuilt with the S45 1.1 flow scripts: final DEF 7508553f as released (releases 1.1 and 1.2 also rebuilt to db28ab9e and 5fe93191); --only slack read +27.4/+3.9 ps, hold on lkp_key[91] behind the key clock gate 21.5 ps after the mean arrival; the routed repair had not run since no slack was negative"
slack_s451_t1,2026-12-24,5d3509a,slack,2,42114,,16.4,0.0,4.5,0,0,"S45 1.1 first layout: tree hold target 15 ps, routed target 11 ps applied only on negative slack, so no routed repair; hold +4.5 ps at SS on rx_ctrl[3]; rejected"
slack_s451_t2,2026-12-24,5d3509a,slack,2,42114,,16.4,0.0,4.7,0,0,"routed repair below 11 ps: FF 6.9 to 10.0 ps (83 cells), SS 9.4 to 11.9 ps in the flow, but sign-off read +4.7 ps at SS on rx_data[125] (delay cell output 4.67 against 5.29 fF, capture clock 1.9 ps later); rejected"
slack_s451_t3,2026-12-24,5d3509a,slack,2,42114,,16.4,0.0,13.3,0,0,"routed repair below 15 ps: FF 6.9 to 14.7 ps (171 cells, 31 new), SS 14.8 to 15.2 ps; sign-off +16.4 ps setup at SS, hold +13.3 ps at FF and +14.9 ps at SS; taken"
early_s451_a,2026-12-24,5d3509a,early sign-off,2,,,,,,,,"make s451_early with a false path into every scan D pin and synchronizer first stage in shift: constrained FAIL (no bound on the paths into synchronizer stages and one flag register, 36 clock pairs); the other early checks passed"
sdc_s451_b,2026-12-24,5d3509a,slack and constraints,2,,,,,,,,"shift crossings bounded with -through the D pins of each crossing's unit: the shift timer had not finished after 25 minutes; stopped, nothing judged"
sdc_s451_c,2026-12-24,5d3509a,slack and constraints,2,,,,,,,,"shift crossings bounded from every other clock into every D pin of each clock: slack passed but the shift audit had not finished after 25 minutes; stopped"
sdc_s451_d,2026-12-24,12bf802,slack and constraints,2,,,16.4,0.0,13.3,,,"shift crossings bounded into the D pins of the registers a crossing reaches: --only slack,constrained,exceptions,sdc PASS (36, 19, 3 and 25 items), 2,318 s; lockup setup +3.80 ns at SS with 1 ns skew"
checks_s451_wt,2026-12-24,5d3509a,own checks,2,,,,,,,,"make s451_checks on S45 1.1's final layout: scan shift at +1 and -1 ns (28 x 387, 4 x 388), reset unknowns, start 62.0% and final 69.6%, SLVT 5.9%, Gray 139.1/195.3 ps, core_clk 214.9/34.9 ps, spares 33 clusters 69.3 um2 reach 31.5 um, scan_en window 0.91 to 8.32 ns, lockup probe fails as it must"
power_wt,2026-12-24,12bf802,power,2,,,,,,,,"--only power on the rebuilt layouts (eco1_power_wt, s45_power_wt, s451_power_wt): 208.68, 233.69 and 233.97 mW; macros 181.60, 206.42, 206.42 mW"
equiv_s451_wt,2026-12-24,12bf802,equivalence,2,,,,,,,,"make s451_equiv_placed: the equivalence checker finds S45 1.1's placed netlist with lockup latches and spares equal to the RTL; --only equiv,rtl on the final layout passed"
ci_clone_68,2026-12-24,5ad364d,CI,2,,,,,,,,".ci/run in a clean clone with an empty HOME, run beside make signoff of signoff_68: 28 passed, 0 failed in 2,249 s; S45 1.1's synthesis, placement, floorplan and chain check, skewed scan shift with its probe and placed equivalence took S45 1.0's place"
signoff_68,2026-12-24,d562160,whole sign-off,2,42114,8336.9,16.4,0.0,13.3,0,0,"release run of S45 1.1: make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record in a clean clone with an empty build folder and HOME, 166 min; release 1.1 SIGNOFF PASS 28 (DEF db28ab9e), release 1.2 SIGNOFF PASS 29 (DEF 5fe93191), S45 1.0 SIGNOFF PASS 28 (DEF 7508553f), S45 1.1 SIGNOFF PASS 28 (DEF c94a03e4 as in the working tree), IR 1.69%/1.47%, power 234.0 mW; own checks of all four pass; S45 1.1 rows added to runs/signoff.csv"
release_68,2026-12-24,d562160,release,2,42114,8336.9,16.4,0.0,13.3,0,0,"signoff run signoff/oloron_atcam_s451.toml -j 12 --release on the build of signoff_68: SIGNOFF PASS, 29 passed, record 17 of 17, rebuilt 6 of 6, nothing open, 2,351 s; make s451_release_record wrote runs/release_views_s451.rst; S45 1.1 is the layout of d562160"
released_70,2026-12-24,12621d3,released rebuild,2,,,,,,,,"make released in a clean clone with an empty build folder and HOME: releases 1.1, 1.2 and S45 1.0 rebuilt to their released final DEFs db28ab9e, 5fe93191 and 7508553f and GDS 6a765404, 1a5b5d80 and 7c1eae57, 12 min; run beside signoff_70's first minutes"
signoff_70,2026-12-24,12621d3,whole sign-off,2,42861,8336.9,16.4,0.0,13.3,0,0,"release run of S45 1.2: make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record in a clean clone with an empty build folder and HOME, 193 min; S45 1.1 rebuilt to its released GDS 48b68af8 and final DEF c94a03e4, SIGNOFF PASS 28 as in signoff_68; S45 1.2 final DEF 533eb8f0 and GDS bf98b86b as in the working tree, SIGNOFF PASS 29, frozen 16 of 16 (0 cells added, removed, resized or moved, 25 nets rerouted), IR 1.68%/1.47%, power 233.9 mW, coverage 99.4%, mutants 26 of 30; own checks of both pass; cells is the patched synthesis's count; S45 1.2 rows added to runs/signoff.csv"
changed_70,2026-12-24,ad477e2,changed paths,2,,,,,,,,"make s452_changed_slack on signoff_70's two sign-off folders: response_timeout_q[9:0] setup at SS +165.2 (S45 1.1) and +113.2 ps (S45 1.2), hold at FF +44.0 and +44.1 ps; rdata_q[8] setup at SS +42.0 and +42.0 ps, hold at FF +70.4 and +70.4 ps"
release_70a,2026-12-24,9cfa0cd,release,2,,,,,,,,"signoff run signoff/oloron_atcam_s452.toml -j 12 --release on the build of signoff_70, beside CI run ci_clone_70_busy: SIGNOFF FAIL, the shift audit at SS ran past the 60-minute time-out (sdc, exceptions, clocks, constrained) and record missed their four figures; the other 25 checks passed; the configuration got patience 2"
ci_clone_70_busy,2026-12-24,9cfa0cd,CI,2,,,,,,,,".ci/run in a clean clone with an empty HOME, beside the release runs release_70a and release_70: 35 passed, 0 failed in 5,855 s with the earlier list (function 686 s, early 538 s, routed_checks 774 s, s452_equiv 382 s, masks_probe 378 s, mutant_proof 324 s, s452_eco 320 s, s45_store_proof 301 s); the list was then cut to S45 1.1 and S45 1.2"
ci_clone_70,2026-12-24,5680c4f,CI,2,,,,,,,,".ci/run in a clean clone with an empty HOME, beside the release run release_70 (in its single-threaded timing audit): 16 passed, 0 failed in 2,165 s; s452_function 762 s, s452_equiv 356 s, s452_eco 315 s, masks_probe 228 s, s452_equiv_routed 129 s, masks 100 s"
release_70,2026-12-24,dc2cd59,release,2,42861,8336.9,16.4,0.0,13.3,0,0,"signoff run signoff/oloron_atcam_s452.toml -j 12 --release on the build of signoff_70 with patience 2, beside two CI runs for 60 of its 69 minutes: SIGNOFF PASS, 30 passed, frozen 16 of 16, record 17 of 17, rebuilt 6 of 6, nothing open, 4,142 s; make s452_release_record wrote runs/release_views_s452.rst; S45 1.2 is the layout of 12621d3"
ci_clone_70_alone,2026-12-24,5680c4f,CI,2,,,,,,,,".ci/run in a clean clone with an empty HOME and nothing else running: 16 passed, 0 failed in 2,697 s (45 min), over the 40-minute aim; s452_function 777 s, s452_eco 474 s, masks_probe 454 s, s452_equiv 306 s, masks 209 s, s452_equiv_routed 133 s; the mask steps and the ECO took about twice as long as beside the release run (ci_clone_70)"
extra_probe_71,2026-12-25,82ca52b,bench,2,,,,,,,,"make s452_extra_probe: CI's three extra bench steps on S45 1.1's RTL with S45 1.2's bench and model; s452_bench_extra, s452_scoreboard_probe (at its control run) and s452_bench_tables each fail, and all 11 runs fail on the ID at the end of the run (0x0A7C45nn read, 0x0A7C44nn expected), 30 s; before commit 53f7740 these steps built release 1.1's sources and passed whatever S45 RTL was in work"
floor256_twins_71,2026-12-25,82ca52b,bench,2,,,,,,,,"the same three steps on the probe copy with a floor of 256 and part code 0x44: all pass, since reset_tx, ring_parity, the probes and the TABLES 1 and 3 runs never write RESPONSE_TIMEOUT below 512; the floor is checked only by the profile_write, far_end_faults and s452 runs at TABLES = 2"
mutant_proof_71,2026-12-25,82ca52b,formal,2,,,,,,,,"make s452_mutant_proof: the proofs of mutants 1 and 102 on S45 1.2's lane RTL, 4 must-pass jobs pass and 8 changed designs fail as they must, 51 s"
ci_clone_71,2026-12-25,9e66e03,CI,2,,,,,,,,".ci/run in a clean clone with an empty HOME and nothing else running but one 5-second bench run: 16 passed, 0 failed in 758 s (12.6 min); s452_function 259 s, s452_eco 121 s, s452_equiv 109 s, masks_probe 75 s, s452_equiv_routed 52 s, masks 42 s, s451_synth 23 s, s451_place 21 s, s452_bench_tables 21 s; the steps left unchanged since ci_clone_70_alone ran 2.6 to 3.9 times faster (s452_eco 474 to 121 s, s452_equiv 306 to 109 s), so most of the gain is the machine's, not the 8-thread XOR or the 12 function jobs"
signoff_71,2026-12-25,f007aff,whole sign-off,2,42861,8336.9,16.4,0.0,13.3,0,0,"make signoff SIGNOFF_JOBS=12 in a clean clone with an empty build folder and HOME, nothing else running, 6,433 s (107 min): S45 1.1 rebuilt to final DEF c94a03e4, SIGNOFF PASS 29 passed (record 17 of 17); S45 1.2 rebuilt to final DEF 533eb8f0 and GDS bf98b86b, SIGNOFF PASS 30 passed; every own check of both passed, among them for the first time under make signoff the extra bench steps on S45 1.2's sources, s452_extra_probe (11 runs fail on the ID), the mutant proofs on S45 1.2's lane and S45's store proof; figures as signoff_70 (setup +16.4 ps SS, hold +13.3 ps FF, power 233.9 mW); excerpt runs/signoff_71.txt"
ci_clone_71b,2026-12-25,9b419a9,CI,2,,,,,,,,".ci/run in a clean clone with an empty HOME and nothing else running: 16 passed, 0 failed in 1,033 s (17 min); s452_function 333 s, s452_eco 190 s, s452_equiv 159 s, masks_probe 99 s, s452_equiv_routed 70 s, masks 47 s; the same code as ci_clone_71 (later commits change records and documents), 36% slower on the same machine an hour later"
skew_marks_71,2026-12-25,82ca52b,bench,2,,,,,,,,"S45 1.2's bench, skew runs at +200 and -200 ppm in the working tree, read for the plan's occupancy table: lanes at 32 blocks of skew (5, 9) mark 3, lanes at 0 (0, 3) mark 35, margin 29, both BENCH PASS; the table gained the latest lane's own three entries"
extra_probe_bad_71,2026-12-25,e6efc1c,bench,2,,,,,,,,"make s452_extra_probe with a folder of its own and an RTL file that does not exist: no run starts, and the probe fails on the first missing log (reset-tx.log does not fail on the ID), as it must now that earlier logs are removed first"
ci_clone_71c,2026-12-25,2e2a887,CI,2,,,,,,,,".ci/run in a clean clone with an empty HOME and nothing else running, after s452_bench_extra was made to call bench-extra: 16 passed, 0 failed in 1,005 s (17 min); s452_function 316 s, s452_eco 163 s, s452_equiv 142 s, masks_probe 124 s, s452_equiv_routed 76 s, masks 50 s"
ci_clone_72,2026-12-25,1de4075,CI,2,,,,,,,,".ci/run in a clean clone with an empty HOME and nothing else running, after the test plan and design review were brought in line with the plan (documents only): 16 passed, 0 failed in 899 s (15 min); s452_function 326 s, s452_eco 152 s, s452_equiv 129 s, masks_probe 79 s, s452_equiv_routed 59 s, masks 41 s"
