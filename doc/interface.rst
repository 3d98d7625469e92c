Prase-CHE interface
===================

This document gives everything that can be seen at the ports and registers of
``prase_che``. A testbench can be written from it alone, together with the
numerics in the specification (section "Numerics"). All buses are little
endian and signed values are two's complement.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 120 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 50 MHz, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, asserted asynchronously and released
       synchronously to ``hclk`` by the fabric
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5
     - shift clock
     - scan chains 0 to 4; ``scan_out`` reads 0 in the RTL
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - ``core_clk``
     - a beat moves on a rising edge where both are 1
   * - ``in_data``
     - in
     - 96
     - ``core_clk``
     - four elements; element ``k`` has I in bits ``24k+11:24k`` and Q in
       bits ``24k+23:24k+12``, 12 bits each
   * - ``in_pilot``
     - in
     - 4
     - ``core_clk``
     - bit ``k`` marks element ``k`` as a pilot
   * - ``in_first``, ``in_last``
     - in
     - 1
     - ``core_clk``
     - first and last beat of a window
   * - ``in_tag``
     - in
     - 8
     - ``core_clk``
     - window tag, read on the first beat
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - one output beat, no back pressure
   * - ``out_llr``
     - out
     - 64
     - ``core_clk``
     - four LLR pairs; slot ``k`` has the I LLR in bits ``16k+7:16k`` and
       the Q LLR in bits ``16k+15:16k+8``, 8 bits each
   * - ``out_first``, ``out_last``
     - out
     - 1
     - ``core_clk``
     - first and last beat of a window
   * - ``out_tag``
     - out
     - 8
     - ``core_clk``
     - the window's tag, on every beat
   * - ``out_offset``, ``out_rate``, ``out_snr``
     - out
     - 16
     - ``core_clk``
     - window results, valid with ``out_last``, held until the next
       window's last beat or until ``core_rst_n`` clears them to 0
   * - ``ahb_*``
     - in, out
     - AMBA 3 AHB-Lite
     - ``hclk``
     - 32-bit slave with a 12-bit address, and ``ahb_irq``

Every output changes only on a rising edge of its clock, with one
exception: asserting ``core_rst_n`` clears ``in_ready`` and the ``out_``
ports at once, at any point of the ``core_clk`` cycle. No output depends
combinationally on an input.

Window input
------------

A window is a sequence of beats from one beat with ``in_first`` to one
beat with ``in_last``. It carries ``L`` elements, element ``e`` being
element ``e mod 4`` of beat ``e / 4``. ``L`` comes from the descriptor, so
a window has ``ceil(L/4)`` beats and the last beat may be partly filled. Its
unused elements are ignored. ``in_first`` and ``in_last`` are both set on
the beat of a one-beat window.

Each window needs a descriptor, pushed earlier through the ``DESC``
register. The tracker holds up to two. The descriptor is taken when the
window's first beat is accepted.

``in_ready`` is a register, and it is 0 in these cases:

* the core is in reset (``core_rst_n`` low, or fewer than three
  ``core_clk`` edges since its release);
* no window is open and no descriptor is pending;
* the next beat would be the window's last by count (for a one-beat
  window, its only beat), until the engine has finished the previous
  window and the writer has written the rows of the earlier beats;
* the writer's row buffer is full, which happens only with allocations of
  fewer than 12 tones, where one beat makes up to four rows;
* for up to seven cycles after a first beat is accepted, and for one cycle
  after a window's last beat is accepted;
* while an accepted first beat waits for a descriptor (cause 5 below) or
  for the engine (section "Latency and throughput").

Otherwise it is 1. In one case it is 1 where the list above gives 0:
after a beat with ``in_last`` that comes before the count is complete
(cause 2 below), it can read 1 for one cycle within the next four cycles,
whatever is pending. A beat taken then is discarded, waits for a
descriptor, or, as a one-beat window's beat, waits for the engine.

Beats that arrive while no window is open and that don't carry
``in_first`` are accepted and discarded.

Window markers and tags
~~~~~~~~~~~~~~~~~~~~~~~

The beat count, not ``in_last``, ends a window. A window is dropped, and
reported with a cause in ``ERRINFO``, in these cases:

.. list-table::
   :header-rows: 1

   * - Cause
     - Case
     - What follows
   * - 1 missing last
     - the beat that completes the count has no ``in_last``
     - beats are discarded up to the next ``in_first``
   * - 2 early last
     - ``in_last`` comes before the count is complete
     - beats are discarded up to the next ``in_first``
   * - 3 second first
     - ``in_first`` comes before the count is complete
     - the beat with ``in_first`` starts the next window
   * - 4 tag behind
     - the first beat's ``in_tag`` is behind the descriptor's tag
     - the window is discarded up to the next ``in_first``, and the
       descriptor stays at the head of the queue
   * - 5 tag ahead
     - the first beat's ``in_tag`` is ahead of the descriptor's tag
     - the descriptor is discarded, and the same beat is compared with the
       next descriptor (or waits, with ``in_ready`` low, for one)

Tags are compared as 8-bit serial numbers. With ``d = (in_tag - tag) mod
256``, the window is ahead when ``d`` is 1 to 127 and behind when ``d`` is
128 to 255. A dropped window consumes its descriptor (causes 1, 2 and 3).
For cause 3 the new window is checked against the next descriptor as any
first beat is. So a lost tail costs exactly one window, and the pairing of
windows and descriptors is restored by the tags after a missing window or
descriptor.

A drop is reported a few cycles after the beat that causes it, or, for a
beat that completes the count, once the engine is free.

Output
------

Outputs appear only for windows that ran. One beat leaves per row of the
final E pass, rows in order. A row holds the elements of one group (see
the specification, section "Rows and groups"): for 12-tone windows each
beat holds four consecutive elements, as on the input. For 6-tone windows
a group takes two beats (four elements, then two), and for 3-tone and
single-tone windows one beat each, with the group's elements in the
lowest slots. Unused slots carry LLR 0.

``out_first`` marks the window's first beat and ``out_last`` its last.
The last beat comes up to 64 cycles after the one before it, because it
waits for the SNR. ``out_offset``, ``out_rate`` and ``out_snr`` are valid
with ``out_last`` and hold until the next window's last beat or a core
reset.

Latency and throughput
----------------------

The window latency counts from the rising edge that accepts a window's last
beat to the rising edge that samples its first output beat, one edge after
``out_valid`` rises. It depends only on the descriptor, except in two cases:

* A one-beat window's beat can be accepted while the engine still runs the
  window before it: when the beat ends the open window early (cause 3),
  when it follows a tag-ahead drop of a longer window's descriptor
  (cause 5), or when it is accepted in that cycle after an early last
  (section "Window input"). The beat waits in the writer until
  the engine is free, so its latency also includes the rest of the running
  window and can exceed the full window's limit below.
* With the engine idle, a one-beat window whose beat ends the open window
  early (cause 3) comes one cycle later than its descriptor alone gives.

For a full window of 2,048 elements, 12 tones and four iterations the
latency must be at most ``16384/LANES + 400`` cycles, 4,496 with four
lanes.

With full windows offered back to back, consecutive windows start (their
last beats are accepted) at most ``16384/LANES + 904`` cycles apart, 5,000
with four lanes.

Registers
---------

The slave answers 32-bit transfers (``ahb_hsize`` = 2) at word addresses.
A transfer of another size, or to an address not listed, gets the two-cycle
ERROR response and has no effect. Writes to read-only fields are ignored.
Reads of write-only fields return the value shown. Bits not listed read 0
and ignore writes. A transfer can start in the first ``hclk`` cycle after
``hresetn`` is released and is taken.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50434845
     - constant
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] interrupt on ``RESULT``, [1] on ``ERROR``, [2] on ``REPUSH``,
       [3] on ``OVERRUN``
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0x20
     - [0] ``RESULT``, a result arrived (W1C); [1] ``ERROR``, a window or
       descriptor was dropped (W1C); [2] ``REPUSH``, the core was reset and
       the queue is empty (W1C); [3] ``OVERRUN``, a result arrived while
       ``RESULT`` was set, or a report was lost (W1C), in which case it is set
       once the report that was in flight has crossed and been acknowledged,
       without waiting for another report; [5:4] ``CREDITS``,
       free queue entries (RO); [6] ``CORE_RESET``, the core is in reset
       (RO); [7] ``BUSY``, the engine is processing a window (RO)
   * - 0x00C
     - ``DESC``
     - WO, RO
     - 0
     - write: commit one descriptor; read: the last committed descriptor
   * - 0x010
     - ``RES0``
     - RO
     - 0
     - [15:0] offset, [31:16] rate of the last result. A read also copies
       the result's other fields into ``RES1``
   * - 0x014
     - ``RES1``
     - RO
     - 0
     - [15:0] SNR, [23:16] tag, [31:24] results that have reached ``RES0``
       since the fabric reset, modulo 256, as copied by the last read of
       ``RES0``
   * - 0x018
     - ``ERRINFO``
     - RO
     - 0
     - [7:0] the last drop's tag: the dropped window's ``in_tag`` (causes 1
       to 4) or the dropped descriptor's tag (cause 5); [10:8] its cause;
       [23:16] count of drops

``ahb_irq`` is 1 while any ``STATUS`` bit from 0 to 3 is set together with
its ``CTRL`` enable. It is driven from a register.

``BUSY`` and ``CORE_RESET`` reach ``hclk`` through two-flop synchronizers,
so each follows the core up to three ``hclk`` cycles late. ``BUSY`` reads
0 for the first two ``hclk`` cycles after ``hresetn`` is released.
``hresetn`` does not clear the synchronizer of ``CORE_RESET``, so it shows
the core's state from the first cycle after the release.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - ``length_m1``
     - ``L - 1``, with ``L`` from 1 to 2,048 elements
   * - 12:11
     - ``tones``
     - tones per group: 0 for 12, 1 for 6, 2 for 3, 3 for 1
   * - 15:13
     - ``span_m1``
     - groups per symbol minus 1 (resource blocks of the allocation)
   * - 16
     - ``bpsk``
     - 1 for BPSK, 0 for QPSK
   * - 18:17
     - ``iterations_m1``
     - iterations minus 1
   * - 22:19
     - ``llr_shift``
     - LLR scaling, see the specification
   * - 23
     - reserved
     - written as 0
   * - 31:24
     - ``tag``
     - the window's expected ``in_tag``

A write to ``DESC`` is decided in the third cycle of its data phase, or
later while the previous commit is still crossing. It is answered with
ERROR, and nothing is queued, when ``CREDITS`` is 0, when the descriptor
needs more than 256 groups (``ceil(L/tones) > 256``), or when the core is
in reset: ``core_rst_n`` fell before the ``hclk`` edge that samples the
write's address, or it is still low, or its release has not yet reached
``hclk``. Otherwise the write is answered OKAY, which commits it. OKAY
comes after 3 wait states, ERROR after 3 wait states and the two-cycle
ERROR response, and either answer within 8 wait states. ``CREDITS`` falls
by one at the commit and rises by one when the core takes the descriptor
or drops it. A read of ``DESC`` returns the last committed descriptor.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A descriptor commit in the same cycle as a window's first beat
     - The beat sees the queue as it was before the commit. If the queue was
       empty, ``in_ready`` stays low until the descriptor has crossed, and
       the window then takes it.
   * - A descriptor commit while a window runs
     - The running window keeps its own descriptor. The new one waits in
       the queue.
   * - A read of ``RES0`` in the cycle a new result arrives
     - The read returns the previous result and copies its other fields to
       ``RES1``. The new result is in ``RES0`` from the next cycle.
   * - Reading ``RES0`` then ``RES1`` across a new result
     - ``RES1`` still returns the fields of the result that ``RES0``
       returned.
   * - A W1C of ``RESULT`` and ``OVERRUN`` in the cycle a new result
       arrives
     - ``RESULT`` stays set, and ``OVERRUN`` is set if ``RESULT`` was set
       before the write.
   * - A result arriving while ``RESULT`` is set
     - ``RES0`` is replaced and ``OVERRUN`` is set.
   * - ``core_rst_n`` asserted during a beat transfer
     - The beat is not taken (``in_ready`` falls with the reset). The open
       window and both queued descriptors are lost, and ``REPUSH`` is set
       once the core side is released.
   * - ``core_rst_n`` asserted while ``out_valid`` beats leave
     - ``out_valid`` falls at once. The window is lost and no result is
       reported.
   * - A ``DESC`` write while ``core_rst_n`` is low, or before the release
       has reached ``hclk``, including a write in the first cycle after
       ``hresetn`` is released
     - ERROR, nothing queued. ``CORE_RESET`` reads 1 over the same span,
       from at most three ``hclk`` cycles after ``core_rst_n`` falls.
   * - ``core_rst_n`` falls during a ``DESC`` write's data phase, after
       the ``hclk`` edge that sampled its address
     - The write may be answered OKAY or ERROR. A descriptor answered OKAY
       is lost with the core's queue, and ``REPUSH`` is set once the
       release has reached ``hclk``.
   * - ``hresetn`` asserted while windows run or load
     - Each window completes on the ``out_`` ports. The reports (result or
       drop) of the windows that the core is running or loading at the
       reset are not made on AHB. Every later window's result and drop is
       reported. Queued descriptors are flushed, so the next window waits
       with ``in_ready`` low for a new descriptor.
   * - A first beat accepted at one of the three ``core_clk`` rising edges
       before ``hresetn`` falls or the three after it
     - The window takes the queued descriptor, and is then loading at the
       reset, or waits for a new descriptor. The outcome is free. An
       earlier first beat takes the descriptor, and a later one waits.
   * - ``hresetn`` asserted while a commit crosses
     - The commit is lost, whatever phase it has reached, except as in the
       next row. The core never takes a partly cleared descriptor.
   * - ``hresetn`` asserted while a commit crosses and a first beat waits
       for that descriptor
     - Up to one core cycle after the write's OKAY the commit is lost and
       the beat waits; from four core cycles after it the beat takes the
       descriptor and its window is loading at the reset; in between the
       outcome is free.

Resets
------

Both resets are asserted asynchronously. Each must stay low for at least
8 ``hclk`` cycles and 20 ``core_clk`` cycles (167 ns), with both clocks
running, so that every synchronizer in both domains sees it.

After ``core_rst_n`` alone, the core domain returns to its reset state: no
window, empty queue, both sample pairs free, ``in_ready`` and every
``out_`` port 0 (``out_offset``, ``out_rate`` and ``out_snr`` included).
The registers keep their values, ``CREDITS`` returns to 2, and ``REPUSH``
is set when the release reaches ``hclk``. If ``core_rst_n`` stays high for
less than four ``hclk`` cycles (80 ns) between two pulses, ``REPUSH`` may be
set only once, after the second release.

After ``hresetn`` alone, every register returns to its reset value and the
queue is flushed. The core finishes the window that it is running and the
window that it is loading, since both took their descriptors at their first
beats, but reports neither window's result or drop on AHB. It then waits
for a new descriptor. A fabric reset alone does not set ``REPUSH``.

After both resets, released in either order, ``REPUSH`` may read 0 or 1.

In ``test_mode`` the reset synchronizers pass their reset input straight
through.

Second stepping of the four-lane grade
--------------------------------------

The four-lane grade has a second stepping, ``prase_che_l4_eco``, made by a
metal-only change on spare cells. Its ports, timing and numerics are those
of the first stepping except in three points.

* A pilot element's LLR pair leaves as (0, 0), which the decoder takes as an
  erasure. Data elements keep their LLRs, and ``out_offset``, ``out_rate``
  and ``out_snr`` are unchanged. The pilot's stored posterior becomes 0 as
  well, but no M pass reads it, because a pilot slot always takes the
  reference (127, 0). So the second stepping's cases differ from the first
  stepping's only in the pilot pairs, and every window result is the same.
* The drop count in ``ERRINFO`` [23:16] stops at 255 instead of wrapping to
  0. The tag and cause fields still follow every drop, and a fabric reset
  clears the count as before.
* A read-only ``REVISION`` register at 0x01C reads 1.

Software tells the steppings apart by a read of 0x01C:

.. list-table::
   :header-rows: 1

   * - Stepping
     - Read of 0x01C
     - Write to 0x01C
   * - first (and the two-lane block)
     - two-cycle ERROR response
     - two-cycle ERROR response, no effect
   * - second
     - OKAY, 0x00000001
     - OKAY, ignored

From 0x020 up, and at any address that is not a multiple of 4, both
steppings answer with the ERROR response.
