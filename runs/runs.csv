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
