=============
Design review
=============

Before design work the plan was reviewed against the requirements by working concrete cases through it: area and pins against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Rows R1 to R15 are the faults found in the first plan, and N1 and N2 were raised and left unchanged. Rows S1 to S6 are faults found in the amended plan, after the shot markers, lane states and stepped acquisition had been added. Every fix is now part of *Vaduz-HIST specification* and *Vaduz-HIST interface*.

The last column names the bench run, the project's own script or the timing run that must cover the row. Bench runs are workload, windows, conflicts, forward, backpressure, linktest, errors, resets_core, resets_lane, ring, overflow and lanes. Our own scripts measure latency, lane skew, the clock tree and utilization.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - A marker sent when the laser fires closes the frame before that shot's returns arrive. Up to 128 words per lane come during readout, 16 are binned into the next frame and the rest dropped, so the lane rate falls to about 94%.
     - high
     - The marker is sent after the last return of its shot, once the range has closed.
     - workload, ``lane_rate_pct`` 100
   * - R2
     - One marker lost to a parity error leaves lane A at 99 of 100 shots. The frame never ends, or ends a shot late, and the lanes stay a shot apart. A lane reset across a marker does the same.
     - high
     - Markers carry the shot index. A lane closes at index ``shots_per_frame``-1 or on a lower index. ``close_wait`` bounds the wait for the other lane, a lane leaving reset rejoins after a closing marker, and frame settings take effect at readout end.
     - errors (lost closing and middle markers), resets_lane (lane reset across a marker)
   * - R3
     - The last event is popped one cycle before the closing marker. Readout starts while the event is still in the pipeline, and the event meets a readout read or clear on bank 0, so a beat, a clear or the event is lost.
     - high
     - An in-flight count from pop to commit. Readout starts only when it is zero.
     - conflicts (one event just before the closing marker after a quiet spell), assertion in every run that no event enters a bank queue during a readout
   * - R4
     - A ring reset alone returns the update toggle to 0 and every receiver loads the reset shadow. After an even number of updates a core reset sees no toggle change and keeps running on defaults.
     - high
     - While a receiver sees the ring's configuration-open level low, from a ring reset to the edge on which the shadow takes its defaults, it realigns its toggle copy without a load. A receiver leaving its own reset loads the shadow once.
     - ring (ring reset after one and two updates, core reset after two)
   * - R5
     - A return at ts 1282 lies in coarse bin 20, but the window acquired on the bin centre is [1288, 1336) for W = 48, so the return never enters a fine window. A return on a bin edge is missed by both windows.
     - high
     - Stepped acquisition with a phase per window in the table.
     - windows (returns at 64c+2 and 64c+63 inside a fine window within ceil(64/W)+1 frames)
   * - R6
     - The first shift window for lane data, [0, 16] ns, makes the capture flops miss hold in shift by 0.71 ns at the slow corner and 0.36 ns at the fast one with a 1.0 ns lane tree.
     - high
     - The shift window for lane data is the functional one. The design point for pin-to-D less pin-to-CK is -0.2 to +0.3 ns in both modes, and hold repair sees the shift constraints.
     - lane skew (both modes, both corners), timing runs in ``shift``
   * - R7
     - The FIFOs accept words during the 512-cycle clear sweep after a core reset. About 411 words a lane are dropped, and the first word after reset commits 520 cycles later.
     - high
     - Both FIFOs refuse words until the sweep ends, which counts as the end of core reset, and ``readout_busy`` is high during the sweep.
     - resets_core (word at the first accepted lane edge after the sweep), latency
   * - R8
     - With the DSP taking 9 beats in 10, readout lasts 38.5 us, and an SoC holding shots for a fixed 35 us resumes early and loses 334 words a lane.
     - medium
     - A registered ``readout_busy`` output on the east side with the stream's 3.7 ns budget.
     - backpressure
   * - R9
     - ``lane_a_rst_n`` falls 0.1 ns before a core edge and clears the read pointer inside the setup window of the pop logic, so a garbage word can leave the FIFO.
     - medium
     - Another domain's reset enters only through a local synchronizer, as a synchronous flush and gate. A reset clears no register while another domain may still load from it: the FIFO entries, the read pointer and the status snapshots have no reset, and the read pointer returns to zero only after the lane has reported its write side closed (specification, section Crossings).
     - resets_core and resets_lane (resets at random phases of the other clocks), the FIFO head gated by the synchronized lane-ready flag, the crossing race harness's reset checks (``make check-cdc-race``: clears that reach a register's bits at different times and loads that resolve a changing bit at random), the sign-off crossing check for the listed schemes
   * - R10
     - Window 0 tracks target A at [992, 1008). A's tails fill coarse bin 15, window 1 acquires it and keeps A's tail as its fine peak, and target B never gets a window.
     - medium
     - Window 1 gives up tracking inside next window 0 and acquires only coarse bins clear of it.
     - windows (one spread strong return and one weaker return)
   * - R11
     - With the clock root at the north-west corner the farthest core sinks are 3.36 mm away, and insertion comes to 2.8 to 2.95 ns against the specification's 2.7 ns.
     - medium
     - ``core_clk`` enters on the west edge at the gap between the west pairs, and a scripted trunk runs through the gap to the die centre. Budget 2.35 ns.
     - clock tree
   * - R12
     - The gather from bank 0 to the stream pins is 3.4 mm, not 1.5 mm, so it needs four or five register stages and a longer return for ``m_axis_tready``.
     - medium
     - A stage at each channel mouth and about every 800 um, credit-based flow, and a skid buffer for the round trip of about 14 beats.
     - workload (``readout_cycles``), backpressure
   * - R13
     - At 80 pixels a column of three pairs is 1,749 um high, taller than the 1,647 um core.
     - medium
     - At ten banks the fifth pair stands at the south of the spine, and the floorplan script handles six to ten banks.
     - utilization at the chosen bank count
   * - R14
     - The budgets used a 0.15 ns flop setup and a 6.56 ns access, where the scan flop needs 0.32 ns and the access is 6.63 ns. The stated outline was 1.58:1.
     - low
     - Budgets corrected (0.80 ns left on the ``A_DOUT`` path, 1.1 ns lane setup bound), and the die, not the core, is 1.6:1.
     - timing runs (placed, slow corner), utilization
   * - R15
     - ``wcfg0`` = ``wcfg1`` = 3 gives 96 fine slots, so window 1 would overwrite coarse bins.
     - low
     - wcode1 = min(``wcfg1``, 4 - ``wcfg0``).
     - windows (both width codes at 3)
   * - N1
     - The sign-off cell ceiling of 62,000 is twice the estimate and was called too loose.
     - low
     - Not changed. The ceiling allows for synthesis settings that move the count by half. The 31,000-cell target is held by our own count, and ``PIXELS`` is set after trial synthesis.
     - utilization
   * - N2
     - Core insertion and skew, lane skew and capture-to-commit latency are not among the sign-off limits.
     - low
     - Not changed. Sign-off counts one level's registers and leaves out macro pins and the core's internal path, so our own scripts measure these targets, and a miss is listed as pending under a key without a colon.
     - clock tree, lane skew, latency
   * - S1
     - A ring or lane reset changes the crossing signals before the receiver is blocked. After an odd number of updates ``ring_rst_n`` clears the toggle and the shadow at once. Toggle and reset cross through separate synchronizers whose routes may differ by up to 8 ns, so the core can see the toggle change first and load reset values. A lane reset clears the FIFO write pointer from 5 to 0 in the same way, and the core pops stale entry 5 before its gate closes.
     - high
     - Two receiver flops follow the synchronizers of the update toggle and of the write pointer, not of the reset, so the synchronized reset always acts first. The shadow keeps its value through the ring reset and takes its defaults on the first ring edge after the release, and the receivers block loads from the ring's configuration-open level, so an update already on its way loads the update or nothing. Capture to commit becomes 13.2 cycles, within the specification's 14.
     - ring, resets_core, resets_lane, latency, crossing race harness (``make check-cdc-race``: synchronizers that resolve a change a cycle late at random, reset routes one flop slower than the data crossings)
   * - S2
     - The next frame's first shot can start before ``readout_busy`` rises, because it rises only after capture, synchronizer, pop and frame close, and a further ``close_wait`` when a marker is lost. The returns of a shot fired early overflow the FIFOs.
     - high
     - Settled in the interface. After a frame's last shot the SoC waits ``close_wait`` plus 44 core cycles from the closing marker at the pins, then samples ``readout_busy`` before firing again.
     - backpressure (follows the rule), overflow
   * - S3
     - Lanes that count as closed cause endless readouts: with only lane A enabled and lane A in reset, both lanes count as closed and the readout repeats. With both lanes disabled a lane can never be enabled, because only a real marker closes a frame and enables apply only at readout end.
     - high
     - Only an enabled lane closing on a marker starts ``close_wait`` or a readout. A resynchronizing lane keeps being popped and its words discarded. While no lane is enabled, new settings apply at once.
     - lanes
   * - S4
     - Two similar targets swap windows every frame and neither is tracked (``wcfg0`` = 3, ``wcfg1`` = 1, ``track_min`` 20, ``acquire_min`` 100, bins a < b each with 64 ambient counts and a 100-count target at offset 56).
     - medium
     - A searching window keeps its coarse bin and steps its phase while that bin is still C1 or C2 and at least ``acquire_min``. Only the remaining coarse peak goes to the other window.
     - windows (this case, both targets tracked within five frames for b >= a+2)
   * - S5
     - After a ``close_wait`` timeout the lost marker cuts the next frame short. The last-seen index 2 stays, the next frame's marker 0 is lower, and the lane closes again.
     - medium
     - Every lane's last-seen index is cleared whenever the frame closes, timeout included.
     - errors (lost closing marker followed by a normal frame)
   * - S6
     - A link-test word passes every check and is taken as a shot marker (victim at bit 6: valid, pixel 31, marker, timestamp 4095, even parity).
     - medium
     - While a lane's link test runs, its FIFO writes and error counters stop at once and the core treats the lane as OFF. When the test ends the lane is treated as newly enabled and resynchronizes on a closing marker.
     - linktest

The forward and overflow runs also cover the same-word hazard of the update pipeline and the FIFO limits, which no row raised.

ECO 1 review
============

The plan's section on ECO 1, the saturated pixel count of release 1.1, was reviewed against the requirements and the released project before the change was made. A ring capture in the cycle in which a readout ends, a core reset during a readout, a ring reset alone, the last pixel's last word, descriptors, and 65,535 in a fine slot against a coarse bin were worked through without a fault. Rows E1 to E4 are the faults that the review found in the ECO method. Each is covered by the ECO's sign-off configuration or an own check on the ECO's layout, and every check named in the last column passed in the whole run ``eco1`` and the own checks on its build (run record *ECO 1: saturated pixel count*).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - A new flop hung on its nearest clock leaf, which already drives eight flops, makes nine against the library's fanout limit of eight, and a reset net split by fanout repair gains a pin the same way. The electrical check fails, and a new leaf buffer trips the frozen clock tree check.
     - medium
     - A new sink goes on the nearest leaf with room within 40 um, else on a new leaf buffer hung on a parent net with room. A full reset or scan enable leaf gets a buffer in front of its sink nearest the new flop. Clock leaves are never split. New clock sinks and leaf buffers are listed under the frozen check's exceptions, and every buffer counts toward the 400 cells.
     - ECO sign-off: electrical, frozen (clock_tree), clocks; the clock tree check on the ECO layout
   * - E2
     - The new snapshot and ring-side copy flops sit beside the status handshake's synchronizers. Spliced into a chain right after a first stage, they give that stage's output a second load, and the crossings check fails.
     - medium
     - The ECO never splices a new flop after a synchronizer's first stage, as the release's stitching rule does.
     - ECO sign-off: crossings; scan shift through every chain on the ECO layout
   * - E3
     - Splicing a new flop between chain flops N and N+1 leaves the hold buffers of the old hop driving nothing. The sweep then removes them, and the new hop to N+1 has no hold margin, while shift hold at the fast corner was only +0.065 ns in release 1.0 (run record *Timing by mode, corner and path group*, sign-off's extraction).
     - medium
     - The old hop's net and its hold buffers move to the new flop's scan input, and the new flop's output takes the old successor. Hold is then repaired in both modes at the fast corner with the start cells locked.
     - ECO sign-off: slack in both modes at the fast corner
   * - E4
     - All 22 new core flops in one of release 1.0's chains of 778 make 800 or more, past the plan's 800 flops per core chain, and change the longest chain that the SoC loads.
     - low
     - The new core flops are spread over the two core chains nearest them, at most half of them in each. The integration notes give the new chain lengths.
     - scan shift through every chain; the floorplan and scan rules check on the ECO layout

Release 2.0 review
==================

The plan's section on release 2.0, the new base with release 1.1's function in the RTL and spare cells for metal-only fixes, was reviewed against the requirements and the released project, and the spare cells were worked through the checks and a later metal-only fix. Tie-cell fanout (constant pins are not held to the fanout limit), equivalence, LVS and gate simulation with open spare outputs, scan shift, ``test_mode`` and single-domain resets with the spares unused, DRC at tied pins, and the wire delay of a fix that reaches a cluster passed without a fault. Rows B1 to B4 are the faults found. The first three are covered by the checks named below, which passed on the release 2.0 build (run record *Release 2.0: new base with spare cells*). B4 is for the next fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - B1
     - The floorplan and scan rules check requires every flop on a chain with ``SCE`` from ``scan_en``, so release 2.0's 130 spare flops fail it in CI. Inserted before the scan stitch, a spare flop's tied clock stops the stitch's clock tracing. Inserted before the tie sharing, its tie cells are replaced and renamed.
     - high
     - The clusters are inserted after the scan stitch and the tie sharing and placed FIRM. The floorplan check skips a ``spare_*`` flop whose clock, ``SCE`` and scan input are tied, and the spare check holds it instead.
     - floorplan and scan rules check and spare check, in CI and on the routed design; scan shift through every chain
   * - B2
     - A one-flop fix in frame control needs a clock leaf, a reset leaf and a ``scan_en`` leaf with room. All three trees are built full (ECO 1 needed 4 clock, 5 reset and 5 ``scan_en`` leaf buffers for 29 flops, run ``eco1``), and a cluster with one buffer can open only one of them.
     - high
     - Each cluster holds three buffers, ``buf_2``, ``buf_4`` and ``buf_8``. The ``buf_8`` can drive a clock leaf of eight flops.
     - spare check (mix); the metal-only fix that follows
   * - B3
     - Spare flops under ``dont_touch`` stop the clock tree builder.
     - medium
     - The flops stay free until the clock trees are built, and the clock tree stage then marks them. The spare check holds their ties and open outputs on the routed design.
     - clock tree stage; spare check on the routed design
   * - B4
     - The ECO stages kept from release 1.1 add and remove cells, buffer with new cells, place antenna diodes and redo the fill, so a fix made with them fails the frozen check of the base layers.
     - high
     - The next fix adapts them. Its cones are mapped onto spares found in the cluster table, dead gates stay, the fill stays, fanout and hold are repaired with spares only, and antennas are mended by a layer change. Its sign-off configuration keeps ``base_layers`` in its frozen table.
     - ECO 2's sign-off with ``base_layers`` in its frozen table (run record *ECO 2: window hold, metal-only*)

ECO 2 review
============

The plan's section on ECO 2, the window hold in configuration bit 68 as a metal-only change on release 2.0, was reviewed against the requirements and the released project, and the change was worked through the RTL, the spares, the checks and the frozen table. A ring update of ``window_hold`` during binning, during a readout and in the cycle of ``readout_start``, a core reset mid-readout with the hold set, a ring reset alone, lanes disabled, the chain lengths, the crossing from ``u_ring.shadow[68]`` into a spare flop, the qualified structure of a multiplexer built from ``a22oi``, equivalence with renamed registers, frozen placement and ``base_layers`` with FIRM spares and cut ties, and the cone in the gates of one cluster passed without a fault. Rows M1 to M5 are the faults found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - The clock leaves are built full (clusters of 8). A flop whose neighbouring leaf drives 8 sinks needs a spare ``buf_8`` on the parent net, which is a new clock tree cell, and the frozen clock tree check fails when only the two sinks are excepted.
     - medium
     - The plan takes the nearest leaf with room under the fanout limit first. Every spare buffer that joins a clock tree, and the sinks it takes over, go under ``except`` with a reason. ECO 2 found leaves with room for both flops, so only the two sinks are excepted.
     - ECO 2 sign-off, frozen and electrical
   * - M2
     - Gating the output of ``table_write_en`` puts two inverting spare stages and about 390 um of wire on the path into the 64 clock-gate enables of the window table, 0.7 to 0.9 ns against release 2.0's worst slack of +0.90 ns (run ``release20``).
     - medium
     - The hold gates the register's D input (``d8_valid`` and not ``readout_hold``). The outcome is the same, because the hold changes only at ``readout_start``.
     - ECO 2 sign-off, slack; the bench's hold cases
   * - M3
     - Splicing a flop X between chain flops N and N+1 by moving N+1's ``SCD`` to X's ``Q`` strands the hold buffers of the hop, and X to N+1 loses its shift hold at the fast corner. A splice after a synchronizer's first stage fails the crossings check.
     - medium
     - N's ``Q`` drives X's ``SCD``, and X's ``Q`` takes the first load of the old hop, so its hold buffers stay in front of N+1. No splice follows a synchronizer's first stage.
     - scan shift through every chain on the ECO layout; sign-off crossings; hold in shift mode at the fast corner
   * - M4
     - The plan said the last window entry is written up to 12 cycles after ``readout_done``. In the RTL ``readout_done`` waits for ``writes_done``, so no write follows it.
     - low
     - Taking the hold at ``readout_start`` stays, as a plain choice.
     - the bench's sweep of a hold update across the ``readout_start`` cycle
   * - M5
     - A layer comparison against today's rebuild of release 2.0 would pass even if a tool or kit update had moved a cell, although the ECO's metal then no longer fits the released base masks.
     - medium
     - A committed table holds a digest of each base layer of release 2.0's GDS from a clean rebuild whose sign-off figures equal the release run's. The ECO stage refuses a rebuilt start that differs, and the ECO's GDS must match the table on every base layer.
     - the base-layer check on the start and on the ECO's GDS, in the ECO stage, in CI and in ``make signoff``, with its faults

Release 3.0 review
==================

The plan's section on release 3.0, a new base with release 2.1's function and clock gates on idle register groups, was reviewed against the requirements, the locked limits and bench, the released RTL and records, and the cell and macro Liberty, and the gating was worked through the RTL. The power budget (two frames of about 13 us of binning and three readouts of about 105 us give 3.6 to 6 mW of idle-weighted clock against the 3.2 mW needed), readout gating on ``readout_active`` (inside which ``readout_hold``, the next window codes, the fall of ``readout_done`` and ``saturated_pixels`` all load), enable timing from registers with more than 7 ns left after the gate's 0.6 ns lead, and the forward history enabled by the bank's access or the newer entry's valid passed without a fault. Rows P1 to P4 are the faults found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - Bank 3 is idle during pixel 0's readout. In release 2.1 its ``d_address`` follows the broadcast readout address every cycle and ``written_data_newer`` loads 0 after each write. Gated, both hold, so their next state differs from release 2.1's in a reachable state, and a register-by-register proof against release 2.1 cannot close on any pipeline stage.
     - high
     - Equivalence with release 2.1 is shown at the ports and SRAM pins by a lockstep simulation of both RTLs over all twelve bench runs. It compares every output port each cycle and each SRAM port's address, data and write enable while its MEN is high. Registers that release 2.1 held with a load enable are compared register by register.
     - ``make lockstep`` and its fault with one gate enable cut (``make lockstep-faults``); sign-off equivalence of release 3.0's RTL against its netlist
   * - P2
     - With the link checker gated on ``link_test``, ``link_test_q`` loads 1 in the test's last cycle and then holds, because the gate closes. A second link test on lane B never sees ``test_start``, keeps the first test's flags and fails its status check.
     - medium
     - A register that keeps a previous value for an edge detect or a compare opens its gate in the cycle in which its input falls. The link checker's gate is enabled by ``link_test`` or ``link_test_q``.
     - bench run linktest; lockstep with the link checker's registers compared register by register
   * - P3
     - Window table read port A serves lane A's dispatch and, in a readout, the descriptor and the peak finder. Gated as part of lane A's stages, it stays shut for the whole readout, and all 64 descriptors carry the last binned event's entry.
     - medium
     - A shared register is enabled by every user. The read port A entry is enabled by lane A's valid or ``readout_active``.
     - bench runs workload and windows; lockstep
   * - P4
     - The SRAM ports already hold MEN low when idle, and the macro's Liberty gives no clock energy then (against 36.0 pJ a read and 42.3 pJ a write), so idle SRAM clocks cost about 10 uW by estimate. A gate in the single SRAM lead chain gates all eight macros on the OR of their accesses, and a gate per bank below the tap takes 0.23 ns (run record *Gated clock leaves*) of release 2.1's 0.234 ns lead (run ``eco2``).
     - low
     - SRAM clocks stay ungated.
     - power breakdown in the release's run record; ``make check-clock-tree`` (SRAM lead)

Release 4.0 review
==================

The plan's section on release 4.0, a 133 MHz grade (core clock 7.5 ns) signed off on the same layout as the 120 MHz one, was reviewed against the requirements, both locked limits files, the released constraints, scripts, run records and bench, and the SRAM Liberty, and the budgets were recomputed at 7.5 ns. The SRAM read (6.96 ns of access, 0.24 ns of setup and 0.25 ns of uncertainty, +0.11 ns on release 3.0's tree), the stream port budgets (3.55 ns out, 2.81 ns for ``m_axis_tready``), the 7.0 ns crossing bound against both clocks of every crossing, the 16 credits against a round trip of about 14 cycles, the frame close (43.3 core cycles against the stated 44), the bench at 7.5 ns and one layout for both levels passed without a fault. Rows G1 to G5 are the faults found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The clock tree check counts the SRAM pins in the core skew, and skew less lead was 0.081, 0.094 and 0.070 ns in releases 1.0, 2.0 and 3.0 (runs ``release``, ``release20`` and ``rec30``), so a lead of 0.6 ns gives 0.67 to 0.69 ns of skew against the 0.6 ns limit. ``A_MEN``, ``B_MEN`` and ``B_WEN`` pay the whole lead.
     - medium
     - The clock tree check holds the SRAM clock lead to 0.35 to 0.45 ns. Aimed at 0.40 ns it routed at 0.362 ns (run ``g75d``), at the window's edge, so the tree stage now aims at 0.44 ns, which routed at 0.438 ns with 0.553 ns of skew (runs ``g75e`` and ``rec40``).
     - ``make check-clock-tree``; sign-off slack of the SRAM enable pins at both levels
   * - G2
     - At 7.5 ns the lane part of the capture-to-commit time is 1.33 core cycles, so release 3.0's 12.20 cycles (13.20 with a late synchronizer edge) becomes 12.33 (13.33), which rounds up to 14, the limit. One more register stage on the event path fails it. The latency check had the period 8.333 ns written in.
     - medium
     - The event path from the FIFO read through the bank's U stage keeps its stage count and closes by placement, sizing and buffering. The latency check takes the period and runs at 8.333 and 7.5 ns.
     - ``make check-latency`` at both periods, with a harness that ignores the period as a fault
   * - G3
     - The grade's ``max_delay_ns`` of 7.0 ns bounds the longest ``set_max_delay``, but the plan lowered only the crossing bound. The 8.0 ns bounds on the scan ports in func and on the reset pins would fail the grade's sdc check and the early run.
     - low
     - Every bound in the constraints is 7.0 ns, in both configurations.
     - sign-off sdc and slack at both levels; the early run of both levels in CI
   * - G4
     - A spare 200 um away costs about 0.25 ns of wire and ECO 2's cone added 0.7 to 0.9 ns, so at 7.5 ns a metal-only fix may not hold in the banks, dispatch and window table.
     - low
     - A metal-only fix is signed off at both grades on one GDS. The specification gives each region's routed setup slack at 7.5 ns beside the wire budget, the release record lists the endpoints under 0.9 ns, and the ECO plan times each target at both grades before the edit and stops on a negative margin.
     - specification, section Spare cells; run record of release 4.0; ``make eco-slack-faults``
   * - G5
     - The lock held the constraints, which set the core period to 8.333 ns and every bound to 8.0 ns. Unchanged they fail the grade's sdc check, and changed they fail the lock check.
     - medium
     - The constraints left the lock. One set of SDC files takes the functional core period from a mode variable of each sign-off configuration.
     - sign-off lock and sdc at both levels; CI

Release 5.0 review
==================

The plan's section on the 80-pixel derivative ``vaduz_hist_80``, the same RTL at ``PIXELS`` = 80 with ten macros, its own outline and the 120 MHz grade alone, was reviewed against the requirements, the locked limits, the released RTL, floorplan, scan, grid and tree scripts, the bench, the trial synthesis record and release 4.0's record, and the budgets were recomputed at 80 pixels. The macro area of 1.507 mm2 and a core of about 4.44 mm2 (2,682 x 1,654 um in a die of 2,732 x 1,707 um), a column of three pairs against the core, a spine of 1,311 um with 313 um beside the fifth pair, a north strip of 495 um with its west and east pins, the bank map (pixel 79 in bank 9, row 7, and no word shared by the lanes, because 40 is a multiple of 10), the RTL elaborated at 80 pixels, the readout (5,200 beats against 5,248 cycles), the credit loop, capture to commit with the event path unchanged, the seven-stage trunk, the status widths, the stall loop from the slot map to every queue, power and IR drop passed without a fault. Rows D1 and D2 are the faults found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - The plan gave about 6,300 core flops and eight core chains. Counted from the RTL at 80 pixels the core has about 6,414 flops: release 4.0's 5,468 on chains 0 to 6, plus 512 in the window table, 352 in two more banks and their queues, 66 in the fifth gather pair and third column group, and 16 in wider selects and counters. Eight chains hold at most 6,400, so a chain of 801 or 802 flops fails the 800-flop scan rule and the floorplan and scan check, and leaves no room for a spare flop spliced in by a metal-only fix.
     - medium
     - Nine core chains of about 713 flops, twelve chains in all (``SCAN_CHAINS`` = 12), and four more scan pins, 120 in all. The chain count is set from the trial netlist's flop count with room under 800, and the stitch, the constraints and the checks follow it.
     - ``make check-floorplan`` and ``make check-scan`` on the derivative, with the scan shift through every chain; the abstract's pin count at the derivative's freeze
   * - D2
     - The plan closed the derivative with the 120 MHz lead window of 0.2 to 0.35 ns, but since release 4.0 the specification, the tree stage (aimed at 0.44 ns) and the clock tree check held every layout to 0.35 to 0.45 ns, so either choice failed the check as written. At 0.44 ns, with skew less lead of 0.115 ns in release 4.0 (run ``rec40``) growing to 0.12 to 0.16 ns in the larger die, skew reaches 0.56 to 0.60 ns against the 0.6 ns limit. The check also had the SRAM count of eight written in.
     - medium
     - The lead window and the SRAM count are settings of each level, which the tree stage and the clock tree check read. The derivative, at 120 MHz alone, uses 0.2 to 0.35 ns aimed at about 0.30 ns with ten SRAMs, and the 64-pixel layout keeps 0.35 to 0.45 ns with eight. Hold into the SRAM pins gets the usual repair.
     - ``make check-clock-tree`` on both designs, each with its own window and SRAM count; sign-off hold into the SRAM pins of ``vaduz_hist_80``

Both rows are covered by the derivative's first full pass, run ``pass80`` (run record *Derivative vaduz_hist_80: trial and first pass*), which gave SIGNOFF PASS for ``vaduz_hist_80`` with every own check:

* D1: the floorplan and scan check holds twelve chains of 713, 712, 713, 712, 713, 712, 713, 712, 712, 481, 481 and 415 flops, and the scan shift passes through all twelve. The 120 pins are fixed at the freeze in the derivative's pin table, written from its routed DEF. The derivative's abstract LEF holds the 120 pins (118 signal pins and the two supplies), agrees with the GDS, gives the committed pin table line for line in the hand-off read-back, and equals release 5.0's abstract reference (run ``release50b``).
* D2: the clock tree check reads each layout's window and SRAM count. The derivative gives an SRAM lead of 0.320 ns in its window of 0.2 to 0.35 ns over ten SRAMs, with skew 0.415 ns and insertion 2.309 ns, and the 64-pixel layout 0.438 ns in 0.35 to 0.45 ns over eight (run ``rel64``). Sign-off's hold check of ``vaduz_hist_80``, the SRAM pins included, passes with +0.082 ns at worst.

Row R13, the fifth pair at the south of the spine, meets its first layout in the derivative and is held by the floorplan check's rule for a pair in the spine, which passes in run ``pass80`` and fails on both of its deliberate bad inputs.

Release 5.1: capture mode and the scan view
===========================================

The plan's section on capture mode and the scan view was reviewed against the requirements, the constraints of every mode, the sign-off configurations, the locked limits, the reset synchronizer, SRAM, clock gate and synchronizer wrappers, and the integration notes' scan and reset sections. The SRAM idle term, the clock gates, the reset pins' 7.0 ns bound, the locked limits extended to ``capture`` and the at-speed claim for launch on capture (``test_mode`` is used in the reset synchronizer and the SRAM wrapper alone) passed without a fault. Rows C1 to C5 are the faults found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - ``scan_en`` timed with a 16 ns input delay against ``core_clk`` also reaches the SE pins of the lane and ring chains (about 1,370 flops at 64 pixels) and the SCE pins of their clock gates. Those paths start on ``core_clk`` and fall under the 7.0 ns crossing bound, so they miss by about 11 ns, the crossings check finds a core input entering three other domains with no scheme, and the pair's false hold removes a clocked port's hold check.
     - serious
     - In ``capture``, ``scan_en`` has no input delay: a commented 7.0 ns bound without clock latency and no hold check from the pin, a capture-only static crossing entry, and a test protocol that changes ``scan_en`` only with every clock stopped for one 40 ns period.
     - Sign-off timing and crossings in ``capture`` at all three levels
   * - C2
     - With ``test_mode`` high, ``ring_rst_n`` passes the bypass into the D pins of the core's and both lanes' ring synchronizers (through the ring's configuration-open flop), and the four reset pins reach their flops directly. The ``func`` reset entry does not hold in ``capture``, so the crossings check fails there.
     - serious
     - Capture-only crossing entries for the bypassed reset pins, with written reasons. The ``func`` entry is unchanged.
     - ``signoff run --only crossings`` at all three levels
   * - C3
     - A new SDC and an edit of the shared constraints change the synthesis and layout keys, so both sizes rebuild from synthesis. A slip in a line that ``func`` or ``shift`` executes would change a route or a hold buffer, and the base-layer and abstract checks would not show it.
     - minor
     - ``func`` and ``shift`` execute the same commands, shown by comparing the SDC that the timer writes for them with release 5.0's. New assertions go in a bind module under tb/, so rtl/ does not change.
     - ``make check-handoff-sdc``; routed DEF digests against release 5.0's
   * - C4
     - In ``capture`` the 42 lane capture flops load from the lane pins on the tester's lane clock, but no TDC launches the data then, so the flops can capture unknown values.
     - minor
     - The integration notes and the scan description require the SoC to hold the lane data still or drive them from the tester within the window, or else mask the 42 flops.
     - Integration notes and scan description
   * - C5
     - A scan description written by tracing the routed netlist and read back by tracing it again repeats any tracer error.
     - minor
     - The routed-netlist scan shift simulation is driven by the description, checks each named cell, and unloads at the named ``scan_out`` bit. Faults: two cells swapped, a wrong ``scan_out`` bit.
     - ``make check-scan-routed`` and ``make scan-description-faults`` at both sizes

C1's fix was timed on release 5.0's layouts before the release run (run record *Release 5.1: capture mode on release 5.0's layouts*). Its crossing entries and the bound hold at all three levels, and the derivative meets the bound with +0.699 ns at the slow corner. The 64-pixel layout does not. The path from ``scan_en`` through the SRAM idle term to ``A_MEN`` of bank 4 arrives at 8.452 ns at the slow corner against 6.488 ns (7.0 ns less the macro's 0.512 ns setup), so ``vaduz_hist`` and ``vaduz_hist_133`` miss by 1.964 ns on 26 SRAM enable pins. The falling edge alone misses by 1.08 ns. The locked limits allow no bound above 8.0 ns, which still leaves -0.96 ns, and a per-domain input delay instead of the bound fails sign-off's check that every path from an asynchronous input into another domain has a bound. The layout was to stay that of release 5.0, so this row stayed open for the 64-pixel block in release 5.1, which was not made. Release 6.0 closes it on a new layout (section Release 6.0: the scan enable timed in the flow).

Rows C2 to C5 are covered on both layouts. The crossings check passes in ``capture`` at ``vaduz_hist`` and ``vaduz_hist_80`` with the capture entries and fails without them (C2). Both sizes rebuilt with the new constraints give release 5.0's routed DEFs, and the func and shift SDC that the timer writes equal release 5.0's (C3). The scan description names the 42 lane capture flops and the rule for the lane data, as do the integration notes (C4). The routed-netlist shift driven by the description passes at both sizes and fails on both bad copies (C5). The runs are in the run record *Release 5.1 work: capture mode on release 5.0's layouts* (``rec51`` and the hand-off runs before it).

Release 6.0: the scan enable timed in the flow
==============================================

The plan's section on release 6.0 was reviewed against the requirements, the locked limits, the run record of ``rec51``, the constraints, the placement, tree, route and ECO slack stages, and the scan description's writer and harness. The fix at the flow, the 7.0 ns bound, the absence of any hold repair for ``capture`` and the small cost of sizing the ``scan_en`` tree passed without a fault. Rows T1 to T4 are the faults found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - With the ``capture`` scenes added, repair ends the ``scan_en`` path near its repair margin on the flow's own parasitics, and sign-off's slow extraction reads this load-bound path slower, so sign-off could fail again. Raising the shared setup margin would make the 7.5 ns SRAM read (+0.29 ns) unclosable.
     - serious
     - The repair sessions aim ``scan_en`` at 6.2 ns (7.0 ns less sign-off's 0.3 ns margin and the 0.5 ns extraction loss measured on release 5.0's path), never written into a view. The route stage reports capture slack on its extraction at both corners and fails under 0.3 ns at the slow corner.
     - Route stage's capture report and fault ``scan_enable_slowed``; sign-off slack in ``capture`` at all three levels
   * - T2
     - With the clock pulse after the strobe, a ``load_unload`` that applies bit 1 in a vector before Shift and ends with an extra pulse loads bits 2 to n and bit n again.
     - serious
     - ``load_unload`` has n Shift vectors, each applying and strobing bit k before its own pulse, with no vector before them and no trailing pulse. The harness applies the described times.
     - ``make check-scan-routed`` at both sizes; fault ``scan_old_procedure``
   * - T3
     - The scan and control budgets count from the mean register clock arrival, not from the tester's pin edge, so times taken at the pin can change ``scan_in`` inside the hold that sign-off checked and strobe ``scan_out`` before it is valid.
     - minor
     - Inputs change between the slow corner's mean arrival and 16 ns plus the fast corner's after the pin edge, strobes come at least 24 ns plus the slow corner's mean arrival after it, and the lane data 1.75 to 8.25 ns after their lane edge. The description writer checks every rule against the route stage's clock reports.
     - ``make scan-description`` at both sizes; faults ``scan_arrival_late`` and ``scan_edge_inputs``
   * - T4
     - A metal-only fix hangs a spare flop's SCE on the nearest ``scan_en`` leaf, which may drive an SRAM idle term or clock gates near their capture margin, while the ECO's slack session times ``func`` alone.
     - serious
     - The ECO plan times every ``scan_en`` leaf in ``capture`` and takes the nearest leaf with room whose slack less the added wire keeps 0.8 ns. The ECO slack session gets a capture scene and fails on a negative margin through a chosen leaf.
     - ``make eco-leaf-faults eco-slack-faults`` on the 6.0 base

The runs are in the run record *Release 6.0: the scan enable timed in the flow*. T1 holds on the record run ``rec60``: on the ``scan_en`` paths capture setup at the slow corner is +3.539 ns at ``vaduz_hist`` and ``vaduz_hist_133`` and +2.622 ns at ``vaduz_hist_80``, and the route stage read +2.159 and +2.075 ns for all capture paths on its own extraction. On the 6.0 base the ECO plan chose a leaf 111 um away with +4.603 ns, and took another leaf when the nearest was given a negative slack (T4). C1 is closed on the 64-pixel layout by the record run ``rec60``, which gave SIGNOFF PASS at ``vaduz_hist`` and ``vaduz_hist_133`` with capture setup +3.539 ns on the ``scan_en`` paths at the slow corner.

Release 7.0: binning power
==========================

The plan's section on release 7.0 was reviewed against the requirements, the sections on releases 3.0, 4.0 and 6.0, the readout and bank RTL, the clock gate wrapper, the run records of releases 3.0, 4.0 and 6.0, the power by phase in the integration notes, the tree stage and the lockstep harness. The enable passed without a fault. ``readout_active`` is high in both the ``readout_start`` and the ``readout_done`` cycles, so every load at the start and every valid bit that falls at the end gets its edge. The gated registers already hold outside a readout, so the ports and the lockstep against release 2.1 do not change. A core reset in a readout clears them without a clock, and shift opens every gate through SCE. Rows W1 to W5 are the faults found.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Finding
     - Severity
     - What was done
     - Covered by
   * - W1
     - The plan asked for 2.0 mW off the binning window. In binning none of the readout's 319 free flops changes state, because bank read data reach it only through the gather pairs, which mask them behind their own gates. Only clock power can be saved, and at 2.6 uW of clock pin a flop plus the readout's clock cells the plan's own figures allow about 1.9 mW before the new gates' cost.
     - serious
     - The targets are 1.5 mW below release 6.0's binning figure at each level, 22.5, 22.8 and 23.0 mW. Release 3.0's 21.5 mW is no longer the aim. ``make power-phases`` splits each window by unit and register group, on release 6.0's layout and on the new one.
     - ``make power-phases`` on the record and release runs at all three levels, and the breakdown before and after in the run record *Release 7.0: binning power*
   * - W2
     - A gate on ``readout_active`` is open in every readout cycle. With release 3.0's gated trees (6.8 to 7.6 uW a flop against 7.7 uW free), a readout rise within 0.1 mW allows a binning cut of 1.4 mW at most, and a 2.0 mW cut costs 0.32 to 0.66 mW in readout.
     - serious
     - The readout allowance is 0.2 mW. The peak finder's running maxima were gated first on a routed trial, with the tree built for its load, and measured before the groups were chosen. The tree stage builds each gated tree by hand, with the gate in the middle of its flops, one buf_8 beside it and leaves of about eight flops.
     - The routed trial of ``u_peak_gate`` (binning saving 7.03 uW a flop, readout cost -0.06 uW a flop) and each gate's figures in the run record *Release 7.0: binning power*
   * - W3
     - Sign-off's mutant check needs 26 of 30, and the 64-pixel RTL catches exactly 26. A finer enable drawn with one of its operators stuck opens a gate in idle cycles with no change at the ports, so the score falls to 25 and no test can catch the mutant.
     - serious
     - The four gates take ``readout_active`` itself as their enable, which adds no expression to the draw. Each enable has an assertion naming the only cycles in which the gate may be open.
     - Sign-off's mutant check at ``vaduz_hist`` and ``vaduz_hist_80`` on the new RTL (26 of 30 and 19 of 20 at 64 pixels, 28 of 30 and 18 of 20 at 80) and in the release run
   * - W4
     - The power-phases report printed PASS for any binning or readout figure and failed only when the whole run differed from sign-off's by more than 5%, so a layout above the targets would pass the release run.
     - minor
     - The report holds each level's binning, readout and whole-workload limits and fails above any of them.
     - The power-phases limits and fault ``power_window_raised`` (``make power-faults``)
   * - W5
     - The plan said that power falls at any frame duty. With a 2.0 mW binning cut and a 0.1 mW readout rise, power rises whenever the time outside readouts is below a twentieth of the readout time, as in a one-shot frame of about 1.4 us before a 34.9 us readout.
     - minor
     - The break-even is stated: power falls when the time outside readouts exceeds the readout rise over the binning cut times the readout time, 4.7 us per readout at the targets at 120 MHz.
     - The specification's section on power by phase, with the measured break-even

The runs are in the run record *Release 7.0: binning power*. With power-phases on the build of the record run ``rec70`` the binning window is 21.90, 21.91 and 22.17 mW at ``vaduz_hist``, ``vaduz_hist_133`` and ``vaduz_hist_80``, and the readout window fell as well, to 15.70, 16.96 and 16.06 mW, so the block's power falls at every duty (W5).

The plan's ceiling of 1.9 mW (W1) was low. On release 6.0's layout a free flop of the readout cost about 7.6 uW in both windows, 5.2 uW in its own clock pin and 2.35 uW in its share of the tree, so the ceiling was about 2.4 mW. The plan's 2.6 uW a flop had counted the clock pin's switching alone.

Status
======

On release 4.0 every bench run named in the tables passes, in the simulator and in sign-off's bench check, and the own scripts for latency, the lane crossing race (S1), lane skew, the clock tree and utilization pass on the routed design at both grades (runs ``rec40`` and ``release40``). The timing rows are covered by sign-off's slack and clocks checks on the routed, extracted layout at the slow, typical and fast corners in both modes. The run records give the figures and the commits they come from.

Rows D1 and D2 are covered by the derivative's first full pass (run ``pass80``), and the abstract's pin count of row D1 by its hand-off read-back in the release run ``release50b``. Two more rows are covered only in part:

* R9 and S1 rest on zero-delay simulation and a harness whose synchronizer model resolves a changed input one cycle late at random. Metastability and real route delays are not simulated.
* R1 and R8 rest on the bench's own model of the SoC, which follows the interface's rules for holding shots. The SoC itself is not simulated.
