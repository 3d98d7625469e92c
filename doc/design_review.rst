Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second reading of the plan added cases S1 to
S4. Each case below was worked through by hand against the plan's figures
and the kit's LEF and Liberty data. The last column names the test or run
that covers the case and its state now. Cases G1 onward are from a review
of the four-lane grade's floorplan and clock plan, worked on its floorplan
and first placement. Cases E1 onward are from a review of the grade's
spare-cell plan and second stepping, worked on its routed layout and the
first ECO netlist of run r15. The final ECO differs from that one only in
where REVISION's constant 1 comes from (E2); the gate-level simulations of
E6 and E7 were not repeated on it, and its equivalence runs stand for it.
Cases C1 to C3 are from a review of the compact derivative's job on paper,
before its plan, and were answered by the plan and its trial placements.
Cases D1 onward are from an independent review of the derivative's fixed
plan on its routed layout of run r17, worked from the plan, the settings
and the layout's files alone.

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
   * - G1
     - The plan counts 277 wires through the spine's middle segment. In the
       grade's first placement 652 nets have pins both south and north of
       the middle row (750 in a global route), because lane 0, the writer
       and the sequencer spread into the spine. The spine's 1,765 tracks a
       layer keep 794 on Metal2 and 1,500 on Metal4 after the router's
       adjustments, so about 2,300 tracks take the 750 nets.
     - minor
     - The plan's count is replaced by the placed one. The capacity holds,
       so no setting changes. A global route of the placement in the open
       tool with the flow's adjustments has no overflow, and the lane and
       estimate channels carry at most 715 and 492 nets across the cuts
       measured, against 1,314 and 883 tracks a layer.
     - The grade's layout (run r12): no overflow in the router's global
       route and none in the open router's with the same adjustments, which
       counts 351 wires against 794 tracks on Metal2 and 313 against 1,500
       on Metal4 across the middle row (``make l4-global-route-figures``),
       and no router violation. Passes.
   * - G2
     - The plan puts lanes 0 and 1 under the west banks and lanes 2 and 3
       under the east ones. The lane channel under one bank column has
       784.48 x 511.88 = 401,560 um2 of rows. Lanes 0 and 1 with the writer
       need 309,167 um2 there (77.0%), lanes 2 and 3 with the output stage
       286,342 um2 (71.3%), both over the 70% bin limit before any repair.
       The placer put lanes 1 and 2 mostly in the spine's part of the
       channel, and about 55,600 um2 of them in the spine's south segment.
     - minor
     - The plan lays the lanes in order from west to east across the whole
       channel, with lanes 1 and 2 across the spine, and sets no region for
       them. Placed that way the worst bin is 66.0%, and every lane's
       inputs keep at least 1.29 ns of slack (G5).
     - Floorplan check on the grade's first placement, worst bin 66.0%.
       Passes.
   * - G3
     - Estimate outputs into four lanes at the slow corner. Each bit of
       ``h_e`` ends at four lane pins, the farthest 1,708 um (x plus y) from
       the channel store's mux in the estimate channel, and the mux select
       fans out to 32 cells. Each bit of ``config_window`` ends at six pins,
       the farthest 1,034 um from the sequencer. With the placement's wire
       estimates, ideal clocks, 0.25 ns uncertainty and 5% OCV, the worst
       ``h_e`` path reaches lane 1 at 5.02 ns with 2.53 ns of slack (lanes
       0, 2 and 3 have 2.92, 3.43 and 3.11 ns), and ``config_window`` has
       5.98 ns.
     - none
     - The case does not fail. The tree's skew of about 0.13 ns takes a
       small part of the slack.
     - Sign-off of the routed grade (r12): setup slack +0.799 ns at the slow
       corner on the whole block. Passes.
   * - G4
     - The plan has every spine crossing registered at both ends. ``h_e`` is
       a mux of the captured word and ``h_model``, and ``lane_post`` a slot
       mux after the posterior capture, so 96 of the listed wires cross the
       spine from logic. On the placement the posterior path (select
       ``sub_row``) reaches lane 0 at 4.81 ns with 2.83 ns of slack, and
       ``h_e`` as in G3.
     - minor
     - The plan's table says which crossings leave a mux rather than a
       register (specification, "Floorplan of the grade"). The slack is over
       2.5 ns, so the RTL stays as it is.
     - Sign-off of the routed grade (r12), +0.799 ns worst setup slack.
       Passes.
   * - G5
     - SRAM reads in the grade. The capture registers of the five 512x64
       macros sit within 45 um of their pins (one bit of bank 2 at 118 um),
       and the read path keeps 0.854 ns for skew after 0.14 ns of wire and
       buffer at the slow corner, with ideal clocks and no SRAM clock lead,
       in line with the plan's 0.95 ns. The channel store's capture
       registers lie up to 763 um from its pins, which the 256x64 macro's
       5.43 ns read covers with 1.88 ns of slack. The four-lane slot select
       is 120 ``a22oi`` cells, as with two lanes, and the captured rows
       reach every lane with at least 3.19 ns of slack, except lane 3 at
       1.29 ns through ``row_word[121]``, which also drives the scan-out
       wire of chain 3 (0.43 pF, 2.57 ns slew until the clock stage's
       repair).
     - none
     - The case does not fail. In the grade only the posterior store's
       clock is hung early (specification, "Floorplan of the grade"), so
       the other SRAMs' reads have no lead.
     - Sign-off of the routed grade (r12), +0.799 ns worst setup slack.
       Passes.
   * - G6
     - Hold into the SRAM inputs with 60 ps. With ideal clocks and no lead,
       219 of the 407 timed input pins miss hold at the fast corner (worst
       by 0.294 ns, the channel store's ``A_DIN``) and 222 at the slow
       corner (worst by 0.693 ns). The lead is 0.30 to 0.37 ns slow but only
       about 0.08 ns fast (two-lane routed block, SRAM clock at 0.584 ns
       against 0.665 ns at the launching register). With those leads 229
       pins are short of the flow's 0.1 ns repair margin, by at most
       0.31 ns fast and 0.49 ns slow.
     - none
     - One ``sg13g2_dlygate4sd3_1`` (0.32 ns fast, 0.71 ns slow) per pin
       covers both corners, about 230 cells or 3,700 um2, 0.36% of the cell
       area against the 10% limit. This is an estimate from the placement,
       not from a built tree.
     - Sign-off of the routed grade (r12): hold slack +0.078 ns with 60 ps
       at the fast corner. Hold buffers 713 cells, 8,669 um2, 0.76% of the
       cell area (``make l4-grade-checks``), more than this estimate
       because repair also covers register-to-register paths. Passes.
   * - G7
     - Pins of the grade. The edges carry 112 (west), 123 (east), 89
       (north) and 14 (south) ports at the two-lane pitch of 0.84 um (two
       Metal3 tracks) and 0.96 um (two Metal2 tracks). Their spans of
       199.08, 132.72, 632.64 and 631.68 um lie inside the grade's regions
       of 511.88 um (lane channel mouths) and 807.36 um (spine), centred
       within 0.18 um and shifted by 35, -44, 181 and 182 tracks, with every
       pin on a track.
     - none
     - The case does not fail.
     - Floorplan check on the grade's placement: sides, and order and
       spacing against the two-lane floorplan (check ``pin_order``, r12).
       Passes.
   * - E1
     - Reach of the spares to the registers that a fix touches. The reach
       check counts the spare gates within 100 um of any register of a
       unit, so a unit that spans several grid cells passes while most of
       its registers are far from every island. On the routed grade 22% (AHB
       slave) to 77% (sample store wrapper) of a unit's registers, and 41% to
       62% of each lane's, have no spare gate within 100 um, and the farthest
       lie 170 to 303 um from one. The stepping met this at once. Lane 3's 16
       ``decision_llr`` registers have no spare gate within 100 um (the
       nearest is 166 um away, in island r2c8), so its NOR2 and inverter
       drive 184 and 200 um of new wire, while lanes 0 to 2 each find a whole
       island within 100 um. The weakest band is the lane channel's upper
       part, between the r2 islands at y = 553 um and the middle macro row,
       which has no island row. The specification's 155 um is half a grid
       cell's diagonal. Reach is Manhattan, for which the figure is 220 um.
     - minor
     - Measure reach per register, as the share of a unit's registers with
       a set number of spare logic gates within 100 um, and fail on that
       share. An island row in the lane channel's upper band (about y =
       690 um), or a closer pitch there, would bring lane 3's group and the
       lanes' upper registers within reach. The specification should give
       the Manhattan figure. This stepping needs no change, since its wires
       meet timing (E3, E4).
     - ECO run r15, ``spare_reach.txt`` of the routed grade (``make
       l4-spare-reach`` passes) and ``spares_used.txt``. The shares per
       register were counted again from the routed DEF with the check's own
       distance rule. No check covers them.
   * - E2
     - Gates of the three changes against the islands near their
       registers. The pilot change takes a NOR2 and an inverter in each lane
       (the pass flag's existing inverted net is reused), 8 gates in four
       islands. The drop count takes 4 NAND2, 3 NOR2, an AND2 and an
       inverter from islands r4c6 and r4c6_1, and REVISION a constant 1 and
       an AND2 (r5c6_1), so 19 of the 1,155 gates are used. The constant
       first came from a spare tie-high 170 um from the decode gate; the
       sign-off counted that cell, which had no connection before the ECO,
       as an added cell, so the ECO now takes the 1 from a spare NAND2 whose
       inputs stay tied low. The 30 spare gates within 100 um of
       ``err_count`` hold only 4 NAND2, and the count used all of them. The
       AHB slave's 60 gates in reach (four islands) include 8 buffers and 4
       tie-high cells, so it reaches 48 logic gates, short of the 50-gate
       aim, and only 8 NAND2 and 8 NOR2 among them.
     - minor
     - The reach check now prints the logic gates (without buffers and tie
       cells) beside the gates, and the share of each unit's registers with
       a spare in reach, and the specification's table gives both. It still
       passes on all spare gates, so the AHB slave's 48 logic gates stand
       as a listed weakness. A third island at the spine points beside the
       AHB slave (r4c6, r5c6) would need a new layout and was not built.
     - ECO run r15, ``spares_used.txt`` and ``spares.rpt``, counted again by
       cell type from the routed DEF; ``make l4-spare-reach``. No check
       holds the mix or the logic gates alone.
   * - E3
     - Pilot flag to the LLR registers. In each lane the path runs from the
       stage-3 register ``sum_pilot`` through the spare NOR2 and inverter
       and three or four existing cells to ``decision_llr``. At the slow
       corner against the 8.333 ns ``core_clk`` it arrives at 4.330, 4.321,
       4.399 and 4.797 ns in lanes 0 to 3, with 5.320, 5.305, 5.245 and
       4.894 ns of setup slack. At the fast corner with 60 ps of hold
       uncertainty the shortest path (the NOR2, in lanes 0 and 2 the
       inverter, and one or two existing gates) keeps 0.493, 0.467, 0.505
       and 0.505 ns of hold slack.
       The worst setup path through the new gates starts at ``sum_pass_e``
       instead (lane 3, 3.93 ns of slack).
     - none found
     - None needed.
     - ECO run r15, ``eco_paths.rpt`` (worst paths through each spare) and
       ``figures.txt`` (setup WNS 0.744 ns). The paths from ``sum_pilot``
       were traced with the open-source timer on copies of the ECO netlist
       and SPEF with the grade's two constraint files. Passes.
   * - E4
     - Wires of the ECO. The touched nets add at most 25 ps of wire delay at
       the slow corner (lane 0's ``sum_pilot``, 705 um before and 868 um
       after, since its register sits above bank 2), and no new net more
       than 3 ps. The longest new net is ``eco_lane3_pass_data_n`` at
       200 um, and lane 2's ``sum_pilot`` grows most, from 93 to 550 um.
       Every path through a touched net keeps at least 0.209 ns of hold
       slack at the fast corner (``err_count`` to a scan data pin). The
       worst slew is 0.537 ns at ``spare_r2c8_11/A``, on lane 3's inverted
       pass flag ``_02940_``, which one ``sg13g2_inv_1`` now drives over
       436 um instead of 92 um (0.209 ns before). It is the layout's worst
       slew after the ECO (0.52 ns before it) and keeps 0.26 ns to the
       0.8 ns limit. Lane 2's ``sum_pilot`` goes from 0.108 to 0.518 ns.
       Three nets now carry exactly the Liberty's fanout of 8 (``_02940_``
       of lanes 0 and 2, ``net2400`` of lane 1).
     - none found
     - None needed for this stepping. A later ECO can add a load to the
       three nets at fanout 8 only behind a buffer.
     - ECO run r15, ``nets_rerouted.txt``, ``limits.rpt`` (no violator) and
       both routed DEFs for the lengths. Slews, fanouts and wire delays from
       the open-source timer on copies of both routed netlists and SPEFs.
       Passes.
   * - E5
     - The run's own record can't show the margins of E4.
       ``eco_paths.rpt`` is written without slew, capacitance or fanout
       columns, and ``limits.rpt`` lists violators only, so it is empty. A
       slew of 0.79 ns on an ECO net would leave the record exactly as it
       is.
     - minor
     - Fixed: ``eco_paths.rpt`` is written with the slew, capacitance and
       fanout fields, and ``nets_touched.rpt`` gives each touched net's
       load count and worst slew.
     - ECO run r15, ``eco_paths.rpt`` and ``nets_touched.rpt`` (worst
       0.537 ns, on lane 3's ``_02940_``).
   * - E6
     - REVISION through the ECO netlist's gates. The legal decode
       ``_0566_`` (``nand4``) had input A on ``_0016_``, the ``or3`` term
       that is low only at word address 7. A now sits on the spare
       constant 1 (first a tie-high, now a tied spare NAND2, see E2), so word 7
       is legal, and ``_0016_`` instead gates the term
       of ``_0846_/A2`` (``a21oi``) through the spare AND2, which makes
       ``ahb_hrdata[0]`` 1 there. Simulated on the slave's 199 registers and
       720 gates, a word read of 0x01C gives OKAY and 0x00000001, and a
       write of 0xFFFFFFFF to it gives OKAY and changes no register (the
       next read still gives 1). A read of 0x018 gives ERRINFO. 0x020, a
       halfword or byte access to 0x01C, 0x01D, 0x03C, 0x11C and 0x81C give
       the two-cycle ERROR, as the base netlist does for all of these but
       the word read and write of 0x01C. At word 7 the other 31 read bits
       are 0 for 256 random register states per size and direction, and
       over all 4,096 addresses, eight sizes and both directions every slave
       register's next value equals the base netlist's except at word 7. So
       synthesis left no don't-care at address 7 for the ECO to expose.
     - none found
     - None needed.
     - Gate-level simulation of the slave from both routed netlists
       (read-only script). Equivalence logs of run r15: ``eco`` (replace
       mode against the patched RTL) and ``eco_paired`` (register by
       register against the stepping's synthesis) equivalent, with
       ``synth_rtl`` (that synthesis against the patched RTL) equivalent.
       The direct check ``eco_rtl`` was inconclusive (unmatched registers)
       in run r15. With the registers that reset to 1 named in the
       reference it is equivalent, and ``make l4-eco-checks`` requires it
       (``tools/README.rst``). Passes.
   * - E7
     - Drop count at 254, 255 and 256 through the ECO gates. The four NAND2,
       two NOR2 and the AND2 form ``full`` from the eight count bits, the
       spare NOR2 takes the enable's complement ``_0045_`` and ``full``
       into ``_0611_/A``, and the spare inverter drives ``_0610_/B``. After
       253 drops, a drop in the cycle of an ERRINFO read returns the old
       word 0x00FD04FD (count 253) and leaves the count at 254. After the
       255th drop ERRINFO reads 0x00FF03B2. A 256th drop in the cycle of a
       read returns 0x00FF03B2 and leaves the count at 255 with the new tag
       0xC3 and cause 4, and after 300 drops the word is 0x00FF043B, where
       the base netlist reads 0x000004C3 and then a count of 44. Every count
       from 0 to 255 with each of the eight causes and with the report
       valid or not gives the held count (4,096 cases).
     - none found
     - None needed.
     - Gate-level simulation of the slave from both routed netlists. The
       stepping bench (``make stepping-bench``, 305 drops) on the RTL and
       the equivalence logs of E6. Passes.
   * - E8
     - A pilot element's posterior is 0 on the second stepping. The
       posterior store's read word goes only to the lanes' ``post`` inputs,
       and a lane takes ``post`` only for a data slot after the first
       iteration, because ``sample.pilot`` selects the reference (127, 0)
       first. ``post_new`` goes only to the posterior store, and the output
       stage takes ``llr``. So no M pass and no output reads it. The six
       stepping cases differ from the locked ones in 2,956 pilot pairs alone
       (24 pilot pairs of ``saturation`` were (0, 0) already) and in no
       window result. In each lane of the ECO netlist the next value of
       ``decision_llr`` is 0 when ``sum_pass_e`` and ``sum_pilot`` are both
       set and the base netlist's otherwise, and no other lane register
       changes (8,192 random states per lane).
     - none found
     - None needed.
     - ``make stepping-cases-diff`` (run here, passes), the patched bench's
       ten runs in run r15, and the comparison of the lanes in both routed
       netlists. Passes.
   * - E9
     - Ties, dead gates and the islands' placement. Every input of the
       1,136 unused spare gates is still on a tie-low net, and each of the
       308 tie-low cells drives 1 to 8 inputs, so no tie net is left without
       a load and no input floats. No output lost its last load in the ECO
       (the same 1,575 outputs without load in both netlists, all from
       synthesis). The 1,463 spare cells are fixed, overlap no other cell
       and lie outside every macro's 20 um halo, where the rows are cut. The
       layout has no placement blockage and the kit has no tap cell, and no
       cell was added or moved, so the fill stays as placed. The constant of
       REVISION drives a net that the timer doesn't time, as for any
       constant.
     - none found
     - None needed.
     - ECO run r15, ``eco.log`` (placement check, 424,942 supply pins
       connected, no routing violation after the second iteration, no
       antenna violation), both routed DEFs and netlists. Passes.
   * - C1
     - At 65% the lane channel's rows would hold its units at 70.3% before
       growth and 78.5% after, over the 70% bin limit, and at 60% the lane
       channel alone is still about 70% after growth (x1.116).
     - serious
     - The outline is set at 60%, and the channels are split by cell area
       at 0.60 and 0.55 instead of 0.40 and 0.30, which gives the lane
       channel 525.42 um. Its rows and the spine's south segment hold the
       lane units at 52.4% before growth and 58.5% after, and lanes 1 and 2
       take 17% and 27% of their area in the south segment.
     - Trial placement of run r17: worst 40 um bin 66.8%, 70.4% with the
       5.3% that the cells grew from placement to routing, at the limit.
       The floorplan check passes, and the routed layout has no violation.
       Closed, with the bin at the limit listed in the specification.
   * - C2
     - At the grade's target density of 0.55 the cells need about that
       much of the free area (0.50 by the placer), so every unit spreads
       evenly over every row, parts of the lanes cross into the middle row's
       spine segment or above it, and the wires across the middle row grow.
     - serious
     - Target density 0.56, with the placer's timing drive keeping the
       units together. Regions for the lane and estimate units were tried,
       but the placer keeps every cell outside a group out of a region too,
       and legalization then found 6,914 sites short, so no region is set.
       The units land as the specification's table gives. 303 nets cross
       the middle row. The die margins beside the middle row are closed to
       Metal2, since the west one overflowed with the wires of the input
       writer's and the sequencer's cells that land in the estimate
       channel's west end. The grade's Metal4 adjustment is kept and its
       island exclusion dropped (C3).
     - Run r17, layouts 1 to 9: no overflow at any global route, 632 nets
       across the spine's middle cut, Metal2 383 of 711 and Metal4 285 of
       1,280 kept tracks. Closed, with the spill into the estimate
       channel's west end left as it is (D1).
   * - C3
     - Reach per register needs islands in the spine's middle segment,
       which the grade cleared for overflow beside bank 2, and the narrower
       spine has fewer tracks there.
     - minor
     - Islands are chosen from the registers' places wherever the rows
       allow. 14 of the 238 islands stand in the middle segment. Each
       island's two tie nets run inside it and its gates have no other
       connection, so they take no track across the segment. Every
       register keeps the aim, and no register is left out.
     - Run r17: ``make compact-spare-reach`` passes, no overflow at bank 2's
       corner. Closed.
   * - D1
     - Vertical wires past bank 2's north-east corner and in the west
       margin. In the routed layout the spine's first 20 um beside bank 2's
       top edge (y = 925 um) uses 29 of 41 Metal2 tracks and 29 of 41 Metal4
       tracks (the grade 20 and 27). The Metal2 blockage did not send the
       margin's wires to the spine: 34 nets still pass bank 2 in the west
       margin, on Metal4, 35 of its 41 tracks at y = 925 um and 2 of the
       kept ones left (the grade 3 to 6 nets, the east margin 14). The
       router's tightest area is at the foot of that blockage, at 114% of
       what detailed routing can fill. The first global route has 3,745
       tracks over before rip-up (the grade 2,714) and reaches zero in the
       fourth iteration. If the placement shifts, the margin's Metal4 fills
       first, then the corner's Metal2.
     - minor
     - Left as it stands, since the layout routes with no overflow and no
       violation. A later layout would keep the input writer's and the
       sequencer's cells out of the estimate channel's west end, so that
       their nets cross in the spine; the placer's regions could not do it
       (C2). The specification now gives the margin's load, and the route
       stage clears its old congestion reports when it starts.
     - Run r17, layout 9: ``route.log``, routed DEF, the channel table and
       the gcell file of ``make compact-global-route-figures``. Track counts
       taken from both routed DEFs with a script. No shifted placement was
       tried. Open as a weakness.
   * - D2
     - The longest lane path at the slow corner. Every stage from a bank to
       the posterior SRAM is registered, so no single path runs through the
       multiplier to it. The multiplier stage is the longest lane stage: in
       lane 0 from ``in_b_i[11]`` to ``product_ii[27]`` through 42 cells,
       6.860 ns of data path of which 0.039 ns is wire, 0.814 ns of slack
       (lanes 1 to 3: 0.968, 0.947, 0.984 ns; the grade's worst 0.761 ns).
       Lane 3's ``post_new`` to the posterior store's ``write_word`` keeps
       5.925 ns (the grade 6.185), ``write_word`` to the SRAM 7.014 ns, and
       the SRAM's worst input (``A_MEN`` from the sequencer) 5.944 ns. The
       block's worst path is bank 1's read to ``row_word[83]``, 0.794 ns
       (the grade 0.842 ns, bank 2). The narrower spine and channels don't
       move the multiplier stage, which is local to the lane.
     - none found
     - None needed.
     - Sign-off run of the first routed layout (setup 0.7938 ns), and the
       open timer on its database and extraction and on the grade's.
       Passes.
   * - D3
     - Hold at the fast corner with 60 ps of uncertainty. On the first
       routed layout the worst path ends at bank 3's ``A_DIN[2]`` with
       0.039 ns at sign-off, from the input writer's ``row_slot[2][2]``
       through four inverters, against the SRAM's 0.379 ns hold time. The
       router's extraction gave 0.092 ns there, and the hold repair aimed at
       0.1 ns. The grade keeps 0.070 ns at sign-off.
     - minor
     - Hold repaired to 0.15 ns in the derivative's settings (1,966 hold
       cells, 1.69% of the cell area).
     - Run r17, final layout: sign-off hold +0.073 ns at the fast corner,
       at bank 3's ``A_DIN[4]`` from the same register group, 3 ps over the
       grade. Closed.
   * - D4
     - IR drop with 450 feed points (8 VDD and 7 VSS straps over 30
       stripes) against the grade's 544. The current per point rises by
       about 20%. The stripes end at y = 1,411.26 um, so the chip's VSS strap
       at 1,420 um misses them, and VSS reaches the top 171 um (under the
       posterior and channel stores) from one end only (the grade's longest
       such end is 140 um). Scaled from the grade, the reviewer's estimate
       was 0.08 to 0.10% against 3%.
     - none found
     - None needed. Stripes carried some 15 um into the top margin would
       meet that strap and add 30 VSS feed points, if the chip allows
       TopMetal1 there.
     - Sign-off ir check of run r17, final layout: 0.051% on VDD and
       0.066% on VSS (0.79 mV), against the grade's 0.046%. Passes.
   * - D5
     - Figures in the specification's section "Compact derivative": the
       saving is 495,583 um2, the estimate channel under the channel store
       364.16 um, and the lane units' area was the grade's 650,519 um2
       where the derivative's is 651,284 um2. The island's area was that of
       an earlier, larger island. The settings'
       comment gave Metal3 as 36% used where the run shows 32%. The grade's
       section says that the router keeps 85% of Metal4, but the grade's
       settings keep 90% (adjustment 0.10).
     - minor
     - Corrected in the specification and the settings.
     - Arithmetic on the DEF and LEF sizes and ``route.log``. Closed.
   * - D6
     - Sources of figures. The spine-cut figures come from the open
       router's global route of the clock stage's placement, before the
       repairs and hold buffers, not from the final global route. "No edge
       over" leaves out that 25 of the cut's 94 Metal2 gcells are exactly
       full. The route folder kept congestion reports of earlier runs
       beside the final log.
     - minor
     - The specification names the stage and router of each figure and
       gives the full gcells, and the route stage removes its old
       congestion reports when it starts.
     - Run r17. Closed.

Six-lane grade
--------------

A reviewer given the requirements and the whole plan with its six-lane
section worked full and narrow windows through the schedule and recomputed
the budgets, before the six-lane RTL was written. These cases are numbered
as that review numbers them, apart from the first table's S1 to S4.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Narrow allocations missed both six-lane budgets. With the estimate
       unit at a group every other cycle, a window of 256 one-row groups
       takes 512 cycles a pass, so its spacing would be about 4,770
       cycles and its latency 4,254, against 3,635 and 3,131.
     - serious
     - At six lanes the group divider, the CORDIC, the group information
       and the phase prediction take one group a cycle, and a one-row
       group has no empty cycle (specification, section "Six-lane grade").
     - ``make s1-l6``: two full windows each of 12, 6, 3 and 1 tones, every
       beat against the model. Latency at most 3,065 and spacing at most
       3,581 cycles. ``make s1-l6-bad`` fails it on a build that keeps the
       grade's group rate (up to 4,250 and 4,765 cycles on the narrow windows,
       run r21).
       The synthesis count of the estimate unit is 22,629 cells. Closed.
   * - S2
     - The last iteration is longer than ``4,096/6`` cycles, because the
       output port takes four LLR pairs a beat with no ready and the last
       E pass needs 513 cycles (512 as built).
     - minor
     - The specification states that the last iteration is bound by the
       output port and that only the spacing and latency are limits.
     - The sustained run at six lanes (``make bench-l6``): spacing 3,581
       and latency 3,065 cycles. Closed.
   * - S3
     - Budget figures. The last pass is 513 cycles, so the spacing margin
       is 54 cycles, and the latency margin 67. The channels had been given
       1,200 um of a free height of 1,198 um.
     - minor
     - Figures corrected, and the outline follows S1's size.
     - The specification's cycle budget, counted from the testbench: 54
       and 66 cycles of margin (the last E pass takes 512 cycles, and the
       writer's second row after the last beat one cycle in both). The
       outline and channel heights are those of the floorplan (run r19).
       Closed.
   * - S4
     - The control unit did not fit in the west spine's north segment (about
       48,400 um2 of rows against about 52,000 um2 after scan insertion).
     - minor
     - The AHB slave and the crossings stay under the ``ahb_`` pins, and
       the sequencer sits at the estimate channel's west end beside the
       spine.
     - The trial placements of run r19: the sequencer lands at the
       estimate channel's west end as planned, but the AHB slave and the
       crossings (about 40,000 um2) land just south of the west spine's
       north segment, which they would fill to about 86%. The worst bin
       (73.5% with growth, at the writer) is elsewhere. Run r21 tried the
       plan with placement regions: with the crossings the segment can't
       be legalized, the AHB slave alone spreads the tree's arrivals from
       0.14 to 0.20 ns for no gain, and the output stage at the east mouth
       costs 0.2 ns of setup slack, 0.7 mW and 89 ps of tree skew. The plan
       is changed in the specification ("Floorplan of the six-lane
       grade"). Closed.

A second reviewer, who had not worked on the grade, read its changes
against the plan after its first sign-off run, from the specification, the
settings, the RTL diff, the testbench additions and the layout's files, and
ran no tool but reads of those files. Cases V1 onward are that review's.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The run record and the README claimed SIGNOFF PASS while the only
       finished sign-off report failed on the record check, and the GDS had
       been written again after that run.
     - serious
     - The claim waits for the sign-off run with ``--record`` on the final
       GDS, and the run record names the GDS it read.
     - Run r19. Closed.
   * - V2
     - The floorplan judges a pin idle before the scan chains are
       stitched, so the five ``scan_in`` pins were left out of the south
       span as well and stand up to 329 um over bank 0, outside the pin
       region, although they are live.
     - minor
     - The documents state it. The rule should judge idleness on the
       stitched netlist and keep the region check for every pin.
     - The floorplan counts the scan inputs as live although they are
       stitched only at placement, so they stand in the south span, 174 um
       west of the spine at most (run r21). Closed.
   * - V3
     - The budget gave the last E pass as 513 cycles; the RTL issues 512,
       with the writer's extra row in the spacing as well.
     - minor
     - Budget table corrected (512, and one cycle for the writer's row in
       both columns).
     - S1 test figures, ``8 * 256 + 674 + 1`` = 2,723 at 3 tones. Closed.
   * - V4
     - A register in a lane costs eight cycles of margin, one in each pass,
       not four.
     - minor
     - Corrected in the specification.
     - Closed.
   * - V5
     - When an empty cycle comes right before a pass's last row, the
       stepper raises ``pass_last`` on the empty token and the sequencer
       leaves the pass a cycle early. At six lanes this happens only in the
       6-tone last E pass; the drain then starts a cycle before the last
       lead row. No read follows, and the grade already does the same with
       one-row last groups.
     - minor
     - At six lanes the sequencer leaves a pass only on a valid row step
       with ``pass_last``, so the drain starts after the last row and lasts
       the specification's 25 cycles. It also happens in 12-tone windows
       of 12k+1 to 12k+6 elements. Paced passes whose last group is one row
       end a cycle later, which adds a cycle to those windows' spacing
       (2,977 at 6 tones). The other levels' netlists are unchanged.
     - A pass checker, bound into the sequencer in every project six-lane
       testbench, asserts that a pass ends with its last row step and that
       the drain ends 25 cycles later; all six-lane runs pass with it, and
       ``make s1-l6-bad-pass`` shows it stopping the S1 run on the old
       sequencer at the first 6-tone window. Sign-off's own build of the
       testbench leaves it out, since sign-off refuses a bench that binds
       into the design. Closed (run r21).
   * - V6
     - The cost of a placer density of 0.50 was quoted as 0.9 to 1.2 ns,
       comparing trials with the old pins against the final layout.
     - minor
     - Quoted as 0.54 to 0.85 ns against trials with the same pins, and
       marked as not repeated with the final pins.
     - Closed.
   * - V7
     - The reason given for the channel split (the estimate unit at 71%)
       does not follow from the figures: at one density both channels
       would be near 39%.
     - minor
     - The split is argued from trials a and b (76.9% and -0.404 ns
       against 72.3% and -0.299 ns).
     - Closed.
   * - V8
     - Case S4 had no outcome, and the AHB slave lands outside the segment
       that its fix names.
     - minor
     - S4's outcome recorded as open.
     - Closed as a record; the placement stays open.
   * - V9
     - No case at six lanes has a 12-tone window of length 12k+5 or 12k+6
       (a one-row group with a second beat in a paced pass) or a 6-tone
       window with a short last group.
     - minor
     - A six-lane case with such lengths, back to back.
     - ``make s1-l6-short``: 12-tone windows of 2,045, 2,046, 5 and 17
       elements, 6-tone windows of 1,531, 1,535 and 1, 3-tone 767 and
       single-tone 255 and 200, every beat against the model and within
       the limits. Closed.
   * - V10
     - The group divider's and the phasor's header comments said groups and
       symbols come at most every other cycle.
     - minor
     - Comments corrected.
     - Closed.
   * - V11
     - The grade's locked limits carry no outline, so the sign-off does not
       hold the six-lane die to the frozen outline.
     - minor
     - Listed as pending until the limit joins the locked file.
     - The locked limits now hold the die area as a goal (5,468,000 to
       5,491,000 um2), and run r21's sign-off passed it at 5,479,316 um2.
       Closed.
   * - V12
     - The specification cited run r19 before its record was committed,
       and called the gearbox most of the writer's growth.
     - minor
     - Record committed; the gearbox is said to replace the four-slot one.
     - Closed.

A reviewer who had not worked on the power recovery read its breakdown,
its recoverable items and the chosen fixes (the specification's draft
section "Power of the six-lane grade", the generated breakdown of run r19,
the activity analysis, and the RTL, flow and testbench commits with their
bad-build patches), and ran no tool but reads and comparisons of files. The
bad builds had not finished when it looked. Cases P1 onward are that
review's.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - No timing sign-off has seen the combined layout. The ``buf_2`` leaves
       (``clock_leaf_buffer`` in ``flow/prase_che_l6/setup.tcl``) were judged
       on the r19 netlist alone, at the clock stage and in one routed trial
       whose sign-off ran power and IR only (``SIGNOFF PARTIAL l6trial``, with
       slack, clocks, electrical and placement not run). In the clock-stage
       trial with ``buf_2`` leaves and the writer's padding (``s4c``) the tree
       builder reports a skew of 96.1 ps against its ``-max_skew`` of 0.07 ns,
       which by the 70% rule in ``flow/prase_che/setup.tcl`` means about 0.16
       ns routed at the slow corner instead of the planned 0.13. The RTL then
       adds 132 clock gates, 119 of them behind another gate (90 pass gates
       under ``lane_clk``, 29 estimate gates under ``work_clk``), whose
       branches no tree with ``buf_2`` leaves has balanced yet. Hold buffers,
       density at the given core (worst placed bin 65.6% in the estimate
       channel, limit 70%) and the clock gating checks all move with it.
     - serious
     - Run the full sign-off on the combined build (r21) before any figure
       enters the specification, and look at skew and insertion at both
       corners, hold buffer count, the clock gating checks on the new gates'
       enables, slew and the worst bin. If the skew grows, keep larger leaves
       below the gates or limit the clusters' diameter.
     - Run r21: ``signoff run --record`` on the gated layout printed
       SIGNOFF PASS; setup +0.785 ns, hold +0.108 ns, clock checks passed;
       ``core_clk`` skew at the registers 0.217 ns slow and 0.076 ns
       fast (0.136 and 0.058 in r19), 3,324 hold cells (1.99%), worst
       placed bin 68.3%. The skew grew with the 132 gates' subtrees; it
       stays inside the clock checks and the setup slack rose. Closed.
   * - P2
     - The sign-off's mutant check has not been run on the gated RTL. A mutant
       that widens a clock gate's enable (a term stuck at 1) changes only
       power, as the grade's known lane-gate survivor does (mutant 107 at four
       lanes, 108 in the second stepping), and the change adds 132 such
       enables. The six-lane draw caught 27 of 30 in the general draw, so a few
       new survivors can change its verdict. The six-lane section of
       ``tb/mutants.rst`` says none of its survivors touches the six-lane
       logic, but mutant 28 (``decision_m_q`` never reset, ``prase_lane`` line
       310) now reaches ``m_q`` through the gated ``square_m`` and ``total_m``
       stages, and mutants 102 and 109 sit in ``prase_regression`` and
       ``prase_phasor``, which the change edits. The lane-gate argument (a
       stopped lane holds zeros in every data register) no longer holds at six
       lanes, where the pass gates keep the last step's values.
     - serious
     - Run the sign-off's function checks (testbench, coverage, mutants) on the
       gated RTL, argue every new survivor in ``tb/mutants.rst`` and redo the
       lane arguments for pass gates. The design is not changed to remove a
       survivor.
     - Run r21's mutant check passed (93% and 75%); the one new
       survivor, 90, is argued in ``tb/mutants.rst`` as equivalent at
       the ports, not proved. The lane argument is withdrawn there.
       Closed.
   * - P3
     - The draft's recoverable figures differ from the activity analysis in two
       rows. Lanes by pass kind are given as 13.2 to 14.6 mW, the analysis
       gives 13.9 (exact) to 14.8 mW (hold). The estimate unit is given as 9.5
       to 11.6 mW, the analysis gives 7.5 to 9.7 mW (in mW, exact and hold:
       dividers 2.85 and 3.80, CORDIC 1.13 and 2.12, solve 2.07, held sums and
       phasor 0.80 and 1.07, channel word 0.43, results 0.20). The other rows
       agree. The draft says the figures were written before any fix was
       chosen, but the only record older than the fixes is the analysis, and
       the draft file was last written after ``35eff65`` and ``e1c8551``. The
       analysis also counts 18,714 cycles where the sign-off's activity has
       18,740, and the draft's 3.42 uJ a window uses the 3,581-cycle spacing
       while the breakdown's per-window figures average 3,748 cycles.
     - minor
     - Take the figures from the activity analysis, name it with its run, and
       explain any adjustment. Keep the sentence about timing only if the
       draft's history shows it. Give the basis of the energy a window.
     - The specification takes the lanes' and the estimate unit's
       figures from the activity analysis (13.9 to 14.8 and 7.5 to 9.7
       mW), says that the analysis was made before the fixes and the
       text after, and gives the energy's basis (power times the
       3,581-cycle spacing). Closed.
   * - P4
     - The items overlap, so they cannot be added. A gated register is credited
       6.2 uW, of which 2.5 uW is the tree's share, but 2.5 uW is about the
       whole tree over the registers (29.4 mW over 11,926), including the 390
       ``buf_16`` (9.2 mW) above every gate, and it is the share with ``buf_8``
       leaves. The chosen ``buf_2`` leaves cut the tree to 19.2 mW in the
       routed trial, so each gated register saves less, and the clock-leaf item
       and the gate items count the same leaf power. The 132 new gates and the
       36 last-E flags of the lanes cost power that no item subtracts.
     - minor
     - In the chosen-fixes text give the r21 sign-off's figures by class, unit
       and gate from ``make power-breakdown``, and call the per-item figures
       estimates that overlap. Take a leaf share from the leaf cells alone.
     - The specification calls the items overlapping estimates and
       gives run r21's measured figures by class and unit. Closed.
   * - P5
     - The reason given for the clock network's growth of 1.82 times is not
       supported by like figures. The six-lane tree is itemised (1,676
       ``buf_8`` and 390 ``buf_16``, 28.4 of 29.4 mW) but the four-lane one
       only by its 815 ``inv_4`` at about 5 uW, 4.1 of 16.2 mW, and 815 leaves
       cannot drive 8,634 registers at one leaf for about eight, so its other
       leaves and its upper levels are missing. The clock wire (296 against 209
       mm) is part of its drivers' switching power, so it is not "the rest".
       The gates' duty, which may be higher at six lanes because the gaps stay
       while the passes shorten, is not compared.
     - minor
     - Give both grades' trees by the same classes (leaf cells by type and
       count, upper levels, gates) with the gates' duty, from runs r14 and r19,
       or state the reason as probable.
     - The specification compares both trees by cell type, count and
       power per cell, with the gates' duty (0.84 at four lanes, 0.79
       at six). Closed.
   * - P6
     - The bad builds test one direction of each gate. The lane patches move a
       whole group a cycle early, so they show a gate that closes early, but no
       lane patch opens late, which is the retiming risk that the late set
       names. The late set and the estimate set never drop a term that keeps a
       gate open after a load: ``window_done`` in ``u_window_gate`` (the last
       carry into ``power_high`` and ``noise_high``), ``out_valid`` and
       ``pending`` in ``u_stage_gate`` (the clearing cycle), ``emit`` in
       ``u_element_gate`` (the shift of a row cut without an append). ``mouth``
       and ``spine`` load on every open edge, so a gate that opens a cycle
       early there is a failure of its own, and it is not built.
     - minor
     - Add a late patch for each lane group, and a patch for each multi-term
       enable that drops one term, each required to fail the S1 test. A patch
       that passes is listed as a miss.
     - Ten more bad builds: each lane group a cycle late, the mouth and
       spine gates early, and ``window_done``, ``out_valid``,
       ``pending`` and ``emit`` dropped (``make s1-l6-bad-more``). Nine
       are refused; dropping ``pending`` cannot change behaviour, since
       ``out_valid`` holds the gate open in every such cycle, and it is
       a listed miss that its target checks. Closed.
   * - P7
     - ``tests/cases/lanes6/README.rst`` says that an early lane group skips
       every step of the paced last E pass. At 12 tones that pass issues two
       rows and then an empty cycle, so the group skips every other step, and
       the 3- and 1-tone last E passes are not paced.
     - minor
     - Correct the sentence.
     - Sentence corrected in ``tests/cases/lanes6/README.rst``. Closed.
   * - P8
     - Items not taken are missing or have weak reasons. Stage 4 of each lane
       (``decision_m_i``, ``decision_m_q``, ``decision_llr``,
       ``decision_square``, ``decision_error_i``, ``decision_error_q``, 114
       registers a lane) stays on ``lane_clk`` so that the second stepping's
       patch finds its block at line 324. That is about 2 mW, estimated from
       the analysis' used shares, and the draft does not list it. The SRAM item
       is refused because the specification writes posteriors in every E pass,
       but the last E pass's posterior writes are never read (the read needs
       ``!token.first_iter``), nor are the channel store's writes in M passes 2
       to 4 (it reads only with ``first_iter`` and ``group_first``). The
       analysis' narrower enables (``valid[9] && first_iteration`` for the
       channel word, ``gather && !last_iter`` for ``write_row_word``) were not
       taken and are not listed.
     - minor
     - List each item not taken with its real reason, for example not needed
       for the target, the second stepping's patch context, or the stores'
       write schedule kept as specified.
     - Listed in the specification with the reason for each. Closed.
   * - P9
     - Documents no longer match the flow. The specification's "Floorplan of
       the six-lane grade" says the outline follows the 52% rule and the
       ``scan_in`` pins stand up to 329 um over bank 0, listed as open, but
       ``4c5603e`` gives the core and ``0197dfd`` counts the scan inputs as
       live. Review case V2 is still open. The "Size" table (85,395 cells,
       11,926 registers) and its equivalence sentence describe the ungated RTL.
     - minor
     - Update those sections after r21, and close V2 with the run that shows
       the pins in the south span.
     - Specification, integration notes and README updated to run r21;
       V2 closed. Closed.
   * - P10
     - ``place_regions`` (``flow/prase_che/place.tcl``,
       ``flow/prase_che/setup.tcl``) is committed with no user. The trial that
       used it for the crossings (``s4b``) failed detailed placement
       (DPL-0036).
     - minor
     - Remove it, or keep it with a note of that trial.
     - Kept as a setting, with the trials that used it recorded in run
       r21 and the specification. Closed.
   * - P11
     - Consumers of the lanes' outputs, checked. The old lanes loaded every
       output on every lane clock edge, and the gated ones now hold the last
       value of their pass kind: ``m_i``, ``m_q`` and ``energy`` in E passes,
       ``power`` and ``noise`` in M and earlier E passes, ``post_new`` in M
       passes, ``llr`` outside the last E pass. The accumulator reads
       ``row_word`` only through ``u_mouth_gate`` (``lane_token.valid`` and an
       M pass or the last E pass), and ``row_word`` takes power and noise only
       when ``lane_e``. The output stage reads ``lane_llr`` only on ``beat``,
       which needs the last E pass. The posterior store reads ``lane_post_new``
       only on ``gather``, an E pass. ``lane_token`` is ``token_delay[6]``,
       level with the lanes' output stage.
     - none found
     - None.
     - Read only; the six-lane testbenches and the bad builds pass as
       recorded in run r21.
   * - P12
     - Lane internals and the estimate unit's load-on-use gates, checked. Stage
       4 reads ``sum_y``, ``sum_floor`` and ``sum_rest`` only when ``sum_snr``,
       and ``decision_square`` reaches only the ``u_square_sum_gate``
       registers. The error chain loads on every valid step of the last E pass,
       so an empty slot still gives zero noise. ``held_corr_*`` are read at
       ``valid[1]``, divider stage ``s`` at ``valid[s]`` or ``valid[s+1]``,
       ``h_first`` and ``predicted_late`` at ``valid[9]``, the CORDIC's held
       data only with its valid bit. The channel store reads ``chan_wr_data``
       and ``chan_wr_group`` only with ``chan_wr_en``, loaded on the same edge.
     - none found
     - None.
     - Read only; as P11.
   * - P13
     - Gates whose enable covers the registers' own load condition, checked:
       the writer's ``beat_data`` (enable ``in_ready``, load ``accept``) and
       ``running`` (enable ``beat_valid && beat_first && !open``, load
       ``take``), the gearbox's ``element`` and ``row_slot``,
       ``write_row_word``, ``corr_*``, the window sums, ``group_sum``, the
       regression's solve registers (every load and step needs ``solving``,
       which stays high through ``K_DONE``), the phasor's ``phase`` and
       ``h_model``, ``result_offset`` and ``result_rate``, and the output
       stage, whose every-cycle clears (``pending``, ``out_valid``,
       ``out_first``, ``out_last``, ``result_valid``) run while the value is 1.
       Dropping ``gathered`` at six lanes is exact because ``TWO_SUBS`` is 0,
       so ``sub`` stays 0.
     - none found
     - An equivalence run of the gated RTL against r19's at the block's outputs
       would prove these.
     - Run r23 ran it: release 1.4's RTL against the gated synthesized
       netlist, registers free, from a reset. Compared at the SRAMs' own
       pins, the check found the channel store's write data held in cycles
       that don't write; with each SRAM compared at what it reads
       (``make l6-equiv-gated``), no difference was found, but the checker
       found no relation between the designs' registers within an hour and
       ended undecided. The routed netlist is proved against the gated RTL,
       and the testbenches compare every output. Open as a weakness.
   * - P14
     - Enable timing, checked. No new enable reads an input port. The beat gate
       takes the registered ``in_ready``, and ``in_valid`` stays on the data
       side as before. The longest enable is ``append || emit`` in the gearbox,
       from registers. With ``buf_2`` leaves each gate's clock pin leads its
       registers by a longer leaf delay, which shortens the clock gating setup.
     - none found
     - Read the clock gating checks in r21 (P1).
     - Run r21's clock gating and slack checks passed.
   * - P15
     - Reset and scan, checked. Every gated register has the asynchronous
       reset, no register relies on a clocked clear, and the lanes' last-E
       flags drain with the valid chain before ``lane_clk`` stops. Every new
       gate has a test enable, ``scan_en`` or, in the posterior store,
       ``test_mode`` like the store's capture gates, and each parent gate is
       open in shift, so every gated register shifts.
     - none found
     - None.
     - Run r21's scan shift through all five chains passed.
   * - P16
     - Other levels unchanged, checked as far as the record goes. The two-lane,
       four-lane and stepping netlists were byte-identical to release 1.4's in
       a comparison that ended at 04:03, on sources that a copy made at 04:01
       shows equal to ``HEAD`` (the output stage's gate and the ``.scan_en``
       move in ``prase_che_body.svh`` included). The repository has no target
       for that comparison.
     - none found
     - Repeat the comparison with r21 and name it in the run record.
     - Repeated on the final RTL in run r21 (SHA-256 in the record); the
       release 1.5 run r22 repeated it for the netlists and routed DEFs of
       all five levels, byte for byte (SHA-256 in its record).
   * - P17
     - Breakdown method, checked. The tree's buffers are walked through buffers
       and clock gates to the register and SRAM clock pins and shared by pin
       count, which weighs an SRAM's clock pin like a register's. The SRAM
       counts from duty agree exactly (MEN equals REN plus WEN in every macro,
       reads 1,026 a window are three M passes of 342 rows). The SRAM saving of
       up to 1.7 mW divides the macros' whole power, clocking with MEN low
       included, by their accesses, so it is an upper bound.
     - none found
     - Say that the SRAM figure is an upper bound.
     - The specification calls the SRAM figure an upper bound.
   * - P18
     - Frozen outline, checked. The given core, 2,920.80 x 1,810.62 um, is
       6,085 sites by 479 rows, the die is the limits' 2,960.80 x 1,850.62 um,
       and the floorplan's utilization check allows 0.5 points, against a
       growth of about 0.03.
     - none found
     - None.
     - Run r21's outline goal and floorplan check passed.
