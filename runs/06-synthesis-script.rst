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
