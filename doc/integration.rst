che integration
===============

``che`` is placed in the modem as one hardened block, 219.078 um wide and
262.44 um high, with its origin at the lower-left corner of the die. It uses
M1 to M7 for signals, takes its supply on M7 straps, and has two clocks.
Revision A and revision B share the outline, the supply pins and every signal
pin except the angle bus, which B moves from the east edge to the north edge.
The ports and their behaviour are described in the interface specification.

Outline and routing over the block
----------------------------------

The core is 216.918 x 260.28 um inside a 1.08 um ring, and the signal pins sit
on the die edge, 0.2 um deep. The LEF abstract obstructs every layer from M1
to M7 over the whole outline, so your routes cross the block only on M8 and
M9. You reach a signal pin at the die edge on its own layer and the supply
pins from M8.

Signal pins
-----------

Each group is spread evenly over the span given. Positions are the pin
centers of run 19's layout, which ``che_pins.csv``
lists pin by pin.

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 30

   * - edge
     - layer
     - pins, in order from the south or west end
     - span (um)
   * - west
     - M4
     - ``smp_data[0]`` to ``smp_data[143]``, then ``smp_cef_start``
     - y = 98.700 to 257.340
   * - east (A)
     - M4
     - ``ang_ready``, ``ang_valid``, ``ang_data[63]`` to ``ang_data[0]``
     - y = 227.340 to 259.356
   * - south
     - M5
     - ``ctl_clk``, ``ctl_rst_n``, ``reg_req``, ``reg_write``,
       ``reg_addr[0]`` to ``[11]``, ``reg_wdata[0]`` to ``[31]``,
       ``reg_ack``, ``reg_irq``, ``reg_rdata[0]`` to ``[31]``
     - x = 5.100 to 53.100
   * - south
     - M5
     - ``scan_en``, then ``scan_in[n]`` and ``scan_out[n]`` in turn for n = 0
       to 16
     - x = 59.100 to 146.556
   * - south
     - M5
     - ``rst_n``, ``clk``
     - x = 153.564 and 155.580

In revision B, ``ang_data``, ``ang_valid`` and ``ang_ready`` leave the east
edge and sit at the east end of the north edge, in the same order. Their
layer and positions are in revision B's pin table. Every other pin stays
where it is in A.

Supply
------

``VDD`` and ``VSS`` are vertical M7 straps, 0.544 um wide, that run the full
height of the block. There are 20 of each. The ``VSS`` straps start at
x = 2.808 um and the ``VDD`` straps at x = 8.208 um, and each net repeats
every 10.8 um. The block's own grid (M1 and M2 rails, M5 and M6 straps) is
fed only through these pins, so land your grid on every strap with vias from
M8. The M7 tracks between the straps carry the block's signals.

The block's static drop adds to that of your grid. Run 06 read 1.55%
(10.9 mV) at 83.0 mW in the block, with the grid fed at the M7 pins. That
figure is an estimate, because the SRAM power in it is estimated (6 mW per
2048x39, 3 mW per 256x64 and 2 mW per smaller macro).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 40

   * - pin
     - period
     - domain
     - notes
   * - ``clk``
     - 852 ps (1.173 GHz)
     - core: sample bus, angle bus, scan chains 0 to 15
     - 10 ns in scan shift
   * - ``ctl_clk``
     - 5 ns (200 MHz)
     - control: register port, ``reg_irq``, scan chain 16
     - asynchronous to ``clk``, 10 ns in scan shift

The two clocks meet only inside the register block, through synchronizers,
so you must treat them as asynchronous at the top. Sign-off used an
uncertainty of 25 ps for setup and 8 ps for hold on both.

``rst_n`` and ``ctl_rst_n`` are asynchronous and active low. Each one feeds
only a two-flop synchronizer in its own domain, and the constraints bound the
path from the pin to that synchronizer to 852 ps without a hold check. Their
minimum length and the behaviour of each reset are given in the interface
specification, section Resets. Hold ``scan_en`` low in functional mode and
high during scan shift.

The timing models count the block's clock tree from an ideal edge at its
clock pins. The mean clock arrival at the block's registers, measured in the
sessions that wrote run 19's models (revision A after the ECO stage), is:

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 338.7
     - 260.5
     - 219.0
   * - ``ctl_clk``
     - 49.0
     - 38.7
     - 33.2

To line the block's registers up with your own, your tree must reach the
``clk`` pin earlier than your registers by about this insertion delay. The
models also give the shortest and longest paths of the block's tree on each
clock pin (``min_clock_tree_path`` and ``max_clock_tree_path``), 306 to
401 ps on ``clk`` at SS in run 19, for a tree builder that reads them.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers. The
constraints set this reference with ``at_mean_arrival`` from the sign-off
command's ``sdc.tcl``, which names the register nearest the mean at every
corner. An input budget is the part of the period that your logic may use
before the pin, so an input with 50% must be stable at the pin 426 ps after
that arrival. An output budget is the part that your logic may use after the
pin. Every minimum delay is 0, so an input may change from the mean arrival
on, and an output holds until then.

.. list-table::
   :header-rows: 1
   :widths: 36 14 25 25

   * - ports
     - clock
     - revision A
     - revision B
   * - ``smp_data``, ``smp_cef_start``
     - ``clk``
     - input 50% (426 ps)
     - input 65% (554 ps)
   * - ``ang_data``, ``ang_valid``
     - ``clk``
     - output 45% (383 ps)
     - output 55% (469 ps)
   * - ``ang_ready``
     - ``clk``
     - input 45% (383 ps)
     - input 45% (383 ps)
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``ctl_clk``
     - input 2.0 ns
     - input 2.0 ns
   * - ``reg_rdata``, ``reg_ack``, ``reg_irq``
     - ``ctl_clk``
     - output 2.0 ns
     - output 2.0 ns
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 20% (170 ps)
     - 20% (170 ps)
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``ctl_clk``
     - 20% (1.0 ns)
     - 20% (1.0 ns)

The table gives the functional mode (``che_func.sdc`` in A,
``che_func_b.sdc`` in B). In the scan shift mode (``che_shift.sdc``,
``che_shift_b.sdc``) both clocks run at 10 ns, the scan ports get 2.0 ns, the
register port keeps 2.0 ns, and the sample and angle buses keep their
fractions of the 10 ns period. At sign-off every input was driven by a
``BUFx2_ASAP7_75t_R`` and every port carried 4 fF.

Hand-off views
--------------

``make views`` writes the views of both revisions into ``build/views/a`` and
``build/views/b``, from the flow variants ``eco`` (A) and ``revb`` (B).
``make views-a`` and ``make views-b`` write one revision. B's views need B's
layout, so ``make views-b`` fails until it is built.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents
   * - ``che.gds``
     - The layout, as streamed by the flow. The SRAM cells are empty, because
       the kit's SRAM macros have no layout, so your merge must allow empty
       ``fake*`` cells.
   * - ``che.lef``
     - Abstract from ``write_abstract_lef -bloat_occupied_layers``: size,
       pins, and an obstruction of M1 to M7 over the outline.
   * - ``che_slow.lib``, ``che_typical.lib``, ``che_fast.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), described below.
   * - ``che.v``
     - Gate-level netlist without taps, fillers and decaps. The SRAMs are
       instances of their macros.
   * - ``che.spef``
     - Parasitics of the final layout from the flow's extraction. ASAP7 has
       one rule set, so the file serves every corner. Read it with
       ``read_spef -path`` and the block's instance name for flat timing.
   * - ``che_func.sdc``, ``che_shift.sdc`` (B: ``che_func_b.sdc``,
       ``che_shift_b.sdc``)
     - The constraints of each mode as signed off. They source
       ``/opt/signoff/sdc.tcl``.
   * - ``che_pins.csv``
     - One row per signal pin: edge, order along the edge from its south or
       west end, port, direction, layer and center in um.

The LEF, the three Liberty files and the pin table are also kept in
``views/a`` and ``views/b``. Their first line says which make target wrote
them and from which layout, so a reader of the pin table must skip one line
before the column names. ``make views-update-a`` (or ``-b``) copies the
built files there, and sign-off's ``rebuilt`` check fails while they differ
from the views built from the layout of record. The committed views of
revision A are run 19's, written from the ECO stage's layout, and those of
revision B are run 19's too, written from B's layout after its Vt swaps on
run 19's layout of A. Release 1.1's ``make signoff`` (run 20) rebuilt all
of them byte for byte.

Timing models
-------------

Each model is written by ``write_timing_model`` in an OpenROAD session of
its own, with only that corner's libraries loaded. With several corners
loaded, the fast model got the slow corner's clock-to-output delays. The
session reads the database, the functional constraints and the SPEF. The
constraints are read without their ``set_driving_cell``, because
``write_timing_model`` would count the clock pin's driver into every arc
(25 ps). Your own driver on ``clk`` is therefore timed at the top.
Under these constraints the ports' slew is 0, and the fast session reads
a hold slack of -2.1 ps from ``scan_in[15]`` through two hold buffers to
``u_tap_select.data_q[106]`` (run 20); sign-off, with its driving cell,
meets hold there. The fast model's hold value for ``scan_in[15]`` is what
your scan path at the top must meet.

``write_timing_model`` sets aside the port delays, port loads and derates of
the constraints, so the models hold no budget and no on-chip variation. Apply
your own derates at the top. A model holds, for each input, a setup and a
hold value against its clock, and for each output a clock-to-output delay
and slew as a table of load. The block has no combinational path from an
input to an output. The scan inputs keep their arcs in the functional mode,
because holding ``scan_en`` low does not remove the scan flops' setup and hold
checks, so the models also carry the scan paths for scan shift at the top.

Some arcs of the committed models, at 4 fF on the outputs, as
``scripts/view_arcs.py`` prints them (SS / TT / FF, in ps; revision A from
both revisions from run 19):

.. list-table::
   :header-rows: 1

   * - arc
     - revision A
     - revision B
   * - ``clk`` to ``ang_data``, ``ang_valid``, latest
     - 527.8 / 390.5 / 315.4
     - 533.1 / 394.7 / 318.9
   * - ``smp_data`` setup to ``clk``, largest
     - -153.1 / -139.4 / -127.9
     - -153.0 / -139.3 / -127.8
   * - ``smp_data`` hold to ``clk``, largest
     - 241.7 / 199.4 / 176.4
     - 241.6 / 199.4 / 176.4
   * - ``ang_ready`` setup to ``clk``
     - 3.8 / -22.5 / -36.8
     - -14.2 / -31.3 / -39.5
   * - ``ang_ready`` hold to ``clk``
     - 233.1 / 191.1 / 170.5
     - 231.8 / 186.7 / 164.4

Estimates
---------

The SRAM macros (``fakeram7_2048x39``, ``fakeram7_256x32``,
``fakeram_256x64`` and ``fakeregfile_64x64``) have a typical Liberty view
only, and every corner reads it. No port arc passes through an SRAM, because
the sample bus ends at registers and the angle bus and register port start
at registers. The SRAM clock pins load the clock tree with their typical
capacitance at every corner, however. The SS and FF insertion delays above,
and the SS and FF models whose arcs include them, are therefore estimates.
So are the block's internal timing through the SRAMs, which sign-off reads
with a 10% derate on them, and the static drop, whose SRAM power is
estimated.
