Power by unit and kind
======================

Sign-off's power check writes the power of every instance of the routed layout at TT, with the activity of
the workload simulation, to ``power/instances.tsv``. ``make power-table`` (scripts/power_table.py) reads
that table and the DEF that sign-off read, and sums it by kind of cell and by unit. A register, clock gate
or SRAM belongs to the unit in its name. A clock buffer belongs to the unit of all its sinks, or to the
clock trunks where its sinks lie in more than one unit, and any other cell belongs to the unit of the first
register, gate or SRAM that its output reaches. Hold buffers are the cells that hold repair named, sorted by
what their chain of buffers and inverters drives. The script fails on a missing, cut or garbled table
(``make power-table-bad``, run on the release 1.0 table: each of the three failed).

The SRAMs have no power in their Liberty views beyond a typical estimate, and sign-off's ``power_mw`` adds
the specification's estimate of their power to the instances, so the logic's power below is the sum of the
instances without the SRAMs.

Release 1.0
-----------

From the whole sign-off run on the layout of run closure (commit e049302 for the layout, commit a071c3e
for the release).

.. code-block:: text

   Power by kind of cell (mW)
   
   =================================  =========  =====
   kind                               instances  mW   
   =================================  =========  =====
   registers                          9,930      9.65 
   clock tree buffers                 617        3.96 
   clock gates                        65         0.02 
   combinational cells and inverters  48,002     4.01 
   hold buffers                       5,582      0.39 
   other buffers                      1,870      0.38 
   SRAMs                              6          19.46
   logic without the SRAMs                       18.41
   all instances                                 37.88
   =================================  =========  =====
   
   Power by unit and kind (mW)
   
   ==========================  =========  =====  =====  =============  ====  =====  =====  =====
   unit                        registers  clock  clock  combinational  hold  other  SRAMs  all  
   ==========================  =========  =====  =====  =============  ====  =====  =====  =====
   ingress                     1.73       0.23   0.00   0.09           0.04  0.06   0.00   2.16 
   queues                      1.04       0.12   0.00   0.04           0.00  0.01   6.01   7.22 
   merger                      0.63       0.02   0.00   0.03           0.00  0.01   0.00   0.70 
   compensation                2.20       0.67   0.00   0.21           0.01  0.01   0.00   3.10 
   sensor model                0.13       0.00   0.00   0.02           0.00  0.00   0.00   0.15 
   grid                        3.66       0.98   0.01   3.60           0.33  0.23   13.45  22.27
   register file               0.18       0.17   0.01   0.01           0.00  0.00   0.00   0.37 
   latency counter             0.08       0.00   0.00   0.01           0.00  0.00   0.00   0.09 
   reset synchronizers         0.00       0.00   0.00   0.00           0.00  0.00   0.00   0.00 
   top level and ports         0.00       0.00   0.00   0.01           0.00  0.05   0.00   0.06 
   clock trunks                0.00       1.76   0.00   0.00           0.00  0.00   0.00   1.76 
   scan enable and chain ends  0.00       0.00   0.00   0.00           0.00  0.00   0.00   0.00 
   all units                   9.65       3.96   0.02   4.01           0.39  0.38   19.46  37.88
   ==========================  =========  =====  =====  =============  ====  =====  =====  =====
   
   Hold buffers by what they drive
   
   ===========  =======
   target       buffers
   ===========  =======
   scan inputs  2,517  
   sram inputs  1,237  
   data inputs  1,828  
   all          5,582  
   ===========  =======
   
   Sign-off's power_mw: 77.88 (macro share 59.46)
   
   Source: sign-off run release-1.0 (commit a071c3e, layout of run closure)

Release 1.1
-----------

From the whole sign-off run on the layout of run recovery, with the data
registers of the detection path clock gated, the chains stitched along the
tree, the SRAMs clocked by their slack and the ECO's recovery of hold buffers.

.. code-block:: text

   Power by kind of cell (mW)
   
   =================================  =========  =====
   kind                               instances  mW   
   =================================  =========  =====
   registers                          9,918      5.37 
   clock tree buffers                 1,032      2.70 
   clock gates                        106        0.04 
   combinational cells and inverters  47,110     3.95 
   hold buffers                       1,816      0.16 
   other buffers                      1,641      0.31 
   SRAMs                              6          19.46
   logic without the SRAMs                       12.52
   all instances                                 31.99
   =================================  =========  =====
   
   Power by unit and kind (mW)
   
   ==========================  =========  =====  =====  =============  ====  =====  =====  =====
   unit                        registers  clock  clock  combinational  hold  other  SRAMs  all  
   ==========================  =========  =====  =====  =============  ====  =====  =====  =====
   ingress                     0.51       0.14   0.01   0.10           0.15  0.06   0.00   0.95 
   queues                      0.22       0.13   0.01   0.04           0.00  0.00   6.01   6.40 
   merger                      0.29       0.05   0.00   0.02           0.00  0.00   0.00   0.37 
   compensation                0.27       0.09   0.01   0.21           0.01  0.01   0.00   0.58 
   sensor model                0.02       0.00   0.00   0.02           0.00  0.00   0.00   0.04 
   grid                        3.80       1.31   0.01   3.53           0.00  0.18   13.46  22.30
   register file               0.18       0.21   0.01   0.01           0.00  0.00   0.00   0.40 
   latency counter             0.08       0.00   0.00   0.01           0.00  0.00   0.00   0.09 
   reset synchronizers         0.00       0.00   0.00   0.00           0.00  0.00   0.00   0.00 
   top level and ports         0.00       0.00   0.00   0.01           0.00  0.05   0.00   0.06 
   clock trunks                0.00       0.78   0.00   0.00           0.00  0.00   0.00   0.78 
   scan enable and chain ends  0.00       0.00   0.00   0.00           0.00  0.00   0.00   0.00 
   all units                   5.37       2.70   0.04   3.95           0.16  0.31   19.46  31.99
   ==========================  =========  =====  =====  =============  ====  =====  =====  =====
   
   Hold buffers by what they drive
   
   ===========  =======
   target       buffers
   ===========  =======
   scan inputs  89     
   sram inputs  5      
   data inputs  1,722  
   all          1,816  
   ===========  =======
   
   Sign-off's power_mw: 71.99 (macro share 59.46)

   Source: whole sign-off of run recovery

Against release 1.0 the logic draws 12.52 mW instead of 18.41 mW, below the
15.6 mW of the release 1.1 target, and ``power_mw`` is 71.99 mW instead of
77.88 mW. The registers fell from 9.65 to 5.37 mW and the clock tree from 3.96
to 2.70 mW. The detection path, ingress to the sensor model, fell from 7.31
to 2.34 mW with the queues' SRAMs aside. The grid's logic is unchanged at
about 8.8 mW, because its registers and banks were already behind gates or
load in every cycle of an epoch.

Release 1.2
-----------

From the whole sign-off runs on the base of release 1.2 (run base-1.2), with
the 1,300 spare cells in the base layers, and on its ECO (run radar-enable).
The spares are counted with the registers and the combinational cells, so the
registers number 156 more than the design's. The spare flops of 32 groups
sit on ``clk`` leaves and load the tree, and those of the other 20 have their
clock tied, so the registers draw 0.14 mW more than in release 1.1 while the
clock tree buffers draw 0.13 mW less. The logic draws 12.53 mW in both runs.
The table is the base's; the ECO's differs in no figure shown here.

.. code-block:: text

   Power by kind of cell (mW)

   =================================  =========  =====
   kind                               instances  mW   
   =================================  =========  =====
   registers                          10,071     5.51 
   clock tree buffers                 905        2.57 
   clock gates                        106        0.04 
   combinational cells and inverters  48,118     3.89 
   hold buffers                       1,962      0.13 
   other buffers                      2,535      0.39 
   SRAMs                              6          19.46
   logic without the SRAMs                       12.53
   all instances                                 31.99
   =================================  =========  =====

Release 2.0
-----------

From the whole sign-off runs of the release 2.0 layout (run closure-833)
under ``signoff/egf_1200.toml`` (run release-2.0-1200) and under
``signoff/egf.toml`` (run release-2.0-937). Each configuration runs the
workload at its own clock, 833 or 937 ps, and the SRAMs' estimates follow the
clock (9.0 and 4.5 mW at 1.2 GHz, 8.0 and 4.0 mW at 1.067 GHz). The logic
draws 14.54 mW at 1.2 GHz, against the bound of 14.7 mW, and 12.93 mW at
1.067 GHz, against release 1.2's bound of 13.0 mW. The ratio of the two,
1.125, is that of the clocks, since every cycle does the same work.

At 1.2 GHz:

.. code-block:: text

   Power by kind of cell (mW)

   =================================  =========  =====
   kind                               instances  mW   
   =================================  =========  =====
   registers                          10,100     6.27 
   clock tree buffers                 1,063      2.96 
   clock gates                        106        0.06 
   combinational cells and inverters  49,916     4.54 
   hold buffers                       2,129      0.13 
   other buffers                      2,301      0.57 
   SRAMs                              6          21.80
   logic without the SRAMs                       14.54
   all instances                                 36.34
   =================================  =========  =====

   Power by unit and kind (mW)

   ==========================  =========  =====  =====  =============  ====  =====  =====  =====
   unit                        registers  clock  clock  combinational  hold  other  SRAMs  all  
   ==========================  =========  =====  =====  =============  ====  =====  =====  =====
   ingress                     0.58       0.15   0.01   0.14           0.11  0.10   0.00   1.09 
   queues                      0.25       0.14   0.01   0.04           0.00  0.01   6.73   7.18 
   merger                      0.33       0.03   0.00   0.02           0.00  0.00   0.00   0.39 
   compensation                0.31       0.11   0.01   0.25           0.01  0.02   0.00   0.70 
   sensor model                0.02       0.00   0.00   0.03           0.00  0.00   0.00   0.06 
   grid                        4.34       1.00   0.02   4.03           0.01  0.37   15.07  24.85
   register file               0.20       0.22   0.01   0.01           0.00  0.00   0.00   0.45 
   latency counter             0.08       0.00   0.00   0.02           0.00  0.00   0.00   0.10 
   reset synchronizers         0.00       0.00   0.00   0.00           0.00  0.00   0.00   0.00 
   top level and ports         0.15       0.00   0.00   0.01           0.01  0.06   0.00   0.23 
   clock trunks                0.00       1.30   0.00   0.00           0.00  0.00   0.00   1.30 
   scan enable and chain ends  0.00       0.00   0.00   0.00           0.00  0.00   0.00   0.00 
   all units                   6.27       2.96   0.06   4.54           0.13  0.57   21.80  36.34
   ==========================  =========  =====  =====  =============  ====  =====  =====  =====

   Hold buffers by what they drive

   ===========  =======
   target       buffers
   ===========  =======
   scan inputs  86     
   sram inputs  70     
   data inputs  1,973  
   all          2,129  
   ===========  =======

   Sign-off's power_mw: 81.34 (macro share 66.80)

   Source: run release-2.0-1200

At 1.067 GHz:

.. code-block:: text

   Power by kind of cell (mW)

   =================================  =========  =====
   kind                               instances  mW   
   =================================  =========  =====
   registers                          10,100     5.58 
   clock tree buffers                 1,063      2.63 
   clock gates                        106        0.05 
   combinational cells and inverters  49,916     4.05 
   hold buffers                       2,129      0.12 
   other buffers                      2,301      0.51 
   SRAMs                              6          19.47
   logic without the SRAMs                       12.93
   all instances                                 32.40
   =================================  =========  =====

   Power by unit and kind (mW)

   ==========================  =========  =====  =====  =============  ====  =====  =====  =====
   unit                        registers  clock  clock  combinational  hold  other  SRAMs  all  
   ==========================  =========  =====  =====  =============  ====  =====  =====  =====
   ingress                     0.52       0.14   0.01   0.13           0.09  0.09   0.00   0.97 
   queues                      0.22       0.13   0.01   0.03           0.00  0.01   6.01   6.41 
   merger                      0.29       0.02   0.00   0.02           0.00  0.00   0.00   0.34 
   compensation                0.28       0.10   0.01   0.22           0.01  0.02   0.00   0.63 
   sensor model                0.02       0.00   0.00   0.02           0.00  0.00   0.00   0.05 
   grid                        3.86       0.89   0.02   3.59           0.01  0.33   13.45  22.15
   register file               0.18       0.19   0.01   0.01           0.00  0.00   0.00   0.40 
   latency counter             0.08       0.00   0.00   0.01           0.00  0.00   0.00   0.09 
   reset synchronizers         0.00       0.00   0.00   0.00           0.00  0.00   0.00   0.00 
   top level and ports         0.13       0.00   0.00   0.01           0.01  0.06   0.00   0.21 
   clock trunks                0.00       1.15   0.00   0.00           0.00  0.00   0.00   1.15 
   scan enable and chain ends  0.00       0.00   0.00   0.00           0.00  0.00   0.00   0.00 
   all units                   5.58       2.63   0.05   4.05           0.12  0.51   19.47  32.40
   ==========================  =========  =====  =====  =============  ====  =====  =====  =====

   Hold buffers by what they drive

   ===========  =======
   target       buffers
   ===========  =======
   scan inputs  86     
   sram inputs  70     
   data inputs  1,973  
   all          2,129  
   ===========  =======

   Sign-off's power_mw: 72.40 (macro share 59.47)

   Source: run release-2.0-937

Release 2.1
-----------

From the whole sign-off runs of the release 2.1 layout (run closure-21) under
``signoff/egf_1200.toml`` (run release-2.1-1200) and under
``signoff/egf.toml`` (run release-2.1-937). The placement and the tree are
release 2.0's, so the registers, the clock tree and the clock gates draw what
they drew in release 2.0 to within 0.03 mW. The logic draws 14.48 mW at
1.2 GHz (release 2.0: 14.54 mW, bound 14.7 mW) and 12.88 mW at 1.067 GHz
(12.93 mW, bound 13.0 mW). The repair after global routing rebuilt more cones
(combinational cells 4.59 mW against 4.54 at 1.2 GHz) and left fewer other
buffers (0.51 mW against 0.57).

At 1.2 GHz:

.. code-block:: text

   Power by kind of cell (mW)

   =================================  =========  =====
   kind                               instances  mW   
   =================================  =========  =====
   registers                          10,100     6.24 
   clock tree buffers                 1,063      2.95 
   clock gates                        106        0.06 
   combinational cells and inverters  50,570     4.59 
   hold buffers                       2,108      0.13 
   other buffers                      2,303      0.51 
   SRAMs                              6          21.76
   logic without the SRAMs                       14.48
   all instances                                 36.24
   =================================  =========  =====

   Power by unit and kind (mW)

   ==========================  =========  =====  =====  =============  ====  =====  =====  =====
   unit                        registers  clock  clock  combinational  hold  other  SRAMs  all  
   ==========================  =========  =====  =====  =============  ====  =====  =====  =====
   ingress                     0.58       0.16   0.01   0.14           0.11  0.10   0.00   1.09 
   queues                      0.25       0.16   0.01   0.04           0.00  0.01   6.73   7.19 
   merger                      0.33       0.03   0.00   0.02           0.00  0.00   0.00   0.39 
   compensation                0.31       0.11   0.01   0.25           0.01  0.03   0.00   0.71 
   sensor model                0.02       0.00   0.00   0.03           0.00  0.00   0.00   0.06 
   grid                        4.31       0.99   0.02   4.07           0.01  0.30   15.03  24.73
   register file               0.20       0.22   0.01   0.01           0.00  0.00   0.00   0.45 
   latency counter             0.08       0.00   0.00   0.02           0.00  0.00   0.00   0.10 
   reset synchronizers         0.00       0.00   0.00   0.00           0.00  0.00   0.00   0.00 
   top level and ports         0.15       0.00   0.00   0.01           0.01  0.06   0.00   0.23 
   clock trunks                0.00       1.29   0.00   0.00           0.00  0.00   0.00   1.29 
   scan enable and chain ends  0.00       0.00   0.00   0.00           0.00  0.00   0.00   0.00 
   all units                   6.24       2.95   0.06   4.59           0.13  0.51   21.76  36.24
   ==========================  =========  =====  =====  =============  ====  =====  =====  =====

   Hold buffers by what they drive

   ===========  =======
   target       buffers
   ===========  =======
   scan inputs  88     
   sram inputs  80     
   data inputs  1,940  
   all          2,108  
   ===========  =======

   Sign-off's power_mw: 81.24 (macro share 66.76)

   Source: run release-2.1-1200

At 1.067 GHz:

.. code-block:: text

   Power by kind of cell (mW)

   =================================  =========  =====
   kind                               instances  mW   
   =================================  =========  =====
   registers                          10,100     5.55 
   clock tree buffers                 1,063      2.63 
   clock gates                        106        0.05 
   combinational cells and inverters  50,570     4.09 
   hold buffers                       2,108      0.12 
   other buffers                      2,303      0.45 
   SRAMs                              6          19.43
   logic without the SRAMs                       12.88
   all instances                                 32.31
   =================================  =========  =====

   Power by unit and kind (mW)

   ==========================  =========  =====  =====  =============  ====  =====  =====  =====
   unit                        registers  clock  clock  combinational  hold  other  SRAMs  all  
   ==========================  =========  =====  =====  =============  ====  =====  =====  =====
   ingress                     0.52       0.13   0.01   0.13           0.09  0.09   0.00   0.97 
   queues                      0.22       0.14   0.01   0.04           0.00  0.01   6.01   6.42 
   merger                      0.29       0.02   0.00   0.02           0.00  0.00   0.00   0.34 
   compensation                0.27       0.10   0.01   0.23           0.01  0.02   0.00   0.63 
   sensor model                0.02       0.00   0.00   0.02           0.00  0.00   0.00   0.05 
   grid                        3.83       0.88   0.02   3.63           0.01  0.27   13.42  22.05
   register file               0.18       0.20   0.01   0.01           0.00  0.00   0.00   0.40 
   latency counter             0.08       0.00   0.00   0.01           0.00  0.00   0.00   0.09 
   reset synchronizers         0.00       0.00   0.00   0.00           0.00  0.00   0.00   0.00 
   top level and ports         0.13       0.00   0.00   0.01           0.00  0.06   0.00   0.21 
   clock trunks                0.00       1.15   0.00   0.00           0.00  0.00   0.00   1.15 
   scan enable and chain ends  0.00       0.00   0.00   0.00           0.00  0.00   0.00   0.00 
   all units                   5.55       2.63   0.05   4.09           0.12  0.45   19.43  32.31
   ==========================  =========  =====  =====  =============  ====  =====  =====  =====

   Hold buffers by what they drive

   ===========  =======
   target       buffers
   ===========  =======
   scan inputs  88     
   sram inputs  80     
   data inputs  1,940  
   all          2,108  
   ===========  =======

   Sign-off's power_mw: 72.31 (macro share 59.43)

   Source: run release-2.1-937

Release 4.1
-----------

From the whole sign-off run with the record on the layout of run
closure-split41 (run release-4.1-split), at 1.2 GHz, by ``make power-table
LAYOUT=egf_split``. The split-bank derivative's release 4.0 drew 15.58 mW of
logic (run release-4.0-split): its clock tree 3.34 mW, its combinational cells
4.97 mW and its 3,323 hold buffers 0.43 mW.

.. code-block:: text

   Power by kind of cell (mW)

   =================================  =========  =====
   kind                               instances  mW   
   =================================  =========  =====
   registers                          10,125     6.14 
   clock tree buffers                 1,075      3.51 
   clock gates                        106        0.05 
   combinational cells and inverters  50,741     4.45 
   hold buffers                       1,618      0.05 
   other buffers                      2,411      0.37 
   SRAMs                              10         35.51
   logic without the SRAMs                       14.57
   all instances                                 50.08
   =================================  =========  =====

   Power by unit and kind (mW)

   ==========================  =========  =====  =====  =============  ====  =====  =====  =====
   unit                        registers  clock  clock  combinational  hold  other  SRAMs  all  
   ==========================  =========  =====  =====  =============  ====  =====  =====  =====
   ingress                     0.58       0.17   0.01   0.15           0.02  0.10   0.00   1.03 
   queues                      0.25       0.17   0.01   0.04           0.00  0.01   6.73   7.20 
   merger                      0.33       0.05   0.00   0.03           0.00  0.00   0.00   0.41 
   compensation                0.31       0.13   0.01   0.25           0.00  0.03   0.00   0.73 
   sensor model                0.02       0.01   0.00   0.03           0.00  0.00   0.00   0.06 
   grid                        4.16       1.35   0.02   3.92           0.02  0.15   28.78  38.41
   register file               0.21       0.19   0.01   0.01           0.00  0.00   0.00   0.42 
   latency counter             0.08       0.00   0.00   0.02           0.00  0.00   0.00   0.10 
   reset synchronizers         0.00       0.00   0.00   0.00           0.00  0.00   0.00   0.01 
   top level and ports         0.18       0.00   0.00   0.02           0.00  0.08   0.00   0.28 
   clock trunks                0.00       1.43   0.00   0.00           0.00  0.00   0.00   1.43 
   scan enable and chain ends  0.00       0.00   0.00   0.00           0.00  0.00   0.00   0.00 
   all units                   6.14       3.51   0.05   4.45           0.05  0.37   35.51  50.08
   ==========================  =========  =====  =====  =============  ====  =====  =====  =====

   Hold buffers by what they drive

   ===========  =======
   target       buffers
   ===========  =======
   scan inputs  446    
   sram inputs  60     
   data inputs  1,112  
   all          1,618  
   ===========  =======

Sign-off's ``power_mw`` is 95.08 mW, of which the SRAMs 80.51 mW.

