r11: release 1.0
================

A clean checkout of commit 8b45c78 with an empty build folder (a link to an
empty folder under /var/cache) ran ``make signoff``: synthesis, the base
stepping to GDS and its hand-off views, the ECO and the second stepping's
GDS and views, the feed points, then the whole sign-off command on each
level and the project's own checks on each stepping::

   SIGNOFF PASS prase_che: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS prase_che_eco: 31 passed; not applicable: rebuilt, levels, faults

Both record checks compared their figures with ``runs/signoff.csv`` and
passed.

A first such run, at commit c709efe, passed both sign-offs the same way but
stopped in the project's scan check: timing repair had put inverter pairs
on some shift paths, and the chain trace passed only buffers and delay
cells, so it lost all five chains. Commit 8b45c78 lets the trace pass
inverters and count them, and adds a bad input with one inverter. Only the
trace changed between the two commits. The layouts are those of r09 and r10 (the final ECO): the base's
route figures, the ECO's list of misses and the cell counts came out the
same, and the streamed GDS differ only in their time stamps (KLayout's
``strmcmp`` finds no difference).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base stepping
     - Second stepping
   * - setup slack, ``func``, slow
     - +1.110 ns
     - +1.110 ns
   * - hold slack, fast (40 and 60 ps)
     - +0.041 ns
     - +0.070 ns
   * - worst transition (1.2 and 0.8 ns)
     - 1.030 ns
     - 0.753 ns
   * - power, sustained workload
     - 54.5 mW
     - 54.5 mW
   * - static IR drop at the feed points
     - 0.055% (0.66 mV)
     - 0.055% (0.66 mV)
   * - placed cells, cell area
     - 50,983, 845,799 um2
     - 51,015, 846,000 um2
   * - wire length
     - 2.730 m
     - 2.730 m
   * - cells added, resized, moved by the ECO
     -
     - 32, 6, 0

The project's own checks on the same build (``make checks eco-checks``):
no unknown control output after reset (RTL and synthesized netlist), a
shift through all five chains of each stepping's routed netlist with no bit
wrong, hold buffers 377 cells (4,625 um2, 0.55%) in the base and 408 cells
(4,855 um2, 0.57%) after the ECO, ``core_clk`` register skew 0.129 ns slow
and 0.059 ns fast, ``hclk`` 12 ps slow, on routed parasitics. The ECO
netlist is EQUIVALENT to the RTL (registers free) and, register by
register, to the synthesized netlist, which is EQUIVALENT to the RTL.
``make eco-frozen``: no SRAM, register, clock cell or pin changed, 38 cells
added or resized, none moved.

``signoff run --release`` ran on each level, on the build of the first
clean run (commit c709efe, whose sign-off inputs are those of 8b45c78),
side by side with ``-j 2`` each::

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS prase_che: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS prase_che_eco: 31 passed; not applicable: rebuilt, levels, faults

Both reports say ``"release": true``. All figures of the two clean runs'
sign-off reports are equal.

Not in this run: the kit's extra DRC rules (``extra_rules = false``, as a
release of this size runs them) and the density rules. Both final
databases passed the extra rules in r09 and r10. CI (``make ci``) runs a
part of this on every change and is not a release.
