che interface
=============

``che`` has two clock domains that meet only inside the register block. The
core domain (``clk``, 852 ps) takes the sample bus and drives the angle bus.
The control domain (``ctl_clk``, 5 ns, asynchronous to ``clk``) serves the
register port and the interrupt. Every input is sampled on the rising edge of
its clock, and every output changes only on the rising edge of its clock.
This page states what you can observe at the pins.
The arithmetic behind the angle words is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 59

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 852 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ctl_clk``
     - in
     - 1
     -
     - control clock, 5 ns
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     - control reset, active low
   * - ``smp_data``
     - in
     - 144
     - ``clk``
     - three chips of each of four receive chains, every cycle
   * - ``smp_cef_start``
     - in
     - 1
     - ``clk``
     - marks the word whose chip 0 is the first CEF chip
   * - ``ang_data``
     - out
     - 64
     - ``clk``
     - angle word
   * - ``ang_valid``
     - out
     - 1
     - ``clk``
     - ``ang_data`` holds a word
   * - ``ang_ready``
     - in
     - 1
     - ``clk``
     - the receiver takes the word
   * - ``reg_req``
     - in
     - 1
     - ``ctl_clk``
     - register request
   * - ``reg_write``
     - in
     - 1
     - ``ctl_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - ``ctl_clk``
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``ctl_clk``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``ctl_clk``
     - read data, valid while ``reg_ack`` is high, 0 otherwise
   * - ``reg_ack``
     - out
     - 1
     - ``ctl_clk``
     - acknowledge, one cycle per transfer
   * - ``reg_irq``
     - out
     - 1
     - ``ctl_clk``
     - interrupt, active high level
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 17
     - shift clock
     - scan chain inputs, 16 on ``clk`` and bit 16 on ``ctl_clk``
   * - ``scan_out``
     - out
     - 17
     - shift clock
     - scan chain outputs

The RTL leaves ``scan_in`` unread and ties ``scan_out`` low. The chains are
stitched in the flow, so only the netlist drives ``scan_out``. Hold
``scan_en`` low in functional mode.

Sample bus
----------

A sample word arrives in every ``clk`` cycle, and there is no valid or stall
signal. Chain c (0 to 3) and chip k (0 to 2, 0 earliest) occupy
``smp_data[36c+12k +: 12]``, with I in the low six bits and Q in the high six,
both two's complement.

Drive ``smp_cef_start`` high for one cycle, in the cycle whose chip 0 is the
first CEF chip. The core accepts the strobe when it is idle, that is when all
of these hold in the strobe's cycle:

* neither reset is active and the control values have arrived in the core
  since the last reset of either domain (``STATUS.cfg_loaded`` = 1),
* ``CTRL.enable`` is 1 in the core,
* no frame is in the block (a frame is in the block up to and including the
  cycle in which its last word is accepted).

An accepted strobe starts a frame. The core captures 1536 + ceil((TAPS-1)/3)
+ 1 words from the strobe's word on (1,553 at ``TAPS`` = 48). A strobe that is
not accepted is ignored. It adds 1 to ``IGNORED_COUNT`` and raises
``STATUS.strobe_ignored``, and the frame in progress is not disturbed.

If the last word of a frame is accepted in cycle E, a strobe in cycle E is
ignored and a strobe in cycle E + 1 or later is accepted.

Angle bus
---------

A frame leaves as 64 words, one for each bin, in bin order. A word transfers
in every cycle in which ``ang_valid`` and ``ang_ready`` are both high.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 5:0, 11:6, 17:12
     - phi_11, phi_21, phi_31
   * - 23:18, 29:24
     - phi_22, phi_32
   * - 33:30, 37:34, 41:38
     - psi_21, psi_31, psi_41
   * - 45:42, 49:46
     - psi_32, psi_42
   * - 55:50
     - bin index k
   * - 59:56
     - frame number, accepted frames modulo 16. The first frame after a core
       reset is number 0
   * - 60
     - a parity error was found while this frame was replayed
   * - 61
     - a value saturated in this frame's bin transform or Givens engine
   * - 62
     - first word of the frame (k = 0)
   * - 63
     - last word of the frame (k = 63)

The rules of the bus are:

* ``ang_valid`` and ``ang_data`` come straight from flops, and ``ang_ready``
  reaches only flop inputs. There is no path from ``ang_ready`` to an output
  in the same cycle.
* While ``ang_valid`` is high and ``ang_ready`` is low, ``ang_valid`` and
  ``ang_data`` do not change.
* After a transfer, the next word may follow in the next cycle, or
  ``ang_valid`` drops. With ``ang_ready`` held high, one word can leave in
  every cycle.
* You may hold ``ang_ready`` low for any time. The frame then stays in the
  block, and every strobe in that time is ignored.
* While ``ang_valid`` is low, ``ang_ready`` is ignored and ``ang_data`` has no
  meaning.

The latency of a frame is counted from the cycle that carries the last CEF
chip (the strobe's cycle + 1535) to the cycle in which its last word is
accepted at the pins. The core stores it in ``LATENCY`` when the frame ends.
It saturates at 131,071 cycles.

Register port
-------------

The port runs on ``ctl_clk`` with a four-phase request and acknowledge. You
drive ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` and hold them
stable until you see ``reg_ack``, then drop ``reg_req``. The port accepts a
request at a rising edge where all of these hold:

* ``reg_req`` is 1 and ``reg_ack`` is 0,
* ``reg_req`` has been low at an edge since the last acceptance, or since the
  control reset,
* the control domain is out of reset.

``reg_ack`` is high for exactly the one cycle after the accepting edge. For a
read, ``reg_rdata`` holds in that cycle the register value as it was just
before the accepting edge. ``reg_rdata`` is 0 in every other cycle and for a
write. A write takes effect at the accepting edge and is seen by any read
accepted at a later edge. A request that you leave high after its acknowledge
makes no second transfer, because the port waits for ``reg_req`` to go low.

.. list-table:: A read of ``ID`` (each row is one ``ctl_clk`` cycle)
   :header-rows: 1
   :widths: 10 45 45

   * - cycle
     - host drives
     - ``che`` drives
   * - 0
     - ``reg_req`` = 1, ``reg_write`` = 0, ``reg_addr`` = 0x000
     - ``reg_ack`` = 0, ``reg_rdata`` = 0
   * - 1
     - holds the request
     - ``reg_ack`` = 1, ``reg_rdata`` = 0x43484541
   * - 2
     - ``reg_req`` = 0
     - ``reg_ack`` = 0, ``reg_rdata`` = 0
   * - 3
     - may raise ``reg_req`` for the next transfer
     - ``reg_ack`` = 0

The request of cycle 0 is accepted at the edge between cycles 0 and 1. A
host that holds ``reg_req`` high through cycle 2 delays the next acceptance
until ``reg_req`` has been seen low.

Registers
---------

Registers are 32 bits wide. Reserved bits read 0, and writes to them are
ignored. Addresses that are not listed read 0, and writes to them are
acknowledged and ignored. Writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 9 18 9 14 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43484541
     - "CHEA"
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - [0] enable, strobes are accepted. [1] parity_invert, capture inverts
       the stored parity bit, so every replayed chip fails its check
   * - 0x008
     - ``STATUS``
     - W1C, RO
     - 0x00000000
     - [0] frame_done, [1] strobe_ignored, [2] parity_error, each sticky and
       cleared by writing 1. [8] busy, a frame is in the block. [9]
       cfg_loaded, the control values have arrived in the core since the
       last reset of either domain
   * - 0x00C
     - ``IRQ_EN``
     - RW
     - 0x00000000
     - [2:0] interrupt enables for ``STATUS`` [2:0]
   * - 0x010
     - ``FRAME_COUNT``
     - RO
     - 0x00000000
     - [15:0] frames completed since the core reset, wraps at 2^16
   * - 0x014
     - ``IGNORED_COUNT``
     - RO
     - 0x00000000
     - [15:0] strobes ignored since the core reset, wraps at 2^16
   * - 0x018
     - ``PARITY_COUNT``
     - RO
     - 0x00000000
     - [15:0] chips that failed the parity check since the core reset,
       saturates at 0xFFFF
   * - 0x01C
     - ``LATENCY``
     - RO
     - 0x00000000
     - [16:0] latency of the last completed frame in ``clk`` cycles

A frame is completed when its last angle word is accepted. Parity is checked
only on the replay passes of stream 0, so each stored chip is checked once.
A frame captured with ``CTRL.parity_invert`` set adds 4 x 3 x 1,553 = 18,636
to ``PARITY_COUNT`` at ``TAPS`` = 48.

The core keeps the counters, busy, cfg_loaded and the latency, and sends them
to the control domain as a snapshot. A new snapshot starts as soon as the
previous one is acknowledged, so these fields trail the core by at most
71 ns. An event in the core sets its ``STATUS`` bit within 71 ns, and
``reg_irq`` one ``ctl_clk`` cycle later.
``STATUS.busy`` and ``STATUS.cfg_loaded`` read 1 only while the core is out of
reset. When you write ``CTRL``, the core uses the new value at most 50 ns
after the write is accepted. ``STATUS.cfg_loaded`` does not show whether a
later write has arrived.

Interrupt
---------

``reg_irq`` is the OR over the three event bits of ``STATUS[i] & IRQ_EN[i]``,
taken from a flop. It follows a change of ``STATUS`` or ``IRQ_EN`` one
``ctl_clk`` cycle later. It stays high until you clear the event bits with a
write of 1 to ``STATUS`` or clear the enables.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - A write of 1 to a ``STATUS`` bit at the edge where a snapshot raises
       the same bit
     - The bit stays set. The event wins.
   * - A write of 1 to a ``STATUS`` bit at the edge where a snapshot raises
       another bit
     - The written bit is cleared and the other one is set.
   * - A read of ``STATUS`` or a count at the edge where a snapshot arrives
     - The read returns the value from before the edge.
   * - Two events in the core one or more cycles apart, of one kind or of
       several
     - Every event is counted, and every kind is reported in ``STATUS``. An
       event that comes after the host cleared its bit sets the bit again.
   * - Events of several kinds in one core cycle
     - All are counted and reported.
   * - A write of ``CTRL`` while an earlier value is on its way to the core
     - The core takes the earlier value first and the newest value after it.
       A value between them can be skipped.
   * - A change of ``CTRL.enable`` or ``CTRL.parity_invert`` while a frame
       is in the block
     - The frame finishes. The new enable applies to the next strobe. The new
       parity_invert applies to words captured after it arrives in the core,
       so a change during capture makes parity errors in that frame.
   * - A strobe while a frame is in the block, while ``CTRL.enable`` is 0, or
       before the control values have arrived after a reset
     - The strobe is ignored, counted and reported.
   * - Two strobes in consecutive cycles while the core is idle
     - The first is accepted and the second is ignored.
   * - A strobe in the cycle after the last word of a frame is accepted
     - The strobe is accepted.
   * - A new angle word against ``ang_ready``
     - Order is fixed. A word moves only at an edge where ``ang_ready`` is 1,
       and the next word appears in the following cycle at the earliest.

Resets
------

``rst_n`` and ``ctl_rst_n`` are asynchronous at the pins. Each one reaches a
two-flop synchronizer of its own domain. The control domain enters and leaves
reset on the second or third rising edge of ``ctl_clk`` after ``ctl_rst_n``
changes. Each unit of the core takes a registered copy of its synchronized
reset, so ``ang_valid`` and ``ang_data`` are cleared on the fourth or fifth
rising edge of ``clk`` after ``rst_n`` falls (a word can still transfer on
that edge and the ones before it), and the core samples strobes again from
the fourth or fifth rising edge after ``rst_n`` rises.

Hold each reset low for at least 32 ns, with both clocks running. The two
resets can be applied alone or together, in any order and at any time, and a
reset of one domain makes no event in the other.

After power-up, each domain's outputs and registers have no meaning until its
first reset, and a core that has not been reset can set ``STATUS`` bits. At
power-up with ``rst_n`` low, ``ang_valid`` has no meaning at the first five
rising edges of ``clk``. Write 0x7 to ``STATUS`` once both domains have been
reset.

No port accepts a transfer while the logic behind it is in reset. While the
core is in reset, no sample is captured and ``ang_valid`` is 0. While the
control domain is in reset, no request is accepted and ``reg_ack``,
``reg_irq`` and ``reg_rdata`` are 0. A request that the port accepted on the
edge that started the control reset is undone by the reset and gets no
acknowledge. Hold such a request, as the four-phase protocol asks, and the
port accepts it in the first cycle after the reset, so ``reg_ack`` rises on
the third or fourth rising edge of ``ctl_clk`` after ``ctl_rst_n`` rises.

After either reset, the control values are sent to the core again. The core
ignores strobes until they arrive, which is at most 45 ns after the reset pin
rises. ``STATUS.busy``, ``STATUS.cfg_loaded``, the counts, ``LATENCY`` and the
events held in the core read as usual at most 109 ns after the reset pin
rises.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - port
     - ``rst_n`` alone
     - ``ctl_rst_n`` alone
   * - ``smp_data``, ``smp_cef_start``
     - Not captured during the reset. Strobes are ignored until the control
       values arrive, and those that the core samples after the reset are
       counted and reported.
     - The frame in progress goes on. New strobes are ignored from when the
       core sees the control reset until the control values arrive again.
       They are counted and reported. A frame in capture keeps the core's
       ``parity_invert`` until the values sent after the reset arrive.
   * - ``ang_valid``, ``ang_data``
     - ``ang_valid`` = 0 and ``ang_data`` = 0. The frame in progress is
       dropped, including words that have not been accepted. The next frame
       is number 0.
     - Not affected. The frame in progress completes.
   * - ``ang_ready``
     - Ignored.
     - Not affected.
   * - register port
     - Works throughout. ``STATUS.busy``, ``STATUS.cfg_loaded``, the counts
       and ``LATENCY`` read 0 from when the control domain sees the core
       reset until the first snapshot after it. Sticky ``STATUS`` bits,
       ``CTRL`` and ``IRQ_EN`` keep their values, and a ``CTRL`` write
       during the reset reaches the core after it.
     - No transfer during the reset. Afterwards ``CTRL``, ``STATUS`` and
       ``IRQ_EN`` hold their reset values, and the counts and ``LATENCY``
       read the core's values again from the first snapshot.
   * - ``reg_irq``
     - Follows ``STATUS`` as usual.
     - 0 during the reset, and afterwards until you set ``IRQ_EN`` again.
   * - counters, events
     - The counters restart at 0. Events that had not reached ``STATUS``
       when the control domain sees the core reset are dropped.
     - The core keeps its counters. Events that had not reached ``STATUS``
       when the control domain entered reset are reported after it. An event
       whose ``STATUS`` bit was set on the edge that started the control
       reset, or on one of the two edges before it, is reported after the
       reset even if you saw it before, because the core is told that an
       event has arrived only three cycles after it sets ``STATUS``.

A reset of both domains together does both of the above. After it the
register map holds the reset values, the counts read 0, and the core accepts
strobes once ``STATUS.cfg_loaded`` reads 1.
