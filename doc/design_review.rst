Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in
it. They worked concrete cases through the plan and reported only faults that
they could show. A second review added four cases. Each finding below holds for
the plan as first written, and the plan in doc/plan.rst carries its fix. The
last column names the test or run that covers it, and says so where that test
has not run yet or has run and missed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A bank burst fills a window and puts two requests in the overflow. With
       refill and issue sharing the macro's one read port, each later request
       needs two reads, the backlog grows to 32 and hosts stall below eight a
       cycle.
     - high
     - The overflow holds slot, bank, line hash and write flag in flops, so a
       refill needs no macro read.
     - bench run conflict (window filled, then eight a cycle measured);
       window pipeline model
   * - O2
     - A write issues at the edge where a read to its line is inserted. The read
       keeps a dependency bit on the freed position, and a later write inserted
       there deadlocks against it.
     - high
     - Dependency bits count only while their column is valid, and an insert
       clears its position's column in every row.
     - window pipeline model (deadlock and order); bench run same_edge
   * - O3
     - With ready registered at the pin, four commands follow a falling
       `phy<c>_ready`, not three.
     - high
     - The interface states four and the PHY must accept four.
     - bench run backpressure, which fails above four
   * - O4
     - Host 3 sends a write to line L and host 1 then sends a read to L. The
       round-robin pointer grants the read first.
     - high
     - Order is defined at the channel arbiter. Same-line order is kept per
       port, and order across ports is free, as the interface states.
     - bench run order (one port checked in order, two ports in either order);
       request message model
   * - O5
     - Counted alike at both ports, the first pipeline took eight cycles and
       left no reserve.
     - medium
     - The hash moves into the host input path, giving seven cycles.
     - bench run latency (7 cycles); placed host input path at +55.1 ps in
       FAST (run place-window8)
   * - M1
     - From an unknown start with the core clock stopped, a select with only a
       synchronous reset stays unknown, so no core register ever resets.
     - high
     - The reset port forces the select to clk_a, and the switch's flops need
       no reset of their own.
     - four-state reset run and the start of the switch run, both passing on
       the synthesized netlist
   * - M2
     - A ring reset clears a toggle flag, the core sees a change and loads reset
       values under traffic.
     - high
     - Request and acknowledge handshake. The core loads on a rising request
       only, and tracks the request in a flop without reset.
     - bench runs for each reset alone, with settings checked unchanged
   * - M3
     - A short core reset clears every bank timer, and a request right after
       reset reaches a bank still busy with a refresh.
     - high
     - Reset loads every bank timer with 255 and restarts the refresh sequence.
     - bench run core_reset, access in the first cycle after reset
   * - M4
     - Lowering `scan_en` switched a plain multiplexer to the functional clock at
       random phase, so capture pulses varied.
     - high
     - `scan_mode` is a static strap that puts clk_scan on the tree for shift and
       capture, through a third clock gate.
     - scan shift run through all 17 chains with one capture cycle, passing
       on the placed netlist
   * - B1
     - At 170 x 105 um and 53%, 7,826 um2 is left for cells, while 23,000 scan
       flops need 8,384 um2.
     - high
     - The outline is sized from the trial netlist with scan flops and
       placement's additions.
     - utilization script, 50.4% at global placement against 50.6% before
       hold buffers (run ci-flow)
   * - B2
     - Switch and port buffer take 165 to 264 ps ahead of a 260 to 300 ps tree,
       up to 563 ps against 350.
     - high
     - One OR3 of three clock gates, SLVT switch cells at the pins, M5 to M7
       clock wire RC and SLVT tree buffers.
     - insertion with the sign-off command's SPEF on the routed pass
       (runs/route-window8.rst): 351.6 ps and 352.8 ps at SS in variant p2e,
       348.0 ps (FAST) and 348.5 ps (SLOW) in variant p2f; on the token-switch
       build (runs/token-build.rst) 270.6 ps with 36.7 ps of skew at SS,
       against 350 and 80
   * - B3
     - The pick loop came to 1,270 ps against 1,212 ps.
     - high
     - About 1,000 ps of logic and wire, refresh hold folded into the bank-free
       flags, PHY ready on the final grant only.
     - placed pick loop at +295.5 ps in FAST at SS (run place-window8); SLVT
       share 14.4%
   * - B4
     - About 830 wires cross a 25 um north band that holds about 640 tracks.
     - medium
     - The band depth is set from a track count, about 35 um.
     - global route of the trial tree, no overflow (run tree-window8)
   * - B5
     - 65 mW over 0.018 mm2 gives about 3.4% static drop.
     - medium
     - The larger outline, and the 3% stated as this block's share from feed
       points on a 40 um grid on M9.
     - sign-off run of the routed pass, check ir (runs/route-window8.rst):
       VDD 14.88% and VSS 8.14% at 113 mW in variant p2e, 8.43% and 8.62% in
       variant p2f; with grid g3 on the token-switch build 2.15% and 2.47%,
       check ir passing (runs/token-build.rst)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A slot freed at the pick can be allocated to a waiting request and
       written at the edge where the macro reads it, through two clock pins up
       to 80 ps apart. The older request is lost and the newer one issues
       twice.
     - high
     - The slot is freed, and its credit returned, at T5 after the read. The
       earliest rewrite is at T6.
     - assertion in the channel against one address read and written on one
       edge; window pipeline model (ownership)
   * - S2
     - Tiles clocked from `clk_core_out` at 160 ps are clocked 160 ps after this
       block's registers if they spend 350 ps of their own, and a host ready
       from a flop can then fail hold in the adapter.
     - high
     - `clk_core_out` is a generated clock on its port. Its latency from the
       source port is held to 150 ps. The integration notes require the tiles'
       registers at this block's mean register arrival at each corner, within
       25 ps, with at most 200 ps of tree after `clk_core_out`, and the flow
       keeps that tolerance as slack on every host and PHY port.
     - scripts/interface_timing.tcl at -25 and +25 ps (make final-interface).
       On the clean build of commit b284394, laid out before the tolerance,
       every port met at the mean and four groups missed at the ends (timing
       constraints, section Interface timing with the tiles). The result on
       the build that carries the tolerance is in the README
   * - S3
     - `scan_en` on the test enables of the switch's clk_a and clk_b gates opens
       them in shift, so the chains see runt and extra pulses on the tester.
     - high
     - The three switch gates have their test enables tied low. `scan_en`
       drives only the gates below the switch.
     - scan shift run with clk_a and clk_b toggling throughout, passing on the
       placed netlist (the core clock followed clk_scan alone)
   * - S4
     - An asynchronously asserted reset drops host ready and command valid
       inside the tiles' setup window and can cut the clock as the gate's
       latch closes.
     - high
     - Reset assertion is synchronized. Ready and valid fall on one core edge,
       and the clock is moved to clk_a through the switch's handshake with
       whole pulses only. It can pause while the token is handed over.
     - bench run core_reset; the switch run passes but holds no reset

Design changes
--------------

Changes made after the reviews went through the same kind of case analysis.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S5
     - The dependency rows and the line hash of the plan never change a pick.
       Two requests to one line share a bank, and all entries of a bank share
       its free flag, so the oldest entry of a bank is eligible whenever any of
       them is, and wins the age select. At WINDOW 16 the unused logic was 30%
       of a channel's cells, about 28,700 cells over the block.
     - medium
     - The window keeps valid, bank, write flag, slot and age only. Requests to
       one bank issue in arrival order, a stronger rule than the plan's, which
       the interface now states.
     - window pipeline model (order, without dependency rows); bench run order
   * - S6
     - A core reset that falls while a switch to clk_b is in progress forces the
       select back to clk_a. The clk_b side may already have taken its request,
       and the clk_a side then sees clk_b's enable still low, so both gates can
       be open for part of a cycle.
     - medium
     - The switch is a token handshake (the plan, section Clocks). Each source
       owns the clock only while the two tokens, as seen in its own domain,
       say so, and changes its own token only while it owns the clock and
       after its gate enable has fallen. A source that receives the token
       while it is not selected hands it straight back without opening its
       gate, so a switch that has begun finishes, and a reset inside it
       returns the clock to clk_a through the same handshake. A switch takes
       at most 3 Ta + 3 Tb (9.38 ns) plus the 250 ps crossing bound. The
       interface's rule that kept `core_rst_n` from falling within 10 ns after
       an update that selects clk_b is dropped.
     - switch run cases switch, resets and reset_switch on the RTL and on the
       synthesized netlist of variant s6b, all passing (longest switch
       9.381 ns on the netlist, back on clk_a at most 14.455 ns after
       `core_rst_n` fell); bench test switch, which ends with six core resets
       inside switches to clk_b and checks that every pulse of
       `clk_core_out` is whole; the four-state reset run. On the token-switch
       build the same three cases passed on the placed and on the routed
       netlist (longest switch 9.381 ns, 18 resets inside switches), and with
       the layout's delays at SS and FF all three cases passed, the switch
       bench also checking that the clk_a and clk_b gate outputs are never
       high together (runs/release-1.0.rst).
   * - S10
     - A first rework, not kept, withdrew clk_b in every core reset, and clk_b
       showed ready again only two to three clk_b cycles after `core_rst_n`
       rose. An update that selected clk_b at the first core edge after the
       reset took 11.96 ns (`core_rst_n` rising at 0 ns, select loaded at
       2.68 ns, first clk_b edge at 14.63 ns), over six clk_b cycles.
     - medium
     - The token handshake has no withdrawn state. The tokens settle inside
       the reset, so a switch at the first core edge after it is an ordinary
       switch.
     - switch run, case reset_switch, six updates loaded at the first core
       edge after a reset that allows one (RTL and variant s6b: 8.392 to
       9.296 ns)
   * - S11
     - In the first rework the state bits, the select and `core_rst_n`
       reached the switch's synchronizers in shift, where the SDC bounded none
       of these crossings. On its synthesized netlist at SS a state bit
       launched by clk_a at 3,750 ps was captured by the clk_b edge at
       3,752 ps and failed setup by 156.5 ps.
     - medium
     - The crossings between clk_a and clk_b are bounded in every mode. In
       shift `scan_mode` = 1 holds the select and the switch's reset request
       constant, so neither reaches a switch flop.
     - a timing read of the synthesized netlist of the token switch in fast,
       slow and shift at SS, every switch path met (worst setup 1,017.8 ps,
       hold 42.5 ps, before the ack change of S15); sign-off of the
       token-switch build, every mode and corner met, worst crossing setup
       +29.7 ps at SS (runs/token-build.rst)
   * - S12
     - flow/clock_switch.tcl fixed every cell of the switch in one row in name
       order. With the first rework's 30 flops, 19 sorted ahead of the gates,
       which moved the gates and the OR3 16.2 um away from the clock pins and
       added about 7 ps of insertion (an estimate with placement parasitics).
     - medium
     - The script places the three gates, the OR3 and the forward buffer first,
       at the pins, and the flops after them.
     - a trial floorplan of the token switch, gates first at 1.08 um inside
       the core; on the token-switch build clk_core leaves the switch 56.3 ps
       after the source port at SS (scripts/clock_insertion.tcl)
   * - S13
     - In the first rework both handshake states could power up as running,
       and clk_core carried the OR of both sources for up to nine clk_b
       cycles of the reset.
     - low
     - In the token switch the clk_b gate is closed from the third clk_b edge
       of a core reset, as before the change. The integration notes state
       when `clk_core_out` is clean after power-up.
     - the four-state reset run on the RTL and on variant s6b (first clean
       `clk_core_out` edge at 14.375 ns)
   * - S14
     - In the first rework `scan_mode` entered both gate enables directly, so
       lowering it raised the clk_a gate's enable at any time against clk_a.
     - low
     - `scan_mode` passes a two-flop synchronizer on clk_a ahead of the clk_a
       gate's enable, and the integration notes give the tester's sequence
       to enter and leave test mode.
     - no run; the scan shift run does not cover the exit from test mode
   * - S15
     - The token switch at first cleared `token_a` in a core reset once clk_a
       had seen clk_b's synchronized select low. That reading can be older than
       clk_b's own. With 1.09 ns from the clk_a edge that loads a select of
       clk_b to `u_select_sync_b` and 0.25 ns from `want_b_b` to clk_a's
       synchronizer, and `core_rst_n` falling at 4.926 ns after that edge,
       clk_a cleared its token at 7.5 ns while clk_b, which had seen the
       token at 6.702 ns with its select still high, opened its gate. Both
       gated clocks were high from 8.75 to 9.375 ns, and clk_core had a low
       phase of 0.484 ns. The SDC allowed both delays.
     - medium
     - clk_b takes the core reset through a synchronizer of its own, whose
       output holds the clk_b gate closed to the end of the reset, and clk_a
       clears its token only after it has seen that output high through a
       second synchronizer.
     - simulation of the switch RTL with wire delays on the crossings and a
       metastability model: 15 overlaps with the earlier clear, none with the
       change; switch run case reset_switch on the changed RTL and on variant
       s6b
   * - S16
     - The switch and settling times counted only flop delays on the
       crossings, while the SDC allowed each crossing 1,250 ps. With 1.2 ns on
       each token path a switch took up to 10.62 ns and the clock was back on
       clk_a 17.95 ns after `core_rst_n` fell.
     - low
     - The switch's crossings are bounded at 250 ps, and the plan's switch
       and settling times include that bound (9.63 ns and 17.9 ns).
     - sign-off of the token-switch build, slack check passing in every mode
       with the bound (runs/token-build.rst)
   * - S17
     - The switch run failed a phase of clk_core only below 0.4 Ta (0.5 ns),
       while the requirement is the minimum width of the selected source
       (0.625 ns on clk_a). Low phases of 0.553 to 0.594 ns passed, which
       the S15 case produces.
     - low
     - The switch run checks each phase against half the period of the
       source that drives it (0.625 ns on clk_a, 0.938 ns on clk_b), less
       5 ps at zero delay and 40 ps in annotated runs, where the slower fall
       through the switch shortened the low phase by 30 ps on an earlier
       layout.
     - switch run, cases switch, resets and reset_switch on the RTL and on
       variant s6b (narrowest phase 0.625 ns); the same run fails with the
       limit set 1 ps above the narrowest phase. Not yet run with delays.
   * - S7
     - At WINDOW 8, eight requests a cycle on distinct channels with uniformly
       random banks at the default busy times are accepted at 5.79 G
       requests/s, below 6.4. The window fills with requests to busy banks
       while younger requests to free banks wait in the overflow.
     - medium
     - No change to the design. The plan states the throughput condition (no
       bank asked again within its busy time) and gives the random-bank rates
       by window depth, which need WINDOW 20 for 6.4. WINDOW stays at 8 for
       size.
     - bench run workload (condition of the plan) and a random-bank run that
       reports its rate
   * - S8
     - The tree builder gives the 881 clock gates a tree of their own, like
       macros, and balances it against the register tree with delay buffers.
       Every register is then about 100 ps later and the gated flops still
       arrive 80 to 140 ps after the free ones (601 ps insertion and 179 ps
       skew at SS).
     - high
     - Every clock gate is an ICGx4 in SLVT. Gates of 17 to 64 flops are cloned
       by location to at most 16 flops, on the same enable and test enable, so
       each clone gates exactly the flops of its group as the original did.
       Proxy flops stand in for the gates during the build, and each gate
       takes its proxy's leaf net afterwards.
     - tree runs e4 to e16 (runs/tree-gates.rst): 384 ps and 118 ps at SS,
       still over 350 and 80; the gate-level runs and sign-off's gate-level
       bench on the final netlist, which holds the clones
   * - S9
     - `clk_core_out` timed as data against the mean register arrival fails
       hold by 124 ps at FF, since the clock leaves the block ahead of the
       register tree, and a hold exception there drops a clocked port's check.
     - medium
     - The port is a generated clock of clk_core in every mode, as a forwarded
       clock is modelled, so it has no port budget and no data check.
     - the sign-off run of the clean build

Compact derivative
------------------

The plan for release 1.1, the same netlist in a die at 65% starting
utilization, was read against the requirements, the released project and the
sign-off command's help in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - scripts/power_sources.tcl set the bump rows from the core's middle. On a
       core 115 um high VDD keeps rows at 19.7, 59.7 and 99.7 um, but VSS,
       20 um along, keeps only 39.7 and 79.7 um: 10 feed points instead of 20,
       about twice the current each, and a drop near 3.6% with M8 and M9
       already at their densest.
     - high
     - The script takes the bump phase as an input, and the compact variant
       takes one that gives each rail three rows and puts every feed point on
       an M8 strap of its own net (first VDD row 11.91 um above the die's
       origin), which the integration notes state as the block's offset on
       the bump grid. The script fails when a rail has fewer feed points per
       mm2 than release 1.0's sparser rail.
     - the failing run of the script at the old phase (doc/checks.rst); the
       sign-off command's ir check on the compact build (runs/compact-build.rst)
   * - D2
     - The outline lives in flow/config.mk, a synthesis input, the grid script
       is a floorplan and ECO input, and the Makefile ran
       signoff/adour_pcx.toml for every variant, so a compact die could only
       change release 1.0's stage inputs or be judged with its feed points.
     - high
     - A settings file (flow/config_compact.mk, which includes the base one),
       feed points and a sign-off configuration
       (signoff/adour_pcx_compact.toml, name ``adour_pcx-compact``, with a
       goal on its own die area) for the compact variant, picked by
       ``FLOW_VARIANT``.
     - ``make stage-hashes`` on the base variant, equal to commit 2aa3128's
       hashes; the base variant's rebuild, ``SIGNOFF PASS adour_pcx: 28
       passed``, and ``make -n signoff`` in its folder, which lists no stage
       (runs/base-rebuild.rst)
   * - D3
     - scripts/check_floorplan.tcl held 53% as a constant and failed a placed
       compact design at 61.9% against 50.6% within 3 points, and
       scripts/outline.tcl could not be given 65%.
     - medium
     - Both take the utilization, and the floorplan check the hold
       allowance, from the Makefile's variant settings.
     - the floorplan check in CI on both variants, and its failing runs with
       the other variant's targets (doc/checks.rst)
   * - D4
     - The tiles' tree is the mean register arrival less the latency of
       ``clk_core_out``. A shorter tree with ``clk_core_out`` still at the
       root moves that target, so tiles built to release 1.0's figure sit
       late against a block whose least interface slack was +2.0 ps at the
       +25 ps end.
     - medium
     - The compact variant publishes its own tile targets per corner in its
       integration notes and views, and the interface check runs at 25 ps
       either side of them.
     - ``make final-interface FLOW_VARIANT=compact`` on the compact build

First draft of a functional ECO
-------------------------------

The first change planned after release 1.0 was a functional ECO that raised
the default refresh busy time from 64 to 160 core cycles. It was read against
the requirements and the released project, then deferred behind the compact
derivative. Its findings hold for any functional ECO, and ECO 1 (release 1.2)
carries their fixes. The runs that cover them are those of release 1.2, and
runs/eco1.rst records them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - tests/cases/ring_defaults.hex holds the release's defaults, and every
       case of the switch run compares ``ring_out`` with it when it first
       programs the ring. An ECO that changes a default fails all three cases
       on its netlist and keeps programming the old value.
     - high
     - The ring image is part of an ECO's patch, and the ECO's switch runs use
       the patched copy, while the release's file stays. ECO 1 changes no
       default, so its ring image is the release's.
     - the switch runs of release 1.2 on each patched netlist, with the
       unchanged ring image
   * - L2
     - At 160 cycles a refresh outlasts the 130-cycle interval. The conflict
       run's refresh-free phase never finds a window and fails at seed 1, the
       order and latency runs have 64 built in, and the workload's eight
       requests a cycle are at risk.
     - high
     - A change of a default timing is first run on the bench with the
       one-line RTL change, the bench's windows are derived from the defaults,
       and throughput is settled before any layout work. ECO 1 changes no
       default, so the refresh windows and the throughput stay.
     - the sign-off command's bench, the workload run included, on the patched
       copy of release 1.2
   * - L3
     - The frozen check compares the tree's cells, places and sinks, while the
       ECO's router moves neighbouring wires and clock trunks. Hold has 4.3 ps
       and the tile interface 2.0 ps to spare.
     - medium
     - The clock nets are held as special wires while the ECO routes, their
       wires are compared with the start database, and the insertion and
       interface checks are among the ECO's own checks.
     - scripts/check_clock_wires.tcl on each database of release 1.2, and the
       insertion and interface checks on the same databases

ECO 1
-----

The plan for ECO 1 (release 1.2), in which busy times below four act as four,
was read against the requirements, the released project and the sign-off
command's help in the same way. The change itself held. The timers space two
commands to one bank by exactly the busy time from two upwards, the defaults
and both ring images stay, and the bench's checks follow the reference model's
least busy time. The runs that cover the findings are those of release 1.2,
and runs/eco1.rst records them. Finding E4 came from the first sign-off runs
of release 1.2, not from the reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The first plan removed the gates that no longer drive anything and gave
       no ``except`` list, while the frozen check counts a removed start cell
       as a placement change. The two outlines' cell names differ, so one list
       cannot serve both, and an entry that matches nothing fails too.
     - high
     - The new gates go between the ring registers and the existing gates, so
       that no start cell need be removed. Each gate takes the place of fill
       or decap cells of its width, which the frozen check does not count,
       and flow/eco1.tcl lists them per outline (eco1_removed.txt in the
       ECO's report folder). The cells removed are bounded at 0.
     - the frozen check of each sign-off run of release 1.2: 6 of 6 items,
       15 cells added and none removed, resized or moved on each outline
       (runs eco1-base-2 and eco1-compact-2, runs/eco1.rst)
   * - E2
     - flow/eco_signoff.tcl buffers the flops on the clk_a and clk_b ports and
       stops when it finds none, as on a final database, where they already
       sit behind their buffer. Past that step it would let resized cells
       move, strip the wires near every touched cell, clock nets included, and
       rebuild the grid. It is also a stage input of both releases.
     - high
     - A separate script, flow/eco1.tcl, locks every start cell, mends hold
       and slew only with new buffers at load pins, has no port, clock or grid
       step, and routes with the clock nets held. flow/eco_signoff.tcl stays
       as released.
     - the frozen check and the clock-wire check of each database of release
       1.2
   * - E3
     - The plan expected 24 changed registers. Since max(x, 4) keeps bits 7 to
       3 of x, only bits 2 to 0 of each busy time change, which makes nine.
       Patching 24 cones would rewrite 15 unchanged ones and add their nets to
       the reroute.
     - medium
     - The nine registers are expected (eco/eco1.registers) and confirmed by
       comparing each register's fan-in cone with release 1.0's synthesized
       netlist. A missing or an extra register is a finding to explain before
       the layout is touched.
     - the cone comparison (scripts/compare_cones.sh) in the build of release
       1.2, 9 of 14,350 registers differing, and the sign-off command's equiv
       check of each outline against the ECO netlist (finding E4)
   * - E4
     - The plan took a full synthesis of the patched copy as the layout's
       equivalence reference, a netlist that the layout does not implement.
       It brackets the ingress hash's 35-input XOR trees unlike release
       1.0's, so the command's equiv left 320 (base) and 287 (compact) hash
       registers undecided, and more runs or time did not close them.
     - high
     - The reference is the ECO netlist, release 1.0's synthesized netlist
       with the patch's gates, written from the description that the layout
       patch reads too (eco/eco1.gates, through flow/eco1_gates.tcl). The rtl
       check ties the layout to the patched RTL as in the releases, and the
       cone comparison ties the ECO netlist to the full synthesis, with no
       register allowed to differ.
     - the sign-off command's equiv against the ECO netlist in the record and
       release runs of both outlines (eco1-base-3, eco1-compact-3,
       eco1-base-release-2 and eco1-compact-release-2): 14,353 of 14,353
       registers, 778 outputs and 1,696 macro inputs proved on each; and
       ``make eco1-cones`` on each outline: the ECO netlist equal to the full
       synthesis in 14,350 of 14,350 registers (runs/eco1.rst, section
       Equivalence reference)

Spare modules
-------------

The plan for release 1.3, spare modules added to release 1.2's final database
of each outline, was read against the requirements, the released project and
the sign-off command's help in the same way. The runs that cover the findings
are those of release 1.3, and runs/spares.rst records them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Spares placed by distance alone sit under wires that the router cannot
       move. With every other net held, ECO 1's router left shorts on M2 where
       three of its gates lay under held wires, and its area check found
       corner spacing markers that the router had not. The modules add about
       1,500 tie pins, and on the base outline one tile row's centres fall in
       the strips that face the macro pins.
     - high
     - Places are searched away from the macros, their keep-outs and the
       strips that face their pins, the port cells and the command
       registers. No held M1, V1 or M2 shape may come near the cell's own
       shapes, and every tied pin needs a free M2 track, fewest taken tracks
       first (doc/plan.rst, section Spare modules). Each route runs in a
       session of its own, followed by ECO 1's area check and rerouting
       rounds on the tie nets.
     - the area check's log of the spares stage on each outline, and the
       routing and drc checks of each sign-off run of release 1.3
       (runs/spares.rst)
   * - P2
     - The insertion check takes every register clock pin as a sink and
       fails on one that sees no clock, so the tied spare flops would fail
       all twelve sessions.
     - medium
     - scripts/clock_insertion.tcl leaves out exactly the clock pins on a
       spare tie net, driven by TIELO cells alone, of a spare of the same
       tile, prints their count, and still fails on any other unclocked pin.
     - the insertion check on each spares database, the check failing on a
       database with one functional flop's clock cut (doc/checks.rst), and
       the same figures as before on releases 1.0 to 1.2
   * - P3
     - The listed mix was 18 cells, not 19, so a goal of exactly 760 and 665
       added cells would fail a correct build.
     - low
     - A TIEHIx1 joins each module (19 cells), and cells_added is bounded by
       the outline's spare count, which the spare-list check holds exactly.
     - the frozen check's cells_added and the spare-list check on each
       outline
   * - P4
     - An R flop is 18 to 27 ps slower from clock to output at SS than the
       design's L flops, and a metal-only change cannot change the flavour.
     - low
     - The spare flop is SDFHx1 in the L flavour; the gates stay R.
     - the spare-list check, which checks each master and fails on an R flop
       (doc/checks.rst)
