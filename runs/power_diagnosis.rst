Power diagnosis of release 1.4 (PD1)
====================================

Release 1.4 reads 112.97 mW at TT in the sign-off power check of run SO13,
0.99 mW over its goal of 111.98 mW. This record follows that power to the
cells, gates and macros that draw it, and to the steps of the schedule
whose work nothing uses. Nothing in the design was changed. PD1 reads
SO13's power check and PD2 counts the workload's candidates and steps on
the RTL, and the savings at the end are derived from the two. None of the
changes was built, synthesized or timed here.

Runs
----

PD1, ``python3 scripts/power_diagnosis.py POWER ACTIVITY`` with SO13's
``signoff/full/power`` folder and its ``signoff/full/activity/activity.tcl``,
3 s, exit 0. The script reads the power of every leaf instance
(``instances.tsv``), the check's grouping of the clock and sequential
cells (``clocks.log``), the net activity that the power was computed with,
the routed netlist beside them (``layout/final.v``) for the connections, the
sign-off report's figures and the limits' fixed macro power. Its tables are
below as it printed them.

PD2, the testbench's ``+test=workload +seed=1`` run on the RTL and
testbench of commit 8d33b88, which are release 1.4's, in a scratch clone.
A probe of about 90 lines was bound into the search engine, the job port,
the block queue and the result stage. It counts the started candidates, how
each ends (``refine_en`` low, stopped, refined), the result status, the
list 1 read steps whose fourth word is not used, the row buffer's captures
by ``row_shift``, the job beats by kind and the queue's accesses, and prints
one line for each candidate. The bench was built with Verilator and the
options of the sign-off command's bench (``--x-initial unique``), since the
team's simulator did not repeat SO13's run (PD3 below). PD2 did: 11,258
cycles, 18 stopped candidates of which 12 would have moved, the figures of
SO13's bench and activity runs. The probe's totals (the engine line
wrapped):

.. code-block:: text

   PROBE job beats 762 headers 238 data 464 config1 60 other 0
   PROBE engine cycles 11258 starts 120 chosen 120 stopped 18 refine_off 21 l1_steps 5880 search 4800
     cost 1080 word3_unused_search 2240 word3_unused_cost 819 offset_low_candidates 56 captures 1080
     shift1 567 shift0 513 first 120
   PROBE queue cycles 11258 ce 1424 we 464
   PROBE result scored 120 invalid 0 no_block 0 short 0 outside 0 bad 0

PD3, the same probe in the team's simulator (``tools/README.rst``), from
its default start and from zeros, 0.3 s. It gave 11,256 cycles and 10 moved stops,
so its run is not SO13's. Its counts of
stopped (18) and ``refine_en``-low (21) candidates and of queue accesses
(1,424) agree with PD2, while the offsets and carries do not (2,400 and 774
unused fourth-word steps, 603 captures with ``row_shift`` high). Its figures
are not used. The clone, the probe and both builds stay outside the
repository.

Where the power goes
--------------------

The limits' fixed 54.0 mW for the 17 macros is the largest part, and the
macros' Liberty views add 36.04 mW, almost all of it energy at the clock
pins (1.345 pJ an edge). The 16 banks draw 28.32 mW on ``rclk`` and
1.41 mW on ``wclk``, the block queue 3.63 mW on ``clk``. The cells draw
22.92 mW. Of the 7.29 mW of sequential power, 4.53 mW is the registers'
clock pins (3.05 mW behind the 33 register gates and 1.48 mW in the 928
registers clocked at every edge), and the rest is their data. The search
engine holds 9.88 of the 10.84 mW of combinational power.

The class split reproduces the check's figures to the microwatt, because it
takes the check's grouping of the cells and counts the macros by cell. The
unit split is less certain for the combinational column. Synthesis and
repair leave 52,366 cells (10.68 mW) with no hierarchy in their names, and
PD1 gives each to the unit that most of its loads belong to.

.. list-table:: Power by class (made by scripts/power_diagnosis.py)
   :header-rows: 1

   * - Class
     - Cells
     - Here (mW)
     - Sign-off (mW)
     - Difference (mW)
   * - clock network
     - 655
     - 4.798
     - 4.798
     - 0.000
   * - sequential
     - 7763
     - 7.286
     - 7.286
     - 0.000
   * - combinational
     - 56079
     - 10.839
     - 10.839
     - 0.000
   * - macros, from Liberty
     - 17
     - 36.043
     - 
     - 
   * - macros, fixed by the limits
     - 
     - 54.000
     - 
     - 
   * - macros
     - 17
     - 90.043
     - 90.043
     - 0.000
   * - total
     - 64514
     - 112.965
     - 112.965
     - 0.000
   * - filler and tap cells, no power
     - 205214
     - 
     - 
     - 


.. list-table:: Power by unit and class, mW (made by scripts/power_diagnosis.py)
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Clock
     - Sequential
     - Combinational
     - Macros
     - Total
   * - u_engine
     - 51272
     - 5186
     - 1.473
     - 6.454
     - 9.881
     - 
     - 17.808
   * - u_win1
     - 2038
     - 
     - 0.123
     - 
     - 0.313
     - 17.264
     - 17.700
   * - u_win0
     - 2077
     - 
     - 0.108
     - 
     - 0.340
     - 15.010
     - 15.459
   * - u_queue
     - 3372
     - 1319
     - 0.124
     - 0.113
     - 0.093
     - 3.769
     - 4.099
   * - clock tree
     - 127
     - 
     - 2.872
     - 
     - 
     - 
     - 2.872
   * - u_job
     - 2224
     - 661
     - 0.053
     - 0.285
     - 0.037
     - 
     - 0.375
   * - u_result
     - 1102
     - 336
     - 0.025
     - 0.142
     - 0.024
     - 
     - 0.191
   * - u_seq
     - 295
     - 90
     - 
     - 0.152
     - 0.006
     - 
     - 0.157
   * - u_fill
     - 303
     - 152
     - 0.019
     - 0.111
     - 0.004
     - 
     - 0.134
   * - hold pads
     - 1160
     - 
     - 
     - 
     - 0.086
     - 
     - 0.086
   * - port buffers
     - 458
     - 
     - 
     - 
     - 0.050
     - 
     - 0.050
   * - u_owner
     - 56
     - 11
     - 
     - 0.018
     - 0.000
     - 
     - 0.018
   * - reset synchronizers
     - 12
     - 8
     - 
     - 0.011
     - 0.000
     - 
     - 0.011
   * - no unit
     - 18
     - 
     - 
     - 
     - 0.004
     - 
     - 0.004
   * - macros, fixed by the limits
     - 
     - 
     - 
     - 
     - 
     - 54.000
     - 54.000
   * - total
     - 64514
     - 7763
     - 4.798
     - 7.286
     - 10.839
     - 90.043
     - 112.965


.. list-table:: Cells given to a unit by the loads that they drive (made by scripts/power_diagnosis.py)
   :header-rows: 1

   * - Cells
     - Count
     - Power (mW)
   * - synthesized logic
     - 38982
     - 7.324
   * - repair buffers
     - 11765
     - 2.934
   * - repair resizes
     - 1113
     - 0.280
   * - slew buffers
     - 506
     - 0.143


Register clock gates
--------------------

The netlist holds the RTL's 33 register gates: 21 in the engine, 5 in the
block queue, 2 in the job port, 4 in the result stage and the fill port's
holding register gate on ``fill_clk``. They stand in 464 cells, the 33 gates
and 431 copies. The 16 bank read gates and 16 bank write gates come on top
and are listed with the macros.

A gate's clock power below is the power of its cells (internal, the
switching of its gated nets and leakage) plus the internal power of its
registers' clock pins. The instance table gives a register's internal
power as one figure, so PD1 fits it against the toggle rates of its CLK, D
and QN pins over every register of the same cell. For SDFHx1 (LVT) that is
0.586 fJ a CLK toggle, with a residual of 20 nW on a mean of 0.67 uW. The
gate cells are fitted in the same way on CLK and GCLK. The energy per
enabled edge is what one more edge through the gate costs: its registers'
clock pins, the switching of its gated nets and its cells' GCLK-side
energy. Every edge counts, so a clock cycle that the gate lets through costs
twice that. The last two columns are paid whatever the enable: the cells'
CLK-side internal power and leakage, and the switching that their clock pins
(2.35 fF for the single-row gates) add to the rib nets. Together they are
1.29 mW, 2.8 uW a cell.

The enabled shares match the schedule cycle for cycle. The list 0 lanes,
for example, pass 0.5992 of the edges, and 0.5992 x 11,257 cycles = 6,746 =
120 x 56 + 26, where 26 is the cycles in which the two core resets hold
every gate open.

.. list-table:: Register internal power against toggle rates, fJ per toggle (made by scripts/power_diagnosis.py)
   :header-rows: 1

   * - Cell
     - Registers
     - Fit
     - CLK
     - D
     - QN
     - Residual (uW)
     - Mean (uW)
   * - DFFHQNx1_ASAP7_75t_L
     - 4
     - every register
     - 0.591
     - 0.413
     - 1.496
     - 0.164
     - 0.825
   * - DFFHQNx1_ASAP7_75t_SL
     - 2
     - every register
     - 0.591
     - 0.413
     - 1.496
     - 0.164
     - 0.825
   * - DFFHQNx2_ASAP7_75t_SL
     - 1
     - every register
     - 0.591
     - 0.413
     - 1.496
     - 0.164
     - 0.825
   * - DFFHQNx3_ASAP7_75t_L
     - 1
     - every register
     - 0.591
     - 0.413
     - 1.496
     - 0.164
     - 0.825
   * - SDFHx1_ASAP7_75t_L
     - 5675
     - own
     - 0.586
     - 0.538
     - 0.969
     - 0.020
     - 0.673
   * - SDFHx1_ASAP7_75t_SL
     - 563
     - own
     - 0.656
     - 0.587
     - 1.223
     - 0.022
     - 1.352
   * - SDFHx2_ASAP7_75t_L
     - 1048
     - own
     - 0.587
     - 0.541
     - 1.229
     - 0.023
     - 0.986
   * - SDFHx2_ASAP7_75t_SL
     - 215
     - own
     - 0.660
     - 0.587
     - 1.697
     - 0.026
     - 1.565
   * - SDFHx3_ASAP7_75t_L
     - 107
     - own
     - 0.590
     - 0.547
     - 1.564
     - 0.024
     - 0.879
   * - SDFHx3_ASAP7_75t_SL
     - 12
     - SDFH SL
     - 0.674
     - 0.324
     - 1.918
     - 0.322
     - 1.513
   * - SDFHx4_ASAP7_75t_L
     - 93
     - own
     - 0.861
     - 0.755
     - 2.383
     - 0.021
     - 1.989
   * - SDFHx4_ASAP7_75t_SL
     - 42
     - own
     - 1.033
     - 1.232
     - 2.450
     - 0.089
     - 3.441


.. list-table:: Clock gate internal power against toggle rates, fJ per toggle (made by scripts/power_diagnosis.py)
   :header-rows: 1

   * - Cell
     - Cells
     - Fit
     - CLK
     - GCLK
     - Residual (uW)
     - Mean (uW)
   * - ICGx2_ASAP7_75t_SL
     - 11
     - single-row gates
     - 0.421
     - 1.006
     - 0.161
     - 1.813
   * - ICGx3_ASAP7_75t_SL
     - 59
     - own
     - 0.384
     - 0.834
     - 0.099
     - 1.582
   * - ICGx4_ASAP7_75t_SL
     - 219
     - own
     - 0.432
     - 0.980
     - 0.124
     - 1.896
   * - ICGx5_ASAP7_75t_SL
     - 201
     - own
     - 0.420
     - 1.103
     - 0.121
     - 1.834
   * - ICGx6p67DC_ASAP7_75t_SL
     - 5
     - two-row gates
     - 0.875
     - 2.465
     - 0.393
     - 4.565
   * - ICGx8DC_ASAP7_75t_SL
     - 1
     - two-row gates
     - 0.875
     - 2.465
     - 0.393
     - 4.565

The netlist holds 33 register clock gates in 464 cells and 32 macro clock gates.


.. list-table:: Register clock gates (made by scripts/power_diagnosis.py)
   :header-rows: 1

   * - Gate
     - Clock
     - Cells
     - Registers
     - RTL registers
     - Enabled share
     - Cells (uW)
     - Register clock pins (uW)
     - Clock power (uW)
     - Energy per enabled edge (fJ)
     - Cells at every edge (uW)
     - Their clock pins on the ribs (uW)
   * - ``u_engine.u_align0.u_gate``
     - core_clk
     - 17
     - 272
     - samples (272)
     - 0.5992
     - 117.7
     - 277.3
     - 395.0
     - 233
     - 20.4
     - 26.4
   * - ``u_engine.u_align1.u_gate``
     - core_clk
     - 22
     - 336
     - samples (336)
     - 0.5246
     - 138.3
     - 293.8
     - 432.2
     - 285
     - 26.4
     - 34.2
   * - ``u_engine.u_cost.u_buffer.u_gate``
     - core_clk
     - 36
     - 576
     - rows (576)
     - 0.0982
     - 81.0
     - 89.8
     - 170.8
     - 463
     - 43.1
     - 56.0
   * - ``u_engine.u_cost.u_difference_gate``
     - core_clk
     - 10
     - 146
     - half_q (128), odd_q (16), sum_first_q (1), sum_last_q (1)
     - 0.1729
     - 26.8
     - 40.1
     - 66.9
     - 119
     - 11.7
     - 15.6
   * - ``u_engine.u_cost.u_hold_gate``
     - core_clk
     - 9
     - 132
     - list0_q (128), average_step_q (4)
     - 0.1729
     - 27.3
     - 36.1
     - 63.4
     - 111
     - 11.9
     - 16.7
   * - ``u_engine.u_cost.u_original_gate``
     - core_clk
     - 9
     - 128
     - original_q (128)
     - 0.1729
     - 23.7
     - 35.6
     - 59.3
     - 106
     - 10.6
     - 14.0
   * - ``u_engine.u_cost.u_second_gate``
     - core_clk
     - 8
     - 128
     - second_q (128)
     - 0.0876
     - 15.9
     - 17.7
     - 33.7
     - 102
     - 9.2
     - 12.4
   * - ``u_engine.u_cost.u_vertical.u_gate``
     - core_clk
     - 10
     - 128
     - samples (128)
     - 0.1729
     - 28.1
     - 35.9
     - 64.0
     - 110
     - 12.9
     - 18.2
   * - ``u_engine.u_descriptor_gate``
     - core_clk
     - 5
     - 47
     - p0x_q (11), p1x_q (11), p0y_q (10), p1y_q (10), slot_q (3), refine_en_q (1), subpel_en_q (1)
     - 0.0130
     - 6.1
     - 1.0
     - 7.1
     - 46
     - 6.0
     - 7.8
   * - ``u_engine.u_horizontal0.u_gate``
     - core_clk
     - 25
     - 384
     - sums (384)
     - 0.5992
     - 164.3
     - 394.2
     - 558.5
     - 329
     - 29.0
     - 38.9
   * - ``u_engine.u_horizontal1.u_gate``
     - core_clk
     - 31
     - 480
     - sums (480)
     - 0.5246
     - 196.0
     - 421.0
     - 617.0
     - 407
     - 37.1
     - 48.2
   * - ``u_engine.u_read0.u_rows_gate``
     - core_clk
     - 24
     - 384
     - rows (384)
     - 0.5992
     - 161.9
     - 368.7
     - 530.7
     - 312
     - 28.2
     - 37.3
   * - ``u_engine.u_read1.u_rows_gate``
     - core_clk
     - 26
     - 448
     - rows (448)
     - 0.5246
     - 164.8
     - 373.0
     - 537.8
     - 358
     - 31.0
     - 40.4
   * - ``u_engine.u_sad.g_store[0].u_store_gate``
     - core_clk
     - 5
     - 75
     - stored (75)
     - 0.0130
     - 6.8
     - 1.5
     - 8.4
     - 62
     - 6.0
     - 7.8
   * - ``u_engine.u_sad.g_store[1].u_store_gate``
     - core_clk
     - 5
     - 75
     - stored (75)
     - 0.0130
     - 6.8
     - 1.5
     - 8.4
     - 62
     - 6.0
     - 7.8
   * - ``u_engine.u_sad.g_store[2].u_store_gate``
     - core_clk
     - 5
     - 75
     - stored (75)
     - 0.0130
     - 6.8
     - 1.5
     - 8.4
     - 62
     - 6.0
     - 7.8
   * - ``u_engine.u_sad.g_store[3].u_store_gate``
     - core_clk
     - 5
     - 75
     - stored (75)
     - 0.0130
     - 6.9
     - 1.5
     - 8.4
     - 62
     - 6.0
     - 7.8
   * - ``u_engine.u_sad.u_accumulate_gate``
     - core_clk
     - 5
     - 75
     - row_sums (75)
     - 0.4287
     - 26.0
     - 51.2
     - 77.2
     - 61
     - 6.0
     - 7.8
   * - ``u_engine.u_sad.u_tree_gate``
     - core_clk
     - 24
     - 365
     - pair_sums_q (360), tree_row_q (3), tree_first_q (1), tree_last_q (1)
     - 0.4287
     - 124.6
     - 249.3
     - 373.9
     - 297
     - 28.6
     - 37.3
   * - ``u_engine.u_vertical0.u_gate``
     - core_clk
     - 10
     - 128
     - samples (128)
     - 0.5992
     - 74.9
     - 133.6
     - 208.5
     - 121
     - 14.2
     - 20.9
   * - ``u_engine.u_vertical1.u_gate``
     - core_clk
     - 12
     - 160
     - samples (160)
     - 0.4287
     - 67.7
     - 117.3
     - 184.9
     - 146
     - 15.6
     - 21.3
   * - ``u_fill.u_hold_gate``
     - fill_clk
     - 8
     - 128
     - hold_q (128)
     - 0.3096
     - 19.1
     - 37.2
     - 56.3
     - 103
     - 5.8
     - 7.4
   * - ``u_job.u_beat_gate``
     - core_clk
     - 17
     - 256
     - beat_q (256)
     - 0.0700
     - 31.1
     - 29.0
     - 60.0
     - 211
     - 20.3
     - 26.4
   * - ``u_job.u_config_gate``
     - core_clk
     - 18
     - 274
     - rate_table_q (256), lambda_q (16), refine_en_q (1), subpel_en_q (1)
     - 0.0076
     - 22.4
     - 3.3
     - 25.7
     - 223
     - 21.7
     - 28.0
   * - ``u_queue.g_entry[0].u_gate``
     - core_clk
     - 20
     - 262
     - data_q (256), addr_q (6)
     - 0.0109
     - 24.8
     - 4.5
     - 29.4
     - 219
     - 23.7
     - 31.1
   * - ``u_queue.g_entry[1].u_gate``
     - core_clk
     - 19
     - 262
     - data_q (256), addr_q (6)
     - 0.0108
     - 24.7
     - 4.5
     - 29.2
     - 221
     - 23.9
     - 32.2
   * - ``u_queue.g_entry[2].u_gate``
     - core_clk
     - 20
     - 262
     - data_q (256), addr_q (6)
     - 0.0108
     - 24.7
     - 4.5
     - 29.2
     - 220
     - 23.8
     - 31.1
   * - ``u_queue.g_entry[3].u_gate``
     - core_clk
     - 21
     - 262
     - data_q (256), addr_q (6)
     - 0.0108
     - 25.9
     - 4.5
     - 30.4
     - 221
     - 25.0
     - 32.7
   * - ``u_queue.u_wdata_gate``
     - core_clk
     - 15
     - 256
     - ram_wdata_q (256)
     - 0.0435
     - 24.3
     - 17.6
     - 41.9
     - 203
     - 18.0
     - 23.3
   * - ``u_result.g_entry[0].u_gate``
     - core_clk
     - 6
     - 64
     - beat_q (64)
     - 0.0023
     - 6.4
     - 0.2
     - 6.7
     - 54
     - 7.1
     - 9.3
   * - ``u_result.g_entry[1].u_gate``
     - core_clk
     - 6
     - 64
     - beat_q (64)
     - 0.0023
     - 6.5
     - 0.2
     - 6.7
     - 54
     - 7.1
     - 9.3
   * - ``u_result.g_entry[2].u_gate``
     - core_clk
     - 6
     - 64
     - beat_q (64)
     - 0.0023
     - 6.4
     - 0.2
     - 6.7
     - 54
     - 7.1
     - 9.3
   * - ``u_result.u_res_gate``
     - core_clk
     - 5
     - 64
     - res_data_q (64)
     - 0.0130
     - 6.0
     - 1.5
     - 7.4
     - 57
     - 5.9
     - 7.8
   * - total
     - 
     - 464
     - 6835
     - 
     - 
     - 1694.9
     - 3049.1
     - 4744.0
     - 
     - 555.2
     - 732.4


.. list-table:: Registers clocked at every edge, and their clock pins' internal power (made by scripts/power_diagnosis.py)
   :header-rows: 1

   * - Unit
     - Registers
     - Clock pins (uW)
   * - u_engine
     - 569
     - 930.4
   * - u_job
     - 131
     - 209.3
   * - u_seq
     - 90
     - 143.7
   * - u_result
     - 80
     - 126.9
   * - u_fill
     - 24
     - 22.6
   * - u_queue
     - 15
     - 23.8
   * - u_owner
     - 11
     - 17.4
   * - reset synchronizers
     - 8
     - 10.2
   * - total
     - 928
     - 1484.2


Loads and reads by the schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slots are those of the engine's schedule table at the head of
``rtl/cme_search_engine.sv``: search step t (0 to 39) issues in slot t, cost
step k (0 to 15) in slot 48 + k, and the nine list 1 pairs of the cost pass
in slots p = 48, 49, 51, 53, ..., 63. Loads are counted for one candidate,
and PD1's shares give the same counts.

.. list-table:: Steps in which each register gate loads and its registers are read (release 1.4's RTL)
   :header-rows: 1
   :widths: 28 26 30 16

   * - Gate
     - Loads
     - Read
     - Loads beyond use
   * - ``u_engine.u_descriptor_gate``
     - once, at the start
     - in every slot of the candidate
     - no
   * - ``u_engine.u_read0.u_rows_gate``
     - 56: slot t + 1, 49 + k
     - by list 0's alignment in the next slot, 56
     - no
   * - ``u_engine.u_read1.u_rows_gate``
     - 49: slot t + 1, p + 1
     - by list 1's alignment in the next slot, 49
     - samples 26 and 27 (32 registers) are read in the 40 search steps only
   * - ``u_engine.u_align0.u_gate``
     - 56: slot t + 2, 50 + k
     - by the horizontal stage, 56
     - no
   * - ``u_engine.u_align1.u_gate``
     - 49: slot t + 2, p + 2
     - by the horizontal stage, 49
     - samples 17 to 20 (64 registers) in the search only
   * - ``u_engine.u_horizontal0.u_gate``
     - 56: slot t + 3, 51 + k
     - by list 0's vertical stage, 56
     - no
   * - ``u_engine.u_horizontal1.u_gate``
     - 49: slot t + 3, p + 3
     - by list 1's vertical stage (40), the row buffer and the cost pass's
       vertical stage (9 pairs)
     - lanes 16 to 19 (96 registers) in the search only
   * - ``u_engine.u_vertical0.u_gate``
     - 56: slot t + 4, 52 + k
     - by the SAD tree (40) and the cost pass's list 0 hold (16)
     - no
   * - ``u_engine.u_vertical1.u_gate``
     - 40: slot t + 4
     - by the SAD tree, 40
     - no
   * - ``u_engine.u_sad.u_tree_gate``
     - 40: slot t + 5
     - by the accumulation, 40
     - no
   * - ``u_engine.u_sad.u_accumulate_gate``
     - 40: slot t + 6
     - by the next accumulation, the minimum, the stores and the error
       surface
     - no
   * - ``u_engine.u_sad.g_store[d].u_store_gate`` (4 gates)
     - once, in slot 8d + 14
     - by the early stop (row 2) and the error surface in slots 46 and 47
     - no
   * - ``u_engine.u_cost.u_buffer.u_gate``
     - 9: slot p + 4 (52, 53, 55, ..., 67)
     - by the cost pass's vertical stage in slots 53 + k, 16
     - ``rows[0]`` (192 registers) is read only in odd steps with
       ``row_shift`` low (8 reads), never with it high, and its load at the
       first pair never
   * - ``u_engine.u_cost.u_vertical.u_gate``
     - 16: slot 53 + k
     - by the difference stage in slot 54 + k
     - no
   * - ``u_engine.u_cost.u_hold_gate``
     - 16: slot 53 + k
     - in slot 54 + k
     - no
   * - ``u_engine.u_cost.u_original_gate``
     - 16: slot 53 + k
     - in slot 54 + k
     - no
   * - ``u_engine.u_cost.u_second_gate``
     - 8: slot 53 + k, k even
     - in slot 54 + k
     - no
   * - ``u_engine.u_cost.u_difference_gate``
     - 16: slot 54 + k
     - by the sum in slot 55 + k
     - no
   * - ``u_queue.g_entry[i].u_gate`` (4 gates)
     - each beat parked in entry i
     - when the entry is written into the macro
     - no
   * - ``u_queue.u_wdata_gate``
     - each macro write
     - by the macro at the next edge
     - no
   * - ``u_job.u_beat_gate``
     - every accepted beat (762 in the workload)
     - by the decode in the next cycle, the queue's write and the held
       candidate
     - bits 112 to 255 (144 registers) are read only in block data beats and
       configuration beat 1 (524 of 762)
   * - ``u_job.u_config_gate``
     - configuration beat 1 (60 in the workload)
     - by the rate term in every cycle and at every start
     - no
   * - ``u_result.u_res_gate``
     - each result that enters the port register
     - at the port while ``res_valid`` is high
     - no
   * - ``u_result.g_entry[i].u_gate`` (3 gates)
     - each result parked in place i
     - when it moves to the port register
     - no
   * - ``u_fill.u_hold_gate``
     - every accepted fill beat (2,048)
     - by the bank write one fill cycle later
     - no

No gate loads in more steps than its values are read in. Each enable is
its stage's valid bit or the event that brings its data, and every load is
read. Four gates load part of their registers in steps in which nothing
reads that part. These are the row buffer's oldest row, list 1's lanes 16
to 19 and the samples that feed them in the cost pass, and the upper half
of the job beat in header beats. They are the candidates for narrower
enables below.

Macros
------

A bank's read clock passes only the cycles in which the bank is read,
because its gate takes the bank's registered ``rd_en``. List 1 reads all
eight banks in each of its 49 read steps, 5,880 cycles, and list 0 six of
eight in each of its 56, so its banks see 0.86 to 0.95 edges a core cycle.
The write clocks pass 256 writes a bank, 128 in each of its window's two
loads. The queue's
clock pin sees both edges of every cycle, while ``ce_in`` is high in 1,424
cycles (12.65%): 960 reads (8 a candidate) and 464 writes (8 a block, 58
blocks). So 87% of its 3.63 mW of clock-pin power goes to edges without an
access.

.. list-table:: Macros: clock edges, accesses and power (made by scripts/power_diagnosis.py)
   :header-rows: 1

   * - Macro
     - Clock edges
     - Enable high (share of cycles)
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Clock gate and pin buffer (uW)
   * - ``u_queue.u_sram.u_ram``
     - clk 2.000 a core cycle
     - ce_in 0.1265 (1424 cycles), we_in 0.0412 (464 cycles)
     - 3.635
     - 0.005
     - 0.129
     - 3.769
     - 21.5
   * - ``u_win0.u_bank[0].u_sram.u_ram``
     - rclk 0.950 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.4726 (5320 cycles), wen_in 0.0384 (256 cycles)
     - 1.814
     - 0.032
     - 0.129
     - 1.975
     - 14.2
   * - ``u_win0.u_bank[1].u_sram.u_ram``
     - rclk 0.920 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.4576 (5152 cycles), wen_in 0.0384 (256 cycles)
     - 1.760
     - 0.030
     - 0.129
     - 1.918
     - 13.9
   * - ``u_win0.u_bank[2].u_sram.u_ram``
     - rclk 0.870 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.4328 (4872 cycles), wen_in 0.0384 (256 cycles)
     - 1.669
     - 0.016
     - 0.129
     - 1.815
     - 13.1
   * - ``u_win0.u_bank[3].u_sram.u_ram``
     - rclk 0.860 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.4278 (4816 cycles), wen_in 0.0384 (256 cycles)
     - 1.651
     - 0.015
     - 0.129
     - 1.795
     - 13.0
   * - ``u_win0.u_bank[4].u_sram.u_ram``
     - rclk 0.950 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.4726 (5320 cycles), wen_in 0.0384 (256 cycles)
     - 1.814
     - 0.019
     - 0.129
     - 1.962
     - 14.1
   * - ``u_win0.u_bank[5].u_sram.u_ram``
     - rclk 0.920 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.4576 (5152 cycles), wen_in 0.0384 (256 cycles)
     - 1.760
     - 0.020
     - 0.129
     - 1.909
     - 13.8
   * - ``u_win0.u_bank[6].u_sram.u_ram``
     - rclk 0.870 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.4328 (4872 cycles), wen_in 0.0384 (256 cycles)
     - 1.669
     - 0.029
     - 0.129
     - 1.828
     - 13.2
   * - ``u_win0.u_bank[7].u_sram.u_ram``
     - rclk 0.860 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.4278 (4816 cycles), wen_in 0.0384 (256 cycles)
     - 1.651
     - 0.030
     - 0.129
     - 1.810
     - 13.1
   * - ``u_win1.u_bank[0].u_sram.u_ram``
     - rclk 1.049 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.5223 (5880 cycles), wen_in 0.0384 (256 cycles)
     - 1.997
     - 0.053
     - 0.129
     - 2.179
     - 15.3
   * - ``u_win1.u_bank[1].u_sram.u_ram``
     - rclk 1.049 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.5223 (5880 cycles), wen_in 0.0384 (256 cycles)
     - 1.997
     - 0.050
     - 0.129
     - 2.176
     - 15.6
   * - ``u_win1.u_bank[2].u_sram.u_ram``
     - rclk 1.049 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.5223 (5880 cycles), wen_in 0.0384 (256 cycles)
     - 1.997
     - 0.035
     - 0.129
     - 2.161
     - 15.4
   * - ``u_win1.u_bank[3].u_sram.u_ram``
     - rclk 1.049 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.5223 (5880 cycles), wen_in 0.0384 (256 cycles)
     - 1.997
     - 0.032
     - 0.129
     - 2.158
     - 15.3
   * - ``u_win1.u_bank[4].u_sram.u_ram``
     - rclk 1.049 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.5223 (5880 cycles), wen_in 0.0384 (256 cycles)
     - 1.997
     - 0.018
     - 0.129
     - 2.144
     - 15.3
   * - ``u_win1.u_bank[5].u_sram.u_ram``
     - rclk 1.049 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.5223 (5880 cycles), wen_in 0.0384 (256 cycles)
     - 1.997
     - 0.019
     - 0.129
     - 2.145
     - 15.5
   * - ``u_win1.u_bank[6].u_sram.u_ram``
     - rclk 1.049 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.5223 (5880 cycles), wen_in 0.0384 (256 cycles)
     - 1.997
     - 0.023
     - 0.129
     - 2.149
     - 15.6
   * - ``u_win1.u_bank[7].u_sram.u_ram``
     - rclk 1.049 a core cycle, wclk 0.082 a fill cycle
     - ren_in 0.5223 (5880 cycles), wen_in 0.0384 (256 cycles)
     - 1.997
     - 0.026
     - 0.129
     - 2.152
     - 15.5

Workload: 8338.48 ns, 11257 core cycles and 6670 fill cycles (core_clk 2.70013e+09 and fill_clk 1.59981e+09 toggles a second).

Work that nothing takes
-----------------------

PD2 counted the workload's candidates by how they end. No candidate was
invalid. The result probe saw no status bit among the 120 scored results,
as the stimulus makes it: the workload draws its candidates inside the
window bounds (``random_candidate`` in ``tb/cme_stimulus.sv``), every block
has all nine beats and all four loads are good. With ``refine_en`` low the
offset is (0, 0) and no sub-pel step is taken (interface page, sections
*Bilateral search* and *Sub-pel step*), so the whole search of such a
candidate is unused. The workload's configurations set ``refine_en`` low
for 21 candidates.

.. list-table:: Search steps of the workload by candidate (PD2)
   :header-rows: 1

   * - Candidates
     - Count
     - Search steps
     - Share
     - Steps whose reads can be held
   * - invalid (outside, short block, no block, bad load)
     - 0
     - 0
     - 0
     - every step, search and cost pass
   * - ``refine_en`` low
     - 21
     - 840
     - 17.5%
     - all 40 of each, known from the start
   * - stopped
     - 18
     - 720
     - 15.0%
     - steps 32 to 39 (144 steps, 3.0% of all)
   * - refined
     - 81
     - 3,240
     - 67.5%
     - none
   * - total
     - 120
     - 4,800
     - 100%
     -

A stopped candidate is known only once ``E(0, 0)`` is stored. The ``dy = 0``
row group's last step (t = 23) accumulates in slot 29, and its row is stored
at the end of slot 30, so the stop is known from slot 31. A read issues one
slot after its request, so the first read that can be held is step 32's,
and step 31's and earlier reads are already in flight. Their later stages
can still be held where they fall in slot 31 or later: the rows of steps 30
and 31, the alignment from step 29, the horizontal stage from 28, the
vertical stage from 27, the SAD tree from 26 and the accumulation from 25.

A held window read saves power only where the bank's read gate closes.
Here every read gate's enable is the bank's registered ``rd_en``, so a read
that is not issued keeps both edges of its cycle from the bank's ``rclk``:
2 x 1.345 pJ in the bank and 2 x 9 fJ in the gate and pin buffer (PD1's
bank gate powers). The 0.013 pJ that ``ren_in`` costs a toggle is 0.5% of
that.

One more read is unused in every candidate whose list 1 column leaves the
fourth word out. List 1 reads four words of both rows (all eight banks) so
that the search can take 21 samples from any of the eight offsets in the
first word. With the offset below 4 the 21 samples end inside the third
word, and in the cost pass, which takes 17 samples shifted by at most 2,
the offset must be 6 or more to need it. PD2 counted 2,240 of the 4,800
search steps (56 candidates) and 819 of the 1,080 cost steps (91
candidates) that leave two of the eight list 1 banks unused.

Changes and their savings
-------------------------

Each saving is the edges that the change removes times PD1's energy per
edge, less the cost of any new gate cells. PD1's cells at every edge and
their rib load come to 2.8 uW a copy (1.20 uW in the cell and 1.58 uW on
the rib, the mean over the 464 cells), which is what a new copy is charged
here. Areas are Liberty cell areas: ICGx4 0.306 um2, ICGx8DC 0.700 um2,
BUFx6f 0.146 um2, a two-input cell 0.087 um2, SDFHx1 0.365 um2. The logic
of a change is counted in two-input cells and was not synthesized. The
earlier LVT tree settings (W14) are not counted anywhere.

a. The block queue's clock behind a gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An ICGx8DC enabled by ``ram_ce_q`` takes the place of the BUFx6f pin buffer
on the west side driver, so the queue's clock pin keeps its four stages.
The gate lets through the edges at which the macro samples ``ce_in`` high.
The macro's view charges 1.345 pJ on both edges of each clocked cycle:

.. code-block:: text

   edges removed    2 x (11,258 - 1,424) = 19,668
   macro            19,668 x 1.345 pJ / 8,338.48 ns = 3,172.5 uW

The gate's cost comes from PD1's two-row gate fit (0.875 fJ a CLK toggle,
2.465 fJ a GCLK toggle), the pin net's switching as the buffer drives it
now, scaled to the gated edges (3.416e8 of 2.700e9 a second), and the
larger clock pin on the side driver's net (6.39 fF against the buffer's
1.30 fF):

.. code-block:: text

   buffer removed (PD1)                                   +21.5 uW
   gate internal    0.875 fJ x 2.700e9 + 2.465 fJ x 3.416e8  -3.2 uW
   gate leakage                                            -0.1 uW
   pin net          16.67 uW x 3.416e8 / 2.700e9           -2.1 uW
   side net         0.5 x 5.09 fF x (0.7 V)^2 x 2.700e9     -3.4 uW
   clock network                                          +12.7 uW
   saving           3,172.5 + 12.7 uW                    3,185 uW

Area: 0.700 - 0.146 + 0.087 (the reset term of the gate's enable) =
+0.64 um2. The sign-off power check of trial TP15, which built this change,
read 109.86 mW, 0.08 mW above 112.97 - 3.19 = 109.78 mW.

b. Narrower enables
~~~~~~~~~~~~~~~~~~~

No gate's enable covers more steps than its registers are read in, so a
narrower enable only pays where part of a gate's registers goes unused.
Each such part becomes a gate of its own, whose enable is its stage's valid
bit ANDed with signals of the schedule: the stage's step register, the
packet position or ``row_shift``, never a slot number. The copies that a
split adds were estimated by cutting each part's registers, rib segment by
rib segment, into clusters of 18 (this count gives the present number of
copies for every gate below).

.. list-table:: Narrower enables (PD1 energies, PD2 counts)
   :header-rows: 1
   :widths: 30 30 20 10 10

   * - Part and enable
     - Derivation
     - Saving (uW)
     - New copies
     - Area (um2)
   * - row buffer ``rows[0]`` (192 of 576): ``capture`` and not ``row_shift``
       and not the first pair (``vertical_step_q[3:0]`` nonzero)
     - 63 x 9 + 57 x 1 = 624 loads; 2 x 463 fJ x 192 / 576 = 309 fJ each
     - 23.1 - 8.4 = 14.7
     - 3
     - 1.09
   * - list 1 lanes 16 to 19 (96 of 480): ``horizontal_valid1_q`` and
       a search step in ``horizontal_step_q``
     - 9 x 120 = 1,080 loads; 2 x 407 fJ x 96 / 480 = 163 fJ each
     - 21.1 - 5.6 = 15.5
     - 2
     - 0.70
   * - list 1 samples 17 to 20 (64 of 336): ``align_valid1_q`` and a search
       step in ``align_step_q``
     - 1,080 loads; 2 x 285 fJ x 64 / 336 = 109 fJ each
     - 14.1 - 2.8 = 11.3
     - 1
     - 0.40
   * - list 1 rows, samples 26 and 27 (32 of 448): the rows gate's enable and
       a search step at the read stage
     - 1,080 loads; 2 x 358 fJ x 32 / 448 = 51 fJ each
     - 6.6
     - 0
     - 0.09
   * - job beat bits 112 to 255 (144 of 256): ``accepted`` and
       ``in_packet_q``
     - 238 header beats; 2 x 211 fJ x 144 / 256 = 237 fJ each
     - 6.8 - 2.8 = 4.0
     - 1
     - 0.40

The five come to 52 uW for 2.7 um2. The cluster estimate finds no copy for
the 32 list 1 row registers only because their two segments round in their
favour, so that figure is the least certain.

c. Work that nothing takes
~~~~~~~~~~~~~~~~~~~~~~~~~~

A hold flag per stage closes the data gates of a step whose result nothing
takes, while the valid bits run on, so that ``row_done``, ``chosen`` and the
error surface still fire and the forced (0, 0) offset is set as now. The
flag comes from the stage's step register: a search step of a candidate
with ``refine_en_q`` low, or a step of ``dy`` 1 or 2 once the stored
``E(0, 0)`` is below 256 with ``refine_en_q`` high. A new flag
register tells that the stored ``E(0, 0)`` is the present candidate's, set
when row 2 is stored and cleared at the start. The bank enables are held at
the request, without touching ``issue_valid0_q`` and ``issue_valid1_q``.
The SAD tree's control registers (``tree_first_q``, ``tree_last_q``,
``tree_row_q``) move to a gate of their own, since ``row_done`` comes from
them. Invalid candidates would need their status from the sequencer and a
descriptor bit.

Per held step, the banks save 2 x (1.345 + 0.009) pJ = 2.708 pJ each (six
for list 0, eight for list 1), and every held stage load twice its gate's
energy per edge:

.. code-block:: text

   register loads held per candidate         refine_en low   stopped
     list 0 and list 1 rows (624, 716 fJ)      40 each         10 each
     alignment (466, 570 fJ)                   40 each         11 each
     horizontal (658, 814 fJ)                  40 each         12 each
     vertical (242, 292 fJ)                    40 each         13 each
     SAD tree (594 fJ), accumulation (122 fJ)  40, 40          14, 15
     stores (124 fJ)                           4               1
     energy                                    204.4 pJ        59.7 pJ
   bank reads held per candidate               40 x 14 = 560   8 x 14 = 112
     energy                                    1,516.5 pJ      303.3 pJ
   candidates                                  21              18
   saving (8,338.48 ns)                        4,334.0 uW      783.5 uW

For the fourth word of list 1, each unused step saves two bank reads:

.. code-block:: text

   (2,240 + 819) x 2 x 2.708 pJ / 8,338.48 ns = 1,986.9 uW

Of that, 640 bank reads (207.8 uW) fall in steps that c2 and c3 hold
already. Holding the 64 row registers of the fourth word as well adds
3,059 x 2 x 358 fJ x 64 / 448 = 37.5 uW, less two copies and the two flag
registers that carry the choice to the read stage (5.6 + 3.2 uW).

.. list-table:: Holds (PD1 energies, PD2 counts)
   :header-rows: 1
   :widths: 40 20 20

   * - Change
     - Saving (uW)
     - Area (um2)
   * - c1, invalid candidates, every step
     - 0 in the workload (about 2.3 nJ an invalid candidate)
     - 1.0
   * - c2, stopped candidates from slot 31 (the flag register, 16 cells),
       with c3's logic in place
     - 783.5 - 1.6 = 782
     - 1.76
   * - c3, candidates with ``refine_en`` low (24 cells and the tree
       control's gate)
     - 4,334.0 - 2.8 = 4,331
     - 2.41
   * - c4, list 1's fourth word where the offset leaves it out (17 cells)
     - 1,987 (1,779 with c2 and c3)
     - 1.49
   * - c4 with the fourth word's row registers held (two copies, two flag
       registers)
     - 28.7 more
     - 1.43 more

The combinational logic and the registers' data pins behind a held stage
stop toggling too. That power is not counted above, and the engine's
10 mW of combinational and data power suggests it is not small.

Ranking and choice
~~~~~~~~~~~~~~~~~~

.. list-table:: Changes by saving per area
   :header-rows: 1

   * - Change
     - Saving (uW)
     - Area (um2)
     - uW per um2
   * - a, queue clock gate
     - 3,185
     - 0.64
     - 4,980
   * - c3, ``refine_en`` low
     - 4,331
     - 2.41
     - 1,800
   * - c4, fourth word of list 1
     - 1,987
     - 1.49
     - 1,330
   * - c2, stopped candidates
     - 782
     - 1.76
     - 440
   * - b, list 1 rows, samples 26 and 27
     - 6.6
     - 0.09
     - 73
   * - b, list 1 samples 17 to 20
     - 11.3
     - 0.40
     - 28
   * - b, list 1 lanes 16 to 19
     - 15.5
     - 0.70
     - 22
   * - c4, fourth word's row registers
     - 28.7
     - 1.43
     - 20
   * - b, row buffer ``rows[0]``
     - 14.7
     - 1.09
     - 13
   * - b, job beat upper half
     - 4.0
     - 0.40
     - 10

.. list-table:: Expected power at TT in the workload
   :header-rows: 1

   * - Changes
     - Power (mW)
     - Margin to 111.5 mW
   * - none (SO13)
     - 112.97
     - -1.47
   * - a
     - 109.78 (TP15 measured 109.86)
     - 1.72
   * - a and c4
     - 107.79
     - 3.71
   * - a, c2, c3 and c4
     - 102.89
     - 8.61

We would take a alone. It reaches 109.78 mW, 1.72 mW under 111.5 mW and
2.20 mW under the goal, with one clock gate in the RTL and one cell swapped
in the tree, and TP15 confirmed it within 0.08 mW. If more margin is wanted, c4
comes next: it changes only list 1's bank enables, costs about 1.5 um2 and
brings 107.79 mW. c3 and c2 save more than c4 but reach into seven stages
of the engine's control, and c3's saving follows the workload's share of
``refine_en``-low candidates (21 of 120 here), not the design. The b changes
together give 0.05 mW and are not worth their splits.

What was not measured
---------------------

- No change was built, synthesized, placed or timed. The savings combine
  PD1's energies with PD2's counts, and only a's was checked by a sign-off
  power check (TP15).
- The registers' clock-pin power and the gate cells' energies are fits of
  the instance table on toggle rates, not Liberty values. The two-row gate
  fit that prices a's gate rests on six cells. The new copies of a split are
  a cluster estimate, and the logic of b and c is counted by hand in
  two-input cells.
- The unit split of the combinational column is an attribution by loads.
- PD2 counted on the RTL, not on the routed netlist. Its run has the
  netlist run's 11,258 cycles and stops, and the counts that PD1 also sees
  agree (1,080 row buffer captures, 1,424 queue accesses, 762 job beats).
- Power that a hold saves in logic and register data was not estimated.
- The share of ``refine_en``-low candidates comes from the workload's random
  configurations, and the invalid share from a workload that has none.
- The activity comes from a run without cell delays, so glitch power is left
  out, as the sign-off check notes.
- For a, the queue clock's arrival with ICGx8DC in the buffer's place and the
  hold of the queue's inputs were not checked here.
