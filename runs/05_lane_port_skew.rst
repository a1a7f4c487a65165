Lane port skew
==============

The routed design of commit 842b178 passed sign-off's slack and electrical checks, but its clocks check
failed on both lane clocks at the slow corner. Sign-off holds every register on a port path within 0.5 ns
of its clock's mean arrival at every corner (3% of the period or 500 ps, because the block has macros),
and the 21 capture flops of each lane came 0.69 and 0.72 ns early::

    fail port_skew/func/slow_1p08V_125C/lane_a_clk: 0.6948 ns (at most 0.5), u_lane_a_capture.capture_word[7]$_DFF_PP0_/CLK at 0.2927, mean 0.9875; 21 of 21 port registers over
    fail port_skew/func/slow_1p08V_125C/lane_b_clk: 0.71602 ns (at most 0.5), u_lane_b_capture.capture_word[16]$_DFF_PP0_/CLK at 0.2952, mean 1.011; 21 of 21 port registers over

The typical corner passed at 0.44 and 0.46 ns, the fast corner at 0.30 and 0.31 ns, and shift mode at its
1.2 ns limit.

Cause
-----

Each lane tree splits below its root buffer. The capture branch is the root and one ``buf_4`` leaf for
every seven flops, 0.31 ns from the pin at the slow corner. The rest of the domain (FIFO write side, link
checker, counters) hangs on the tree builder's tree, and every FIFO entry sits behind its own clock gate
with two or three ``buf_16`` levels below it. The capture clock of a path into a FIFO entry shows the
depth::

     4    0.030    0.044    0.111   10.126 ^ lane_a_clk_root/X (sg13g2_buf_8)
     3    0.091    0.089    0.141   10.267 ^ lane_a_clk_rest/X (sg13g2_buf_8)
     7    0.040    0.052    0.150   10.417 ^ clkbuf_leaf_2_lane_a_clk_rest_net/X (sg13g2_buf_8)
     1    0.017    0.123    0.196   10.613 ^ u_lane_a_fifo.g_entry[0].u_clock_gate.u_gate/GCLK (sg13g2_slgcp_1)
     1    0.037    0.039    0.142   10.755 ^ clkbuf_0__00622_/X (sg13g2_buf_16)
     5    0.097    0.057    0.119   10.874 ^ clkbuf_1_0__f__00622_/X (sg13g2_buf_16)
     4    0.017    0.030    0.106   10.979 ^ clkbuf_leaf_2__00622_/X (sg13g2_buf_16)

The 320 gated FIFO flops are two thirds of the 481 lane sinks, so the mean sits near 1.0 ns, and the 21
capture flops barely move it. Both branches scale by about 0.43 from the slow to the fast corner, which is why the same
structure passes there with 0.30 ns.

Fix
---

The capture branch is hand-built, so we delay it there instead of reshaping the rest of the tree. The
clock tree stage now puts a ``dlygate4sd3_1`` between the root and each of the three capture leaves, and
the same cell on every data bit ahead of the ``dlygate4sd1_1`` that was already there. Clock and data then
carry the same cell with a light load, so the design point stays put at both corners. The short cell stays
next to the D pin, so the hand-off fault that swaps it for a longer one still fails the lane check, now
at +0.464 ns on bit 5.

A delay d on the branch also raises the mean by 21/481 of d, so at the slow corner the skew becomes
0.695 - 0.956 d and passes for d between 0.21 and 1.25 ns. At the fast corner, where d shrinks to about
0.43 d, any such delay passes. ``dlygate4sd2_1`` gives about 0.30 ns at the slow corner and would leave
0.41 ns, too close to the limit for sign-off's own extraction. ``dlygate4sd3_1`` gives 0.58 ns, for a
predicted 0.14 ns, and sign-off measured 0.139 ns. The timed path at the slow corner::

     0.108    8.366 v input25036/X (sg13g2_buf_4)
     0.621    8.986 v lane_a_data_match_526811/X (sg13g2_dlygate4sd3_1)
     0.256    9.242 v lane_a_data_delay_526812/X (sg13g2_dlygate4sd1_1)
     0.108   10.123 ^ lane_a_clk_root/X (sg13g2_buf_8)
     0.539   10.663 ^ lane_a_clk_capture_delay_0/X (sg13g2_dlygate4sd3_1)
     0.160   10.823 ^ lane_a_clk_capture_0/X (sg13g2_buf_4)
              0.951   slack (MET)

After the change sign-off reads::

    pass port_skew/func/slow_1p08V_125C/lane_a_clk: 0.13897 ns (at most 0.5), u_lane_a_capture.capture_word[3]$_DFF_PP0_/CLK at 0.8698, mean 1.009; 0 of 21 port registers over
    pass port_skew/func/slow_1p08V_125C/lane_b_clk: 0.15618 ns (at most 0.5), u_lane_b_capture.capture_word[10]$_DFF_PP0_/CLK at 0.8729, mean 1.029; 0 of 21 port registers over

Results
-------

Arrivals, port skew and slack are sign-off's, on the routed and extracted design. The design point and
spread come from the lane skew check, and are the same in func and shift.

================================== ======================= =======================
figure                             before (842b178)        after (1f3b333)
================================== ======================= =======================
lane A capture CK, slow/typ/fast   0.293 / 0.183 / 0.123   0.870 / 0.548 / 0.374
lane A mean, slow/typ/fast         0.988 / 0.625 / 0.422   1.009 / 0.638 / 0.430
lane A port skew, slow/typ/fast    0.695 / 0.443 / 0.299   0.139 / 0.091 / 0.057
lane B capture CK, slow/typ/fast   0.295 / 0.185 / 0.125   0.873 / 0.549 / 0.375
lane B mean, slow/typ/fast         1.011 / 0.646 / 0.440   1.029 / 0.657 / 0.448
lane B port skew, slow/typ/fast    0.716 / 0.461 / 0.315   0.156 / 0.108 / 0.073
design point, slow (ns)            +0.031 to +0.050        +0.014 to +0.082
design point, fast (ns)            +0.010 to +0.017        +0.003 to +0.020
worst spread, slow / fast (ns)     0.018 / 0.007           0.068 / 0.017
lane A bit 5 setup slack, slow     1.049                   0.951
setup WNS, func slow (ns)          +0.873                  +0.874
hold WNS, func fast (ns)           +0.034                  +0.034
clock skew figure (ns)             0.783                   0.196
standard cells                     30,054                  29,980
================================== ======================= =======================

At the pins the capture flops now need 0.499 ns of setup and -0.057 ns of hold (slow and fast), a window
of 0.442 ns out of 3.5 ns, and the least lane hold slack is 1.763 ns at the fast corner. The spread grew
because each bit now has 0.6 ns more cell delay under the 5% derates, and it is still far inside 0.4 ns.
The core tree did not change (insertion 1.892 ns, skew 0.329 ns, SRAM lead 0.234 ns at the slow corner
after routing). Detailed routing ended without violations, and the global route had no overflow.

What failed or was not checked
------------------------------

- Only sign-off's slack, electrical and clocks groups ran on the new layout. Its sdc, constrained and
  exceptions groups, DRC, LVS and the rest of the full run did not.
- The hand-off views were not written again, so the timing models still carry the capture window of the
  earlier database.
- The specification (*Vaduz-HIST specification*, section Clock tree) does not yet mention the delay cell
  on the capture branch.
- The rest of each lane tree was left as the tree builder made it. Below each of the 32 FIFO entry
  gates the first buffer drives only the next level (0.14 ns at the slow corner), so the mean could come
  earlier, but that was not tried.
