.. ============================================================================
.. design_review.rst  Faults found in the plan and what covers them
.. ============================================================================

===========================
Mafikeng-TCAM Design Review
===========================

The plan was reviewed twice by reviewers who had only the requirements and
the plan, each working concrete cases through it. Every fault that a
reviewer could show with a failing case is listed below with its fix and the
testbench run or flow run that covers it. A run named test=NAME is the
testbench run with that plusarg.

1. First review
===============

The first review reported fifteen faults, of which thirteen distinct faults
were accepted and one was rejected. They are given in the following table.

==== ============================================== ======== ================================================== ==========================
Case Failing case                                   Severity Fix                                                Covered by
==== ============================================== ======== ================================================== ==========================
R1   A software fence set before its spill slot was high     The slot is loaded from the shadow first and the   test=fence
     loaded gave about 17 lookups into a healthy             fence bit is set after, for repairs and software
     bucket result_error                                     fences alike
R2   Spill contents sampled at edge 7 and the       high     Contents, loaded flags and owners are registered   test=repair
     loaded flag at edge 8 gave a silent miss for a          together at edge 7
     lookup around the load
R3   The pipeline has 11 register ranks, not 10, so high     Latency is 11, counted from the key's sampling     test=workload, latency
     the stated latency was one short and no                 edge to the downstream sampling edge of the        assertion on every result
     reserve cycle existed                                   result; no stage may be added
R4   A request low for one reg_clk cycle let the    high     Four-phase level handshake; a new request is       test=regport
     core's acknowledge fall and rise between two            forwarded only after the acknowledge level has
     reg_clk edges, so reg_ack never came                    been seen low
R5   With one idle cycle in 32 and no ready, the    medium   Target is 31/32 of the clock, measured over whole  test=workload
     throughput target of 0.97 G/s was loose                 32-cycle frames (0.96875 G/s)
R6   Lookups during the BIST read March words,      high     Lookups are marked at edge 3 during the BIST,      test=bist
     failed parity, filled the spill table and left          return result_error and raise no parity report;
     stale fences afterwards                                 the BIST waits for repairs; BIST done clears all
                                                             fence and spill state; commands during the BIST
                                                             are acknowledged without effect with a status bit
R7   After a reg_clk reset a held write could be    high     As R4; acknowledge and read data clear when the    test=reg_reset,
     acknowledged against the next request, and a            request falls; the core completes a withdrawn      test=core_reset,
     core reset could give reg_ack with zero data            access silently; no acknowledge while either side  test=both_reset
                                                             is in reset
R8   Two software fences or two shadow errors could high     Software holds one fence at a time, only while a   test=multi, FIGURE
     hold both spill slots, so a new error waited            slot stays free; a shadow error frees its slot and repair_worst_cycles
     far beyond 100 cycles                                   leaves the bucket unfenced with result_error
R9   One fence bit shared by repair and software    medium   A repair bit and a software bit per fenced bucket, test=fence
     let a repair's rewrite end a software fence             each cleared only by its owner
R10  The registered tile reset arrived after the    medium   The spine's key input is released at edge 7 after  test=core_reset
     spine's key registers were released, so the             the reset rises, and the tiles at edge 8, the edge
     first keys were lost                                    at which the first accepted key reaches them
R11  At SLOTS = 5 one row of slot pairs makes the   medium   The spill table is 8 entries; SLOTS = 5 would need floorplan check (aspect
     die 2.6 times as wide as tall, and an 8-entry           a redrawn tile, and is excluded by case S2         ratio)
     spill table holds one bucket
R12  IR drop judged at functional activity only     medium   IR is judged on the functional workload and on the power and ir checks with
     missed the BIST, in which every macro is                BIST run, with the same split between levels       the BIST run as workload
     accessed in every cycle
R13  The chain count taken at SLOTS = 4 overflows   medium   The chain count K is set once SLOTS is fixed, with floorplan check (chains)
     400 flops a chain at SLOTS = 5                          15% margin
==== ============================================== ======== ================================================== ==========================

One finding was rejected. A reviewer read the cell ceiling as 1.5 times the
estimate, but the size check allows 1.5 times the configured cell count,
which is twice the estimate, so no change was made.

The power and drop runs of R12 were made at both levels with the BIST run
as workload. The tile drops 0.49%; the top's figure counts each tile at the
power of its functional run, so it is low and stays an open item.

2. Second review
================

The second review worked five cases through the plan. Each was checked
against the design as built. Each case held for the plan as it stood, and
the fixes below are in the specification and the RTL. The outcomes are given
in the following table.

==== ============================================== ======== ================================================== ==========================
Case Failing case                                   Severity Fix                                                Covered by
==== ============================================== ======== ================================================== ==========================
S1   A bucket with parity errors in both copies:    high     A write waits only until the load has ended,       test=shadow
     the load fails and never fences, so a rule              fenced or not; a failed load enters the bucket in
     write waiting for the fence, a software fence           a failed-load table and it is not loaded again
     and the BIST start could all wait for ever              until rewritten; a failed software fence is
                                                             acknowledged with FENCE_FAILED; waiting commands
                                                             and the BIST go ahead of new repairs
S2   A second fence waits while the first is held,  high     A fence while one is held is acknowledged at once  test=fence
     and the port, carrying one request at a time,           without effect with FENCE_REJECTED; SLOTS is 3 or
     can never send the unfence; at SLOTS = 5 even           4
     the first fence waits for ever
S3   A rule write to a repair-fenced bucket took    high     The repair's copy takes the idle cycle first, and  test=repair, test=multi
     the idle cycle ahead of the repair's copy and           a write to a bucket with a repair fence waits
     was acknowledged while lookups still got the            until the repair bit is clear
     old entry from the spill slot; the second
     idle-cycle wait also broke the 100-cycle bound
S4   A core reset alone cleared the staging         high     Each staging register has a staged flag cleared by test=core_reset
     registers while a rule command was pending,             core reset; a rule command with any flag clear is
     and the core then wrote an all-zero entry and           acknowledged without effect with UNSTAGED
     acknowledged it
S5   A reset asserted asynchronously into flops     high     Each reset synchronizer's output passes through    test=reg_reset,
     with synchronous reset could reset a request            two more flops in its domain, so assertion and     test=core_reset, timing of
     flop and its data flops on different edges and          release are both on a timed edge                   the retiming stages
     overwrite a live rule
==== ============================================== ======== ================================================== ==========================

The retiming stages that S5 relies on are timed in the whole sign-off run of
the top, which passes setup and hold in every mode and corner. The same run
found that synthesis builds the test-mode bypass with a term that still
reaches the first register after the synchronizer from the raw reset; that
register now feeds only the next one, so the two act as a synchronizer for
that path.

3. Review of the first full pass
================================

The landed layouts and records were read once more. The findings are given
in the following table.

==== ============================================== ======== ================================================== ==========================
Case Failing case                                   Severity Fix                                                Covered by
==== ============================================== ======== ================================================== ==========================
T1   The mirrored west tiles dropped 2.23% at the   high     M7 and M9 pairs centred on every tile's centre     sign-off ir, make
     top against 1.26% for the drawn east tiles,             line, pitches dividing the distance between a      ir-by-instance
     over the top's 2.0% share                               west and an east tile (record top_closure)
T2   Six mutants survive the top's benches (24 of   medium   A reset-error run added; every survivor is shown   sign-off mutants, open
     30 against 26)                                          unreachable or in the set-aside class, which the   in signoff/pending
                                                             command cannot decide here
T3   Nothing showed that mirrored and drawn tiles   medium   Flat timing and the drop are reported by tile      make check-flat-timing,
     close alike                                             instance, side by side                             make ir-by-instance
T4   The top's placement picture showed no spine    low      Pictures of the spine by unit and of the tile's    make doc-images
     cells, and the tile's picture no collars                collars by slot
T5   The tile's view script redefined               low      The constraints leave the driving cell out when    views equal before and
     set_driving_cell while reading constraints              ::characterize_view is set                         after
T6   The README gave only the cell ceilings         low      Planned and counted cells given with the reason    Mafikeng-TCAM Release
                                                             for SLOTS = 4                                      Notes, section 6.1
==== ============================================== ======== ================================================== ==========================

R12 of the first review, the top's drop on the BIST workload with the tiles
at their functional power, is now judged with each tile at its BIST power
(make signoff-bist-drop).

4. Review of the release 1.1 change
===================================

The plan of ERROR_COUNT (Mafikeng-TCAM Interface Specification, section
3.7, and Mafikeng-TCAM Design Specification, sections 4.6 and 12) was
reviewed before its RTL patch by a reviewer who had no part in it, against
the routed release 1.0 database and its reports. The findings are given in
the following table, and the plan was fixed as stated.

==== ============================================== ======== ================================================== ==========================
Case Failing case                                   Severity Fix                                                Covered by
==== ============================================== ======== ================================================== ==========================
E1   The plan put the count unit within 20 and 60   medium   The count unit is placed beside the edge-9         the change's timing
     um of the merge and the register core, but              registers; the clear and the read cross the        reports at SS and FF,
     the edge-9 registers stand 184 um from the              spine, about 130 ps of the read path's 243 ps      sign-off timing of
     read-data register                                      slack                                              tcam_top_error_count
E2   The delta was put at 250 gates added and 100   medium   The figures are restated from the patched          the frozen check's
     removed, but synthesis restructures the read            synthesis (about 600 added, 350 removed), and      cells_added and
     multiplexer, so its cone is copied whole                every gate of the release that the new netlist     cells_removed goals,
                                                             repeats is reused                                  equiv
E3   The outcome of a count at the clearing edge    medium   The outcome stays (the field reads 1); a property  make check-error-count-
     cannot be seen at the ports, and REPAIR_COUNT           proof of the count unit covers it, the bench       proof and its failing
     clears the other way                                    checks the request-to-acknowledge window, and the  case, test=error_count
                                                             specification states the difference
E4   The new flops were planned for a chain of 325  low      Chain 31 (326 to 359 flops) for the count flops    make check-scan-eco, the
     flops near the register core; only chain 31             and the edge-9 flag, chain 28 for the clear pulse  scan description
     reaches the merge's north end
E5   Every free site holds fill, so the new cells   low      The frozen table lists the cleared fill and the    sign-off frozen
     and the removed gates fail a placement check            removed gates as exceptions, with the reason
     that lists no exceptions
E6   A target code inserted in address order would  low      TARGET_ERROR_COUNT is code 14, after the codes in  equiv, rtl
     move codes 8 to 13 and change the next state            use
     of about 300 registers not in the change list
E7   The edge at which a result counts was given    low      Section 3.7 names the edge at which the output     make check-error-count-
     as the edge at which it is presented, which             registers take the result (n + 10)                 proof
     the interface defines as n + 11
==== ============================================== ======== ================================================== ==========================

5. Review of the 1.2 GHz grade
==============================

The plan of release 1.2 (Mafikeng-TCAM Design Specification, section 13,
and Mafikeng-TCAM Integration Notes, section 8) was reviewed by a reviewer
who had no part in it. It was read against its constraints, flow settings
and sign-off configurations, and against the grade's routed tile and top
as built. Flat timing was run on the grade's final netlists and parasitics
with the project's own check, and short timing sessions read the final
databases of both levels. The findings are given in the following table.

==== ============================================== ======== ================================================== ==========================
Case Failing case                                   Severity Fix                                                Covered by
==== ============================================== ======== ================================================== ==========================
G1   The grade's design descriptions add            high     The plusarg is left out, because the sign-off      sign-off power and ir of
     +period_ns=0.833 to every bench run, which              command adds the design's period_ns (0.833) to     tcam_tile_1200 and
     renames the runs                                        every run itself. Naming the workloads with their  tcam_top_1200, make
     (test=workload,seed=1,period_ns=0.833), while           period also serves, but types the period a second  signoff-bist-drop with
     the grade's configurations named the workload           time beside the grade's constraints. Power, ir and GRADE=1200
     test=workload,seed=1 and the BIST drop                  the BIST drop are then run again at both levels
     test=bist,seed=6. The tile's sign-off run
     stopped power and ir with an error. Without
     them the grade has no power or drop figure,
     the tile cannot pass and the top's levels
     check fails with it
G2   Flat timing of the grade fails hold at FF on   high     The result outputs are repaired for hold with a    make check-flat-timing
     13 result outputs (result_tag[3] at -2.65 ps,           margin that covers the flat reference (about 35    with GRADE=1200, which
     TNS -19.7 ps) in every mode. The top's own              ps), or the block's clock latency is brought back  fails now
     timing gives the same path +28.3 ps. The flat           as in G3, and the flat check is run again
     mean clock arrival counts the tiles' registers
     (329.3 ps against 317.3 ps), and its reference
     pin lies in a tile, which leaves 8.9 ps of
     reconvergence credit in place of 26.5 ps. The
     routed repair's 15 ps margin is taken against
     the top's own reference and cannot see this.
     Release 1.0 kept +14.4 ps there
G3   The tile's clock insertion delay grew by about medium   The tile's insertion delay is held near release    open: the mean clock
     165 ps at SS and 95 ps at FF (clock tree path           1.1's, with the 80 um spacing and the one slow     arrival of both grades
     of the timing view 396 to 434 ps at SS,                 trunk net buffered on its own, now that the routed compared at SS and FF,
     against 231 to 270 ps), from 237 clock buffers          repair covers hold on the routed wires. Section    with the views' clock tree
     against 169 at the 50 um buffer spacing. The            13.1 states the block's clock latency as a target  path arcs
     top delays the spine's registers to match, and          beside release 1.1's, and the note in the top's
     the block's mean clock arrival, measured alike          clock settings (tile pins about 250 ps ahead, now
     on both tops, moves from 403 to 543 ps at SS            about 400 ps) follows the grade
     and from 239 to 317 ps at FF. The chip must
     clock the grade about 140 ps earlier at SS
     than release 1.1, so the grade is not a
     drop-in replacement in the chip's clock tree,
     and every path across the tile edge carries
     more OCV
G4   The BIST workload is the whole BIST bench run  medium   The BIST power is taken over the March window,     make
     rather than the March window. In release 1.0's          which the bench marks with two figures that the    signoff-bist-drop over the
     tile run the shadow macros drew 2.0 mW of               power check's window reads, at both levels         March window
     Liberty power against 2.83 mW when clocked in
     every cycle, so their clocks ran in about 70%
     of the 22.4 us run, and the tile's BIST power
     of 31.5 mW is about 3.3 mW under that of the
     window in which every macro is accessed. At
     1.2 GHz the March takes 17% less time while
     the register port's phases at 250 MHz do not,
     so its share falls further
G5   The macro power adder of 0.82 mW scales        low      The adder would be 0.84 mW. The locked limits keep sign-off power by instance
     Liberty's 2.82 mW at 1 GHz with the clock, but          0.82 mW until they are changed, and the shortfall,
     0.13 mW of that is leakage, which does not              under 0.5% of the block's power, is stated beside
     scale. An accessed macro then counts 3.37 +             the drop figures
     0.82 = 4.19 mW at 0.833 ns, and 4.18 mW at the
     bench's 0.834 ns (G11), under the
     specification's 4.2 mW
G6   Three settings do not follow the grade. The    low      The tile powers of the estimate come from the      flow drop report of the
     top's flow drop estimate takes each tile at 8           grade's settings, and the utilization target is    top, make
     x 3.5 mW and 11.0 mW, the note of G3 gives the          stated for each grade                              check-floorplan-tcam_tile
     old tile latency, and the floorplan check                                                                  with GRADE=1200
     holds the grade's tile to 54 +/- 2% at
     placement, which section 13.1 calls an
     outcome. The flow estimate reads 1.92% against
     the top's 2.0% share (1.59% in release 1.0),
     and 1.95% with 4.2 mW and 13.2 mW, with its
     worst point on a spine cell
G7   The four tile copies keep equal slack inside   low      Section 13.8 gives the spine as the cause and      make check-flat-timing,
     in flat timing (+53.9 ps setup at SS and +18.1          judges the paths across the tile edge by slack     table by tile instance
     ps hold at FF in each), but the paths that              alone, or a bound is set on the spread
     leave the mirrored tiles keep 34.6 ps less
     setup slack at SS than those of the drawn
     tiles (+82.7 against +117.3 ps), where release
     1.0 showed none. The west tiles' responses
     pass one more gate of the spine's response
     multiplexer. The check prints the spread and
     judges nothing, while section 13.8 says that
     it judges
G8   The budget table gives the tile 50 ps of       low      Section 13.3 gives the inside time as the layout   path classes far inputs
     inside need on the key and reset, but the key           spends it. A minimum input delay from the spine's  and near inputs, make
     path takes 173 ps inside, 142 ps of them in             least launch would free most of the padding, with  check-flat-timing
     five hold buffers at SS. The minimum input              the flat hold check covering the outside
     delay of 0 counts from the mean arrival, while
     the port register is clocked 33 ps after it at
     FF and 55 ps before it at SS with the derates.
     The far and near inputs are the tile's two
     worst classes (+27.5 and +26.0 ps), so any
     further hold margin there costs setup one for
     one
G9   The stage table and the hold miss of section   low      The record of run grade_place gives both builds,   runs table, record
     13.2 describe an earlier build with 80 um               and the table gives the figures of the database    grade_place
     clock buffer spacing. The grade's database              that is signed off
     reads +4.0 ps after the tree (table +9.9 ps)
     and, routed before the repair, +27.5 ps of
     setup and +13.8 ps of hold at FF (table +19.4
     and -6.6 ps). The run grade_place that the
     plan cites is not among the run records
G10  Section 13.5 leaves about 550 ps of the        low      Section 13.5 takes its figures from the path-class path classes macro
     address path for the multiplexer, but the               report and names the BIST select as the tightest   address, BIST select and
     layout leaves +180.1 ps. The address register           class at the macro pins                            macro read
     is clocked 41 ps after the macro, net of
     reconvergence credit, and the address crosses
     three inverter stages (294 ps) and the
     multiplexer's AO32 (110 ps). The tightest path
     to the macro pins is the BIST select's fan-out
     to every collar (+53.9 ps). The read-data
     registers share only about 100 ps of clock
     path with their macros, not the leaf buffers
     that section 10 gives
G11  The bench takes +period_ns=0.833 as a half     low      The rate is taken from the simulated time, or the  test=workload, figure
     period of 416.5 ps, which its 1 ps precision            grade's bench runs at a finer precision            bench_lookup_rate_gps
     rounds to 417 ps, so the grade's runs clock at
     0.834 ns (1,000 cycles in 834.4 ns). The
     lookup rate figure divides by the nominal
     period and reads 1.16297 G/s against the goal
     of 1.1625 G/s, while the simulated clock gives
     1.1616 G/s
==== ============================================== ======== ================================================== ==========================

G1 and G2 must be fixed before the grade can sign off. G3 causes most of
G2 and decides whether the chip must rebalance its clock tree for the
grade, so it is settled with them. G4 bears on the BIST drop figures of
both grades. The other findings correct the plan's figures and notes.

The following held. Paths into the tiles keep at least +119.5 ps of setup
at SS and +54.8 ps of hold at FF in flat timing, and paths out of them
+82.7 ps and +60.7 ps. The tiles' registers are clocked 10 to 20 ps after
the spine's at both corners, so the tile's timing view gave the top the
insertion delay it needed. Hold inside the tile, with 8.7% of its cells
SLVT (991 of 11,406 in the final netlist, counted as make check-slvt
counts; the review first read 1,049 of 12,002 from a trial database, against
2.7% in release 1.0), is +18.1 ps at FF in
the flow and in flat timing alike, and +17.5 ps in the timing of the tile's
sign-off run. Every path through the collar multiplexers to the macro pins
closes in one cycle, the least at +53.9 ps at SS, with at least +20.2 ps
of hold at FF. The figures at the macros rest on their typical-only view
and are estimates.

The flat timing run took the flow's final files, with one extraction for
both corners, because the grade's sign-off runs had not ended. The sign-off
power and drop of the grade could not run (G1), so its power, its drop by
tile instance and its BIST drop were not measured. The figures of G4 and G5
come from release 1.0's sign-off runs, and those of G6 from the top's flow
drop estimate, run again with the grade's tile power. The top's sign-off,
the scan and reset checks and the mutant runs of the grade were not run in
this review.

The findings were answered as follows before the grade's sign-off (run
record grade_closure). G1: the design descriptions no longer add the
period, and the workloads keep their names; power and drop of both levels
and the BIST drop ran. G2 and G3: the tile's clock tree keeps the 80 um
trunk cut, and each far load of a slow net above the leaves gets a repeater
(specification section 13.2), which brings the tile's insertion delay back
to release 1.1's; flat timing is judged again by make GRADE=1200
check-flat-timing. G4: open; the bench marks no March window and is
released as it stands, so the BIST drop of both grades is taken over the
whole BIST run and is an estimate, given as such in the README. G5: open
as a statement beside the drop figures; the locked limits keep 0.82 mW.
G6: the top's flow estimate scales the tile power with the grade's clock,
and its clock note no longer states a latency; the floorplan check keeps
its 54% band, which the grade's tile meets at 54.48%. G7: section 13.8
states the spine's response multiplexer as the cause, and the spread is
reported, not judged. G8, G9 and G10: sections 13.3, 13.4 and 13.5 take
their figures from the layout and the report by class. G11: open, a
weakness of the released bench, listed in the README.

Both open findings were closed in release 1.3, once the bench was no
longer locked. G4: the bench's BIST test prints the March window as two
figures (from the acknowledge of the BIST start to the request of the last
STATUS read that showed BIST_RUNNING, both inside the March), the BIST
runs of both levels take power and drop over that window through
generated configurations, and a check after each run fails when the
figures are missing or the power run covered another span (make
test-bist-window); it applies to every release that runs the BIST
workload. G11: the bench's half periods add up to the period in whole
picoseconds, so the grade's runs clock at 0.833 ns, and the lookup rate is
taken over simulated time (1.16297 G/s at 0.833 ns).


6. Review of the spare cells and the metal-only change
======================================================

The spare-cell plan of release 1.3 (Mafikeng-TCAM Design Specification,
section 14, with its stage, plans and check) and the plan of release
1.3.1's metal-only change (section 15, Mafikeng-TCAM Interface
Specification, section 3.8, the RTL patch, the change's delta module, stage,
settings and sign-off configuration) were reviewed together by a reviewer
who had no part in either. The review read the plans against a development
build of release 1.3 and against a first run of the change, which had been
made on a scratch copy of release 1.2's top with four clusters placed
beside the change's registers. It ran no layout, timing session, proof or
sign-off. The findings are given in the following table.

==== ============================================== ======== ================================================== ==========================
Case Failing case                                   Severity Fix                                                Covered by
==== ============================================== ======== ================================================== ==========================
S1   The spare check accepts a free spare flop      high     The check follows buffers and inverters from a     make test-report-spares,
     whose output drives logic through a buffer or           free spare flop's output and fails unless they     case flop drives logic
     an inverter, or a flop output on a port                 reach only scan inputs and scan_out ports
S2   Rules that section 14 states are not judged:   medium   The check judges dont_touch (gates, buffer, ties   make test-report-spares,
     dont_touch, the spread of a cluster, TIELO on           and tie nets on, flops off), a spread of 7.2 um,   cases hold cleared, cell
     every free input, a flop on a chain of its own          TIELO on every free input, the planned clock of    moved, input high, chain
     domain; only one rule was seen to fail from             each spare flop and a chain of its own domain;     broken, flop domain,
     make                                                    seven cases fail from make                         cluster removed
S3   The proof's netlist copy keeps idle spare      high     An idle spare flop is followed through the hold    make GRADE=1200 SPARES=1
     flops whose output reaches the chain through            buffers of its scan step; the copies of release    equiv-grade-tcam_top and
     hold buffers (27 of 28 in the top), so no               1.3 drop every spare flop of both levels and the   equiv-slots
     proof of a level with spares can pair its               proofs pass
     registers
S4   The cluster mix is not worked against the      medium   The first run of the change on release 1.3 missed  make final-slots, change
     general fixes: a field added to a read word             setup by 5.7 ps at the read data register, whose   paths at SS; section 14.1
     needs one qualified OR a bit at the read data           four ORs came from clusters up to 35 um away.      gives the cells of each
     register, and one AO21 stands in each cluster;          The plan was revised for the general case: each    kind of fix
     a counter's saturation takes about three                cluster of the spine holds two AO21, and the read
     clusters' gates                                         data register has a cluster of its own. Counter
                                                             and state fixes are given as spanning clusters
S5   No spare flop in the register clock domain     medium   The pair of flops of the grid cluster nearest the  make report-spares-tcam_top
                                                             register port is clocked from reg_clk and joins    (planned clock and own
                                                             its chain                                          domain rules)
S6   The 30 um reach has no timing basis and is     low      Section 14.3 states the reach as a straight line   section 14.3
     measured unlike the change's 40 um                      to the cluster centre and gives the cost of a
                                                             spare 25 to 35 um away measured on the change
S7   Scan joins ignore balance and distance         low      A flop with no chain flop within 10 um joins the   open in part: the step
                                                             nearest one; the longest join is reported          into a spare flop is not
                                                                                                                limited
S8   Section 14 misstates the hold buffers behind   low      Section 14 is revised: hold buffers, the cause of  section 14
     the spare flops, the leakage change and the             the leakage figures, the rules as checked and the
     check's rules                                           proofs' treatment of spare flops
M1   The change's only run used clusters shaped     high     The change was run on release 1.3's routed top     make GRADE=1200 SPARES=1
     to it on a scratch copy of release 1.2                  as placed; its figures in section 15 and in the    final-slots
                                                             change's record come from that run
M2   The read-data path is likely to miss, and no   high     Met after the plan's revision (S4); a miss on the  make final-slots, change
     spare can mend a setup miss in the flow                 change's paths stops the stage. An AO22 with one   paths; open: setup repair
                                                             input on TIEHI as an AO21 is not taken by the      with spares
                                                             mapping
M3   The change's proof rests on steps that do not  high     S3, and the copy gives each spare flop that the    make equiv-slots,
     work on release 1.3                                     change took its register's name from the stage's   test-equiv-slots
                                                             record
M4   The changed nets are not routed alone, and     medium   The stage unroutes and routes the touched nets     sign-off frozen with the
     the frozen table cannot see moved clock wires           only; the router's incremental run moved no other  nets_rerouted goal
                                                             net (50 rerouted, 50 touched), and the goal is set
                                                             at 50 so that a moved neighbour fails
M5   The word_fail trace rests on the synthesized   low      Section 15.1 states that the trace finds the net   make test-equiv-slots
     structure, not the function                             by structure and that the proof decides; a wrong
                                                             tap fails the proof
M6   The change's report leaves out the other       low      The full sign-off's slack check judges every path  sign-off slack of
     endpoints of the tapped nets                            of the changed top in every mode and corner        tcam_top_shadow_slots
M7   Section 15, the interface and the              low      Corrected                                          section 15, interface 3.8
     configuration misstate figures and terms
==== ============================================== ======== ================================================== ==========================

The review also proposed a bench case that reads SHADOW_ERROR after a clear
that followed a record with SLOTS set; the shadow_slots run of the bench
reads the register after every kind of clear of such a record. The tie
polarity, the chains' length and parity with used spare flops, the delta's
decode and hold logic, the choice to give SLOTS no reset or clear, and hold
on the new flops were checked without a finding.


7. Review of the compact derivative
===================================

The plan of release 2.0 (Mafikeng-TCAM Design Specification, section 16, and
sections 9 to 11, 13 and 14 on which it builds) was reviewed by a reviewer
who had no part in it, with its outline settings, level scripts,
constraints, sign-off configurations, feed file, drop estimate and run
compact_floorplan. The review worked on the built layouts of release 2.0 and
the tile's sign-off report, and read the top's sign-off report when it
appeared.

Sizes, pins, tracks, nets across cut lines, distances and the keep-out were
measured by short read-only scripts on the final DEF of each level. The
top's static drop was computed again on its final DEF by the estimate's own
method (each tile at its sign-off power, the spine's cells at 7.2 mW by
area, M8 and M9 at M7's resistance, 0.7 V) with seven feed models, once in
the layout tool and once in OpenROAD, and on the placed top it gave section
16.6's 0.83% in the layout tool. A timing session of the final top with its
extracted parasitics timed the paths by the keep-out at SS in func mode. No
layout flow, make target, sign-off or proof was run. The top's sign-off
passes every check except the mutants (24 of 30 caught, section 3, T2), and
its run of the BIST workload did not run, because it started before the
tile's sign-off report existed.

The findings are given in the following table.

==== ============================================== ======== ================================================== ==========================
Case Failing case                                   Severity Fix                                                Covered by
==== ============================================== ======== ================================================== ==========================
C1   The requirements fix tile utilization at 54%.  medium   Release 2.0 departs from the requirements' 54%,    make GRADE=1200 SPARES=1
     The compact tile holds 12,959 um2 of macros,            which would need about 24,000 um2 of tile core     OUTLINE=compact
     cells and taps in an 18,670 um2 core (69.41%            against the 20,000 um2 tile; the README's targets  check-floorplan-tcam_tile
     in the tile's sign-off), and 54% of that would          and section 16.2 say so, and the floorplan check
     need a 24,000 um2 core, beyond the 20,000 um2           holds the tile to 69 +/- 2%
     tile. Section 16.2 calls the figure an outcome
     and the floorplan check no longer judges it,
     so the target is dropped without being listed
C2   Section 16.3 sends the horizontal buses along  medium   Section 16.3 gives the routed counts, a row for M6 section 16.3; run
     the south band and has no row for M6 over the           over the first macro and the band's 264 M2 tracks, compact_floorplan, section
     macros. In the routed tile 801 nets cross slot          and asks a later change to keep to M5 there; the   2
     0's active macro on M6 (at x 21.5 um, 71% of            layout routes with no overflow and is kept
     its 1,132 free tracks), against about 280 in
     the band there, and the global route's
     tightest area (119%) lies over that macro.
     Slot 0's channel carries 309 to 319 nets
     across cuts at 14, 30 and 60 um against the
     plan's 210 (slots 1 to 3, 195 to 242). M2 has
     6 signal tracks a 0.27 um row, 264 in the
     11.88 um band, not 333
C3   The 3 um middle of the slot channel is sized   low      Section 16.2 states that the placer puts the       path classes of run
     for the slot compare (about 56 um2 a slot),             edge-5 registers in the south band, beside the     compact_floorplan
     but only 8.3 of slot 0's 52.3 um2 stands in             buses, and the compare paths meet timing there; no (compare)
     its channel, and the 17 edge-5 registers of             fence was added
     every slot (match, parity error, rule ID)
     stand in the south band, slot 3's up to 99 um
     west of its channel. Section 2 places edge 5
     in the slot channel
C4   Section 16.6 estimates the top's drop at 0.61% high     The grid was chosen from the sign-off's own drop   make GRADE=1200 SPARES=1
     on the functional workload and 0.83% on the             runs on routed layouts: M7 at 5.22 um and M8 at    OUTLINE=compact
     BIST run, with resistances chosen to err high.          5.4 um (section 16.6). The estimate stays as a     signoff-bist-drop; run
     The top's sign-off reads 1.40% (VDD, at                 comparison of grids, its 2.4 times miss stated     compact_closure
     u_tile_sw) on the functional workload, 2.4
     times the estimate's 0.58% on the same final
     layout and feed. The estimate's own script in
     OpenROAD's drop analysis gives 1.35% on the
     functional workload at the same point and
     1.92% on the BIST run, so the top's BIST drop
     at sign-off will be about 2.0%, at its share.
     The BIST run of the top's sign-off did not run
C5   The feed cannot be built. Each M9 pair puts    high     The two rails' rows are staggered by 25 um, so no  make check-bump-sources,
     its VDD and VSS straps 2.6 um apart, and both           bumps touch, and the drop was judged at four       test-check-bump-sources;
     get a 16 um bump at the same heights (as in             offsets over one pitch (at most 1.76% at the top); run compact_floorplan,
     releases 1.1 to 1.3.1), so every VDD bump               the Integration Notes, section 10, give the feed.  section 3
     overlaps a VSS bump by 13.4 um (88 bumps on             Releases 1.1 to 1.3.1 keep their feed, listed as a
     96,101 um2, one per 1,092 um2). Centring also           weakness
     assumes that the chip aligns its bump rows
     with each of its 16 copies. By the estimate's
     method the top's BIST drop is 0.83% centred,
     1.10 to 1.78% with the rows 10 to 20 um lower
     and 1.36 to 2.08% with them 10 to 20 um
     higher. In OpenROAD's analysis of the BIST
     run, rails staggered by 25 um so that no bumps
     touch give 2.005%, and rows 20 um higher
     2.44%, 3.04% on VDD with the tile's 0.61%
C6   Section 16.5 keeps the 533, 433 and 533 ps     medium   Section 16.5 gives the real distances and the      sign-off slack of
     split because the inside needs do not grow,             inside needs that follow, which stay within the    tcam_tile_compact; open:
     the pin column staying within 20 um of every            inside budgets. The split is kept, since the tile  the even split
     port register. In the routed tile the key               meets it and a new split needs constraints of the
     registers stand 45.0 um from their pins on              derivative's own: not taken
     average and up to 59.2 um (key_value[49],
     along x plus y), cmd_data's up to 60.6 um and
     rsp_data's up to 58.6 um, since the registers
     spread over the 96 um column and the pins end
     at 57.4 um. The ports are the tile's tightest
     class (near inputs +26.3 ps, far inputs +40.5
     ps, capture register 39.2 ps before the mean),
     while the spine's side keeps +115.8 to +269.4
     ps
C7   Section 16.10 gives +142.1 ps (core_rst_n into low      Section 16.10 gives the edge-9 to edge-10 paths    sign-off slack of
     u_tile_ne) and +115.8 ps (u_tile_ne's                   (+253.3 ps, as timed here), the result outputs     tcam_top_compact
     bist_done) for paths that pass the keep-out,            (+166.4 ps) and the tile pins' 18.2 um below the
     but both run between the spine's south end (y           keep-out
     19.7 to 47 um) and tile pins at 145.6 and
     141.8 um, more than 42 um south of the keep-
     out (188.0 um). The paths that run in the 28
     um channel, edge 9 (y 90 to 94 um) to the
     output registers (y 204 to 206 um), are not
     given. They keep +253.3 ps at SS
C8   Section 16.8 credits the tree setting with     low      Section 16.8 gives the measured figures and drops  run compact_floorplan,
     moving the mean arrival away from the near-             the claim of cause: the capture registers stand    section 4
     input capture registers. In release 1.3's tile          before the mean in every build, and the spares
     the capture register stood 46.7 ps before the           cost the compact tile no setup
     mean with the spare flops in the tree and 44.0
     ps after the change (245.4 against 289.4 ps),
     a 2.7 ps gain, while the near inputs gained
     26.9 ps (+21.2 to +48.1 ps). In the compact
     tile the setting gains 2.4 ps (+23.9 to +26.3
     ps), and the build without spares closes worst
     (+15.6 ps), so the 2.4 ps lies within what
     other build differences move
C9   Section 16.9 gives the top 14 clusters, where  low      Corrected from the final layouts (15 clusters, the section 16
     it has 15 (315 cells, 21 a cluster). The table          spine recounted, 45.5 um, 415.2 ps); section
     of section 16.4 sums to 15,002 cells and                16.12, the Integration Notes' section 10 and run
     2,048.9 um2, the final top to 14,601 and                record compact_closure are written. The 266 of the
     2,063.6 um2. The top's south pins span 45.5             tile's floorplan counts the pins that drop to
     um, not 46.1 um. The 441.6 ps of section 16.8           collar cells, the clock pin excepted, and stays
     is the falling edge (rising 415.2 ps). Section
     16.6 points to a section 16.12, and section
     16.11 to a part of the Integration Notes on
     release 2.0, neither of which exists, and
     section 16.10 and run compact_floorplan cite a
     run compact_closure that has no record. The
     tile's floorplan counts 266 pins a macro (267)
==== ============================================== ======== ================================================== ==========================

C4 and C5 decided whether the top's BIST drop meets its 2.0% share and
whether a chip can feed the block as the sign-off assumes, and were
settled before the release's clean run.

The following were checked without a finding: the tile and die sizes against
their rules and limits (196.40 x 98.28 um and 19,302 um2, 451.12 x 213.03 um
and 96,101 um2, 2.12 times as wide as tall), the tile's 179 pins (M4 at
0.288 um in seven groups, 2.08 to 57.37 um, 40.9 um below the north edge),
the top's 220 south and 30 north pins in release 1.3.1's order, the macro's
267 signal pins on M4, the spine channel (54.0 um, the keep-out 1 to 26 um
east of the centre line with 1 um to the east tile, and no cell or signal
wire in it), the collar rule (the worst collar cell 7.31 um from its macro's
pins, every cell on a macro pin's net within 9.2 um), the slot channel's 334
M3 and 234 M5 tracks, M5 over a macro (324 of 348 tracks free), the grid's
pitches (10.43 um on M7 and 41.73 um on M9, 11 straps a rail), the tile's
sign-off drop (0.48% functional and 0.61% BIST, against 1.0%), the distances
of section 16.5 (27 um across and 105 to 128 um up), and the scan joins
(chains of 319 to 344 flops, at most 48.5 um of wire added).

8. Review of the release 2.0.1 testbench
========================================

The testbench of release 2.0.1, with its new checks of the 32 macros'
pins, was compared with release 2.0's (commit 2d77e10) by a reviewer who
had no part in either. The review read the whole difference of tb/ and of
both releases' testbench patches, applied both generations of the patches
to copies and compared them, and ran the thirteen runs of the top and the
44 runs of the patched testbenches under both simulators, with the logs of
both testbenches compared line by line. It also counted the checks'
windows in debug copies and injected a one-cycle shadow read at 1,800
points in time. It did not read tb/tcam_model.sv or most test bodies, ran
no gate-level simulation and no make target of the project's own but the
seen-to-fail script.

The testbench lost no run, check, seed or assertion: the only lines removed
are a realigned assignment and a banner text, and both testbenches print
the same lines apart from the new ones. The findings are given in the
following table.

==== ============================================== ======== ================================================== ==========================
Case Failing case                                   Severity Fix                                                Covered by
==== ============================================== ======== ================================================== ==========================
B1   The repair window (256 edges) opened on every  high     The window is held to the suspect tile and to the  run memory_enables,
     lookup that meets a planted fault, in every             repair's whole-bucket read and copy, for 143 edges section 1; no mutant of
     tile and for every kind of access. Shadow-only          derived from section 4.3 of the specification.     the repair window
     flips counted too. An injected shadow read was          Shadow-only flips are left out, and a word's
     missed at 73 to 86% of the times tried in the           suspicion ends with a rule write to it. It does
     repair, multi, fence and shadow runs                    not end when its repair is served (open)
B2   One window served every register command, so a high     Each command opens a window for its own accesses   the whole-bucket
     one-slot active write passed under any command          in its own tile, and each exact count requires     readback case of make
     and the exact counts compared one counter each          none of the other kinds                            test-bench-ram-enables
B3   8 edges after each acknowledge were judged by  medium   The margin is 0: every access of a command comes   every run, RTL and both
     neither a window nor a count                            before its acknowledge                             netlists
B4   A withdrawn request kept a window of 256 edges low      179 edges, a repair, a copy's idle wait and the    every run
     with no basis in the specification                      synchronizer
B5   The seen-to-fail cases were two stuck enables  medium   The script runs the configuration's extra runs     make test-bench-ram-
     caught at edge 8, the extra runs were not run,          again and reads the models from it. The write      enables: four cases
     and release 2.0's write-enable case was gone            enable stuck at 1 and a whole-bucket readback
                                                             were added
B6   The check-ram-idle-mutants targets were        medium   Recorded as a decision: they showed that the two   run memory_enables,
     removed, and signoff/pending still named them           mutants change no output, which the testbench now  section 4
                                                             catches. The pending rows went with the score
B7   In the sign-off's simulator test_mode does not medium   A fault of the simulator, not of the design: the   test=test_mode, which
     reach the tiles' test enable, so test mode's            tiles' test enable, written only from the          fails when no test-mode
     clock rule is never exercised there                     testbench's class, was computed once at time 0     shadow clock edge is seen
                                                             and never again (Verilator 5.046; 5.032 and the
                                                             four-state simulator are right). The testbench
                                                             now applies test_mode from module processes,
                                                             and the sign-off's simulator counts 40,192 such
                                                             edges, as the four-state one does
B8   An enable at X or Z passed unseen              medium   The model counts it, and the testbench fails on it four-state simulator
                                                             from the first reset on                            only
B9   The rule that an active macro is read at no    medium   Section 3.2 of the specification now states it,    specification, section 3.2
     edge without a lookup is not in the                     with its reason
     specification
B10  Judgement stops over a BIST run until the      low      Not mended                                         \-
     status read sees its end, and the BIST counts
     are skipped where keys or a repair overlap
B11  The workload's only quiet stretch (19 to 20    low      Not mended. Listed in the README                   \-
     edges after reset) barely exceeds the 16
     needed, and no idle after activity is judged
==== ============================================== ======== ================================================== ==========================

The identification of the 32 macros by instance path on the synthesized
and final netlists, and the absence of any reference into the design, were
checked without a finding. The review took check-bump-sources to be dropped
from the grades' checks; it moved to the feed study's make file and runs
in every release's checks.

9. Review of the five-slot derivative
=====================================

The plan of the five-slot derivative (Mafikeng-TCAM Design Specification,
section 17, and Mafikeng-TCAM Interface Specification, section 7) was
reviewed before its RTL was changed, by a reviewer who had no part in it
and read only the requirements, both specifications and the locked limits.
The review worked the repair cases of section 17.5 step by step, counted
area, pins and tracks, estimated the drop and the port budgets, and
checked the register map. The findings are given in the following table.
The covering tests and runs are those of the derivative's build in
build/slots5_1200 (runs slots5_repair, slots5_floorplan and slots5_closure).

==== ============================================== ======== ================================================== ==========================
Case Failing case                                   Severity Fix                                                Covered by
==== ============================================== ======== ================================================== ==========================
R1   A software unfence that arrives while a second high     A new repair load no longer waits for a fence or   fence run's unfence race:
     repair waits for a slot holds off its load and          unfence in progress, and an unfence sends no       85 cycles at five slots,
     locks its tile until the unfence's copy: 97             COPY_CLEAR to a tile whose repair report waits     122 at four
     cycles at five slots by the steps, 113 with a           (section 17.5). The four-slot releases keep their
     fence loaded first, 109 at four slots                   order and miss the bound (listed)
R2   Section 4.3's case is not the worst: a         high     The derivative chooses a repair load ahead of a    multi run's fence-ahead
     software fence loaded just before two reports           fence's load; a fence load already granted stays   race: 100 cycles at five
     gives 107 cycles at four slots and 119 at five          the worst case, 89 cycles at five slots with       slots, 119 at four
                                                             64-bit responses by the steps. The four-slot
                                                             releases keep their order and miss the bound
                                                             (listed)
R3   The plan's worst row, 95 cycles, left one      medium   A repair load goes ahead of a waiting rule write,  multi run's write-ahead
     cycle against the testbench's measure                   so the rule write no longer adds to the worst case race: 100 at five slots,
                                                                                                                119 at four
R4   The BIST row left the waiting repair without   medium   The start waits for the repair in progress, the    specification, section
     an end to its measure                                   run drops the waiting report, and the testbench    17.5
                                                             leaves it out of the measure
R5   With five or more buckets with bad shadow      medium   Stated as a condition of the bound: software       specification, section
     words the failed-load table is pushed round             writes every bucket that lookups reach, or runs    17.5
     and their loads repeat without end                      the BIST, first. Not changed in the design
R6   Ten collars give at least 2,147 tile flops,    medium   Six chains kept: the synthesized tile has 2,235    check-scan and check-
     which the chain rule of section 8 would put on          flops, 373 a chain, within 400 with the spare      spares: chains of 376 to
     seven chains, and the plan kept six                     flops, so the top's ports stay as they are         387 flops in the tile, at
                                                                                                                most 389 in the spine (run
                                                                                                                slots5_floorplan)
R7   452 rows hold 54.07% and the next row count    medium   The outline is fixed at 452 rows; the floorplan    check-floorplan: 54.40%
     exceeds the 30,200 um2 limit, so the tile               check holds 54 +/- 2%, and 444 rows (55%) remain   placed, 55.14% routed (run
     cannot grow                                             within it                                          slots5_floorplan)
R8   Nets between the pin column and the slots      medium   Judged on the trial's global route: no overflow,   run slots5_floorplan
     would raise M6 over slot 0's active macro to            M6 at 19% of the tile
     about 88% of its tracks
R9   Spare clusters along a 38 um band leave band   medium   The tile's plan takes two rows of band clusters    check-spares: furthest
     cells about 31 um from the nearest centre,              and three in the pin column, and the top's six     logic cell 24.1 um (tile),
     beyond the 30 um of section 14                          rows in the spine channel, set in the outline's    25.1 um (top), run
                                                             files                                              slots5_floorplan
R10  The interface's section 7 kept the 1.0 GHz     medium   Section 7 gives 0.833 ns and 1.1625 G lookups/s    interface, section 7
     clock and rate
R11  48 M7 pitches across the wider tiles give 6.17 low      The pitch is given in um                           specification, section
     um, not release 2.0's 5.22 um                                                                              17.8
R12  Port registers aimed at the median arrival,    low      The port registers stand within 7 ps of both at    run slots5_clock
     while the budgets count from the mean                   nominal; the early capture is the sign-off's
                                                             uncredited common path (section 17.9)
R13  A rule write that meets a repair can wait      low      The bound is given in the interface, section 7     interface, section 7
     about 81 cycles, against the 32 that the
     interface states
R14  With repair loads ahead of register jobs, a    high     A repair load of the bucket that the rule write on repair run's write-meets-
     READ_BUCKET sent before a rule write's WRITE            the bus is writing waits for its WRITE beat, and   repair race and its
     beat loads the old shadow word, and the spill           the rule write's hold covers a load granted in the directed case, which fail
     slot serves it after the write's acknowledge.           same cycle, at four and at five slots              the run on a stale lookup:
     Found while the RTL was changed; releases 1.0                                                              0 on every top
     to 2.0.1 share it
R15  The fence-ahead race measures 100 cycles at    medium   None found that is cheap: the RTL takes 91 cycles  multi run's fence-ahead,
     the ports against the plan's 89 by the steps,           to Y's FENCE_SET and the rest is the measure at    write-ahead and fence-
     which leaves no margin                                  the ports. A 128-bit response would save 15 cycles unfence races, each 100
                                                             for 64 more tile pins                              cycles
==== ============================================== ======== ================================================== ==========================

The review found no fault in the arithmetic of the plan's table, the
effect of the 64-bit response on the ordering rules of section 3.3, the
tile and die sizes (30,053 um2 and about 143,600 um2, 2.05 times as wide
as tall), the 213 tile pins (2.0 to 67.1 um, 57 um below the north edge),
the tracks of the south band, the slot channels and the spine channel, the
port and pipeline budgets at 0.833 ns (the key needs about 252 of its
533 ps outside), a drop estimate of about 0.6% in the tile and 1.6% at the
top, and the register map against both limits files.
