zelienople-che specification
============================

The block ``che`` estimates the 4x4 MIMO channel of an IEEE 802.11ay access
point from the EDMG channel-estimation field (CEF) and returns compressed
two-stream beamforming angles for 64 feedback bins. It is one flat block in
ASAP7 with 11 SRAM macros. The core clock ``clk`` runs at 1.173 GHz (852 ps),
a third of the 3.52 Gchip/s chip rate, so every core cycle carries three chips
of each of the four receive chains. A 200 MHz control clock ``ctl_clk``,
asynchronous to ``clk``, serves the register port.

Every number in this document is normative. The reference model (``model/``)
implements the arithmetic below bit for bit, and the testbench compares the
RTL against it.

Data flow
---------

A frame passes through the units one after another. Only one frame is in the
block at a time.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - work
     - memories
   * - capture
     - ``che_capture``
     - registers the sample bus and writes each chain's CEF window as raw
       chips with parity, then replays one chain at a time, derotated
     - 4 x fakeram7_2048x39
   * - correlator
     - ``che_correlator``
     - ``TAPS`` complex taps correlate the replayed chips against one
       stream's reference per pass, 16 passes, and drain the taps into the
       CIR memories
     - 4 x fakeram7_256x32
   * - tap selector
     - ``che_tap_select``
     - sums tap power over the 16 chain and stream pairs and keeps the eight
       strongest delays
     - reads the CIR memories
   * - bin transform
     - ``che_bin_transform``
     - evaluates the eight taps at 64 feedback bins with two complex MACs
     - writes 2 x fakeram_256x64
   * - Givens engine
     - ``che_givens``
     - three one-sided Jacobi sweeps per bin, then compression of the two
       strongest rows to ten angles
     - reads and writes the matrix memories
   * - angle output
     - ``che_angle_out``
     - buffers one 64-bit word per bin and sends it on the valid/ready bus
     - 1 x fakeregfile_64x64
   * - registers
     - ``che_regs``
     - register file in the ``ctl_clk`` domain, interrupt, and the
       handshakes between the two clock domains
     - none

The wrappers ``che_sram_2048x39``, ``che_sram_256x32``, ``che_sram_256x64``,
``che_rf_64x64``, ``che_clock_gate`` and ``che_sync`` hold every macro, clock
gate and synchronizer.

Frame acceptance
----------------

The core accepts a CEF strobe (``smp_cef_start`` high) only when it is idle.
It is idle when all of these hold:

* the core is out of reset and the control values have been loaded since the
  last reset of either domain (see `Clock domains`_),
* ``CTRL.enable`` is set,
* no frame is in the block, that is, the last angle word of the previous
  frame has been accepted on the angle bus.

The idle condition is kept in a register, so a change of ``CTRL.enable`` or of
the loaded state reaches the strobe one core cycle after it reaches the core.
A strobe that arrives at any other time is ignored. It increments
``IGNORED_COUNT`` and sets the ``strobe_ignored`` event. Because a frame stays
in the block until its last angle word leaves, each frame's angles depend on
that frame's samples alone. The shortest spacing between two accepted strobes
is therefore 1,536 + L cycles, where L is the latency below (about 61,400
cycles at ``TAPS`` = 48).

Capture
-------

The sample word carries chain c (0 to 3) and chip k (0 to 2, k = 0 earliest)
in ``smp_data[36c+12k +: 12]``, I in the low six bits and Q in the high six,
two's complement. The strobe marks the cycle whose chip 0 is the first CEF
chip. Capture writes NW = 1536 + ceil((TAPS-1)/3) + 1 words (1,553 at
``TAPS`` = 48), starting with the strobe's word at address 0. The 1,536 CEF
words are followed by ceil((TAPS-1)/3) + 1 words of whatever follows the CEF.

Each chain's 39-bit memory word holds three chips. Chip k occupies bits
``[13k +: 13]``: I in ``[5:0]``, Q in ``[11:6]`` and the parity bit in
``[12]``. The parity bit is the XOR of the 12 data bits, XORed with
``CTRL.parity_invert``.

Replay reads one chain's words 0 to NW-1 in order. Chip m = 3w + k of word w
is checked and derotated:

* parity: the XOR of all 13 bits must be 0. Each failing chip on a pass with
  stream 0 increments ``PARITY_COUNT`` and sets the ``parity_error`` event
  and the frame's error flag. The chip is used as read.
* derotation by j^-m, into 7-bit I and Q: m mod 4 = 0 gives (I, Q), 1 gives
  (Q, -I), 2 gives (-I, -Q), 3 gives (-Q, I). Seven bits hold +32, so a
  full-scale -32 negates exactly.

Reference sequences
-------------------

The CEF for four space-time streams is four blocks of 1,152 chips (4,608
chips, 1,536 words). In block b (0 to 3), stream t sends the block sequence
B_t multiplied by P[b][t], where

.. code-block:: text

   P = [ +1 -1 +1 +1 ]     row = block b, column = stream t
       [ +1 +1 -1 +1 ]
       [ +1 +1 +1 -1 ]
       [ -1 +1 +1 +1 ]

Each block sequence is nine 128-chip Golay sequences:

.. code-block:: text

   segment   0    1    2    3    4    5    6    7    8
   B_t      -Ga  -Gb  -Ga  +Gb  -Ga  -Gb  +Ga  -Gb  -Ga      (Ga, Gb of stream t)

Segment 0 equals segment 8, so chips 128 to 1,151 of a block form one full
period of 1,024 chips and chips 0 to 127 are its cyclic prefix. Each stream's
pair Ga128, Gb128 follows the Golay recursion with delays D = (1, 8, 2, 4,
16, 32, 64): a_0 = b_0 = (1), and for i = 1 to 7,
a_i(n) = W_i a_(i-1)(n) + b_(i-1)(n - D_i),
b_i(n) = W_i a_(i-1)(n) - b_(i-1)(n - D_i). The sequences are sent as
Ga128(n) = a_7(128 - n) and Gb128(n) = b_7(128 - n), n = 1 to 128, as in IEEE
802.11ad, so chip 0 of Ga128 is a_7(127). The weights W are:

.. list-table::
   :header-rows: 1

   * - stream
     - W_1 to W_7
   * - 0
     - -1 -1 -1 -1 +1 -1 -1
   * - 1
     - +1 -1 -1 -1 +1 -1 -1
   * - 2
     - -1 +1 -1 -1 +1 -1 -1
   * - 3
     - -1 -1 +1 -1 +1 -1 -1

Stream 0 uses the weights of the Ga128 and Gb128 of IEEE 802.11ad, clause
20.6.3.2 (the DMG channel-estimation field). The standard's EDMG tables for
the other streams and its P matrix were not at hand, so the weights of
streams 1 to 3 and the P matrix above are this project's own choice. A
receiver for the standard's exact sequences changes only the constants of the
reference generator.

The correlator's reference for stream t is ref_t[n] = P[b][t] B_t(pos) for
n = 1152 b + pos, except that ref_t[n] = 0 in the first and last 64 chips of
each block (pos < 64 or pos >= 1088), and ref_t[n] = 0 for n outside 0 to
4,607. With taps below 64 chips, every product then pairs a reference chip
with a received chip of the same block, so the payload after the CEF never
enters an estimate, the P matrix separates the streams exactly, and each
stream correlates over one full period of its own block sequence.

Correlator
----------

Pass p (0 to 15) replays chain c = p / 4 against stream t = p mod 4. With
x[m] the derotated chips of chain c (zero beyond the replayed words), tap d
(0 to ``TAPS``-1) accumulates

.. code-block:: text

   acc_d = sum over m of x[m] * ref_t[m - d]        (complex, 19-bit I and Q)

The sum has at most 4,096 non-zero terms of magnitude 32, so 19 bits are
exact. Derotating chip m by j^-m leaves tap d rotated by j^-d, so the drain
multiplies it by j^d: d mod 4 = 0 gives (I, Q), 1 gives (-Q, I), 2 gives
(-I, -Q), 3 gives (Q, -I). The true tap is rounded to 16 bits as
(v + 4) >>> 3 (arithmetic shift) and written to the CIR memory of stream t at
address {c[1:0], d[5:0]} as {Q[15:0], I[15:0]}.

Each pass replays NW words, then waits for the pipeline and drains ``TAPS``
taps, one a cycle. The taps are split into four banks, each with its own clock
gate and one copy of the broadcast register for every group of up to eight
taps. A tap first adds the three chip terms of a word into a registered word
sum, so the accumulator loop holds only the add of that sum, and the last
word's sum takes one more cycle before the drain.

Tap selector
------------

For each delay d, the tap power is

.. code-block:: text

   pow(d) = sum over c = 0..3, t = 0..3 of I^2 + Q^2 of CIR_t[{c, d}]     (exact)

The eight delays of largest power are kept, in order of falling power. Of two
equal powers, the smaller delay comes first. The selector reads the four CIR
memories in parallel.

Bin transform
-------------

Bin k (0 to 63) is at subcarrier m_k = 8k - 252 of a 512-point grid. For the
selected delays d_0 to d_7, the entry for chain r (row) and stream c
(column) is

.. code-block:: text

   A  = sum over i = 0..7 of h_rc(d_i) * w(p_i)          (exact complex sum)
   p_i = (m_k * d_i) mod 512
   w(p) = C(p) - j S(p)
   H_rc(k) = sat16((A + 2048) >>> 12)                   (for I and Q alike)

where h_rc(d) is CIR_c[{r, d}] and sat16 saturates to -32,768 .. 32,767. The
twiddles come from a quarter-wave table TAB[q] = round(2047 sin(2 pi q/512)),
q = 0 to 128. With quadrant Q = p >> 7 and r = p & 127, S(p) is TAB[r],
TAB[128-r], -TAB[r] and -TAB[128-r] for Q = 0 to 3, and
C(p) = S((p + 128) mod 512). Each tap has a 9-bit phase accumulator that
starts at (-252 d_i) mod 512 and adds 8 d_i per bin.

The shift of 12 stores H at half the scale of the CIR, since the twiddles are
about 2^11. A single path of full-scale chips then stays below 16,400 and the
Jacobi rotations, which can double an entry, stay within 16 bits. Any
saturation sets the frame's saturation flag.

Matrix memories
---------------

Even bins are in bank 0 and odd bins in bank 1. A 64-bit word holds two
complex entries of one row at address {k[5:1], r[1:0], cp}, with the entry of
column 2cp in bits 31:0 and column 2cp+1 in bits 63:32. Each entry is
{imag[15:0], real[15:0]}.

CORDIC
------

The Givens engine has one pipelined CORDIC that takes one issue per cycle. An
issue has a mode (vectoring or rotation), two data pairs (x0, y0) and (x1,
y1) of 18-bit signed values, and an angle z. Angles are 16-bit binary angles,
a unit of 2 pi / 65,536, taken modulo 2^16. The data path is 21 bits wide.

Start:

* vectoring: if x0 < 0, negate x0, y0, x1, y1 and start at z = 0x8000,
  else at z = 0. The input angle is not used.
* rotation: if z[15:14] is 01 or 10, negate x0, y0, x1, y1 and subtract
  0x8000 from z. z is then read as a signed number.

Fourteen iterations, i = 0 to 13, with A = (8192, 4836, 2555, 1297, 651, 326,
163, 81, 41, 20, 10, 5, 3, 1) = round(atan(2^-i) 65536 / 2 pi):

* vectoring, y0 >= 0: x += y >>> i, y -= x >>> i (both pairs, old values),
  z += A[i]. Otherwise x -= y >>> i, y += x >>> i, z -= A[i]. Both pairs
  follow the direction that y0 decides.
* rotation, z >= 0: x -= y >>> i, y += x >>> i, z -= A[i]. Otherwise
  x += y >>> i, y -= x >>> i, z += A[i].

End: each of x0, y0, x1, y1 is multiplied by the gain correction,
v' = (v * 39797 + 32768) >>> 16, where 39,797 = round(2^16 / K) for the
fourteen-iteration gain K = 1.646760. A vectoring issue returns x0' as the
magnitude and z as the angle of (x0, y0), in 0 to 2 pi. A rotation issue
returns both pairs rotated by the input angle, counter-clockwise.

Jacobi sweeps
-------------

Each bin's matrix H has rows p = chains and columns = streams. The engine runs
three sweeps of three rounds, with the row pairs {(0,1), (2,3)},
{(0,2), (1,3)} and {(0,3), (1,2)}. For a pair (p, q) with entries a_c = H[p][c]
and b_c = H[q][c]:

.. code-block:: text

   alpha = sum |a_c|^2,   beta = sum |b_c|^2,   gamma = sum a_c * conj(b_c)    (exact)
   s     = max(0, bitlength(alpha + beta) - 16)
   (m, phi)  = VEC(x0 = Re(gamma) >>> s, y0 = Im(gamma) >>> s)
   (-, 2th)  = VEC(x0 = (alpha - beta) >>> s, y0 = 2 m)
   theta     = 0 if 2th[15:14] = 11, else 2th >> 1
   b~_c      = ROT(b_c, z = phi)                       two entries an issue
   (a'_c, b'_c) = ROT((Re a_c, Re b~_c), (Im a_c, Im b~_c), z = -theta)
   H[p][c] = sat16(a'_c),  H[q][c] = sat16(b'_c)

A vectoring of (x, 0) can end a few units below zero, which is why a 2th in
the last quadrant is read as zero. The rotation makes the two rows orthogonal and leaves the larger energy in
row p. Row q keeps an extra phase factor, which changes no angle. Because
row 0 is the first row of each of its pairs, and row 1 of its pairs with rows
2 and 3, the sweeps sort the rows by falling energy, and rows 0 and 1 are the
two strongest. Their conjugates are sigma_1 v_1 and sigma_2 v_2, the columns
of V Sigma for two streams.

Two bins, one even and one odd, are in flight at once, one in each bank. The
round length follows from the sequencer's schedule and is stated under
`Cycle budget`_.

Compression
-----------

For each bin, x1 = conj(H[0][:]) and x2 = conj(H[1][:]), indexed by stream
k = 0 to 3 (the standard's rows 1 to 4). The steps follow the Givens
decomposition of IEEE 802.11, clause 19.3.12.3.6 (compressed beamforming
feedback matrix):

1. (m_3, t1) = VEC(x1[3]). For k = 0, 1, 2: (m_k, a_k) = VEC(x1[k]) and
   phi_(k+1)1 = (a_k - t1) mod 2^16.
2. For k = 0, 1, 2: x2[k] = ROT(x2[k], z = (t1 - a_k) mod 2^16).
3. n = m_0. For l = 1, 2, 3: (n, psi_(l+1)1) = VEC(x0 = n, y0 = m_l), then
   (x2[0], x2[l]) = ROT((Re x2[0], Re x2[l]), (Im x2[0], Im x2[l]),
   z = -psi_(l+1)1).
4. (n_3, t2) = VEC(x2[3]). For k = 1, 2: (n_k, b_k) = VEC(x2[k]) and
   phi_(k+1)2 = (b_k - t2) mod 2^16.
5. (n, psi_32) = VEC(x0 = n_1, y0 = n_2), then (-, psi_42) =
   VEC(x0 = n, y0 = n_3).

The common phase of each column does not change an angle, so only relative
phases are taken. Working values are kept at 18 bits between issues. The
codes are phi = z[15:10] (6 bits, floor(phi 32 / pi)) and
psi = min(15, z >> 10) (4 bits, floor(psi 32 / pi)), the quantizers of the
standard with b_phi = 6 and b_psi = 4. A psi with z[15] set comes from a zero
element whose vectoring ended just below zero, and its code is 0.

Angle word
----------

.. list-table::
   :header-rows: 1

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
     - frame number, modulo 16, counting accepted frames since the core reset
   * - 60
     - a parity error was found in this frame's replay
   * - 61
     - a value saturated in this frame's bin transform or Givens engine
   * - 62
     - first word of the frame (k = 0)
   * - 63
     - last word of the frame (k = 63)

Words leave in bin order once the Givens engine has finished the frame, so
that every word of a frame carries the same flags. ``ang_data`` and ``ang_valid`` come straight from
flops, and ``ang_ready`` drives only flop inputs. A word is transferred in
each cycle in which ``ang_valid`` and ``ang_ready`` are both high.

Cycle budget
------------

Cycle 0 carries the last CEF chip. The latency ends in the cycle in which the
last angle word of the frame is accepted with ``ang_ready`` held high. The
goal is 70,000 cycles. The table gives the schedule of each unit at
``TAPS`` = 48 (NW = 1,553), as ``model/budget.py`` computes it from the
units' measured schedules. Each row ends in the cycle of its unit's done
pulse, and the frame sequencer registers that pulse into the next unit's
start, so every unit after capture begins one cycle later.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
     - schedule
   * - capture tail
     - 20
     - NW - 1536 words, then the sample, SRAM port and done registers
   * - correlation
     - 25,748
     - start, 16 passes of NW replay, ``TAPS`` drain and 8 cycles of launch
       and pipeline, then 3
   * - tap selection
     - 202
     - start, 4 ``TAPS`` + 9
   * - bin transform
     - 4,108
     - start, 64 bins of 64 cycles, then 11
   * - Givens sweeps
     - 31,105
     - start, 32 bin pairs x 9 rounds x 108 cycles
   * - last compression
     - 146
     - the other bins are compressed during the next pair's sweeps
   * - angle output
     - 67
     - start, the buffer read and the landing register, then 64 words
   * - total
     - 61,396
     - 12% below the goal

A round takes 108 cycles from its first read to its last write: the
dot-product unit takes two cycles a column, each CORDIC issue returns 17
cycles later, and the two vectorings, the phase rotations and the Givens
rotations of a pair depend on each other in turn. With one bin in flight the
total would be about 92,500 cycles, which fails the goal, so the engine keeps
an even and an odd bin in flight. The bench's workload run
(``test=workload``) measures 61,396 cycles, the same as the table.

Clock domains
-------------

The core (``clk``) and control (``ctl_clk``) domains meet only in
``che_regs``. Each raw reset reaches only a two-flop synchronizer of its own
domain, and every flop has a synchronous reset, since ASAP7 has no scan flop
with an asynchronous one.

* Control values (``CTRL``) cross as held levels under a request/acknowledge
  handshake of toggles. The control side sends them after every write of
  ``CTRL`` and again after a reset of either domain ends. Until they have
  arrived after a reset, the core ignores strobes.
* Events (frame done, strobe ignored, parity error) are held in pending bits
  in the core. The core sends a status snapshot (pending bits, counters, busy,
  latency) under a second handshake, and clears the pending bits that a
  snapshot carried once the control side acknowledges it. No event is lost,
  however close together events come or however close they come to a
  control reset. A core reset drops the events that have not reached
  ``STATUS`` when the control side sees it, as it clears the counters.
* The control side ORs a snapshot's events into ``STATUS`` at the edge that
  captures it, and toggles the acknowledge three ``ctl_clk`` cycles later.
  A ``ctl_rst_n`` that is already low at the pins at the capture edge
  reaches the control flops within those three cycles (two synchronizer
  flops and one cycle for a metastable first stage), and the control reset
  drops the waiting acknowledge. The core then still holds the events and
  sends them again after the reset, so an event can be reported both before
  and after a control reset. The acknowledge is also dropped while the
  control side sees the core in reset.
* Each side sees the other's reset through a synchronizer. While either side
  is in reset, receivers reload their last-seen copy of each toggle, and the
  toggle path is one flop longer than the reset path, so a reset of one
  domain alone makes no event on the other side. After a reset, a sender
  toggles only once the other side has signalled that it is ready.

The longest time from an event in the core to its ``STATUS`` bit arises
when the event just misses a snapshot and waits for that snapshot to be
acknowledged. A toggle into the control domain takes effect at most 25 ns
after it changes. That is up to one ``ctl_clk`` cycle to the first edge, one
cycle of synchronizer uncertainty, and three more edges for the second
synchronizer flop, the extra toggle flop and the capture. An acknowledge
into the core is counted in the same way in ``clk`` cycles, with one more
cycle to send the next snapshot, which gives six cycles.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - worst case
   * - the event is registered and enters the pending bits
     - 0.9 ns
   * - the snapshot that the event missed is captured
     - 25 ns
   * - the control side waits to acknowledge it
     - 15 ns
   * - the acknowledge reaches the core and the next snapshot leaves
     - 5.1 ns
   * - the next snapshot, which carries the event, is captured
     - 25 ns
   * - total
     - 71.0 ns

The same bound applies to the counters, busy, cfg_loaded and the latency,
which travel in the same snapshots. ``reg_irq`` follows one ``ctl_clk``
cycle after ``STATUS``.

Resets
------

``rst_n`` and ``ctl_rst_n`` are active low and asynchronous at the pins. Both
must be held low for at least 32 ns. That length covers the worked round trip
of the longer case, a core reset seen by the control domain: two ``clk``
cycles through the core synchronizer, one for the units' copies and one to
reset the core flops (3.4 ns), then up to three ``ctl_clk`` cycles through
the control domain's reset synchronizer and one to reload its copies (20 ns),
plus the synchronizer's uncertainty of one ``ctl_clk`` cycle (5 ns), rounded
up. A control reset needs three ``ctl_clk`` cycles to reach the control flops
(15 ns) and four ``clk`` cycles to reach the core's copies (3.4 ns).

The longest wait for the snapshot fields after a reset follows a control
reset. The control side signals that it is ready four ``ctl_clk`` cycles
after it leaves reset, and the core sends its first snapshot as soon as it
sees that, before the control values can arrive, so ``cfg_loaded`` comes with
the second snapshot. The control values leave one ``ctl_clk`` cycle after the
ready and reach the core within five ``clk`` cycles, 44.3 ns after
``ctl_rst_n`` rises. After a core reset alone, the core signals ready 6.8 ns
after ``rst_n`` rises, and the same count gives 77.8 ns.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step after ``ctl_rst_n`` rises
     - worst case
   * - the control domain leaves reset
     - 15 ns
   * - the control side raises its ready indication
     - 20 ns
   * - the core sees the ready and sends its first snapshot
     - 3.4 ns
   * - the first snapshot is captured
     - 25 ns
   * - the control side waits to acknowledge it
     - 15 ns
   * - the acknowledge reaches the core and the next snapshot leaves
     - 5.1 ns
   * - the next snapshot, which carries ``cfg_loaded``, is captured
     - 25 ns
   * - total
     - 108.5 ns

While the core is in reset, no sample is captured and ``ang_valid`` is low.
While the control domain is in reset, ``reg_ack`` and ``reg_irq`` are low.
Every clock gate is enabled while its unit's synchronized reset is asserted,
so that the synchronous reset reaches every flop behind it.

Scan and clock gating
---------------------

Scan has 16 chains in the ``clk`` domain, balanced within 2%, and one in the
``ctl_clk`` domain, on ``scan_in[16:0]`` and ``scan_out[16:0]``. The flow
swaps the flops to SDFH and stitches them by location at placement, before
the clock tree exists. Neighbours on one clock leaf see only that leaf's
skew, so an order by leaf would let the tree meet shift hold rather than
buffers. On run 10's final layout the chains changed leaf 5,647 times where
an order by leaf leaves 1,013, and 1,815 of the 1,822 buffers and delay
cells on the shift paths sat between neighbours on two leaves (``make
scan-leaf-report``). An order by leaf after the tree is built
(``flow/trials/scan_order.tcl``) cut the global route hook's hold buffers
from 1,378 to 991 on run 08's placement, but left 285 signal pins over the
slew limit on the routed layout after the ECO stage's edits (a flop's output then carries a long wire to
the next leaf), so the flow does not use it yet (run 11).
``scan_en`` drives the SE pin of every clock gate. No chain ends on a
synchronizer's first stage. In the RTL ``scan_out`` is tied low and
``scan_in`` is unread.

Each unit, and each bank of correlator taps, has one clock gate
(``che_clock_gate``, an ICGx1_ASAP7_75t_R), open while the unit works or is
in reset.

Size
----

At ``TAPS`` = 48 the block is planned at about 105,000 placed cells, the size
that the first full pass measured (105,406 in run 06). Placed cells are the
standard cells of the final layout without the 11 SRAM macros, tap cells,
filler and decap. This figure replaces the first estimate of 50,000 cells,
which rested on unit syntheses. The locked ceiling is twice the plan, 210,000
placed cells.

The split below is counted in run 07, the final layout of the ECO stage
(its ``6_final.v`` and ``6_final.def``), which has 105,455 placed cells.
Registers and clock gates carry their unit's instance name, but synthesized
logic does not. Each logic cell is therefore counted in the unit whose
registers or SRAM inputs its output reaches, or, where it reaches several
units, in the unit whose registers drive it. To repeat the count on another
layout, run:

.. code-block:: text

   python3 scripts/cell_split.py 6_final.v --def 6_final.def

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - registers
     - clock gates
     - logic
     - placed cells
     - share
     - macros
   * - capture
     - ``u_capture``
     - 564
     - 1
     - 1,243
     - 1,808
     - 1.7%
     - 4
   * - correlator
     - ``u_correlator``
     - 3,691
     - 5
     - 21,058
     - 24,754
     - 23.5%
     - 4
   * - tap selector
     - ``u_tap_select``
     - 1,442
     - 1
     - 9,311
     - 10,754
     - 10.2%
     - 
   * - bin transform
     - ``u_bin_transform``
     - 1,461
     - 1
     - 12,207
     - 13,669
     - 13.0%
     - 
   * - Givens engine
     - ``u_givens``
     - 6,401
     - 1
     - 36,812
     - 43,214
     - 41.0%
     - 2
   * - angle output
     - ``u_angle_out``
     - 381
     - 1
     - 1,109
     - 1,491
     - 1.4%
     - 1
   * - frame control
     - ``u_frame_ctl``
     - 55
     - 1
     - 195
     - 251
     - 0.2%
     - 
   * - registers
     - ``u_regs``
     - 264
     - 
     - 623
     - 887
     - 0.8%
     - 
   * - reset synchronizers and reset register
     - top level
     - 5
     - 
     - 6
     - 11
     - 
     - 
   * - logic between units
     - 
     - 
     - 
     - 21
     - 21
     - 
     - 
   * - units together
     - 
     - 14,264
     - 11
     - 82,585
     - 96,860
     - 91.8%
     - 11

The flow adds the other 8,595 placed cells (8.2%), which belong to no unit:

.. list-table::
   :header-rows: 1

   * - kind
     - instance names
     - cells
   * - repair buffers of placement and routing
     - ``place*``, ``wire*``, ``load_slew*``, ``rebuffer*``
     - 4,497
   * - hold buffers
     - ``hold*``
     - 2,001
   * - clock tree buffers
     - ``clkbuf_*``, ``delaybuf_*``
     - 944
   * - clock tree dummy loads
     - ``clkload*``
     - 745
   * - port buffers
     - ``input*``, ``output*``
     - 252
   * - tie cells
     - TIEHI, TIELO
     - 96
   * - ECO clock buffers
     - ``eco_clkbuf_*``, ``eco_skewbuf_*``
     - 41
   * - ECO port buffers
     - ``eco_port_buf_*``
     - 18
   * - cloned clock gate
     - ``clone_*``
     - 1

The same layout also holds 7,922 tap cells, 65,976 filler cells and 97,288
decap cells, which are not counted.

Floorplan
---------

The outline follows the data flow from the west edge to the north end of the
east edge. The core is 216.918 x 260.28 um (height 1.2 times the width),
sized from the first full synthesis at 54% utilization, with a 1.08 um ring
to the die. Every macro is placed flush with a core edge, and every SRAM
faces its pins into a channel of logic:

.. list-table::
   :header-rows: 1

   * - macros
     - place
     - reason
   * - four capture SRAMs (2048x39)
     - west half, flush north, two back-to-back pairs with a 12 um west
       channel and a 20 um middle channel
     - the sample bus enters on the west edge beside them, and the replayed
       word leaves through the middle channel to the correlator
   * - four CIR SRAMs (256x32)
     - flush south-east in a row, pairs facing 12 um channels
     - the correlator's drain writes them and the tap selector and bin
       transform read them, all in the south half
   * - two matrix SRAMs (256x64)
     - north-east, flush north, facing each other across a 14 um channel
     - the Givens engine sits in and below that channel
   * - angle buffer (64x64 register file)
     - north-east corner, facing east into a 13 um channel
     - the angle output flops sit at the north end of the east edge

A 2 um soft keep-out along every SRAM pin edge leaves room for hold buffers at
the pins. The sample bus uses M4 pins on the west edge, the angle bus M4 pins
at the north end of the east edge, and the register port, clocks, resets and
scan M5 pins on the south edge. ``clk`` is placed below the centroid of its
sinks.

Clock tree
----------

The tree is built from SLVT BUFx12f, BUFx8 and BUFx4f buffers, with clock
wires estimated on M5 and routed on M4 to M7. Leaf clusters hold up to 24
clock pins within 40 um. Each SRAM clock pin is a sink of its own unit's gated
branch while the tree is built. The root tree runs from the south ``clk`` pin
to the twelve clock gates and to the ungated registers. The tree builder's own
latency balancing is turned off, because it padded every branch about 100 ps
past the deepest one (the Givens engine's, with 6,403 sinks behind one gate).
Instead, ``flow/clock_balance.tcl`` delays each gate's branch at the gate's
clock input, and each group of ungated registers at its leaf, until the mean
arrival of every branch at SS is within 12 ps of the latest branch. These are
the only delay-buffer chains of the tree. They are needed because the
ungated registers sit two levels below the root while the gated registers sit
up to seven levels below it, about 170 ps later at SS.

The tree must meet the targets below on the final layout. An arrival is taken
midway between the early and the late arrival, as sign-off takes it, and a
skew is the latest arrival of a group less its earliest. A unit's group is
its registers and its SRAM clock pins, found by the instance name
(``u_capture``, ``u_givens`` and so on). Registers without a unit in their
name form a top-level group.

.. list-table::
   :header-rows: 1

   * - target
     - pins
     - SS
     - FF
   * - insertion delay
     - latest arrival at a ``clk`` register or SRAM clock pin
     - 280 ps
     - 185 ps
   * - skew
     - all ``clk`` registers and SRAM clock pins
     - 85 ps
     - 50 ps
   * - unit skew
     - the registers and SRAM clock pins of one unit
     - 50 ps
     - 30 ps
   * - port register offset
     - each register on a port path, from the mean register arrival of its
       clock
     - 5% of the period (42.6 ps for ``clk``)
     - 5% of the period
   * - clock slew
     - every register and SRAM clock pin
     - 40 ps
     - 23 ps

At TT the clock slew is at most 30 ps and the port register offset at most 5%
of the period. ``flow/clock_targets.tcl`` holds these figures, and
``flow/clock_report.tcl`` (``make clock-report``) measures each of them at SS,
TT and FF on the final layout, prints PASS or FAIL for each, and fails if any
is missed. It reads the three corners in one session, which gave the same
figures as one corner a session on run 07's layout.
``make clock-report-bad`` runs it against ``tests/cases/clock_targets_bad.tcl``,
whose targets no tree meets, and passes only if the report fails on them.

Derivation
~~~~~~~~~~

A clock buffer is faster at FF than at SS by about the same ratio whatever its
size and load. From the LVT Liberty, BUFx12f_ASAP7_75t_L driving 23 fF from a
40 ps edge takes 34.5 ps at SS and 20.5 ps at FF, and BUFx8_ASAP7_75t_L takes
49.3 ps and 29.2 ps. The ratio is 0.59 for both, and 0.55 to 0.60 over the
loads of a clock stage. Each FF target is its SS target times 0.58, rounded,
except the port register offset, which sign-off sets, and the insertion delay.
The insertion delay's wire delay does not scale, because every corner reads
the same parasitics, so only its cell delays are scaled.

The ``clk`` pin is on the south edge at x = 155.6 um. The farthest sink is the
clock pin of capture SRAM 0 in the north-west corner, at (13.1, 259.4) um,
402 um from the pin along x and y. The farthest register is 375 um away. The
tree covers that distance in stages of one BUFx12f and about 90 um of wire.
On the M5 estimate (19.3 ohm and 0.172 fF per um) such a stage has 16 ps of
wire delay (0.38 rcL^2 for the wire and 0.69 rL for the loads). The buffer
takes 25 to 33 ps at SS (33 ps in the Liberty for all 20 fF, less because the
wire's resistance shields part of it), so a stage takes about 43 ps. A 95 um
stage of run 07's extracted tree took 42.7 ps, 25 ps in the buffer and 17 ps
in the wire. The path to the farthest sink then has six cells after the port:

.. list-table::
   :header-rows: 1

   * - part of the path
     - SS
     - FF
   * - the constraints' port driver (BUFx2) into the root buffer at the pin
     - 36 ps
     - 20 ps
   * - four stages of 90 um: the root, two trunk buffers, and the buffer
       after the unit's clock gate
     - 4 x 43 ps
     - 4 x 32 ps
   * - the unit's clock gate (ICGx1) into the buffer beside it
     - 40 ps
     - 20 ps
   * - a leaf buffer driving up to 20 clock pins within 40 um
     - 30 ps
     - 17 ps
   * - latest arrival
     - 278 ps
     - 185 ps

The skew target is 10% of the period at SS, 85 ps, so every branch that is
shorter than the farthest one is delayed to within 85 ps of it.

Registers of one unit feed each other directly, so the unit skew is set by
hold at FF, closed with at most one small delay cell. At FF an
SDFHx1_ASAP7_75t_L driving one input has a clock-to-output of 33 ps (31 ps
with the 5% early derate) and a hold time of up to 6 ps. With the 8 ps hold
uncertainty of the constraints, a direct path closes against 17 ps of skew.
One small delay buffer adds about 20 ps (derated), and the derates on the unshared part of the
tree below the unit's gate, about 35 ps at FF, take 3.5 ps. That leaves 33 ps,
so the unit skew is 30 ps at FF and 50 ps at SS. At SS the same budget
allows about 74 ps.

The port budgets count from the mean register arrival of each clock, and
sign-off holds every register on a port path within 5% of the period of that
mean at every corner: 42.6 ps for ``clk`` and 250 ps for ``ctl_clk``.

A slow clock edge lengthens a register's clock-to-output. For SDFHx1 driving
one input, the clock-to-output at a 5 ps edge is 58.5 ps at SS, 40.9 ps at TT
and 30.6 ps at FF. A 40 ps edge at SS adds 8.9 ps (1% of the period), 30 ps at
TT adds 5.4 ps, and 23 ps at FF adds 3.3 ps, at most about 15% of the value
at a sharp edge. A leaf BUFx12f stays within 40 ps at SS up to a load of about
30 fF. The TT limit is half of sign-off's 60 ps. Clock gate inputs are left
out of the slew target, because a gate sits at the end of a long branch and
its input slew sets only its own delay.

Run 07
~~~~~~

Run 07's final layout misses most targets (``make clock-report``):

.. list-table::
   :header-rows: 1

   * - target
     - SS target
     - run 07 SS
     - FF target
     - run 07 FF
   * - insertion delay
     - 280 ps
     - 517.8 ps
     - 185 ps
     - 300.9 ps
   * - skew
     - 85 ps
     - 186.2 ps
     - 50 ps
     - 91.8 ps
   * - worst unit skew
     - 50 ps
     - 126.3 ps (``u_capture``)
     - 30 ps
     - 71.1 ps (``u_correlator``)
   * - port register offset
     - 42.6 ps
     - 42.64 ps (sample inputs)
     - 42.6 ps
     - 17.9 ps
   * - clock slew, registers
     - 40 ps
     - 77.9 ps
     - 23 ps
     - 42.8 ps
   * - clock slew, SRAMs
     - 40 ps
     - 127.9 ps
     - 23 ps
     - 63.8 ps

Its tree puts the root buffer 140 um into the die behind two repair buffers
on the ``clk`` net, and up to ten delay buffers ahead of a unit's clock gate
(none for the Givens engine and the bin transform, eight for the correlator's
own gate). Capture SRAM 0 is 13 cells from the pin and some frame-control
registers 18, where the derivation above needs six. The tree builder also added 745 dummy
loads to balance it. Of the units, only the tap selector, the reset
synchronizers and ``u_regs`` at SS meet the unit skew.

Runs 08 to 10
~~~~~~~~~~~~~

Run 08's tree (SLVT buffers, the SRAM clock pins on their branches, the
flow's own balancing) reached 441.3 ps of insertion and 102.8 ps of skew at
SS on its routed layout, and the ECO stages of runs 09 and 10 add clock
buffers on top of it. On run 08's extracted layout, the clock path to a
Givens register (``runs/reports/10-clock-trials.txt``) reads 106 ps from the
port to the root buffer (the port and two wire buffers, where the derivation
counts 36 ps), 58 ps through two trunk buffers, 73 ps in the RVT ICGx1 gate
(the derivation: 40 ps), and 149 ps in five buffer levels below the gate,
which drives 6,403 sinks. The derivation gave the part below a gate one
buffer stage and a leaf (73 ps); with leaf clusters of 24 pins, 400 to 6,400
sinks behind one gate need three to five levels. That depth, not the
balancing, is what the insertion target misses by.

Run 10 tried the remedy that the targets assume on run 08's placement
(``flow/trials/clock_gate_trial.sh``): every gate an SLVT ICGx4, and the
gates with many sinks cloned by place. With the Givens gate in 9 copies of
about 700 sinks, the Givens registers came at 294 to 391 ps at SS before
balancing (run 08's tree: 414 to 444 ps), but the tap selector's and the bin
transform's gated registers (1,442 and 1,461 sinks) stayed at 350 to 410 ps,
and cloning every gate of 600 sinks or more moved the ungated registers
later (273 ps, from 244 ps) without making those two earlier. The latest
branch thus stays near 400 ps at SS, and the 280 ps target is not met by
gate size or cloning on this floorplan; it is left as it is, and missed.

Revision B
----------

Revision B is a script on revision A's routed database, with the clock tree
frozen and at most 1,500 instances added, resized or moved. The sample bus
gets 35% of the period from the west pins to the capture registers (65%
input delay), and the angle bus leaves from the north edge with 55% output
delay. Revision A's floorplan already serves those budgets: the placed
database of each run reports the bus slack at B's budgets (``make
flow-report``), and the routed one at sign-off's corners (``make
report-revision-b``).

A's closure leaves B at least 10 ps of setup at SS and hold at FF on the
sample bus and the angle bus. On run 10's routed layout the sample bus read
-7.2 ps at 65%. Its worst path, read in full, takes apart as follows: the
budget counts from the mean register arrival, 395.9 ps at SS with the late
derate; the sample register's own clock comes at 318.0 ps with the early
derate (42 ps before the mean without the derates, and 36 ps more from the
5% derates on two clock paths that share only the trunk); and the path from
the port is 186.7 ps, 121.3 ps of it in four BUFx2 hold buffers that the
hold repair added while A's budget was 50%. The same input has +43.0 ps of
hold at FF, so two of those buffers are more than hold needs; the worst
input at FF (+14.5 ps) has two. A's ECO stage therefore times the sample
inputs' setup at B's 65% plus 10 ps, so that its setup repair mends them
and its hold repair keeps to that budget; A's own 50% budget is then met
with room.

RTL freeze
----------

The RTL is frozen as of commit f5bd366. From then on, an RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit.
