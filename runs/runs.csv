run,netlist,stage reached,wns_clk_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,utilization_pct,note
floorplan-grid-m8,,floorplan (grid failed),,,,,,45909,,M8 straps over the rows left rails unjoined; see M8 straps over the cell rows
place-halo-rows,,detailed placement (failed),,,,,,45909,,end caps under the macro halo blockages; see Macro halos as placement blockages
place-vt-stock,synthesis 55059 cells,detailed placement and trial clock tree,-1.1,-3.0,0.3,0.0985,,45909,51.2,stock threshold swaps: SLVT 12.0 % placed and 24.7 % behind the tree with 36908 RVT cells; see Threshold swaps in placement and repair
place-vt-slvt-barred,synthesis 55059 cells,detailed placement and trial clock tree,7.4,0.0,2.9,0.0996,,45909,51.2,SLVT barred: 7.2 % placed and 3.0 % behind the tree with 37741 RVT cells; see Threshold swaps in placement and repair
place-vt-barred,synthesis 55059 cells,detailed placement and trial clock tree,-4.8,-13.5,4.3,0.0988,,45909,51.2,SLVT and RVT barred: 3.1 % placed and 1.4 % behind the tree; planned outline fails the utilization target; see Threshold swaps in placement and repair and Outline from the first placement
place-outline-first,synthesis 55059 cells,detailed placement and trial clock tree,-9.8,-48.4,0.3,0.0985,,44336,53.0,first recomputed outline (257.04 by 192.24 um); +2.4 ps behind the tree; see Placed timing
place-frozen,synthesis 55059 cells,detailed placement and trial clock tree,-58.2,-426.9,3.2,0.0994,,44343,53.1,frozen outline (256.392 by 192.78 um); +1.7 ps and 52.9 % behind the tree; see Outline from the first placement and Placed timing
place-fence-registers,synthesis 55059 cells,detailed placement,-271.2,-24543.1,,0.0967,,44343,,update unit registers fenced in the bank channels; logic stayed in the stream-out; see Update units held in the bank channels
place-fence-cones,synthesis 55059 cells,detailed placement,-179.3,-4653.5,,0.0977,,44343,,update units and their fan-in fenced; write-back path from the stream-out missed and channels congested; see Update units held in the bank channels
route-macro-tracks,synthesis 55059 cells,global route (failed),,,,,,44343,,DRT-0073: SRAM pins half an M4 pitch off the tracks; see First routed layout
route-notch-pins,synthesis 55059 cells,detailed route and sign-off timing,+26.7,0.0,+5.9,17 tracks,266,44343,53.1,overflow in global-route tracks after repair; det_ pins one track short of the notch; sign-off slacks; see First routed layout
route-gds-first,synthesis 55059 cells,GDS and sign-off,,,-3.4,16 tracks,0,44343,53.1,shift hold at scan_in and slew on the scan_en tree failed; see First routed layout
route-products,synthesis 55220 cells,GDS and sign-off,+24.5,0.0,+5.2,2 tracks,0,44343,53.1,netlist with the shortened products; sign-off slack and electrical passed; port buffers broke structure; see First routed layout
route-port-buffers,synthesis 55220 cells,GDS and whole sign-off,+25.6,0.0,+6.8,1 track,141,44343,53.1,whole sign-off: IR drop on VSS 6.4% and V6 spacing in the SRAM stacks failed; see Static drop and the upper vias of the grid
route-grid-dense,synthesis 55220 cells,GDS and sign-off,,,-2.4,6 tracks,0,44343,53.1,M9 straps of a net 5.4 um apart: IR passed; shift hold at scan_in missed by 2.4 ps; see Static drop and the upper vias of the grid
route-grid-cut-pitch,synthesis 55220 cells,GDS and whole sign-off,,,,5 tracks,0,44343,53.1,straps 5.4 um apart and 80 nm cut pitch in the SRAM stacks: drc and ir passed; slew on one scan_en net 0.3847 ns failed; see Timing ECO on the routed layout
route-eco,synthesis 55220 cells,ECO and whole sign-off,+17.2,0.0,+5.8,5 tracks,0,44343,53.1,SIGNOFF PASS; own checks passed; see Sign-off of the routed layout
make-signoff,synthesis 55220 cells,make signoff: layout rebuilt through the ECO and whole sign-off,+17.2,0.0,+5.8,5 tracks,0,44343,53.1,SIGNOFF PASS with record; own checks passed; see Sign-off of the routed layout
route-strips,synthesis 55220 cells,ECO and sign-off slack electrical clocks routing,+27.5,0.0,+0.7,0 tracks,0,44343,53.1,strips under the banks blocked on M2 to M4: no global route overflow; ECO insertion match; see Global routing without overflow
copies-place,synthesis 55220 cells,detailed placement and register copies before the clock tree,-43.5,-286.4,,,,44343,,11 registers copied 17 times and put on the chains: placed WNS from -44.6 and TNS from -392.9 ps; copied netlist proved equal to the placed one; see Register duplication
closure-halo,synthesis 55220 cells,copies; ECO,,,,1 track,,44343,53.1,strips open under the 3.24 um row halo beside the pin edge: one track of overflow under bank 2 after repair; see Global routing without overflow
closure-full-strip,synthesis 55220 cells,copies; ECO,+17.2,,+7.3,0 tracks,4,44343,53.1,strips across the whole bank width: metal spacing at the lowest pin of each bank; slacks from the flow's extraction; see Global routing without overflow
closure,synthesis 55220 cells,copies; ECO and whole sign-off with record,+25.1,0.0,+7.2,0 tracks,0,44343,53.1,SIGNOFF PASS with 29 checks; own checks and views check passed; copies proven; see Sign-off of the closure layout
closure-clean,synthesis 55220 cells,make signoff from a clean checkout of ce2ec9f with an empty build folder,+25.1,0.0,+7.2,0 tracks,0,44343,53.1,SIGNOFF PASS with 29 checks and the record check passed; figures equal to run closure; own checks and views check passed; 38 min; see Sign-off of the closure layout
release-1.0,synthesis 55220 cells,whole sign-off with --release on the layout of run closure at commit a071c3e,+25.1,0.0,+7.2,0 tracks,0,44343,53.1,SIGNOFF PASS with 30 checks including lock and record; nothing open; see Release 1.0
drc-seeds,synthesis 55220 cells,sign-off drc alone with seeds 2 and 3 on the layout of run closure,,,,,0,44343,53.1,two more draws of 104 windows each passed; see Release 1.0
scan-order,synthesis 55220 cells,ECO; sign-off timing checks only,+6.6,0.0,+7.3,0 tracks,0,44343,53.1,chains stitched again along the clock tree after it is built and shift timed with the scan enable pins held; hold buffers on scan inputs 2515 to 66 and in all 5582 to 3299; see Scan chains in the order of the clock tree
sram-clock,synthesis 55220 cells,ECO and sign-off timing,+26.5,0.0,+7.6,0 tracks,0,44343,53.1,SRAM clocks driven from the top of the clk tree by their slack: hold buffers on SRAM inputs from 1239 to 0; the first timing run failed shift hold at scan_in[0] by 0.5 ps until the ECO buffered scan inputs again; see SRAM clocks by their slack
trial-gated,synthesis 54880 cells,ECO; sign-off power and placement only,,,,1 track,,44343,,gated RTL through the release 1.0 flow: 67003 cells; hold buffers 7233 (scan 3783 SRAM 1539 data 1911); clock tree 710 buffers; logic 12.67 mW and power_mw 72.15; see Power and area recovery
integrated,synthesis 54880 cells,ECO; sign-off slack clocks electrical power placement,+29.1,0.0,+7.9,0 tracks,0,44343,52.9,chains along the tree and SRAM clocks by slack merged; leaves of 25 um at most; scan_en repaired after the copies: 7275 cells added; hold buffers 2107; logic 12.44 mW; see Power and area recovery
cts-skew15,synthesis 54880 cells,clock tree stage of integrated with -max_skew 15,,,,,,44343,,1359 clock buffers and 1453 hold buffers after the tree against 966 and 1370 at -max_skew 30; mean clk insertion 290.4 against 279.4 ps at SS; not kept; see Power and area recovery
cts-skew15-free,synthesis 54880 cells,clock tree stage of integrated with -max_skew 15 and no leaf bound,,,,,,44343,,1052 clock buffers and 1886 hold buffers after the tree; not kept; see Power and area recovery
cts-setup-only,synthesis 54880 cells,clock tree and global route of integrated with the second repair after the tree set to setup,,,,,,44343,,the setup repair still repaired hold (1193 buffers after the tree and 782 at global route); not kept
copies-gated,placed netlist and copies of run integrated,proof of the copies after one tick of each clock,,,,,,,,INCONCLUSIVE: copies behind clock gates start apart from their originals from power-up; see Register copies
copies-cut,placed netlist and copies of run integrated cut at the synchronized resets,proofs from the reset held two ticks (replace; reset with coupled power-up; replace with unset registers chosen after reset),,,,,,,,all INCONCLUSIVE after 440 to 520 s of search with no partner found for the copies; see Register copies
recovery-first,synthesis 54880 cells,ECO with hold buffers taken out at 10 ps and the fine insertion step; sign-off slack clocks electrical power placement,+29.1,0.0,+7.2,0 tracks,0,44343,52.9,492 hold buffers out and clk 0.1 ps from clk_cfg in the flow; its copies of gated registers have no proof; see Power and area recovery
free-copies,synthesis 54880 cells,ECO with copies only on the free-running clocks; sign-off slack only,+19.9,0.0,+5.2,0 tracks,,44343,52.9,2 registers copied 4 times; setup below the +20 ps that release 1.1 keeps; see Power and area recovery
route-strips-rebuilt,synthesis 55220 cells at commit 28881d7,ECO,,,,,,44343,,rebuilt to trace the fall of the SRAM hold buffers: 1893 on SRAM inputs as in run route-strips; SRAM clocks 5.3 to 13.2 ps ahead of their launching registers at FF; see Power and area recovery
recovery,synthesis 54880 cells,ECO with hold buffers taken out at 15 ps and setup repaired on the extracted layout; whole sign-off with record,+31.5,0.0,+8.4,0 tracks,0,44343,52.9,SIGNOFF PASS with 29 checks; 6743 cells added; hold buffers 1816 (scan 89 SRAM 5 data 1722); logic 12.52 mW and power_mw 71.99; cell area 9038.5 um2; IR 1.86%; own checks views check and copies proof passed; see Power and area recovery
recovery-clean,synthesis 54880 cells,make signoff from a clean checkout of 1bb1984 with an empty build folder,+31.5,0.0,+8.4,0 tracks,0,44343,52.9,SIGNOFF PASS with 29 checks and the record check passed; figures equal to run recovery; copies proven; own checks and views check passed; 35 min; see Release 1.1
release-1.1,synthesis 54880 cells,whole sign-off with --release on the layout of run recovery at commit e52646d,+31.5,0.0,+8.4,0 tracks,0,44343,52.9,SIGNOFF PASS with 30 checks including lock and record; nothing open; see Release 1.1
bench-gates-1.1-cases,RTL at commit 512cab0,make bench-gates on the case files of release 1.1 (failed),,,,,,,,the next ego set loaded at each release passed all 13 runs; see Testbench of the release 1.2 base
bench-base,RTL at commit 512cab0,make bench and bench-lanes4 and bench-gates; sign-off design bench coverage mutants,,,,,,,,24 and 26 runs pass; 15 of 15 wrong enables caught; coverage 99.28% lines 98.76% branches; mutants 30 of 30 and 19 of 20 (survivor 109); release 1.1's 96 passes unchanged; see Testbench of the release 1.2 base
bench-eco,patched RTL (ECO RTL patch of main) at commit 0febd58,patched bench in the ECO copy; sign-off design bench coverage mutants (default draw and seeds 2 and 3),,,,,,,,24 and 26 runs pass with lane use 1.000 and latency 17 and 19; coverage 99.29% lines 98.77% branches; mutants 30 of 30 and 19 of 20; 10 wrong variants of which 9 caught and 1 not visible at the ports; base passes unchanged; see Testbench of the radar enable
release-1.1-rebuilt,synthesis 54880 cells,flow of commit e52646d through the ECO stage in a scratch folder (no sign-off),+19.0,0.0,+8.3,0 tracks,0,44343,52.9,flow figures equal run recovery; hold buffers 1816; cell area 9038.5 um2; 6743 cells added; see Spare cells in the base layers
spares-tree,synthesis 54880 cells,52 spare groups with every spare flop given to the tree builder; through the ECO stage (no sign-off),+15.6,0.0,+8.9,0 tracks,0,44343,53.2,clk tree 813 buffers and 32 ps longer at SS; hold buffers 2441; 7605 cells added without spares; see Spare cells in the base layers
spares-hung,synthesis 54880 cells,spare flops hung after the tree on the nearest free-running leaf; through the ECO stage (no sign-off),+15.1,0.0,+8.1,0 tracks,0,44343,53.2,flops up to 99.5 um from their leaf; clock pin slew 92.9 ps at SS on a spare flop; hold buffers 1936; see Spare cells in the base layers
spares-near,synthesis 54880 cells,spare flops on clk for the tree builder in 32 groups and tied in 20; through the ECO stage (no sign-off),+15.2,0.0,+7.1,0 tracks,0,44343,53.2,hold buffers 2331; 7874 cells added without spares; see Spare cells in the base layers
spares-leaf,synthesis 54880 cells,committed flow: spare flops of 32 groups hung after the tree within 18.8 um of their leaf and 20 groups tied; through the ECO stage; sign-off structure clocks and electrical only,+20.3,0.0,+8.2,0 tracks,0,44343,53.2,hold buffers 1962; 7517 cells added and 9070.7 um2 without spares; 1300 spares of 155.4 um2; spare check floorplan check scan shift and placed proof passed; see Spare cells in the base layers
eco-trial-placed,synthesis 54880 cells with spares (placed base of the spare runs),trial mapping of the first logic list (70 gates 8 flops) onto the spares of a placed base (make eco-trial),,,,,,44343,53.2,78 cells mapped at most 39.7 um and on average 18.1 um from their places; the plan of 52 groups kept; see Trial mapping of the radar enable ECO record
eco-trial-d-pin,routed base of run spares-leaf,ECO with the disabled-and-empty term in front of the timed-out registers' D pins (failed),-39.6,,+2.6,,0,44343,,the AO21 in front of timed_out[2]/D 43 um away added 59 ps on the counter's compare; hold of a clk_cfg to clk crossing +2.6 ps; see Trials on a routed base
eco-trial-buffers,routed base of run spares-leaf,ECO with a spare buffer on each clk_cfg to clk crossing and D-pin cells mapped first (failed),-39.9,,+8.9,,0,44343,,the timed-out D paths still missed; hold met
eco-trial-register,routed base of run spares-leaf,ECO with the term as a register of its own ORed on the timed-out loads (failed),-32.5,,+6.6,,0,44343,,the OR placed by the mean of its spread loads 62 um from the register; a path into u_queues.pending missed
eco-trial-anchored,routed base of run spares-leaf,ECO with the OR placed at its register (failed),-2.0,,+8.2,,0,44343,,a base path from drain_req slowed by a new load 58 um away
eco-trial-near,routed base of run spares-leaf,ECO with cells that load a base net placed nearest to it,+14.6,,+8.1,,0,44343,,every new path met; the layout's worst path the base's own (flow timer)
base-1.2,synthesis 54880 cells with 1300 spares at commit 5786cd1,whole sign-off of the base with --record (SIGNOFF PASS 29 checks),+28.4,0.0,+7.7,0 tracks,0,44343,53.2,logic 12.53 mW; 7523 cells added and 9070.7 um2 without spares; 1962 hold buffers; IR 1.87% VSS; digest committed; see the release record
radar-enable,ECO on the base of run base-1.2 (patched RTL synthesis 54022 cells),whole sign-off of the ECO'd layout with --record (SIGNOFF PASS 30 checks),+28.1,0.0,+7.7,incremental,0,44343,53.2,90 spares used (78 gates 12 flops); frozen with 0 cells added removed moved or resized; 194 nets rerouted; logic 12.53 mW; see Radar enable ECO
drc-seed-4,GDS of run radar-enable,signoff --only drc --seed 4,,,,,0,,,104 of 520 windows; 0 violations; 55003 stock markers not judged
drc-seed-5,GDS of run radar-enable,signoff --only drc --seed 5,,,,,0,,,104 of 520 windows; 0 violations; 56406 stock markers not judged
drc-seed-6,GDS of run radar-enable,signoff --only drc --seed 6,,,,,0,,,104 of 520 windows; 0 violations; 54323 stock markers not judged
drc-seed-7,GDS of run radar-enable,signoff --only drc --seed 7,,,,,0,,,104 of 520 windows; 0 violations; 53938 stock markers not judged
base-1.2-clean,synthesis 54880 cells with 1300 spares,make signoff from a clean clone of 478767b with an empty build folder and HOME: the base,+28.4,0.0,+7.7,0 tracks,0,44343,53.2,SIGNOFF PASS 29 checks with the record; base digest equal; copies proven; own checks and views check pass; same figures
radar-enable-clean,ECO on the base of run base-1.2-clean,make signoff from the same clean clone: the ECO,+28.1,0.0,+7.7,incremental,0,44343,53.2,SIGNOFF PASS 30 checks with the record; 90 spares and 182 nets as in run radar-enable; own checks and views check pass; same figures
release-1.2,ECO'd layout of run radar-enable at commit 2e0631c,whole sign-off of signoff/egf_eco.toml with --release,+28.1,0.0,+7.7,incremental,0,44343,53.2,SIGNOFF PASS 31 checks with nothing open; frozen record rebuilt and goals pass
base-1.2-clean2,synthesis 54880 cells with 1300 spares,make signoff from a clean clone of 82a40f8 with an empty build folder and HOME: the base,+28.4,0.0,+7.7,0 tracks,0,44343,53.2,SIGNOFF PASS 29 checks with the record; base digest equal; final DEF sha256 equal to run base-1.2's; own checks and views check pass; figures equal but the simulation's run time
radar-enable-clean2,ECO on the base of run base-1.2-clean2,make signoff from the same clean clone: the ECO,+28.1,0.0,+7.7,incremental,0,44343,53.2,SIGNOFF PASS 30 checks with the record; final DEF sha256 equal to run radar-enable's; own checks and views check pass; figures equal but the simulation's run time
synth-833,RTL with the radar enable at b4532cc,synthesis at 833 ps,-168,,,,,,,"55746 cells, 21490.6 um2; the estimate of the layout met 833 ps by 6 ps; 9189 SLVT cells; see the closure record at 833 ps"
place-833,synthesis of b4532cc (55746 cells),placement (ideal clocks),-35.2,-966.5,,,,44343,,"4.2% of the period; 99 failing endpoints; SLVT 1.4% after the placement's repair; register copies 13 of 5 registers"
cts-833,placement of run place-833,clock tree and repair (estimates),+0.3,0.0,,,,44343,,"LVT repair and 6 SLVT swaps; worst grid_tready into a skid gate enable"
route-833-m6-full,clock tree of run cts-833,detailed route (52 violations),,,,0 tracks,52,44343,,"every M6 track counted: 49 shorts on M6 over the lower halves of banks 1 and 2; rejected"
route-833-m6-tenth,clock tree of run cts-833,ECO,+15.1,0.0,+2.9,214 tracks,0,44343,,"a tenth of M6 kept: detailed routing clean; sign-off slack +14.7 ps setup and +2.4 ps hold (FF, det_tdata into ingress)"
place-stream-region,synthesis of 88449ba,placement (ideal clocks),-198.7,-9414.7,,,,44343,,"stream-out held in a placement region: placed apart at 15% density, other cells kept out, spares pushed 62 um; rejected"
route-region-025,clock tree of run cts-833,global route,,,,2234 tracks,,44343,,"a quarter of M6 kept over the lower halves of banks 1 and 2 only; rejected"
place-weight-2,synthesis of b4532cc,placement (ideal clocks),-34.5,-1378.4,,,,44343,,"timing net weight capped at 2: 88 stream-out registers still in pair B's channel; rejected"
route-833-stream,synthesis of 88449ba (55506 cells),ECO,+3.2,0.0,+6.4,218 tracks,0,44343,53.5,"grid_tready selected last in the RTL; grid_tready into the output register's RVT gate +3.0 ps routed"
closure-833,synthesis of 88449ba with LVT clock gates at 121c85f,ECO,+15.0,0.0,+8.2,172 tracks,0,44343,53.5,"the release 2.0 layout; sign-off +20.4 ps setup and +7.6 ps hold; SLVT 2.2%; logic 14.54 mW at 1.2 GHz and 12.93 mW at 1.067 GHz; 18 copies of 6 registers"
route-region-010,clock tree of run closure-833,detailed route,,,,273 tracks,0,44343,,"a tenth of M6 kept over the lower halves of banks 1 and 2 only; rejected"
route-pair-select,read select by pair in the RTL,global route,-48.0,-1634.8,,151 tracks,,44343,,"synthesis merged both select levels into AO221 cells in the middle channel; RTL change reverted"
power-recover,placement of run closure-833,clock tree and repair (estimates),+1.5,0.0,,,,44343,,"repair_timing -recover_power with a 30 ps setup margin changed no cell; dropped"
release-2.0-1200,layout of run closure-833,whole sign-off of signoff/egf_1200.toml with --record (SIGNOFF PASS 29 checks),+20.4,0.0,+7.6,172 tracks,0,44343,53.5,"logic 14.54 mW at 1.2 GHz; 8815 cells added and 9323.5 um2 without spares; 2129 hold buffers; IR 1.71% VSS; own checks, views check, copies proof and cycle check pass"
release-2.0-937,layout of run closure-833,whole sign-off of signoff/egf.toml with --record (SIGNOFF PASS 29 checks),+124.4,0.0,+7.6,172 tracks,0,44343,53.5,"logic 12.93 mW at 1.067 GHz; IR 1.52% VSS; the same layout as run release-2.0-1200"
release-2.0,layout of run closure-833 at commit 77a83be,whole sign-off of signoff/egf_1200.toml with --release,+20.4,0.0,+7.6,172 tracks,0,44343,53.5,"SIGNOFF PASS 30 checks with nothing open; record passes against runs release-2.0-1200"
release-2.0-1200-clean,synthesis 55506 cells from a clean clone of 0288bd1,make signoff with an empty build folder and HOME: signoff/egf_1200.toml,+20.4,0.0,+7.6,172 tracks,0,44343,53.5,"SIGNOFF PASS 29 checks with the record; final DEF sha256 equal to run closure-833's; own checks, views check and cycle check pass; 40 minutes at 8 threads"
release-2.0-937-clean,layout of run release-2.0-1200-clean,make signoff from the same clean clone: signoff/egf.toml,+124.4,0.0,+7.6,172 tracks,0,44343,53.5,"SIGNOFF PASS 29 checks with the record; same figures"
route-turned-banks,synthesis of 88449ba with the inner banks turned toward the stream-out,ECO,+12.9,0.0,+7.4,0 tracks,0,44343,,"every M6 track counted: both routers clean; sign-off setup +9.5 ps (grid_tready into a skid gate) and hold +6.0 ps; logic 13.06 mW at 1.067 GHz with 1351 clock buffers; not adopted"
floorplan-sq1,release 2.0's synthesized netlist (88449ba),whole sign-off of signoff/egf_sq.toml before the square's views existed (SIGNOFF FAIL on rebuilt and record alone),+19.6,0.0,+7.8,5 tracks,0,39094,60.7,"first floorplan: channels 37.15 um, grid column 12.96 um, grid pins y 40 to 160, density 0.62; placed -48.0 ps; logic 13.83 mW; IR 1.42%; see the closure record of the square"
grt-sq-reserve,tree of run floorplan-sq1,global route,,,,10 tracks,,39094,,"M3 and M5 keep a fifth in place of a quarter; the overflow moved to M7 and M4"
floorplan-sq2,release 2.0's synthesized netlist,detailed route,,,,3 tracks,0,39094,,"channels 5.4 um wider; placed -52.7 ps at grid_tready, +7.8 ps at global route"
floorplan-sq3,release 2.0's synthesized netlist,ECO,+15.0,0.0,,6 tracks,0,39094,,"grid pins y 70 to 130; placed -20.7 ps; routed on the flow's extraction"
grt-sq-rounds,tree of run floorplan-sq3,detailed route,,,,6 tracks,0,39094,,"300 rounds of congestion repair in place of 100; the same edges"
floorplan-sq4,release 2.0's synthesized netlist,whole sign-off of signoff/egf_sq.toml with --record (SIGNOFF PASS 29 checks),+20.7,0.0,+7.6,3 tracks,0,39094,60.7,"placement density 0.70; placed -25.8 ps; logic 13.59 mW; IR 2.80% VDD at a queue channel rail tail, so not taken"
floorplan-sq5,release 2.0's synthesized netlist,detailed route,,,,8 tracks,0,39094,,"no grid column, channels 55.51 um, grid pins y 86 to 113.5; placed -42.8 ps; vertical overflow gone, horizontal among the update units"
floorplan-sq6,release 2.0's synthesized netlist,detailed route,,,,4 tracks,0,39094,,"floorplan-sq5 at density 0.62; placed -100.5 ps"
closure-sq,release 2.0's synthesized netlist,ECO,+15.0,0.0,,1 track,0,39094,60.7,"floorplan-sq4 with the queue pair moved 1.242 um west for the rail tails; placed -12.3 ps, +10.4 ps at global route; routed on the flow's extraction; the release's layout"
release-3.0-sq,layout of run closure-sq,whole sign-off of signoff/egf_sq.toml with --record (SIGNOFF PASS 29 checks),+20.6,0.0,+8.7,1 track,0,39094,60.7,"logic 13.61 mW; IR 2.07% VDD and 1.31% VSS; SLVT 1.9%; 8872 cells added and 9345.4 um2 without the 1400 spares; clk against clk_cfg +0.2 ps"
release-3.0,layout of run closure-sq at commit 842f8ab,whole sign-off of signoff/egf_sq.toml with --release,+20.6,0.0,+8.7,1 track,0,39094,60.7,"SIGNOFF PASS 30 checks with nothing open; record passes against run release-3.0-sq"
release-3.0-sq-clean,synthesis 55506 cells from a clean clone of f3de69b (digest of release 2.0's netlist),make signoff with an empty build folder and HOME: signoff/egf_sq.toml,+20.6,0.0,+8.7,1 track,0,39094,60.7,"SIGNOFF PASS 29 checks with the record; final DEF sha256 equal to run closure-sq's; own checks and views check pass; 70 minutes at 8 threads for all three configurations"
release-2.0-1200-clean2,layout of the same clean clone of f3de69b,make signoff: signoff/egf_1200.toml,+20.4,0.0,+7.6,172 tracks,0,44343,53.5,"SIGNOFF PASS 29 checks with the record; release 2.0's final DEF sha256 equal to run closure-833's from the tree that also builds the square"
release-2.0-937-clean2,layout of run release-2.0-1200-clean2,make signoff: signoff/egf.toml,+124.4,0.0,+7.6,172 tracks,0,44343,53.5,"SIGNOFF PASS 29 checks with the record; same figures"
floorplan-split1,synthesis of rtl/split/files.f (55648 cells),placement,-95.1,-7214.7,,,,44343,,"halves plan, row halo 3.24 um: bank 1's update unit across its upper half (x 108 um)"
floorplan-split2,as floorplan-split1,global route,-47.5,-4401.8,,465 tracks (M6),,44343,,"row halo 1.62 um: update logic spread over the inner halves, outer banks' update registers in the inner channels"
floorplan-split3,as floorplan-split1,placement,-208.7,,,,,44343,,"update registers alone held to their pairs during global placement: combinational logic left out"
floorplan-split4,as floorplan-split1,global route,-46.4,-3294.2,,8 tracks (M6),,44343,53.9,"update registers and their input cones held to their pairs and 8 um above during global placement; group slack +8.8 ps at global route"
route-split1,layout of floorplan-split4 with pins at the abstract's exact rectangles,whole sign-off (FAIL: sdc for the 256x256 derate; rebuilt; record),+19.6,0.0,+7.7,7 tracks (M6),0,44343,53.9,"IR 2.11% VDD and 1.81% VSS over release 2.0's; power_mw 95.85"
floorplan-split5,as floorplan-split1,global route,-120.1,-5445.4,,14 tracks (M6),,44343,,"stream-out registers and cones held above y 39 um: compensation displaced"
floorplan-split6,as floorplan-split1,global route,-120.6,-43174.4,,264 tracks (M6),,44343,,"inner banks mirrored instead of the outer"
grt-split-m6,layout of route-split1,global route,,,,7 tracks (M6),,44343,53.9,"M6 keeping 5%: derated M6 unchanged (supply stack columns set the capacity)"
floorplan-split7,as floorplan-split1,global route,-40.9,-4888.0,,13 tracks (M6),,44343,,"stream-side inner halves turned to face the stream-out; crowding at their upper corners; +5.4 ps at global route"
floorplan-split8,as floorplan-split1,global route,-135.9,-42559.0,,222 tracks (M6),,44343,,"floorplan-split7 without the outer banks mirrored"
route-split2,layout of route-split1 with two cuts in each rail stack,sign-off ir and drc,,,,4 tracks (M6),46 (V1.S.3),44343,53.9,"IR 2.21% VDD and 1.64% VSS"
route-split3,layout of route-split1 with large clock buffers apart on the supply stacks,sign-off ir,,,,7 tracks (M6),,44343,53.9,"IR 1.45% VDD and 1.69% VSS; same final DEF as closure-split"
closure-split,layout of the flow of 8f16591 (synthesis digest cd4d136b),ECO,+14.9,0.0,+7.7,7 tracks (M6),0,44343,53.9,"release 4.0's layout; cells added 12669; 24 copies of 8 registers proven; cycle check 13 of 13 on the routed netlist"
release-4.0-split,layout of run closure-split,whole sign-off of signoff/egf_split.toml with --record (SIGNOFF PASS 29 checks),+22.8,0.0,+7.6,7 tracks (M6),0,44343,53.9,"logic 15.58 mW (missed 14.7); power_mw 95.98; IR 1.45% VDD and 1.69% VSS; SLVT 2.9%; clk against clk_cfg -1.1 ps; clock-pin slew 27.5 ps"
place-split-reach20,as closure-split with the update regions 20 um above the pairs,ECO,-103.0,-12271.8,,17 tracks (M6),0,44343,,"cells added 11324, SRAM hold buffers 414"
place-split-density,as closure-split at a placement density of 0.70,ECO,-63.5,-8685.7,,6 tracks (M6),0,44343,,"cells added 12898, SRAM hold buffers 2081"
cts-split-stage120,layout of closure-split's placement with SRAM clock stages of 120 um,ECO,,,,,,44343,53.9,"cells added 13369; bank 3's SRAMs trail their registers by 14 to 17 ps at FF"
place-split-reach0,as closure-split with the update regions on the pairs alone,sign-off power and ir,-53.1,-2637.2,+8.1,7 tracks (M6),0,44343,,"cells added 10855; logic 14.87 mW; IR 1.91% VDD over release 2.0's"
cts-split-floor50,layout of closure-split's placement with the SRAM clocks' write floor at 50 ps,sign-off power and ir,,,+8.5,11 tracks (M6),0,44343,53.9,"cells added 11057, SRAM hold buffers 425; logic 15.15 mW; IR 1.81% VSS over release 2.0's"
release-4.0,layout of run closure-split at commit aa7febd,whole sign-off of signoff/egf_split.toml with --release,+22.8,0.0,+7.6,7 tracks (M6),0,44343,53.9,"SIGNOFF PASS 30 checks with nothing open; record passes against run release-4.0-split"
release-2.0-1200-clean3,synthesis 55506 cells from a clean clone of aa7febd (digest of release 2.0's netlist),make signoff with an empty build folder and HOME: signoff/egf_1200.toml,+20.4,0.0,+7.6,172 tracks,0,44343,53.5,"SIGNOFF PASS 29 checks with the record under the changed testbench; final DEF sha256 equal to run closure-833's; own checks, views check and the netlist cycle check (13 of 13) pass"
release-2.0-937-clean3,layout of run release-2.0-1200-clean3,make signoff: signoff/egf.toml,+124.4,0.0,+7.6,172 tracks,0,44343,53.5,"SIGNOFF PASS 29 checks with the record; same figures"
release-3.0-sq-clean2,synthesis of the same clean clone,make signoff: signoff/egf_sq.toml,+20.6,0.0,+8.7,1 track,0,39094,60.7,"SIGNOFF PASS 29 checks with the record; final DEF sha256 equal to run closure-sq's; own checks, views check and the netlist cycle check (13 of 13) pass"
release-4.0-split-clean,synthesis 55648 cells from the same clean clone (its own digest),make signoff: signoff/egf_split.toml,+22.8,0.0,+7.6,7 tracks (M6),0,44343,53.9,"SIGNOFF PASS 29 checks with the record; final DEF sha256 equal to run closure-split's; own checks, views check and the netlist cycle check (13 of 13) pass; 107 minutes at 8 threads for all four configurations"
split41-1,layout of release 4.0's netlist with the plan: update regions on the pairs alone; SRAM clock chains of up to six 50 um stages along rows and channels; write floor 50 ps; two stack columns off each inner half beside the stream-out,global route,,,,10 edges,,44343,53.9,repair start 766 endpoints and -19.1 ns; cells added 11402 at global route; the cut left the stacks' pads
split41-2,"split41-1 with the chip enable on a floor of its own (0 ps), chains of three stages and more of BUFx12f, chains shared by a bank's halves",final report (failed: PSM-0069 on the floating stack pads),,,,3 edges,,44343,53.9,repair start 783 and -19.7 ns; cells added 10405 at global route; SRAM hold buffers 470
split41-3,"split41-2 with the stack pads taken off, BUFx16f chains, SRAMs from the last name, hold repair of missing ends only and the ECO's hold repair on extracted wires",sign-off power,+12.0,0.0,,2 edges,,44343,53.9,repair start 837 and -20.4 ns; cells added 9875; SRAM hold buffers 958; logic 14.77 mW
split41-4,"split41-3 with BUFx12f chains, the chip enable's floor at -40 ps, and the platform's hold buffers HB1xp67 to HB4xp67 for hold repair","sign-off timing, power, drop, clocks, routing",+5.7,,+4.3,4 edges,,44343,53.9,cells added 8445; logic 14.51 mW; IR 2.25% VDD and 1.73% VSS at clock buffers on one-sided row ends; bank 3's SRAMs lead by 18.3 and 23.3 ps
split41-5,split41-4 with bank 3's writing registers clocked through a BUFx2 a leaf and every other stack in the inner halves' lower 40 um,ECO,+15.2,0.0,,2 edges,,44343,53.9,cells added 8562; bank 3's SRAMs lead by 35.4 and 21.6 ps
split41-6,"split41-5 with the earliest of near-equal chains, the ECO's hold repair before its setup repair, the tree's shift hold padding kept, and large clock buffers off one-sided row ends","sign-off timing, power, drop, clocks, routing, deck",+24.2,0.0,+5.2,0,0,44343,53.9,"cells added 8651; logic 14.56 mW; IR 1.33% VDD and 1.61% VSS; bank 3's SRAMs lead by 31.0 ps, short of the plan's 35"
split41-7,split41-6 with two BUFx2 a leaf on bank 3's writing registers and 12 ps of hold at the scan inputs in the ECO,"whole sign-off with --record (FAIL: hold, clocks)",+20.1,0.0,+3.7,1 edge,0,44343,53.9,cells added 8218; logic 14.54 mW; IR 1.34% VDD and 1.62% VSS; every SRAM leads by 36.2 ps or more; a path from clk_cfg into clk at +3.7 ps at FF; a delayed register at a chain's head 44.0 ps after the mean (port skew)
split41-8,split41-7 with every net routed again by a full global route after the repairs,ECO,+14.9,0.0,,1 edge (1 after the full route),,44343,53.9,cells added 8226; not kept
split41-9,split41-7 with every other stack in each band where a bank's read data crosses a half,ECO,+15.2,0.0,,3 edges,,44343,53.9,cells added 9318; not kept
split41-10,split41-7 with no scan chain starting at a delayed writing register and 15 ps of hold at data inputs in the ECO,ECO,+15.1,0.0,,1 edge (M6),,44343,53.9,cells added 8963; every SRAM leads by 36.1 ps or more
closure-split41,layout of the flow of 4ba95a0 (synthesis digest cd4d136b),ECO,+15.1,0.0,,1 edge (M6),0,44343,53.9,"release 4.1's layout; final DEF sha256 7dd60d6a, equal to run split41-10's; cells added 8963; 22 copies of 8 registers proven; cycle check 13 of 13 on the routed netlist"
release-4.1-split,layout of run closure-split41,whole sign-off of signoff/egf_split.toml with --record (SIGNOFF PASS 29 checks),+20.5,0.0,+8.3,1 edge (M6),0,44343,53.9,logic 14.57 mW; power_mw 95.08; IR 1.52% VDD and 1.62% VSS; SLVT 0.8%; clk against clk_cfg +0.6 ps; clock-pin slew 39.0 ps
release-4.0-lock-today,a checkout of aa7febd with today's lock copied in (no file changed),"sign-off lock, design and bench of signoff/egf_split.toml",,,,,,44343,,"lock 3 of 3, design 14 of 14, bench 16 of 16 passed"
goals-split40,layout of run closure-split under release 4.1's signoff/egf_split.toml,"sign-off bench, slack, power, ir and goals",+22.8,,+7.6,,,44343,,"goals FAIL: logic_power_mw 15.579 at most 14.7, as it must on release 4.0's layout"
goals-split41-4,layout of run split41-4 under release 4.1's signoff/egf_split.toml,"sign-off bench, slack, power, ir and goals",+5.7,,+4.3,,,44343,,"goals FAIL: ir_drop_pct 2.247 at most 1.71, with setup and hold under their goals"
release-4.1,layout of run closure-split41 at commit d51cc88,whole sign-off of signoff/egf_split.toml with --release,+20.5,0.0,+8.3,1 edge (M6),0,44343,53.9,SIGNOFF PASS 30 checks with nothing open; record passes against run release-4.1-split
release-4.1-ci,"clean clone of d51cc88, PATH and an empty HOME",make ci (.ci/run),,,,,,,,passed in 1009 s; 2385 MB in the build folder; shared the machine with run release-4.1
release-2.0-1200-clean4,synthesis from a clean clone of d51cc88 (digest fad72045),make signoff: signoff/egf_1200.toml,+20.4,0.0,+7.6,172 tracks (M6),0,44343,53.5,"SIGNOFF PASS 29 checks with the record; final DEF sha256 equal to run closure-833's; own checks, views check and the netlist cycle check (13 of 13) pass; 97 minutes at 8 threads for all four configurations"
release-2.0-937-clean4,the layout of release-2.0-1200-clean4,make signoff: signoff/egf.toml,+124.4,0.0,+7.6,172 tracks (M6),0,44343,53.5,SIGNOFF PASS 29 checks with the record
release-3.0-sq-clean3,the same clean clone of d51cc88,make signoff: signoff/egf_sq.toml,+20.6,0.0,+8.7,1 edge (M3),0,39094,60.7,"SIGNOFF PASS 29 checks with the record; final DEF sha256 equal to run closure-sq's; own checks, views check and the netlist cycle check (13 of 13) pass"
release-4.1-split-clean,synthesis 55648 cells from the same clean clone (digest cd4d136b),make signoff: signoff/egf_split.toml,+20.5,0.0,+8.3,1 edge (M6),0,44343,53.9,SIGNOFF PASS 29 checks with the record; final DEF sha256 equal to run closure-split41's; own checks pass but for the layout targets check (the one edge over); views check and the netlist cycle check (13 of 13) pass
r21-1,synthesis of release 2.0 (digest unchanged),global route,,,,43 edges,,44343,,"every other stack in bank 1's lower 40 um and bank 2's lower 75 um, taken off after the grid; placement and tree moved (1,067 clock buffers); repair start 457 endpoints and -12.7 ns"
r21-2,placement and tree of run closure-833,global route,,,,32 edges,,44343,,"the same stacks taken off before global routing; 24 edges at 9 nets on 8 tracks over bank 2, most at y 40 to 80 um"
r21-3,placement and tree of run closure-833,global route,,,,10 edges,,44343,,"one pin in four over bank 2's whole height; 7 at bank 2's west edge"
r21-4,placement and tree of run closure-833,global route,,,,3 edges,,44343,,"and bank 2's west column cut; the edges at its east edge"
r21-5,placement and tree of run closure-833,global route,,,,3 edges,,44343,,"the east column named for a cut holds only the M8 straps' vias; as run r21-4"
r21-6,placement and tree of run closure-833,global route,,,,5 edges,,44343,,"two columns cut at each end of bank 2 and one at each end of bank 1"
r21-7,placement and tree of run closure-833,global route,,,,3 edges,,44343,,"bank 2's end columns both cut; all three in the stream-out channel at the read select"
r21-8,placement and tree of run closure-833,global route,,,,2 edges,,44343,,"one pin in five; both in the stream-out channel"
r21-9,synthesis of release 2.0,global route,,,,22 edges,,44343,,"update logic of banks 2 and 3 held to pair B during global placement; 969 clock buffers; repair start 981 endpoints and -27.0 ns"
r21-10,synthesis of release 2.0 (7 threads),global route,,,,13 edges,,44343,,"every update unit held to its pair; 1,018 clock buffers; repair start 903 endpoints and -20.7 ns"
r21-11,placement and tree of run closure-833,ECO,+15.2,0.0,+8.6,2 edges,0,44343,,"run r21-7 and bank 1's whole height at one pin in four with its end columns cut; sign-off setup +18.2 ps, hold +8.2 ps, logic 14.46 mW, drop 1.76% at banks 1 and 2's own nodes: rejected"
r21-11b,placement and tree of run closure-833 (7 threads),global route,,,,2 edges,,44343,,"run r21-11 with the nets of the edges over routed again in three rounds; unchanged"
r21-12,placement of run r21-9,global route,,,,3 edges,,44343,,"run r21-11's stacks; every path group together -66.9 ps at global route; not routed"
r21-13,synthesis of release 2.0 (7 threads),global route,,,,3 edges,,44343,,"inner banks turned toward the stream-out; 1,335 clock buffers; repair start 696 endpoints and -14.6 ns; not routed"
r21-15,synthesis of release 2.0 (7 threads),global route,,,,11 edges,,44343,,"run r21-11 with cells held to 50% over the read select during global placement; 1,138 clock buffers"
r21-c1,placement and tree of run closure-833,ECO,+15.2,0.0,+8.3,2 edges,0,44343,,"one pin in three over bank 2 and bank 1's lower 40 um, bank 2's end columns cut; sign-off setup +21.6 ps, hold +7.9 ps, logic 14.48 mW, drop 1.52% VDD and 1.70% VSS"
r21-c2,placement and tree of run closure-833,global route,,,,43 edges,,44343,,"one pin in two with run r21-c1's cuts"
r21-c3,placement and tree of run closure-833,global route,,,,10 edges,,44343,,"one pin in three, no column cut"
r21-c4,placement and tree of run closure-833,global route,,,,12 edges,,44343,,"run r21-c1 and bank 1's whole height at one pin in three"
r21-c5,placement and tree of run closure-833,global route,,,,4 edges,,44343,,"run r21-c1 with bank 2's lower 40 um at one pin in four"
r21-16,placement and tree of run closure-833 (7 threads at global route),global route,,,,7 edges,,44343,,"run r21-c1 and the VSS stack east of each of its two edges taken off (SRAM_STACK_DROP); the excess moved to the next pads of the same columns; not routed"
r21-17,synthesis of release 2.0 (7 threads),global route,,,,4 edges,,44343,,"bank 2 alone turned toward the stream-out (R0) with run r21-c1's stacks; 860 clock buffers; repair start 500 endpoints and -14.5 ns, -60.6 ps at the skid gates after the repair; not routed"
r21-18,placement and tree of run closure-833 (7 threads at global route),global route,,,,9 edges,,44343,,"run r21-c1 with two columns cut at each end of bank 2; not routed"
closure-21,synthesis of release 2.0 (digest unchanged) at d508dd9,ECO,+15.2,0.0,+8.3,2 edges (M6),0,44343,53.5,"the release 2.1 layout; placed DEF equal to release 2.0's, final DEF equal to run r21-c1's (f037d40d)"
release-2.1-1200,the layout of closure-21,signoff/egf_1200.toml --record,+21.6,0.0,+7.9,2 edges (M6),0,44343,53.5,"SIGNOFF PASS 29 checks; logic 14.48 mW; drop 1.52% VDD and 1.70% VSS"
release-2.1-937,the layout of closure-21,signoff/egf.toml --record,+125.6,0.0,+7.9,2 edges (M6),0,44343,53.5,"SIGNOFF PASS 29 checks; logic 12.88 mW; drop 1.35% VDD and 1.51% VSS"
release-2.1,the layout of closure-21 on 7058e01,signoff/egf_1200.toml --release,+21.6,0.0,+7.9,2 edges (M6),0,44343,53.5,"SIGNOFF PASS 30 checks, nothing open; record 18 of 18"
release-2.1-ci,"clean clone of 7058e01, PATH and an empty HOME",make ci (.ci/run),,,,,,,,passed in 944 s; 2385 MB in the build folder; shared the machine with run release-2.1
release-2.1-1200-clean,synthesis 55506 cells from a clean clone of 772401a (digest fad72045),make signoff with an empty build folder and HOME: signoff/egf_1200.toml,+21.6,0.0,+7.9,2 edges (M6),0,44343,53.5,"SIGNOFF PASS 29 checks with the record (18 of 18); final DEF sha256 equal to run closure-21's (f037d40d), placed DEF to release 2.0's (e2c61ffe); base digest, copy proof, views check and the netlist cycle check (13 of 13) pass; own checks pass but for the layout targets check (the 2 edges over)"
release-2.1-937-clean,the layout of release-2.1-1200-clean,make signoff: signoff/egf.toml,+125.6,0.0,+7.9,2 edges (M6),0,44343,53.5,"SIGNOFF PASS 29 checks with the record (18 of 18); logic 12.884 mW"
release-3.0-sq-clean4,the same clean clone of 772401a,make signoff: signoff/egf_sq.toml,+20.6,0.0,+8.7,1 edge (M3),0,39094,60.7,"SIGNOFF PASS 29 checks with the record (17 of 17); final DEF sha256 equal to run closure-sq's (b524df06); own checks, views check and the netlist cycle check (13 of 13) pass"
release-4.1-split-clean2,synthesis 55648 cells from the same clean clone (digest cd4d136b),make signoff: signoff/egf_split.toml,+20.5,0.0,+8.3,1 edge (M6),0,44343,53.9,"SIGNOFF PASS 29 checks with the record (18 of 18); final DEF sha256 equal to run closure-split41's (7dd60d6a); own checks pass but for the layout targets check (the one edge over); views check and the netlist cycle check (13 of 13) pass"
release-2.1-ci1,"clean clone of 60c9414, PATH and an empty HOME",make ci (.ci/run),,,,,,,,passed in 1388 s; 2383 MB in the build folder; make bench-gates ran its 15 patches one after another (10 min)
release-2.1-ci2,"clean clone of 0d4cc66, PATH and an empty HOME",make ci (.ci/run),,,,,,,,passed in 1197 s; 2384 MB in the build folder; make bench-gates three patches at a time
views-shift,release 2.0's netlist (fad72045) and the split-bank netlist (cd4d136b),make views and make views-check on the final layouts of releases 2.1 (L; both grades) and 3.0 (square) and 4.1 (split-bank L),,,+8.3 (FF shift; square +6.1; split-bank L +15.0),,,,,"final DEFs rebuilt equal by sha256 at 8 threads (f037d40d, b524df06, 7dd60d6a); shift files hold scan_en at the scan flops: OpenSTA times 9944 of 9944 (L), 9948 of 9948 (square, split-bank L) scan inputs for hold, against 2447 (L), 2452 (square) and 2453 (split-bank L) with the earlier files; abstracts, timing models and functional constraints equal byte for byte; views check and views-check-bad (four damaged copies) pass"
views-shift-ci,"clean clone of b7ed09e, PATH and an empty HOME",make ci (.ci/run),,,,,,,,passed in 923 s; 2385 MB in the build folder
views-shift-clean,synthesis from a clean clone of a14fca3 (digests fad72045 and cd4d136b),make signoff (all four configurations),+21.6 (egf_1200),0.0,+7.9,2 edges (M6) on the L; 1 edge on the split-bank L,0,,,"empty build folder and HOME, 8 threads, 7902 s; final DEFs equal by sha256 (f037d40d, b524df06, 7dd60d6a); SIGNOFF PASS 29 checks under egf_1200, egf, egf_sq and egf_split with record checks 18/18, 18/18, 17/17, 18/18; views checks pass with every scan input timed; copies' proofs, netlist cycle checks (13 of 13 each), RTL cycle check and its bad input pass; exit 2 only from the layout targets checks of the L and the split-bank L"
late-1,base netlists (fad72045; cd4d136b) with the change's first mapping (346 cells; inputs at 70 ps and next-state nets at 560 ps),ECO stage on the routed bases (trial; L and split-bank L),-12.3 (L); -345.3 (split-bank L),-169.7 (L); -10253.1 (split-bank L),+8.3 (L); +14.5 (split-bank L),,0,,,"flow's extraction; the L's worst path was the base's pairwise path into a_time[28] through a hold buffer and the change's last gate; on the split-bank L 18 cells of the change from floor_time[9] to a_time[12], which setup repair set apart as too far behind"
late-2,base netlist (fad72045) with the change choosing the oldest head if it is late and else the lowest radar's,ECO stage on the routed base (trial; L),-0.2,-0.2,+8.3,,0,,,"flow's extraction; a_time ends at -0.2 to +3 ps behind the select driven by a_radar's late next-state net; all 13 cycle records equal on the RTL; mapping at the tighter constraints missed by 125 ps by synthesis's estimate, so not kept"
late-3,base netlists with the committed change (344 cells; inputs at 200 ps and next-state nets at 640 ps),ECO stage on the routed bases (trial; all three),+15.2 (L); +7.4 (square); +12.8 (split-bank L),0.0,+8.3 (L); +9.3 (square); +14.5 (split-bank L),,0,,,"flow's extraction; 4 hold buffers taken off the L's stage A D pins; the release's mapping"
release-2.2,base of run closure-21 rebuilt equal by sha256 (base netlist fad72045) with the merger change,ECO stage of the flow of 3396e36 at 8 threads,+15.2,0.0,+8.3,"base route as closure-21 (2 edges); the change's incremental route 1 edge over the adjusted capacity, with free tracks",0,44343,53.5,"final DEF f35b091b; 344 cells of the change, 359 base cells moved by the legalizer, 760 base nets routed again; detailed routing clean"
release-3.1,base of run closure-sq rebuilt equal by sha256 with the merger change,ECO stage of the flow of 3396e36 at 8 threads,+7.4,0.0,+9.3,"base route as closure-sq (1 edge); the change's incremental route 3 edges over the adjusted capacity, with free tracks",0,39094,60.7,"final DEF 1efb01d6; 344 cells of the change, 273 base cells moved, 697 base nets routed again; detailed routing clean"
release-4.2,base of run closure-split41 rebuilt equal by sha256 (base netlist cd4d136b) with the merger change,ECO stage of the flow of 3396e36 at 8 threads,+12.8,0.0,+14.5,"base route as closure-split41 (1 edge); the change's incremental route 4 edges over the adjusted capacity, with free tracks",0,44343,53.9,"final DEF 18c2d935; 344 cells of the change, 178 base cells moved, 580 base nets routed again; detailed routing clean"
release-2.2-1200,layout of run release-2.2 (synthesized RTL 56240 cells),whole sign-off of signoff/egf_1200.toml with --record (SIGNOFF PASS 29 checks),+21.6,0.0,+7.9,as release-2.2,0,44343,53.5,"logic 14.49 mW; power_mw 81.25; IR 1.52% VDD and 1.70% VSS; equivalence with the synthesized RTL and RTL comparison pass (1212 of 31500 points on random cycles); 9059 cells added and 9433.9 um2 without the spares (own check); SLVT 2.1%; clk against clk_cfg -0.3 ps"
release-2.2-937,layout of run release-2.2,whole sign-off of signoff/egf.toml with --record (SIGNOFF PASS 29 checks),+125.6,0.0,+7.9,as release-2.2,0,44343,53.5,"logic 12.89 mW; power_mw 72.32; IR 1.35% VDD and 1.51% VSS"
release-3.1-sq,layout of run release-3.1,whole sign-off of signoff/egf_sq.toml with --record (SIGNOFF PASS 29 checks),+20.7,0.0,+8.7,as release-3.1,0,39094,60.7,"logic 13.62 mW; power_mw 79.59; IR 2.07% VDD and 1.31% VSS; SLVT 2.0%; clk against clk_cfg -0.6 ps"
release-4.2-split-1,layout of run release-4.2 with the split-bank netlist synthesized before the change left in the build folder (55638 cells at sign-off's count),whole sign-off of signoff/egf_split.toml with --record (SIGNOFF FAIL: equiv),+19.4,0.0,+6.5,as release-4.2,0,44343,53.9,"equiv: 35 of 9969 registers' next states differ from the synthesised netlist (u_merger.a_found, a_radar, a_time); rtl and the 27 other checks pass; run again after make synth LAYOUT=egf_split"
release-4.2-split,layout of run release-4.2 (synthesized RTL 56233 cells),whole sign-off of signoff/egf_split.toml with --record (SIGNOFF PASS 29 checks),+19.4,0.0,+6.5,as release-4.2,0,44343,53.9,"hold +6.5 ps at scan_in[3] in shift (release 4.1 +8.3); logic 14.58 mW; power_mw 95.09; IR 1.52% VDD and 1.62% VSS; 8712 cells added and 9365.0 um2 without the spares (own check); SLVT 0.9%; clk against clk_cfg -0.3 ps; clock-pin slew 39.0 ps"
merger-change-ci,"clean clone of ed86d7c, PATH and an empty HOME",make ci (.ci/run),,,,,,,,passed in 708 s; 2531 MB in the build folder
merger-change-clean,synthesis from a clean clone of 26d7deb (RTL 4dfc7005; base digests fad72045 and cd4d136b),make signoff (all four configurations),+21.6 (egf_1200),0.0,+7.9,2 edges (M6) on the L's base; 1 edge on the split-bank L's base,0,,,"empty build folder and HOME, 8 threads, 99 min; final DEFs equal by sha256 (f35b091b, 1efb01d6, 18c2d935); SIGNOFF PASS 29 checks under egf_1200, egf, egf_sq and egf_split with record checks 18/18, 18/18, 17/17, 18/18 (lock not applicable outside the workspace); base digests, spare checks, copies' proofs, views checks, netlist cycle checks (14 of 14 each), RTL cycle check and its bad input pass; own checks pass on the square; exit 2 only from the layout targets checks of the L and the split-bank L (the bases' route edges)"
release-2.2,layout of run release-2.2 at commit 9f53c9b,whole sign-off of signoff/egf_1200.toml with --release,+21.6,0.0,+7.9,as release-2.2,0,44343,53.5,"SIGNOFF PASS 30 checks with nothing open; record 18 of 18 against run release-2.2-1200"
