Release 5.1 work: capture mode on release 5.0's layouts
=======================================================

Release 5.1 is to time a capture cycle, describe the scan chains for the SoC's test generation and check
them on the routed netlist, with the RTL and both layouts of release 5.0 unchanged. This record covers
the work up to the whole run ``rec51``. The release is not made: ``capture`` misses its setup at the slow
corner on the 64-pixel layout.

What changed
------------

- Constraints: a third mode, ``capture`` (constraints/vaduz_hist_capture.sdc). ``test_mode`` is held at 1
  by case analysis, ``scan_en`` is live with no input delay, a 7.0 ns bound without clock latency and no
  hold check, and ``scan_in`` and ``scan_out`` keep their shift budgets. The lines that ``func`` and
  ``shift`` execute are unchanged.
- Sign-off configurations of all three levels: the mode, a capture-only static crossing entry for
  ``scan_en`` and a capture-only entry (scheme other) for the four reset pins, which the bypass wires
  straight to their flops and ``ring_rst_n`` to the first stages of the three ring-reset synchronizers.
- Hand-off: the capture SDC of every grade and corner, read back like the others, with fault
  ``sdc_scan_en_held``. ``make check-handoff-sdc`` holds the written func and shift SDC to release 5.0's
  digests (doc/handoff), with fault ``sdc_edited``.
- Scan description in STIL from the routed netlist, and a routed-netlist scan shift built from the
  description alone (``make scan-description check-scan-routed``), with faults ``scan_cells_swapped``,
  ``scan_out_wrong`` and ``scan_outputs_crossed``. Both run in ``make handoff``.
- Bench bind module tb/vh_bench_bind.sv: ``a_queue_bound`` (survivors 20 and 9) and ``a_read_a_gate``
  (survivor 16), with faults ``queue_holds_five`` at both sizes and ``table_gate_stuck_open`` and
  ``port_a_stuck_open`` at 80 pixels. ``make bench`` now also needs a clean simulator exit.

Unchanged layouts
-----------------

Both sizes were rebuilt from synthesis with the new constraints and design settings, in build folders of
their own (commits 9993f5f and 3ca132d), and in the run ``rec51``:

.. list-table::
   :header-rows: 1

   * - Size
     - Routed DEF, SHA-256
     - Release 5.0 (``release50b``)
   * - 64 pixels
     - e75ac6dabc10ec01...
     - equal
   * - 80 pixels
     - 21ca9e1995dcfc7d...
     - equal

The 12 func and shift SDC files of the 64-pixel block and the 6 of the derivative that the timer writes
in the hand-off equal release 5.0's byte for byte (``make check-handoff-sdc``).

Crossings
---------

``signoff run --only crossings`` passes at ``vaduz_hist`` (14 of 14 items) and ``vaduz_hist_80``. In
``capture`` the entry of the reset pins takes 6,848 crossings at 64 pixels and 7,792 at 80. Without the
capture entries the check fails, as design review row C2 found::

    FAIL  crossings    11 of 12 items passed, 33 s
            fail unlisted/capture: 6848 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
            u_window_table.read_b_entry[9] (core_clk), lane_a_rst_n (asynchronous) to
            u_ring_rst_lane_a_sync.sync_stage2 (lane_a_clk), ...

The ``scan_en`` entry matches no crossing, because the search takes ``scan_en`` as 0 and leaves the scan
paths out. It stays in the configurations as the written reason for the pin.

Capture timing
--------------

Runs ``capture64`` and ``capture80`` (``signoff run --only crossings,corners,slack,sdc,constrained,
exceptions``, commit 9993f5f's constraints on release 5.0's layouts), confirmed by ``rec51``:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - ``vaduz_hist``
     - **-1.964**
     - +1.740
     - +3.835
     - +0.302
     - +0.175
     - +0.099
   * - ``vaduz_hist_133``
     - **-1.964**
     - +1.740
     - +3.835
     - +0.302
     - +0.175
     - +0.099
   * - ``vaduz_hist_80``
     - +0.699
     - +3.308
     - +4.776
     - +0.283
     - +0.155
     - +0.079

The 64-pixel block misses on 26 SRAM enable pins (``A_MEN``, ``B_MEN``, ``B_WEN``), all through the idle
term ``test_mode & scan_en`` of the SRAM wrapper::

    scan_en (in)                          0.315
    scan_en_tree3_1001/X (sg13g2_buf_1)   1.031
    fanout26457/X (sg13g2_buf_1)          2.406
    ...
    _16828_/X (sg13g2_and2_1)             5.061   idle term
    _17473_/X (sg13g2_buf_1)              5.783
    load_slew27400/X (sg13g2_buf_1)       7.266   266.8 fF, 1.68 ns slew
    _18676_/Y (sg13g2_a21oi_1)            7.612
    ...
    g_bank[4].u_bank.u_sram.u_macro/A_MEN 8.452   required 7.000 - 0.512 setup = 6.488
                                                  slack -1.964

The rising edge of ``scan_en`` is the worst. Its falling edge, the one before a capture, misses by 1.08 ns
on ``A_MEN`` and 0.46 ns on ``B_MEN``. The locked limits allow no bound above 8.0 ns, which would still
leave -0.96 ns, and the layout is to stay release 5.0's. A trial that gave ``scan_en`` an input delay of
16 ns against each of the four clocks, with the paths between the clocks false, met every slack but
failed sign-off's constrained check: each crossing into another domain then had no bound. That form was
not kept. The derivative meets the bound on every SRAM enable, and its worst capture path is an SCE pin
with +0.699 ns. Its paths were not compared with the 64-pixel block's gate by gate.

The whole run
-------------

``rec51``: ``make signoff`` (no release bars, no record) on a clean checkout of 2546010 beside the lock,
empty build folder. Both layouts to GDS side by side in 136 s.

Summary lines::

    SIGNOFF FAIL vaduz_hist (not signed off): 28 passed; failed: slack, record; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL vaduz_hist_133 (not signed off): 28 passed; failed: slack, record; not applicable: frozen, rebuilt, levels, faults

Both fail ``setup/capture/slow_1p08V_125C`` (-1.9639 ns, ``scan_en`` to ``g_bank[4].u_bank.u_sram.u_macro/A_MEN``)
and the record check, whose figures in runs/signoff.csv predate ``capture``::

    fail excepted_endpoints: 43172, recorded as 14842 (within 0.02)
    fail exceptions: 13, recorded as 10 (within 0.02)
    fail setup_slack_ns: -1.9639, recorded as 0.93486 (within 0.167)
    fail timed_endpoints: 70003, recorded as 41852 (within 837)

Every other check passed, with the same power as release 5.0 (15.572 mW at 120 MHz, 16.719 mW at 133 MHz).
The 64-pixel block's own checks, hand-off (capture SDC, scan description, routed-netlist shift, func and
shift SDC against release 5.0's), abstract and base-layer checks passed, with 45 faults seen (release
5.0's 39, ``queue_holds_five``, ``sdc_scan_en_held``, ``sdc_edited`` and the three scan description faults). Sign-off's bench took 28.1 s of simulation at ``vaduz_hist`` and 16.7 s at
``vaduz_hist_133``, with a CI run sharing the machine for part of the time. The 64-pixel part took
4,196 s. The derivative's sign-off run had passed every check it had finished, slack in all three
modes, mutants, gate simulation, LVS and IR among them, when this record was written. Its verdict, own checks
and hand-off in this run were still running and are not recorded; its hand-off with the capture SDC,
scan description and routed-netlist shift passed on the rebuilt layout of 3ca132d before the run.

What was not checked
--------------------

- No release run: the 64-pixel levels fail ``capture`` setup, so the release bars cannot pass. The
  record check also fails, because ``capture`` adds timed endpoints and exceptions to the figures in
  runs/signoff.csv; a run with ``--record`` must write them before a release run.
- No test patterns, so the fault coverage is not known. The STIL description was read only by the
  project's own reader and the routed-netlist shift; the capture procedures were parsed, not simulated.
- Sign-off's bench does not carry the bind module, because its design check refuses a bind in the bench.
