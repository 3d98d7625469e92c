Prase-CHE specification
=======================

Prase-CHE is the expectation-maximization channel tracker of the gateway
receiver. It takes one user's window of up to 2,048 resource elements from
the front end, alternates M and E passes over it, and sends soft LLRs with
the window's frequency offset, Doppler rate and SNR to the decoder. The
chip carries four trackers, one per gateway carrier. Each is one hard block
in IHP SG13G2, closed at 120 MHz.

What is seen at the ports and registers is in the interface document. This
document says how the tracker works inside, with the numerics that the
reference model and the RTL share bit for bit, and the floorplan and
clocking that the layout follows.

Operation
---------

A window arrives as beats of four elements, each a 12-bit I/Q pair with a
pilot flag. The input writer stores it in one pair of sample banks while
the engine processes the previous window in the other pair. When the
window's last beat is accepted the engine starts on it, running
``K`` iterations (``K`` from the descriptor, four in normal use). An
iteration is an M pass followed by an E pass.

* The M pass correlates every element with its reference, which is the
  fixed pilot symbol for pilots and the previous E pass's soft symbol
  (posterior) for data. The accumulator sums the products per group, and
  the estimate unit turns each group sum into a least-squares channel and
  a phase, writes them to the channel store, and fits a phase line across
  the window. In the first M pass only pilots have a reference.
* After the M pass the estimate unit solves the fit: the frequency offset,
  the Doppler rate, the phase at the window start and the channel
  amplitude. This takes the gap ``G``.
* The E pass derotates every element by its group's channel and forms its
  LLR and its posterior, which goes to the posterior store. A group with no
  reference in the M pass (a data group in the first iteration) uses the
  fitted channel, generated on the fly by the phasor generator. From the
  second iteration on every group uses the fitted channel.

The last E pass also sends its LLRs to the output stage and sums the power
and error terms for the SNR. The window results leave with the last output
beat.

Rows and groups
---------------

A group is the occupied tones of one symbol within one resource block, and
it is the unit of the least-squares channel estimate. The descriptor gives
its size ``n`` (12, 6, 3 or 1 tones) and the groups per symbol ``s``
(``span_m1 + 1``). Group ``g`` holds elements ``n*g`` to ``n*g + n - 1``,
and the last group may be short. Group ``g`` belongs to symbol
``t = floor(g / s)``. A window has ``G = ceil(L/n)`` groups and
``T = ceil(G/s)`` symbols. A window holds at most 256 groups, so ``L`` is at
most 2,048, 1,536, 768 and 256 for 12, 6, 3 and 1 tones.

The writer stores a window as rows of four slots. A group starts a new row
and takes ``ceil(m/4)`` rows for its ``m`` elements, filling slots from 0.
So 12-tone groups fill three rows, 6-tone groups two (four and two
elements), and 3-tone and single-tone groups one row each. Unused slots
are stored with their valid bit 0. A full 12-tone window takes 512 rows,
the most that a pair holds.

.. list-table:: Slot format, 32 bits
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - I
   * - 23:12
     - Q
   * - 24
     - pilot
   * - 25
     - valid
   * - 31:26
     - zero

Row ``r`` of pair ``p`` is word ``r`` of bank ``2p`` (slot 0 in bits 31:0,
slot 1 in bits 63:32) and word ``r`` of bank ``2p+1`` (slots 2 and 3). Pair
0 is banks 0 and 1, pair 1 banks 2 and 3. The writer uses pair 0 for the
first window after reset and alternates.

The posterior store holds row ``r``'s four posteriors in word ``r``, slot
``k`` in bits ``16k+15:16k`` (I in the low byte, Q in the high byte). The
channel store holds group ``g`` in word ``g``:

.. list-table:: Channel word, 64 bits
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ``h_i``, least-squares channel, I
   * - 31:16
     - ``h_q``
   * - 47:32
     - ``angle``, phase of the group sum
   * - 48
     - ``has_ref``, the group had a reference
   * - 63:49
     - zero

Lanes
~~~~~

``LANES`` lanes process the slots of one row. The block is built with two
lanes. The first synthesis counted the cells, and two lanes come nearest the
planned 31,000 cells (run r02). The RTL also builds with three and four.

The plan's cell counts were estimates until that synthesis. With the lane
count set by the rule above, the planned size is the synthesis count at two
lanes: 43,520 cells, 6,624 of them registers, and 676,003 um2 of cells
besides the six SRAMs. The estimate unit is most of the difference, at about
four times its estimate. Nothing was added or taken out to move the count.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Cell area (um2)
   * - control
     - 2,394
     - 609
     - 46,083
   * - input writer
     - 2,508
     - 530
     - 43,795
   * - lane 0
     - 7,829
     - 1,005
     - 115,148
   * - lane 1
     - 7,744
     - 1,005
     - 114,337
   * - accumulator tree
     - 2,374
     - 667
     - 49,165
   * - estimate unit
     - 18,181
     - 2,024
     - 254,098
   * - output stage
     - 1,161
     - 319
     - 23,240
   * - sample, posterior and channel stores (wrappers)
     - 1,287
     - 465
     - 29,815
   * - top level
     - 42
     - 0
     - 323
   * - total
     - 43,520
     - 6,624
     - 676,003

Scan flops, the clock trees, repair and hold buffers then bring the routed
block to 50,810 placed cells and 845,800 um2 (run r09).

With four lanes a row takes one cycle and lane ``i`` takes slot ``i``. With
two or three lanes a row takes two cycles (sub-beats 0 and 1). With two,
lane ``i`` takes slots ``2i`` and ``2i+1``, so lane 0 reads only the pair's
west bank and lane 1 only its east bank. With three, lane ``i`` takes slot
``3*sub + i``, and a slot of 4 or more is empty. Five and six lanes store
rows of six slots in a third bank per window, as the section "Six-lane
grade" describes. With five lanes a row takes two cycles, lane ``i`` taking
slot ``i`` and lane 0 also slot 5, so five lanes run the locked testbench
at less than the four-lane rate (6,147 cycles a full window against the
4,181 that five lanes would need). The plan's realignment register, which
would pack six slots into five lanes, is not built. Elaboration stops with
an error for any other count.

Numerics
--------

Every operation below is on integers. ``>>>`` is an arithmetic shift right
(rounding toward minus infinity), ``trunc(a/b)`` rounds toward zero, and
``sat_w(x)`` clamps to ``[-(2^(w-1)-1), 2^(w-1)-1]``, which is symmetric.
``usat_w(x)`` clamps to ``[0, 2^w - 1]``. Angles are in turns: a 16-bit
angle counts ``2^-16`` turn and wraps.

M pass, per slot
~~~~~~~~~~~~~~~~

For a valid slot with sample ``y = (y_i, y_q)``, the reference ``s`` is
``(127, 0)`` for a pilot, ``(0, 0)`` for data in the first iteration, and
the stored posterior ``(p_i, p_q)`` for data otherwise. Then::

   m_i = y_i*s_i + y_q*s_q        21 bits
   m_q = y_q*s_i - y_i*s_q        21 bits
   q   = s_i*s_i + s_q*s_q        16 bits, unsigned

An empty slot gives zeros.

Group sums
~~~~~~~~~~

For each group, ``C = sum(m)`` (24 bits each part) and ``Q = sum(q)`` (19
bits, unsigned), over the group's slots.

Estimate stream, per group
~~~~~~~~~~~~~~~~~~~~~~~~~~

Groups arrive in order. For each:

1. ``has_ref = (Q != 0)``.
2. Least-squares channel: ``h_i = sat_16(trunc(128*C_i / Q))`` and
   ``h_q = sat_16(trunc(128*C_q / Q))`` when ``has_ref``, else 0.
3. Angle by CORDIC vectoring of ``(C_i, C_q)``, in 27-bit registers:

   * if ``C_i < 0``: ``x = -C_i``, ``y = -C_q``, ``z = 32768``; else
     ``x = C_i``, ``y = C_q``, ``z = 0``;
   * for ``j`` = 0 to 15: if ``y >= 0`` then ``x, y, z = x + (y >>> j),
     y - (x >>> j), z + A[j]``, else ``x, y, z = x - (y >>> j),
     y + (x >>> j), z - A[j]``, with ``z`` kept mod 65536;
   * ``angle = z``, and ``mag = x`` (27 bits, about 1.6468 times ``|C|``).

   ``A`` = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1,
   1, 0 (``round(65536*atan(2^-j)/(2*pi))``).
4. The group can contribute to the fit when ``has_ref`` and ``C != 0``.
5. Unwrapped phase ``u`` (24 bits, wrapping). In the first iteration the
   pass's first contributing group takes ``u = angle`` sign-extended from
   16 bits, and each later one ``u = u_prev + d``, where ``d`` is
   ``angle - u_prev`` in 16 bits, read as signed. In later iterations the
   previous solve predicts ``V(t) = P(t) >>> 13``,
   kept to 24 bits (the phasor generator's polynomial, carried mod
   ``2^37`` so that whole turns survive), and ``d`` is ``angle - V(t)`` in 16
   bits, read as signed. The group then contributes only when
   ``|d| < 8192`` (an eighth of a turn), with ``u = V(t) + d``. The gate
   keeps wrong decisions, which turn a group's angle by a quarter or half
   turn, out of the fit.
6. For a contributing group at symbol ``t``, in half ``h`` (``b`` when
   ``t >= tm``, else ``a``, with ``tm = floor(T/2)`` and ``T`` the window's
   symbols): ``n_h += 1``, ``St_h += t``, ``Stt_h += t*t``,
   ``Su_h += u``, ``Stu_h += t*u``, and for the amplitude ``X += mag``,
   ``Qs += Q``.
7. Channel word ``g`` is written with ``h_i``, ``h_q``, ``angle`` and
   ``has_ref``.

All sums start from zero at every M pass.

Solve, in the gap
~~~~~~~~~~~~~~~~~

The line fit of ``u`` against ``t`` over a set of groups with sums
``n``, ``St``, ``Stt``, ``Su``, ``Stu`` is::

   D = n*Stt - St*St
   N = n*Stu - St*Su
   slope = sat_24(trunc(256*N / D))   when n >= 2 and D > 0, else absent

The slope counts ``2^-24`` turn per symbol. With ``n``, ``St`` and so on
summed over both halves:

* offset ``w`` = the slope over the whole window, or 0 when absent;
* ``w_a`` and ``w_b`` = the slopes over each half;
* rate ``r = sat_16(trunc(32*(w_b - w_a) / T))`` when both are present and
  ``T >= 4``, else 0, in ``2^-28`` turn per symbol squared;
* phase ``f = trunc((256*Su - w*St) / n)`` mod ``2^24``, from 0 to
  ``2^24 - 1``, when ``n >= 1``, else 0, in ``2^-24`` turn. It is read
  unsigned. The quotient itself is below ``2^32`` in magnitude, because
  ``|256*Su| < n*2^31`` and ``|w*St| < n*2^31``;
* level ``m = trunc((2*tm*St - Stt) / n)`` when ``n >= 1``, else 0, in
  whole symbols squared. The numerator is the sum of ``t*(2*tm - t)`` over
  the contributing groups. No ``t`` exceeds ``T - 1 <= 2*tm``, so the sum is
  never negative, it is below ``n*tm^2 <= 2^22``, and ``m`` lies from 0 to
  ``tm^2 <= 16,384`` (15 bits);
* amplitude ``a = usat_15(trunc(755*X / (16*Qs)))`` when ``Qs > 0``,
  else 0. The factor ``755/16`` is ``128/1.6468^2``, so that the rotated
  amplitude below comes out in the units of ``h``.

The window results are ``offset = sat_16(w >>> 4)``, in ``2^-20`` turn per
symbol, and ``rate = r``, both from the last iteration's solve.

Phasor generator, in the E pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fitted phase of symbol ``t``, in ``2^-29`` turn and mod ``2^29``, is::

   P(t) = 32*f + 32*w*t + r*(t*(t - 2*tm) + m)

The line ``32*f + 32*w*t`` is fitted to the unwrapped phases, so its mean
over the contributing groups is already theirs, rate term included. The
rate term ``r*(t*(t - 2*tm) + m)`` is ``r*(t - tm)^2`` less
``r*(tm^2 - m)``, which is its mean over the same groups to within ``r``
(``2^-14`` turn), so adding it bends the line without moving that mean.
For example, a window of 171 symbols with every group contributing has
``tm = 85`` and ``m = 4,788``, and at ``r = 25,770`` the term's mean that is
taken out is about 0.12 turn.

The generator steps it with ``P(0) = 32*f + r*m``,
``D(0) = 32*w + r*(1 - 2*tm)``, ``P(t+1) = P(t) + D(t)`` and
``D(t+1) = D(t) + 2*r``, all mod ``2^29``, which is exact. The model
channel of symbol ``t`` is the CORDIC rotation of ``(a, 0)`` by
``b = P(t) >>> 13`` (the top 16 bits), in 18-bit registers:

* with ``b`` read as signed 16 bits: if ``b >= 16384`` or ``b < -16384``
  then ``x = -a``, ``z = b - 32768`` (wrapped to signed 16 bits), else
  ``x = a``, ``z = b``; and ``y = 0``;
* for ``j`` = 0 to 15: if ``z >= 0`` then ``x, y, z = x - (y >>> j),
  y + (x >>> j), z - A[j]``, else ``x, y, z = x + (y >>> j),
  y - (x >>> j), z + A[j]``;
* the model channel is ``(sat_16(x), sat_16(y))``.

E pass, per slot
~~~~~~~~~~~~~~~~

In the first iteration the group's channel ``h`` is the stored
``(h_i, h_q)`` when ``has_ref``, else the model channel of the group's
symbol. In later iterations every group takes the model channel. A group's
own least-squares channel is decision directed from the second iteration
on, and using it would lock the previous decisions in place. In the model,
with 12-tone QPSK windows at 6 dB, that rule raised the bit error rate from
0.0235 after the first iteration to 0.0271 after the fourth, while this
rule lowers it to 0.0231 (ideal 0.0230). runs/ keeps the comparison. With ``k = 8 + llr_shift``::

   z_i = y_i*h_i + y_q*h_q             29 bits
   z_q = y_q*h_i - y_i*h_q
   l_i = sat_8(z_i >>> k)
   l_q = sat_8(z_q >>> k) for QPSK, 0 for BPSK
   p_i = clamp(2*l_i, -c, c)           c = 90 for QPSK, 127 for BPSK
   p_q = clamp(2*l_q, -c, c)

``(l_i, l_q)`` is the slot's LLR pair and ``(p_i, p_q)`` its posterior,
written in every E pass. An empty slot gives zeros in both.

SNR, in the last E pass
~~~~~~~~~~~~~~~~~~~~~~~

For each valid slot the decision ``x`` is ``(127, 0)`` for a pilot; for
QPSK data ``(90*sg(z_i), 90*sg(z_q))``; for BPSK data ``(127*sg(z_i), 0)``,
with ``sg(v)`` = 1 for ``v >= 0`` and -1 otherwise. Then::

   e_i = sat_16(y_i - ((h_i*x_i - h_q*x_q) >>> 7))
   e_q = sat_16(y_q - ((h_q*x_i + h_i*x_q) >>> 7))
   N  += e_i*e_i + e_q*e_q             43 bits
   P  += y_i*y_i + y_q*y_q             35 bits

``snr = usat_16(trunc(256*(P - N) / N))`` when ``N > 0`` and ``P > N``;
65,535 when ``N = 0``; 0 otherwise. It is a linear ratio with 8 fraction
bits.

Pass schedule and cycle budget
------------------------------

A pass over a full window issues 512 row steps with four lanes and 1,024
sub-beats with two, one a cycle. The row steps of a pass flow through this
pipeline:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - sequencer lead for the phasor generator (``LEAD``)
     - 12
   * - store read and capture at the macro pins
     - 2
   * - lane (``LANE_LAT``)
     - 7
   * - accumulator tree to group sums, or posterior and LLR gather
     - 4

The fill ``F`` of one pass is about 25 cycles. After each M pass the
estimate stream drains and the solve runs, 116 cycles from the last group
sum to ``solve_done``, which with the lead and the fill make the gap ``G``
of about 140 cycles. After each E pass the sequencer waits 25 cycles for the
last posterior write before the next M pass reads. With ``P`` the cycles of
one pass (``2048/LANES`` over a full window of 2,048 elements), a window of
four iterations takes about ``8P + 4G + 4*25``, and its latency, from the
last accepted beat to the first output beat, about ``7P + 4G + 3*25 + W``,
with ``W`` (about 4 cycles) for the writer's last row.

.. list-table:: Full 12-tone windows, four iterations (testbench run ``sustained``)
   :header-rows: 1

   * - Lanes
     - Window spacing
     - Limit
     - Latency
     - Limit
   * - 2
     - 8,866
     - 9,096
     - 7,839
     - 8,592
   * - 4
     - 4,762
     - 5,000
     - 4,246
     - 4,496
   * - 6
     - 3,581
     - 3,635
     - 3,065
     - 3,131

The four-lane figures are from the RTL with a six-cycle lane; the seven-cycle
lane adds 8 cycles to each. The six-lane figures are the seven-cycle lane's
(section "Six-lane grade").

A group takes at least two cycles in every pass. With four lanes a group of
one row (3 tones or 1 tone, or a short last group) is preceded by one empty
cycle, in which the sequencer issues no row step. So group sums reach the estimate unit at
most every other cycle, and the phasor generator needs a new symbol at most
every other cycle, which lets both run their CORDIC and divider steps on
half as much hardware. A pass over 256 one-row groups still takes 512
cycles, no more than a full window's. Six lanes take a group a cycle
instead (section "Six-lane grade").

Every stage has a fixed latency, so the latency depends on the descriptor
only.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Job
   * - control
     - ``u_control``
     - AHB slave and registers (``hclk``), descriptor queue, crossings,
       reset synchronizers, pass sequencer
   * - input writer
     - ``u_input_writer``
     - takes beats, checks markers and tags, packs rows, writes the
       loading pair
   * - sample store
     - ``u_sample_store``
     - four banks, row capture, slot selection per lane
   * - posterior store
     - ``u_posterior_store``
     - one bank, read in M, gathered and written in E
   * - channel store
     - ``u_channel_store``
     - one bank, written by the estimate unit in M, read in E, channel
       selection (stored channel in the first iteration, else the model)
   * - lanes
     - ``g_lane[i].u_lane``
     - one complex multiplier for both passes, posterior and LLR, SNR terms
   * - accumulator tree
     - ``u_accumulator``
     - group sums in M, power and error sums in the last E
   * - estimate unit
     - ``u_estimate``
     - per-group divider, CORDIC angle, regression and solve, phasor
       generator, SNR divider
   * - output stage
     - ``u_output``
     - row gather, east ports, window results

Unit interfaces
~~~~~~~~~~~~~~~

The types are in ``prase_pkg``. Every unit registers its outputs. Times
are in cycles from the sequencer's ``token``.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Time
     - Meaning
   * - ``token_lead``
     - sequencer, estimate
     - ``-LEAD``
     - the row step, ``LEAD`` cycles early
   * - ``token``
     - sequencer, stores
     - 0
     - the row step; reads are issued on sub-beat 0 (samples, posteriors
       in M after the first iteration) and on the first row of a group
       (channel word in E)
   * - ``row_token``, ``lane_slot``, ``lane_post``
     - stores, lanes
     - 2
     - the row step, each lane's slot and posterior
   * - ``h_model``
     - estimate, channel store
     - 2
     - model channel for ``row_token``'s symbol (E pass)
   * - ``h_e``
     - channel store, lanes
     - 2
     - the channel that the E pass uses, ``{h_q, h_i}``: the stored one
       when ``has_ref`` in the first iteration, else ``h_model``
   * - ``lane_token`` and lane outputs
     - accumulator and lanes, onward
     - ``2 + LANE_LAT``
     - the row step and each lane's results
   * - ``group_sum``
     - accumulator, estimate
     - later
     - one group's sums, valid for one cycle
   * - ``solve_done``
     - estimate, sequencer
     - later
     - one-cycle pulse when the fit of the last M pass is ready
   * - ``window_power``, ``window_noise``
     - accumulator, estimate
     - later
     - SNR sums of the last E pass, with ``window_sums_valid``
   * - ``result_*``
     - estimate, output
     - later
     - offset, rate and SNR, with a one-cycle ``result_valid``

Clocks, resets and crossings
----------------------------

``core_clk`` clocks every unit but the AHB slave and its registers, which
run on ``hclk``. The two are asynchronous.

Each reset is synchronized into both domains. In its own domain
``core_rst_n`` clears asynchronously and is released through a two-flop
synchronizer. ``hresetn`` clears the slave and registers asynchronously
and is released by the fabric. In the other domain each reset passes a
two-flop synchronizer, for assertion and release alike, and acts as a
synchronous clear of that domain's handshake ends and, in the core, of the
descriptor queue. Every toggle crossing has three flops ahead of its edge
detector, one more than the reset's path, and the clear has priority over
a detected edge. So when one domain's end is cleared, the other end is
cleared no later than it could see the toggle change, and no transfer is
taken from a cleared toggle.

.. list-table:: Crossings
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
   * - descriptor, 32 bits
     - ``hclk`` to core
     - toggle request, three-flop synchronizer, bus held until the
       acknowledge
   * - descriptor acknowledge
     - core to ``hclk``
     - toggle, three-flop synchronizer
   * - pop count, 2 bits
     - core to ``hclk``
     - Gray code, three-flop synchronizer
   * - report (result or drop), 60 bits
     - core to ``hclk``
     - toggle request, three-flop synchronizer, bus held until the
       acknowledge; a report made while one is in flight is counted as lost
   * - report acknowledge
     - ``hclk`` to core
     - toggle, three-flop synchronizer
   * - engine busy
     - core to ``hclk``
     - two-flop synchronizer, status only
   * - core reset, ``hresetn``
     - each to the other domain
     - two-flop synchronizer, assertion and release

The minimum reset length of 167 ns (8 ``hclk`` cycles, 20 ``core_clk``
cycles) covers the other domain's reset synchronizer (3 cycles at most), the
clearing of its end, and the three-flop path back.

The core reset's synchronizer into ``hclk`` is not cleared by ``hresetn``,
so the fabric side knows the core's state from the first cycle after a
fabric reset. A ``DESC`` write is decided in the third cycle of its data
phase, by which time a core reset that fell before its address phase has
passed that synchronizer. While the core sees ``hresetn``, the report
crossing marks the windows that have taken their descriptors (the one
loading and those in the engine), and only their reports are dropped; the
marked windows are the oldest, so a flag for the loading window and a count
of the engine's marked windows hold the marks. The pop count's bits are
bounded to three quarters of a core period from the count register to the
synchronizer, because two pops can come two core cycles apart (a tag-ahead
drop and the next descriptor's take), and each change must reach the
synchronizer before the next one leaves.

Test
~~~~

Every flip-flop is a scan flip-flop. Chains 0 to 3 hold the ``core_clk``
flops, balanced, and chain 4 the ``hclk`` flops, so no chain crosses a
clock. In ``test_mode`` the reset synchronizers pass their reset inputs
through, and the SRAMs' ``A_MEN`` is held low. In ``shift`` mode both clock
ports carry the 20 MHz tester clock. Clock gates (``sg13g2_slgcp_1``
behind ``prase_clock_gate``) take ``scan_en`` on their test enable, except
the stores' capture gates, which take ``test_mode`` and so stay open
throughout test.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Store
     - Instance
     - Macro
   * - sample store
     - ``u_sample_store.u_bank[0..3]``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
   * - posterior store
     - ``u_posterior_store.u_sram``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
   * - channel store
     - ``u_channel_store.u_sram``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``

The wrappers tie ``A_DLY`` high and the BIST inputs low, drive ``A_MEN``
only for an access, and capture every ``A_DOUT`` bit in a register with no
logic ahead of it. The read data arrives 6.4 to 6.6 ns after the clock at
the slow corner, which leaves ``8.333 - 0.25 - 1.05*6.47 - 0.34 = 0.95`` ns
for the wire and skew into that register (0.34 ns being the setup of
``sg13g2_sdfrbpq_1``).

Floorplan
---------

Utilization counts the cells of the scan-inserted netlist and the macros
over the core area, as the placer and the sign-off figure do. The macros
take ``5 * 784.48 * 191.34 + 784.48 * 118.78 = 843,700`` um2. With the cell
area ``A_c`` of the netlist, the core is ``(A_c + 843,700) / 0.52``. The
die is 1.6:1 west to east and the core lies 20 um inside it on each side,
so the core is slightly wider than 1.6:1.

The outline is fixed at RTL freeze from the frozen netlist's 772,363 um2 of
cells with scan flops: die 2,282.08 x 1,427.26 um (3.257 mm2), core
2,242.08 x 1,387.26 um (3.110 mm2), 51.96% (run r05).

The macros stand in two columns against the west and east core edges, in
three rows, R0 or MX only, so that their Metal4 supply pins stay upright.

.. list-table::
   :header-rows: 1

   * - Row
     - West column
     - East column
     - Pins face
   * - south, on the core edge
     - bank 0
     - bank 1
     - north (MX)
   * - middle
     - bank 2
     - bank 3
     - south (R0)
   * - north, on the core edge
     - posterior store
     - channel store
     - south (R0)

The columns leave a spine between them, and the rows leave two channels:
the lane channel between the south and middle rows, and the estimate
channel below the north row. Lane 0 sits under the west banks and lane 1
under the east banks, each beside the bank half that it reads, the input
writer at the lane channel's west
mouth beside the ``in_`` pins, and the output stage at its east mouth
beside the ``out_`` pins. The estimate unit and the accumulator's last
stages sit in the estimate channel, and the control unit in the spine's
north segment under the ``ahb_`` pins.

Each clock has a tree of its own from its pin. The ``core_clk`` pin lies on
the south edge, and its tree's root stands in the spine's south segment at
(1,445.6, 99.4) um. Its 6,342 registers see a skew of 0.129 ns at the slow
corner and 0.059 ns at the fast one on the routed parasitics (run r09). The
six SRAM clock pins are hung on the tree about 0.37 ns (slow) ahead of the
registers' mean, on purpose: that gives the SRAMs' read paths and the hold
checks at their inputs the room they need. Counted with the SRAM pins, the
spread is 0.466 ns slow, of which 0.129 ns is the register tree.

The ``hclk`` registers (282, the AHB slave, its registers and the ``hclk``
ends of the crossings) are placed just east of the spine's north segment,
below the channel store, between x = 1,439 and 1,651 um and y = 973 and
1,351 um, and not in the spine itself. The tree builder puts the ``hclk``
root at their centre, (1,569.0, 1,104.9) um, 517 um of wire (x plus y) from the ``hclk``
pin at (1,374.1, 1,427.3) um, and we keep it there. The pin then drives one
wire to the root, and the tree's 43 cells give an insertion of 0.628 ns and
a skew of 12 ps at the slow corner (0.270 ns and 5 ps fast, run r09). A
root in the spine's north segment beside the pin would lengthen every
branch instead of that one wire. That alternative was reasoned about and
not built.

Signals cross a macro only on Metal5 and west to east, so every path
between the channels goes through the spine. These are the signals that
cross it, each registered at both ends:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
   * - ``lane_post`` (posterior store to lanes)
     - 16 per lane
     - north to south
   * - ``h_e`` (channel to lanes)
     - 32
     - north to south
   * - lane results, summed over the lanes at the spine's south mouth into
       one row word, and its control bits
     - 64 + 21
     - south to north
   * - ``lane_post_new`` (lanes to posterior store)
     - 16 per lane
     - south to north
   * - ``token`` and ``row_token`` (sequencer to the south banks)
     - 32
     - north to south
   * - writer rows to banks 2 and 3
     - 128
     - within the lane channel

The power grid has Metal1 rails, Metal5 stripes (dense over the macros to
cross their Metal4 supply pins, sparse over the channels) and TopMetal1
stripes across the core. The block's supply pins are its TopMetal1
stripes, and the chip joins them from TopMetal2. Signals route on Metal2 to
Metal5.

Four-lane grade
---------------

The grade ``prase_che_l4`` is the same RTL with ``LANES`` = 4, under a top
module of its own (``rtl/prase_che_l4.sv``) that shares the two-lane top's
ports and body, so its netlist, LEF and GDS carry their own name. A row
takes one cycle and lane ``i`` takes slot ``i``. The testbench measures a
window spacing of 4,770 cycles against 5,000 and a latency of 4,254 against
4,496 (run r12).

Synthesis counts 60,186 cells, 8,634 of them registers, and 909,630 um2 of
cells besides the six SRAMs (run r12). Against the two-lane block, the two
added lanes bring 15,678 cells and the accumulator's wider first stage 819.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Cell area (um2)
   * - control
     - 2,398
     - 609
     - 46,030
   * - input writer
     - 2,514
     - 530
     - 43,442
   * - lanes 0 to 3, each
     - 7,839
     - 1,005
     - 114,376
   * - accumulator tree
     - 3,193
     - 667
     - 56,787
   * - estimate unit
     - 18,137
     - 2,024
     - 251,867
   * - output stage
     - 1,216
     - 319
     - 23,709
   * - sample, posterior and channel stores (wrappers)
     - 1,328
     - 465
     - 29,927
   * - top level
     - 44
     - 0
     - 365
   * - total
     - 60,186
     - 8,634
     - 909,630

Estimate unit by sub-block
~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimate unit is the grade's largest unit, at 18,137 cells against the
plan's 4,500. The table splits it by sub-block, from the grade's synthesis
of the frozen RTL in run r12 (``make l4-estimate-breakdown``). Each row
counts the block's own cells only, so the regression's and the SNR's rows
leave out the multipliers and dividers below them. The unit's own row is
the group arrival, the group information pipeline, the channel word, the
window results and the unit's seven clock gates.

.. list-table::
   :header-rows: 1

   * - Sub-block
     - Instance
     - Cells
     - Registers
     - Cell area (um2)
   * - estimate unit's own logic
     - ``u_estimate``
     - 798
     - 299
     - 19,344
   * - group divider
     - ``u_group_divider``
     - 2,525
     - 421
     - 40,777
   * - CORDIC
     - ``u_cordic``
     - 4,811
     - 284
     - 58,887
   * - regression, its sums and solve schedule
     - ``u_regression``
     - 5,506
     - 563
     - 72,767
   * - solve multiplier, D path (32 bits)
     - ``u_regression.u_path_d``
     - 522
     - 32
     - 6,065
   * - solve multiplier, N path (48 bits)
     - ``u_regression.u_path_n``
     - 787
     - 48
     - 9,196
   * - slope and amplitude divider
     - ``u_regression.u_wide_divider``
     - 851
     - 85
     - 11,206
   * - rate and phase divider
     - ``u_regression.u_narrow_divider``
     - 508
     - 51
     - 6,797
   * - phasor generator
     - ``u_phasor``
     - 817
     - 129
     - 13,036
   * - SNR dividend and control
     - ``u_snr``
     - 363
     - 25
     - 4,458
   * - SNR divider
     - ``u_snr.u_divider``
     - 649
     - 87
     - 9,333
   * - total
     -
     - 18,137
     - 2,024
     - 251,867

The registers are ``sg13g2_dfrbpq_1`` of 49 um2 (19 of them of the double
size), so they are 11% of the cells but 99,188 um2, 39% of the area, and
scan insertion makes each about 14.5 um2 larger. Of the other cells, 2,261
are the XOR and XNOR gates of the adders and subtractors and 5,669 are
AND-OR gates (``a22oi``, ``o21ai`` and the like), from which synthesis
builds the selects and carries. The unit has one multiplexer cell.

Most of the unit works on every group, at the rate that groups can come.
With four lanes a pass of one-row groups brings a group sum every other
cycle, and the unit keeps up so that a pass over any window takes no more
cycles than a full window's. The group divider therefore takes one part a
cycle (I, then Q). It makes the 15 quotient bits in eight stages, one bit in
the first and two in each later one, and each stage carries its part's
remainder, divisor, quotient bits and flags (55 bits), since eight parts are
in flight. The CORDIC makes the 16 iterations of an item every other cycle on
four stages, each of which makes two iterations a cycle and keeps an item
for two cycles, with 26-bit x and y and a 16-bit z. The widths come from the
numerics. The quotient is exactly the truncated ``128*C/Q`` with a 19-bit
divisor, and the vectoring must give the model's angle and magnitude bit
for bit, which an approximate datapath, or one narrower than the values'
range, would not. The two blocks take 7,336 cells and 40% of the area. Of the
regression's 563 registers, 351 hold the fit's sums (the whole window's
bank and half a's, 121 bits each, the sums of ``t``, magnitude and ``Q``,
the unwrapped phase and the last symbol), which are exact and move on
within one cycle of each group.

The solve runs on a fixed schedule, so that ``solve_done`` comes 116 cycles
after the pass's last group sum and the latency depends on the descriptor
only. Its 106 cycles are enough because each shift-add path adds two terms
a step, the slope and amplitude divider makes two quotient bits a cycle and
the rate and phase divider four. The level ``m`` adds no cycle. The D path
forms ``2*tm*St - Stt`` from the whole bank (seven digits of ``(T-1) >> 1``
and one step) while the N path forms the phase's numerator, the slope and
amplitude divider divides it by ``n`` in the eight cycles between the last
slope and the amplitude, and ``r*m`` runs as two products of eight digits,
the low ones on the D path and the high ones on the N path, beside the
amplitude's division. The two paths and two dividers take 2,677
cells and 13% of the area (the four-lane grade's synthesis in run r24,
``make l4-estimate-breakdown``). The regression's own row also holds the selects
that feed them from either bank, and the registers of the results and of
the phasor's start values, which the E pass and the next M pass's
prediction read. The phasor generator steps its phase exactly mod
``2^37`` so that the M pass can read whole turns, and it must place
``h_model`` exactly ``LEAD + 2`` cycles after ``token_lead``. The SNR has a
divider of its own, at one quotient bit a cycle, because the next window's
first M pass can start while it runs.

The unit's worst endpoints at synthesis are in the rate and phase divider
(-1.68 ns), the D path (-1.41 ns) and the group divider's stages (-1.28
ns), with ideal clocks and before repair (the routed grade meets timing).
More quotient bits a stage, which would save pipeline registers, is
therefore not open at 120 MHz.

A later revision is bounded by the cycle budget. A window of four
iterations has four gaps, and each is counted in both the window spacing
(about ``8P + 4G + 4*25``, with ``P`` the 512 row steps of a full window's
pass) and the latency (about ``7P + 4G + 3*25 + W``). So a cycle added to
the solve or to the estimate stream's drain costs four cycles of each
margin. The spacing
margin of 230 cycles (4,770 against 5,000) allows at most 57 cycles more a
solve, and the latency margin of 242 cycles (4,254 against 4,496) allows
60. A cycle added to every group instead costs one cycle per group of each
pass that it slows.

.. list-table:: Changes for a later revision (estimated, none built)
   :header-rows: 1

   * - Change
     - Saves
     - Cycles a full window, spacing and latency
   * - spare bits of the channel word (63:49) as constants, not registers
     - 15 registers, 735 um2
     - 0
   * - channel word's group number counted at the write, not carried
       through the five information stages
     - 40 registers, about 2,000 um2
     - 0
   * - SNR division on the slope and amplitude divider, its divisor widened
       from 30 to 35 bits
     - most of the SNR divider's 649 cells
     - 0
   * - half a's move-on made on the whole bank's adders, in the second cycle
       of each group
     - about 200 cells
     - 0
   * - CORDIC vectoring at the rotation's 18 bits, the group sums scaled
       down first
     - about a quarter of the CORDIC, 1,100 cells
     - 0
   * - a group every third cycle, the CORDIC on three stages and the group
       divider on two thirds of its subtractors
     - about 1,900 cells
     - about 4
   * - one term a step on the solve's shift-add paths
     - a few hundred cells
     - at least 256
   * - four quotient bits a stage in the group divider
     - up to 220 registers
     - 0

The first four keep the numerics and cost no cycle. The spare bits need
only a small RTL change, and so does the group number, because groups
arrive in order. The SNR runs after the last E pass, outside the gaps, and
on the wider divider it would take 8 steps instead of 16. It may share the
divider only if no solve starts while it runs. The next window's first
solve can start only after that window's first group has passed the lanes,
the accumulator and the estimate stream, which takes about as long as the
last E pass's sums take to reach the SNR plus its 18 cycles, so the two may
come close. We reasoned this and did not simulate it, and the change needs
a testbench assertion, or a hold in the sequencer, that they never meet.
Half a is first read at step 17 of the solve, so its move-on can follow the
whole bank's by a cycle at no cost, and this is the iteration of the
regression that is open. The gain is small, because the shared adders need
a select at their inputs.

The narrower CORDIC costs no cycle but changes the numerics of the angle and
magnitude, so the model, the generated cases and the bit error comparison
would have to be made again. A group every third cycle leaves full 12-tone
windows nearly as they are, since their groups take three rows already and
only the short last group would wait. The M passes of 6-, 3- and single-tone
windows, and their E passes where the symbol changes every other cycle,
would grow from 512 to 768 cycles, at least 1,024 cycles a window of four
iterations. That is beyond both margins if those windows are held to the
full window's limits, which the interface states for full windows only. One
term a step doubles the three sets of the solve, at least 64 cycles a solve,
and four quotient bits a stage would not meet timing by the figures above,
so neither is open.

Together the four open changes would save perhaps 750 cells and 11,000
um2, and about 1,850 cells with the narrower CORDIC. None brings the unit
near the plan's 4,500 cells, which the CORDIC alone exceeds at one group
every other cycle.

The table, the register and cell-kind counts and the split of the
regression's registers were computed from the netlist. The table's total
agrees with synthesis's own count by unit to the cell and to 0.1 um2. The
timing figures were read from synthesis's reports. The savings and cycle
costs of the changes are reasoned from the RTL and the pass schedule, and
none was built, synthesized or simulated.

Floorplan of the grade
~~~~~~~~~~~~~~~~~~~~~~

The outline follows the two-lane rule. The scan-inserted netlist has
1,035,231 um2 of cells, so the core is ``(1,035,231 + 843,693) / 0.52``:
die 2,456.32 x 1,536.88 um (3.775 mm2), core 2,416.32 x 1,496.88 um
(3.617 mm2), 51.95% (run r12).

The macros keep the two-lane rows and columns, since the data flow is the
same and only the lane channel carries more. The channels split the
core's free height of ``1,496.88 - 3 * 191.34 = 922.86`` um as before, by
each channel's cell area at its own density. The lane channel's units grow
to 650,519 um2 and get 551.88 um (48.8% of its strip), the estimate
channel 370.98 um (36.8%), and the spine is 847.36 um wide.

With four lanes the west banks hold slots 0 and 1 of a row and the east
banks slots 2 and 3. The lanes still cannot sit under the banks that they
read: lanes 0 and 1 with the writer would fill the lane channel under the
west column to 77%, over the placement's 70% bin limit. So the lanes lie
in order from west to east across the whole channel, lanes 1 and 2 across
the spine, with no region set for them, and the worst 40 um bin of the
first placement is 66.0% (review case G2).

Every path between the channels runs through the spine, as in the
two-lane block. These are the signals that cross it, registered at both
ends unless the table says otherwise:

.. list-table::
   :header-rows: 1

   * - Signal
     - Wires
     - Direction
   * - ``lane_post`` (posterior store to lanes), from the slot mux after the
       capture register
     - 64
     - north to south
   * - ``h_e`` (channel to lanes), from the mux of the captured word and
       ``h_model``
     - 32
     - north to south
   * - lane results, summed at the spine's south mouth, and control
     - 85
     - south to north
   * - ``lane_post_new`` (lanes to posterior store)
     - 64
     - south to north
   * - ``token`` and ``row_token``
     - 32
     - north to south

The placement has more nets across the middle row than these 277, 652 in
all, because lane 0, the writer and the sequencer spread into the spine.
They meet 1,765 vertical tracks on each of Metal2 and Metal4 across the
spine, of which the router kept 45% and 85% after its adjustments in run
r12 (90% of Metal4 since run r14, section "Spare cells"), and the grade
routes with no overflow (review case G1, run r12).

Every pin keeps the two-lane block's edge, order and spacing, so that the
chip connects either grade the same way. On each edge the two-lane pins'
span is centred on the grade's region for that edge: the lane channel's
mouths for ``in_`` (west) and ``out_`` (east), and the spine for the north
and south pins. The shift is a whole number of track pitches.

The grid and margins are the two-lane block's, and so is the clock tree
but for one bound. An SRAM's clock leaf moves up the tree only to a net
whose driver stands within 150 um of it. Without that bound, the first
layout hung bank 2's leaf 242 um away on a ``sg13g2_buf_1``, whose 0.74 ns
slew made 27 registers below it 0.6 ns late (0.717 ns of register spread).
With it, only the posterior and channel stores' clocks are hung early
(1.749 and 1.936 ns against 2.065 and 2.058 ns at the slow corner), and the
four banks keep their own leaves. The registers of ``core_clk`` then see a
skew of 0.115 ns at the slow corner and 0.045 ns at the fast one on the
routed parasitics (run r12).

The chip's TopMetal2 straps keep their 180 um period from the die's bottom
edge, so the grade has 9 VDD and 8 VSS straps across it.

Spare cells
~~~~~~~~~~~

The grade carries spare gates, so that a late fix can be made in metal
alone. They stand in islands of 19 cells, each with the same mix:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sg13g2_inv_1``
     - 2
     - complements, and an enable's inverse
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - any function, in two levels
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - gating a term without an inverter
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - an enable on a term, an override
   * - ``sg13g2_mux2_1``
     - 1
     - a select between two sources
   * - ``sg13g2_xor2_1``
     - 1
     - counters and compares
   * - ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - 1 each
     - a long or heavily loaded ECO wire
   * - ``sg13g2_tiehi``
     - 1
     - a constant 1
   * - ``sg13g2_tielo``
     - 4
     - tie the island's 27 gate inputs low, at most 8 to each (the
       Liberty's fanout limit)

Every input of a spare gate is tied low and its output is left open, so
nothing in an island toggles. The cells are named ``spare_ISLAND_N``, and
``flow/lib/spares.tcl`` places them in the place stage before global
placement, fixed and marked don't-touch, so the placer packs the logic
round them and no repair moves, resizes or removes them. Islands sit in two
rows on the nearest free sites to their point. The points are found from
the floorplan by query:

* a grid of 220 um pitch over the core (11 by 7 points), leaving out points
  on a macro or its halo and in the spine's middle segment, which the
  wires between the two channels cross;
* a second island at each grid point in the spine, where the control
  unit, the AHB slave, the sequencer and the crossings put many small
  units close together;
* one island 60 um inside the core from the centre of the ``in_`` pins
  (input writer), the ``out_`` pins (output stage) and the ``ahb_`` pins
  (control unit);
* one island 35 um in front of the middle of each SRAM's signal pins, for
  the capture registers.

The layout has 77 islands, 1,463 cells and 12,853 um2, which is 1.41% of
the synthesized cell area and 1.24% of the scan-inserted one (run r14).
Of the cells, 1,155 are gates and 308 tie-low cells.

The share is set by reach, not by a count of expected fixes. The aim is
that a change of about 50 gates in any one unit finds its gates within
100 um (Manhattan) of that unit's registers. A 220 um grid puts a grid
point within 220 um (Manhattan) of any place, and the lanes, the estimate
unit and the accumulator, which each spread over several grid cells, reach
180 to 420 spare gates. The small units in the spine were the ones short of
the aim: with one island per point the AHB slave reached 30 gates and the
channel store's wrapper 45, which the second island in the spine raised to
60 and 90. A first attempt with islands in the spine's middle segment left
one gcell edge over its capacity beside bank 2, so that segment has none.
About 1% of the cell area is the usual allowance for spare gates; the
grid's spacing, not a count of fixes, makes it 1.4% here.

``flow/spare_reach.py`` counts, from the placed or routed DEF, the spare
gates within 100 um of at least one register of each unit, and of the
registers that capture an SRAM's output, and fails when a unit has fewer
than 50 (``make l4-spare-reach``). It also prints the logic gates alone
(without buffers and tie cells) and the share of the unit's registers that
have a spare gate within 100 um of themselves. On the routed grade of run
r14:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Spare gates within 100 um
     - Of them logic gates
     - Registers with a spare within 100 um
   * - lanes 0 to 3
     - 1,005 each
     - 229, 229, 244, 180
     - 184, 186, 196, 144
     - 38%, 50%, 59%, 47%
   * - estimate unit
     - 2,024
     - 420
     - 336
     - 52%
   * - accumulator
     - 667
     - 194
     - 157
     - 42%
   * - input writer
     - 530
     - 119
     - 96
     - 56%
   * - output stage
     - 319
     - 131
     - 107
     - 51%
   * - control unit, without the AHB slave
     - 410
     - 152
     - 120
     - 46%
   * - AHB slave
     - 199
     - 60
     - 48
     - 78%
   * - sample, posterior and channel store wrappers
     - 286, 143, 36
     - 135, 136, 90
     - 108, 109, 72
     - 23%, 48%, 53%
   * - SRAM capture registers
     - 284
     - 102
     - 79
     - 18%

The aim holds per unit, but it is weak in two ways. About half of the
registers of a unit have no spare within 100 um of themselves, since the
grid's islands lie up to 220 um apart, so a fix that touches one group of
registers may find its nearest island 150 to 300 um away. The second
stepping met this in lane 3, whose ``decision_llr`` registers lie 166 um
from the nearest island (review case E1). And the AHB slave reaches 48
logic gates, just under the aim, with 12 buffers besides (case E2). A
later layout would add an island row in the lane channel's upper band
(about y = 690 um) and a third island at the spine points beside the AHB
slave.

A spare tie-high is best left as it stands. The sign-off counts a cell
that had no connection before an ECO as an added cell, so the second
stepping takes its constant 1 from a spare NAND2 whose inputs stay tied
low.

No spare flip-flop is placed. A spare register is an extra register to the
sign-off's equivalence and RTL checks and would sit outside the scan chains
that the project's shift test walks, and the grade's second stepping needs
none, since each of its changes is a function of registers that exist. A
later fix that needs a new register therefore costs a change of the base
layers (a new flop, placed and legalized, with every mask after it), or a
latch pair built from two spare muxes, whose loop the timer can't check.

The base steppings have no spare cells, since they were signed off and
released before this plan. A later base revision would take them by the
same procedure: set ``spare_island`` in ``flow/prase_che/setup.tcl``, which
changes the placement and so needs a new layout and sign-off.

Second stepping of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's second stepping, ``prase_che_l4_eco``, changes three things,
for that stepping alone (interface specification, section "Second
stepping of the four-lane grade"):

* A pilot element's LLR pair is sent as (0, 0). The lane's stage 4 takes
  the LLR only when ``sum_pass_e`` is set and ``sum_pilot`` is not. The
  pilot flag is already a stage-3 register there, so no register is added.
  The pair also feeds the posterior, which becomes 0 for a pilot element,
  but an M pass takes the reference (127, 0) for a pilot slot and never
  reads it.
* The drop count in ``ERRINFO`` [23:16] holds at 255.
* A read-only ``REVISION`` register at 0x01C reads 1. The legal decode
  takes word addresses 0 to 7, and the read mux gives 1 at 7.

The change is a patch in ``eco/`` that make applies to a copy of the RTL,
with the model's and the testbench's patches beside it. The stepping's
cases, from the patched model, differ from the first stepping's only in
the LLR pairs of pilot elements (2,956 pairs over the six cases).

Every change is a function of existing registers, so it was made on spare
gates alone (``flow/prase_che_l4/eco.tcl``, run r15). In each lane a NOR2
forms ``sum_pass_e && !sum_pilot`` from the pass flag's existing
complement, and an inverter its complement; the pins through which the
pass flag reaches the ``decision_llr`` registers alone (five in each lane)
move to them. The count's enable is gated by the AND of the eight count
bits (four NAND2, two NOR2 and an AND2) through a NOR2 and an inverter. The
legal decode's address-7 term goes to a constant 1, from a spare NAND2 whose
inputs stay tied low, and an AND2 puts address 7 into bit 0 of the read
data. That is 19 spare gates and 62 nets routed again. No cell was added,
removed, moved or resized, and the clock tree and the fill are the first
stepping's. The paths through the new gates keep 3.9 ns of setup slack and
0.21 ns of hold slack or more (review cases E3 and E4).

Compact derivative
------------------

The derivative ``prase_che_l4_compact`` is the grade's cost-down die: the
function of the grade's second stepping on a smaller outline. Its RTL is
the stepping's, the grade's RTL with the stepping's patch applied to a copy
(``REVISION`` reads 1), synthesized and scan-inserted in a folder of its
own. A cost-down die is a full mask set, so it takes the stepping's change
as RTL rather than as rewired spares. Its limits are the grade's but for
the outline.

The derivative departs from the 52% rule of the two steppings and the grade
by design. Its core holds the scan-inserted cells and the macros at 60%,
1.6 times as wide as it is tall, by the same floorplan rule. With
1,037,380 um2 of cells and 843,693 um2 of macros that gives a die of
2,291.68 x 1,431.04 um (3.280 mm2) and a core of 2,251.68 x 1,391.04 um,
at 60.06% (run r17). That is 495,583 um2 or 13.1% less than the grade's
3.775 mm2.

Outline and channels
~~~~~~~~~~~~~~~~~~~~

The macros keep the grade's rows, columns and orientations. The data flow
is the grade's, the banks' pins still face the lane channel, and the
posterior and channel stores face the estimate channel, so no other
arrangement shortens a path that crosses the middle row. The banks are
784.48 um wide, so the spine is 682.72 um wide (847.36 in the grade). The
core's free height is ``1,391.04 - 3 * 191.34 = 817.02`` um.

The grade splits that height by each channel's cell area at 0.40 and 0.30.
At 60% that split gives the lane channel 487.62 um, whose rows would hold
its units at about 70% after growth (review case C1). The derivative splits
at 0.60 and 0.55 instead. The lane channel's units (651,284 um2 with half
the accumulator) get 525.42 um and the estimate channel's (331,081 um2)
291.60 um under the posterior store and 364.16 um under the channel store.
The lane channel's rows (less the halos in the macro columns) and the
spine's south segment hold 1,243,300 um2, so the lane units fill them to
52.4% before growth and 58.5% after it (x1.116 from the scan netlist to
the routed layout, as in the grade). The lanes therefore take the spine's
south segment as well: lane 1 puts 17% of its area there and lane 2 27%.

The placer's target density is 0.56. The grade places at 0.55, but here
the cells need 0.50 of the free area (the placer's own minimum), and at
0.55 nothing would be left to keep the units apart (case C2). This table
gives where the units land in the placement of run r17, by share of area:

.. list-table::
   :header-rows: 1

   * - Unit
     - Lane channel
     - Estimate channel
     - Spine south
     - Spine middle
     - Spine north
   * - Lanes 0 to 3
     - 71 to 99%
     - 0 to 5%
     - 0 to 27%
     - 0 to 5%
     - 0
   * - Input writer
     - 72%
     - 25%
     - 0
     - 3%
     - 0
   * - Output stage
     - 87%
     - 0
     - 0
     - 13%
     - 0
   * - Sample store wrapper
     - 76%
     - 24%
     - 0
     - 1%
     - 0
   * - Accumulator
     - 33%
     - 40%
     - 0
     - 26%
     - 0
   * - Estimate unit
     - 2%
     - 83%
     - 0
     - 4%
     - 11%
   * - Control unit
     - 10%
     - 54%
     - 1%
     - 31%
     - 4%

The worst 40 um bin of that placement holds 66.8%, against the 70% limit
of the floorplan check. From placement to the routed layout the cells grew
another 5.3% (1,108,110 to 1,167,233 um2, the tree, the repairs, hold to
0.15 ns and the port diodes), so with that growth counted the worst bin
comes to 70.4%, at the limit. The growth does not land evenly. The routed
layout's worst bins are 89.6% at the west pins, where the port diodes and
input buffers stand, and 75.8% and 77.4% in the estimate channel and the
spine's north segment. The grade's routed layout has 83.6%, 75.0% and
67.2% in the same zones, and both route with no violation.

Part of the input writer and of the sequencer still land in the estimate
channel's west end, and 303 nets have pins both below and above the middle
row. Only the spine and the die's 20 um margins pass the middle row, since
the macros block Metal1 to Metal4. In the first layout the west margin
carried those wires on Metal2 and ran 26 Metal2 edges one track over. The
derivative closes both margins beside the middle row to Metal2, so that
those wires take Metal4 there: 34 nets pass bank 2 in the west margin, on
35 of its 41 Metal4 tracks, with 2 of the router's kept tracks left. The
router's tightest area is at the foot of that blockage, at 114% of what
detailed routing can fill (review case D1). Closed to Metal4 as well, the
margins sent the wires round bank 2's north-east corner into the spine,
where one edge stayed over with every adjustment tried (run r17).

The open router's global route of the clock stage's placement, before the
route stage's repairs, counts 633 nets across the spine at the middle row,
with demand 387 of 711 kept Metal2 tracks and 279 of 1,280 Metal4 tracks.
23 of the cut's 94 Metal2 gcells are exactly full and none is over. The
same route cuts each channel at the spine's edges and at the die's
quarters: the horizontal wires use 0.57 to 0.65 of the kept Metal3 tracks
across the lane channel and 0.46 to 0.64 across the estimate channel, with
Metal5 at 0.15 to 0.36 (``doc/images/prase_che_l4_compact_channels.txt``).
The route stage's own global routes, before and after its repairs, have no
edge over either (run r17).

The router keeps 0.50 of Metal2 back (0.55 in the grade), 0.40 of Metal3
(0.45) and 0.10 of Metal4, as in the grade. These were set while the
corner overflowed, and are kept. Metal2 and Metal3 are 27% and 32% used
over the core.

Pins, grid and clock
~~~~~~~~~~~~~~~~~~~~

Every pin keeps the grade's edge and order and the two-lane block's spacing,
centred on the derivative's region for its edge, exactly as in the grade.
The shorter edges still hold each span with room: the west pins span
199 um of the lane channel's 486 um mouth.

The power grid is the grade's script. The chip's TopMetal2 straps keep
their 180 um period from the die's bottom edge, so the derivative has 8 VDD
and 7 VSS straps over 30 TopMetal1 stripes, 450 feed points against the
grade's 544 (``signoff/prase_che_l4_compact.sources.toml``). The drop is
judged from those points alone.

The clock tree is the grade's, with every SRAM's leaf on a net whose driver
stands within 150 um of it.

Spare cells of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's islands are placed from the registers' positions, not on
a grid. After global placement and a first legalization the flow writes
every register's place (the SRAMs' capture registers also as a unit of
their own), and ``flow/spare_sites.py`` picks island sites on a 10 um grid
outside the macros' halos. It first covers every register, taking the site
that serves the most registers not yet served, within 85 um (the 100 um
reach less 15 um for the island's own width and legalization). Then it adds
sites until each unit has 50 logic gates within reach. The islands are
fixed and dont-touch, and the legalizer then clears their sites.

An island is smaller than the grade's: an inverter, a NAND2, a NOR2, an
A21OI, an O21AI and a MUX2, with two tie-low cells for their 14 inputs
(71 um2, 8 cells). A constant 1 comes from the NAND2. The three aims pull
against each other. An island 85 um from each register it serves covers
about 14,500 um2 of rows, so the 2.3 mm2 of rows need 160 to 240 islands
however they are chosen. At the grade's 19 cells (167 um2) that would be
2.9% to 4.4% of the synthesized cell area; at 8 cells it is 1.2% to 1.9%.
The aim of spares at most about 2% of the cell area therefore sets the
island's size,
and a fix that needs more gates than one island takes them from the next
islands in reach.

Run r17 placed 238 islands, 1,904 cells and 16,841 um2: 1.85% of the
synthesized cell area and 1.44% of the routed one. Every register has 6 or
more spare logic gates within 100 um (the farthest register's nearest spare
is 89.6 um away), and every unit reaches 61 or more (the AHB slave 84). The
check ``make compact-spare-reach`` measures both.

Fourteen islands stand in the spine's middle segment, which the grade kept
clear (case C3). Each island's two tie nets run inside it, and its gates
have no other connection, so they take no track across the segment. Their
112 cells take 1,473 um2 of its rows, where the control unit and the
accumulator already stand.

Six-lane grade
--------------

The six-lane grade ``prase_che_l6`` is the top speed grade, the grade's
block with ``LANES`` = 6 under a top of its own that shares the ports and
body. It has the function of the grade's second stepping, so it is built
from the stepping's patched copy of the RTL and ``REVISION`` reads 1. Its
limits are the grade's, with the full window spaced at most
``16,384/6 + 904`` = 3,635 cycles apart and a latency of at most
``16,384/6 + 400`` = 3,131 cycles. The six-lane logic sits behind
``LANES`` and the top's define of rows of six, so the other levels
elaborate to the same netlists as before, byte for byte.

Rows of six
~~~~~~~~~~~

A row holds six slots. A group still starts a new row and fills slots from
0, so a 12-tone group takes two rows, a 6-tone group one full row, and
3-tone and single-tone groups one row each. A full 12-tone window is 342
rows, the last of them holding two elements.

.. list-table::
   :header-rows: 1

   * - Store
     - Instances
     - Macro
     - Row ``r`` of pair ``p``
   * - sample store
     - ``u_sample_store.u_bank[0..5]``
     - 512x64
     - word ``r`` of banks ``3p`` to ``3p+2``, slots ``2k`` and ``2k+1``
       in bank ``3p+k``
   * - posterior store
     - ``u_posterior_store.u_sram[0..1]``
     - 512x64
     - word ``r``, slots 0 to 2 in macro 0 and 3 to 5 in macro 1, bits
       47:0
   * - channel store
     - ``u_channel_store.u_sram``
     - 256x64
     - as in the grade

Pair 0 is banks 0 to 2 and pair 1 banks 3 to 5. Lane ``i`` takes slot
``i``, so lanes 0 and 1 read bank ``3p``, lanes 2 and 3 bank ``3p+1``,
lanes 4 and 5 bank ``3p+2``, and every lane reads and writes one posterior
macro. Each posterior macro has its own capture register and clock gate at
its pins.

The writer's gearbox holds twelve elements. Each cycle it cuts a row of up
to six elements of one group from the front and shifts the rest down, so
the three beats of a full group make two rows. All three banks of the
loading pair take a row in the same cycle. The last beat of a full window
can leave two rows, one cycle more than with rows of four.

Output beats
~~~~~~~~~~~~

The output port keeps its beat of four LLR pairs, so the output stream is
the same at every lane count. A 12-tone group leaves as three beats: slots
0 to 3 of its first row, slots 4 and 5 with the second row's 0 and 1, and
the second row's 2 to 5. A 6-tone group leaves as two beats, the second
with two empty slots, and 3-tone and single-tone groups as one. A row's
first beat leaves at once and its second one in the next cycle, so the
output stage buffers at most six LLR pairs. The port has no ready, so in
the last E pass the sequencer leaves an empty cycle after every 12-tone and
6-tone group: two rows in three cycles at 12 tones, a row every other cycle
at 6.

The last iteration is therefore bound by the output port. Its E pass takes
512 cycles over a full window rather than 342 (342 rows and 170 empty
cycles, none after the last row), and the iteration about 854 cycles rather
than ``4,096/6`` = 683. Only the window's spacing and latency
are limits, and the slow last pass does not delay the first LLR.

Estimate unit at one group a cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With six lanes a 6-, 3- or 1-tone group is one row, so a narrow window
brings a group sum, and in the E pass a new symbol, every cycle. At the
grade's half rate a window of 256 one-row groups would take 512 cycles a
pass and about 4,250 cycles of latency, over the full window's. Six lanes
therefore run the estimate stream at one group a cycle, and the sequencer
leaves no empty cycle before a one-row group.

* A second group divider takes the Q part, a cycle after the I part enters
  the first, so both leave in the same cycle as before.
* The CORDIC core has eight stages of two iterations each, and takes a new
  item every cycle with the same latency of eight cycles.
* The group information moves through nine registers, one a cycle.
* The next group moves the phase generator a cycle before the unwrap, so
  the fit reads the prediction from a register a cycle late.

The fit itself already took a group a cycle. The unit grows from 18,220
to 22,629 cells.

Cycle budget
~~~~~~~~~~~~

With ``P`` = 342 row steps a pass, a full window of four iterations is
seven passes of ``P``, the output-bound last E pass and the grade's gaps and
fills. The latency is seven passes and the grade's gaps, fills and the
writer's last rows. Each term is counted from the testbench's figures:

.. list-table:: Full 12-tone window, four iterations
   :header-rows: 1

   * - Term
     - Spacing
     - Latency
   * - seven passes of 342 row steps
     - 2,394
     - 2,394
   * - last E pass
     - 512
     -
   * - gaps after the M passes, drains after the E passes, lead and fill
     - 674
     - 670
   * - the writer's second row after the last beat
     - 1
     - 1
   * - total
     - 3,581
     - 3,065
   * - limit
     - 3,635
     - 3,131
   * - margin
     - 54
     - 66

No register was added for the floorplan, so the margins stand as counted.
A register added to a lane or to the fill adds a cycle to each of the eight
passes, so it takes eight cycles from both margins. One added to the gap
after each M pass takes four. The narrow windows' figures follow the same
terms, for example ``8 * 256 + 674 + 1`` = 2,723 for 3 tones.

.. list-table:: Full windows of each tone size, four iterations (``make s1-l6``)
   :header-rows: 1

   * - Tones
     - Elements
     - Latency
     - Spacing
   * - 12
     - 2,048
     - 3,065
     - 3,581
   * - 6
     - 1,536
     - 2,462
     - 2,977
   * - 3
     - 768
     - 2,463
     - 2,723
   * - 1
     - 256
     - 2,465
     - 2,725

No allocation's window takes longer than a full 12-tone window. The
6-tone window's last E pass is bound by the port (512 beats), which is why
its spacing exceeds the 3- and 1-tone windows'. A build that keeps the
grade's group rate takes up to 4,250 cycles of latency and 4,765 of
spacing on the narrow windows, and ``make s1-l6-bad`` shows the test failing on it.

In a paced last E pass the stepper raises ``pass_last`` already on the
empty cycle before the last row when the last group is one row, as at 6
tones and in 12-tone windows of 12k+1 to 12k+6 elements. At six lanes the
sequencer leaves the pass only on a valid row step with ``pass_last``, so
the 25-cycle drain counts from the last row (review case V5). That makes
the 6-tone spacing 2,977 cycles, ``7 * 256 + 511 + 674``, exactly the
budget's terms. A pass checker bound into every six-lane testbench asserts
the pass end and the drain's length.

Size
~~~~

The trial synthesis of the frozen RTL (``make l6-synth``, run r19) gave
85,395 cells, against the plan's 88,000. The clock gates added for power
(run r21, section "Power of the six-lane grade") bring it to 84,853 cells:
each lane gains 15 gates and six last-E-pass flags, the estimate unit 31
gates, and the output stage drops its 96-bit ``gathered`` row, which is
never read with rows of six.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (r19)
     - Registers (r19)
     - Cell area, um2 (r19)
     - Cells (r21)
     - Registers (r21)
     - Cell area, um2 (r21)
   * - control
     - 2,388
     - 610
     - 46,028
     - 2,416
     - 610
     - 46,152
   * - input writer
     - 5,569
     - 680
     - 77,093
     - 5,565
     - 680
     - 76,590
   * - lanes 0 to 5, each
     - 7,826
     - 1,005
     - 114,390
     - 7,812
     - 1,011
     - 114,833
   * - accumulator tree
     - 3,929
     - 673
     - 64,650
     - 3,968
     - 673
     - 65,075
   * - estimate unit
     - 22,629
     - 2,825
     - 329,958
     - 22,556
     - 2,825
     - 329,882
   * - output stage
     - 2,053
     - 473
     - 36,922
     - 1,595
     - 377
     - 29,505
   * - stores (wrappers)
     - 1,834
     - 635
     - 40,988
     - 1,831
     - 635
     - 40,884
   * - top level
     - 37
     - 0
     - 370
     - 50
     - 0
     - 426
   * - total
     - 85,395
     - 11,926
     - 1,282,346
     - 84,853
     - 11,866
     - 1,277,510

The writer's twelve-element gearbox (4,869 cells) replaces the four-slot
one and is why the writer grows by 3,061 cells: every element place takes
any of seven shifted elements or any of four new ones. The estimate unit grew by half the plan's 8,500
cells, because the divider and CORDIC stages are smaller than estimated.
The netlist is equivalent to the patched RTL, free and register by
register.

Floorplan of the six-lane grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline follows the grade's rule on the scan-inserted netlist. With
1,455,836 um2 of cells and 1,294,000 um2 of macros at 52% and 1.6:1 the
die is 2,960.80 x 1,850.62 um (5.479 mm2) and the core 2,920.80 x 1,810.62
um, at 52.00% (run r19). It was fixed at the RTL freeze, and the layout
settings give the core's size since the clock gates for power were added
(run r21), so the die stays 2,960.80 x 1,850.62 um at 51.89%.

The nine macros stand in three columns and three rows. Each window's three
banks share a row, bank ``3p+k`` in column ``k``, so the two lanes that
read column ``k`` sit between both of its banks. The south row's banks face
north (MX) and the middle row's face south (R0), into the lane channel. The
north row holds posterior macro 0 in the west column, the channel store in
the centre and posterior macro 1 in the east, all facing south into the
estimate channel. The outer columns touch the core edges and the centre
column stands in the middle on the site grid, which leaves a west spine of
283.52 um and an east spine of 283.84 um.

The free height, ``1,810.62 - 3 * 191.34`` = 1,236.60 um, is split by the
channels' cell areas at the grade's densities of 0.40 and 0.30: the lane
channel gets 778.68 um and the estimate channel 457.92 um (530.48 um under
the channel store). A split at one density would give 858.06 and 378.54
um. The trial placements decided between them: at one density the worst
bin was 76.9% and placed setup -0.404 ns, at the grade's split 72.3% and
-0.299 ns (run r19).

Every north-south net crosses the middle row in a spine or a die margin.
The global route of the clock stage's placement counts them at the middle
row (``doc/images/prase_che_l6_channels.txt``, run r21):

.. list-table::
   :header-rows: 1

   * - Spine
     - Nets
     - Metal2 used of kept
     - Metal4 used of kept
   * - west
     - 279
     - 111 of 266
     - 169 of 531
   * - east
     - 383
     - 129 of 266
     - 262 of 532

No spine gcell edge overflows, and the worst ones are exactly full on Metal2
(8 of 38 in the east spine). The east spine carries more than in run r19
(218 nets), since Metal2 is now closed in the die's margins beside the
middle row (see below).

The pins keep the grade's edges, order and spacing. The grade's north pins
span 632.64 um, much more than the west spine's 244 um between its halos,
only because ``ahb_htrans[0]``, which the slave never reads, stands 549 um
west of the others. The floorplan leaves a pin that connects to nothing out
of the span that it centres, so the other 88 north pins (84 um) stand over
the west spine and ``ahb_htrans[0]`` over posterior macro 0. Centred on all
89, the 88 stood over the channel store, and the global route ran 435 gcell
edges over in the die's north margin. The 14 south pins span 631.68 um
and reach up to 174 um over bank 0 beside the west spine. The scan chains
are stitched only at placement, so the ``scan_in`` pins connect to nothing
when the floorplan places the pins. The floorplan counts them as live all
the same, and they keep their place in the centred span (run r21). In run
r19 they were taken for idle and stood up to 329 um over bank 0, outside
the region (review case V2).

The placement of run r21 puts the units here, by share of each unit's
area. The middle macro row stands one row lower than in run r19 (at 986.24
um), since the channels are split by the gated netlist's cell areas.

.. list-table::
   :header-rows: 1

   * - Unit
     - Where it lands
   * - lanes 0 and 1
     - 54% under the west column each, the rest in the west spine's part
       of the lane channel
   * - lanes 2 and 3
     - lane 2 89% under the centre column; lane 3 30% there, 43% in the
       east spine's part of the lane channel and 19% in the east spine's
       middle segment
   * - lanes 4 and 5
     - lane 4 54% under the east column and 35% in the east spine's part,
       lane 5 94% under the east column
   * - input writer
     - 86% at the lane channel's west mouth
   * - output stage
     - 63% under the east column, centred at (2,259, 969) um, just south
       of bank 5's west end; 25% in the estimate channel
   * - accumulator
     - 63% in the lane channel under the centre column, 31% in the
       estimate channel
   * - estimate unit
     - 90% in the estimate channel
   * - sequencer
     - at the estimate channel's west end, beside the west spine
   * - AHB slave and crossings
     - in the estimate channel just below the west spine's north segment

Review case S4 placed the AHB slave and the crossings in the west spine's
north segment and the output stage at the east mouth. Trial placements of
run r21 tried it with placement regions, in which a unit's cells must
stand and which other cells may share. The north segment has about 46,600
um2 of rows between posterior macro 0 and the channel store. The AHB slave
alone fits there (its worst bin 47.8%), but with the crossings (about
40,000 um2 in all) detailed placement cannot legalize the region. The AHB
slave alone in the segment gave the same power and bins as no region and
spread the clock tree's arrivals from 0.14 to 0.20 ns. The output stage
held at the east mouth (x from 2,640 um, y 420 to 820 um) cost 0.2 ns of
setup slack at the clock stage and 0.7 mW, and the tree's skew rose from
96 to 185 ps. So the plan is changed: the AHB slave and the crossings stand
in the estimate channel just south of the north segment, and the output
stage under bank 5's west end, between the east spine and the east column,
where the lanes' results and the row tokens meet. No region is set.

The input writer's twelve-element gearbox packed the lane channel's west
mouth to 69.0% in run r19 (73.5% with the growth to routing counted, 6.45%
there). One site of padding on each side of the writer's cells spreads it:
in run r21 the worst bin of the west mouth is 62.3%, 66.0% with the growth
of 5.89% counted. A placer density of 0.50 had also brought the worst bin
down, but it spread the lanes and cost 0.54 to 0.85 ns of placed setup
slack. The worst bin of the whole core is now 68.3%, in the estimate
channel below the channel store, and 72.3% with the growth counted. A
second site of padding on the estimate unit brought it to 65.0%, but the
lanes' worst bin rose to 66.8%, the routed layout broke four limits, and
both stay over 70% with the growth counted; the layout keeps the writer's
padding alone. The routed layout has no violation.

The lanes of the east column send their posteriors to posterior macro 1
over the middle row. With lane 5 wholly east of the east spine, the
global route put those nets in the die's 20 um margin beside bank 5 and
left 27 Metal2 gcell edges one track over. As in the compact derivative,
Metal2 is closed in the margins beside the middle row, and the global
route has no overflow.

The clock tree's leaves are ``buf_2`` cells (section "Power of the
six-lane grade"). The ``core_clk`` root stands at the pin, and an SRAM's
clock is hung early on a tree net only where one lies within 150 um, as in
the grade.

The grid is the grade's script, with 38 ``VDD`` and 39 ``VSS`` TopMetal1
stripes and 770 feed points under the chip's TopMetal2 straps.

The spare islands are the compact derivative's, placed from the registers'
positions: 349 islands of 8 cells, 2,792 cells and 24,696 um2, 1.93% of the
synthesized cell area (run r21). Every register has 6 or more spare logic
gates within 100 um (the farthest register's nearest spare is 91.7 um
away), and every unit reaches 60 or more (the channel store 60, the AHB
slave 105).

Power of the six-lane grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade signed off at 114.6 mW on the sustained workload in run r19.
Over a full window's spacing (3,581 cycles) that is 3.42 uJ, against the
four-lane grade's 3.09 uJ (77.7 mW over 4,770 cycles) for the same
function. Run r21 brought it to 77.5 mW, 2.31 uJ a window. ``make power-breakdown`` splits a sign-off run's figure by class,
by unit, by clock gate and by SRAM (``flow/power_breakdown.py``). It reads
the sign-off's own power table of every instance, the activity that the
sign-off simulated and the routed DEF, and checks that its classes add up
to the sign-off's figures within 0.5%. The clock tree's buffers stand at the top level,
so the script shares each one among the units of the registers and macros
below it, by their count. The workload is the testbench's sustained run:
five full 12-tone windows in 18,740 cycles. The tables give run r19's
figures and those of run r21 (``make power-breakdown POWER_WINDOWS=5
POWER_OUT=FILE`` on each run's sign-off folder).

.. list-table:: Power by class, mW
   :header-rows: 1

   * - Class
     - Run r19
     - Run r21
   * - Clock tree and clock gates
     - 29.39
     - 14.31
   * - Registers
     - 53.02
     - 30.65
   * - Combinational logic
     - 16.02
     - 16.44
   * - SRAM macros
     - 16.20
     - 16.14
   * - Leakage (in the classes above)
     - 0.02
     - 0.02
   * - Total
     - 114.63
     - 77.54

.. list-table:: Power by unit, mW, with the clock tree shared out
   :header-rows: 1

   * - Unit
     - Run r19
     - Run r21
   * - control (AHB slave, sequencer, crossings)
     - 3.93
     - 3.35
   * - input writer
     - 4.90
     - 2.05
   * - sample store, banks 0 to 2 (each)
     - 2.04
     - 2.05
   * - sample store, banks 3 to 5 (each)
     - 0.95
     - 0.95
   * - sample store, the rest
     - 3.03
     - 3.02
   * - posterior store, each macro
     - 3.40
     - 3.41
   * - posterior store, the rest
     - 1.73
     - 1.13
   * - channel store
     - 0.71
     - 0.59
   * - lanes 0 to 5, together
     - 55.27
     - 39.02
   * - accumulator
     - 5.50
     - 3.98
   * - estimate unit, first group divider
     - 3.33
     - 1.01
   * - estimate unit, second group divider
     - 3.03
     - 0.91
   * - estimate unit, CORDIC
     - 5.78
     - 2.52
   * - estimate unit, the rest
     - 7.35
     - 3.11
   * - output stage
     - 4.10
     - 0.89
   * - top level, shared
     - 0.18
     - 0.14

Almost all register power is the clock pin's own: a scan flop takes about
31 fJ a cycle at the typical corner whether or not its data changes, 3.7 uW
at 120 MHz. Of the 11,926 registers, 10,440 (87.5%) stood behind the RTL's
30 clock gates in run r19, but those gates are coarse. Each lane's gate
was open in 79% of the cycles, the accumulator's and the input writer's in
the same, and the estimate unit's work gate, with 2,100 registers behind
it, in 91%. The output stage's 473 registers and the control unit's 610
ran on the free clock.

From the four-lane grade (run r14) to this one the cells grew 1.42 times,
the registers 1.38 times and the clock network 1.82 times, from 16.2 to
29.4 mW. Both trees have about one cell for 5.3 registers (1,616 cells for
8,634 registers, 2,243 for 11,926), with leaves of at most eight
registers, which the Liberty's fanout limit sets, so the cell count grew
with the registers. The power per cell grew from 10.0 to 13.0 uW. The
four-lane tree mixes inverters and buffers: 815 ``inv_4`` at 5.0 uW each,
385 ``buf_8`` at 14.6 uW, 158 ``inv_16`` at 21.8 uW, 136 ``inv_8`` and 65
``buf_16``. At six lanes the tree builder kept to buffers, so that every
register's clock path has the same kind of cells, and sized each cluster's
driver for an 84 ps edge: 1,676 ``buf_8`` at 11.4 uW and 390 ``buf_16`` at
23.7 uW, 28.4 of the 29.4 mW. The gates were not more often open at six
lanes (a lane's gate 0.79 of the cycles, against 0.84 at four lanes). The
longer clock wire (296 mm against 209 mm) is part of the drivers'
switching power above.

A monitor bound into the six-lane testbench counted on the sustained run,
before any fix was made, for each register group the cycles in which its
gate was open and those in which its value is used (18,714 cycles after
reset). The table gives those figures with the power that each item could
recover; this text was written afterwards from that analysis. A register
behind a closed gate saves its clock pin and its share of the tree, about
6.2 uW for a register clocked every cycle with run r19's tree, so the
figures are estimates that overlap: the tree's share shrinks with smaller
leaves, and new gates cost power of their own.

.. list-table:: Recoverable items, run r19's activity
   :header-rows: 1

   * - Item
     - What the run shows
     - Recoverable
   * - Clock tree leaves
     - ``buf_8`` leaves for 84 ps edges where the limit is 0.8 ns
     - 11.1 mW at the clock stage (31.5 to 20.4 mW with ``buf_2`` leaves)
   * - Lanes by pass kind
     - 2,100 registers used only in the last E pass (11.5% of the lane
       gate's open cycles), 1,104 only in M passes (46%), 852 in M and the
       last E pass (58%), 384 in E passes (46%)
     - 13.9 to 14.8 mW
   * - Estimate unit
     - the two group dividers (842 registers, used 20% of the 91%), the
       CORDIC's data (552, 32%), the solve (419, 12%), held sums, phasor,
       model and channel word
     - 7.5 to 9.7 mW
   * - Output stage
     - 459 registers on the free clock used 13.7% of the cycles, and the 96
       of ``gathered`` never read at six lanes
     - 2.5 mW
   * - Input writer
     - gearbox, row slots and beat registers (588) used up to 17% of the
       writer gate's cycles
     - 2.5 mW
   * - Accumulator
     - 414 registers of sums and rows used 12% to 57%
     - 1.1 to 1.2 mW
   * - Posterior store
     - ``write_row_word`` and ``write_row`` (105) on the free clock, used
       37%
     - 0.4 mW
   * - SRAM accesses
     - sample banks at the schedule's fewest (2,736 reads a window), the
       posterior macros at 1,026 reads and 1,368 writes against 882 of each
       needed, the channel store at 684 writes against 171
     - up to 1.7 mW, an upper bound that counts all of the macros' power
       as access energy
   * - Hold buffers
     - 1,874 delay cells at 0.15 ns of hold margin
     - under 0.3 mW
   * - Cells sized down where setup has slack
     - a trial at the clock stage
     - 0.1 mW, for 0.5 ns of setup slack

The figures in mW for the lanes and the estimate unit run from exact
gating (a gate also open for a register's clearing cycle) to holding on the
used loads alone. The unused-cycle toggles of the data paths come to 49 bit toggles a cycle
in the lanes' last-E-pass registers, 32 in the CORDIC and 14 in the first
divider, in cycles whose result nothing reads. There were no narrow
allocations in the workload, so idle lanes cost nothing here.

The fixes were taken largest first, and each acts where the power goes:

* Lanes: 15 clock gates in each lane, under its existing gate, one for
  each group of a pipeline stage's registers that serves one pass kind (M
  passes, E passes, the last E pass, or M and the last E pass). Each gate
  opens on its stage's valid bit and pass kind, and six one-bit flags per
  lane carry the last-E-pass mark down the stages.
* Clock tree: leaves of ``buf_2`` (layout settings), which drive a cluster
  of eight registers with an edge of about 170 ps, well inside the 0.8 ns
  limit.
* Estimate unit: 31 gates, one on each stage of both group dividers, the
  regression's solve registers (open while it solves), each CORDIC stage's
  data (the valid bits stay on the work clock), the held group sums, the
  late prediction, the phasor, and on the free clock the channel word and
  the results.
* Output stage, input writer, posterior store and accumulator: one gate
  over the output stage, gates on the writer's beat, window and gearbox
  registers, on the posterior store's write row and on the accumulator's
  rows and sums. The output stage's ``gathered`` row, never read with rows
  of six, is built only for other slot counts.

Every gate is an instance of the kit's scan-enabled clock gate with its
test enable on ``scan_en`` (``test_mode`` in the posterior store, as its
capture gates), and every enable comes from registers, none from a port.
Only the six-lane build sets the parameters that build them, so the other
levels' netlists are unchanged. A gated register holds its value where the
old RTL loaded one that nothing reads. ``make s1-l6-bad-power`` builds 34
copies of the patched RTL, each with one gate's enable opened a cycle
early, a cycle late or with one term dropped, and requires the S1 test to
fail on each; one copy, with ``pending`` dropped from the output stage's
gate, cannot fail, since ``out_valid`` holds the gate open in every cycle
that has ``pending``, and it is listed as such.

Not taken: the fourth lane stage (114 registers a lane, about 2 mW), whose
block the second stepping's RTL patch must find at its line; narrower
enables for the channel word (first iteration only) and the posterior
write row (not in the last iteration), and dropping the last E pass's
posterior writes and the later M passes' channel-store writes, which the
specification's write schedule keeps although nothing reads them; sizing
cells down where setup has slack (0.1 mW for 0.5 ns in a trial); a lower
hold margin.

The items above overlap and are estimates: the register figure of 6.2 uW
counts the tree's leaves as they were, with ``buf_8``, and the new gates
cost power of their own. The sign-off of run r21 measures the result.

After the fixes
^^^^^^^^^^^^^^^

Run r21 signed off at 77.5 mW on the same workload, period, corner and
parasitics: 32% under run r19, and 25% under the target of 103.1 mW. The
clock tree and gates fell from 29.4 to 14.3 mW and the registers from 53.0
to 30.7 mW; the combinational logic rose from 16.0 to 16.4 mW with the
gates' enables and the longer wires. 11,048 of the 11,866 registers (93.1%)
now stand behind one of 161 clock gates. The SRAMs are as before. A lane
costs 6.5 mW against 9.2, the estimate unit 7.6 mW against 19.5 and the
output stage 0.9 mW against 4.1. The routed trial with the smaller leaves
alone, on the ungated netlist, had given 103.9 mW, so the gates took about
26 mW more and the tree about 11.
