Clock tree and global routing on the run 04 placement
=====================================================

Run 05 took the placed database of run 04 (RTL of commit 2e1ee35) through the
new clock tree and global routing stages in a scratch work folder, to try the
stages before the RTL of the next run was ready. Its timing belongs to the old
RTL and is not a result of the design.

Clock tree
----------

The pre-hook takes the twelve SRAM clock pins off their nets and estimates
clock wires on M5. The post-hook hangs each pin on the nearest leaf net of its
own gated tree:

.. code-block:: text

   [INFO FLW-9201] took 12 SRAM clock pins off the clock nets
   [INFO FLW-9203] u_givens.g_bank\[0\].u_sram.u_macro/clk on clknet_leaf_154_u_givens.g_bank\[0\].u_sram.clk, driver 7.1 um away
   [INFO FLW-9203] u_correlator.g_stream\[3\].u_sram.u_ram/clk on clknet_4_15_0_u_correlator.g_stream\[0\].u_sram.clk, driver 83.9 um away

The first try re-read the constraints in the same session and crashed in
OpenSTA (signal 11 in ``delaysInvalidFromFanin``) after the odb edits, so the
timing repair moved to the global route hook, which starts a fresh session.
``flow/clock_report.tcl`` read the tree with placement parasitics
(``reports/05-clock.txt``):

.. code-block:: text

   group              clock    corner     pins    min_ps   mean_ps    max_ps  skew_ps
   all registers      clk      slow      12082     450.8     487.6     704.1    253.2
   sample inputs      clk      slow        145     503.9     540.0     559.5     55.6
   angle outputs      clk      slow         65     502.4     503.5     505.1      2.7

The sample input registers arrive up to 72 ps after the mean of all registers,
which is more than the 5% of the period that sign-off allows at a port.

Repair and global routing
-------------------------

Against the built tree the setup WNS was -151.2 ps and the hold WNS -187.7 ps.
The stock ``repair_timing`` ran for over 1,000 iterations at -114.5 ps on the
old bin transform's adder without a gain, so the hook now caps setup repair at
400 iterations and then repairs hold. After it, setup was -115.3 ps and hold
+10.0 ps. The stock repair after global routing was turned off for the same
reason (``SKIP_INCREMENTAL_REPAIR``).

Global routing had no overflow, with 14% of the resources used:

.. code-block:: text

   M2             1052062        301732           28.68%             0 /  0 /  0
   M3             1408338        393465           27.94%             0 /  0 /  0
   M4             1080992        104012            9.62%             0 /  0 /  0
   Total          6638306        929134           14.00%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 720995 um
   [INFO GRT-0303] Global routing runtime = 00:09:39

Pin access took 651 s and global routing 580 s. Antenna repair then ran for
more than ten minutes without a diode cell (``GRT-0246``). The ASAP7
technology LEF has no antenna rules, so the flow now skips it. The router also
warned that ``scan_en`` had 12,204 loads: the functional constraints hold it at
0, so no repair had buffered it. The detailed placement hook now lifts that
case analysis while ``repair_design`` buffers the net.

Not run: detailed routing and everything after it. The run was stopped in
antenna repair, in favour of the next run's RTL.
