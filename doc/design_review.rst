Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second reading of the plan added cases S1 to
S4. Each case below was worked through by hand against the plan's figures
and the kit's LEF and Liberty data. The last column names the test or run
that covers the case and its state now.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The first core left a 156 um gap beside the middle macro row for 370
       to 460 north-south nets, about 390 usable tracks.
     - serious
     - Utilization counted as the tools count it, which widens the spine to
       about 500 um. Crossing paths registered at the channel ends, first
       accumulator stage at the spine's south mouth, crossing signals listed
       in the specification (section "Floorplan").
     - Trial global route of the first placement (run r03): 16,366
       overflow on the vertical layers, caused by the grid's via arrays
       rather than the spine's width (r04). With split cuts the routed design
       has no overflow and no router marker (r04, r05).
   * - R2
     - The lane channel held 24,270 of 33,400 cells at 66% placement
       density, against the 70% bin cap that the ECO's legalization needs.
     - serious
     - Larger core, lane channel about 480 um at about 40%.
     - First placement (r03): lane channel 45.2%, estimate channel 33.9%,
       worst 40 um bin 62.8%. The floorplan check holds every bin to 70%.
       Both channels are over the plan's 40% and 30%, because the block is
       larger than planned. The ECO of the second stepping placed its 32
       new cells and 6 resized ones with no other cell moved (r10, r11).
   * - R3
     - The plan counted 52% over the core less the macros, which the tools
       read as 74%.
     - serious
     - Utilization is cells plus macros over the core.
     - Floorplan check, which computes utilization from cell, macro and core
       areas: 51.95% (r03).
   * - R4
     - A single-tone window put 12 symbols into one group. At a 200 Hz
       offset the group sum kept 19% of its magnitude.
     - serious
     - A group is one symbol's tones within one resource block, from the
       descriptor, at most 256 groups a window.
     - Testbench run ``narrow_short`` (single-tone BPSK, 3-tone and 6-tone
       QPSK) against the model. Passes.
   * - R5
     - A window starting between register writes ran with a mixed
       configuration.
     - serious
     - One-word descriptor, two-entry queue, taken at the first beat,
       ``in_ready`` low with none pending.
     - Testbench run ``descriptors``. Passes.
   * - R6
     - At three lanes the posteriors of one cycle spanned two words of the
       single-port posterior store.
     - serious
     - Rows of four slots and sub-beats for two and three lanes. Five and
       six lanes are not built.
     - ``make bench-lanes3``: every output matches the model, but three
       lanes run at the two-lane rate, so the throughput and latency limits
       for three lanes fail, and the ``core_reset`` run's cycle limit is
       exceeded. Five and six lanes are open: elaboration stops with an
       error. The block is built with two lanes (r02).
   * - R7
     - A transfer in the first ``hclk`` cycle after ``hresetn`` was answered
       and dropped.
     - serious
     - The slave is reset by ``hresetn`` directly.
     - Testbench run ``fabric_reset``. Passes.
   * - R8
     - A reset of one domain left the toggle handshakes half cleared.
     - serious
     - Each reset synchronized into both domains, both ends cleared, queue
       flushed, ``REPUSH`` status.
     - Testbench runs ``core_reset``, ``fabric_reset``,
       ``reset_lengths``. Pass.
   * - R9
     - The first M pass could read a bank in the cycle of the writer's last
       write.
     - minor
     - The window starts after the writer's last row.
     - Assertion in the sample store that no pair is read and written in
       one cycle, active in every testbench run.
   * - R10
     - Padding elements of a partly filled beat entered the sums.
     - minor
     - Slots carry a valid bit from the descriptor's length.
     - Testbench run ``narrow_short`` with the ``short`` case. Passes.
   * - R11
     - Window markers out of order wrapped the address or stalled the front
       end.
     - minor
     - The beat count ends a window, bad windows are dropped and reported.
     - Testbench run ``markers``. Passes.
   * - R12
     - The SRAM read budget used a plain flop's setup.
     - minor
     - 0.95 ns left after the scan flop's 0.34 ns setup, capture register at
       the macro pins.
     - Routed timing: the SRAM read path has 1.16 ns of slack with the SRAM
       clocks 0.26 to 0.41 ns early, and hold into the SRAM inputs 0.057 ns
       (r04).
   * - R13
     - Die and core can't both be 1.6:1.
     - minor
     - The die is 1.6:1, the core 20 um inside it.
     - Floorplan check: core 1.600:1 (r03).
   * - S1
     - Data groups have no pilot, so the first M pass gives them a channel
       of 0/0 and their LLRs stay 0 for good.
     - serious
     - A group without a reference takes the fitted channel (amplitude and
       fitted phase of its symbol) from the phasor generator.
     - Model and testbench runs with pilots in whole symbols only
       (``sustained``, ``narrow_short``) and the ``nopilot`` case
       (``numerics``). Pass.
   * - S2
     - An asynchronous clear of one domain's handshake end reached flops
       that the other domain samples, so a torn descriptor or a late
       ``in_ready`` could follow.
     - serious
     - Assertion and release synchronized into the other domain and applied
       as a synchronous clear, toggles one stage longer than the reset
       path.
     - Testbench run ``reset_lengths`` passes. The crossing check of the
       sign-off run found the configuration without crossing entries (r05);
       the entries were added after it.
   * - S3
     - After a broken window the pairing of windows and descriptors could
       slip by one for good.
     - serious
     - Each descriptor carries the expected tag, a second ``in_first`` starts
       a new window, tags are compared as serial numbers.
     - Testbench run ``markers``. Passes.
   * - S4
     - A commit just after a core reset was answered OKAY and lost, and the
       tracker hung.
     - serious
     - ERROR while the core is in reset as ``hclk`` sees it; ``REPUSH`` set
       on the release.
     - Testbench run ``core_reset``. Passes.
