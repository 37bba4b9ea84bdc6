ABC script: the block's depth was set by its slowest cone
=========================================================

Run 06 synthesized the RTL of commit f5bd366, which shortened the placed
critical paths of run 04 in the bin transform, the Givens engine, the
correlator, the tap selector and the frame control. Synthesized alone and
timed without wires, every changed stage had +195 ps to +378 ps of slack. In
the whole block, timed the same way at SS, the new MAC stage still failed:

.. code-block:: text

   WNS -115.1 TNS -7128.8
   UNIT   -115.1    247  u_bin_transform.u_mac_high   e.g. u_bin_transform.u_mac_high.sum_re[28]$_DFF_P_/D
   UNIT    -66.7    532  u_givens.u_seq.u_cordic   e.g. u_givens.u_seq.u_cordic.y0[0][62]$_DFF_P_/D
   UNIT    -57.6     83  u_tap_select   e.g. u_tap_select.square[1][61]$_SDFF_PP0_/D

The same carry-save stage had +283 ps when synthesized alone. In the block its
29-bit add was mapped into a chain of 30 cells. The flow's speed script for ABC
gets no delay target, and it ends with ``dnsize``, which slows every cone that
is faster than the slowest one in the netlist. Placement of this netlist began
its repair at -111.3 ps with 339 failing endpoints and was stopped after 466
iterations at -100.0 ps.

Four mappings of the same RTL, timed before placement at SS with ideal clocks:

.. list-table::
   :header-rows: 1

   * - ABC script
     - worst slack (ps)
     - cells
     - area (um2)
   * - flow's speed script
     - -115.1
     - 111,629
     - 30,825
   * - Yosys's default script, with the flow's -D 852
     - -139.9
     - 107,098
     - 30,241
   * - Yosys's default script, no -D (or -D 560)
     - +94.7
     - 107,098
     - 30,243
   * - ``&nf`` mapping, then ``buffer``, ``upsize``
     - +126.9
     - 106,622
     - 30,975

The last one is in ``flow/synth.tcl``. Its worst path before placement is an
angle output port path. Every register-to-register path has more than +150 ps.
The utilization of the outline stays within 54 +/- 1% (54.9%).

Placement
---------

``make place`` and ``make flow-report`` on that netlist, at SS with ideal
clocks:

.. code-block:: text

   setup WNS 15.9 ps, TNS 0.0 ps (slow)
   hold WNS -12.0 ps, TNS -1215.1 ps (fast)
   cells 101690 (scan flops 14264, clock gates 11), taps and endcaps 7922
   SLVT share 8.2%
   cell area 15293 um2, macro area 16591 um2, utilization 56.5%
        15.9 ps  depth 17  u_givens.u_seq.u_cordic.y0[1][125]$_DFF_P_/QN -> u_givens.u_seq.u_cordic.y1[14][20]$_DFF_P_/D
        28.6 ps  depth 11  u_givens.u_seq.g_lane[0].u_lane.issued[1]$_DFF_P_/QN -> u_givens.u_seq.issue_y0[5]$_DFF_P_/D
   revision B: sample bus at 65%: worst slack 31.4 ps, smp_data[124] -> u_capture.sample_q[124]$_SDFF_PP0_/D
   revision B: angle bus at 55%, north edge: worst slack 180.9 ps, u_angle_out.ang_data[15]$_SDFFE_PP0P_/QN -> ang_data[15]
   revision B: angle ready at 45%, north edge: worst slack 31.3 ps, ang_ready -> u_angle_out.ang_data[29]$_SDFFE_PP0P_/D

The setup repair of the detailed placement hook found no violation. The
detailed placement hook also buffered ``scan_en`` (1,279 buffers on one net).

.. image:: img/place-06.png
   :width: 400

Clock tree and global routing
-----------------------------

The twelve SRAM clock pins were joined to leaves 12 to 83 um from their
drivers. With placement parasitics (``reports/06-clock-cts.txt``):

.. code-block:: text

   group              clock    corner     pins    min_ps   mean_ps    max_ps  skew_ps
   all registers      clk      slow      14154     374.3     489.8     673.0    298.8
   sample inputs      clk      slow        145     405.9     491.8     510.1    104.2
   angle outputs      clk      slow         65     480.0     482.2     491.7     11.7
   register inputs    ctl_clk  slow         29     107.0     110.3     114.0      7.0

Against the built tree, setup was -291.7 ps on the frame control's clock gate
enable and hold -152.7 ps at the CIR SRAM inputs. The global route hook's
repair left setup at +0.8 ps and hold at -31.9 ps, on the sample input
register ``u_capture.sample_q[17]`` (``RSZ-0064``, 550.9 ps TNS). Global
routing had no overflow (``reports/06-congestion.txt``):

.. code-block:: text

   M2             1035156        285330           27.56%             0 /  0 /  0
   M3             1408338        392771           27.89%             0 /  0 /  0
   Total          6621400        889992           13.44%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 693310 um

Detailed routing and GDS
------------------------

Detailed routing on M2 to M7 with 14 threads took 70 minutes (peak 39.6 GB)
and ended clean after seven iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 25461.
   [INFO DRT-0199]   Number of violations = 3044.
   [INFO DRT-0199]   Number of violations = 1983.
   [INFO DRT-0199]   Number of violations = 33.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 515629 um.
   Total number of vias = 1051073.

Fill, extraction and the GDS followed (``make gds``). The SRAM and register
file macros have no GDS in the kit, so the merge leaves them as LEF outlines
(``GDS_ALLOW_EMPTY``). The flow's own drop analysis at SS reads a worst VDD
drop of 33.6 mV, in the Givens engine's area (``img/ir-drop-06.png``).

.. image:: img/routed-06.png
   :width: 400

.. image:: img/congestion-06.png
   :width: 400

Sign-off
--------

``make signoff`` ran ``signoff run signoff/che.toml --record`` on this layout
with 14 cores, in 2,241 s (``reports/06-signoff.txt``). It failed four checks
and passed 24, among them routing (no router violation), DRC (0), LVS,
equivalence with the synthesized netlist, the RTL proof, IR drop and power:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 17 ports meet logic with no buffer or pad between: scan_in[13], scan_in[16], scan_out[0], ...
   FAIL  slack        31 of 36 items passed
           fail setup/func/SS: -0.064972 ns, smp_data[68] to u_capture.sample_q[68]$_SDFF_PP0_/D; 149 of 29120 endpoints miss
           fail hold/func/SS: -0.007901 ns, u_capture.sample_q[69]$_SDFF_PP0_/QN to u_capture.port_wdata[1][26]$_SDFF_PP0_/SI; 11 endpoints
           fail hold/func/FF: -0.004605 ns, u_givens.u_seq.ang_wr_angles[44]$_DFF_P_/QN to u_angle_out.u_buffer.u_macro/wdata_in[44]; 8 endpoints
   FAIL  gatesim      4 of 24 items passed
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk: 0.062929 ns (at most 0.0426), u_rst_sync.stage1$_DFF_P_/CLK at 0.3403, mean 0.4033
           fail slew/func/TT: 239.99 ps (at most 60), u_angle_out.frame_clear$_DFF_P_/CLK; 60 of 14264 pins over

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF (ps)
     - -65.0 / +102.6 / +197.0
   * - hold slack, func, SS / TT / FF (ps)
     - -7.9 / +1.1 / -4.6
   * - setup slack, shift, SS (ps)
     - +335.9
   * - clock latency and skew at SS (ps)
     - 403.3 and 140.0
   * - power on the workload (mW)
     - 83.0, of which 58.6 in the SRAMs' Liberty and stated figures
   * - static IR drop
     - 10.9 mV, 1.55%
   * - placed cells, utilization
     - 105,406, 57.4%
   * - router violations, DRC violations
     - 0, 0

The setup miss is on the sample bus only (``reports/06-setup-ss.txt``). Each
input carries two HB4 hold buffers (221 ps), which the global route hook's
hold repair added when the placement estimate clocked the sample registers
after the mean arrival that the input budget counts from. The extracted tree
clocks them 78 ps before that mean at SS, so the input path now misses setup.
The hold misses are 4.6 to 7.9 ps on 19 endpoints (``reports/06-hold-ff.txt``).
The scan ports were stitched after the flow buffered the ports, so 17 of them
have no port buffer. Each of these stands in ``signoff/pending`` and is for
an ECO stage on this routed database.

The gatesim failures were the bench's: from a random start state a word left
in the second cycle of the power-up reset, before the core is in reset, and
the bench counted it as frame 0's first word. With the bench fixed (commit
fc4d05d), ``signoff run --only gatesim`` passed 24 of 24 items in 513 s on the
same netlists.

After the bench fix and with ``signoff/pending`` in place, a second full run
(``signoff run signoff/che.toml -j 14 --record`` at commit 0804b08) ended ``SIGNOFF OPEN``: 25 checks pass, gatesim among them (24 of 24),
and slack, clocks and electrical are open with the same figures, each on a
pending row (``reports/06-signoff.txt``, ``signoff.csv``).

The project's own checks, run by ``make signoff`` after the command: the scan
flush passes all 17 chains (16 of 883 to 884 flops, one of 121); the
four-state reset check passes; the final layout check passes every target but
the cell count (105,406 placed, over the 100,000 ceiling), and fails as it
must on a bad layout.

The hold buffers are HB4xp67 cells, although the flow's dont-use list bars
``*xp*`` cells. The global route hook repairs before ``global_route.tcl``
applies that list, which is the likely cause. It was not confirmed, and the
router and the DRC deck found nothing wrong with these cells.

Not run: a rebuild from a clean checkout through ``make signoff`` (the stages
came from the build folder of this run), and revision B.
