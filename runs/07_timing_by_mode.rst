Timing by mode, corner and path group
=====================================

The block is timed in two modes (func and shift) at three corners. Sign-off gives one worst slack for
each mode and corner and a count of excepted endpoints, so we wrote our own report by path group
(``make timing-modes``, flow/report_modes.tcl and scripts/report_modes.py). It splits every timed endpoint
into the four clocks, the bounded clock crossings, the bounded reset pins and the bounded scan ports, and
counts the endpoints under each exception.

Unless a table says otherwise, the figures come from the extracted parasitics of the whole sign-off run
release on commit 8eaee36 (SIGNOFF PASS), read with its routed database (``slow_1p08V_125C.spef``,
``typ_1p20V_25C.spef`` and ``fast_1p32V_m40C.spef``)::

    make timing-modes TIMING_MODES_SPEF_DIR=<release>/build/signoff/vaduz_hist/parasitics \
        TIMING_MODES_EXTRACTED= TIMING_MODES_OUT=build/timing_modes/release

The earlier whole run clean1 on commit 524ca68 has the same layout, and the same report on its parasitics
gave the same table line for line.

The report
----------

Each mode and corner is one session of the router's timer on the routed database, with exactly one corner
loaded, 4 threads and the committed constraints. The constraints are read again after the SPEF, because the
port budgets take the mean clock arrival when they are read. Without that second read the shift-mode hold
slack of ``scan_in[2]`` came out 0.011 ns better than sign-off's at the slow corner.

A clock's row holds the paths launched and captured by that clock, ports with an input or output delay on
it included. The script also checks that no such path is under a bound or a false path, that setup is
checked on the next edge and hold on the same edge, and that every endpoint has both checks. Every timed
endpoint must fall in some row. The summary fails on a missing, cut-short or unparsed report, on any of
those checks, and on a SPEF that leaves a loaded driver without parasitics. Slack is reported and not
judged, since sign-off judges it. ``make timing-modes-faults`` shows the three failures: a report cut to 40
lines, constraints that bound the core reset synchronizer's release (5,443 core endpoints under a bound,
and no removal check on 5,442 reset pins), and a SPEF without one net (``A_DOUT[23]`` of bank 0 unannotated).

Results
-------

TNS is 0.000 ns and no endpoint violates, in every row of the six sessions. Worst slack in ns, and the
number of endpoints with a setup or a hold check (the same at every corner):

.. list-table:: func mode
   :header-rows: 1

   * - group
     - endpoints (setup / hold)
     - setup slow
     - setup typ
     - setup fast
     - hold slow
     - hold typ
     - hold fast
   * - core_clk
     - 16,839 / 16,839
     - 0.919
     - 2.143
     - 2.746
     - 0.260
     - 0.140
     - 0.057
   * - lane_a_clk
     - 1,429 / 1,429
     - 0.956
     - 1.146
     - 1.266
     - 0.400
     - 0.228
     - 0.131
   * - lane_b_clk
     - 1,429 / 1,429
     - 0.954
     - 1.145
     - 1.266
     - 0.365
     - 0.201
     - 0.106
   * - ring_clk
     - 1,218 / 1,218
     - 18.457
     - 20.256
     - 21.252
     - 0.468
     - 0.278
     - 0.165
   * - clock crossings (bound)
     - 269 / no paths
     - 4.913
     - 6.182
     - 6.823
     - no paths
     - no paths
     - no paths
   * - reset pins (bound)
     - 12 / no paths
     - 6.749
     - 7.224
     - 7.479
     - no paths
     - no paths
     - no paths
   * - scan ports (bound)
     - 20 / no paths
     - 3.666
     - 5.341
     - 6.279
     - no paths
     - no paths
     - no paths
   * - all endpoints
     - 20,985 / 20,915
     - 0.919
     - 1.145
     - 1.266
     - 0.260
     - 0.140
     - 0.057

.. list-table:: shift mode
   :header-rows: 1

   * - group
     - endpoints (setup / hold)
     - setup slow
     - setup typ
     - setup fast
     - hold slow
     - hold typ
     - hold fast
   * - core_clk
     - 10,979 / 10,979
     - 20.956
     - 22.010
     - 22.613
     - 0.292
     - 0.145
     - 0.065
   * - lane_a_clk
     - 952 / 952
     - 22.446
     - 22.966
     - 23.252
     - 0.400
     - 0.227
     - 0.131
   * - lane_b_clk
     - 952 / 952
     - 21.477
     - 22.352
     - 22.854
     - 0.365
     - 0.201
     - 0.106
   * - ring_clk
     - 814 / 814
     - 18.457
     - 20.256
     - 21.252
     - 0.434
     - 0.247
     - 0.140
   * - clock crossings (bound)
     - 266 / no paths
     - 4.913
     - 6.211
     - 6.895
     - no paths
     - no paths
     - no paths
   * - reset pins (bound)
     - 6,817 / no paths
     - 2.778
     - 4.794
     - 5.904
     - no paths
     - no paths
     - no paths
   * - scan ports
     - no paths (clocked in shift)
     -
     -
     -
     -
     -
     -
   * - all endpoints
     - 20,549 / 13,697
     - 2.778
     - 4.794
     - 5.904
     - 0.292
     - 0.145
     - 0.065

The worst slack of every session agrees with sign-off's own figure within 1 ps (setup and hold,
func and shift, at the slow, typical and fast corners). Shift has fewer endpoints in the clock rows because
the SRAM pins are idle under ``test_mode`` and the reset pins come straight from the ports.

Worst paths
-----------

Arrivals in ns. A stage is a cell's arc with the wire it drives, and the startpoint's stage counts from its
clock pin.

func, slow, setup, slack 0.919::

    start  g_bank[5].u_bank.u_sram.u_macro/A_DOUT[28]   core_clk launch 1.831
    end    g_bank[5].u_bank.u_word[28]$_DFF_PP0_/D      core_clk edge 8.333, capture 10.146
    data arrival 8.738, required 9.657
    stage  6.907  g_bank[5].u_bank.u_sram.u_macro (RM_IHPSG13_2P_512x32_c2_bm_bist)

The SRAM read access alone takes 6.907 ns of the 8.333 ns cycle, and the wire to the A_DOUT register is
negligible, so the macro limits this path as the plan's budget expected.

func, slow, hold, slack 0.260::

    start  g_bank[1].u_bank.written_data_older[6]$_DFF_PP0_/Q   core_clk launch 1.880
    end    g_bank[1].u_bank.u_sram.u_macro/B_DIN[6]             core_clk edge 0, capture 1.835
    data arrival 3.058, required 2.798
    stages 0.321 written_data_older[6] (sdfrbpq_1), 0.192 _17633_ (o21ai_1), 0.168 load_slew26890 (buf_2)

The SRAM's hold time on ``B_DIN`` sets this limit, against a short path from the write data register
through the forward multiplexer.

func, typical and fast, setup, slack 1.145 and 1.266::

    start  lane_b_data[5]                                lane_b_clk launch 8.255 (fast 8.253)
    end    u_lane_b_capture.capture_word[5]$_DFF_PP0_/D  lane_b_clk edge 10.000, capture 10.521 (fast 10.356)
    data arrival 8.869 (fast 8.661), required 10.014 (fast 9.927)
    stages 0.387 lane_b_data_match_527056 (dlygate4sd3_1), 0.159 lane_b_data_delay_527057 (dlygate4sd1_1),
           0.068 input25247 (buf_4), typical

The lane input delay of 8.25 ns, from the specification's 1.75 ns valid window, limits this path. The delay
cells on the data bit balance the one on the capture branch, so the slack is what the window leaves once
the lane uncertainty and the flop's setup time are paid.

func, typical and fast, hold, slack 0.140 and 0.057::

    start  g_bank[1].u_bank.written_data_older[2]$_DFF_PP0_/Q   core_clk launch 1.213 (fast 0.835)
    end    g_bank[1].u_bank.u_sram.u_macro/B_DIN[2]             core_clk edge 0, capture 1.182 (fast 0.829)
    data arrival 1.917 (fast 1.279), required 1.777 (fast 1.222)
    stages 0.145 written_data_older[2] (sdfrbpq_1), 0.076 load_slew26889 (buf_2), 0.051 _17810_ (a22oi_1), fast

As at the slow corner, the SRAM's write data hold time limits this path. At the fast corner it is the block's
worst hold slack.

shift, slow, typical and fast, setup (recovery under the reset bound), slack 2.778, 4.794 and 5.904::

    start  core_rst_n                                    unclocked, at 0.007 (slow)
    end    u_readout.pair_data[2][9]$_DFF_PP0_/RESET_B  core_clk, bound 8.0 ns
    data arrival 4.990, required 7.768 (slow)
    stages 0.235 fanout26718 (buf_1), 0.227 fanout26716 (buf_4), 0.219 fanout26581 (buf_2), slow

In shift the reset pin bypasses the synchronizer, so the path is the whole reset distribution: eight
buffers from the west pin to the bypass multiplexer and 22 after it, to the far end of the readout. The
depth of that tree limits the path, with no single stage over 0.24 ns.

shift, slow, typical and fast, hold, slack 0.292, 0.145 and 0.065::

    start  scan_in[2]                                              core_clk launch 1.893 (fast 0.831)
    end    u_window_table.g_entry[51].entry[19]$_DFF_PP0_/SCD      core_clk edge 0, capture 2.117 (fast 0.938)
    data arrival 2.159 (fast 0.941), required 1.867 (fast 0.876)
    stages 0.266 input25261 (buf_4), slow

The scan input arrives at the mean core clock arrival (input delay 0 on the minimum side) and passes one
input buffer to a window table flop behind a clock gate, whose clock comes 0.22 ns after the mean at the
slow corner. The input buffer alone holds the data, so this path limits hold in shift.

Exceptions
----------

Sign-off counts 10 exceptions for the block. The constraints hold ten such commands: four set
``scan_en`` and ``test_mode`` by mode, and six are path exceptions. The case analysis sets constants and
covers no endpoints of its own. Endpoints covered, at every corner:

.. list-table::
   :header-rows: 1

   * - command
     - func
     - shift
     - endpoints and reason
   * - ``set_case_analysis 0`` on ``scan_en``, ``test_mode``
     - constant
     -
     - Shift is off, the reset synchronizers and the SRAMs are in use.
   * - ``set_case_analysis 1`` on ``scan_en``, ``test_mode``
     -
     - constant
     - Every flop shifts, clock gates are open, the SRAMs are idle and resets come from their pins.
   * - ``set_max_delay 8.0 -from scan_in[*]``
     - 10
     - not set
     - The ``SCD`` pin of the first flop of each chain. The tester holds the scan ports still in func.
   * - ``set_max_delay 8.0 -to scan_out[*]``
     - 10
     - not set
     - The ten scan output ports, for the same reason.
   * - ``set_max_delay 8.0 -ignore_clock_latency -from`` the reset pins
     - 12
     - 6,817
     - func: the ``RESET_B`` of the eight synchronizer flops, and the bypass multiplexer input of each
       synchronizer, where ``test_mode`` = 0 stops the path. shift: every register's ``RESET_B`` (6,814)
       through the bypass, and the first stage of the three synchronizers that carry the ring reset into the
       core and lane domains. The pins are asserted asynchronously.
   * - ``set_false_path -hold -from`` the reset pins
     - 12
     - 6,817
     - The same endpoints. Assertion is asynchronous, and in func the release is timed from the
       synchronizers.
   * - ``set_max_delay 8.0 -ignore_clock_latency`` between every ordered pair of clocks
     - 269
     - 266
     - Synchronizer first stages and the registers behind a synchronized qualifier (below).
   * - ``set_false_path -hold`` between the same pairs
     - 269
     - 266
     - The same endpoints. No hold path is left under it.

.. list-table:: crossing endpoints by pair
   :header-rows: 1

   * - launch
     - capture
     - func
     - shift
     - endpoints
   * - core_clk
     - lane_a_clk, lane_b_clk
     - 7 each
     - 7 each
     - read pointer synchronizer (5), read-closed and core-ready synchronizers
   * - core_clk
     - ring_clk
     - 30
     - 30
     - status snapshot copy (29) and acknowledge synchronizer
   * - lane_a_clk, lane_b_clk
     - core_clk
     - 26 each
     - 26 each
     - FIFO read data (19) and head flag behind the write pointer, write pointer synchronizer (5),
       lane-up synchronizer
   * - lane_a_clk, lane_b_clk
     - ring_clk
     - 47 each
     - 47 each
     - status snapshot copy (46) and acknowledge synchronizer
   * - ring_clk
     - core_clk
     - 71
     - 70
     - configuration copy (68), update toggle and status request synchronizers, ring reset synchronizer
   * - ring_clk
     - lane_a_clk, lane_b_clk
     - 4 each
     - 3 each
     - configuration copy, update toggle and status request synchronizers, ring reset synchronizer
   * - lane_a_clk, lane_b_clk
     - each other
     - none
     - none
     - the lanes do not cross

In shift the ring reset synchronizer is bypassed, so the path into each receiver's ring reset synchronizer
starts at ``ring_rst_n`` and moves from the crossing row to the reset row.

Sign-off's count of 14,748 excepted endpoints out of 41,534 timed is reproduced exactly by counting each
endpoint once for setup and once for hold in each mode:

=========== ========= ========= ======
mode        setup     hold      timed
=========== ========= ========= ======
func        301       281       20,985
shift       7,083     7,083     20,549
total       14,748              41,534
=========== ========= ========= ======

The func setup side is 12 reset, 20 scan and 269 crossing endpoints. Shift's reset pins alone give 13,634
of the 14,748 (6,817 for setup and again for hold), because ``test_mode`` routes every register's reset
from its pin during shift.

Same-clock paths and reset pins
-------------------------------

In every session each clock row has 0 endpoints under a bound, 0 checks away from the period and 0
endpoints with only one of the two checks. No same-clock path is covered by a bound or a false path, so we
propose no change to the constraints.

The timer has recovery and removal checks on (``sta_recovery_removal_checks_enabled`` 1) and the
registers' clear-to-output arcs off (``sta_preset_clear_arcs_enabled`` 0). In func, 6,806 of the 6,814
reset pins have a recovery and a removal check at their own clock's period, launched at the clock pin of
their synchronizer's second stage (``release_stage2``). The other eight are the synchronizer flops
themselves, bounded from the pins:

============ ========== ================== =================
clock        reset pins worst recovery     worst removal
============ ========== ================== =================
core_clk     5,442      3.468              2.034
lane_a_clk   479        6.802              1.553
lane_b_clk   479        6.861              1.726
ring_clk     406        36.106             1.769
============ ========== ================== =================

Slack in ns, func at the slow corner. At the fast corner the worst removal slack is 0.585 ns. In shift all
6,814 pins are bounded from the ports and none has a clocked check, which is the bypass working as
intended.

The path from a reset pin through a synchronizer flop's clear arc does not make the excepted count.
With the clear arcs off the timer stops the pin's path at the synchronizer, and sign-off's count is matched
exactly that way. With the arcs on, as the report shows for comparison only, the func reset bound would
cover 13,871 endpoints (data, scan and SRAM pins behind every register's clear arc). The clocked release
then also times through the clear arcs, and the slow corner gives -1.000 ns from ``release_stage2`` through
``g_bank[2].u_bank.u_hit_newer`` to ``written_data_newer[25]``. That path is false, because the release
flop falls only on an asynchronous assertion and never on a clock edge. A timer that turns these arcs on
will need it excepted.

Development figures on the flow's own parasitics
------------------------------------------------

Before the sign-off parasitics existed we ran the target on build/flow/9_final_slow.spef and 9_final_fast.spef, with the
typical corner extracted in the session (``make timing-modes``, build/timing_modes/). The flow writes one
nominal extraction under both names, while sign-off scales capacitance by 1.12 at slow and 0.88 at fast.

======================== ============ ==============
figure                   flow SPEF    sign-off SPEF
======================== ============ ==============
setup WNS, func slow     0.909        0.919
hold WNS, func fast      0.090        0.057
hold WNS, shift fast     0.079        0.065
setup WNS, func typ      1.142        1.145
======================== ============ ==============

Endpoint and exception counts are the same on both sets of parasitics.

Not checked
-----------

- The report runs on the router's timer, not on sign-off's. The two agree on every worst slack and on both
  endpoint counts, but we did not compare them path by path.
- The case analysis is listed, not counted. Its effect shows only as the paths that are absent.
- At the fast corner the SRAM's -55 C view stands in for -40 C, as in the flow.
