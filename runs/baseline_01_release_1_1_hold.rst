baseline_01: release 1.1 hold cells and worst paths
===================================================

Release 1.1 (signoff_07, commit 66fe5da) was measured once, so that the
next release's hold repair can be judged against it. The runs read the
release build's final database ``6_final.odb``, the sign-off's SPEF of
each corner and the build's platform copy, one corner a session as the
sign-off reads timing, with release 1.1's own constraints. The generator
is ``scripts/hold_cells.tcl``.

Run
---

Each session took 5 to 6 minutes on 2 threads at FF and 3 minutes on 1
thread at SS:

.. code-block:: text

   env CHECK_DB=<release>/lairg_spd/6_final.odb CHECK_SPEF=<signoff>/parasitics/FF.spef \
       CHECK_CORNER=FF CHECK_SDC=<scratch>/func_66fe5da.sdc PLATFORM_DIR=<release>/platform/asap7 \
       EARLIER_DBS="<release>/lairg_spd/5_1_tree.odb <release>/lairg_spd/5_cts.odb ... <release>/lairg_spd/6_3_eco_3.odb" \
       NEED_STAGES="5_cts 6_1_global_route" HOLD_REPORT=<scratch>/hold_cells_FF_func.txt \
       openroad -no_splash -threads 2 -exit scripts/hold_cells.tcl

``func_66fe5da.sdc`` is release 1.1's ``func.sdc``, taken from the
commit. The SS sessions set ``CHECK_SPEF`` to ``SS.spef``, ``CHECK_SDC``
to the present ``func.sdc`` or ``shift.sdc``, whose only change since the
release is a hold exception, and ``PATHS_ONLY=1``. With ``CHECK_SPEF``
pointing at a missing file the script stopped with exit status 1:

.. code-block:: text

   HOLD CELLS FAIL: no input for CHECK_SPEF

Hold cells by stage
-------------------

A hold cell is an instance named ``hold<n>`` (``repair_timing -hold``) or
``eco_hold_<round>_<n>`` (the ECO stage), or any delay cell HB1xp67 to
HB4xp67. Registers such as ``rule_hold[3]_reg`` do not match. Its stage is
the first earlier database of the build that holds an instance of its
name. The counts equal the stages' logs (3,367 and 2 hold buffers from
``repair_timing``, 219, 173, 9 and 1 from the ECO rounds), and none of the
cells was removed by a later stage.

.. table:: Hold cells of release 1.1 by stage and cell type

   ==========================  =================  =====  ==========
   stage                       cell type          cells  area, um2
   ==========================  =================  =====  ==========
   tree stage (``5_cts``)      BUFx2_ASAP7_75t_R  3,367  245.454
   global route                BUFx2_ASAP7_75t_R  2      0.146
   detailed route              none               0      0
   ECO round 0                 BUFx2_ASAP7_75t_R  219    15.965
   ECO round 1                 BUFx2_ASAP7_75t_R  173    12.612
   ECO round 2                 BUFx2_ASAP7_75t_R  9      0.656
   ECO round 3                 BUFx2_ASAP7_75t_R  1      0.073
   total                                          3,771  274.906
   ==========================  =================  =====  ==========

Hold cells by endpoint class
----------------------------

Each cell is classed by the worst hold path through it at FF, first from
every endpoint's worst path (3,770 cells), then by a search through the
cell (1). The session used release 1.1's own ``func.sdc`` (commit 66fe5da).
Every class equals signoff_07's: 2,334 register-launched and 1,437
port-launched cells.

.. table:: Hold cells by endpoint class at FF, and by the stage that inserted them

   =========================================  =====  =========  =====  ======  =====  =====  =====  =====
   class                                      cells  endpoints  tree   global  ECO 0  ECO 1  ECO 2  ECO 3
   =========================================  =====  =========  =====  ======  =====  =====  =====  =====
   register to register, scan input (SI)      1,157  1,094      1,016  2       92     46     1      0
   register to register, functional (D)       222    216        123    0       84     14     1      0
   register to SRAM write data                943    544        810    0       22     103    7      1
   register to SRAM address                   10     9          0      0       0      10     0      0
   register to SRAM chip enable               0      0          0      0       0      0      0      0
   register to SRAM write enable              1      1          1      0       0      0      0      0
   ``key_data`` to registers                  1,359  301        1,348  0       11     0      0      0
   other inputs (51 ``ring_in_data``,         78     42         69     0       9      0      0      0
   27 ``scan_in``)
   synchroniser first stage                   1      1          0      0       1      0      0      0
   total                                      3,771             3,367  2       219    173    9      1
   =========================================  =====  =========  =====  ======  =====  =====  =====  =====

The same session with the present ``func.sdc`` (commit c5951f5), which
removes the hold check from the holding registers to the write-data pins,
found no hold path through 443 of the cells and classed 717 cells on 613
endpoints as functional, since the worst path through a cell that also
fed write data now ends at a register. Under that SDC the 943 write-data
cells no longer serve a hold check.

Routed need of the tree stage's and global route's cells
--------------------------------------------------------

The script estimates, for each endpoint whose worst hold path at FF runs
through a cell of the tree stage or global route, the slack without those
cells: the endpoint's slack less the delay of each such cell on that path,
read from the timer's report of the path with derates on. The report folds
a cell's input pin into its output's line, so a cell's delay is the
arrival at its output less the arrival at the point before it, the cell
with the wire into it. The wire that the cell drives stays in, standing
for the merged wire, and the lighter load that a removal would leave is
not counted, so the figure is an estimate from the routed path. Cells are
then taken off each path smallest first while its slack stays at or
above 5.5 ps, and a cell counts as removable only where every path that
holds it allows it.

The step was run with release 1.1's own ``func.sdc`` on the final
database and the sign-off's FF extraction (``NEED_STAGES="5_cts
6_1_global_route"``). Each endpoint is counted once, at its worst path, and a
cell once for each endpoint path that holds it:

.. code-block:: text

   routed need of the cells of 5_cts, 6_1_global_route at FF, floor 5.5 ps
   cells of these stages 3369, on the paths below 3369, on paths searched through the cell 1
   class                                    endpoints  cells    under floor     under 0 ps     worst ps
   all endpoints                                 3659   5822           2203           1607       -41.55
   register to register, scan input (SI)         1021   1056            987            572       -11.47
   register to register, functional (D)           620    779            170             90        -7.78
   register to SRAM write data                   1681   2570            712            613       -33.12
   key_data to registers                          296   1348            296            296       -41.55
   other inputs to registers                       41     69             38             36       -36.59
   cells whose removal keeps every path through them at or above 5.5 ps: 376 of 3369 (5_cts 375, 6_1_global_route 1)
   cells still needed: 2993

The routed layout still needs 2,993 of the 3,369 cells. Without them
2,203 endpoints would be under the 5.5 ps floor and 1,607 under zero, all
296 ``key_data`` endpoints among them. Only 376 cells, nearly all from the
tree stage, could go. Most of the need sits in two classes that the next
layout changes for other reasons: the write-data pins, whose check the
holding registers' exception removes, and the scan inputs, whose pairs the
tree order puts under one leaf. The remaining need of ``key_data``, the
other inputs and the functional paths is real on the routed wires, so the
hold repair that it asks for moves from the tree stage to global route,
where the routing guides give the wires, rather than being dropped.

``key_data`` from release 1.0 to release 1.1
--------------------------------------------

Release 1.0's build was not on the machine: the other builds under the
cache folder are release 1.1 candidates of the same day. Commit d55949d
was built in a clone to global route on 3 threads (19 minutes). Both
releases' ``5_1_tree.odb``, the tree before the tree stage's repair, were
timed as the tree stage times them: slow and fast corners in one
session, placement estimates with the clock wires on M5, ``func.sdc``
with the tree built and the scan enable free. Times at the fast corner,
in ps:

.. table:: ``key_data`` hold before the tree stage's repair, fast corner

   ===========================================  ===========  ===========
   figure                                       release 1.0  release 1.1
   ===========================================  ===========  ===========
   mean ``clk`` arrival, every register         255.96       215.54
   mean capture clock at the 316 key registers  272.25       239.29
   key registers after the mean                 16.29        23.75
   mean hold requirement (library)              4.48         5.02
   mean slack                                   -27.60       -33.90
   endpoints under the stage's 5 ps margin      301          296
   sum of their shortfall to 5 ps               10,577       12,663
   ===========================================  ===========  ===========

The new tree brought every register's clock earlier, but the key port
registers by 33.0 ps against 40.4 ps for the mean. The budget launches
``key_data`` at the register nearest the mean with 0 ps outside the block,
so each key register lost about 7.5 ps of hold, and the shortfall that
the tree stage mended with BUFx2 rose by 2,086 ps, which matches the rise
from 1,193 to 1,359 buffers. Some endpoints, with arrival (launch at the
reference register plus the port's wire) and capture clock:

.. code-block:: text

   endpoint         release 1.0: slack   arrival  capture   release 1.1: slack   arrival  capture
   slot[51]_reg/D               -38.83    251.53   277.33                -42.89    213.33   242.78
   slot[200]_reg/D              -30.08    251.44   268.49                -40.46    212.95   239.94
   slot[148]_reg/D              -31.34    251.49   269.91                -31.99    212.61   230.61
   slot[10]_reg/D               -28.04    259.16   275.34                -14.62    229.36   232.50

Why the key registers' leaves sit later than the mean under the trunk was
not traced.

Worst paths
-----------

Ten paths a table, one per endpoint, in ps. Clock arrivals are the
report's clock network delays of launch and capture. A port path launches
at the budget's reference register (``u_scanner.destination_14[72]_reg``
at SS, ``u_scanner.u_source.g_lane[3].word[93]_reg`` at FF).

.. code-block:: text

   setup at SS, func                           endpoint                        slack   launch  capture
   slot[296]_reg/QN                            nibble0[2]_reg/D                 6.90  335.235  293.871
   slot[296]_reg/QN                            nibble0[3]_reg/D                 8.76  335.235  293.946
   slot[296]_reg/QN                            nibble1[0]_reg/D                15.45  335.235  293.681
   slot[296]_reg/QN                            nibble0[0]_reg/D                17.79  335.235  293.933
   u_level2.u_bank.u_macro/rd_out[4]           nibble0[10]_reg/D               18.55  343.237  295.058
   u_write_assembler.captured_sop_reg/QN       rule_hold[162]_reg/D            18.56  336.650  299.385
   u_write_assembler.captured_sop_reg/QN       rule_hold[219]_reg/D            19.26  336.650  299.772
   u_write_assembler.captured_sop_reg/QN       rule_hold[222]_reg/D            19.50  336.650  299.375
   u_write_assembler.captured_sop_reg/QN       rule_hold[160]_reg/D            19.67  336.650  299.699
   u_write_assembler.captured_sop_reg/QN       rule_hold[163]_reg/D            20.72  336.650  298.291

.. code-block:: text

   setup at SS, shift                          endpoint                        slack   launch  capture
   ring_node_id[6]                             u_ring_node.word_toggle_reg/D   282.59        -        -
   ring_node_id[6]                             u_ring_node.word_data[31]_reg/D 312.31        -        -
   ring_node_id[6]                             u_ring_node.word_data[12]_reg/D 313.95        -        -
   ring_node_id[6]                             u_ring_node.word_data[23]_reg/D 314.13        -        -
   ring_node_id[6]                             u_ring_node.word_data[19]_reg/D 314.44        -        -
   ring_node_id[6]                             u_ring_node.word_data[9]_reg/D  315.33        -        -
   ring_node_id[6]                             u_ring_node.word_data[8]_reg/D  315.49        -        -
   ring_node_id[6]                             u_ring_node.word_data[22]_reg/D 315.56        -        -
   ring_node_id[6]                             u_ring_node.word_data[0]_reg/D  315.88        -        -
   ring_node_id[6]                             u_ring_node.word_sop_reg/D      317.76        -        -

The hold paths at FF come from the session with release 1.1's own
``func.sdc``. The session with the present one, which has no write-data
check, gave the same ten paths.

.. code-block:: text

   hold at FF, func                            endpoint                                  slack   launch  capture
   slot[2142]_reg/QN                           u_scanner.source_port_14[12]_reg/SI        5.51  177.543  207.435
   slot[2096]_reg/QN                           u_scanner.u_fields.source_port[7]_reg/SI   5.51  178.180  216.226
   result_data[22]_reg/QN                      u_policy_stage.result_22[29]_reg/SI        5.53  182.637  212.940
   u_scanner.u_fields.g_lane[0].word[1]_reg/QN u_scanner.source_length[1]_reg/D           5.55  174.256  214.292
   u_level1.carry_reg/QN                       u_root.g_entry[6].root[28]_reg/SI          5.56  184.327  212.677
   slot[2025]_reg/QN                           u_scanner.u_source.address[78]_reg/SI      5.57  177.199  204.308
   u_scanner.destination_14[50]_reg/QN         u_scanner.u_destination.address[50]_reg/D  5.59  177.934  214.805
   result_data[14]_reg/QN                      u_policy_stage.result_22[14]_reg/SI        5.63  179.256  209.488
   slot[2112]_reg/QN                           u_scanner.u_fields.source_port[8]_reg/SI   5.63  178.013  216.120
   slot[1970]_reg/QN                           u_scanner.source_14[74]_reg/D              5.64  177.318  208.956

The worst slacks equal signoff_07's: +6.90 ps setup at SS in func,
+282.59 ps in shift, +5.51 ps hold at FF.

Not checked
-----------

- The routed need is an estimate from each endpoint's worst routed path.
  No cell was removed and no layout routed again to confirm it.
- The shift paths' clock arrivals, which the report's lines did not give
  to the script (shown as ``-``).
- Release 1.0 was built to global route only, so its figures are the
  tree stage's placement estimates, not its routed layout.
