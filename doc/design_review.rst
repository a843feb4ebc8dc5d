=============
Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it: ordinary operation, limits, errors, mode
changes and the budgets. Each row below is a fault that a case showed, with
the fix now in the specification and the test or run that covers it. Rows
R1 to R7 come from the first review of the plan, S1 to S5 from a second
reading of the plan and the requirements, and T1 to T11 from a review of the
specification, made against the requirements alone after the pass schedule
had changed (D1). Rows C1 to C6 were found while closing both levels for
release, by the flat IR solve, the power comparison, the virus figures and
the release bars. Rows G1 to G10 come from a review of the plan of the
gated-count change, made against the requirements, the patched
specification and that plan alone. Rows H1 to H7 come from a review of the
125 MHz grade's plan (specification, section "Timing at 8.0 ns"), made
against the requirements, the plan and the grade's limits alone. Rows U1 to
U8 come from a review of the plan of release 2.1's metal-only change, which
counts writes to unknown addresses as drops, made against the requirements,
that plan, the patched RTL and documents, and release 2.0's routed netlist.
Rows P1 to P6 come from a review of release 3.0's power plan (document
"Power recovery plan"), made against the requirements, that plan, the run
record of release 2.0's power and the RTL before the change. Row P7 was
found by the top's gate-level runs in the first sign-off run of the gated
design. Rows M1 to M15 come from a review of release 4.0's memory self-test
plan (specification, section "Memory self-test"), made against the
requirements, that plan and the SRAMs' datasheets, Liberty views and models.
Rows M16 and M17 were found while building release 4.0. Rows F1 to F9
come from a review of release 5.0's plan of the logic's manufacturing test
(specification, section "Manufacturing test of the logic", and the
interface's section "Scan test"), made against the requirements, that
plan, release 4.0's RTL and final netlists and the kit's Liberty.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - ``rst_n`` is asserted 20 beats into a 65-beat tile. The source is not
       reset and resumes at beat 21, which an idle parser takes as a header,
       so the stream blocks or foreign samples fill a search-tile half. A
       truncated packet, a stale response and a configuration packet cut by
       reset do the same.
     - ``s_axis_tuser[1]`` marks a first beat; the request word carries a
       tag; the parser keeps each partition's outstanding requests and drops
       and counts a packet with no first beat, no matching request or the
       wrong length. After ``rst_n`` it drops beats up to the next first beat.
     - test=reset_core, test=errors
   * - R2
     - high
     - The first frame after reset reads a previous track store that was
       never written. Gate-level simulation fills it with random data or all
       ones, so centers, requests and the blend differ from the model. A grid
       change does the same with another grid's values.
     - Previous-valid flag, cleared by reset and by a grid change, set at the
       first swap. While it is clear the prediction and the previous-frame
       weight are 0.
     - Gate-level runs from random and all-ones starts; four-state run;
       test=grid
   * - R3
     - high
     - All four partitions finish together and ``m_axis_tready`` is low for
       2 cycles. A single output register fills, the regularizer stalls and
       the fourth center arrives after 11 cycles.
     - 8-entry output FIFO, and the loop is counted from the ``disp``
       handshake. S1 replaces the plan's rule of five free entries.
     - Loop assertion in ``ste_top``; test=backpressure
   * - R4
     - high
     - A rule that every port goes straight to or from a flop keeps
       ``m_axis_tready`` and ``req_ready`` away from the output register's
       load enable, so each record is sent twice and each tile requested
       twice.
     - A ready input drives the load enable of its output register. Two-entry
       skid buffers at every receiver keep each ready on a flop.
     - test=backpressure with protocol assertions on all three streams
   * - R5
     - high
     - The plan let the lane count fall to 8 to meet the cell estimate, but
       the throughput target needs at least 12 lanes.
     - The lane count is chosen from the throughput first (see D1); the
       planned size is corrected instead.
     - Cell count at first synthesis and placement in runs/; FIGURE
       point_cycles of test=workload
   * - R6
     - medium
     - A flat kernel or window gives 0/0 at every lag; a plateau puts the
       peak on a corner whose neighbours are unwritten; an exact match wraps
       to -1.0 in Q1.15.
     - Q2.14 with saturation; r2 = 0 where the variance product is 0; a
       border peak or non-positive curvature gives offset 0 and quality 0.
     - test=patterns
   * - R7
     - medium
     - 12,000 top cells in the middle third of a 320 um spine are at 81%
       density where the interface nets and the I/Q bus converge.
     - 400 um spine, top logic spread over the whole spine, interface logic
       under the pin windows.
     - Top placement and global route, density map in runs/
   * - S1
     - high
     - ``m_axis_tready`` stays low for over two point times. The partitions'
       empty skid buffers still show ``disp_ready``, so results complete their
       handshake and wait inside the loop; when five entries free up, eight
       results arrive together, the last loop takes 12 cycles, and a second
       stall loses three results.
     - ``disp_ready`` is a registered grant to one partition at a time, given
       only after an output FIFO entry is reserved, with results in flight
       counted as occupied.
     - Loop assertion in ``ste_top``; test=backpressure with
       ``m_axis_tready`` held low and toggled at random
   * - S2
     - high
     - A tile requested with tag 0 before a reset is delivered after it.
       Tags restart after the reset, so the old tile matches the first new
       request and is correlated as the answer.
     - Session field in the request word, written by the host after every
       reset; the header must match all 32 bits of an outstanding request.
     - test=reset_core (stale response after reset)
   * - S3
     - high
     - Taps are on the north and south edges and TopMetal2 runs east-west,
       so the north-south current runs in the partitions' TopMetal1 straps.
       The partition run sees them only as supply pins, so the sum of the
       level figures can miss the drop along them.
     - The spine's TopMetal1 straps continue the partitions' straps, which
       reach their outline. A flat solve of both grids, fed at the six taps
       alone, found 2.03% on VSS with 2.2 um partition straps, so they are
       now 4.4 um wide (case C1).
     - ``make ir-flat`` (flat solve at 1.25 times the virus power) and
       ``make ir-hierarchy`` (worst node of either level, summed); the
       sign-off's ``ir`` at each level
   * - S4
     - high
     - A search tile ends at beat 40. 39 beats have reached the partition,
       nothing tells the loader, and the partition waits for ever.
     - The parser ends a wrong-length tile at the partition with
       ``tile_error``; the loader discards it and requests it again. A tile
       is complete only when ``tlast`` comes on the expected beat.
     - test=errors
   * - S5
     - medium
     - A point at axial sample 5 needs a tile from sample -7. Tile
       coordinates outside the frame were undefined, so a source could send
       unrelated samples or a short packet.
     - Signed tile coordinates in the request word; the source repeats the
       nearest edge sample outside the frame.
     - test=grid (tiles across every edge and a corner)
   * - D1
     - medium
     - At 12 lanes, 18 passes of 12 axial lags leave axial lag 24 of all
       nine lateral lags for a 19th pass, whose lanes need samples from nine
       columns a cycle and so a second, lateral sample window.
     - Passes hold consecutive axial lags only, two a lateral lag, which
       needs at least 13 lanes: 18 passes, 1,152 cycles a point. LANES is 13
       or 14, chosen by size.
     - FIGURE point_cycles of test=workload
   * - T1
     - high
     - The interpolation took ``sign(rm - rq)``, but the vertex of the
       parabola through ``rm``, ``rp``, ``rq`` lies at ``(rq - rm) / 2c``.
       A peak 0.3 samples above ``ip`` (``rm = -0.69``, ``rp = 0.91``,
       ``rq = 0.51``) gave ``fz = -19``, so every sub-sample estimate was
       mirrored. A model that follows the text cannot see it.
     - ``fz = sign(rq - rm) floor(32 |rq - rm| / c)``, with the worked case in
       the specification.
     - test=patterns: half-sample shifts checked against the known shift,
       not only against the model
   * - T2
     - medium
     - With ``m_axis_tready`` low, the FIFO's last entry goes to the frame's
       last result, the frame ends, a held START begins the next frame, and
       one of its records enters the FIFO ahead of the status record.
     - The frame ends only once its status record is in the FIFO; the swap
       and a held START wait for that.
     - test=backpressure with START held during a frame
   * - T3
     - medium
     - With a held START the next frame's requests can begin before the
       source has seen the end of the last frame, and with equal centers and
       a wrapped tag a request word repeats exactly, so the source cannot
       tell which frame to serve.
     - The request word carries the low two bits of the frame number; the tag
       shrinks to two bits, enough for two outstanding requests.
     - Every run: the bench's source checks the frame bits
   * - T4
     - medium
     - Counted from the handshake, the loop leaves out the grant and every
       stall on a full FIFO: with ``m_axis_tready`` low for 100 cycles a
       center arrives over 100 cycles after the displacement appears.
     - Each search request reserves its result's FIFO entry before it passes
       the arbiter, and a bad search tile gives it back. A result then never
       waits on the stream, and the loop is counted from ``disp_valid``.
     - Loop assertion in ``ste_top``, counted from ``disp_valid``;
       test=backpressure
   * - T5
     - low
     - In the first frame the prediction ignored the axial predecessor, and
       a point with no neighbour was blended toward zero (raw 640 with
       quality 512 gave 320).
     - The prediction is the blend's neighbour estimate; a point with no
       neighbour keeps its raw value when its quality is above 0.
     - test=grid and test=workload (first frame)
   * - T6
     - low
     - The reason given for 13 lanes was that 12 lanes miss the target, but
       passes that straddle two lateral lags reach 1,216 cycles.
     - The specification now gives the real reason: such passes need a
       second column segment and window (D1).
     - None needed
   * - T7
     - low
     - In part ``h = 1`` a 20-sample segment from row 13 runs to row 32,
       whose word lies in the other half (or wraps to word 0), so port B
       would read the half that port A loads.
     - The segment is cut at row 31; the missing taps feed only idle lanes.
     - Assertion on the port-B address in the sample window; test=patterns
   * - T8
     - low
     - An SRAM's ``VDD!`` covers only a band of about 39 um along its pin
       edge (47 um on the two-port macro), and ``VDDARRAY!`` the rest, so a
       coarse Metal5 pitch can miss ``VDD!``.
     - Every macro gets Metal5 straps in both bands; ``VDDARRAY!`` is tied to
       VDD.
     - The flow's power-grid check at every level
   * - T9
     - low
     - Stress-mode reads and prefetches while previous-valid is clear read
       words that were never written, against a rule that none is.
     - The rule now says these reads are discarded, and their data reaches
       no register that logic uses.
     - Gate-level runs from random and all-ones starts; four-state run
   * - T10
     - low
     - A host that returns to an old session after a second reset can
       repeat a stale request word exactly.
     - The host must choose a session that no unanswered request can carry.
     - test=reset_core (fresh session after every reset)
   * - T11
     - low
     - Seven points where two implementations could differ: the source
       latency behind the throughput target, the partition port budget and
       clock balance, GRID above 32 in the previous-valid rule, ``R = 0``,
       the drop count in corner cases, the unused header bits, and
       configuration beats against ``frame_start``.
     - Each is settled in the specification and the interface.
     - test=errors, test=grid; the flow's partition constraints
   * - C1
     - high
     - The top's IR run joins each partition's pins at one node and the
       partition's run feeds its pins over their whole length, so neither
       sees the north-south current in the partitions' TopMetal1 straps.
       Solved flat from the six taps at 1.25 times the virus power, VSS
       dropped 2.03% (24.3 mV) at the east end of the spine, where the
       summed check gave 0.93%.
     - Partition TopMetal1 straps 4.4 um wide instead of 2.2 um.
     - ``make ir-flat``; run record "Flat IR solve of the hierarchy"
   * - C2
     - medium
     - The summed IR check added the levels only at the partitions' pins,
       so the top's own worst node (0.94% at 1.25 times, east end of the
       spine) was left out of the hierarchy's figure.
     - The check bounds the worst node of either level wherever it lies.
     - ``make ir-hierarchy`` and its bad input in ``make ir-rejects``
   * - C3
     - medium
     - The own power check gave 344 mW for the virus where the sign-off gave
       243 mW, because only register outputs of an RTL run were annotated
       and the gated clocks ran at the full rate. The IR analysis could
       take either figure.
     - Gate-level runs of the final netlists, every net annotated, OpenSTA
       at the typical corner for both the virus and the workload.
     - ``make virus-power``; run record "Virus power"
   * - C4
     - medium
     - In the virus run one partition waited about 1,200 cycles at each
       frame change, so all four correlated in 97.5% of the window, against
       a virus in which every SRAM is accessed each cycle.
     - The virus tracks one 8 x 24 frame that outlasts the run.
     - ``make virus-figures`` (every SRAM class and the I/Q bus at 100% of
       the steady window, lane registers at 0.38)
   * - C5
     - medium
     - The partition's mutant bar was met only with its own bench, which a
       release does not count. The top-level bench alone caught 25 of 30,
       and two survivors need inputs that the top never gives a partition.
     - The partition bench became the partition's first bench, with runs
       ported from the top-level bench; alone it catches 27 of 30.
     - Sign-off ``mutants`` of the partition with ``--release``; run record
       "Mutants and coverage"
   * - C6
     - low
     - The top's hold slack of +0.039 ns at the fast corner is the I/Q
       input budget into the pass-through's first stage, with the 5%
       derate on both clock paths and no common path to credit.
     - None needed while it stays non-negative; each path has 3.5 ns of
       setup slack for a delay cell if it ever goes negative.
     - Sign-off ``slack``; run record "Timing after the last grid change"
   * - G1
     - high
     - A new flop on a leaf behind a clock gate misses its loads. With the
       counter on a leaf that opens only while a record is in the blend,
       an empty frame that follows a frame with 5 gated records gets no
       clock at ``frame_begin`` and reports 5. Shift mode opens every gate,
       so neither the scan shift nor the four-state run would see it.
     - Only leaves reached from the clock port through buffers and
       inverter pairs are taken, never one behind ``sg13g2_slgcp_1``.
     - The change stage's clock hookup; test=gated (two empty frames after
       frames with gated records) on the changed netlist, sign-off
       ``gatesim``
   * - G2
     - medium
     - The plan named the new flops' reset only as "the nearest copy of the
       core reset". The raw ``rst_n`` on its way to the partitions is such
       a copy, and would release the new flops asynchronously to
       ``core_clk``, two edges before the FIFO's pointers.
     - The reset comes from the patched synthesis: the synchronized core
       reset with its ``test_mode`` bypass, whose gate is copied with the
       cone.
     - Sign-off ``crossings``, ``equiv`` and ``rtl``; test=reset_core and
       test=gated on the changed netlist
   * - G3
     - medium
     - The plan repaired setup, slew and load but not hold. The new scan
       link from chain 18's last flop to the first new flop has no logic,
       and the two sit on different leaves.
     - Hold is repaired with setup before routing, and again after
       extraction if a miss is left.
     - Sign-off ``slack`` (hold at the fast corner in func and shift);
       ``make eco-gated-flat-timing``
   * - G4
     - medium
     - Three new sinks a leaf stretched the leaves' arrival: with a port
       register's leaves preferred, the tree's spread at the slow corner
       grew from 0.361 to 0.602 ns.
     - At most two new sinks a leaf, nearest first. The spread is 0.454 ns
       and the new flops' arrival lies within it.
     - The stage's clock report; sign-off ``clocks`` and ``slack``
   * - G5
     - medium
     - The plan's bound on rerouted nets left out the nets of the repair
       buffers, so a legal repair could exceed it.
     - Both bounds follow from their maxima: 818 cells and 2 x (818 + 300)
       nets.
     - Sign-off ``goals`` of the change's configuration
   * - G6
     - medium
     - Two empty frames under back-pressure both report 0 whether the count
       travels with its record or is read live at the output, so that case
       alone cannot tell a right design from a wrong one.
     - Two frames with 1 and 2 gated records whose status records wait in
       the FIFO together under back-pressure, and must leave within a few
       cycles of ``m_axis_tready`` rising.
     - test=gated
   * - G7
     - low
     - The frozen check leaves out the netlist and the clock tree, so a
       resized start cell would pass.
     - ``cells_resized`` is bounded at 0 beside ``cells_moved`` and
       ``cells_removed``.
     - Sign-off ``frozen`` and ``goals``
   * - G8
     - low
     - The router may move a neighbouring wire of an ``iq_in_data`` net, so
       "the I/Q input hold paths are untouched" did not follow from the
       change having no ``iq_clk`` cell.
     - The I/Q input hold is reported again on the changed top.
     - ``make eco-gated-flat-timing``
   * - G9
     - low
     - The interface did not say that ``rst_n`` also discards records that
       wait in the output FIFO, a finished frame's status record included.
     - The interface's reset table says so.
     - test=reset_core, test=gated (a frame cut after 3 records)
   * - G10
     - low
     - The plan said a status record can wait behind the next frame's
       records, which is the wrong way round.
     - Reworded: the next frame's records queue behind it.
     - None needed
   * - H1
     - high
     - The plan said the sign-off times ``scan_en`` at 40 ns, but ``func``
       held it at 0 and ``shift`` at 1, so no sign-off mode timed its paths
       to the scan flops and the clock gates' test enables, while the flow
       no longer repaired them at 8.0 ns.
     - ``shift`` leaves ``scan_en`` free with its 10 ns port budget, so
       those paths are timed at 40 ns; ``func`` still holds it at 0. The
       flow's own exception (five periods of setup) stands only in
       placement and repair. The resets' test-mode bypass, which ``shift``
       now searches, gets a crossing entry of its own.
     - Sign-off ``slack`` and ``crossings`` in ``shift`` at both levels;
       ``make flat-timing`` in ``shift``
   * - H2
     - high, not confirmed
     - Taking release 1.2's flat worst path (+0.444 ns) for a spine
       crossing, 0.474 ns less would leave it at -0.03 ns, untouched by the
       two top fixes.
     - None needed: release 1.2's flat worst path was the track store's
       read inside the top (run record "Timing after the last grid
       change"). At 8.0 ns the flat hierarchy's worst setup slack is
       +0.326 ns and the worst crossing has more.
     - ``make flat-timing``, which lists the worst crossings
   * - H3
     - medium, not confirmed
     - If the flat solve's worst node lay inside a partition, the
       partition's own share would be about 0.50% at the virus power,
       over its 0.5% budget, with its supply straps fixed by the pins.
     - None needed: the partition's own drop was 0.040% in release 1.2
       and the flat solve's worst node lies in the spine. The grade's
       figures are in the run record of release 2.0.
     - Sign-off ``ir`` of the partition at 8.0 ns; ``make ir-flat`` and
       ``make ir-hierarchy``
   * - H4
     - medium
     - The specification's power section still said that the hierarchy is
       checked by the sum at the partitions' pins and that no flat solve is
       built, the method that C1 and C2 had shown to miss 1.1 points.
     - The section names the flat solve as the figure held to 2% and the
       summed check at the worst node of either level.
     - ``make ir-flat``, ``make ir-hierarchy``, ``make ir-rejects``
   * - H5
     - medium
     - A margin set at the 99th percentile of the loss leaves 1% of the
       endpoints unbounded: one left at +0.04 ns that loses 0.05 ns ends at
       -0.01 ns.
     - The route stage also reports the worst loss of the endpoints that
       repair left within 0.1 ns of its margin (0.017 ns in the partition,
       0.035 ns at the top), which the margins cover, and the change stage
       repairs hold again on the extracted wires.
     - The route stage's hold-loss report; sign-off ``slack`` (hold in both
       modes at both corners)
   * - H6
     - low
     - The plan left out the spare cells, whose area on a fixed outline
       moves utilization, and did not say how spare flops sit in a fully
       scanned design.
     - The plan gives their count, area and utilization with and without
       them. Spare flops are plain flops on their unit's clock with data
       and reset tied low, outside the chains.
     - The placement stage's spare report; ``make check-ste_partition``;
       ``make scan-shift``
   * - H7
     - low
     - The interface still gave ``core_clk`` as 118 MHz, and the throughput
       table 8.474 ns, 1,350 cycles and 341 frames/s, under the grade's 420.
     - Both read 125 MHz, 1,152 cycles and 423.9 frames/s, with the bound of
       1,162 cycles that 420 frames/s allows.
     - Sign-off ``goals`` (``frames_per_s``)
   * - U1
     - high
     - The plan put the count's new enable in front of the buffer that
       drives the incrementer's carry-in, 600 um from the counter. The drop
       path, at +0.918 ns in release 2.0, gains a 150 um detour, two gates
       and a slower buffer input: the count bits miss setup at the slow
       corner (-0.395 ns in a first trial of the stage).
     - The count's end is made from the output FIFO's spare cluster, 90 um
       from the incrementer's first XOR and AND, which take the new enable
       in place of the carry-in. The decode stays in the parser's east
       cluster. Count bits at +0.356 ns after the change.
     - The change stage's endpoint report; sign-off ``slack`` of the
       changed top
   * - U2
     - medium
     - The plan's hold argument said every new path passes three cells, but
       the flag's loop through its two NOR2 has two. The stage's first
       reading gave -2.140 ns on the unchanged top, because it left out the
       flow's exceptions for placement and repair, so it could not show a new
       miss.
     - The stage reads the constraints as release 2.0's change stage did
       (+0.326 ns at the start) and reports setup and hold at the count bits
       and the flag before and after. The plan names the flag's loop as the
       hold path.
     - Stage report (flag hold +0.168 ns at the fast corner); sign-off
       ``slack``
   * - U3
     - medium
     - test=errors cuts tiles with one-beat configuration packets at unknown
       addresses. The patched RTL counts them and the model does not, so the
       status record mismatches.
     - The model counts unknown writes in the bench patch, and the run
       expects them.
     - test=errors on the patched RTL and the changed netlist
   * - U4
     - medium
     - The plan named no bench run, gate-level run, mutant draws or frozen
       table.
     - The plan lists them: test=unknown_writes, the sign-off's gate-level
       run, three mutant draws, the own checks and a frozen table that leaves
       out the logic and the netlist.
     - ``make mutant-draws``; sign-off of the changed top
   * - U5
     - medium
     - The plan said every other net keeps its wires, but the router moves
       neighbours. The spares are dont-touch, which stopped the first stage
       (ODB-0370). A goal of 32 nets rerouted left a margin of two.
     - The stage lifts dont-touch on the used spares alone. The goal allows
       one neighbour for each changed net (64), and the stage lists the nets
       it routes. Routing on a narrower layer range is avoided, since it
       reroutes every net with wires above it.
     - Sign-off ``frozen`` and the ``nets_rerouted`` goal
   * - U6
     - medium
     - A host could not tell which status record counts unknown writes sent
       with or after START: the text timed counts from the parser's handling
       of a beat, which the host does not see.
     - The interface says the record carries the count when it enters the
       output FIFO, with the counts of every beat accepted before the
       frame's START, and that the record of a later beat's count is free.
       The bench checks the record between those bounds.
     - test=unknown_writes
   * - U7
     - low
     - The flag is off the scan chains, so a pattern generator sees it as
       unknown after a shift and loses captures that need the count's
       enable low, faults of the old enable path included.
     - Written in the specification (section "Drop count") and the plan. No
       pattern generation is run for this design.
     - None; listed as open
   * - U8
     - low
     - The plan said the enable buffer feeds the 16 count bits. It drives the
       carry-in of the incrementer, and lies beside the enable's NOR4, far
       from the counter.
     - The plan describes the carry-in, and the change moves the
       incrementer's two pins on it.
     - ``eco/unknown_writes/taps.py`` checks the carry-in's loads
   * - P1
     - high
     - One gate on a register written one element at a time loads every
       element at once. With the hold arm gone, the six staging words of the
       sample window all take ``search_data`` in each of the six read cycles
       of a segment and end as word 5, so every lag's r2 is wrong; the peak
       finder's four neighbours all take the last read, so both slopes and
       fractions are 0.
     - A gate for each element written alone: six word gates on
       ``read_q2`` and the word select, four neighbour gates on the read
       slot, and the same for the regularizer's contexts, the parser's entry
       and tile words, the loader's center, half and entry registers and the
       FIFO's entries.
     - Every bench run at RTL and gate level (test=workload, exact, patterns)
   * - P2
     - high
     - Registers of one stage with different load conditions under one gate.
       The numerator and denominator load on stage valid bits 7 and 8, so an
       OR of both makes every quotient m/m; the dividers' operands load on
       their select while their remainder iterates on busy, so one enable
       either stops the divider (no ``lag_valid``, the watchdog fires) or
       loads the next lag into the busy divider.
     - Only registers with the same condition share a gate: per divider its
       operands and, apart, its iteration registers; the numerator, the
       denominator, the covariance and the variances each on their own bit.
       Registers that cannot reach about 16 bits keep their multiplexer.
     - Every bench run at RTL and gate level; the sign-off's equivalence of
       each netlist with the gated RTL
   * - P3
     - medium
     - Where a register's own condition implies the coarse enable
       (``read_q2`` only after a fetch started), the coarse term in its gate
       is redundant, so a mutant that holds it at 1 changes no output and
       survives against bars with one mutant of margin.
     - The gate takes the own condition alone where it implies the coarse
       one. The mutant draws run again at the default draw and seeds 2 and 3.
     - ``make mutant-draws`` on both levels
   * - P4
     - low
     - The plan's savings counted the parser's and the arbiter's skid
       buffers twice, took the busiest bit's share for the staging register
       and kernel word where the gate's enable runs more often, and gave the
       arbiter's sent word a saving though it loads every cycle.
     - Skid buffers counted once, savings from each enable's share, the sent
       word left on its clock: about 36 mW, near 150 mW.
     - ``make power-breakdown`` beside ``make power-baseline``, by unit
   * - P5
     - low
     - The plan gave the skid buffers' enables half a period, but the
       partition's valid inputs have a 5.0 ns budget, which leaves 2.75 ns
       before the gate's own setup, and it left out the loader's request
       word (``treq_ready``) and the top's input skid (``s_axis_tvalid``).
     - The plan lists these enables with their budgets.
     - Sign-off ``slack`` (clock-gating checks at slow, both modes)
   * - P6
     - low
     - A wider cluster for the tree's leaves could gather the lane array's
       leaf buffers, which the specification spreads along the lanes against
       the lane array's hot spot.
     - The change is kept only with the lanes' leaf buffers spread (the tree
       stage's spread report) and the IR maps free of a new hot spot.
     - Tree stage's ``clock spread`` lines; ``make ir-flat``, ``ir-maps``
   * - P7
     - high
     - From a random start in which the synchronized reset begins low, a
       simulation sees no falling edge of it, so a register clears only on a
       clock edge during the reset. Behind a gate that is closed in reset it
       keeps its start value: the control's ``normalize_run`` started at 1,
       the normalizer ran from the reset's release, and partition 0 sent a
       result for point (10, 11) 90 cycles after reset, in every test at
       gate level with the first random start (sign-off ``gatesim``, 0 of 24).
     - ``ste_clock_gate`` holds its gate open while the reset is asserted
       (enable OR not ``rst_n``), so every gated register sees clock edges in
       reset, as a register on the free clock does. The fault lay only in the
       simulation's start: these registers have an asynchronous reset, which
       in silicon clears them by its level with or without a clock edge.
       The gates stay open because the sign-off's gate-level runs, which
       start from random states with the reset already low, are the check of
       record and must see what silicon does, and the open gate changes no
       function, since the reset overrides the data. It costs clock power
       in reset only. Since release 4.0 a gate opens on the synchronized
       ``rst_n`` and not on the self-test's hold, in which every gate open
       had made the test draw 222.21 mW against the virus's 217.57 mW.
     - Sign-off ``gatesim`` of both levels, four starts a test (random 1 to 3
       and all ones)
   * - M1
     - high
     - The result registers cannot be read: an unload needs ``test_mode``,
       which may change only while ``rst_n`` is asserted, and the plan
       cleared the records on ``rst_n``.
     - The records have no reset, are cleared by a start and loaded at a
       memory's first mismatch; the unload sequence is written in the
       specification.
     - test=mbist_faults (records read after a reset); scan shift of the
       final netlists
   * - M2
     - high
     - Held in reset as by ``rst_n``, the wrappers' read registers would
       stay 0, and every read of ones would fail on a good die.
     - The wrappers' read registers, gates and comparisons take the un-held
       reset; only the functional logic is held.
     - test=mbist, fault-free, at RTL and gate level
   * - M3
     - medium
     - Passes 2 and 3 read the search tile's port A, which had no read
       register.
     - The search tile's read register takes port A's data in passes 2 and
       3.
     - test=mbist_faults, a stuck read bit on port A of the search tile
   * - M4
     - medium
     - The record holds no failing bit, so a failing cell, column or word
       look alike.
     - Not changed, since the flag, first address and element are what the
       test must give. Written in the specification as a limit.
     - \-
   * - M5
     - medium
     - The new logic might not fit the partition's frozen outline at 52%.
     - Measured on the final RTL: 385,101 um2 of cells synthesized (+3.1%),
       51.3% as sized at the floorplan, the outline unchanged.
     - Floorplan stage; the floorplan checks in CI
   * - M6
     - medium
     - The test's SRAM power is about 78 mW, not 15 mW, so the test draws
       about 175 mW, near the virus's 216.83 mW.
     - Estimate corrected; ``make virus-power`` runs ``test=mbist_power``
       and fails unless the virus draws more.
     - ``make virus-power``
   * - M7
     - medium
     - No Liberty view times ``BIST_EN``, so a late ``BIST_EN`` would break
       the datasheet's rule unseen.
     - ``BIST_EN`` rises at edge 1 and the first operation comes at edge
       3, so the macros must take the rise at edge 2; an assertion in the
       controller checks the idle cycles, and ``make bist-paths`` holds its
       latest arrival to one period less the pin's setup.
     - Assertion ``bist_enable_idle`` in every bench run; ``make bist-
       paths``
   * - M8
     - medium
     - No bench run covered the self-test.
     - Bench runs test=mbist and test=mbist_faults at both levels.
     - Sign-off ``bench``, ``gatesim``, ``mutants``
   * - M9
     - low
     - ``rst_n`` in mid-test, or a capture, changes ``BIST_EN`` next to an
       operation.
     - ``BIST_EN`` is also off in ``test_mode``, so a capture never
       switches a macro. A reset in mid-test may write the word under
       access, which does no harm, since the test has lost the contents.
     - test=mbist (reset in mid-test)
   * - M10
     - low
     - A start drops ``m_axis_tvalid`` or ``req_valid`` without a transfer.
     - The interface and the specification state it, as for a reset.
     - test=mbist
   * - M11
     - low
     - The two-port never has both ports busy in one cycle, so a fault
       between them escapes.
     - Not changed; written as a limit of the test.
     - \-
   * - M12
     - low
     - A write then read of one word across the two ports also happens from
       M4 to M5 at address 0.
     - Both boundaries listed.
     - test=mbist_faults (two-port faults)
   * - M13
     - low
     - The counts were approximate and the start had no pulse width.
     - Exact counts (10,253 edges at the top's port, 10,248 at a
       partition's); ``mbist_start`` high and low for at least three
       periods; a new start only after ``mbist_done``.
     - test=mbist
   * - M14
     - low
     - The top's self-test ports had no budget.
     - ``mbist_start`` is a listed asynchronous crossing with a one-period
       bound; ``mbist_done`` and ``mbist_fail`` take the scan ports'
       budget.
     - Sign-off ``constrained``, ``ports``, ``crossings``
   * - M15
     - low
     - The records shared the sequencer's gate, against the rule that
       registers share a gate only when they load together.
     - Each memory's records have their own gate, enabled by a start or
       that memory's first mismatch.
     - Synthesis; sign-off ``equiv``
   * - M16
     - medium
     - Synthesis removed the result registers, which nothing but a scan
       unload reads.
     - They are kept by an attribute in the RTL.
     - Synthesis cell count; scan shift of the final netlists
   * - M17
     - medium
     - At the top, 1% of hold endpoints lost more than the 0.10 ns margin
       from global to detailed route (release 3.0). The platform's wire
       resistance is 1.4 to 5.8 times the extraction's, so a 1.1 mm port
       wire across a channel, where no row takes a repeater, read 0.322 ns
       at global route and 0.044 ns routed.
     - Each level's estimates take resistance and capacitance fitted to its
       own extraction, with capacitance scaled by corner as the
       extraction's is; each endpoint's loss is judged against the margin
       its repair kept.
     - Route stage's hold-loss report
   * - F1
     - high
     - A fault in front of a macro fits both "redundant" (UT) and "blocked by
       a macro" (AU), since a black box shows it under no assignment, and the
       plan gave no order. A search exhausted under the capture constraints
       would also have been called redundant: the ``sg13g2_tiehi`` on
       ``A_BM[0]`` of the kernel strip stuck at 0, or input ``A0`` of the
       reset multiplexer of 4,058 partition flops, which ``test_mode``
       blocks. Up to 7,860 pin faults (4.1%) would have left the count.
     - Classes are judged in the order DT, PT, AU, UT, UD. Redundancy is
       proved with every input, ``test_mode`` and ``scan_en`` free and
       every macro input taken as observed; a search exhausted only under
       the constraints gives AU.
     - ``make atpg-test`` (a tie into a macro and a multiplexer blocked by
       ``test_mode``, both AU); UT counts by cause in the coverage reports
   * - F2
     - high
     - The tester strobed at 35 ns, after the clocks' rising edge at 20 ns,
       while the outputs were to be measured before the capture pulse.
       ``iq_out_data`` comes from the second I/Q stage, so it would show the
       captured first stage and fail good dies, and the first bit of each
       unload (the chain's last flop, one buffer before ``scan_out``) would
       never be compared. The clocks' falling edge was not given.
     - Outputs and ``scan_out`` are strobed at 15 ns, before the edge at
       20 ns; the clocks are high from 20 ns to 30 ns.
     - The serial pattern runs (``make patterns-serial-LEVEL``), which follow the
       tester's cycle
   * - F3
     - high
     - The count in front of the macros is 8,230 pin faults (4.28%), not
       6,928, by a count that follows every path from each cell pin. With a
       tap on every distinct signal, 1,992 faults of buffers and delay cells,
       792 of inverters and 370 of the tie cells' opposite values still lie
       between tap and pin, and the ``BIST_DIN`` trees alone are 52 buffers
       and inverters carrying two XOR outputs to 160 pins. That is 1.30 to
       1.43% of the collapsed faults, leaving about 0.6% for every other
       loss.
     - Coverage is counted on collapsed faults. Taps sit on the signal that
       drives the pins, and the residue between tap and pin is measured by
       the ATPG as its own AU cause and budgeted against 2%.
     - ATPG coverage reports of both levels, AU listed by cause and unit
   * - F4
     - high
     - A partition's ``mbist_start`` comes from the top's scan flop
       ``u_mbist.previous_q``, which holds its inverse, so a load of 0 there
       drives 1 into every partition and a capture can start the
       partitions' self-tests, while the plan took ``mbist_start`` as held
       low for a partition's patterns broadcast in the block.
     - The partition's patterns force its ports, ``mbist_start`` included,
       and the chip applies the top's patterns, in which ``mbist_start`` is
       the partitions' internal net. A broadcast is left open, with what
       it would need.
     - The top's patterns on the full hierarchy (parallel and serial runs)
   * - F5
     - medium
     - XOR trees cancel even over distinct signals: in the search tile
       ``A_BIST_MEN`` is ``active`` and ``port_a``, ``B_BIST_MEN`` is
       ``active`` and not ``port_a``, so their XOR is ``active`` and the 14
       faults of the gate that makes ``port_a`` cancel. The even and odd
       ``BIST_DIN`` bits cancel the invert term in the same way. The section
       "Observe points" was cited but missing.
     - Signals that share a source go to different observe flops; the
       section "Observe points" lists the taps and flops.
     - ATPG run on the netlists with the taps; AU in front of the macros
       listed by cause
   * - F6
     - medium
     - ``sg13g2_slgcp_1`` has no ``function``, ``ff`` or latch group: its
       ``GCLK`` is a ``state_function`` of ``CLK`` and an internal state set
       by a ``statetable`` on ``CLK``, ``GATE`` and ``SCE``. A model read from
       ``function`` and ``ff`` alone has no gate.
     - The ATPG reads the statetable as a latch on ``GATE | SCE``,
       transparent while ``CLK`` is low, and fails on a used cell whose
       output it cannot model.
     - ``make atpg-test`` with a gated register, and a planted fault in the
       gate model that it must reject
   * - F7
     - low
     - The list of non-scan flops was wrong: the synchronizers' second
       stages are scan flops that capture the non-scan first stage in every
       pattern, and the spare flops were missing.
     - Each first stage is held constant by the protocol (a reset stage at
       1 once its port has risen, the start stage at ``mbist_start`` = 0);
       the spare flops are unused.
     - Serial pattern runs, which compare the second stages
   * - F8
     - low
     - The shift constraints gave the inputs 10 ns where the tester's
       waveform leaves 20 ns (inputs change 20 ns after the edge before),
       and the resets in ``test_mode`` had only the 40 ns bound.
     - The top's shift and capture budgets are 20 ns in and out, from the
       waveform.
     - Sign-off ``slack`` in shift; ``make capture-timing``
   * - F9
     - low
     - The specification gave 108 gates a partition and 72 at the top,
       against 117 and 77 in the netlists, and the interface cited the wrong
       section for the rule that ``test_mode`` changes only in reset.
     - Counts and the reference corrected.
     - Reading against the netlists' cell counts
